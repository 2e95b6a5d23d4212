==========================================================================
route-12: rcal with the crossing hold exceptions, closing layout
==========================================================================

rcal laid out by ``make layout`` at 7 and 8 threads with the hold
exceptions on the indirect access words (block specification, "Crossing
hold exceptions"), in five trials from the same synthesized netlist. Each
trial changed one thing that the one before showed, and the last is the
layout of the release. Figures of trials D and E come from a sign-off run of
the layout, timing, power, IR, clock and goal checks; the others from the
flow's own reports at the ECO stage, which times on sign-off's extraction.
Paths through a memory, power and IR rest on the typical-only memory model
and are estimates.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Change against the one before
     - Result
   * - A
     - the two ``set_false_path -hold`` lines alone
     - global routing ended one vertical track over in one gcell south of
       the strip, at (268.5, 28.5) um; its setup repair had put in 769
       buffers against an estimate that read setup at SS 216 ps worse
       than before repair. Stopped there.
   * - B
     - setup repair at global routing by sizing alone
     - routed, 55,095 instances at the ECO stage, 954 hold buffers; the
       flow's worst setup end at SS was -5.6 ps, ``scan_en`` into an
       ingest clock gate's SE through 26 SLVT inverters, a path that
       sign-off times only in ``shift``
   * - C
     - ``scan_en``'s setup out of the flow's functional view; ports
       buffered where their buffer stands beyond the reach less 5 um
     - ``scan_en``'s tree 889 -> 567 buffers and logic -996 cells at
       placement; 54,434 instances at the ECO stage, 1,546 hold buffers: 389
       on the memory read paths at SS, where the memories led by 150.5 ps
       (67.5 ps at FF), and 408 on the access words in ``shift``
   * - D
     - the memories' lead at FF a setting, 62 ps on rcal
     - lead 58.9 ps at FF and 132.2 ps at SS, one read-path hold buffer;
       54,021 instances, 1,136 hold buffers; sign-off: 52,112 placed
       cells, but 4.25 mW in the clock network (1,189 tree buffers) and
       14.98 mW outside the memories, both over their goals
   * - E, route-12
     - global placement times ``scan_en``'s setup again
     - global placement byte for byte route-11's; 1,048 tree buffers,
       53,892 instances at the ECO stage, 1,024 hold buffers; sign-off
       below

Two tries between B and C were stopped early. A multicycle path of eight
periods for ``scan_en``'s setup with its hold moved back seven read -8.4 ns
of hold at placement, so the hold part did not restore the check; the
false path took its place. The first run with the false path stopped at
placement's port check: ``chest_data[6]``'s only buffer, a repair buffer,
stood 39.9 um from its pin and 40.4 um once legalised, against the 40 um
reach, which the 5 um allowance mends.

Clock tree
==========

The stage's log::

  Test clock multiplexer out of the network: 78 loads moved onto aclk
  Memories lead the registers by 60.4 ps fast and 119.1 ps slow, with 0 delay and 0 pad buffers
  Test clock multiplexer back in: it drives 1 loads of aclk's tree
  aclk aligned to clk with 10 buffers; the means differ by 2.2 ps
  Crossing hold at FF, clk to aclk less aclk to clk: 45.6 ps
    with alignment buffer aclk_align18175: 26.7 ps, aclk's mean 15.5 ps after clk's at SS, setup 245.8 ps

The balance buffer was refused by the 15 ps bound. The builder's ``clk``
tree has 726 leaf buffers on 16 to 18 levels (route-11: 744 on 14 to 16),
with the same 26,013 um of wire in its estimate.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - route-12
   * - placed cells (goal 52,300)
     - 53,428
     - 51,983
   * - setup at SS, ``func``; ``shift``
     - +47.6 ps; +4,975.7 ps
     - +35.4 ps; +3,681.4 ps
   * - hold at FF, both modes; at SS
     - +10.0 ps; +22.0 ps
     - +10.2 ps; +25.0 ps
   * - clock skew; port skew
     - 58.4; 35.3 ps
     - 38.4; 21.1 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 325.7 and 324.8 / 542.3 and 558.1 ps
     - 323.1 and 317.4 / 539.1 and 537.0 ps
   * - power; outside the memories; clock network (goals 100.9, 14.8,
       3.94 mW)
     - 100.28; 14.65; 3.90 mW
     - 100.34; 14.71; 4.00 mW
   * - IR drop, worst rail
     - 1.21%
     - 1.20%
   * - cell area; wire
     - 8,134.9 um2; 988,478 um
     - 8,002.6 um2; 984,088 um

``shift``'s worst setup end is now ``scan_en``, whose tree electrical repair
alone built: +3.68 ns against the 10 ns period and 4 ns budget.

Hold buffers by the class of their tightest path (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-11
     - route-12
   * - ``clk``-``aclk`` crossings (goal 500)
     - 785, all ``func``
     - 120, all ``func`` (94 ``aclk`` to ``clk``, 26 the other way)
   * - other functional, of them the access words in ``shift``
     - 60, 0
     - 386, 303
   * - other port paths
     - 432
     - 475
   * - scan shift links
     - 46
     - 43
   * - memory read paths
     - 0
     - 0
   * - total
     - 1,323
     - 1,024

The access words' hold buffers move from ``func`` to ``shift``: in a
capture cycle every flip-flop loads at one edge, so those paths keep a hold
check there, and the two trees' unshared derates need buffers that the
functional ones used to cover. The crossings left are the toggles, the taps
into gather and ``perf_solve`` into the read register.

Power by class, from sign-off's workload run (``make power-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - route-11, mW (cells)
     - route-12, mW (cells)
   * - clock network
     - 3.901 (1,322)
     - 4.000 (1,307)
   * - registers
     - 4.702 (9,789)
     - 4.717 (9,789)
   * - spare flip-flops
     - 0.103 (110)
     - 0.102 (110)
   * - logic
     - 3.640 (31,159)
     - 3.652 (31,294)
   * - hold buffers
     - 0.139 (1,323)
     - 0.144 (1,024)
   * - repair buffers
     - 2.162 (8,589)
     - 2.090 (7,323)
   * - memories, 40 mW allowance included
     - 85.632
     - 85.632

The tree buffers draw 3.319 mW against 3.225 mW with ten fewer of them:
nine more ``BUFx16f`` and two more levels. Why this placement gives the
builder a deeper tree with the same wire was not traced; the clock power
goal is missed by 0.06 mW and listed in ``signoff/pending``.

Own checks
==========

The spare check passes: 1,246 spares in 69 clusters, every kind within
15 um. The other own checks ran in the release run signoff-10 on the same
layout.

.. image:: route-12.png
   :width: 700

.. image:: route-12-units.png
   :width: 700

.. image:: route-12-gcell-usage.png
   :width: 700
