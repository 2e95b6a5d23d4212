==================================================
mutants-1: rcal2's surviving mutants in lane 1
==================================================

Sign-off's draw on rcal2 left four of 30 mutants alive, all in lane 1 or its
clock gate (run function-1), which is the bar's limit. Gather gives each
group to the lowest idle lane, and both lanes take the same time per group,
so in the locked testbench lane 0 solves the even groups and lane 1 the odd
ones. A fault that shows only on a kind of group that the testbench sends
once, at an even position, never reaches lane 1.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
     - Cover
   * - 8: bit 9 of ``tag_q[SCALE]`` inverted in ``other < chain`` of lane
       1's ``sweep_write``
     - a real gap: it shows only when the reference chain is odd and the
       chain just below it, or the one below that, hears nobody. The
       testbench has that group once, as group 0, which lane 0 solves.
     - the extra bench ``tests/paired_groups_tb.sv`` (``+test=odd_reference``)
       sends every group twice in a row, so that each lane solves each
       kind, and catches it; ``lane_one_sweep_energy_slot.patch`` puts the
       fault in lane 1 alone and fails only on the odd groups
   * - 20: ``result_here[0]`` stuck at 0 in lane 1's reciprocal unit
     - changes no output: reciprocal slot 0 feeds only the start value of
       the first chain swept, which the first sweep overwrites before it is
       read, and a zero energy takes 1.0 through the zero flag instead
     - reasoning; the fault in both lanes passes all 44 bench runs
   * - 27: bit 244 of slice 3's load data stuck at 1 in lane 1's ``top_q``
     - changes no output: the top four bits of each entry, loaded from the
       exponent word's spare bits, are never read; the cross-product step
       rewrites all 56 entries at full width before any 36-bit read
     - reasoning; every loaded top bit inverted in both lanes passes all
       runs
   * - 5: lane 1's core clock gate enable stuck at 1
     - changes no output: every register that keeps a value from one group
       to the next sits behind a gate that also needs ``core_enable`` or
       ``load``; the other core registers settle once the sequencer is idle
       or are read only under valid or busy bits that start clear
     - ``tests/lane_clock_tb.sv`` runs a lane on its gated clock in lockstep
       with a copy whose core clock never stops, 48 groups a seed over seeds
       1 to 3, with idle spells, take delays and resets in mid-group: no
       output differed, and the check fails on ``lane_result_on_core_clock``

With the extra bench in ``signoff/rcal2.toml``, sign-off's function group
(``--only design,bench,coverage,mutants -j 4``) caught 27 of 30 and 18 of 20,
with 99.7% of lines and 99.2% of branches, in 18.6 minutes. Survivors 5, 20
and 27 are shown by reasoning and simulation, not by a proof, so sign-off
still counts them, and the extra bench does not count at a release, where
the locked testbench alone gives 26 of 30. The bench runs took 46.1 s
together, over the 40 s that sign-off asks for. ``make ci-lane-one-units``
runs both new benches on the RTL and on their faulty cases.
