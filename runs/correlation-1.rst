===================================================
correlation-1: the flow's timer against sign-off's
===================================================

At FF the worst hold end of route-2 (``scan_in[14]`` into a multiplier
flop's scan input) read +3.6 ps in the flow and +2.1 ps at sign-off, while
setup at SS read +12.2 ps in the flow and +26.7 ps at sign-off. We compared
the two timers end by end with ``make timing-correlation``: the flow's timer
is set up as the ECO stage has it (``13_eco.odb`` with the router's own
``13_eco.spef``), dumps the worst setup and hold slack of every endpoint, and
the join reads sign-off's per-endpoint slacks from its timing folder. The
300 worst ends of either list in each view are compared, by path class.
Paths through a memory are estimates, because the memory's Liberty is
typical only.

Every view matched end for end. In ``func`` the flow times ``scan_en``,
which sign-off holds at 0, so the 9,788 scan-enable ends are the flow's
alone and expected.

Spread on route-2
=================

Sign-off minus flow, in ps. A negative figure means the flow was optimistic.

.. list-table::
   :header-rows: 1

   * - View
     - Class
     - Ends
     - Min
     - Max
     - Mean
   * - func SS setup
     - port / memory / register
     - 51 / 50 / 206
     - -30.7 / +12.1 / -4.5
     - +7.3 / +22.0 / +20.5
     - +4.1 / +16.8 / +10.1
   * - func SS hold
     - port / memory / scan
     - 1 / 301 / 35
     - -9.0 / +2.6 / -5.5
     - -9.0 / +9.0 / +3.2
     - -9.0 / +5.7 / -0.6
   * - func FF setup
     - port / memory
     - 300 / 2
     - -9.0 / +54.0
     - +6.3 / +75.3
     - +4.1 / +64.6
   * - func FF hold
     - port / scan / register
     - 1 / 364 / 3
     - -8.8 / -10.5 / -3.5
     - -8.8 / +7.1 / -2.3
     - -8.8 / -1.2 / -2.9
   * - shift SS setup
     - port
     - 345
     - -41.0
     - +72.4
     - -5.6
   * - shift SS hold
     - port / memory / scan
     - 7 / 296 / 35
     - -1.7 / +2.6 / -5.5
     - -1.3 / +9.0 / +3.2
     - -1.6 / +5.7 / -0.6
   * - shift FF setup
     - port
     - 310
     - -17.7
     - +33.9
     - -8.1
   * - shift FF hold
     - port / scan / register
     - 5 / 360 / 3
     - -4.1 / -10.5 / -3.5
     - -2.8 / +7.1 / -2.3
     - -3.8 / -1.2 / -2.9

The largest optimism at FF hold was ``exponent_east_q[14]/SI``, +20.1 ps in
the flow and +9.6 ps at sign-off::

    func FF hold: g_lane[0].u_lane.exponent_east_q[14]$_DFF_P_/SI from u_smoother.output_entry[3]$_DFF_P_/QN, flow +20.1, sign-off +9.6

Causes
======

Two causes were measured. The router's extraction differs from sign-off's,
which uses another extractor and gives the vias the kit's resistance: timed
by the router with sign-off's parasitic file, every register, scan and memory
end came within 0.2 ps of sign-off. Setting the vias' resistance in the
router's database, or its own option for LEF resistances, did not close the
difference. The port budgets count from the register nearest the mean clock
arrival, which the flow picks once at SS on placement estimates and sign-off
picks at each corner on extracted wires, so the ``func`` ports stay about
10 ps apart even with sign-off's parasitics.

Hold target of the ECO stage
============================

We keep 8 ps of hold slack at sign-off beyond the 8 ps uncertainty (block
specification, "Hold margin after routing"). The join gives the smallest
whole flow target that leaves that margin on every end, if a repaired end
keeps its difference::

    func FF: 17 ps, 464 ends below it in the flow
    shift FF: 17 ps, 474 ends below it in the flow

The ECO stage now repairs hold to 17 ps (it aimed at 3 ps). On a copy of
route-2's routed layout the ECO stage with the new target gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - ECO to 17 ps
   * - hold buffers
     - 3,668
     - 4,155 (+487: 447 ``BUFx2_ASAP7_75t_R``, 40 ``BUFx4_ASAP7_75t_R``)
   * - ends repaired
     - none
     - 474 (459 scan links, 10 ``scan_in`` ports, 5 register ends)
   * - cell area without fill
     - 8,825.3 um2
     - 8,862.0 um2
   * - routing violations after the ECO
     - 0
     - 0, with 974 nets routed again
   * - hold at FF, flow / sign-off, both modes
     - +3.6 / +2.1 ps
     - +17.0 / +9.5 ps
   * - setup at SS, flow / sign-off
     - +12.2 / +26.7 ps
     - +12.1 / +26.6 ps

Sign-off ran only its slack and electrical checks on that layout, and no GDS
was made of it; the target was then taken into the flow, and run route-3
judges it on a full layout. Lower margins would pad fewer ends: 6 ps gives a
15 ps target and 286 ends, 10 ps gives 21 ps and 1,254 ends.

Not done: the flow's extraction was not replaced by sign-off's, which would
bring the register ends within 0.2 ps and the target down to about 8 ps plus
the port offset, and the port reference register is still picked on
placement estimates.
