=============================================
synth-2: release 1.1's RTL with clock gates
=============================================

Release 1.1 puts the register banks that load only now and then behind clock
gates of their own (specification, "Clock gating"). This run synthesized the
merged RTL and ran the checks that need no layout: ``make synth``,
``make equivalence``, ``make gate-reset-check``, ``make register-census``,
``make bench``, the unit testbenches, and sign-off's function checks::

    signoff run signoff/rcal.toml --only lock,design,bench,coverage,mutants -j 4

Census against release 1.0 (run census-1)
==========================================

.. list-table::
   :header-rows: 1

   * - Unit
     - Hold multiplexers, 1.0
     - Hold multiplexers, 1.1
     - Gated flip-flops, 1.0
     - Gated flip-flops, 1.1
     - Cells, 1.0
     - Cells, 1.1
   * - lane (slices, core, sequencer and its own)
     - 2,566
     - 171
     - 4,547
     - 4,523
     - 24,350
     - 21,995
   * - smoother
     - 1,762
     - 18
     - 1,858
     - 1,858
     - 7,746
     - 6,117
   * - apply
     - 356
     - 6
     - 861
     - 861
     - 5,306
     - 4,793
   * - ingest
     - 761
     - 3
     - 640
     - 896
     - 3,050
     - 2,226
   * - bank
     - 141
     - 1
     - 0
     - 141
     - 3,584
     - 3,428
   * - register file and bridge
     - 549
     - 8
     - 0
     - 552
     - 2,384
     - 2,164
   * - gather and coef
     - 176
     - 62
     - 0
     - 180
     - 2,049
     - 1,944
   * - block
     - 6,311
     - 269
     - 7,906
     - 9,011
     - 48,495
     - 42,689

The cells are standard cells; the 20 memories come on top. The block keeps
its 9,787 flip-flops, now behind 207 gates (5 before) with 269 hold
multiplexers, most of them counters, whose increment sits in the cell that
drives D. QN inverters fell from 8,158 to 5,369, and those that fed only their
own multiplexer from 2,815 to 22. Synthesis's estimate of the layout meets the
1,250 ps clock with 1 ps to spare (release 1.0: 4 ps)::

    Note: [FLOW-040] 42709 cells, 9787 of them registers, area 33804.8; the clock of 1250 ps is met with 1 ps to spare

The first merge of the units gave 43,072 cells and 257 hold multiplexers.
Its sign-off stopped in the RTL check: every array whose elements sit behind
gates of their own was written under several clocks, which the check's
reader takes as a memory and cannot map. Each such element is now a register
declared in its generate block, which gives the figures above.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - equivalence of the synthesized netlist with the RTL
     - equivalent, exit 0
   * - ``make gate-reset-check``
     - 207 gates proven open while their domain's reset is asserted
   * - bench, nine runs
     - all pass; ``solve_cycles`` 83,609, ``group_cycles`` 320, as release 1.0
   * - coverage
     - 99.69% of lines, 98.97% of branches
   * - mutants
     - all 30 of 30; control 18 of 20
   * - unit testbenches (lane, smoother, estimate, register, update path)
     - all pass

The two surviving control mutants are in ingest: the pairing compare of an
odd beat with the held group stuck at 1, and the reset term of chain 3's
held-beat gate inverted. The block's testbench is locked for this release,
so the answer is in the update-path unit testbench, which now has directed
cases for both and fails on each mutated copy of the RTL
(``tests/cases/ingest_pairing_any_group.patch`` and
``ingest_held_gate_open_after_reset.patch``, run in CI). The second mutant
also fails ``make gate-reset-check``. Sign-off's mutation check still lists
them, because it runs the block's testbench alone.

Polarity
========

The kit's flip-flops have QN only, so a register that feeds true-polarity
logic needs an inverter after QN. We synthesized release 1.0's RTL with the
register settings of the synthesis script varied, placed each result with
the flow, and ran the equivalence check and sign-off's rtl check on it:

.. list-table::
   :header-rows: 1

   * - Registers
     - Cells
     - Flip-flops
     - INVx1
     - QN inverters
     - Equivalence
     - rtl check
   * - kept, same polarity (the release's settings)
     - 48,515
     - 9,787
     - 10,426
     - 8,158
     - equivalent
     - pass
   * - free to merge, same polarity
     - 48,194
     - 9,592
     - 10,473
     - 8,124
     - equivalent
     - pass
   * - free to merge and to hold the complement
     - 46,773
     - 9,592
     - 9,223
     - 7,438
     - equivalent
     - fails 8,010 of 9,516 registers

The cell counts include the 20 memories. Dropping the same-polarity rule alone
changes nothing while registers are kept, because keeping a register pins its
polarity. With both freed, 1,583 registers store the complement and 1,421
cells go (1.1% of the cell area), but sign-off's rtl check pairs registers by
name and value and has no polarity setting, so it fails. Merging registers
with polarity kept saves 321 cells but takes the synthesis estimate's margin
from 4 ps to 1 ps. The synthesis script stays as it is.
