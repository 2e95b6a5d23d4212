=======================================================
route-8: rcal laid out anew for release 2.0
=======================================================

rcal at main, with release 1.3.1's function in its RTL, laid out on every
layer from synthesis in its frozen outline with release 1.2's pin table and
its spare cells, by the flow of release 2.0: the hold fixes of run hold-2
(run hold-3), the north strip with a ``BUFx12f`` for each memory clock pin,
the exponent flip-flops held at their channel mouths (run clock-pins-1 and
the block specification's sections "Memory clock pins" and "Gather to the
slices"), port ends repaired to their offsets, and 15 ps of slew margin in
the clock tree. ``make layout`` at 8 threads (commit 9144711, the layout
unchanged since), then the own checks and the sign-off command's layout,
timing, power and IR checks with ``--record`` (``--only
placement,macros,grid,routing,power,ir,slack,constrained,exceptions,electrical,clocks``,
20 minutes). The release run is signoff-7.

.. image:: route-8-units.png

.. image:: route-8.png

.. image:: route-8-gcell-usage.png

Global routing ended with no overflow. Its fullest gcells are the M4 tracks
along the south edge under the measurement and estimate pins and the M3
and M5 tracks at coefficient set A's mouth (x 186 to 199 um, y 11 to 19 um),
each 100% used. Over the whole block M2, M4 and M6 are 27.5%, 40.6% and
32.9% used, M3, M5 and M7 29.2%, 19.1% and 21.9% (``make gcell-usage``,
``reports/11_gcell_usage.txt``). Detailed routing ended clean; the ECO stage
put 34 buffers in front of port ends, routed 470 nets again (253 violations
left by the first call, none by the second), and a second round mended 3
slew misses and 2 hold ends::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - route-7 (release 1.3)
     - route-8
   * - setup WNS at SS; TT; FF
     - +43.7 ps; +264.6; +347.0
     - +15.1 ps; +203.1; +302.5
   * - hold WNS at FF in both modes; at SS
     - +8.68 ps; +26.0
     - +9.6 ps; +23.2
   * - memory clock pins at SS, sign-off's parasitics (``make clock-slew``
       on the flow's final extraction for route-8)
     - 72.4 to 82.5 ps (run slew-2)
     - at most 25.6 ps (20 to 80%); whole network at most 44.5 ps
   * - memories' lead at FF / SS (final extraction)
     - 70 ps planned, 144 ps at SS
     - 62.3 / 127.0 ps, with 3 delay buffers
   * - longest stage-4 reach to a slice register (``make
       read-data-wires``)
     - 240.6 um, bank 1 to slice 0's exponent ``top_q[0]``
     - 202.4 um, bank 15 to a slot word of slice 7
   * - exponent registers' worst setup at SS, placed / routed
     - +393.8 / +323.7 ps (sign-off's parasitics)
     - +382.9 / +262.1 ps (the flow's final extraction)
   * - placed cells (goal 55,000)
     - 53,153
     - **56,296**
   * - setup repair and port buffers; hold buffers; clock tree and gates
     - 6,956; 2,511; 1,252
     - 10,971; 1,868; 1,333
   * - memory read paths / memory inputs with hold buffers
     - 72 / 0
     - 0 / 0
   * - utilization entering placement, spares counted
     - 47.95%
     - 48.00%
   * - SLVT share, instances off the list
     - 4.22%, 0
     - 6.11%, 0
   * - clock skew, port skew
     - 33.9 ps, 16.5 ps
     - 36.9 ps, 19.5 ps
   * - power (goal 100.9 mW); outside the memories (goal 15.3 mW); clock
     - 100.23 mW; 14.59; 3.87
     - 100.37 mW; 14.74; 3.94
   * - IR drop, worst rail
     - 1.32%
     - 1.08%
   * - spares
     - 1,286 in 71 clusters
     - 1,252 in 69 clusters
   * - wire
     - 952,642 um
     - 1,006,576 um

The longest wire of stage 4 by bank, from ``make read-data-wires`` on
route-7's placement and final layout (sign-off's parasitics of release
1.3.1's run) and on route-8's (the flow's final extraction); the odd banks
hold the exponents:

.. list-table:: Stage 4 by bank: farthest slice register from the read-data pins (Manhattan, um) and the worst setup at SS from the read data (ps), placed and routed
   :header-rows: 1

   * - Bank
     - route-7 placed
     - route-7 routed, setup
     - route-8 placed
     - route-8 routed, setup
   * - 0
     - 105.5
     - 127.1 um of wire, 748.1
     - 100.3
     - 122.7 um of wire, 562.2
   * - 1
     - 240.6
     - 297.8 um of wire, 662.7
     - 95.0
     - 122.1 um of wire, 565.6
   * - 2
     - 76.6
     - 85.4 um of wire, 703.0
     - 80.6
     - 95.2 um of wire, 563.1
   * - 3
     - 95.7
     - 99.8 um of wire, 704.5
     - 86.0
     - 89.2 um of wire, 556.7
   * - 4
     - 85.4
     - 86.4 um of wire, 765.0
     - 92.5
     - 93.9 um of wire, 587.0
   * - 5
     - 157.4
     - 185.0 um of wire, 746.4
     - 93.7
     - 97.9 um of wire, 561.8
   * - 6
     - 105.2
     - 106.4 um of wire, 744.8
     - 105.4
     - 114.6 um of wire, 560.5
   * - 7
     - 104.5
     - 107.2 um of wire, 741.0
     - 107.3
     - 109.3 um of wire, 550.7
   * - 8
     - 77.2
     - 119.6 um of wire, 643.1
     - 68.9
     - 74.2 um of wire, 617.2
   * - 9
     - 87.9
     - 99.3 um of wire, 615.5
     - 70.2
     - 71.3 um of wire, 616.5
   * - 10
     - 90.7
     - 93.9 um of wire, 619.7
     - 111.9
     - 129.5 um of wire, 624.0
   * - 11
     - 94.2
     - 97.5 um of wire, 615.3
     - 113.1
     - 115.2 um of wire, 622.5
   * - 12
     - 150.6
     - 170.3 um of wire, 619.5
     - 148.7
     - 151.2 um of wire, 619.7
   * - 13
     - 154.8
     - 159.2 um of wire, 615.2
     - 152.0
     - 153.5 um of wire, 605.6
   * - 14
     - 195.6
     - 204.7 um of wire, 569.9
     - 199.3
     - 228.8 um of wire, 563.1
   * - 15
     - 196.5
     - 204.3 um of wire, 570.0
     - 202.4
     - 222.8 um of wire, 563.5

The placed cells miss the goal. The strip under the memories lost four
rows to the north strip; global placement's routability mode then raised its
target density twice, from 0.62 to 0.745, where route-7's stayed at 0.62
(its first estimate of the top 5% of horizontal usage was 2.295 of its target
against 2.091), and detailed placement's electrical repair buffered 1,024
nets where route-7's buffered 466. At placement the block held 54,883
instances with taps (route-7 51,617), the synthesized netlist only 243 cells
more (42,773, with CANCEL). Three attempts were made, each in a worktree
of its own and judged at global routing, and none was kept:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Instances at placement, taps included
     - Global routing
   * - route-8 as built
     - 54,883
     - no overflow, -9.1 ps
   * - global placement without its routability mode
     - 52,773
     - 26 tracks over, -160.4 ps
   * - setup repair and timing-driven placement give slack beyond the
       target to area (the router's own setting, 6 threads)
     - 52,177, at a target density raised to 0.833
     - 1 track over on M3 in the strip, -18.9 ps
   * - the routability mode's density capped at 0.68
     - 55,010
     - not run

The cap left the count where it was, so the routability mode's packing is
not the cause. The extra cells are setup repair buffers and rebuilt gates
(10,971 against route-7's 6,956); the strip's four rows lost to the north
strip and the exponent cells held at their mouths are the layout's changes
since route-7, and their shares were not separated. The miss stands in
``signoff/pending``. Its power stays within both goals.

The exponent registers' setup after routing is lower than route-7's on a
different extraction (the flow's final one against sign-off's), and both
are hundreds of ps positive. Not run here: the sign-off command's function,
equivalence, crossings, DRC and LVS checks, which the release run signoff-7
runs on the same layout.
