==========================================================
rcal2-signoff-1: make signoff on rcal2's first full layout
==========================================================

``make BLOCK=rcal2 FLOW_THREADS=8 THREADS=4 signoff SIGNOFF_FLAGS=--record``
at commit 8488b5d, with rcal2's outline frozen in its settings, rebuilt the
layout from the floorplan on, ran the project's own checks and then the
sign-off command, in 74 minutes on a loaded machine. The final DEF came out
byte for byte that of run rcal2-route-1 (sha256 3aa43d36...), so the
frozen outline changed nothing and the stages repeat exactly.

The own checks passed::

    PASS: 51.87% is at most 52% in the frozen outline
    PASS: 16 chains, 14384 scan flops, in the order of the stitcher's report, 171 unused spare flops outside them
    scan shift: PASS on build/rcal2/flow/final.v
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (11.0 s)
    PASS: 445 flip-flops with a hold multiplexer, 293 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1715 spares in 93 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    PASS: every instance is on the approved list, SLVT 4.89% of 81499 (at most 32%)

and the sign-off command, with the two setup ends in ``signoff/pending``::

    SIGNOFF OPEN rcal2 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote rcal2's 18 figures to ``runs/signoff.csv``, as the record check
asks, with the same figures as rcal2-route-1.

The clock slew check passed here on the final stage's parasitics, which
were then the router's own extraction. Timed with sign-off's parasitics of
the same layout (``parasitics/SS.spef`` of its sign-off folder), the same
check fails at SS in ``func``::

    FAIL: 20 clock network pins over the limit in func at slow, worst 79.6 ps at u_coef.g_mem\[1\].u_sram.u_macro/clk (limit 60.0 ps)

Every memory clock pin reads 71.3 to 79.6 ps there. Each pin hangs at the
end of about 87 um of M7 up its channel, which the flow draws at 160 nm and
sign-off's extraction reads at M7's default width, about 1,200 ohm in place
of about 335 (run hold-3). The final stage now extracts as sign-off does, so
``make clock-slew`` sees these pins, and the miss stands in
``signoff/pending`` under the check's own key until rcal2's closure drives
the leaves within 60 ps.
