===================================================================
eco-2: release 1.3.1, CANCEL and CONFIG version 3 in metal alone
===================================================================

Eco-2 makes release 1.3.1 as a metal-only ECO on release 1.3's signed-off
layout (run route-7), from eleven of its spare cells (block specification,
"Release 1.3.1 ECO"). ``make eco-synth`` synthesizes the patched RTL,
``make eco-layout`` edits route-7's database with ``eco/cancel.tcl``, routes
the touched nets with every other net held and writes the final views, and
``make eco-checks`` runs the own checks. No cell was added, removed, resized
or moved. The full sign-off of ``signoff/rcal_eco.toml`` passed and recorded
its rows in ``runs/signoff.csv`` (``signoff run signoff/rcal_eco.toml -j 8
--record``, 22 minutes)::

    SIGNOFF PASS rcal-eco131: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: eco-2.png

The picture shows the strip from about x = 140 to 250 um, with the used
spares and the 26 rerouted nets highlighted: cluster c19 on the left beside
``start_held``, cluster c27 under the register file's write decode, and
c29 on the right beside ``rdata[8]``. The long net across the middle is
``!cancel`` from c27 to c19.

Paths through a memory, power and IR drop rest on the typical-only SRAM
model and the memories' stated 2 mW, so those figures are estimates.

The edit
========

The script finds every net of the change by its function (the CTRL decode
in ``start_toggle``'s cone, the inverter on ``write_data[1]``'s QN, the
``CONFIG`` select in ``rdata[9]``'s cone, ``start_held``'s and ``rdata[8]``'s
D nets, the copies of ``aclk_rst_sync_n``), checks that each spare it takes
is still tied and open, and rewires:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - For
   * - c27 (222 to 223 um, 4.3 to 5.4 um)
     - ``and2``, ``and4``, ``xor2``, both ``inv``, ``buf``, ``dff_clk``,
       ``nand2``, ``or2``
     - ``cancel_write``, the hold delay, ``cancel_seen``, ``!cancel`` and
       its repeater
   * - c19 (154.1 um, 4.6 um)
     - ``and2``
     - ``start_held``'s next state
   * - c29 (240.1 um, 5.1 um)
     - ``ao21``
     - ``rdata[8]``'s value with the ``CONFIG`` select

The spare flip-flop joined chain 6 between
``g_lane[0].u_lane.g_slice[0].u_slice.top_q[0]`` and
``u_bank.half_word[1][48]``, all three on ``clknet_leaf_127_clk``. The
stage wrote the list of used spares (``spares_used.txt``) and the change's
register inputs for the final timing report.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new
     - 11
   * - cut from their old load (``start_held``'s D, ``rdata[8]``'s D, the
       scan link into ``u_bank.half_word[1][48]``)
     - 3
   * - only gaining pins (the CTRL decode's five nets, the ``CONFIG``
       select, one copy of ``aclk_rst_sync_n``, the scan enable net)
     - 8
   * - tie nets that lost pins, each keeping its tie cell
     - 4
   * - rerouted in all
     - 26

The stage took 73 s from nothing (edit, two routing passes, splice, final
views and extraction, GDS, picture and the net-by-net comparison), and two
runs gave the same DEF to the byte.

What it took
============

The first routed edit had only the AND2, AND4, flip-flop, NAND2 and the two
outer gates. The flow's timing of it failed twice::

    min shift_fast -10.6 u_regs.write_strobe[0]$_DFF_P_ -> spare_c27_dff_clk_0
    spare_c19_and2_0/B                    320.00  490.26 -170.26 (VIOLATED)

The first is the hold check of the new ``aclk`` to ``clk`` crossing in
``shift``: 92.6 ps of data path against 43.1 ps by which the spare flop's
leaf is later than ``write_strobe[0]``'s, 58 ps of inter-clock uncertainty
and 2.1 ps of hold time. The plan's buffer alone would have left about
+4 ps, under the 8 ps margin, so the flop's D now comes through the
cluster's XOR2 (B held low), both inverters and its buffer, and reads
+29.3 ps. The second is the slew of ``!cancel``, which a NAND2x1 drove for
70 um; the cluster's OR2x2, with B held low, now drives it, and no pin is
over a limit. Setup of every path through the change has at least 350 ps.

The first sign-off run of the ECO's layout was made before the patched
testbench existed. It passed the layout's checks (frozen, equiv, rtl, slack,
drc, lvs and the rest) and failed bench, coverage, mutants, gatesim, power
and IR, all on the unpatched testbench's ``CONFIG version is 3, expected
2``. The second run, with the patched testbench, is the one above.

Release 1.3 against release 1.3.1
=================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (route-7)
     - Release 1.3.1 (eco-2)
   * - placed instances; cells added, removed, resized, moved
     - 53,153
     - 53,153; 0, 0, 0, 0
   * - spare cells used
     - 0 of 1,286
     - 11 (9 in c27, 1 in c19, 1 in c29)
   * - nets rerouted
     - none, the start
     - 26
   * - wire length, vias
     - 952,642 um, 712,729
     - 953,006 um, 713,103
   * - setup at SS (sign-off)
     - +43.73 ps
     - +43.72 ps
   * - hold at FF, both modes (sign-off)
     - +8.68 ps
     - +8.68 ps
   * - hold at SS (sign-off)
     - +26.0 ps
     - +26.0 ps
   * - ECO's own register inputs (flow): ``start_held``, ``cancel_seen``,
       its SI, the next SI, ``rdata[8]``
     - the new paths do not exist
     - setup at SS +350.4, +522.7, +1,051.6, +1,051.6, +560.7 ps; hold at
       FF +93.6, +29.3 (``shift``), +36.8, +38.1, +74.5 ps
   * - clock network slew at SS, TT, FF
     - 52.0, 44.0, 41.5 ps
     - 52.0, 44.0, 41.5 ps
   * - clock skew, port skew (sign-off)
     - 33.9 ps, 16.5 ps
     - 33.9 ps, 16.5 ps
   * - power of the workload run; outside the memories; clock network
     - 100.23 mW; 14.59 mW; 3.87 mW
     - 100.23 mW; 14.60 mW; 3.87 mW
   * - static IR drop, worst rail
     - 1.32%
     - 1.32% (VSS, 9.27 mV; VDD 0.97%)
   * - scan chains
     - 15 of 630 to 631 flops on ``clk``, 321 on ``aclk``
     - chain 6 at 632, the others as before
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - mask layers that differ
     - none, the start
     - 12: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; M1, M8, M9 and
       every base layer unchanged

The power outside the memories rose by about 1 uW, within the rounding of
the table.

Sign-off
========

::

    PASS  frozen       9 of 9 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 418 s
    PASS  bench        16 of 16 items passed, 582 s
    PASS  rtl          7 of 7 items passed, 830 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1323 s
    cells_added 0 (at most 0)
    cells_removed 0 (at most 0)
    cells_resized 0 (at most 0)
    cells_moved 0 (at most 0)
    placed_cells 53153 (at most 55000)
    power_mw 100.23 (at most 100.9)
    power_outside_memories_mw 14.596 (at most 15.3)
    hold_slack_ns 0.00868 (at least 0.008)
    drop/VSS 1.3237 % (at most 3), 9.27 mV at g_lane[0].u_lane._23267_ (428.652, 108.54)

The frozen table holds ports, pins, pin order, outline, placement, base
layers and the clock tree against route-7's final DEF, and M8 and M9 whole,
with no exception. The rtl check rests 247 of 32,236 compare points on
random cycles, as for release 1.3. The two surviving control mutants are
release 1.1's, in ingest.

Own checks
==========

``make eco-checks``::

    PASS: 16 chains, 9785 scan flops, in the order of the stitcher's report (1 of them spares), 115 unused spare flops outside them
    scan shift: PASS on build/eco/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (4.5 s)
    PASS: 12430 clock network pins within the limit in func at slow, worst 52.0 ps at clkbuf_6_0__f_aclk/A (limit 60.0 ps)
    PASS: every instance is on the approved list, SLVT 4.22% of 55036 (at most 32%)
    PASS: 1286 spares in 71 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF, 11 used by a change
    PASS: only the 26 nets that the edit touched changed
    PASS: no base layer differs; 12 metal mask layers to make: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The equivalence checker proved the ECO's netlist equal to the patched RTL
(``EQUIVALENT``, 45 s), and ``make eco-handoff`` passed with the models
within 4 ps optimistic and 10 ps pessimistic of flat timing. The mask list
failed, as it must, on a copy of the ECO's GDS with one gate shape of a
fill cell moved by 10 nm (``make mask-list-moved``)::

    FAIL: 1 base layer differs: Gate drawing 7/0

Not checked
===========

The mask list compares the GDS files that the flow writes, in which the
memories are empty boxes. The hand-off's abstract differs from release
1.3's only in the order of the two supply pins in the file; its signal pins
and obstructions are the same, and the timing models and parasitics change
with the netlist. Four nets changed wiring on M5 to M7: the three that keep
wires above M4 (``_3107_``, ``u_regs._0366_`` and ``u_regs._0440_``) were
routed again up to M7, and ``net7873`` lost its old wire there. So the
change needs twelve metal masks, where wiring below M5 alone would take
seven (M2 to M4 and V1 to V4); an edit that keeps those nets' upper wiring
was not tried.
