=====================================================================
route-10: release 2.1's first rcal layouts, three ways
=====================================================================

Release 2.1 brings the scan clock multiplexer and the crossing balance
(block specification, "Scan clocking"; run hold-4), the north inputs'
port buffers in the strip above the memory row, and, as first tried, named
``BUFx8`` leaves for the clock tree, against route-9's 522 ``BUFx12f``
leaves. We laid out rcal three ways from the same synthesized netlist and
read each with sign-off's placement, timing, power and clock checks where
it was routed:

- A: the flow as first committed, with ``BUFx8`` leaves (8 threads),
- B: A with the builder's own leaves (4 threads),
- C: B with the ``scan_en`` buffer tree left out of the removal of the
  placement's buffers, from B's spare checkpoint (4 threads), judged at
  global routing,
- D: B without the removal of the placement's buffers, from the same
  checkpoint (4 threads), judged at global routing.

Two faults of the first try were fixed before A. The tree builder traced
``aclk`` through the multiplexer and hung the ``aclk`` tree on the port's
net, so the multiplexer drove nothing but its alignment buffers, and the
stage stopped after 40 of them. The multiplexer now comes out of the
network while the trees are built and goes back in at the root of
``aclk``'s tree. The crossing balance first read port paths as well, whose
budgets count from the registers' mean only behind the tree (``scan_en``
into the ``aclk`` registers' scan enables read -247 ps there); it now
reads register paths alone. On A's placement 12 alignment buffers matched
the means within 7.7 ps, the balance then read the ``clk``-to-``aclk``
direction 21.7 ps the looser, and one more buffer brought that to 2.8 ps
with ``aclk``'s mean 10.0 ps after ``clk``'s at SS and crossing setup at
+118.8 ps; a second buffer (-16.0 ps, 27.6 ps after) was taken out again.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9
     - A, ``BUFx8`` leaves
     - B, builder's leaves
   * - placed cells (goal 52,300)
     - 53,305
     - 54,460
     - 53,410
   * - setup at SS, sign-off
     - +16.5 ps
     - +1.8 ps
     - +47.6 ps
   * - hold at FF, sign-off
     - +9.2 ps
     - +9.4 ps
     - +9.2 ps
   * - hold buffers; crossing; memory read paths; ports
     - 2,047; 1,663; 0; 290
     - 1,980; 865; 634; 405
     - 1,305; 783; 0; 432
   * - clock tree leaves: ``BUFx8`` / ``BUFx12f`` / ``BUFx16f``
     - 196 / 522 / 34
     - 1,071 / 37 / 28
     - 574 / 167 / 27
   * - memories' lead at FF / SS, at the tree stage
     - 68.7 / 128.6 ps
     - 70.4 / 156.9 ps
     - 64.1 / 132.2 ps
   * - power; outside the memories; clock network (goals 100.9, 14.8, 3.94
       mW)
     - 100.68; 15.05; 4.28 mW
     - 100.69; 15.06; 4.22 mW
     - 100.28; 14.65; 3.90 mW
   * - clock skew; port skew, sign-off
     - 27.6; 17.3 ps
     - 44.8; 22.5 ps
     - 58.4; 35.3 ps

The named leaves cost more than they saved. The builder balanced the gated
branches with latency instead of leaf size, 45 ps more at the leaves, so
the memories' lead grew by 28 ps at SS, and hold repair put 634 buffers on
the memory read paths at SS; the tree took 296 more cells and setup fell to
+1.8 ps. With its own leaves on release 2.1's placement the builder took
167 ``BUFx12f`` of 768 leaves, as on route-8 (151 of 771), and the clock
network drew 3.90 mW. The flow therefore keeps the builder's choice. The
larger leaves of route-9 followed that placement's gated branches; nothing
in the flow now holds the builder to smaller leaves, so each layout's
clock power is held by the goal in ``signoff/rcal.toml``.

The crossings took 783 hold buffers in B against 1,663 on route-9. Before
hold repair B had 326 crossing ends under the 10 ps target, all in
``func`` (route-9: 359 in ``shift`` and 310 in ``func``), the worst at
-33.5 ps from ``aclk`` to ``clk`` and -23.1 ps the other way (route-9:
-43.4 ps in ``func``). The goal of 500 is not met: each end still carries
28 ps of uncertainty and about 32 ps of derates on the two unshared
trees.

Placed cells did not fall with the hold buffers. Against route-9, B has
742 fewer hold buffers but 1,250 more ``rebuffer`` cells, 476 of them in
``scan_en``'s tree (889 buffers, 27 deep, against 401 and 19): after the
placement's buffers were taken out, the electrical repair rebuilt that
tree too slow for ``scan_en``'s 40% budget, and setup repair started from
-205 ps at the scan enables with 1,490 failing ends (route-9: -98 ps, 319)
and kept 894 of its buffers. C left ``scan_en``'s tree (748 cells after
the first electrical repair) out of the removal: setup repair then started
from -87 ps with 48 failing ends, but the tree kept its 748 cells, and C
held 55,003 instances at global routing against B's 55,014, with one
track of overflow on M7. C was stopped there and not kept. D, with the
placement's buffers left to setup repair as before release 2.0, held 55,869
instances at global routing, 855 more than B, with setup at -21.9 ps
against B's -14.0 ps there, and was not kept either.
