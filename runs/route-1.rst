===========================================================
route-1: clock trees, routing and GDS of the one-lane block
===========================================================

The placement stage's database of the one-lane netlist (57,626 placed
instances, 9,787 flip-flops, a later placement than place-2's) was taken
through the stages after detailed placement: the clock trees, repair behind them at SS and FF, global routing,
detailed routing, the ECO round, fill, the final views and the GDS. The
stages were run one by one from the same scripts that ``make layout`` runs,
because the gate in front of detailed routing stopped make (see Global
routing). Slacks are from the flow's own extraction at SS and FF with the 5%
derates. The memory's Liberty is typical only, so every slack that runs
through a memory is an estimate. Some findings come from the bring-up
placement that the flow was built on, the placement stage's trial of an
earlier two-lane netlist (51,861 cells); they are marked so.

.. image:: route-1.png

Clock trees
===========

The register tree for ``clk`` has 9,464 sinks behind five clock gates, built
from LVT BUFx8 to BUFx16f with the skew bounded at 30 ps. The memories come
off the clock before it is built and get a tree of their own from the clock
port: a BUFx16f at each channel mouth drives the memory's clock pin through
a wide wire (5x on M5 and M7) up the channel. The register tree then starts
behind delay buffers until the memories lead its mean by 60 ps at FF, and
``aclk``'s tree gets buffers at its root until its mean meets ``clk``'s. The
numbers below are from the routed and extracted layout, by
``scripts/clock_report.tcl`` one corner at a time:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, mean (min to max)
     - ``clk`` skew
     - Memories' lead
     - ``aclk`` insertion, mean
     - Largest clock slew
   * - SS
     - 521.3 (502.8 to 539.8)
     - 37.0
     - 155.0
     - 507.0
     - 69.0, over the 60 ps target
   * - TT
     - 391.7 (377.6 to 406.9)
     - 29.3
     - 111.8
     - 377.7
     - 56.4
   * - FF
     - 318.4 (304.3 to 331.8)
     - 27.5
     - 86.9
     - 302.8
     - 51.1

All figures are in ps; the slew is the largest at any pin of the clock
network, buffers' inputs included. The two trees were aligned to 1.8 ps in
the estimate, and routed ``aclk`` arrives 14 to 16 ps before ``clk``. Four
findings shaped the trees.

**The memories' clock pins are 86 um from any row.** Each clock pin sits at
the north end of its channel, where no cell may stand. On the bring-up
placement, plain wire from a buffer at the mouth gave 300 ps of slew at the
pin in the estimate. One BUFx16f for each memory with the wide rule brought
that to 50 ps in the estimate and 40 ps once routed.

**Branches hung on the register tree did not settle.** The first scheme, on
the bring-up placement, hung each channel's buffer on the register-tree net
near its mouth that arrived early enough. The branches' wires loaded those
nets by 50 to 100 ps, so the choice moved the tree it was made on, and after
four rounds the leads still ran from -18 to +92 ps. The memories now have
their own tree, which the builder balances to 2 ps.

**The lead has to be set at FF.** The memory tree is mostly long wire and the
register tree mostly cells, so the two scale apart across corners. On the
bring-up placement a lead of 55 ps set at SS came out at -35 ps at FF, and
the memories' address pins missed hold by 53 ps there. The lead is now measured at FF and met by delay
buffers in front of the register tree's root, which are common to every
register path. Routing moved the FF lead from the estimate by up to 26 ps in
either direction (43 to 26 ps on an earlier placement of this netlist, 61 to
87 ps here), so the target is 60 ps. At 45 ps the routed lead was 26 ps, and hold at
``u_bank.g_bank[12]``'s address pins failed by 30.9 ps; at 60 ps it is met.

**Gated branches along the whole row.** The ingest assemblers' gate feeds
cells at every channel mouth. With BUFx4f in the tree and no bound on buffer
spacing, a routed net of that branch reached 124 ps of slew at SS; with
nothing below BUFx8 and buffers at most 80 um apart the worst is 69.0 ps at
SS, at the input of ``clkbuf_5_1_0_clk`` on a 125 um net driven by a BUFx8. Two
further tries made it worse: BUFx12f and up, 60 um apart, gave 85.8 ps, and
buffering every clock net over 60 um afterwards gave 92.6 ps and 123 ps of
skew. The 60 ps target at SS is therefore not met; TT reads 56.4 ps.

Repair and routing
==================

Setup is repaired at SS, and hold at FF in both modes: scan shift is a scene
of its own, since its crossings between ``clk`` and ``aclk`` carry 50 ps of
port skew against 20 ps in functional use (see Sign-off).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS
     - TNS SS
     - Hold WNS FF
     - Shift hold WNS FF
     - Ends failing hold
     - Hold buffers
     - Instances
   * - tree built, before repair
     - +7.8
     - 0
     - -37.2
     - -49.5
     - 716
     - 0
     - 58,222
   * - repaired behind the tree
     - +20.1
     - 0
     - +10.1
     - +10.1
     - 0
     - 2,911
     - 60,619
   * - global routes, before repair
     - -72.2
     - -202.3
     - -21.4, estimate
     - -21.4, estimate
     - 291
     - 2,911
     - 60,619
   * - global routes, repaired
     - +18.8
     - 0
     - -17.3, estimate
     - -21.0, estimate
     - 329
     - 3,008
     - 60,822
   * - detailed routes, extracted
     - +48.6
     - 0
     - -6.3
     - -6.3
     - 5
     - 3,008
     - 60,822
   * - ECO
     - +48.6
     - 0
     - +3.2
     - +3.2
     - 0
     - 3,021
     - 60,835
   * - final, filled
     - +48.6
     - 0
     - +3.2
     - +3.2
     - 0
     - 3,021
     - 60,835 and 216,949 fillers

Hold at FF is repaired behind the tree with a 10 ps margin and then only on
extracted wires. The global-route estimate takes the memories' wide clock
wires for plain wire, so repairing hold on it added 2,400 buffers on the
bring-up placement that a run without them did not need (four ends failed
there after extraction, against two with them). Setup repair on the global
routes still adds hold buffers of its own accord (97 here, 1,078 in the run
before shift was timed).

The timer's wire estimate also ignores a routing rule that comes with the
database and reads only those made in the session, which put the memories'
clock 50 ps late in every stage after the tree. The stages that repair on
estimates now move the memory clock nets to a copy of the rule made in the
session. On the same clock tree that took hold repair behind the tree from
3,178 buffers to 1,409.

In the run before this one the ECO round found one end at FF 0.4 ps short.
With the repair's defaults it added 826 hold buffers for it; with the tool's
option to mend only the ends that miss, one buffer and two nets routed
again. Here it padded five ends to 3 ps with 13 buffers and routed 26 nets
again.

Global routing
==============

Global routing ends with 45 tracks over the adjusted capacity on 42 gcell
edges (M4 21, M6 19, M2 5), all with physical tracks free; the router reads
122% of what detailed routing can fill at its tightest spot, (322.6, 35.3)
um, and 8.1% of the die over 100%. The gate in ``flow/backend.mk`` stops
there::

    global routing left an overflow of 45 tracks
    make: *** [flow/backend.mk:31: build/flow-be-18/reports/11_overflow.txt] Error 1

.. image:: route-1-congestion.png

The overflow sits in the strip and a channel mouth at 300 to 345 um. On
earlier placements of the same netlist it was 1,533 and 306 tracks, most of
it over the backs of the coefficient memories at 195 to 230 um, where the
coefficient unit's nets run east and west between the two pairs' channels
on M6, the only horizontal layer over a memory. Detailed routing cleared 45
tracks' worth in 39 s and 306 in 5.7 minutes, each to 0 violations; the
route over 1,533 tracks still had 604 violations after 12 minutes and was
stopped. The capacity cuts were set on the bring-up placement, where M2 at
0.3 and a fifth off the other layers left 11 to 25 tracks over the mouths;
the horizontal layers now keep most of their tracks (M2 0.1, M4 0.05, M6
0.05, the vertical layers 0.2).

Final layout
============

- Detailed routing: 0 violations, and 0 again after the ECO's route.
- Fill: 216,949 filler cells in the three threshold voltages, taps kept;
  ``check_placement`` clean. The cells cover 8,703 um2 without fill.
- GDS: 277,784 instances, the same as the DEF's components, and 765,123 via
  instances against 717,636 via references in the DEF's nets; every cell has
  its layout but the memories, which the kit ships without one::

      gds: rcal, 277784 instances, 765123 via instances (717636 in the DEF's nets), ...

- Approved cells on the final DEF::

      PASS: every instance is on the approved list, SLVT 3.36% (at most 32%)

  LVT is 8.34% of the instances.

Checks seen to fail
===================

- The overflow gate, above, and with no congestion table in the log.
- The routing gate, on a count of 3 violations and on a missing count.
- The GDS check, on the bring-up layout streamed without the SLVT cells'
  layout (59 empty cells) and without the technology LEF (no via of the
  DEF's nets found).
- The clock report, at SS on every tree above (69.0 ps against 60 ps).

Sign-off
========

The final DEF and GDS were copied to ``build/flow``, where the sign-off
configuration reads them, and judged with ``signoff run --only
slack,electrical,clocks``. The first run was on this flow before it timed
scan shift; the second is this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Before shift was timed
     - This run
   * - slack
     - FAIL: hold in shift at FF -16.8 ps, ``u_regs.cfg_h2[14]`` to
       ``u_gather.h2[14]``, 48 of 32,114 ends
     - PASS: setup +59.4 ps (SS), hold +1.9 ps (FF, both modes)
   * - clocks
     - PASS: skew 32.6 ps, port skew 19.9 ps, clock slew 29.6 ps
     - PASS: skew 36.3 ps, port skew 21.1 ps, clock slew 31.1 ps
   * - electrical
     - FAIL: 17 ports without a buffer
     - FAIL: 16 ports without a buffer

The shift-mode miss was an ``aclk`` to ``clk`` crossing: the shift
constraints add 50 ps of port skew to its hold uncertainty, and the flow had
repaired functional hold alone. The electrical miss is the port buffers that
placement leaves out::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: rst_n, scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 11 more

Not done
========

- Zero overflow at global routing: the gate holds, so ``make layout`` stops
  there on this placement.
- The clock slew target of 60 ps at SS, missed by 9.0 ps on one trunk net.
- The port buffers on ``rst_n`` and the scan outputs, which sign-off's
  electrical check asks for.
- Sign-off's other checks on this layout (placement, routing, grid, IR drop,
  DRC, LVS and the rest); only slack, electrical and clocks were run.
