=========================================================================
signoff-9: release 2.1 of both blocks from a clean clone
=========================================================================

``make -k signoff THREADS=6`` was run in a fresh clone of c769757 with an
empty HOME and no other variables but the machine's tool paths. It derived
the approved list, synthesized rcal, built every stage of its layout, ran
the own checks and the sign-off command, and then did the same for rcal2
in its own build folder, in one make call. The release bars were not
applied: under them no item may be open, and release 2.1's goals that
``signoff/pending`` lists are open. Both final DEFs are byte for byte those
of runs route-11 and rcal2-route-4. The run took 118 minutes (7,085 s) in all, rcal's
part 60 minutes, with CI's 20-minute run beside it for a third of that
time.

A first run from fe48343 was stopped after 20 minutes, when CI on the same
commit found the early check of both placed layouts failing in ``shift``
(commit ae6032e fixed it and left both layouts as they were).

rcal::

    PASS: 47.89% is at most 52% in the frozen outline
    PASS: 16 chains, 9785 scan flops, in the order of the stitcher's report, 110 unused spare flops outside them
    scan shift: PASS on build/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (5.9 s)
    PASS: 262 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1246 spares in 69 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    (the equivalence with release 2.0's RTL: exit 0)
    FAIL: 785 crossing hold buffers, goal at most 500
    PASS: every instance is on the approved list, SLVT 4.58% of 55317 (at most 32%)
    PASS  drc          3 of 3 items passed, 2348 s
    PASS  mutants      2 of 2 items passed, 2418 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN rcal (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of rcal passed but its goals, where only ``placed_cells``
failed: 53,428 against 52,300. The other goals hold: power 100.28 mW (at
most 100.9), 14.65 mW outside the memories (at most 14.8), 3.90 mW in the
clock network (at most 3.94), hold +10.0 ps at FF (at least 8 ps). Setup is
+47.6 ps at SS; 30 of 30 mutants and 18 of 20 in control logic are caught;
99.69% of lines and 98.97% of branches are covered; DRC has no marker in a
judged rule (68,593 in the 16 rules that stock blocks break, on 111 of the
552 windows, the memories as black boxes); LVS is clean (0 shorts, 0 opens
of 55,093 nets); IR drop is 1.21%. The own checks passed but the crossing
goal of ``make hold-classes``; the equivalence with release 2.0's RTL
passed. The bench's twelve runs took 55 s together (release 2.0: 52 s), over
the 40 s that sign-off asks for, with CI running beside them.

rcal2::

    PASS: 51.87% is at most 52% in the frozen outline
    PASS: 16 chains, 14384 scan flops, in the order of the stitcher's report, 169 unused spare flops outside them
    scan shift: PASS on build/rcal2/flow/final.v
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    clock slew: PASS in 2 modes at 3 corners
    FAIL: spare kinds missing from their clusters: 1, first c63 dff_aclk (0 of 1)
    FAIL: kinds with a cell farther than 15 um from the nearest cluster holding them: 1, first dff_aclk 28.1 um from u_regs.read_word[0]$_DFF_P_
    (the equivalence with release 2.0's RTL: exit 0)
    FAIL: 850 crossing hold buffers, goal at most 500
    PASS: every instance is on the approved list, SLVT 6.25% of 82175 (at most 32%)
    PASS  drc          3 of 3 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2572 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN rcal2 (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of rcal2 passed but its goals, where ``placed_cells`` (79,801
against 76,000) and ``power_outside_memories_mw`` (21.72 against 21.2 mW)
failed. The other goals hold: 320 cycles a group, two lanes, 41,931 cycles a
channel (at most 44,000), hold +10.2 ps at FF. Setup is +35.4 ps at SS; 27 of
30 mutants are caught (one set aside; survivors 5, 21 and 28, a lane-1 clock
gate enable, a lane-1 reciprocal slot and a slice load bit read only by lane
1) and 18 of 20 in control; 99.69% of lines and 99.18% of branches are
covered; DRC has no marker in a judged rule (83,773 in the 15 rules that
stock blocks break, on 118 of the 588 windows); LVS is clean (0 shorts, 0
opens of 81,077 nets); IR drop is 0.83%. The own checks passed but the
spare check (one ``aclk`` flip-flop 28.1 um from a ``dff_aclk`` spare) and
the crossing goal, both in ``signoff/pending``; the equivalence with release
2.0's RTL passed. Its bench's runs took 41 s. The make call ended with exit
status 2, from those three own checks.

Not covered by this run: the memories are black boxes in DRC and LVS and
their timing views are typical only, so paths through them, power and IR
drop are estimates.
