==========================================
place-1: first placement of the full block
==========================================

The first netlist of the whole RTL with two lanes (73,012 cells, 14,125
registers) was taken through ``make place``: floorplan, power grid, pins,
taps, scan swap, global placement, scan stitching and detailed placement. It
was then held to the floorplan and scan targets, the early sign-off run and
the equivalence check. The clock tree is not built yet, so every slack below
is with ideal clocks, at SS with the 5% derates and the specification's
uncertainties.

.. image:: place-1.png

Floorplan
=========

The outline comes from 10,508 um2 of synthesized cells (the LEF footprints,
which run 6% over the Liberty areas), so the row of memories has more room
than the plan's 9,000 um2 estimate gave it. The floorplan stage repeats the
computation for one and three lanes from the area of the lane instances and
stops if the row does not fit:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (um2)
     - Outline (um)
     - East of the row (um)
   * - 1
     - 7,001
     - 447.0 x 111.8
     - 22.6
   * - 2
     - 10,508
     - 476.3 x 119.1
     - 51.9
   * - 3
     - 14,015
     - 503.8 x 125.9
     - 79.4

On the row and track grids the outline is 477.360 x 118.800 um (aspect 4.018),
and the synthesized cells fill 51.99% of the area left by the memories and
their halos. The first try rounded the height up to the 2.16 um grid step,
which gave 469.152 x 120.960 um and an aspect of 3.879; the stage now takes
whichever neighbouring step lands nearer 4:1.

The power grid goes in before the pins. In bring-up, with the pins placed
first, the grid generator drew two M5 straps across south pins, while the pin
placer, run after the grid, keeps clear of the straps.

Placement
=========

.. list-table::
   :header-rows: 1

   * - Change
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - ``test_mode`` timed as a free input
     - -80.9 (``scan_out[1]``)
     - +36.9
     - 0
     - 84,900
   * - ``test_mode`` held at 0
     - -32.3 (lane reciprocal)
     - +32.1
     - 0
     - 87,861

With ``test_mode`` free, the worst paths were the scan outputs, which crossed
the block from the west chains to the east edge against the functional 40%
budget. They are gated off in ``func`` and timed in ``shift`` by sign-off, so
the flow now frees only ``scan_en``, which is needed for the enable's buffer
tree and the shift paths. The worst path is now inside lane 1's multiplier::

    Startpoint: g_lane[1].u_lane.u_core.operand_b[1][1]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_core.g_mult[1].u_mult.product[34]$_DFF_P_
                                1137.0   data arrival time
                                  32.1   slack (MET)

Hold with ideal clocks reads +20.0 ps at SS; hold at FF and the memories'
early clock are for the clock-tree stage. Global placement ended at a density
overflow of 0.0998, with its routing estimate at 1.33 of the target in the
worst 5% horizontally and 1.00 vertically, so the router may find crowded
spots.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
   * - logic
     - 65,650
   * - flip-flops
     - 14,125
   * - buffers
     - 5,691
   * - hold buffers
     - 0
   * - taps
     - 2,368
   * - clock gates
     - 7
   * - memories
     - 20
   * - total
     - 87,861

Each lane holds about 24,200 placed instances (24,228 and 24,157), so one
lane would place at about 63,600 before the clock tree and hold buffers. Of
the standard cells 85.7% are RVT, 9.2% LVT and 5.1% SLVT.

Scan
====

14,121 flip-flops became scan flip-flops; the four asynchronously cleared
reset synchronizer stages stayed plain. Stitched by location, the chains are
15 of 920 flip-flops on ``clk`` and one of 321 on ``aclk``, each leaving
through an AND with ``test_mode``. ``scan_en`` reaches its 14,128 pins through
917 buffers, at most 22 deep, with no net over 42 loads.

Checks
======

- ``make check-floorplan`` passed all twelve checks (outline, utilization,
  memory order and orientation, east column, halos, channel blockages, pins,
  routing layers, scan flops and chains). On a copy of this DEF with one
  memory turned, ``scan_in[3]`` moved to the west edge and one SI pin cut, it
  failed with::

      FAIL  memory orientation and row: u_bank.g_bank[2].u_sram.u_macro is N, expected FN
      FAIL  pins: scan_in[3] on the west edge, planned east
      FAIL  scan chains: chain 1 forks or breaks after g_lane[0].u_lane.u_core.u_recip.remainder_q[0]$_DFF_P_; ...

- The stages' own stops were each seen to fire on this design: 14,121
  unconstrained endpoints on the checkpoint before stitching (every SI pin
  still open), a VDD pin cut from one scan flip-flop, and a memory moved past
  the north edge. In bring-up, a constraint naming a missing port stopped the
  stitching stage with the two warnings that it drew.
- The early sign-off run on the placed DEF passed lock, placement (taps, all
  82,949 cells on a row), exceptions, constrained and sdc.
- The placed netlist, taps left out, is equivalent to the RTL with
  ``scan_en`` at 0 (exit 0).

Not checked here: routing, the clock tree, hold at FF, IR drop and every
sign-off check beyond the early ones.
