=================================================================
rcal2-place-1: trial placements of the two-lane block, A to C
=================================================================

Three placements of ``rcal2``'s first netlist (run rcal2-synth-1) in the
outline that its cells give, 481.680 x 118.800 um, at 800 MHz with scan
flip-flops, clock gates, 5% OCV and the 40 ps uncertainty, each taken
through the clock tree to global routing (``make BLOCK=rcal2
FLOW_THREADS=8 build/rcal2/flow/reports/11_overflow.txt``, about two
minutes). The memory row, pins and spare cells follow rcal's rules
(block specification, "Two-lane block rcal2"). Placed slacks are with
ideal clocks; global routing slacks with the propagated tree. Layout C went
on to run rcal2-route-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - A: cores in the column and 90 um of strip
     - B: cores in the column alone
     - C: as B, column corner thinned
   * - placed instances (taps and memories included)
     - 76,928
     - 76,535
     - 76,291
   * - setup WNS placed
     - +27.4 ps
     - +49.1 ps
     - +59.2 ps
   * - global routing overflow
     - 85 tracks on 62 gcell edges
     - 1 track
     - 0
   * - setup WNS at SS after global routing
     - -202.3 ps (127 ends)
     - -13.0 ps (4 ends)
     - -1.2 ps (1 end)
   * - hold WNS at FF after global routing
     - -22.6 ps
     - -8.1 ps
     - -4.5 ps
   * - slew limits failing
     - 640
     - 37
     - 55

A: both lane cores in one guide
===============================

The first guide held both cores in the east column and the last 90 um of
the strip, about 9,700 um2 of rows for 4,100 um2 of core cells. The cores
filled the strip's east end, so the slices of chains 6 and 7 left their
channel mouths for the centre (centres at about 218 um against mouths at
356 and 399 um) and the smoother split into two groups on either side of
the coefficient sets. Global routing overflowed at the mouth of coefficient
set A's channel (x 179 to 187 um), where the coefficient memories' pins met
the smoother's writes and the calibrated output, and the bank's write data
reached bank 15 through 1,100 ps of buffered wire::

    Startpoint: u_bank.access_wdata[33]$_DFF_P_
    Endpoint: u_bank.g_bank[15].u_sram.u_macro
      rebuffer3851/Y (INVx2_ASAP7_75t_R)  slew 319.7  delay 141.4
      -202.3 slack (VIOLATED)

.. image:: rcal2-place-1-a-units.png

.. image:: rcal2-place-1-a-congestion.png

B: the column alone
===================

With the guide on the column alone (6,800 um2 of rows), lane 1's core took
its upper half and lane 0's the lower, the smoother settled in the strip
next to the column, and the slices of chains 4 to 7 moved back east
(centres 265 to 312 um). Placed setup rose to +49.1 ps. Global routing left
one track over on M3 in the gcell at (424.1, 34.2) um, the corner where the
memory row's halo meets the column, which every net between the strip and
the upper column passes.

.. image:: rcal2-place-1-b-units.png

.. image:: rcal2-place-1-b-congestion.png

C: the column corner thinned
============================

A partial placement blockage of 6 x 8 um at the corner, starting 1 um
inside the column past the rows' edge cells, holds the rows there to 40%
(``column_corner_keepout`` in rcal2's settings). The first try put the
blockage over the fixed edge cells and detailed placement stopped on
DPL-0033. With it moved, global routing ended with no overflow (30.4% of
the routing resources used) and setup at SS within 1.2 ps.

.. image:: rcal2-place-1-c-units.png

The worst ends after global routing were a bank write path (setup -1.2 ps)
and smoother and slice registers behind their clock gates (hold -4.5 ps at
FF, -10.6 ps at SS), which the later stages repair. No long path needed an
RTL change: the slowest placed path is inside lane 1's reciprocal unit
(A, +27.4 ps), and the period's 5% goal (-62 ps) was met by every trial.
