========================================================
rcal2-synth-1: first synthesis of the two-lane block
========================================================

The first synthesis of ``rcal2`` (``make BLOCK=rcal2 synth``) beside that
of ``rcal`` from the same tree (``make synth``), both on release 1.3.1's
RTL with the lane count set by the design file (``RCAL_LANES``). Both ran
with 4 to 6 threads on the slow-corner libraries of the approved list.
Figures come from the synthesis summaries and from ``make cells-check`` on
each netlist. Areas are sums of the cells' LEF sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal
     - rcal2
   * - cells, memories included
     - 42,793
     - 64,177
   * - registers
     - 9,789
     - 14,388
   * - synthesis timing estimate at 1.25 ns
     - met by 5 ps
     - met by 9 ps
   * - standard-cell area
     - 6,292 um2
     - 9,505 um2
   * - SLVT share
     - 2.67%
     - 3.35%

By unit (flip-flops and logic cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - rcal
     - rcal2
   * - each lane
     - 4,559 and 17,386
     - 4,559 and 17,063; 4,559 and 16,924
   * - smoother
     - 1,858 and 4,207
     - 1,859 and 4,204
   * - apply
     - 861 and 3,940
     - 861 and 3,883
   * - bank
     - 579 and 2,841
     - 579 and 2,849
   * - ingest
     - 994 and 1,217
     - 994 and 1,206
   * - regs and regs_bridge
     - 665 and 1,470
     - 665 and 1,472
   * - coef
     - 33 and 1,164
     - 33 and 1,171
   * - gather
     - 232 and 521
     - 271 and 672

The second lane adds 21,384 cells and 3,213 um2, one lane's worth. Gather
grows by 39 registers and 151 cells for the second lane's choice and group
timers. No other unit changes by more than 1.5%. The latest path of both
estimates is inside a lane core (the accumulator's sum in rcal, a
multiplier product in rcal2).

After the scan swap 10,554 um2 of rcal2's cells enter placement, against
the plan's estimate of about 9,000 um2 for two lanes (the architecture's
size table). The block specification's section on rcal2 derives the
outline from this figure.
