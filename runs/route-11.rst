==========================================================================
route-11: rcal's closing layout of release 2.1
==========================================================================

rcal laid out by ``make layout`` at 8 threads (10 minutes) with release
2.1's flow: the scan clock multiplexer and the crossing balance (block
specification, "Scan clocking"), the north inputs' port buffers in the
strip above the memory row, the clock tree builder's own leaf buffers (run
route-10) and an ECO stage whose later rounds aim 1 ps higher. It is
route-10's layout B with that last change, which made the ECO's second
round end 0.8 ps higher. Figures come from a sign-off run of the layout,
timing, power, IR, clock and goal checks with ``--record`` on this layout
(``build/so-rec-rcal``), and from the project's own checks. Paths through a
memory, power and IR rest on the typical-only memory model and are
estimates.

The early check of CI then failed on the placed layout in ``shift``: the
spare ``dff_aclk`` flip-flops still hung on ``aclk``'s port net, which
carries no clock in that mode, and ``aclk`` had no input delay. The flow
now moves those spares behind the multiplexer at the end of placement and
gives ``aclk`` the shift budget (commit ae6032e). The layout rebuilt with
that flow is this one, byte for byte. Connected behind the multiplexer by
the spare stage instead, the spares changed rcal's placement, and its
global routing overflowed two tracks on M7.

Clock tree
==========

The stage's log::

  Test clock multiplexer out of the network: 69 loads moved onto aclk
  Memories lead the registers by 64.1 ps fast and 132.2 ps slow, with 4 delay and 0 pad buffers
  Test clock multiplexer back in: it drives 1 loads of aclk's tree
  aclk aligned to clk with 10 buffers; the means differ by 4.5 ps
  Crossing hold at FF, clk to aclk less aclk to clk: 26.9 ps
    with alignment buffer aclk_align19012: 8.4 ps, aclk's mean 12.8 ps after clk's at SS, setup 109.8 ps
    with alignment buffer aclk_align19013: -11.0 ps, aclk's mean 31.0 ps after clk's at SS, setup 91.6 ps

The second buffer was taken out again. Sign-off reads ``aclk``'s mean
arrival 15.8 ps after ``clk``'s at SS (558.1 against 542.3 ps) and 0.9 ps
before it at FF. The builder took 167 ``BUFx12f``, 574 ``BUFx8`` and 27
``BUFx16f`` leaves (route-9: 522, 196, 34).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (release 2.0)
     - route-11
   * - placed cells (goal 52,300)
     - 53,305
     - 53,428
   * - setup at SS, ``func``; ``shift``
     - +16.5 ps; +5,022.8 ps
     - +47.6 ps; +4,975.7 ps
   * - hold at FF, both modes; at SS
     - +9.2 ps; +28.2 ps
     - +10.0 ps; +22.0 ps
   * - clock skew; port skew
     - 27.6; 17.3 ps
     - 58.4; 35.3 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 320.7 and 319.2 / 523.3 and 526.9 ps
     - 325.7 and 324.8 / 542.3 and 558.1 ps
   * - power; outside the memories; clock network (goals 100.9, 14.8,
       3.94 mW)
     - 100.68; 15.05; 4.28 mW
     - 100.28; 14.65; 3.90 mW
   * - IR drop, worst rail
     - 1.06%
     - 1.21%
   * - cell area; wire
     - 8,165.6 um2; 981,725 um
     - 8,134.9 um2; 988,478 um

Hold buffers by the class of their tightest path (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-9
     - route-11
   * - ``clk``-``aclk`` crossings (goal 500)
     - 1,663, all ``shift``
     - 785, all ``func`` (478 ``aclk`` to ``clk``, 307 the other way)
   * - other port paths
     - 290
     - 432
   * - scan shift links
     - 46
     - 46
   * - other functional
     - 48
     - 60
   * - total
     - 2,047
     - 1,323

Before hold repair the crossings had 326 ends under the 10 ps target,
the worst -33.5 ps from ``aclk`` to ``clk`` and -23.1 ps the other way
(route-9: 359 in ``shift`` down to -73.4 ps). The port paths took 142 more
buffers. In ``shift`` every port now counts from ``clk``'s mean, while the
ECO stage still adds the 12 ps port offset that a trial layout of release
2.0 measured for ``shift``. ``make timing-correlation`` on route-11
matched the flow and sign-off within 0.9 ps on the worst 300 hold ends at
FF in both modes, but none of them is a port end, so whether that offset
still fits was not measured.

Power by class, from sign-off's workload run (``make power-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-9, mW (cells)
     - route-11, mW (cells)
   * - clock network
     - 4.278 (1,341)
     - 3.901 (1,322)
   * - registers
     - 4.702 (9,789)
     - 4.702 (9,789)
   * - spare flip-flops
     - 0.106 (114)
     - 0.103 (110)
   * - logic
     - 3.541 (31,398)
     - 3.640 (31,159)
   * - hold buffers
     - 0.100 (2,047)
     - 0.139 (1,323)
   * - repair buffers
     - 2.321 (7,478)
     - 2.162 (8,589)
   * - memories, 40 mW allowance included
     - 85.633
     - 85.632

The cell count did not fall with the hold buffers: ``scan_en``'s buffer
tree grew from 401 to 889 buffers and setup repair's ``rebuffer`` cells by
1,250 on this placement (run route-10). The placed-cell goal is missed and
listed in ``signoff/pending`` with the three attempts of route-10; the
crossing goal is missed and listed too.

Worst paths
===========

From ``make worst-paths`` on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - End
     - Slack
     - Path
     - Limit
   * - setup at SS, ``func``, 1 and 3
     - +47.1, +52.0 ps
     - ``u_smoother.sum[10]`` to ``product[30]`` and ``[34]``, 37 and 39
       cells, 37 ps of wire
     - the multiply-accumulate's depth; the launching ``SDFHx1`` (SLVT)
       takes 95.7 ps
   * - setup at SS, ``func``, 2
     - +49.7 ps
     - ``rst_n``'s synchronizer to an ingest assembler's clock gate enable,
       8 cells, 743 um and 156 ps of wire
     - a ``BUFx3`` electrical-repair buffer driving 52 ps of wire; a
       reset-enable tree would move it
   * - setup at SS, ``shift``, 1 to 3
     - +4,950.8 to +5,167.7 ps
     - registers to ``scan_out[0]`` to ``[2]``, 6 to 9 cells, about 500 um
     - the 4.0 ns output budget; far from binding
   * - hold at FF, both modes, 1 and 2
     - +10.0, +10.2 ps
     - ``u_smoother.sum[12]`` to ``sum[13]/SI`` and ``sum[3]`` to
       ``sum[2]/SI``, scan links of 1.5 to 2 um
     - clock-to-output 25 ps of an SLVT ``SDFHx1``; a hold buffer would
       move them
   * - hold at FF, ``func``, 3
     - +10.2 ps
     - slice 6's slot word 21 to its ``word_q``, 2 cells, 8.6 um
     - the slot register's 37 ps; the ECO's 9 ps target holds it

Own checks
==========

All pass on route-11: utilization 47.89% entering placement; 16 scan chains
with 9,785 flip-flops, shifted through in the simulator with ``aclk`` held
low; the four-state reset check; all 207 clock gates proven open in reset;
the register census; clock slew in both modes at three corners, worst
49.6 ps at SS (``clkbuf_7_0__f_aclk/A``); the spare check, 1,246 spares in
69 clusters, every kind within 15 um. The hand-off views' models read within
0.19 ps optimistic and 1.16 ps pessimistic of flat timing (route-9: 1.95
and 3.19 ps).

.. image:: route-11.png
   :width: 700

.. image:: route-11-units.png
   :width: 700

.. image:: route-11-gcell-usage.png
   :width: 700
