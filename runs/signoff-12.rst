==========================================================================
signoff-12: release 2.2 of both blocks from a clean clone, release bars
==========================================================================

``make -k signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of fcde941 with an empty HOME, from 08:18 to 10:51 (153 minutes), beside a
CI run and rcal2's hand-off views. rcal's rebuild gave every figure of
signoff-11 (route-13); rcal2's final DEF is rcal2-route-7's byte for byte
(SHA-256 2414358a...). The make call ended with exit status 2.

rcal::

    PASS: 98 crossing hold buffers, goal at most 500
    FAIL  goals        7 of 9 items passed, 0 s
            fail power_outside_memories_mw: 14.827 (at most 14.8) [open: ...]
            fail clock_power_mw: 4.0577 (at most 3.94) [open: ...]
    SIGNOFF FAIL rcal (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

rcal2::

    PASS: 51.93% is at most 52% in the frozen outline
    PASS: 16 chains, 14385 scan flops, in the order of the stitcher's report, 173 unused spare flops outside them
    scan shift: PASS on build/rcal2/flow/final.v
    reset x-check: PASS
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1702 spares in 92 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    eqcheck exit 0
    PASS: 90 crossing hold buffers, goal at most 500
    PASS  drc          3 of 3 items passed, 3583 s
    FAIL  mutants      1 of 2 items passed, 3697 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  goals        7 of 9 items passed, 0 s
            fail placed_cells: 78565 (at most 76000) [open: ...]
            fail power_outside_memories_mw: 21.69 (at most 21.2) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rcal2 (not signed off): 26 passed; failed: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed on both blocks. On rcal2 the goals and the mutant
check failed, as ``signoff/pending`` lists; the five mutant survivors act in
lane 1 and each matches by description a faulty case of CI's lane-1 unit
tests. DRC has no judged marker (80,467 in the 16 rules stock blocks break,
on 118 of 588 windows); LVS is clean. The memories are black boxes in DRC
and LVS and their timing views are typical only, so paths through them,
power and IR drop are estimates.
