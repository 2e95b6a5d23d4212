======================================================================
signoff-7: release 2.0 of both blocks from a clean clone, release bars
======================================================================

``make -k signoff THREADS=6 SIGNOFF_FLAGS=--release`` was run in a fresh
clone of d3b0931 with an empty HOME, beside a CI run on another clone. It
derived the approved list, synthesized rcal, built every stage of its layout
(at the flow's pinned eight threads) and ran the own checks and the sign-off
command under the release bars, under which no item may be open and every
main figure is compared with ``runs/signoff.csv``. That part took 60
minutes, and rcal's final DEF is byte for byte run route-8's (the GDS
differs only in the time stamp of its header).

rcal::

    PASS: 48.00% is at most 52% in the frozen outline
    PASS: 16 chains, 9785 scan flops, in the order of the stitcher's report, 114 unused spare flops outside them
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (7.0 s)
    PASS: 259 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1252 spares in 69 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    project sign-off checks: PASS
    PASS: every instance is on the approved list, SLVT 6.11% of 58185 (at most 32%)
    PASS  drc          3 of 3 items passed, 2211 s
    PASS  mutants      2 of 2 items passed, 2252 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail placed_cells: 56296 (at most 55000) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rcal (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of rcal passed but its placed-cell goal, which stands open in
``signoff/pending`` (run route-8) and which the release bars do not allow:
setup +15.1 ps at SS and hold +9.6 ps at FF in both modes, 30 of 30
mutants and 18 of 20 in control logic, 99.69% of lines and 98.97% of
branches, DRC with no marker in a judged rule (68,208 in the 16 rules that
stock blocks break, on 111 of the 552 windows, the memories as black boxes),
LVS clean, power 100.37 mW and 14.74 mW outside the memories within their
goals, IR drop 1.08%.

The step to rcal2 then went wrong. The make of rcal exports the flow's
variables, and the sub-make for rcal2 took rcal's netlist and folder with
rcal2's settings (``flow: 1_floorplan`` into ``build/flow``). The run was
stopped there, the step now drops those variables (commit 90d788c), and
rcal2's part was run in the same clone, pulled to that commit, by the
command that the step runs: ``make -k BLOCK=rcal2 signoff THREADS=6
SIGNOFF_FLAGS=--release``, again with an empty HOME.

rcal2::

    PASS: 51.84% is at most 52% in the frozen outline
    PASS: 16 chains, 14384 scan flops, in the order of the stitcher's report, 165 unused spare flops outside them
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    PASS: 445 flip-flops with a hold multiplexer, 293 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1657 spares in 90 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    project sign-off checks: PASS
    PASS: every instance is on the approved list, SLVT 5.06% of 82275 (at most 32%)
    PASS  drc          3 of 3 items passed, 2853 s
    PASS  mutants      2 of 2 items passed, 3013 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rcal2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

rcal2's part took 67 minutes: synthesis, the layout at eight threads, whose
final DEF is byte for byte run rcal2-route-3's, the own checks and the
sign-off command. rcal2 is signed off under the release bars: setup +32.8 ps
at SS, hold +9.2 ps at FF in both modes, 26 of 30 mutants with the locked
testbench (one set aside) and 18 of 20 in control logic, 99.69% of lines and
99.18% of branches, DRC with no marker in a judged rule (85,393 in the 14
rules that stock blocks break, on 118 of the 588 windows, the memories as
black boxes), LVS clean, power 107.37 mW, IR drop 0.83%. Figures through the
memories, power and IR rest on the typical-only SRAM model and are
estimates.

The whole release thus took 60 minutes for rcal and 67 for rcal2, in one
clone, and two commands where the mended ``make signoff`` makes one.
