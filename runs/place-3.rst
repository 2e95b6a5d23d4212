==============================================
place-3: where the lane core goes in the strip
==============================================

The specification's floorplan table put the lane core at the strip's centre,
below the coefficient sets, with ingest control, the smoother and apply. No
step of the flow places a unit by region, and until this run no picture showed
where the units are. We drew route-2's placement by unit, then tried the
table's placement in three ways on the route-2 netlist and flow (commit
460cb40), and took the two that placed well to global routing with a control
beside them. The flow without a guide, run again in a fresh build folder, gave
route-2's placement byte for byte and the same global routes (+18.5 ps, 3,668
hold buffers, 24.30% of the resources used), so the route-2 column below is
both.

Slacks are at SS with the 5% derates, with ideal clocks at placement. Hold at
FF before extraction is the flow's estimate, which it does not repair until
the routes are extracted, and every path through a memory rests on the
typical-only SRAM view, so those figures are estimates.

Where the units are
===================

``make unit-picture`` colours every placed cell by its unit. Registers carry
their module in their names. The lane's and ingest's logic cells are named
only for the lane or for ingest, so each takes the unit that most of its
neighbours have, in rounds outward from the registers.

.. image:: place-3-east.png

On route-2 the lane core is in the east column and the strip's east end
(62% of its 2,110 um2 in the column, the rest between 387 and 451 um), and so
is the smoother (71% of its 1,284 um2). The slices sit in their halves of the
strip, slices 4 to 7 between 270 and 366 um. Ingest control, gather, coef,
``regs`` and ``regs_bridge`` share the strip's centre, and apply sits at the
west end (5 to 47 um). The table matched the layout only for the slices.

The trials
==========

Trials A to C put the lane core's cells in a placement region before global
placement. The core's cells are its own and the sequencer's registers, found
by name, and the lane logic that the same neighbour vote gives to them
(14,566 cells, 2,052 um2). The box was found by query, centred under the four
coefficient memories and as wide as the guided cells need at half fill.

.. list-table::
   :header-rows: 1

   * - Trial
     - Guide
     - Outcome
   * - A
     - lane core held in 134.2 to 290.2 um for the whole placement
     - setup -319.8 ps at placement
   * - B
     - same box, released after a first global placement, which then goes
       on incrementally from there
     - 198 tracks of overflow at global routing
   * - C
     - lane core, smoother and apply in 55.6 to 368.8 um, released as in B
     - global routing stopped with 19,607 tracks over
   * - D
     - none, with B's second placement
     - routes like route-2

A region keeps every cell that is not in it out of its box, buffers and an
inclusive region's other cells too, so trial A cut the strip in three. The
wires that cross the box could not be buffered inside it. The worst path ran
from ``cal_ready`` (north edge, 251.9 um) down to the strip and west across
the box to apply, whose cells were centred at 71 um::

    Startpoint: cal_ready (input port clocked by clk)
    Endpoint: u_apply.out_value[22]$_DFFE_PP_
                                -319.8   slack (VIOLATED)

Trial B left the core where the guide had put it and let everything else
settle around it. Its placement timed well (+66.8 ps), but the core spread
along 194 um of the 26 um strip, where it had been a block about 65 um wide
over the full height, and the units that it displaced (the smoother, gather, ``regs``,
``regs_bridge``, ingest control and 40% of the bank's logic) moved into the
east column:

.. image:: place-3-centre.png

The routes then used 63% more of the resources than route-2's, and the
strap columns in the strip carried more horizontal wires. The overflow lay on
vertical edges just below the memory row, 136 of its 145 edges between 360
and 420 um (banks 13 to 15), next to the east column that now held the
displaced units::

    route-2  strip crossings: largest 1067 at x = 297.3 um, mean 718, total 61040
    trial B  strip crossings: largest 1198 at x = 372.9 um, mean 859, total 73044

.. image:: place-3-centre-congestion.png

Trial C also guided the smoother and apply to the centre, as the table had
them. The box took 313 um of the strip. Slices 4 to 7 ended in the east
column, apply again at the west end, and routing was far over capacity.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2, east column
     - B, core at the centre
     - C, core, smoother and apply at the centre
     - D, no guide, second placement as in B
   * - setup WNS placed (ps)
     - +32.2
     - +66.8
     - +45.4
     - +52.0
   * - setup WNS after the tree, repaired (ps)
     - +23.3
     - +7.7
     - +38.8
     - +28.7
   * - hold buffers after the tree
     - 3,396
     - 2,357
     - 2,903
     - 3,016
   * - tracks over capacity before rip-up and reroute, in the stage's
       first global routing
     - 32,433
     - 149,978
     - 274,956
     - 28,983
   * - overflow at the end of global routing (tracks)
     - 0
     - 198
     - 19,607, stopped after the first global routing
     - 0
   * - routing resources used, at the end
     - 24.30%
     - 39.67%
     - 50.01%
     - 24.66%
   * - tightest spot, at the end, and share of the die over 100%
     - 121% at (327.2, 30.8), 8.8%
     - 134% at (409.3, 51.3), 37.7%
     - 188% at (421.8, 54.7), 53.4%
     - 121% at (322.6, 33.1), 9.6%
   * - horizontal wires across a strap column in the strip, largest and mean
     - 1,067 and 718
     - 1,198 and 859
     - no routes written
     - 1,075 and 739
   * - setup WNS at global routing, repaired (ps)
     - +18.5
     - -91.9 (TNS -729.9)
     - no routes written
     - +53.8
   * - hold buffers at global routing
     - 3,668
     - 2,563
     - no routes written
     - 4,655
   * - instances at global routing
     - 62,568
     - 65,263
     - 64,443 after the tree
     - 62,915

Trial D is the control for B. It ran the same second placement from where
the first one ended, without a guide, and routed like route-2. The guide, not
the second pass, made B's routes worse. The second pass alone raised the
placed slack from +32.2 to +52.0 ps, more than half of B's gain there.

Trial B's worst paths at global routing run from the bank's read word to
``regs_bridge`` (-91.9 ps), from ingest's stage to the word assemblers and
from the smoother to coefficient memory 2, all between units that the core
had pushed into the east column. ``make unit-paths`` gives the gather and
lane paths, worst setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - From, to
     - route-2 after the tree
     - B after the tree
     - route-2 global routes
     - B global routes
   * - bank memories, slices
     - +496.1 / +90.1
     - +810.2 / +95.2
     - +603.7 / +133.9
     - +655.5 / +146.3
   * - gather, slices
     - +237.8 / +95.3
     - +276.6 / +83.5
     - +187.8 / +90.7
     - +140.3 / +68.7
   * - gather, lane core
     - +906.3 / +53.0
     - +653.9 / +143.1
     - +870.5 / +51.5
     - +589.5 / +149.0
   * - slices, lane buses
     - +491.8 / +12.7
     - +285.7 / +10.4
     - +370.1 / +19.1
     - +148.6 / +6.6
   * - lane buses, lane core
     - +488.1 / +11.6
     - +517.9 / +17.2
     - +268.7 / +9.4
     - +231.0 / +15.6
   * - lane core, lane core
     - +23.3 / +10.5
     - +30.6 / +10.3
     - +18.5 / +8.3
     - +3.4 / +4.5
   * - lane core, lane buses
     - +562.3 / +13.6
     - +683.0 / +17.0
     - +440.4 / +15.7
     - +515.6 / +15.2
   * - lane buses, slices
     - +210.0 / +12.4
     - +202.1 / +12.5
     - +159.1 / -0.5
     - +153.3 / -3.9
   * - lane core, smoother
     - +859.1 / +12.7
     - +582.9 / +14.1
     - +854.8 / +4.4
     - +295.5 / -16.4

Outcome
=======

The lane core stays in the east column. It is the largest unit, and the
column, 33.1 um wide over the full height, is a quarter of the area that has
rows. In the column the core is a compact block and its own wiring stays
inside it. At the centre the core has to lie along the strip, so its wiring
crosses the straps as well, and the units that fill the column instead have
to reach the memory row from its east end. The
guide step was not kept in the flow, and the specification's floorplan now
says where the units are and why.

Not done
========

- No trial was routed in detail or signed off, since none had global routes
  without overflow.
- Each trial is one draw of the placer with one box size (half fill). A
  narrower box only packs the core tighter in the strip.
- The router has no soft guide. A region holds its cells and keeps every
  other cell out, so B and C released theirs after a first placement.
- The neighbour vote leaves 62 to 144 logic cells without a registered
  neighbour, and the picture counts them with the lane core, ingest control
  or the top level.
