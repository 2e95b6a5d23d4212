=========================================================================
signoff-8: release 2.0 of both blocks from a clean clone, release bars
=========================================================================

``make -k signoff THREADS=6 SIGNOFF_FLAGS=--release`` was run in a fresh
clone of 5d21908 with an empty HOME and no other variables but the
machine's tool paths. It derived the approved list, synthesized rcal, built
every stage of its layout (at the flow's pinned eight threads), ran the own
checks and the sign-off command under the release bars, and then did the
same for rcal2 in its own build folder, in one make call. Under the
release bars no item may be open and every main figure is compared with
``runs/signoff.csv``. The run took 105 minutes in all (6,282 s), rcal's part
44. Both final DEFs are byte for byte those of runs route-9 and
rcal2-route-3 (the GDS files differ only in the time stamp of their
header).

rcal::

    PASS: 48.00% is at most 52% in the frozen outline
    PASS: 16 chains, 9785 scan flops, in the order of the stitcher's report, 114 unused spare flops outside them
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (5.3 s)
    PASS: 259 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1252 spares in 69 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    project sign-off checks: PASS
    PASS: every instance is on the approved list, SLVT 3.69% of 55194 (at most 32%)
    PASS  drc          3 of 3 items passed, 2019 s
    PASS  mutants      2 of 2 items passed, 2102 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcal: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

rcal's goals all hold: 53,305 placed cells (at most 55,000), power 100.68 mW
(at most 100.9) and 15.05 mW outside the memories (at most 15.3), hold
+9.2 ps at FF (at least 8 ps). Setup is +16.5 ps at SS; 30 of 30 mutants
and 18 of 20 in control logic are caught; 99.69% of lines and 98.97% of
branches are covered; DRC has no marker in a judged rule (66,288 in the 16
rules that stock blocks break, on 111 of the 552 windows, the memories as
black boxes); LVS is clean (0 shorts, 0 opens of 54,964 nets); IR drop is
1.06%.

rcal2::

    PASS: 51.84% is at most 52% in the frozen outline
    PASS: 16 chains, 14384 scan flops, in the order of the stitcher's report, 165 unused spare flops outside them
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (12.9 s)
    PASS: 445 flip-flops with a hold multiplexer, 293 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1657 spares in 90 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    project sign-off checks: PASS
    PASS: every instance is on the approved list, SLVT 5.06% of 82275 (at most 32%)
    PASS  drc          3 of 3 items passed, 2477 s
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rcal2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

rcal2's figures are those of signoff-7 on the same layout: setup +32.8 ps
at SS, hold +9.2 ps at FF, 41,931 cycles a channel, power 107.37 mW, 26 of
30 mutants (one set aside; survivors 5, 8, 20 and 27 in lane 1, each
failing a test of the project's outside the locked testbench, runs
mutants-1 and mutants-2) and 18 of 20 in control, 99.69% of lines and
99.18% of branches, DRC with no marker in a judged rule (85,393 in the 14
rules that stock blocks break, on 118 of the 588 windows), LVS clean (0
shorts, 0 opens of 81,197 nets).

Not covered by this run: the memories are black boxes in DRC and LVS and
their timing views are typical only, so paths through them, power and IR
drop are estimates. The bench's twelve runs took 52 s together, over the
40 s that sign-off asks for.
