=====================================================================
place-4: rcal's placed cells, the buffers of timing-driven placement
=====================================================================

rcal's layout route-8 held 56,296 placed cells against the goal of 55,000
(``signoff/rcal.toml``), 3,143 more than route-7. This run found where they
came from and tried two ways to take them out, each from route-8's own
checkpoint after the spare cells (``7_spares``), with route-8's flow and
settings otherwise unchanged, in a folder of its own.

Where the cells came from
=========================

Instance counts of the placed DEFs, taps and memories included:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7
     - route-8
   * - scan swap (the synthesized netlist with scan flip-flops and taps)
     - 44,433
     - 44,682
   * - detailed placement
     - 51,617
     - 54,883
   * - global routing
     - 54,745
     - 57,947
   * - ECO
     - 55,056
     - 58,205

The whole difference arises in placement. Global placement, timing-driven,
buffers and sizes on its own rough wires; the first electrical repair of
detailed placement then buffered 1,024 nets in route-8 (466 in route-7).
Setup repair's step that takes buffers out and puts back those that pay was
kept in route-7, which took out 3,207 and put in 760, and was taken back in
route-8 (row ``2bx`` of the repair's table in ``8_detail_place.log``), where
the sizing step before it had made the worst slack -20.6 ps. Route-8's
placed DEF held 2,119 more ``rebuffer`` buffers than route-7's, 767 more
``load_slew`` buffers of the electrical repair and 796 more rebuilt gates.
The take-back is the repair's own choice on a slightly different placement
(the north strip took four rows from the strip under the memories); the
cells it left are buffers that the legal placement does not need.

Attempts
========

Each attempt starts from route-8's ``7_spares`` checkpoint. a repeats
route-8's detailed placement, b and c take out every buffer named by
global placement or the electrical repair (``rebuffer*``, ``load_slew*``)
that is not held, b before the first electrical repair, c after legal
placement and before setup repair, followed there by an electrical repair.
a and c ran at 8 threads, b from the clock tree on at 6.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Instances at placement (taps included)
     - Setup WNS at placement, ideal clocks
     - Instances at global routing
     - Global routing: setup WNS / TNS at SS, hold WNS at FF, shift hold at FF
     - Overflow
   * - a: route-8 as built
     - 54,883 (the same count as route-8)
     - +65.5 ps
     - 57,947 (route-8)
     - -9.1 / -25.3 ps, +2.3 ps, -27.7 ps (route-8)
     - 0
   * - b: taken out before the first electrical repair
     - 52,302
     - +46.3 ps
     - 55,394
     - -2.6 / -3.4 ps, -12.6 ps, -42.6 ps
     - 0
   * - c: taken out before setup repair
     - 52,009
     - +49.1 ps
     - 55,087
     - -7.0 / -9.8 ps, -13.6 ps, -43.6 ps
     - 0

Hold at global routing is before the ECO stage's hold repair, which takes
every end to its target; in route-8 that stage added 258 cells. From c's
count at global routing, the taps (1,889) and the memories, the placed cells
would come to about 53,400, some 1,600 under the goal.

With c, setup repair started from -98.0 ps (the scan enable into the
exponent registers of slice 6) and ended at +49.1 ps, after taking out
another 2,340 buffers and putting in 628: with the placement's buffers gone,
its own step of taking buffers out was kept. The electrical repair after
the removal buffered 1,990 nets with 2,292 buffers. Global routing left
7 slew misses against route-8's 171.

Chosen
======

c, as ``placement_buffer_removal`` in the flow settings (1 for rcal), with
the list held to buffer cells, since the repair refuses to take out the
inverters that share the names. rcal2 keeps 0: it was signed off as laid
out in rcal2-route-3 and has no goal on its cell count. The layout built
with it is route-9.
