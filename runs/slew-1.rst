==============================================
slew-1: a clock slew limit and the tree for it
==============================================

The constraints of route-2 set no limit on the slew of the clock network,
so nothing held the tree inside it. The flow read 69.4 ps at SS at the input
of a leaf buffer, and an integrator or a later ECO had no stated bar. This
run adds the specification's limit of 60 ps (block specification, section
"Clock slew") to both modes' constraints, builds the layout with it by
``make layout`` from an empty build folder, and checks every pin of the
clock networks on the result. The RTL and the netlist are those of route-2
(48,515 cells, the same synthesized netlist), and so is the placement.

Cause
=====

Our clock slew check, run on the route-2 layout with the new constraints,
fails at SS and TT on one pin::

    clock clk   limit  60.0 ps:  10269 pins, worst  69.4 ps (rise) at clkbuf_leaf_15__2053_/A, buffer input
        register clock    9464  worst  50.1 ps at g_lane\[0\].u_lane.g_slice\[6\].u_slice.slot_q\[3\]\[7\]$_DFF_P_/CLK
    FAIL: 1 clock network pins over the limit in func at slow, worst 69.4 ps at clkbuf_leaf_15__2053_/A (limit 60.0 ps)

The tree builder aims the leaves at a slew at the register pins, which it
took from the libraries (37.5 ps) when the constraints gave none. The nets
inside the tree were bounded only by the cells' 320 ps, and one trunk net
reached 69.4 ps at the leaf buffer at its far end.

Fix
===

Both modes now carry ``set_max_transition -clock_path 60 [all_clocks]``. The
builder takes its aim from it (46.2 ps at the registers), and on the same
placement it built 305 leaf buffers instead of 245. The clock tree stage then reads the
slew at every pin of both networks on its estimate and stops if one is over
the constraints' limit. On this layout it reads at most 50.1 ps (a memory
clock pin). With the limit cut to 30 ps (``tests/cases/clock_slew_tight.sdc``,
by hand) the stage stopped as it should::

    Error: cts.tcl, 302 86 clock pin edges over the slew limit, listed in build/cts-tight/reports/cts_clock_slew.rpt

``make clock-slew`` reads every pin from the clock ports to the register
and memory clock pins on the final DEF and SPEF, at SS, TT and FF in both
modes, against the limit that each mode's constraints give. On this layout
it passes everywhere::

    PASS: 10771 clock network pins within the limit in func at slow, worst 53.5 ps at u_clkrst.u_apply_gate.u_icg/CLK (limit 60.0 ps)
    PASS: 10771 clock network pins within the limit in func at typical, worst 43.9 ps at u_clkrst.u_apply_gate.u_icg/CLK (limit 60.0 ps)
    PASS: 10771 clock network pins within the limit in func at fast, worst 39.7 ps at u_clkrst.u_apply_gate.u_icg/CLK (limit 60.0 ps)

The shift mode gives the same figures. The worst pin is the clock input of
the apply unit's gate, 79 um of wire away from the ``BUFx8`` that drives it
(42.9 ps at the driver). ``make clock-slew-test`` runs the check on this
layout with a 30 ps limit, with no limit, with a clock that reaches no clock
pin and with a missing SPEF, and each fails with its own message.

Clock trees
===========

From ``scripts/clock_report.tcl`` on the extracted final layouts, in ps.
Route-2's figures were read from its own build.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - ``clk`` insertion, mean (min to max)
     - ``clk`` skew
     - Memories' lead
     - ``aclk`` mean
     - Largest clock slew
   * - SS
     - route-2
     - 503.6 (490.4 to 524.5)
     - 34.1
     - 143.2
     - 508.1
     - 69.4, leaf buffer input
   * - SS
     - slew-1
     - 488.3 (478.1 to 503.7)
     - 25.6
     - 147.2
     - 480.3
     - 53.5, clock gate input
   * - TT
     - route-2
     - 378.2 (368.4 to 397.9)
     - 29.5
     - 103.8
     - 376.8
     - 60.1, leaf buffer input
   * - TT
     - slew-1
     - 367.4 (357.7 to 381.5)
     - 23.8
     - 107.8
     - 358.2
     - 43.9, clock gate input
   * - FF
     - route-2
     - 307.8 (299.5 to 327.0)
     - 27.5
     - 81.5
     - 300.6
     - 57.0, leaf buffer input
   * - FF
     - slew-1
     - 299.2 (288.1 to 313.9)
     - 25.8
     - 84.9
     - 287.5
     - 39.7, clock gate input

The skew fell by 2 to 9 ps and the insertion delay by 9 to 15 ps. The
memories lead by 3 to 4 ps more, and the lead stage set 62.2 ps at the
fast corner on its estimate with 3 delay buffers (route-2: 57.6 ps with 4).
``aclk`` now arrives 8 ps before ``clk`` at SS and 12 ps at FF, against 4.5 ps
after at SS in route-2; its 13 alignment buffers (15 before) are set on the
estimate at the fast corner, where the means were 4.3 ps apart.

Timing and size
===============

Flow figures at SS and FF with the 5% derates, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - WNS SS
     - Hold WNS SS
     - Hold WNS FF
     - Hold buffers
     - Instances
   * - tree built, repaired
     - route-2
     - +23.3
     - +22.0
     - +10.0
     - 3,396
     - 62,255
   * - tree built, repaired
     - slew-1
     - +24.2
     - +29.2
     - +10.1
     - 2,814
     - 61,034
   * - detailed routes, extracted
     - route-2
     - +12.2
     - +20.8
     - +3.6
     - 3,668
     - 62,568
   * - detailed routes, extracted
     - slew-1
     - +41.7
     - +6.9
     - -5.9 (TNS -14.7)
     - 3,141
     - 61,276
   * - ECO and final
     - route-2
     - +12.2
     - +20.8
     - +3.6
     - 3,668
     - 62,568
   * - ECO and final
     - slew-1
     - +41.7
     - +7.0
     - +3.9
     - 3,147
     - 61,282

Global routing left no overflow, and detailed routing and the ECO left no
violation. The ECO had work this time: hold at FF missed by 5.9 ps on the
extracted routes, and 6 hold buffers mended it. The final layout has
8,761 um2 of cells with taps (route-2: 8,880), SLVT 3.59%, and the
approved-cell check of the final DEF passes.

Sign-off's electrical and sdc checks were run on this layout
(``signoff run signoff/rcal.toml --only electrical,sdc``)::

    PASS  electrical   13 of 13 items passed, 247 s
    PASS  sdc          21 of 21 items passed, 607 s

Its timer reads the limit from both modes' constraints
(``set_max_transition -clock_path 0.060000`` for ``clk`` and ``aclk``). The
electrical check also passed on the route-2 layout with the new constraints,
where our check reads 69.4 ps at ``clkbuf_leaf_15__2053_/A`` with the flow's
parasitics and 71.9 ps with sign-off's own, so it does not hold the clock
network's pins to that limit, and our check is the only one that does.

Sign-off's extraction and ours differ on the memories' clock leaves. With
the SS parasitics that sign-off extracted for this layout, our check reads
70 to 83 ps at the 20 memory clock pins. That extraction gives the 83.5 um
M7 run of bank 4's leaf 1,047 ohm, which is M7 at its default width
(12.5 ohm per um), while the GDS has the wire at the 160 nm of the memory
clock rule. The flow's extraction splits the run into five segments of
41.8 ohm, 209 ohm in all, which is what the 160 nm wire gives (2.5 ohm per
um), so we take the flow's 44.7 ps as the figure for these pins.

Not done
========

- The full sign-off, and sign-off's slack and clocks checks, were not run on
  this layout, so its setup and hold slack and the clock-pin slew at TT are
  the flow's figures only. Hold at FF has 3.9 ps in hand in the flow.
- Hold at SS fell from +20.8 to +7.0 ps. The path was not looked at.
- Every figure that passes through a memory rests on its typical-only view,
  and the memories' response to clock slew is not modelled at all.
- The design has no clock multiplexer, so the check's walk through logic
  other than buffers and gates was not exercised.
- The clock tree stage's stop on a pin over the limit was shown once by
  hand, not by a make target.
- With sign-off's own parasitics the memory clock pins are over the limit,
  because that extraction reads their wide M7 runs at the default width.
  This also makes sign-off's figures through the memory clocks later than
  the layout, and it was not raised further.
