=========================================================================
route-9: rcal laid out with the placement's buffers taken out
=========================================================================

rcal at main laid out on every layer from synthesis, as route-8 but for one
change of run place-4: detailed placement takes out the buffers of
timing-driven placement and of the first electrical repair before setup
repair (``placement_buffer_removal`` 1). ``make layout layout-reports
route-pictures`` at 8 threads (commit 83f415e), then the own checks, the
read-data wires, the hold classes, the flow-against-sign-off comparison
and the sign-off command's layout, timing, power, IR and goal checks with
``--record`` (``--only
placement,macros,grid,routing,power,ir,slack,constrained,exceptions,electrical,clocks,goals``,
14 minutes). The release run is signoff-8. rcal2's layout, rebuilt at the
same commit with ``placement_buffer_removal`` 0, is byte for byte
rcal2-route-3.

.. image:: route-9-units.png

.. image:: route-9.png

.. image:: route-9-gcell-usage.png

Global placement is route-8's (the same checkpoint, byte for byte, up to
the spare cells). Global routing ended with no overflow: M2, M4 and M6 are
27.8%, 40.6% and 31.1% used, M3, M5 and M7 29.0%, 18.4% and 21.2%; the
fullest gcells are again M4 along the south edge under the measurement
pins and M3, M5 and M7 at the mouth west of bank 1 (x 56 to 66 um, y 18 to
21 um), each 100% used (``make gcell-usage``). Detailed routing ended
clean; the ECO stage put 57 buffers in front of port ends, routed 222 nets
again and left no end under its hold target, no slew or capacitance miss
and no routing violation in its first round. Sign-off, on the checks run::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    goals: placed_cells 53305 (at most 55000), power_mw 100.68 (at most 100.9),
           power_outside_memories_mw 15.048 (at most 15.3), hold_slack_ns 0.009231 (at least 0.008)

(The goal check in that subset also reported the two bench goals as
unmeasured, since the bench was not run; the release run runs it.)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - route-8
     - route-9
   * - setup WNS at SS; TT; FF
     - +15.1 ps; +203.1; +302.5
     - +16.5 ps; +213.6; +308.7
   * - hold WNS at FF in both modes; at SS
     - +9.6 ps; +23.2
     - +9.2 ps; +28.2
   * - clock network slew at SS, own check on the flow's final extraction;
       memory clock pins
     - 44.5 ps; at most 25.6 ps
     - 45.8 ps; at most 25.7 ps (20 to 80%)
   * - memories' lead at FF / SS (final extraction)
     - 62.3 / 127.0 ps
     - 62.5 / 113.2 ps
   * - longest stage-4 reach to a slice register (``make
       read-data-wires``)
     - 202.4 um, bank 15 to a slot word of slice 7
     - the same (placement unchanged)
   * - exponent registers' worst setup at SS, placed / routed (the flow's
       final extraction)
     - +382.9 / +262.1 ps
     - +425.1 / +303.1 ps
   * - placed cells (goal 55,000)
     - **56,296**
     - 53,305
   * - setup repair and port buffers; hold buffers; clock tree and gates
       (approved-cell report)
     - 10,971; 1,868; 1,333
     - 7,478; 2,047; 1,341
   * - hold buffers by class: crossings, other ports, scan links, other
       functional, memory paths (``make hold-classes``)
     - 1,560, 249, 43, 16, 0
     - 1,663, 290, 46, 48, 0
   * - SLVT share, instances off the list
     - 6.11%, 0
     - 3.69%, 0
   * - clock skew, port skew
     - 36.9 ps, 19.5 ps
     - 27.6 ps, 17.3 ps
   * - power (goal 100.9 mW); outside the memories (goal 15.3 mW); clock
     - 100.37 mW; 14.74; 3.94
     - 100.68 mW; 15.05; 4.28
   * - IR drop, worst rail
     - 1.08%
     - 1.06%
   * - cell area; wire
     - 8,317.0 um2; 1,006,576 um
     - 8,165.6 um2; 981,725 um

2,991 fewer placed cells and 151 um2 less cell area, and the SLVT share
fell from 6.11% to 3.69%, yet power rose by 0.31 mW, nearly all of it in
the clock network (3.94 to 4.28 mW), which the tree builder drew anew over
the changed placement (1,341 cells against 1,333, skew 27.6 ps against
36.9). The tree builder drew 752 leaf buffers, 522 of them ``BUFx12f``,
where route-8 has 771 with 151 ``BUFx12f``, 587 ``BUFx8`` and 33
``BUFx16f`` (the global-routing and final DEFs agree, so the later repairs
did not resize them), and sign-off's power of the clock buffers rose from
3.80 to 4.13 mW. Why the builder chose larger leaves on this placement was
traced later: it sizes the leaves of a gated branch to balance the branches
(flow/cts.tcl, "Leaf buffers"). Both power goals still hold, with 0.22 mW
and 0.25 mW in hand.

An earlier edition of this record gave route-8's leaves as 798, 212 of them
``BUFx12f``. Those counts were read from a DEF in which rcal's netlist had
been laid out in rcal2's outline by mistake, not from route-8's signed-off
layout.

Flow against sign-off
=====================

``make timing-correlation`` on ``13_eco`` against this sign-off run's
timing: every view matched end for end; on the 300 worst ends of each view
the flow's hold is within 0.1 ps of sign-off's and its setup at SS within
0.4 ps on the optimistic side. Over all port ends (``--worst 40000``), the
flow read hold at FF at most 2.1 ps better than sign-off, but for one end
(``cal_ready`` into ``u_apply.occupancy[0]``, 5.7 ps better, +56.2 ps at
sign-off); in ``shift`` the flow read the port ends up to 38.6 ps worse.
The ECO's port offsets (3 ps at FF, 12 ps in ``shift`` at FF) cover all
but that end, which has 48 ps more than the 8 ps kept. This is the second
comparison of the port ends after rcal2's trial layout D.
