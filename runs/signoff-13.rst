==========================================================================
signoff-13: release 2.2 of both blocks from clean clones, release bars
==========================================================================

Release 2.2 is run in three clean clones with an empty HOME and
``THREADS=8``, each under the release bars. The layouts rebuilt to the byte
in every clone: route-12's final DEF (SHA-256 2fa8b250...), rcal2-route-5's
(db3e7257...), eco-3's (15cc62e7...) and rcal2-eco-1's (89681f86...).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit and command
     - Verdict
   * - rcal, the start (route-12)
     - 773d447, ``make -k signoff``
     - SIGNOFF FAIL rcal: 27 passed, the goals failed (clock power 4.00 mW)
   * - rcal2, the start (rcal2-route-5)
     - 773d447, ``make -k BLOCK=rcal2 signoff``, in a second clone
     - SIGNOFF FAIL rcal2: 27 passed, the goals failed (placed cells,
       power outside the memories)
   * - rcal, the ECO (eco-3)
     - 0c20236, ``make -k BLOCK=rcal eco-signoff``
     - SIGNOFF FAIL rcal-eco22: 28 passed, the goals failed (clock power 4.00 mW)
   * - rcal2, the ECO (rcal2-eco-1)
     - 0c20236, ``make -k BLOCK=rcal2 eco-signoff``
     - SIGNOFF FAIL rcal2-eco22: 28 passed, the goals failed (placed cells 77,907, 21.65 mW outside the memories)

The release commit is 0c20236. It differs from 773d447 in the ECO's
synthesis order and in ``runs/signoff.csv`` alone, and changes nothing that
the starts' sign-off reads. The first clone's ``make -k signoff`` went on
from rcal's start to rcal's ECO and failed its record check::

    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells
    SIGNOFF FAIL rcal-eco22 (not signed off): 27 passed; failed: goals, record

The run that recorded the ECO's figures had left the size check out. The
same log showed that the ECO's synthesis had run flat (40,731 cells against
42,706): the synthesis make had started before the patched copy existed
and keeps the units' hierarchy only for files present when it starts.
0c20236 makes the copy first and records ``synth_cells`` from the
hierarchical synthesis, and ``make eco-signoff`` runs the ECO's part alone.
So the two ECO parts were run again at 0c20236 in fresh clones, and the
parts of 773d447 that went on to an ECO were stopped (rcal's clone when it
turned to rcal2, the rcal2 clone in its ECO's routing).

Starts
======

Both starts give release 2.1's figures and misses (run signoff-10) with the
locked testbench's second pass over the corner groups::

    rcal:  mutants 30 of 30 (100%), control 18 of 20; coverage 99.69% lines, 98.97% branches
    rcal2: mutants 27 of 30 (90%), control 18 of 20; coverage 99.69% lines, 99.18% branches
    SIGNOFF FAIL rcal (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rcal2 (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed on both starts (utilization, scan shift through all
16 chains, the four-state reset simulation, the clock gate proof, the
census, clock slew, the spare check, the equivalence with release 2.0's RTL,
the hold classes and the approved cells).

ECOs
====

Both ECOs pass every check but the goals that release 2.1 missed too::

    rcal:  mutants 30 of 30 (100%), control 18 of 20; coverage 99.69% lines, 98.97% branches
    rcal2: mutants 26 of 30 (86.7%, at least 85), control 18 of 20; coverage 99.70% lines
    PASS  frozen       9 of 9 items passed (0 changes on each kept item, on both)
    PASS  record       21 of 21 items passed (both)
    SIGNOFF FAIL rcal-eco22 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
            fail clock_power_mw: 4.0001 (at most 3.94)
    SIGNOFF FAIL rcal2-eco22 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
            fail placed_cells: 77907 (at most 76000)
            fail power_outside_memories_mw: 21.646 (at most 21.2)

rcal2's four survivors (5, 20, 21 and 28) act in lane 1; survivor 8 of the
first candidate's draw is caught by the testbench's second pass over the
corner groups. The ECOs' own checks passed: scan shift, reset x-check,
clock gate proof, census, clock slew, approved cells, the spare check with
9 used spares on each block, the route comparison (19 and 20 nets), the
mask list (10 and 12 metal masks, no base layer) and eqcheck (EQUIVALENT
against the patched RTL). The ECOs' syntheses kept the units' hierarchy
(42,706 and 64,379 cells). Figures, ECO against start:

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal (route-12 / eco-3)
     - rcal2 (rcal2-route-5 / rcal2-eco-1)
   * - setup at SS; hold at FF
     - +35.4 / +35.4 ps; +10.2 / +10.2 ps
     - +17.0 / +17.0 ps; +11.7 / +11.7 ps
   * - power; outside the memories
     - 100.34 / 100.34 mW; 14.71 / 14.71 mW
     - 107.29 / 107.29 mW; 21.65 / 21.65 mW
   * - placed cells
     - 51,983 / 51,983
     - 77,907 / 77,907

DRC has no marker in a judged rule and LVS is clean in every part, the
memories as black boxes. Paths through a memory, power and IR drop rest on
the typical-only SRAM model and the memories' stated 2 mW, so those figures
are estimates.

Not checked
===========

``lock`` is not applicable in a clone, which has no locked copy beside it;
``signoff lock`` passes in the working tree. The starts and the ECOs were
run as four make calls in three clones rather than one ``make signoff``.
