==========================================================================
rcal2-route-4: rcal2's closing layout of release 2.1
==========================================================================

rcal2 laid out by ``make BLOCK=rcal2 layout`` with release 2.1's flow (the
scan clock multiplexer and the crossing balance, the north inputs' port
buffers in the strip above the memory row, the builder's own clock leaves,
and ECO rounds that aim 1 ps higher each time). rcal2 keeps the placement's
buffers (run rcal2-place-3). Figures come from a sign-off run of the
layout, timing, power, IR, clock and goal checks with ``--record``
(``build/rcal2/so-rec``) and from the project's own checks; figures through
a memory are estimates.

The first build of this flow, in a folder of its own at 7 threads, stopped
in the ECO stage: each of its three rounds of hold repair and routing left
2 to 10 ends between 8.4 and 8.9 ps against the 9 ps target, because
routing beside a repaired end moved its neighbours. With the later rounds
aiming 1 ps higher the third round left none, and the closing build gave
the same final DEF, byte for byte.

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

::

  Memories lead the registers by 65.8 ps fast and 117.1 ps slow, with 0 delay and 1 pad buffers
  aclk aligned to clk with 8 buffers; the means differ by -0.5 ps
  Crossing hold at FF, clk to aclk less aclk to clk: 14.7 ps
    with alignment buffer aclk_align19820: -4.9 ps, aclk's mean 18.9 ps after clk's at SS, setup 208.9 ps

The one balance buffer would have put ``aclk``'s mean 18.9 ps after
``clk``'s at SS, over the 15 ps bound, so it was taken out again and the
crossings stay aligned on the means; before hold repair the ``aclk``-to-
``clk`` direction was the tighter, with 180 ends under 10 ps down to
-38.3 ps against 130 down to -20.5 ps the other way. The ``aclk`` port's
net now runs 37 um from the pin to the multiplexer beside the ``clk``
pin, and its slew reads 49.1 ps at SS (limit 60 ps). The builder took 1,094
``BUFx8``, 195 ``BUFx12f`` and 40 ``BUFx16f`` leaves (rcal2-route-3: 1,031,
237 and 34).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-3 (release 2.0)
     - rcal2-route-4
   * - placed cells (goal 76,000)
     - 79,901
     - 79,801
   * - setup at SS, ``func``; ``shift``
     - +32.8 ps; +4,975.8 ps
     - +35.4 ps; +5,018.5 ps
   * - hold at FF, both modes; at SS
     - +9.2 ps; +11.7 ps
     - +10.2 ps; +25.5 ps
   * - clock skew; port skew
     - 44.5; 23.1 ps
     - 54.3; 34.3 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 316.5 and 317.2 / 520.1 and 519.2 ps
     - 328.8 and 323.3 / 541.8 and 540.4 ps
   * - power; outside the memories (goal 21.2 mW); clock network
     - 107.37; 21.72; 5.65 mW
     - 107.37; 21.72; 5.62 mW
   * - IR drop, worst rail
     - 0.83%
     - 0.83%
   * - cell area; wire
     - 12,229.9 um2; 1,308,511 um
     - 12,189.8 um2; 1,309,900 um

Hold buffers by the class of their tightest path:

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-3
     - rcal2-route-4
   * - ``clk``-``aclk`` crossings (goal 500)
     - 1,591, all ``shift``
     - 850, all ``func`` (581 ``aclk`` to ``clk``, 269 the other way)
   * - scan shift links
     - 143
     - 273
   * - other port paths
     - 274
     - 337
   * - other functional
     - 240
     - 358
   * - memory read paths
     - 1
     - 0
   * - total
     - 2,249
     - 1,818

Power by class, from sign-off's workload run (``make power-classes``), mW
with cells in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-3
     - rcal2-route-4
   * - clock network
     - 5.650 (2,295)
     - 5.616 (2,336)
   * - registers
     - 6.870 (14,388)
     - 6.855 (14,388)
   * - spare flip-flops
     - 0.149 (165)
     - 0.153 (169)
   * - logic
     - 5.578 (48,017)
     - 5.534 (47,954)
   * - hold buffers
     - 0.098 (2,249)
     - 0.137 (1,818)
   * - repair buffers
     - 3.373 (11,295)
     - 3.422 (11,626)
   * - memories, 40 mW allowance included
     - 85.646
     - 85.647

The crossings lost 741 buffers, but the other hold classes gained 310 and
the repair buffers 331, so the placed cells fell by 100 only, and the power
outside the memories stayed at 21.72 mW. Both goals are missed and listed
in ``signoff/pending``.

Worst paths
===========

.. list-table::
   :header-rows: 1

   * - End
     - Slack
     - Path
     - Limit
   * - setup at SS, ``func``, 1
     - +31.1 ps (sign-off +35.4)
     - ``u_regs.cfg_n_m1[1]`` (``aclk``) to ``u_ingest.fill[1]``, 17
       cells, 197 um
     - a crossing into ``clk`` with one ``clk`` period; ``aclk`` arrives
       late by the alignment, and the launching ``SDFHx1`` takes 168 ps
   * - setup at SS, ``func``, 2 and 3
     - +34.9, +41.4 ps
     - lane 0's reciprocal unit ``divisor_q[2]`` to ``remainder_q[15]``
       and the smoother's product to its accumulator, 37 cells each
     - logic depth; the launching register drives 12 loads
   * - setup at SS, ``shift``, 1 to 3
     - +4,989.4 to +5,026.9 ps
     - lane 1's slot words to ``scan_out[0]`` to ``[2]``, about 500 um
     - the 4.0 ns budget; far from binding
   * - hold at FF, both modes, 1 to 3
     - +10.2 to +10.4 ps
     - slot 6 words of lane 0's slices 4 and 5 to their ``word_q``, 2
       cells, under 10 um
     - the slot register's 39 ps; the ECO's 9 ps target holds them

Own checks
==========

Utilization, the scan trace and shift simulation (16 chains, 14,384
flip-flops), the four-state reset check, the clock gate proof (293 gates),
the register census and clock slew (worst 49.3 ps at SS, at the
multiplexer's ``aclk`` input) pass. The spare check fails on one
flip-flop: ``u_regs.read_word[0]`` stands 28.1 um from the nearest
``dff_aclk`` spare, since detailed placement moved it after the spares were
placed (the placement's reach report gives the same 28.13 um); it is listed
in ``signoff/pending``. The hand-off views' models read within 0.24 ps
optimistic and 1.47 ps pessimistic of flat timing, where rcal2-route-3's
read 3.96 ps optimistic at ``cal_ready``.

.. image:: rcal2-route-4.png
   :width: 700

.. image:: rcal2-route-4-units.png
   :width: 700

.. image:: rcal2-route-4-gcell-usage.png
   :width: 700
