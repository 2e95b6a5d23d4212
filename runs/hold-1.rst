==================================================
hold-1: hold buffers by path class, scan order
==================================================

Route-2 carried 3,668 hold buffers, 5.9% of its instances, and nobody knew
which paths they served. This run sorts them by the path they mend, removes
the two classes that had a cause in the flow, and rebuilds the layout from
the same netlist as route-2 with ``make layout``. ``make hold-classes`` gives
the tables below: each buffer is classed by the tightest hold path through
its output over every scene, and each end under the repair's 10 ps margin by
its own path. Slacks are from the flow's own timing at SS and FF with the 5%
derates unless marked as sign-off, and paths through a memory are estimates,
because the memory's Liberty is typical only.

Where route-2's buffers went
============================

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 10 ps before repair
     - Buffers after post-CTS repair
     - Added at global routing
     - Buffers at the end
     - Area at the end (um2)
   * - scan shift link (QN or ``scan_in`` to SI)
     - 731
     - 778
     - 34
     - 812
     - 64.0
   * - ``clk`` to ``aclk`` crossing, either way
     - 374
     - 1,806
     - 2
     - 1,808
     - 142.8
   * - flip-flop to memory input
     - 0
     - 0
     - 239
     - 239
     - 20.3
   * - memory output to flip-flop
     - 0
     - 347
     - 0
     - 335
     - 24.4
   * - other port path
     - 209
     - 453
     - 9
     - 462
     - 38.1
   * - other, within one clock
     - 1
     - 12
     - 0
     - 12
     - 0.9
   * - total
     - 1,315
     - 3,396
     - 284
     - 3,668
     - 290.4

No buffer was left unclassified. The ECO stage added none.

Scan links
==========

The chains are stitched by location after the first global placement, before
the tree exists. Of the 731 failing links, 701 captured on a clock at least
20 ps later than the launching one (31 ps on average at FF), always between
flops on different leaves. Beyond the branch point the launching clock path
takes the early derate and the capturing one the late derate, and a QN to SI
link has only the flop's 35 to 40 ps of clock-to-output to pay for it.

A new stage (``9_scan_order``) reorders each chain on the built tree. Every
chain keeps its flops, its scan ports and its output gate. Each leaf's flops
stay together, in rows, and the leaves follow one another from the latest
clock to the earliest, so that a link between leaves never captures later
than it launches::

    Chain  2: clk     631 flops, links within a leaf   438 ->   609, link length    1104 ->    2306 um
    Chain 15: aclk    321 flops, links within a leaf   255 ->   310, link length    1257 ->    1322 um
    Buffers left without a load and removed: 32

Failing links fell from 731 to 27, and 18 of the 29 buffers that the
repair then put on scan links sit behind a ``scan_in`` port, whose first flop
now has the latest clock of its chain. The links' Manhattan length grew from
17.0 to 30.0 mm, and the global router's demand by 1.1%.

Memory read paths
=================

No memory read path was under the margin before repair, yet 347 buffers sat
on them, with 44 to 50 ps of hold slack through the buffer at SS. By default
the router's hold repair also pads ends that already meet the margin. On
route-2's database, repaired again from the same point, the default gave
3,396 buffers and buffering only the ends that miss gave 2,927, with none on
memory read paths. The post-CTS stage now does the latter.

What stays
==========

The crossings between ``clk`` and ``aclk`` are the largest class and were
not changed. They are toggles and held values, mostly a flop, an inverter
and the next flop, with about 50 ps of data delay at FF. Their hold check
carries 28 ps of inter-clock uncertainty (58 ps in ``shift``), and the two
trees share no clock path, so the derates apply to their whole latency of
about 290 ps at FF. The worst crossing in ``func`` on route-2's tree, at FF
before repair::

    267.8 ^ u_regs.start_toggle$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    306.1 ^ u_regs.start_toggle$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    318.5 v u_regs_bridge.start_seen$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    310.8   clock network delay (propagated)
     28.0   inter-clock uncertainty
      2.5   library hold time
    -22.8   slack (VIOLATED)

The flop ``u_regs_bridge.refused_toggle``, on the same ``clk`` leaf as
``start_seen``, launches at 269.6 ps, so 41 ps of the gap is the two derates
on one leaf. With no skew between the trees the derates alone still leave a
crossing about 9 ps short of zero slack in ``func`` and 39 ps short in
``shift``, before the repair's 10 ps margin, which is two and four buffers.
Fewer would need a change of the clocking or of the constraints, for example
clocking the ``aclk`` tree from ``clk`` in test mode, which is an
architecture change.

At global routing the router's setup repair mends hold as well. Its wire
estimate takes the memories' wide clock leaves as plain wire. In route-2's
report this put bank 13's clock at 335.7 ps against 314.0 ps at its address
flops, where the tree was built for a 60 ps lead, and the repair adds about
200 buffers on memory inputs (178 in this run). Two settings of the repair
were tried on this run's database and neither changed a buffer, so these
stay. The port paths (209 ends, ``chest_group[3]`` to ``u_apply.in_group[3]``
at -70.5 ps at SS) come from the zero minimum input delay of the PHY budget
and were not changed.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - hold-1
   * - hold buffers, post-CTS / global routing / end
     - 3,396 / 284 / 3,668
     - 2,246 / 199 / 2,445
   * - scan link buffers at the end
     - 812
     - 37
   * - memory read path buffers at the end
     - 335
     - 0
   * - crossing buffers at the end
     - 1,808
     - 1,757
   * - hold buffer area (um2)
     - 290.4
     - 196.9
   * - instances without fill
     - 62,568
     - 60,603
   * - cell area without fill, taps included (um2)
     - 8,880
     - 8,765
   * - setup WNS, SS, flow (ps)
     - +12.2
     - +20.7
   * - hold WNS, FF, func and shift, flow (ps)
     - +3.6
     - +7.3
   * - hold WNS, SS, flow (ps)
     - +20.8
     - +10.0
   * - sign-off slack check: setup SS / hold FF / hold SS (ps)
     - +26.7 / +2.1 / +24.7
     - +24.9 / +5.6 / +16.4
   * - global routing overflow
     - 0
     - 0
   * - router violations, detailed routing and ECO
     - 0
     - 0

The worst hold at FF in sign-off is now a scan link (``u_apply.out_value[2]``
to ``u_bank.g_bank[1].address[3]``, +5.6 ps). At SS it is a memory read path
(``rd_out[6]`` of bank 9 into a lane slice, +16.4 ps), which lost the padding
that it did not need.

``make scan-shift-final`` passed on all 16 chains in the new order,
``make check-floorplan`` passed, and every instance is on the approved list
(SLVT 4.02%).

Not done
========

- Only the slack and electrical checks of sign-off were run on this layout.
  Structure, equivalence, DRC, LVS, IR drop and power were not.
- ``make check-floorplan`` reads the placed layout, whose chains are those of
  the stitching stage. The reordered chains are checked by the scan shift
  simulation alone.
- The classes at global routing are read with placement estimates, and the
  crossing class was not split by mode.
