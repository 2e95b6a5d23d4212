=========================================================================
signoff-11: release 2.2 of both blocks from a clean clone, release bars
=========================================================================

``make -k signoff THREADS=6 SIGNOFF_FLAGS=--release`` was run in a fresh
clone of 8910864 with an empty HOME and no other variables but the machine's
tool paths. It derived the approved list, synthesized rcal, built every
stage of its layout, ran the own checks and the sign-off command under the
release bars, and then did the same for rcal2 in its own build folder, in
one make call. rcal's final DEF is route-13's byte for byte (the checksum
that sign-off's run of route-13 recorded as its input), and rcal2's is
rcal2-route-6's (the same checksum as the work tree's build). The run took
142 minutes (03:34 to 05:56), rcal's part about an hour, with trial layouts,
CI's run on a clean clone of the same commit and the hand-off views beside
it for most of that time.

Under the release bars no item may be open, so a goal in
``signoff/pending`` fails the verdict: each block's verdict is SIGNOFF FAIL.
On rcal every check of sign-off passed but the goals. On rcal2 the goals
failed and so did the mutant check, with 25 of 30 caught against the bar
of 85%, and the project's spare check failed, as run rcal2-route-6
describes. The make call ended with exit status 2.

rcal::

    PASS: 47.99% is at most 52% in the frozen outline
    PASS: 16 chains, 9786 scan flops, in the order of the stitcher's report, 112 unused spare flops outside them
    scan shift: PASS on build/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (5.8 s)
    PASS: 271 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1249 spares in 69 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    (the equivalence with release 2.0's RTL, present register file: exit 0)
    PASS: 98 crossing hold buffers, goal at most 500
    PASS: every instance is on the approved list, SLVT 4.52% of 53306 (at most 32%)
    PASS  drc          3 of 3 items passed, 2587 s
    PASS  mutants      2 of 2 items passed, 2658 s
    FAIL  goals        7 of 9 items passed, 0 s
            fail power_outside_memories_mw: 14.827 (at most 14.8) [open: ...]
            fail clock_power_mw: 4.0577 (at most 3.94) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rcal (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of rcal passed but its goals, where ``power_outside_memories_mw``
(14.827 against 14.8 mW) and ``clock_power_mw`` (4.058 against 3.94 mW)
failed, as ``signoff/pending`` lists. The other goals hold: 51,417 placed
cells (at most 52,300), power 100.46 mW (at most 100.9), hold +10.1 ps at
FF (at least 8 ps), 320 cycles a group and 326.6 lane cycles a group. Setup
is +29.1 ps at SS (TT +234.8, FF +334.8) and +3.42 ns in ``shift``; 30 of
30 mutants and 18 of 20 in control logic are caught; 99.69% of lines and
98.97% of branches are covered; DRC has no marker in a judged rule (67,536
in the 16 rules that stock blocks break, on 111 of the 552 windows, the
memories as black boxes); LVS is clean; IR drop is 1.15%. Every own check
passed, the crossing goal of ``make hold-classes`` included, and the
equivalence with release 2.0's RTL with the present register file. The
bench's runs took 61 s, over the 40 s that sign-off asks for, with the
machine loaded.

rcal2::

    PASS: 51.92% is at most 52% in the frozen outline
    PASS: 16 chains, 14385 scan flops, in the order of the stitcher's report, 170 unused spare flops outside them
    scan shift: PASS on build/rcal2/flow/final.v
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (16.5 s)
    PASS: 441 flip-flops with a hold multiplexer, 293 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    FAIL: spare kinds missing from their clusters: 1, first c40 dff_aclk (0 of 1)
    (the equivalence with release 2.0's RTL, present register file: exit 0)
    PASS: 134 crossing hold buffers, goal at most 500
    PASS: every instance is on the approved list, SLVT 5.27% of 81726 (at most 32%)
    PASS  drc          3 of 3 items passed, 3026 s
    FAIL  mutants      1 of 2 items passed, 3127 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  goals        7 of 9 items passed, 0 s
            fail placed_cells: 79352 (at most 76000) [open: ...]
            fail power_outside_memories_mw: 21.761 (at most 21.2) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rcal2 (not signed off): 26 passed; failed: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The goals ``placed_cells`` (79,352 against 76,000) and
``power_outside_memories_mw`` (21.76 against 21.2 mW) failed, as
``signoff/pending`` lists. The other goals hold: 320 cycles a group, two
lanes, 41,931 cycles a channel (at most 44,000), hold +10.3 ps at FF. Setup
is +19.1 ps at SS (TT +243.3, FF +322.9) and +3.90 ns in ``shift``; 99.70%
of lines and 99.18% of branches are covered; DRC has no marker in a judged
rule (82,805 in the 16 rules that stock blocks break, on 118 of the 588
windows); LVS is clean; IR drop is 0.72%. Every own check passed but the
spare check, the crossing goal and the equivalence with release 2.0's RTL
included.

The mutant check caught 25 of 30 (26 in signoff-10) and 18 of 20 in
control logic. The five survivors act in lane 1 alone, which the locked
testbench reaches only with odd groups, and the release bars leave out the
extra bench. Four match, by sign-off's descriptions, faults that lane 1's
unit tests in CI fail on: survivor 5 (lane 1's core clock gate enable stuck
at 1) with ``lane_one_core_gate_open``, 8 (bit 9 of ``tag_q[SCALE]`` in
``sweep_write``) with ``lane_one_sweep_energy_slot``, 21 (``result_here[0]``
stuck at 0 in the reciprocal unit) with ``recip_slot_zero_keeps_mantissa``
and 28 (bit 244 of slice 3's load data into ``top_q``) with
``slice_three_top_bit_set``. Survivor 20 is new in this draw:
``core_enable`` stuck at 1 in the gate enable of the reciprocal unit's slot
2 in lane 1. Put into the RTL by hand, it passed ``recip_tb`` on seeds 1 to
4, so no test of the project fails on it; it stands in ``signoff/pending``
with the check. The match of the other four is by description; sign-off's
own mutants were not run through those tests.

Not covered by this run: the memories are black boxes in DRC and LVS and
their timing views are typical only, so paths through them, power and IR
drop are estimates.
