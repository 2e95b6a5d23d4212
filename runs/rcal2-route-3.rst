=======================================================
rcal2-route-3: rcal2's closing layout for release 2.0
=======================================================

rcal2 laid out anew by the flow of release 2.0, from the same netlist and
outline as rcal2-route-2 and with its pins now held by
``flow/pins_rcal2.txt``: the north strip with a ``BUFx12f`` for each memory
clock pin, the exponent flip-flops held at their channel mouths (run
clock-pins-1), port ends repaired to their offsets, 15 ps of slew margin in
the clock tree, a sixth of M5 kept at global routing and the ECO stage's
repair with a tenth of each slew limit in hand. ``make BLOCK=rcal2 layout``
at 8 threads (commit 9144711, the layout unchanged since), then the own
checks and the sign-off command's layout, timing, power and IR checks with
``--record`` (28 minutes beside rcal's). The release run is signoff-7.

.. image:: rcal2-route-3-units.png

.. image:: rcal2-route-3.png

.. image:: rcal2-route-3-gcell-usage.png

Global routing ended with no overflow, with M2 31.1%, M4 43.3% and M6 35.5%
of their tracks used and M3, M5 and M7 33.3%, 22.0% and 25.2%. The
picture shows the strip's horizontal layers full between x = 50 and 350 um
and the east column far from full, as on rcal2-route-2. Its fullest gcells
are M4 along the south edge under the port pins, M3 in the strip east of the
centre (x 273 to 340 um, y 4 to 8 um) and M5 in the strip's top rows
(y 26 to 29 um), each 100% used. Detailed routing ended clean; the ECO stage put 59 buffers in front of port ends and routed 699 nets again,
and a second round mended 7 hold ends::

    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - rcal2-route-2
     - rcal2-route-3
   * - setup WNS at SS; TT; FF
     - +25.8 ps; +246.1; +326.9
     - +32.8 ps; +222.7; +302.9
   * - hold WNS at FF in both modes; at SS
     - +9.2 ps; +10.1
     - +9.2 ps; +11.7
   * - memory clock pins at SS, 20 to 80% (``make clock-slew``, on
       sign-off's extraction for route-2 and the flow's final extraction,
       which reads wires as sign-off's does, for route-3)
     - **71.4 to 79.9 ps**
     - at most 25.7 ps; whole network at most 46.0 ps, at a clock gate of
       the register bridge
   * - memories' lead at FF / SS (final extraction)
     - 72.6 / 143.4 ps (tree stage)
     - 72.4 / 134.6 ps, with 1 delay buffer
   * - longest stage-4 reach to a slice register (``make
       read-data-wires``)
     - 365.4 um, bank 3 to slice 1's exponent ``top_q[1]``
     - 195.0 um, bank 14 to a slot word of slice 7
   * - exponent registers' worst setup at SS, placed / routed (the flow's
       final extraction)
     - +238.0 / +128.1 ps
     - +427.0 / +230.1 ps
   * - placed cells
     - 79,201
     - 79,901
   * - setup repair and port buffers; hold buffers; clock tree and gates
     - 10,516; 2,451; about 2,200
     - 11,295; 2,249; 2,295
   * - memory read paths / memory inputs with hold buffers
     - 13 / 0
     - 1 / 0
   * - utilization entering placement, spares counted
     - 51.87%
     - 51.84%
   * - SLVT share, instances off the list
     - 5.95%, 0
     - 5.06%, 0
   * - clock skew, port skew
     - 45.7 ps, 26.6 ps
     - 44.5 ps, 23.1 ps
   * - power; clock network
     - 107.05 mW; 5.48
     - 107.37 mW; 5.65
   * - IR drop, worst rail
     - 0.73%
     - 0.83%
   * - spares
     - 1,729 in 94 clusters
     - 1,657 in 90 clusters
   * - wire
     - 1,260,736 um
     - 1,308,511 um

The longest wire of stage 4 by bank, from ``make read-data-wires`` (the
flow's final extraction after routing). On rcal2-route-2's placement the
exponent banks reached 248.3 (bank 1), 365.4 (bank 3), 318.3 (bank 5) and
278.5 um (bank 7), each to an exponent flip-flop; that run's figures for the
other banks were not kept, because the closing layout replaced its database.

.. list-table:: Stage 4 by bank on rcal2-route-3: farthest slice register from the read-data pins (Manhattan, um) and the worst setup at SS from the read data (ps)
   :header-rows: 1

   * - Bank
     - placed
     - routed, setup
   * - 0
     - 160.7
     - 166.6 um of wire, 711.0
   * - 1
     - 141.9
     - 144.0 um of wire, 716.3
   * - 2
     - 113.4
     - 122.1 um of wire, 714.8
   * - 3
     - 100.0
     - 107.7 um of wire, 719.6
   * - 4
     - 113.6
     - 131.8 um of wire, 710.7
   * - 5
     - 115.1
     - 118.8 um of wire, 716.2
   * - 6
     - 138.3
     - 156.4 um of wire, 649.7
   * - 7
     - 143.2
     - 165.1 um of wire, 689.1
   * - 8
     - 101.9
     - 125.3 um of wire, 509.9
   * - 9
     - 104.4
     - 105.2 um of wire, 505.3
   * - 10
     - 123.7
     - 130.0 um of wire, 523.8
   * - 11
     - 121.8
     - 131.2 um of wire, 524.4
   * - 12
     - 172.3
     - 198.0 um of wire, 440.3
   * - 13
     - 173.4
     - 204.4 um of wire, 417.4
   * - 14
     - 195.0
     - 205.9 um of wire, 439.4
   * - 15
     - 191.6
     - 198.6 um of wire, 425.8

Every own check passed on the final layout: clock slew in both modes at
SS, TT and FF, scan shift through all 16 chains (14,384 scan flip-flops),
the four-state reset check, the proof that all 293 clock gates are open in
reset, the census (445 flip-flops with a hold multiplexer) and the spare
check (1,657 spares in 90 clusters, every kind within 15 um). ``make
BLOCK=rcal2 handoff`` wrote and read back every view with the cell named
``rcal2``; the models lie within 3.96 ps optimistic and 6.33 ps pessimistic
of flat timing at every corner (bounds 4 and 10 ps), the optimistic end at
FF hold on ``cal_ready``. Paths through a memory, power and IR rest on the
typical-only SRAM model and the memories' stated 2 mW, so they are
estimates. Not run here: the function, equivalence, crossings, DRC and LVS
checks, which the release run signoff-7 runs on the same layout.
