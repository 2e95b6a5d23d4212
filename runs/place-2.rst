=====================================
place-2: one lane, sized after scan
=====================================

The RTL at commit 3a8150b with ``LANES = 1`` was synthesized (47,896 cells,
9,530 registers) and taken through ``make place``, ``make check-floorplan``
and ``make place-picture``. Two things changed against place-1. The block
now has one solver lane, and the outline is sized on the netlist that enters
placement, with the scan flip-flops in it, rather than on the synthesized
netlist. Slacks are with ideal clocks at SS, with the 5% derates and the
specification's uncertainties.

.. image:: place-2.png

Lane count
==========

LANES is chosen on the placed instance count nearest the 50,000 of the
requirements. Two lanes placed at 87,861 instances in place-1 and one lane
places at 57,382 here, so the design keeps one lane. The clock tree adds
406 more (57,788 at the clock-tree checkpoint, before hold repair).

.. list-table::
   :header-rows: 1

   * - Class
     - place-1, two lanes
     - place-2, one lane
   * - logic
     - 65,650
     - 42,614
   * - flip-flops
     - 14,125
     - 9,530
   * - buffers
     - 5,691
     - 3,330
   * - hold buffers
     - 0
     - 0
   * - taps
     - 2,368
     - 1,883
   * - clock gates
     - 7
     - 5
   * - memories
     - 20
     - 20
   * - total
     - 87,861
     - 57,382

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1, two lanes
     - place-2, one lane
   * - outline (um)
     - 477.360 x 118.800
     - 455.760 x 112.320
   * - strip below the memory row (um)
     - 32.8
     - 26.3
   * - east column (um)
     - 53.0
     - 31.4
   * - synthesized cell area (um2)
     - 10,508
     - 6,926
   * - cell area after the scan swap (um2)
     - about 11,540
     - 7,620
   * - utilization after the scan swap
     - about 57.1%
     - 51.87%
   * - setup WNS / TNS (ps)
     - +32.1 / 0
     - +70.2 / 0
   * - hold WNS (ps)
     - +20.0
     - +22.3
   * - worst 5% of routing, horizontal / vertical
     - 1.33 / 1.00
     - 1.34 / 0.96
   * - SLVT share of standard cells
     - 5.1%
     - 4.5%

The place-1 figures after the scan swap are computed from its record (14,121
swapped flops at 0.073 um2 each), since that run measured the area before the
swap only.

Outline after the scan swap
===========================

The kit's scan flip-flop is five sites wider than the plain one, so the swap
adds 0.073 um2 for each flop. In place-1 the 1,030 um2 this added came after
the outline was fixed, and the netlist entered placement at 57% instead of
52%. The floorplan stage now counts every flop that the swap will replace at
the area of its scan twin, by the same mapping and the same list of kept
synchronizer stages that the swap uses, and sizes the outline on that::

    Cells 6926 um2 synthesized, 7620 um2 after the scan swap, with 1 lanes, 3825 um2 a lane
      LANES 1: cells 7620 um2, outline 452.3 x 113.1 um, east column 27.9 um
      LANES 2: cells 11446 um2, outline 483.8 x 120.9 um, east column 59.4 um
      LANES 3: cells 15271 um2, outline 513.3 x 128.3 um, east column 88.9 um
    Outline 455.760 x 112.320 um, aspect 4.058, utilization 51.87%
    Scan swap: 9526 flip-flops swapped, 4 synchronizer stages kept, 694.4 um2 added

The scan-swap stage writes ``5_scan_swap.def``, on which the utilization
script reads 51.87% (7,624.6 um2 of cells in 14,692.6 um2 left by the
memories and halos). The floorplan check computes the same figure from the
synthesized netlist and holds it to 52% +/- 0.5. With the goal set to 53% it
failed, and with one flop changed to a master that has no scan twin it
stopped with the check unable to run.

Timing
======

The worst ``clk`` path is in the lane's first multiplier, as in place-1::

    Startpoint: g_lane[0].u_lane.u_core.operand_b[0][7]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_core.g_mult[0].u_mult.product[34]$_DFF_P_
                                1097.9   data arrival time
                                  70.2   slack (MET)

The five worst ``clk`` paths are all multiplier or accumulator paths with
70 to 90 ps of slack, and the worst ``aclk`` path has 251.7 ps. Scan
stitching made 15 ``clk`` chains of 613 or 614 flops and one ``aclk`` chain
of 321. ``scan_en`` reaches its 9,531 pins through 415 buffers, at most 14
deep, with no net over 64 loads.

Routing congestion
==================

Global placement ended with its routing estimate at 1.34 of the target in the
worst 5% horizontally, which is as high as in place-1 on a smaller design.
A trial global route of the placed layout, with the routing stage's capacity
cuts (30% on M2, 20% on M3 to M7), left 11,289 tracks of overflow, and 19.3%
of the die above capacity. Almost all of it is horizontal, in the full height
of the strip between x = 180 and 240 um under the coefficient memories::

    Total          5388627       2211110           41.03%             8 /  5 / 11289

Every signal between the west and east halves of the block must cross that
cut, through a strip only 26.3 um tall and over the memories on M6. 2,262
nets cross x = 212 um, and 804 of them are read-data bits of the measurement
banks. The register read-back multiplexer of the banks (``mem_rdata``) is
built by synthesis as three-input AND-OR gates that take banks from both
halves: 512 of its 768 first-level gates take one bank from the west half and
one from the east half, so about 1,000 read-data bits run half the length of
the block.

The placement settings were tried first, on the netlist of commit 86115d6,
whose placement in this flow left 13,715 tracks of overflow. None of them
helped. Rewriting the multiplexer as a tree of pairs changed nothing either,
because synthesis rebuilt the same gates. A copy of the bank unit that
registers the read word once for each half (one cycle more of read latency,
so not functional as it stands), with the rest of the RTL as in this run,
removed the mixed gates. It cut the overflow from 11,289 to 1,837 tracks, on
an outline 1.7 um longer, with 2.2% of the die above capacity and the
routing estimate at 1.17.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Placement
     - Overflow (tracks)
   * - 86115d6
     - as in the flow (density 0.62)
     - 13,715
   * - 86115d6
     - density 0.55, cell swelling capped at 0.8
     - 13,050
   * - 86115d6
     - partial blockage at 35% under the coefficient memories
     - 21,506
   * - 86115d6
     - operand slices and word assemblers fenced at their channel mouths
     - 23,296
   * - 3a8150b
     - as in the flow
     - 11,289
   * - 3a8150b, read word registered for each half of the bank unit
     - as in the flow
     - 1,837

The flow therefore keeps its placement settings. The congestion is a property
of the bank unit's read-back path, which has to be restructured so that no
first-level gate takes banks from both halves, before the block can route.

IR drop after the clock tree
============================

The static drop was estimated on the clock-tree checkpoint of this placement
(``make ir-estimate``), with every memory at 2 mW, 0.1 transitions a cycle on
every data net, the slow corner at 0.63 V, and the grid fed over all its M9
straps. On the placed checkpoint, before the tree, the same estimate puts
the smoother's clock gate at 7.2% and the flops beside it at up to 9.6% on
VSS, because the whole clock load of each gate is still lumped on its output.
With the tree built the gates see 0.3%:

.. list-table::
   :header-rows: 1

   * - Instances
     - VDD worst
     - VSS worst
   * - memories
     - 1.48%
     - 2.05%
   * - clock gates
     - 0.32%
     - 0.30%
   * - clock buffers
     - 0.92%
     - 1.09%
   * - other cells
     - 0.94%
     - 1.11%

Both rails are within the specification's 3%, so the grid is unchanged. The
worst drop is at the memories, whose 2 mW enter through their M4 pins and the
M5 straps. These figures rest on placement parasitics, an assumed activity and
the abstract memory model, so they are estimates.

Not checked
===========

Routing, hold at FF, the clock tree's own checks and every sign-off check
beyond the floorplan check were not run on this placement. The equivalence
check and the early sign-off run were not repeated here.
