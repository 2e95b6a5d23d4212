==========================================================================
route-13: rcal with the IRQ_STATUS mend, closing layout of release 2.2
==========================================================================

rcal laid out anew by ``make layout`` at 7 threads from the RTL with the
register file's mend (``IRQ_STATUS`` cleared by a reset of the ``clk``
domain alone), which adds one flip-flop and a few gates: synthesis gave
42,706 cells against release 2.1's 42,709. The layout went through four
trials; each changed what the one before showed. Figures of trials A, C
and D come from sign-off runs of the layout, timing, power, IR, clock and
goal checks, the rest from the flow's own reports. Paths through a memory,
power and IR rest on the typical-only memory model and are estimates.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Change against the one before
     - Result
   * - A
     - the mend alone, release 2.1's flow
     - routed and signed off but for goals: 53,232 placed cells (goal
       52,300), 14.806 mW outside the memories (goal 14.8), 3.965 mW in
       the clock network; rcal2's first layout of the same flow stopped in
       the ECO stage and missed setup at SS, which two ECO changes mended
       (run rcal2-route-6)
   * - B
     - the two ECO changes: drivers of nets over a limit stay free, and
       the late port budgets are also set against the register nearest
       the mean at SS
     - the ECO stage put 101 buffers in front of port ends in its first
       round; not signed off, since the placement was the cause of A's
       misses
   * - C
     - the placer's inverter pairs taken out at detailed placement
     - 51,402 placed cells, 14.832 mW outside the memories, 4.064 mW in
       the clock network; the spare check failed: ``load_slew13353``
       stood in the strip above the memory row, 95 um from every cluster
   * - D, route-13
     - cells other than the memories' clock buffers and the north inputs'
       own buffers leave the strip's group before the last legalisation
     - one cell left the strip; the spare check passes; sign-off below

Placement
=========

Trial A's placement held 1,438 more cells than release 2.1's (rebuilt from
a29f78e to stage 8 beside it). Setup repair at detailed placement starts
with a step that takes buffers out and puts some back where they pay. On
release 2.1's placement that step took out 2,696 buffers and inverters and
put in 925; on trial A's it was taken back (WNS -0.24 to -1.45 ps), and the
repair rebuilt 1,330 cones of logic instead of 533::

          0 |       0 |       0 |        0 |  ... |  -64.809 |     -477.6 |     21
         1s |       0 |   13320 |        0 |  ... |   -0.240 |      -52.6 |      4
        2bx |       0 |   13320 |        0 |  ... |   -1.449 |      -60.5 |      4

The flow already takes the placer's buffers out before the repair on rcal
(run place-4), but ``remove_buffers`` takes only buffers, and the placer
also buffers with pairs of inverters: 5,026 of its inverters were on trial
A's placement, and 4,415 of them stayed. Trial C takes each pair whose
first inverter drives the second alone out before the buffers: 891 pairs
went, electrical repair put in 2,833 buffers, setup repair's buffer step
took out 1,622 and put in 947, and the placement held 51,350 cells with
+54.6 ps of setup at SS (ideal clocks).

.. list-table::
   :header-rows: 1

   * - Placement
     - release 2.1 (a29f78e)
     - trial A
     - trials C and D
   * - instances at detailed placement
     - 51,722
     - 53,160
     - 51,350
   * - the placer's inverters kept
     - 3,750
     - 4,415
     - 2,929 at the end of the flow (trial C)
   * - logic rebuilt by setup repair
     - 533 cones
     - 1,330 cones
     - none left as ``remap`` cells

A first try that instead took the electrical repair's buffers out again
after setup repair gained 193 cells and was not kept.

A later try chose the spare clusters' kinds on a legalised copy of the
placement, to mend rcal2's spare check (run rcal2-route-6). On rcal it
gave 51,455 placed cells, +38.0 ps of setup at SS, 14.897 mW outside the
memories and 4.115 mW in the clock network, and rcal2's ECO stage did not
route clean with it, so it was not kept and route-13 stands.

Clock tree
==========

::

  Test clock multiplexer out of the network: 80 loads moved onto aclk
  Memories lead the registers by 56.8 ps fast and 108.0 ps slow, with 2 delay and 0 pad buffers
  aclk aligned to clk with 10 buffers; the means differ by -5.1 ps
  Crossing hold at FF, clk to aclk less aclk to clk: 44.9 ps
    with alignment buffer aclk_align17529: 26.0 ps, aclk's mean 22.8 ps after clk's at SS, setup 247.1 ps

The builder's tree has 1,059 buffers (route-12: 1,048).

Before and after
================

Sign-off of the layout, timing, power, IR, clock and goal checks
(``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - route-13
   * - placed cells (goal 52,300)
     - 51,983
     - 51,417
   * - setup at SS, ``func``; ``shift``
     - +35.4 ps; +3,681.4 ps
     - +29.1 ps; +3,415.6 ps
   * - hold at FF, both modes; at SS
     - +10.2 ps; +25.0 ps
     - +10.1 ps; +26.1 ps
   * - clock skew; port skew
     - 38.4; 21.1 ps
     - 47.9; 26.7 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 323.1 and 317.4 / 539.1 and 537.0 ps
     - 311.6 and 308.1 / 515.2 and 522.0 ps
   * - power; outside the memories; clock network (goals 100.9, 14.8,
       3.94 mW)
     - 100.34; 14.71; 4.00 mW
     - 100.46; 14.83 (missed); 4.06 mW (missed)
   * - IR drop, worst rail
     - 1.20%
     - 1.15% (8.1 mV)
   * - cell area; wire
     - 8,002.6 um2; 984,088 um
     - 8,007.9 um2; 987,737 um

::

  FAIL  goals        5 of 9 items passed, 0 s
          fail power_outside_memories_mw: 14.827 (at most 14.8)
          fail clock_power_mw: 4.0577 (at most 3.94) [open: ...]

(The two bench figures of the goals have no value in a run without the
bench and were judged in the release run.)

Hold buffers by the class of their tightest path (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-12
     - route-13
   * - ``clk``-``aclk`` crossings (goal 500)
     - 120
     - 98, all ``func`` (87 ``aclk`` to ``clk``, 11 the other way)
   * - other functional, of them the access words in ``shift``
     - 386, 303
     - 398, 285
   * - other port paths
     - 475
     - 291
   * - scan shift links
     - 43
     - 51
   * - memory paths
     - 0
     - 2, into memory inputs
   * - total
     - 1,024
     - 840

Power by class, from sign-off's workload run (``make power-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-12, mW (cells)
     - route-13, mW (cells)
   * - clock network
     - 4.000 (1,307)
     - 4.058 (1,320)
   * - registers
     - 4.717 (9,789)
     - 4.721 (9,790)
   * - spare flip-flops
     - 0.102 (110)
     - 0.104 (112)
   * - logic
     - 3.652 (31,294)
     - 3.762 (32,242)
   * - hold buffers
     - 0.144 (1,024)
     - 0.096 (840)
   * - repair buffers
     - 2.090 (7,323)
     - 2.085 (5,976)
   * - memories, 40 mW allowance included
     - 85.632
     - 85.633

The cells came back, but the power outside the memories did not: the logic
draws 0.11 mW more with 948 more cells, and the tree's buffers 3.394 mW
against 3.319. Why the logic class grew was not traced. Both power goals
are listed in ``signoff/pending``.

Own checks
==========

Every own check passed on this layout in the release run signoff-11:
``make spare-check`` with 1,249 spares in 69 clusters, every kind within
15 um; ``make clock-slew`` in both modes at three corners, worst 47.3 ps at
SS (``clkbuf_2_1_0__2049_/A``); the scan shift simulation, the four-state
reset check, the clock-gate proof, the census, the equivalence with release
2.0's RTL (present register file) and the crossing goal. ``make handoff``:
every view read back, the models within 0.20 ps optimistic and 1.18 ps
pessimistic of flat timing.

.. image:: route-13.png
   :width: 700

.. image:: route-13-units.png
   :width: 700

.. image:: route-13-gcell-usage.png
   :width: 700
