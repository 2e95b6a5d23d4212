====
Runs
====

One row for each run that decided something, with its record beside this
file. Slacks are at SS with the 5% derates; before the clock tree they are
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - synthesis, two lanes and one lane
     - +3 and +1, by the synthesis estimate
     - 0
     - not timed
     - not placed
     - not routed
     - 73,012 and 47,979 cells
   * - place-1
     - detailed placement
     - +32.1
     - 0
     - +20.0, ideal clocks
     - 0.0998 density
     - not routed
     - 477.36 x 118.80 die, 12,762 of cells
   * - place-2
     - detailed placement
     - +70.2
     - 0
     - +22.3, ideal clocks
     - 0.1000 density; 11,289 tracks in a trial global route
     - not routed
     - 455.76 x 112.32 die, 8,286 of cells
   * - route-1
     - final layout and GDS; detailed routing run past the overflow gate
     - +48.6
     - 0
     - +13.7; +3.2 at FF in both modes
     - 45 tracks on 42 gcell edges
     - 0
     - 455.76 x 112.32 die, 8,703 of cells
   * - route-2
     - final layout and GDS by ``make layout``; full sign-off, SIGNOFF PASS
     - +26.7 at sign-off (+12.2 in the flow)
     - 0
     - +24.7; +2.1 at FF in both modes, at sign-off (+3.6 at FF in the flow)
     - 0
     - 0 from the router and the sign-off deck
     - 457.49 x 112.32 die, 8,880 of cells
   * - signoff-1
     - ``make signoff`` from a clean checkout, SIGNOFF PASS on the second run
     - +26.7 at sign-off
     - 0
     - +2.1 at FF
     - 0
     - 0
     - 457.49 x 112.32 die, 8,825 of cells
   * - hold-1
     - final layout and GDS by ``make layout``; sign-off's slack and
       electrical checks only
     - +24.9 at sign-off (+20.7 in the flow)
     - 0
     - +16.4; +5.6 at FF in both modes, at sign-off (+7.3 at FF in the flow)
     - 0
     - 0 from the router; sign-off DRC not run
     - 457.49 x 112.32 die, 8,765 of cells
   * - slew-1
     - final layout and GDS by ``make layout`` with the clock slew limit;
       sign-off's electrical and sdc checks
     - +41.7 in the flow
     - 0
     - +7.0; +3.9 at FF in both modes, in the flow
     - 0
     - 0 from the router
     - 457.49 x 112.32 die, 8,761 of cells
   * - place-3
     - global routing, lane core in the east column (route-2) against two
       guides to the strip's centre (B, C) and a control (D)
     - +18.5 east column, -91.9 B, +53.8 D, at global routing
     - 0 east column and D, -729.9 B
     - +10.0 at FF after the tree (D +10.2)
     - 0 east column and D, 198 B, 19,607 C
     - not routed
     - 457.49 x 112.32 die, 8,613 of cells placed (B 8,566, C 8,628, D
       8,394)
   * - correlation-1
     - route-2's routed layout; the flow's timer against sign-off's, end by
       end, and the ECO stage repaired to 17 ps on a copy
     - +26.6 at sign-off after the ECO
     - 0
     - +9.5 at FF after the ECO, at sign-off (+2.1 before)
     - 0
     - 0 from the router
     - 457.49 x 112.32 die, 8,862 of cells
   * - route-3
     - final layout and GDS by ``make layout``; full sign-off, SIGNOFF PASS;
       hand-off views built and checked
     - +53.6 at sign-off (+42.5 in the flow)
     - 0
     - +34.1; +10.1 at FF in ``shift``, +15.3 in ``func``, at sign-off (+17.1
       at FF in the flow)
     - 0
     - 0 from the router and the sign-off deck
     - 457.49 x 112.32 die, 8,735 of cells
   * - signoff-2
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.0, SIGNOFF PASS under the release bars
     - +53.6 at sign-off
     - 0
     - +10.1 at FF
     - 0
     - 0
     - 457.49 x 112.32 die, 8,735 of cells
   * - memhold-1
     - final layout from route-3's checkpoint behind the tree, with the
       memory clock leaves' parasitics given at global routing; sign-off's
       slack check only
     - +46.8 at sign-off (+35.7 in the flow)
     - 0
     - +38.2; +12.5 at FF in ``shift``, +13.3 in ``func``, at sign-off
       (+17.0 at FF in the flow)
     - 0
     - 0 from the router; sign-off DRC not run
     - 457.49 x 112.32 die, 8,684 of cells with taps (route-3 8,790 counted
       alike)
   * - census-1
     - register census of release 1.0's synthesized netlist and of route-3's
       routed netlist; nothing rebuilt
     - not timed
     - not timed
     - not timed
     - not routed anew
     - not routed anew
     - 48,495 and 59,900 standard cells
   * - synth-2
     - synthesis of release 1.1's RTL with its clock gates, equivalence,
       the census and sign-off's function checks
     - +4, by the synthesis estimate
     - 0
     - not timed
     - not placed
     - not routed
     - 43,072 standard cells (48,495 in release 1.0)
   * - route-4
     - final layout of release 1.1; ``make clock-slew`` failed at SS
       (66.4 ps against 60)
     - +31.5 in the flow
     - 0
     - +17.0 at FF in the flow
     - 0
     - 0 from the router; sign-off not run
     - 457.49 x 112.32 die, 54,481 instances with taps and memories
   * - route-5
     - signed-off layout of release 1.1, full sign-off passed
     - +27.9 at sign-off (+18.4 in the flow)
     - 0
     - +9.9 at FF in both modes, at sign-off
     - 0
     - 0
     - 457.49 x 112.32 die, 7,958 of cells, 51,852 placed
   * - signoff-3
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.1, SIGNOFF PASS under the release bars
     - +27.9 at sign-off
     - 0
     - +9.9 at FF
     - 0
     - 0
     - 457.49 x 112.32 die, 7,958 of cells
   * - eco-bench-1
     - release 1.2's testbench on the patched sources in both simulators,
       with sign-off's bench, coverage and mutant checks; nothing laid out
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - eleven runs in about 30 s; 30 of 30 mutants caught, 18 of 20 in
       control
   * - eco-1
     - release 1.2 as an ECO on route-5's layout, 7 cells added and 21 nets
       routed again; full sign-off passed
     - +27.9 at sign-off (+18.4 in the flow)
     - 0
     - +9.9 at FF at sign-off (+17.0 in the flow)
     - 0 on the 21 nets routed again
     - 0 from the router and the sign-off deck
     - 457.49 x 112.32 die, 7,959 of cells, 51,859 placed
   * - signoff-4
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.2, which rebuilds release 1.1 and applies the ECO; both
       configurations SIGNOFF PASS under the release bars
     - +27.9 at sign-off, both
     - 0
     - +9.9 at FF, both
     - 0
     - 0
     - 457.49 x 112.32 die, 51,852 placed in 1.1 and 51,859 in 1.2
   * - route-6
     - release 1.3's first layout from the folded RTL with 1,288 spare cells
       in 71 clusters, pins placed anew; full sign-off passed, replaced by
       route-7
     - +43.65 at sign-off (+23.7 in the flow)
     - 0
     - +13.2 at FF in both modes, at sign-off (+17.1 in the flow)
     - 0
     - 0
     - 457.49 x 112.32 die, 8,209 of cells, 54,086 placed
   * - route-7
     - release 1.3: route-6's flow with every signal pin held to release
       1.2's pin table; full sign-off passed
     - +43.73 at sign-off (+36.1 in the flow)
     - 0
     - +8.68 at FF in both modes, at sign-off (+13.9 in the flow)
     - 0
     - 0
     - 457.49 x 112.32 die, 8,145 of cells, 53,153 placed
   * - signoff-5
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.3; SIGNOFF PASS under the release bars, final DEF byte for
       byte route-7's
     - +43.73 at sign-off
     - 0
     - +8.68 at FF
     - 0
     - 0
     - 457.49 x 112.32 die, 53,153 placed
   * - hold-2
     - route-7's databases and sign-off folders traced, nothing rebuilt; the
       post-CTS stage replayed to its hold repair, and what-if timing with
       sign-off's parasitics
     - +43.73 at sign-off (route-7)
     - 0
     - +8.68 at FF (+13.9 in the flow, 5.2 ps from the parasitics); +26.0
       at SS, where the flow padded 72 memory read ends
     - not routed anew
     - not routed anew
     - 457.49 x 112.32 die, 8,145 of cells, 53,153 placed (route-7)
   * - eco-2
     - release 1.3.1: metal-only ECO on route-7 from 11 spare cells, 26
       nets rerouted, no cell added, removed, resized or moved; full
       sign-off passed
     - +43.72 at sign-off (+36.1 in the flow)
     - 0
     - +8.68 at FF in both modes, at sign-off (+13.9 in the flow)
     - 0
     - 0
     - 457.49 x 112.32 die, 8,145 of cells, 53,153 placed
   * - signoff-6
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.3.1, which rebuilds release 1.3 and applies the ECO; both
       configurations SIGNOFF PASS under the release bars, final DEFs byte
       for byte route-7's and eco-2's
     - +43.73 and +43.72 at sign-off
     - 0
     - +8.68 at FF, both
     - 0
     - 0
     - 457.49 x 112.32 die, 53,153 placed in both
   * - function-1
     - sign-off's function checks of rcal and rcal2 from one source tree;
       nothing laid out
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - rcal2: 26 of 30 mutants caught, 18 of 20 in control; 41,931 cycles
       a channel
   * - rcal2-synth-1
     - first synthesis of rcal2, beside rcal's from the same tree
     - +9 by the synthesis estimate (rcal +5)
     - 0
     - not timed
     - not placed
     - not routed
     - 64,177 cells, 9,505 um2 of standard cells (rcal 42,793, 6,292 um2)
   * - rcal2-place-1 A
     - global routing; lane cores in the east column and 90 um of strip
     - +27.4 placed, -202.3 after global routing
     - -8,884 after global routing
     - +14.2 placed, ideal clocks; -22.6 at FF after global routing
     - 85 tracks on 62 gcell edges
     - not routed
     - 481.68 x 118.80 die, 76,928 instances with taps and memories
   * - rcal2-place-1 B
     - global routing; lane cores in the east column alone
     - +49.1 placed, -13.0 after global routing
     - -26.8 after global routing
     - -8.1 at FF after global routing
     - 1 track
     - not routed
     - 481.68 x 118.80 die, 76,535 instances
   * - rcal2-place-1 C
     - global routing; as B with the column's corner thinned
     - +59.2 placed, -1.2 after global routing
     - -1.2 after global routing
     - -4.5 at FF after global routing
     - 0
     - not routed
     - 481.68 x 118.80 die, 76,291 instances
   * - rcal2-place-2
     - global routing, five trials (slice guides, exponent guides, wire
       limits for repair); none kept
     - +51.2 to +27.7 placed; -258.9 to +9.6 after global routing
     - -308.7 to 0
     - -24.7 to -10.4 at FF after global routing
     - 1 to 313 tracks
     - not routed
     - 481.68 x 118.80 die
   * - rcal2-route-1
     - final layout and GDS from C; full sign-off, SIGNOFF FAIL on two setup
       ends (and the missing record row)
     - -27.1 at sign-off (-92.3 in the flow)
     - -53.5 at sign-off
     - +8.5 at FF in both modes, at sign-off
     - 0
     - 0
     - 481.68 x 118.80 die, 12,149 of cells, 79,131 placed
   * - hold-3
     - rcal2's layout before and after the hold fixes of run hold-2 (4
       threads); sign-off's slack and electrical checks pass after; detailed
       routing run past one track of overflow
     - +14.9 at sign-off (+14.6 in the flow)
     - 0
     - +9.2 at FF in both modes, +9.4 at SS, at sign-off (+9.1 in the flow)
     - 1 track
     - 0
     - 481.68 x 118.80 die, 202.9 um2 of hold buffers (277.0 before)
   * - rcal2-signoff-1
     - ``make BLOCK=rcal2 signoff`` on the frozen outline: rcal2-route-1 byte
       for byte, own checks passed, SIGNOFF OPEN with the two setup ends
       pending
     - -27.1 at sign-off
     - -53.5 at sign-off
     - +8.5 at FF
     - 0
     - 0
     - 481.68 x 118.80 die, 79,131 placed
   * - mutants-1
     - rcal2's four surviving mutants in lane 1: an extra bench that sends
       every group twice, and a lockstep test of the lane's gated clock
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 27 of 30 caught, 18 of 20 in control
   * - rcal2-route-2
     - final layout with the hold fixes of hold-2 and a sixth of M3 kept at
       global routing; full sign-off, every end met, slack failed only on
       the pending row left from route-1, and run again with that row gone,
       SIGNOFF PASS (28 passed); own clock slew check failed on the 20
       memory clock pins
     - +25.8 at sign-off (+25.5 in the flow)
     - 0
     - +9.2 at FF in both modes, +10.1 at SS, at sign-off
     - 0
     - 0
     - 481.68 x 118.80 die, 12,172 of cells, 79,201 placed
   * - slew-2
     - the own clock slew check on sign-off's parasitics of release 1.3.1's
       route-7 and eco-2: all 20 memory clock pins over 60 ps
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 72.4 to 82.5 ps at the memory clock pins at SS
   * - mutants-2
     - T8's unit test (a register access and an ingest write meeting both
       lanes' gather reads) and unit tests that fail on rcal2's three
       surviving lane-1 mutants; proofs at the lane's outputs undecided
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 3 of 3 survivors failed by a unit test, 0 proved
   * - clock-pins-1
     - four trial layouts of rcal2 (north strip, exponent placement, both);
       D to its final layout and sign-off's slack check
     - +14.8 at sign-off on D (-63.8 to +3.2 at global routing)
     - 0
     - +9.1 at FF in ``func``, +1.3 in ``shift`` at a port end, on D
     - 5 tracks on A, 0 on B to D
     - 0 on D after the ECO's second routing call
     - 481.68 x 118.80 die
   * - route-8
     - rcal's closing layout for release 2.0; own checks pass; sign-off's
       layout, timing, power and IR checks pass; placed cells over the goal
     - +15.1 at sign-off (+11.3 in the flow)
     - 0
     - +9.6 at FF in both modes, +23.2 at SS, at sign-off
     - 0
     - 0
     - 457.488 x 112.32 die, 8,317 um2 of cells, 56,296 placed
   * - rcal2-route-3
     - rcal2's closing layout for release 2.0; own checks pass; sign-off's
       layout, timing, power and IR checks pass
     - +32.8 at sign-off (+28.6 in the flow)
     - 0
     - +9.2 at FF in both modes, +11.7 at SS, at sign-off
     - 0
     - 0
     - 481.68 x 118.80 die, 12,230 um2 of cells, 79,901 placed
   * - signoff-7
     - release 2.0 from a clean clone with an empty HOME, release bars:
       rcal rebuilt to the byte, SIGNOFF FAIL on its open placed-cell goal
       alone (27 passed); rcal2 rebuilt to the byte by the step's own
       command after the step was mended, SIGNOFF PASS (28 passed)
     - rcal +15.1, rcal2 +32.8 at sign-off
     - 0
     - rcal +9.6, rcal2 +9.2 at FF in both modes
     - 0
     - 0 judged markers in either
     - rcal 56,296 placed, rcal2 79,901 placed
   * - place-4
     - detailed placement and global routing of rcal from route-8's spare
       stage, three ways: as built, and with the placement's buffers taken
       out before the first electrical repair or before setup repair
     - +65.5, +46.3, +49.1 placed; -9.1, -2.6, -7.0 at global routing
     - -25.3, -3.4, -9.8 at global routing
     - +2.3, -12.6, -13.6 at FF at global routing, before the ECO's repair
     - 0 in all three
     - not routed
     - 54,883, 52,302, 52,009 instances placed with taps
   * - route-9
     - rcal's closing layout for release 2.0, with the placement's buffers
       taken out before setup repair; own checks pass; sign-off's layout,
       timing, power, IR and goal checks pass
     - +16.5 at sign-off (+12.4 in the flow)
     - 0
     - +9.2 at FF in both modes, +28.2 at SS, at sign-off
     - 0
     - 0
     - 457.488 x 112.32 die, 8,166 um2 of cells, 53,305 placed
   * - signoff-8
     - release 2.0 from a clean clone with an empty HOME, release bars, one
       ``make -k signoff`` for both blocks (105 minutes): both rebuilt to
       the byte, SIGNOFF PASS rcal (28 passed) and SIGNOFF PASS rcal2 (28
       passed)
     - rcal +16.5, rcal2 +32.8 at sign-off
     - 0
     - rcal +9.2, rcal2 +9.2 at FF in both modes
     - 0
     - 0 judged markers in either
     - rcal 53,305 placed, rcal2 79,901 placed
   * - rcal2-place-3
     - rcal2's placement with the placement's buffers taken out, from
       rcal2-route-3's spare stage, to global routing; not kept
     - +29.2 placed, -113.8 at global routing (rcal2-route-3: -29.9)
     - -1,002.3 at global routing
     - -17.2 at FF in ``func``, -42.8 in ``shift``, before the ECO's repair
     - 0
     - not routed
     - 82,085 instances at global routing (rcal2-route-3: 81,921)
   * - hold-4
     - analysis of route-9's and rcal2-route-3's crossing hold buffers by
       mode, direction and part of the hold requirement, no layout
     - not timed
     - not timed
     - crossings before repair: worst -73.4 ps in ``shift``, -43.4 ps in
       ``func`` at FF (rcal)
     - not routed
     - not routed
     - 1,663 and 1,591 crossing hold buffers
   * - route-10
     - release 2.1's first rcal layouts, three ways: named ``BUFx8`` clock
       leaves (A), the builder's leaves (B), B with ``scan_en``'s tree kept
       (C, to global routing); B's flow kept
     - A +1.8, B +47.6 at sign-off; C -13.9 at global routing
     - 0 (A, B)
     - A +9.4, B +9.2 at FF
     - 0 (A, B), 1 track (C)
     - 0
     - A 54,460, B 53,410 placed
   * - route-11
     - rcal's closing layout of release 2.1 (scan clock multiplexer,
       crossing balance, builder's clock leaves); sign-off's layout,
       timing, power, IR and clock checks pass, the placed-cell goal missed
     - +47.6 at sign-off
     - 0
     - +10.0 at FF in both modes, +22.0 at SS
     - 0
     - 0
     - 457.488 x 112.32 die, 8,134.9 um2 of cells, 53,428 placed
   * - rcal2-route-4
     - rcal2's closing layout of release 2.1; sign-off's layout, timing,
       power, IR and clock checks pass, the placed-cell and power goals
       missed
     - +35.4 at sign-off
     - 0
     - +10.2 at FF in both modes, +25.5 at SS
     - 0
     - 0
     - 481.680 x 118.80 die, 12,189.8 um2 of cells, 79,801 placed
   * - signoff-9
     - release 2.1 from a clean clone of c769757 with an empty HOME, one
       ``make -k signoff`` for both blocks (118 minutes): both rebuilt to
       the byte, SIGNOFF OPEN rcal and rcal2 (27 passed each, the goals
       open as ``signoff/pending`` lists)
     - rcal +47.6, rcal2 +35.4 at sign-off
     - 0
     - rcal +10.0, rcal2 +10.2 at FF in both modes
     - 0
     - 0 judged markers in either
     - rcal 53,428 placed, rcal2 79,801 placed
   * - route-12
     - rcal with the crossing hold exceptions, in five trials (global
       routing's repair by sizing, ``scan_en``'s setup, the memory lead,
       global placement); sign-off's layout, timing, power, IR and clock
       checks pass, the clock power goal missed
     - +35.4 at sign-off
     - 0
     - +10.2 at FF in both modes, +25.0 at SS
     - 0
     - 0
     - 457.488 x 112.32 die, 8,002.6 um2 of cells, 51,983 placed
   * - rcal2-route-5
     - rcal2 with the crossing hold exceptions and route-12's flow; the ECO
       stage's fourth round; sign-off's layout, timing, power, IR and clock
       checks pass, the placed-cell and power goals missed
     - +17.0 at sign-off
     - 0
     - +11.7 at FF in both modes, +20.8 at SS
     - 0
     - 0
     - 481.680 x 118.80 die, 11,990.1 um2 of cells, 77,907 placed
   * - signoff-10
     - release 2.1 from a clean clone of a29f78e with an empty HOME, one
       ``make -k signoff`` for both blocks under the release bars (80
       minutes): both rebuilt to the byte, SIGNOFF FAIL rcal and rcal2 (27
       passed each, only the goals that ``signoff/pending`` lists failed)
     - rcal +35.4, rcal2 +17.0 at sign-off
     - 0
     - rcal +10.2, rcal2 +11.7 at FF in both modes
     - 0
     - 0 judged markers in either
     - rcal 51,983 placed, rcal2 77,907 placed
   * - route-13
     - rcal with the ``IRQ_STATUS`` mend, in four trials (drivers over a
       limit unlocked and late port budgets at SS in the ECO stage, the
       placer's inverter pairs taken out, the north strip kept to its own
       cells); sign-off's layout, timing, power, IR and clock checks pass,
       the two power goals missed
     - +29.1 at sign-off
     - 0
     - +10.1 at FF in both modes, +26.1 at SS
     - 0
     - 0
     - 457.488 x 112.32 die, 8,007.9 um2 of cells, 51,417 placed
   * - rcal2-route-6
     - rcal2 with the mend and route-13's flow; the first trial stopped in
       the ECO stage and the second missed setup at SS by 8.3 ps at a port;
       sign-off's layout, timing, power, IR and clock checks pass, the
       placed-cell and power goals and the spare check missed
     - +19.1 at sign-off
     - 0
     - +10.3 at FF in both modes, +11.1 at SS
     - 0
     - 0
     - 481.680 x 118.80 die, 12,169.0 um2 of cells, 79,352 placed
   * - rcal2-route-7
     - rcal2 with the memories' lead at FF at the common 62 ps and bounded
       at SS, the spare stage's aclk rule widened and the memory clock
       leaves kept to M7 in global routing; trial A overflowed one track;
       sign-off's layout, timing, power, IR and clock checks pass, the
       spare check passes, the placed-cell and power goals missed
     - +15.3 at sign-off
     - 0
     - +11.1 and +10.9 at FF, +27.3 at SS
     - 0 (trial A: 1)
     - 0
     - 481.680 x 118.80 die, 12,115.9 um2 of cells, 78,565 placed
   * - signoff-11
     - release 2.2 from a clean clone of 8910864 with an empty HOME, one
       ``make -k signoff`` for both blocks under the release bars (142
       minutes): both rebuilt to the byte, SIGNOFF FAIL rcal (27 passed,
       the goals failed) and rcal2 (26 passed, the goals and the mutant
       check failed, 25 of 30); rcal2's spare check failed
     - rcal +29.1, rcal2 +19.1 at sign-off
     - 0
     - rcal +10.1, rcal2 +10.3 at FF in both modes
     - 0
     - 0 judged markers in either
     - rcal 51,417 placed, rcal2 79,352 placed
   * - signoff-12
     - release 2.2's first candidate from a clean clone of fcde941 with an
       empty HOME, one ``make -k signoff`` for both blocks under the
       release bars (153 minutes): both rebuilt to the byte, SIGNOFF FAIL
       rcal (27 passed, the goals failed) and rcal2 (26 passed, the goals
       and the mutant check failed, 25 of 30)
     - rcal +29.1, rcal2 +15.3 at sign-off
     - 0
     - rcal +10.1, rcal2 +10.9 at FF
     - 0
     - 0 judged markers in either
     - rcal 51,417 placed, rcal2 78,565 placed
   * - eco-3
     - release 2.2 on rcal: the IRQ_STATUS mend as a metal-only ECO on
       route-12 from 9 spare cells of one cluster, 19 nets rerouted, no
       cell added, removed, resized or moved; sign-off's layout, timing,
       power, IR, clock, frozen and bench checks pass, the clock power goal
       missed as on route-12
     - +35.4 at sign-off
     - 0
     - +10.2 at FF in both modes, +25.0 at SS
     - 0
     - 0 router violations; DRC in signoff-13
     - 457.488 x 112.32 die, 8,002.6 um2 of cells, 51,983 placed
   * - rcal2-eco-1
     - release 2.2 on rcal2: the same ECO on rcal2-route-5 from 9 spare
       cells, 20 nets rerouted; its first edit left the new flip-flop's
       hold at +8.1 ps, mended by the cluster's buffer; sign-off's layout,
       timing, power, IR, clock, frozen and bench checks pass, the
       placed-cell and power goals missed as on rcal2-route-5
     - +17.0 at sign-off
     - 0
     - +12.1 and +11.7 at FF, +20.8 at SS
     - 0
     - 0 router violations; DRC in signoff-13
     - 481.680 x 118.80 die, 11,990.1 um2 of cells, 77,907 placed
   * - signoff-13
     - release 2.2 under the release bars from clean clones with an empty
       HOME: the starts at 773d447 (SIGNOFF FAIL rcal and rcal2, 27 passed
       each, goals only) and the ECOs at 0c20236 with make eco-signoff
       (SIGNOFF FAIL rcal-eco22 and rcal2-eco22, 28 passed each, goals
       only; mutants 30 and 26 of 30); every layout rebuilt to the byte
     - rcal +35.4, rcal2 +17.0 at sign-off
     - 0
     - rcal +10.2, rcal2 +11.7 at FF
     - 0
     - 0 judged markers in any
     - rcal 51,983 placed, rcal2 77,907 placed
