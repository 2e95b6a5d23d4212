==========================================================================
rcal2-route-5: rcal2 with the crossing hold exceptions, closing layout
==========================================================================

rcal2 laid out by ``make BLOCK=rcal2 layout`` at 8 threads with the hold
exceptions on the indirect access words (block specification, "Crossing
hold exceptions") and the flow changes of run route-12: ``scan_en``'s setup
out of the flow's functional view, setup repair at global routing by sizing
alone, the memories' lead as a setting (rcal2 keeps 70 ps) and the port
buffers' 5 um allowance, which changed no port of rcal2. rcal2 keeps the
placement's buffers (run rcal2-place-3). Figures come from a sign-off run of
the layout, timing, power, IR, clock and goal checks
(``build/rcal2/so-rec``); figures through a memory are estimates.

The first build stopped in the ECO stage: its second round left no pin
over a slew or capacitance limit and one end under its hold target, its
third round repaired that end and its routing left two pins over a slew
limit, and the stage allows three rounds. With a fourth allowed, that round
left none, and the layout is this one. A trial that timed ``scan_en``'s
setup at global placement, as rcal's does from route-12 on, ended the ECO
stage with 81,112 instances and 1,403 hold buffers against 80,301 and 1,189
here, with a clock tree of the same size (1,974 buffers against 1,984), so
rcal2 leaves it out there too.

Clock tree
==========

::

  Test clock multiplexer out of the network: 87 loads moved onto aclk
  Memories lead the registers by 65.3 ps fast and 130.5 ps slow, with 1 delay and 0 pad buffers
  aclk aligned to clk with 4 buffers; the means differ by 5.8 ps
  Crossing hold at FF, clk to aclk less aclk to clk: 108.6 ps
    with alignment buffer aclk_align19586: 90.0 ps, aclk's mean 11.6 ps after clk's at SS, setup 107.4 ps
    with alignment buffer aclk_align19587: 71.0 ps, aclk's mean 29.3 ps after clk's at SS, setup 89.7 ps

One balance buffer was kept; the second would have put ``aclk``'s mean
29.3 ps after ``clk``'s at SS, past the 15 ps bound. ``scan_en``'s tree has
839 buffers (rcal2-route-4: 826), since the placement's buffers stay.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-4
     - rcal2-route-5
   * - placed cells (goal 76,000)
     - 79,801
     - 77,907
   * - setup at SS, ``func``; ``shift``
     - +35.4 ps; +5,018.5 ps
     - +17.0 ps; +3,866.4 ps
   * - hold at FF, ``func`` and ``shift``; at SS
     - +10.2 and +10.2 ps; +25.5 ps
     - +12.1 and +11.7 ps; +20.8 ps
   * - clock skew; port skew
     - 54.3; 34.3 ps
     - 53.1; 33.1 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 328.8 and 323.3 / 541.8 and 540.4 ps
     - 311.8 and 314.9 / 514.1 and 527.8 ps
   * - power; outside the memories (goal 21.2 mW); clock network
     - 107.36; 21.72; 5.62 mW
     - 107.29; 21.65; 5.70 mW
   * - IR drop, worst rail
     - 0.83%
     - 0.73%
   * - cell area; wire
     - 12,189.8 um2; 1,309,900 um
     - 11,990.1 um2; 1,303,532 um

Setup at SS is 18 ps lower: global routing no longer buffers against its
estimate (768 buffers on rcal2-route-4), and on sign-off's extraction the
ECO stage found no setup end short, so it had nothing to repair there.

Hold buffers by the class of their tightest path (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-4
     - rcal2-route-5
   * - ``clk``-``aclk`` crossings (goal 500)
     - 850, all ``func``
     - 87, all ``func`` (76 ``aclk`` to ``clk``, 11 the other way)
   * - other functional, of them the access words in ``shift``
     - 358, 0
     - 595, 295
   * - other port paths
     - 337
     - 300
   * - scan shift links
     - 273
     - 207
   * - memory read paths
     - 0
     - 0
   * - total
     - 1,818
     - 1,189

Power by class, from sign-off's workload run (``make power-classes``), mW
with cells in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-4
     - rcal2-route-5
   * - clock network
     - 5.616 (2,336)
     - 5.699 (2,325)
   * - registers
     - 6.855 (14,388)
     - 6.884 (14,388)
   * - spare flip-flops
     - 0.153 (169)
     - 0.149 (162)
   * - logic
     - 5.534 (47,954)
     - 5.629 (47,851)
   * - hold buffers
     - 0.137 (1,818)
     - 0.122 (1,189)
   * - repair buffers
     - 3.422 (11,626)
     - 3.162 (10,498)
   * - memories, 40 mW allowance included
     - 85.647
     - 85.647

The cells fell by 1,894 and the repair buffers' power by 0.26 mW, but the
clock network and the logic drew 0.18 mW more, so the power outside the
memories fell by 0.07 mW only. Both goals stay missed and listed in
``signoff/pending``.

Own checks
==========

The spare check, which failed on rcal2-route-4, passes: 1,656 spares in 90
clusters, every kind within 15 um. The other own checks ran in the release
run signoff-10 on the same layout.

.. image:: rcal2-route-5.png
   :width: 700

.. image:: rcal2-route-5-units.png
   :width: 700

.. image:: rcal2-route-5-gcell-usage.png
   :width: 700
