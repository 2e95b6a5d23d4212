==================================================================
signoff-6: release 1.3.1 from a clean checkout, release bars
==================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run in a fresh clone
of the release commit (c342546) with an empty HOME. It derived the approved
list, synthesized release 1.3's RTL and built every stage to the final DEF
and GDS (the flow's stages at their pinned four threads), ran the own checks
and signed off release 1.3. It then made the patched sources, synthesized
them, applied the ECO to that database, ran the ECO's own checks and signed
off release 1.3.1. Both sign-offs ran under the release bars, under which
no item may be open and every main figure is compared with
``runs/signoff.csv``. The whole run took 58 minutes, beside a CI run on
another clone. Release 1.3's final DEF is byte for byte run route-7's, and
release 1.3.1's is byte for byte run eco-2's. The GDS files differ from the
earlier builds only in the time stamp of their header.

Release 1.3::

    PASS: 47.95% is at most 52% in the frozen outline
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report, 116 unused spare flops outside them
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (6.3 s)
    PASS: 1286 spares in 71 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    PASS: every instance is on the approved list, SLVT 4.22% of 55036 (at most 32%)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3.1::

    PASS: only the 26 nets that the edit touched changed
    PASS: 16 chains, 9785 scan flops, in the order of the stitcher's report (1 of them spares), 115 unused spare flops outside them
    scan shift: PASS on build/eco/flow/final.v
    reset x-check: PASS
    PASS: 1286 spares in 71 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF, 11 used by a change
    Verdict: EQUIVALENT (exit 0)
    PASS: no base layer differs; 12 metal mask layers to make: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    ECO own checks: PASS
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 307 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcal-eco131: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: ``make handoff`` and ``make eco-handoff``, which the builds
of runs route-7 and eco-2 cover. CI passed on a clean clone of the release
commit with an empty HOME (22 passed, 0 failed, 27 minutes with this run
beside it).
