=====================================================================
hold-2: route-7's memory read buffers and its worst hold end, traced
=====================================================================

Route-7's record left two things open. The flow put 72 hold buffers on
memory read paths (memory ``rd_out`` to a lane slice flip-flop), where
route-6 needed none, and sign-off reads those paths at +110 ps or more at
FF. The flow also read the worst hold end at FF, ``top_q[3]`` of lane slice
4 into ``exponent_east_q[3]``, at +13.9 ps where sign-off reads +8.68 ps.
Nothing was rebuilt. We read route-7's checkpoints, logs and sign-off
folders, replayed the post-CTS stage from ``9_scan_order`` up to its hold
repair (it inserted the same 2,200 buffers under the same names), and timed
the layouts again with other parasitics, with at most 4 threads a run. Paths
through a memory rest on the memory's typical-only Liberty, so their figures
are estimates.

Memory read buffers
===================

The post-CTS stage inserted 56 of the buffers (``BUFx4_ASAP7_75t_R``,
``hold20284`` to ``hold20339``) and the ECO stage 16 (``BUFx2_ASAP7_75t_R``,
``hold22272`` to ``hold22287``). Global routing inserted none. Each pads one
slot word of lane 0's operand slices 1 to 5, read from banks 2 to 6 and 9
to 11. ``scripts/hold_classes.tcl`` now gives the scene of each tightest
path, and every one of the 72 is at SS in ``func`` (the flow's ``slow``
scene). At FF the flow read these ends at +86 ps or more. The lines below
come from its reports at ``9_scan_order`` (ends under 10 ps before any
repair), ``12_detail_route`` (ends under the ECO's 17 ps) and ``13_eco``, in
that order::

    by scene of the tightest path            kind           slow       fast shift_fast
    memory output to flop                    ends             41          0          0
    memory output to flop                    ends             14          0          0
    memory output to flop                    buffers          72          0          0

The post-CTS script means to repair hold at FF, with 10 ps for extraction
and crosstalk, and the ECO's 17 ps target comes from run correlation-1's FF
comparison, where the flow reads hold better than sign-off. The repair
itself sees every scene and pads each to the same margin. At SS the memory
read paths are the block's tightest hold ends, for two reasons:

- The memories' lead on the registers grows with the tree's delay, while
  the memory's read clock-to-output does not. The flow's clock report on
  route-7's final layout gives a lead of 77.6 ps on the registers' mean at FF
  and 144.4 ps at SS. The typical-only view gives ``rd_out`` 218 ps at every
  corner (196.2 ps with the early derate of 0.90). The memory branch leaves
  the register tree at the clock port, so no reconvergence credit offsets the
  derates on 340 ps of memory clock and 540 ps of register clock at SS.
- The flow reads the memory clock pins earlier than sign-off's extraction
  does. The flow gives each leaf the drawn 160 nm of M7, while sign-off's
  extractor reads the leaf at M7's default width. For bank 2's leaf that is
  335 ohm and 12.9 fF in the global routing model, 379 ohm and 16.7 fF in
  the router's extraction, and 1,251 ohm and 11.9 fF in sign-off's (1,124
  ohm in the same extractor without the cut resistances).

One example is the end of ``hold20284`` (bank 2 ``rd_out[12]`` through
one ``AO21x1`` into slice 1, slot 0, ``word[12]``, captured behind the slot's
clock gate), at SS:

.. list-table::
   :header-rows: 1

   * - Time at SS (ps)
     - Flow, post-CTS repair (placement estimate)
     - Flow, before the ECO (router's extraction)
     - Sign-off's parasitics, final layout
   * - memory clock pin, wire delay and slew of the leaf
     - 338.4, 15.7, 49.7
     - 343.7, 11.1, 42.7
     - 362.0, 31.6, 82.4
   * - ``rd_out`` after the clock pin
     - 196.2
     - 196.2
     - 196.2
   * - hold buffer
     - none yet
     - 39.0
     - 39.0
   * - capture clock pin
     - 541.7
     - 531.0
     - 541.1
   * - slack
     - +4.0
     - +57.3
     - +65.5 (about +26.5 without the buffer, estimate)

For the 72 ends:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Flow at insertion, SS / FF (ps)
     - Sign-off's timing now, through the buffer, SS / FF (ps)
     - Sign-off at SS less the buffer's stage, estimate (ps)
   * - 56, post-CTS repair (margin 10 ps)
     - +4.0 to +10.9 / +86.0 to +95.3
     - +59.2 to +79.2 / +123.4 to +138.4
     - +23.3 to +38.9
   * - 16, ECO stage (target 17 ps)
     - +14.4 to +17.2 / +92.7 to +97.1
     - +49.8 to +55.7 / +120.3 to +125.0
     - +23.6 to +28.0

At the post-CTS repair, 36 of the 56 ends were under the 10 ps margin and
the other 20 read +10.3 to +10.9 ps. Sign-off's worst hold end at SS is
+26.0 ps, an unbuffered memory read path (bank 8 ``rd_out[4]`` into slice 4,
slot 0, ``word[4]``), which the flow read at +11.0 ps at the post-CTS
repair. ``make timing-correlation`` on route-7 finds the 360 worst SS hold
ends all on memory read paths, with sign-off reading 4.6 to 16.4 ps more
than the flow (8.5 ps on average). At the four memory inputs among the worst
FF hold ends the difference runs the other way, 15.0 to 15.2 ps less than
the flow.

Two what-ifs close the case. At the moment of the post-CTS hold repair, with
sign-off's parasitics read in for the 20 memory clock leaves, no memory read
end was under 10 ps, and the 56 buffered ends read +15.2 to +22.0 ps. With
the whole memory clock branch from sign-off's extraction they read +28.3 to
+36.6 ps. Before the ECO, with that branch from sign-off, every memory read
end read +28.2 ps or more, against the 17 ps target. By the estimate in the
table, none of the 72 buffers was needed for the 8 ps that every end keeps
at sign-off.

The worst hold end
==================

The difference is 5.2 ps (flow +13.87 ps on ``13_eco.spef``, sign-off
+8.68 ps), and it comes from the parasitics. The router's timer with
sign-off's SPEF reads +8.56 ps, and OpenSTA set up as sign-off sets it up
reads +13.96 ps with the flow's SPEF. The 0.1 ps left is the clock port's
input stage. Sign-off minus flow, at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Flow (ps)
     - Sign-off (ps)
     - Effect on slack (ps)
   * - common clock path to ``clkbuf_6_2__f_clk``, launch / capture
     - 147.32 / 168.61
     - 150.25 / 171.87
     - -0.33
   * - reconvergence credit
     - 21.28
     - 21.61
     - +0.33
   * - launch branch to ``top_q[3]/CLK`` (ungated)
     - 135.85
     - 136.14
     - +0.29
   * - data, ``QN`` and one ``INVx1``
     - 62.01
     - 60.37
     - -1.64
   * - capture branch behind the lane core's clock gate
     - 171.16
     - 174.76
     - -3.60
   * - library hold time
     - 4.83
     - 5.06
     - -0.23
   * - slack
     - +13.87
     - +8.68
     - -5.19

Of the capture branch, 3.15 ps fall on one stage, from
``clkbuf_4_1_0__2049_`` to ``clkbuf_5_1_0__2049_``. Its net
``clknet_4_1_0__2049_`` has 727 ohm and 9.7 fF in the router's extraction
and 731 ohm and 10.6 fF in sign-off's, with the resistance placed
differently along the net. The two data nets read 6 to 7% less capacitance
in sign-off's extraction. The cut resistances that sign-off's extraction
sets matter here, because the same extractor without them reads this end at
+16.07 ps. Set in the router's database, they leave the
router's SPEF as it was (+13.87 ps), as run correlation-1 also found. The
other candidates do not differ between the two timers:

- The derates are 0.95 and 1.05 in both, and the memory's own 0.90 and 1.10
  hold in both (``rd_out`` reads 196.2 ps in each).
- Both propagate the clocks and reconvergence credit is on in both. No pin
  latency is set.
- Both time FF libraries. Sign-off's copies of the sequential libraries drop
  a ``when`` on the clock gates' falling ``CLK`` to ``GCLK`` arc, which a
  rising-edge path does not use. The core gate reads 12.53 ps in both.
- The SDC is the same. The flow times ``scan_en`` as an input, which does
  not reach a ``D`` pin end, and ``shift`` reads the same slack.
- The clock gate is timed through its ``CLK`` to ``GCLK`` arc in both.
  Sign-off's clock-gating checks are ends of their own.

The flow's own reading also fell after the ECO's repair. Before the ECO this
end read +18.27 ps, over the 17 ps target, so it was left alone. The ECO's
detailed routing then wired the capture leaf ``clknet_leaf_14__2049_`` anew,
although its pins did not change. The capture pin's wire delay went from 2.89
to 7.53 ps and the end fell to +13.87 ps. The stage extracts after its routing
but checks nothing after that, and five ends stand under its target in its
own final reading.

Fix for the next all-layer revision
===================================

Nothing was changed in this release. We propose these changes for the next
layout from scratch:

- The memory clock leaves should be timed as sign-off extracts them, in
  every stage that repairs hold. Before detailed routing that means M7's
  default width in the global routing model of the leaves, and a like model
  behind the post-CTS estimate.
- After routing, the ECO stage should time sign-off's extraction. That is
  OpenROAD's extractor with the kit's cut resistances, run on the ECO's
  DEF, because the router's extraction does not take those resistances. The
  stage's hold target should then come from a new ``make timing-correlation``
  for each corner. This is correlation-1's open item. The 17 ps target covers
  the flow's optimism at FF, which sign-off's parasitics remove. At SS the
  flow is pessimistic instead. Unless the targets change together with the
  parasitics, the ECO would pad the memory inputs, whose sign-off slack at FF
  (+13.4 ps) is under 17 ps, and the specification keeps those inputs free
  of buffers.
- The ECO stage should time again after its own routing and extraction, and
  repair or fail any end that has fallen under its target.
- The block specification's "Memory hold" section should say that the read
  data's hold margin of about 200 ps holds at FF. At SS, sign-off reads
  +26.0 ps at worst on route-7.

By the what-ifs above, the first two changes would have kept route-7's 72
buffers (6.9 um2) out.

Repeating it
============

``scripts/hold_classes.tcl`` searches each scene on its own and adds the
scene to every buffer line and to the example path of each class. A table
then gives the buffers and the ends under the margin by class and scene. The
buffer list is the same as before, line for line, on route-7's ``13_eco``.
The script now refuses a ``HOLD_MARGIN`` that is not a number (seen once
with ``abc``). ``make hold-classes-test`` passes as before. On this copy of
the build, ``make hold-classes`` would have rebuilt the flow from synthesis,
so we ran the script on each stage as ``make hold-classes``
does, with ``HOLD_MARGIN=17`` for ``12_detail_route`` and ``13_eco``.
``make timing-correlation`` ran as it stands, against sign-off's timing
folder. The stage replay and the what-if timing runs are not part of the
project. They use the flow's own set-up (``flow/backend.tcl``), and the
what-ifs with sign-off's parasitics read sign-off's SPEF files, its copies
of the libraries and the block's constraints.

Not checked
===========

- Sign-off was not run again. Its figures are from route-7's own sign-off
  folders, which give each end's worst path only. The figures for single
  paths come from our OpenSTA what-ifs on the final layout with sign-off's
  SPEF, which match sign-off's worst ends (+8.68 ps at FF, +26.03 ps at SS).
- "Without the buffer" is route-7's path less the buffer's stage. The
  ``AO21x1`` would see a faster input slew and the memory a lighter load. No
  layout without the buffers was timed.
- The proposed fix was not tried on a layout.
- We did not trace why the post-CTS repair also padded 20 ends that were
  0.3 to 0.9 ps over its margin, nor why the ECO's routing rewired the leaf.
- Route-6 was not traced. Its lead was 66.0 ps at FF against route-7's
  77.6 ps, which would explain why it needed no such buffers, but we did not
  time its memory read paths at SS.
