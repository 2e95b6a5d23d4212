=======================================
synth-1: first synthesis, cells by unit
=======================================

The whole RTL was synthesized at full size, first with two lanes (commit
26c7b2b) and again with one lane once the lane's size was known (commit
9bec90e), on the slow corner's Liberty with the approved cell list, registers
kept by name and each unit kept as its own module. Both netlists met the
1.25 ns clock by the synthesis tool's layout estimate, by 3 ps and 1 ps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, two lanes
     - Cells, one lane
   * - one lane
     - 24,594 and 24,567
     - 24,513
   * - smoother
     - 7,966
     - 7,821
   * - apply
     - 5,062
     - 5,062
   * - ingest
     - 3,097
     - 3,031
   * - bank
     - 3,050 and 16 memories
     - 3,051 and 16 memories
   * - regs
     - 1,325
     - 1,326
   * - coef
     - 1,215 and 4 memories
     - 1,222 and 4 memories
   * - regs_bridge
     - 1,046
     - 1,046
   * - gather
     - 1,020
     - 841
   * - clkrst
     - 31
     - 27
   * - top level
     - 19
     - 19
   * - total
     - 73,012 (14,125 registers)
     - 47,979 (9,530 registers)

The lane is about 45% over the plan's 17,000 instances. Most of it is
storage: the kit's flip-flops have only an inverted output, so with the
same-polarity rule the lane's 4,600 flip-flops cost about 5,800 inverters,
and every written slice bit takes a flip-flop, a multiplexer and an
inverter. The smoother, apply unit and register file
together also come to about 17,000 cells, over the plan's 15,600 for all the
other units. These counts led to LANES = 1 (run place-2). The frozen RTL
(707f797) synthesizes to 48,515 cells and 9,787 registers.
