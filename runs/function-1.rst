===================================================================
function-1: sign-off's function checks of both blocks from one tree
===================================================================

Release 1.3.1's RTL and unit-test patches are folded into ``rtl/`` and
``tests/``, the testbench is the locked one (release 1.3's with the CANCEL
cases), and the lane count comes from each block's design file. Both
blocks' function checks ran on the RTL of commit 00f9839, unchanged since, each
into its own folder, at 4 jobs on a loaded machine::

    signoff run signoff/rcal.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci-b/rcal-function
    signoff run signoff/rcal2.toml --only design,bench,coverage,mutants -j 4 --out build/rcal2/signoff-function

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal
     - rcal2
   * - design, bench
     - 14 of 14, 16 of 16 items
     - 14 of 14, 16 of 16 items
   * - ``bench_lanes``, ``bench_group_cycles``
     - 1, 320
     - 2, 320
   * - ``bench_solve_cycles`` for 256 groups
     - 83,609 (104.5 us)
     - 41,931 (52.4 us)
   * - line and branch coverage
     - 99.69%, 98.97%
     - 99.69%, 99.18%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - RTL simulation time of the bench's runs
     - 45.4 s
     - 37.8 s
   * - run time
     - 8 min
     - 14 min

Both passed (SIGNOFF PARTIAL, since ``--only`` leaves the rest out).
rcal2's goals (``bench_group_cycles`` at most 340, ``bench_lanes`` 2 and
``channel_cycles`` at most 44,000) are met by these figures.

The two control survivors are release 1.1's in ingest, in both blocks. The
draw for rcal2 differs from rcal's because its RTL has a second lane, and
four of its 30 drawn mutants survived, all in lane 1 or its gate:

- ``u_clkrst.g_lane_gate[1].u_core_gate.enable`` stuck at 1 (lane 1's core
  clock always on);
- bit 9 of ``tag_q[SCALE]`` inverted in ``other < chain`` of lane 1's
  ``sweep_write``;
- ``result_here[0]`` stuck at 0 in lane 1's reciprocal unit, in the enable
  of a value gate;
- bit 244 of slice 3's load data stuck at 1 in lane 1's ``top_q`` load.

That is the bar's limit (26 of 30). The first is a power-saving enable that
may change no output; the proof did not finish on this design, so it stands
as a survivor. The others need tests that drive lane 1 with data that
lane 0's groups carry in the bench; the locked testbench does not, and they
are listed as open in the README.

The bench's twelve runs took 45 s of simulation for rcal, over the 40 s that
sign-off asks for to keep gate simulation and mutants quick.
