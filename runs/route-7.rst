==================================================================
route-7: release 1.3 with release 1.2's pins, signed off
==================================================================

Route-7 is the layout of release 1.3. It is built as run route-6 was, from
synthesis of the RTL with the held start folded in, with the spare stage,
but the pins stage now draws every signal port from release 1.2's pin table
(``flow/pins_release_1_2.txt``, written by ``scripts/pin_table.py`` from
release 1.2's final DEF), and the floorplan check holds each pin to it. All
316 signal pins stand where release 1.2 has them, on the same layer and with
the same shape, so the SoC's routing to the block stands. The full sign-off
passed and recorded ``runs/signoff.csv``
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``)::

    SIGNOFF PASS rcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran first in the same target::

    PASS: 47.95% is at most 52% in the frozen outline
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report, 116 unused spare flops outside them
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (5.8 s)
    PASS: 265 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    PASS: 12430 clock network pins within the limit in func at slow, worst 52.0 ps at clkbuf_6_0__f_aclk/A (limit 60.0 ps)
    PASS: 1286 spares in 71 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    PASS: every instance is on the approved list, SLVT 4.22% of 55036 (at most 32%)

The four-state reset check passed too (``reset x-check: PASS``). Slacks are
sign-off's unless marked as the flow's. Paths through a memory, power and IR
drop rest on the typical-only SRAM model and the memories' stated 2 mW, so
they are estimates.

.. image:: route-7-units.png

.. image:: route-7.png

Release 1.2 against release 1.3
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eco-1)
     - Release 1.3 (route-7)
   * - standard cells from synthesis
     - 42,530
     - 42,530
   * - placed instances (sign-off), taps left out
     - 51,859
     - 53,153
   * - flip-flops and latches
     - 9,788
     - 9,788
   * - logic
     - 31,686
     - 31,360
   * - setup repair and port buffers
     - 6,714
     - 6,956
   * - clock-tree buffers and clock gates
     - 1,316
     - 1,252
   * - hold buffers: scan links, ``clk``-``aclk`` crossings, memory inputs,
       memory outputs, other ports, other functional
     - 2,355: 157, 1,698, 0, 0, 342, 158
     - 2,511: 155, 1,818, 0, 72, 275, 191
   * - spare cells (tie cells included)
     - none
     - 1,286 in 71 clusters
   * - cell area, taps left out
     - 7,959.3 um2
     - 8,144.5 um2
   * - utilization entering placement
     - 47.02% (release 1.1's netlist)
     - 47.95% with the spares, 46.98% without
   * - setup at SS, ``func``
     - +27.87 ps (flow +18.4 ps)
     - +43.73 ps (flow +36.1 ps)
   * - hold at FF, both modes
     - +9.86 ps
     - +8.68 ps (flow +13.9 ps)
   * - clock skew, port skew
     - 39.9 ps, 21.7 ps
     - 33.9 ps, 16.5 ps
   * - mean clock arrival at the registers, SS / TT / FF, ``clk``
     - 506 / 377 / 304 ps
     - 511 / 382 / 310 ps
   * - memories' lead on the registers' mean at FF, flow
     - 54.9 ps at the tree
     - 72.2 ps at the tree, 77.6 ps on the final layout
   * - worst clock slew, SS / TT / FF (``make clock-slew``)
     - 47.1 / 37.2 / 33.8 ps
     - 52.0 / 44.0 / 41.5 ps
   * - workload power, estimate
     - 99.95 mW
     - 100.23 mW
   * - of it outside the memories
     - 14.32 mW
     - 14.59 mW
   * - of it in the clock network
     - 3.71 mW
     - 3.87 mW
   * - static IR drop, estimate
     - 1.27%
     - 1.32% (9.3 mV)
   * - wire length, vias
     - 945,643 um, 694,033 (route-5)
     - 952,642 um, 712,729
   * - global routing overflow, router violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 4.67%
     - 4.22%

Placed instances rise by 1,294, which is the 1,286 spares and 156 more hold
buffers, less 64 cells of the clock tree and 84 of logic and setup repair.
The spares cost 144.6 um2 and 0.97 points of utilization at placement, and
the clock network 0.16 mW. Route-6, whose pins the placer chose, held 852
more cells of logic and repair than release 1.2; with release 1.2's pins
that difference is gone.

The worst hold end is a lane path from ``g_slice[4].u_slice.top_q[3]``,
on the ungated tree at 286 ps, through one inverter to
``exponent_east_q[3]``, behind the lane core's clock gate at 347 ps:
+8.68 ps against the 8 ps goal. The flow read it at +13.9 ps. The memory
inputs, which bound hold in route-6's layout B, keep +13.4 ps or more with
the memories' lead of 70 ps (bank 15's address). The flow put 72 hold
buffers on memory read paths, where route-6 needed none, and sign-off reads
those paths at +110 ps or more; we did not trace why the flow's repair saw
them short. The crossing class grew by 120 and stays in cause as run hold-1
found it.

Spare cells
===========

``make spare-check`` on the final DEF (``build/checks/spares/final.txt``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Spares
   * - ``inv``
     - ``INVx1``
     - 142
   * - ``and2``
     - ``AND2x2``
     - 105
   * - ``dff_clk``
     - ``SDFHx1`` on ``clk``
     - 105
   * - ``buf``, ``nand2``, ``nor2``, ``or2``, ``ao22``, ``oai22``, ``oa21``,
       ``ao21``, ``and4``, ``xor2``
     - ``BUFx2`` and the rest, one a cluster
     - 71 each
   * - ``dff_aclk``
     - ``SDFHx1`` on ``aclk``
     - 11
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 142, 71

The 1,286 instances are 2.42% of the 53,153 placed, taps left out, and
1,073 of them are spares proper (2.02%). 34 clusters hold the lane and
gather extras and 11 the ``aclk`` flip-flop, against 33 and 15 in route-6,
because the placement moved. Every cell of the design lies within 14.50 um
of a spare of each kind (``nand2`` the farthest; the rule is 15 um), every
``aclk`` flip-flop within 13.01 um of a ``dff_aclk``, and the heaviest tie
net carries 15.24 fF (``spare_c29_tielo_1_net``, 21 pins and 6.0 um of
wire, limit 23 fF). The 116 spare flip-flops hang on leaves of the built
tree, none behind a clock gate, and none is in a scan chain.

What it took
============

Route-6's record gives layouts A to C, which set the spare stage, the tree's
slew target and the memories' lead. Route-7 changes only the pins. The
layout took 3 minutes 40 seconds on 8 threads; the sign-off command took
19 minutes after the own checks. A release run from a clean checkout of
route-6's commit was stopped when route-7 replaced it. Before the pins
were fixed, the integration notes written from route-6 showed that 254 of
the 316 signal pins had moved; ``make pin-table-test`` now fails a moved,
swapped, relayered, missing or unlisted pin, and the floorplan check failed
route-6's placed DEF on the same 254 pins.

Not run here: the release bars on a clean checkout, which run signoff-5
covers, and the ECO stage of a metal-only change, which needs a change to
make.
