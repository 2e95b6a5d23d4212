===============================================================
route-3: closure hardened, hold margin kept, clock slew limited
===============================================================

Route-3 is the layout that the block is released on. It takes the frozen RTL
(the netlist is byte for byte route-2's) through ``make layout`` with the
changes of runs hold-1, slew-1 and correlation-1: the scan chains reordered
on the built tree, post-CTS hold repair on failing ends only, a 60 ps clock
slew limit in both modes, and the ECO stage repairing hold to 17 ps. Run
place-3 kept the units where placement puts them. The full sign-off passed
on it and recorded ``runs/signoff.csv``::

    SIGNOFF PASS rcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check now includes the outline that the specification's limits
lock (die area 51,385.05 um2, within 51,384 to 51,386). Slacks are sign-off's
unless marked as the flow's, and every path through a memory is an estimate,
because the memory's Liberty is typical only.

.. image:: route-3.png

Three layouts
=============

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Outcome
   * - A
     - hold-1, slew-1 and correlation-1 merged
     - full sign-off passed; ``make handoff`` failed, because 19 drivers
       had no parasitics: repair cells of the old scan links left without a
       load by the reordering, and 16 former tie drivers of the scan outputs
       left with no output net since route-1
   * - B
     - A, with scan stitching and reordering removing what they leave
       driving nothing (16 and 112 gates)
     - the model check failed: ``s_axi_wvalid`` sat on a repair buffer
       76 um from its pin, and its model read hold 4.0 ps optimistic at FF;
       the cell report stopped on a ``max_cap*`` buffer that no class rule
       placed
   * - C (route-3)
     - B, with a port buffer of its own for every port whose buffers stand
       more than 40 um from the pin, and the repair buffer names added to
       the cell classes
     - every own check and the hand-off checks passed; full sign-off passed

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - setup at SS, ``func`` (flow)
     - +26.7 ps (+12.2)
     - +53.6 ps (+42.5)
   * - hold at FF, worst mode (flow)
     - +2.1 ps (+3.6)
     - +10.1 ps in ``shift``, +15.3 ps in ``func`` (+17.1)
   * - hold at SS
     - +24.7 ps
     - +34.1 ps
   * - clock skew and port skew, sign-off
     - 35.6 and 23.3 ps
     - 26.9 and 17.3 ps
   * - worst clock network slew, SS / TT / FF (``make clock-slew``)
     - 69.4 / 60.1 / 57.0 ps, no limit
     - 58.0 / 51.9 / 50.2 ps, limit 60 ps
   * - hold buffers, and their area
     - 3,668, 290.4 um2
     - 3,128, 254.6 um2
   * - placed instances (sign-off) and cell area
     - 60,665, 8,825.3 um2
     - 59,900, 8,734.7 um2
   * - SLVT share, all but fill and decap
     - 2.83%
     - 6.45%
   * - static IR drop, worst rail
     - 0.89%
     - 0.89% (``VSS`` at coefficient memory 3)
   * - power of the workload run
     - 100.7 mW
     - 100.9 mW
   * - global-route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0

The SLVT share rose because synthesis ran again once the constraints had the
slew limit; the netlist came out the same, but setup repair after placement
took different cells.

Hold buffers by class
=====================

From ``make hold-classes``, at the end of the flow:

.. list-table::
   :header-rows: 1

   * - Class
     - route-2
     - route-3
   * - scan shift link (QN or ``scan_in`` to SI)
     - 812
     - 123
   * - ``clk`` and ``aclk`` crossing
     - 1,808
     - 1,624
   * - flop to memory input
     - 239
     - 827
   * - memory output to flop
     - 335
     - 0
   * - other port path
     - 462
     - 518
   * - other functional
     - 12
     - 36

Post-CTS repair put in 2,108 buffers, none at the memories. The flop to
memory class all comes from global routing, where the setup repair also
mends hold, and the wire estimate reads the memories' wide clock leaves as
plain wire, so the memories' clocks look late. The 827 of route-3 are more
than run hold-1's 178 on another placement. Two repair settings (run hold-1)
and leaving the memory inputs' hold out of that repair by an exception were
tried, and the repair buffered the same ends each time. This class stays
open: its cure is an estimate that knows the memory clock wires' width.

Clock slew
==========

``make clock-slew`` reads 10,831 clock network pins in each mode::

    PASS: 10831 clock network pins within the limit in func at slow, worst 58.0 ps at clkbuf_3_3__f__2053_/A (limit 60.0 ps)
    PASS: 10831 clock network pins within the limit in func at typical, worst 51.9 ps at clkbuf_3_3__f__2053_/A (limit 60.0 ps)
    PASS: 10831 clock network pins within the limit in func at fast, worst 50.2 ps at clkbuf_3_3__f__2053_/A (limit 60.0 ps)

The shift mode reads the same. Sign-off's own clock check reads 33.5 ps at
the register clock pins at TT. Sign-off's extraction takes the memories'
clock wires up the channels (M7, 160 nm wide by their non-default rule) at
the layer's default width: on route-2 it gave bank 0's leaf 1,225 ohm where
the flow's extraction, which follows the drawn width, gives 357. Our check
reads the flow's parasitics. Sign-off's figures for the memory clock pins are
therefore pessimistic, and its slack and clock checks passed with them.

Flow against sign-off
=====================

``make timing-correlation`` on route-3 (sign-off minus flow, worst few
hundred ends):

.. list-table::
   :header-rows: 1

   * - View
     - Ends
     - Min
     - Max
     - Mean
   * - func FF hold
     - 359
     - -7.0
     - +1.5
     - -0.7
   * - shift FF hold
     - 389
     - -9.7
     - +1.5
     - -2.0
   * - func SS setup
     - 344
     - -29.0
     - +52.2
     - +11.9

Every hold end keeps at least 8 ps at sign-off, and the join gives 8 ps as
the flow target that would keep it::

    func FF: 8 ps, 0 ends below it in the flow
    shift FF: 8 ps, 0 ends below it in the flow

The worst flow optimism on hold was 9.7 ps, a ``shift`` crossing into
``u_regs.mem_data[1][22]`` that sat at +19.9 ps at sign-off. The ECO stage
added 172 hold buffers to reach its 17 ps target.

Units and routing
=================

.. image:: route-3-units.png

The units sit as in route-2, with the lane core and most of the smoother in
the east column. The strip's horizontal global routes cross the M5 straps
734 times per column on average and 1,072 at the most (route-2: 718 and
1,067).

Hand-off
========

``make handoff`` built and read back every view. The timing models agree
with flat timing within 2.8 ps where they are optimistic and 3.5 ps where
pessimistic, at each corner (worst at ``cal_ready``), with the two resets
shown but not judged::

    model: PASS: 580 port paths within 4.0 ps optimistic and 10.0 ps pessimistic of flat timing

Not run on route-3: the hand-off views of layouts A and B beyond the failing
checks, and any DRC window other than sign-off's sample of 111 of 552.
