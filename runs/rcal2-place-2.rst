=======================================================================
rcal2-place-2: guides and wire limits, tried after rcal2-route-1
=======================================================================

Run rcal2-route-1 missed setup by 92 ps on two ends, ``top_q[2]`` of slice
1 in each lane. The exponent register and its load select stood at
x = 369 um, and bank 3's read data (``rd_out[98]`` at x = 68 um) reached
them over 300 um of unbuffered wire, 106 fF on the memory's output::

    u_bank.g_bank[3].u_sram.u_macro/rd_out[98]   cap 106.2  delay 239.8
    g_lane[1].u_lane._29401_/Y (AO22x1)          delay 1091.0
    -92.3 slack (VIOLATED)

The exponent registers (``top_q[3:0]``) load from the read data and feed
only the exponent bus towards the cores, so global placement draws them
away from the channel. Two guides and three wire limits were tried from
rcal2-route-1's netlist and settings, each to global routing (``FLOW_DIR``
under ``build/rcal2``, 6 threads unless noted). None was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-1 (no slice guide)
     - A: whole slices at their mouths
     - B: exponent registers under their mouths
   * - placed setup WNS, ideal clocks
     - +59.2 ps
     - +51.2 ps
     - +27.7 ps
   * - global routing overflow
     - 0
     - 313 tracks on 249 gcell edges
     - 4 tracks
   * - setup WNS at SS after global routing
     - -1.2 ps
     - -41.9 ps
     - -258.9 ps
   * - hold WNS at FF after global routing
     - -4.5 ps
     - -10.4 ps
     - -12.1 ps

A held each chain's slices of both lanes (1,565 cells, 602 registers with
the logic that feeds only them) in a 34 um wide guide at their channel
mouth. The placer closes a guide's rows to every other cell, so the
smoother and ``apply`` were pushed from the strip's east end to its
centre, 200 um from the cores' results, and global routing overflowed
there and at coefficient set A's channel.

.. image:: rcal2-place-2-a-units.png

.. image:: rcal2-place-2-a-congestion.png

B held only the eight exponent registers of each chain and their load
selects (16 cells) in a box of 6 x 3.24 um under the mouth. A first try with
34 um wide boxes stopped global placement (GPL-0301, 132% in the rest of
the block), because the closed boxes took 8,900 um2 of rows. With the small
boxes the placement changed as a whole and lane 1's west operand bus
(``bus_b_west_q[19]`` to ``word_b_q[19]``) went through five ``INVx1``
with 250 to 380 ps of slew. One sample does not separate the guides' effect
from the placer's spread between runs, so B is not a finding against
exponent guides.

Repair was then given a longest unbuffered wire, so that such a net gets
a buffer before routing (``repair_design -max_wire_length``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Limit and stage
     - Buffers placed
     - Overflow
     - Setup WNS at SS after global routing
   * - C
     - 120 um at detailed placement
     - 4,771 (route-1: 3,552)
     - 9 tracks on 9 gcell edges, at channel mouths along the memory row
     - +9.6 ps
   * - D
     - 200 um at detailed placement
     - 4,114
     - 1 track, coefficient set A's channel
     - -76.2 ps, register write data to bank 15
   * - E
     - 200 um at global routing only
     - route-1's, and 84 more in 81 nets
     - 1 track
     - -55.4 ps, a bank read-back path

E ran at 8 threads from scratch and its detailed placement DEF is byte for
byte rcal2-route-1's, so the placement stages repeat exactly at a fixed
thread count. In every case the buffers moved the congestion or the worst
path elsewhere, and none of C to E reached zero overflow with setup met, so
none was kept.

rcal2-route-1 remains the first full pass, with its two ends listed in
sign-off's pending items. The fix for its closure should keep the exponent
registers at their mouth without closing rows to the rest, for example a
placement of those 16 cells by script after global placement, or a buffer
on the read data that the ECO stage may insert.
