=========================================================================
signoff-10: release 2.1 of both blocks from a clean clone, release bars
=========================================================================

``make -k signoff THREADS=6 SIGNOFF_FLAGS=--release`` was run in a fresh
clone of a29f78e with an empty HOME and no other variables but the
machine's tool paths. It derived the approved list, synthesized rcal, built
every stage of its layout, ran the own checks and the sign-off command
under the release bars, and then did the same for rcal2 in its own build
folder, in one make call. Both final DEFs are byte for byte those of runs
route-12 and rcal2-route-5. The run took 80 minutes (16:39 to 17:59) in all, rcal's part 43
minutes, with CI's run and the clone below beside it for part of that
time. A clean clone of the same commit rebuilt rcal2's layout beside it
(``make BLOCK=rcal2 layout handoff``) to the same bytes, and wrote rcal2's
views. A first run from 845d685 was stopped after 15 minutes: the
recorded figures in ``runs/signoff.csv`` were still those of route-11 and
rcal2-route-4, which the record check would have failed, and a29f78e
records the new layouts.

Under the release bars no item may be open, so a goal in
``signoff/pending`` fails the verdict: each block's verdict is SIGNOFF FAIL,
and in each every check passed but the goals.

rcal::

    PASS: 47.89% is at most 52% in the frozen outline
    PASS: 16 chains, 9785 scan flops, in the order of the stitcher's report, 110 unused spare flops outside them
    scan shift: PASS on build/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (6.3 s)
    PASS: 262 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1246 spares in 69 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    (the equivalence with release 2.0's RTL: exit 0)
    PASS: 120 crossing hold buffers, goal at most 500
    PASS: every instance is on the approved list, SLVT 4.50% of 53872 (at most 32%)
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  mutants      2 of 2 items passed, 1527 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail clock_power_mw: 4 (at most 3.94) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rcal (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of rcal passed but its goals, where only ``clock_power_mw``
failed: 4.00 mW against 3.94 mW, as ``signoff/pending`` lists. The other
goals hold: 51,983 placed cells (at most 52,300), power 100.34 mW (at most
100.9), 14.71 mW outside the memories (at most 14.8), hold +10.2 ps at FF
(at least 8 ps), 320 cycles a group. Setup is +35.4 ps at SS (TT +241.4,
FF +322.3) and +3.68 ns in ``shift``; 30 of 30 mutants and 18 of 20 in
control logic are caught; 99.69% of lines and 98.97% of branches are
covered; DRC has no marker in a judged rule (68,032 in the 17 rules that
stock blocks break, on 111 of the 552 windows, the memories as black
boxes); LVS is clean; IR drop is 1.20%. Every own check passed, the
crossing goal of ``make hold-classes`` included, and the equivalence with
release 2.0's RTL. The bench's runs took 42 s, over the 40 s that sign-off
asks for.

rcal2::

    PASS: 51.85% is at most 52% in the frozen outline
    PASS: 16 chains, 14384 scan flops, in the order of the stitcher's report, 162 unused spare flops outside them
    scan shift: PASS on build/rcal2/flow/final.v
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (6.8 s)
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1656 spares in 90 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    (the equivalence with release 2.0's RTL: exit 0)
    PASS: 87 crossing hold buffers, goal at most 500
    PASS: every instance is on the approved list, SLVT 5.02% of 80281 (at most 32%)
    PASS  drc          3 of 3 items passed, 1709 s
    PASS  mutants      2 of 2 items passed, 1811 s
    FAIL  goals        7 of 9 items passed, 0 s
            fail placed_cells: 77907 (at most 76000) [open: ...]
            fail power_outside_memories_mw: 21.645 (at most 21.2) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rcal2 (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of rcal2 passed but its goals, where ``placed_cells`` (77,907
against 76,000) and ``power_outside_memories_mw`` (21.65 against 21.2 mW)
failed, as ``signoff/pending`` lists. The other goals hold: 320 cycles a
group, two lanes, 41,931 cycles a channel (at most 44,000), hold +11.7 ps
at FF. Setup is +17.0 ps at SS (TT +280.0, FF +347.7) and +3.87 ns in
``shift``; 26 of 30 mutants are caught, as under the release bars in
release 2.0, where the extra bench does not count, and 18 of 20 in control;
99.69% of lines and 99.18% of branches are covered; DRC has no marker in a
judged rule (83,544 in the 15 rules that stock blocks break); LVS is clean;
IR drop is 0.73%. Every own check passed, the spare check and the crossing
goal included, and the equivalence with release 2.0's RTL. The make call
ended with exit status 2, from the two blocks' sign-off verdicts.

The four survivors are, by sign-off's descriptions, the faults that runs
mutants-1 and mutants-2 found in lane 1 and cover with unit tests in CI:
survivor 8 (bit 0 of the swept chain in ``slot_of``'s compare of
``sweep_write``) with the extra bench's case ``lane_one_sweep_energy_slot``,
21 (``result_here[0]`` stuck at 0 in the reciprocal unit) with
``recip_slot_zero_keeps_mantissa``, 28 (bit 244 of slice 3's load data stuck
at 1 into ``top_q``) with ``slice_three_top_bit_set``, and 5 (lane 1's core
clock gate enable stuck at 1) with ``lane_one_core_gate_open``. The match is
by description; sign-off's own mutants were not run through those tests.

Not covered by this run: the memories are black boxes in DRC and LVS and
their timing views are typical only, so paths through them, power and IR
drop are estimates.
