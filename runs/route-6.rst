======================================================================
route-6: release 1.3's first layout with spare cells, pins placed anew
======================================================================

Route-6 was the first signed-off layout of release 1.3; run route-7
replaced it. Its south and east signal pins were placed anew by the pin
placer, so only 62 of the 316 signal pins stood where release 1.2 has them,
which the SoC would have had to route to again. Route-7 holds every pin to
release 1.2's table and is otherwise built as route-6.

Route-6 takes the RTL with the held start
folded in (the function of release 1.2) from synthesis through
``make layout`` in the frozen outline, with 1,288 spare cells in 71 clusters
made by the flow's spare stage (block specification, "Spare cells"). The
full sign-off passed on it and recorded ``runs/signoff.csv``
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 19 minutes for the
sign-off command after the own checks)::

    SIGNOFF PASS rcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran first in the same target and passed::

    PASS: 47.95% is at most 52% in the frozen outline
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report, 119 unused spare flops outside them
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (4.2 s)
    PASS: 265 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1288 spares in 71 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    PASS: every instance is on the approved list, SLVT 4.46% of 55969 (at most 32%)

``make handoff`` then wrote and read back the views, with the spare map in
``views/spares.txt``; every model lies within 2.1 ps optimistic and 3.5 ps
pessimistic of flat timing over the 580 port paths of each corner.

Slacks are sign-off's unless marked as the flow's. Paths through a memory,
power and IR drop rest on the typical-only SRAM model and the memories'
stated 2 mW, so they are estimates.

.. image:: route-6-units.png

.. image:: route-6.png

Release 1.2 against release 1.3
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eco-1)
     - Release 1.3 (route-6)
   * - standard cells from synthesis
     - 42,530
     - 42,530
   * - placed instances (sign-off), taps left out
     - 51,859
     - 54,086
   * - flip-flops and latches
     - 9,788
     - 9,788
   * - logic
     - 31,686
     - 31,080
   * - setup repair and port buffers
     - 6,714
     - 8,172
   * - clock-tree buffers and clock gates
     - 1,316
     - 1,374
   * - hold buffers: scan links, ``clk``-``aclk`` crossings, memory inputs,
       other ports, other functional
     - 2,355: 157, 1,698, 0, 342, 158
     - 2,384: 212, 1,707, 0, 320, 145
   * - spare cells (tie cells included)
     - none
     - 1,288 in 71 clusters
   * - cell area, taps left out
     - 7,959.3 um2
     - 8,208.8 um2
   * - utilization entering placement
     - 47.02% (release 1.1's netlist)
     - 47.95% with the spares, 46.98% without
   * - setup at SS, ``func``
     - +27.87 ps (flow +18.4 ps)
     - +43.65 ps (flow +23.7 ps)
   * - hold at FF, both modes
     - +9.86 ps
     - +13.24 ps (flow +17.1 ps)
   * - clock skew, port skew
     - 39.9 ps, 21.7 ps
     - 33.2 ps, 19.2 ps
   * - mean clock arrival at the registers, SS / TT / FF, ``clk``
     - 506 / 377 / 304 ps
     - 486 / 366 / 298 ps
   * - memories' lead on the registers at FF, flow's clock report
     - 54.9 ps (at the tree)
     - 66.0 ps (final layout)
   * - worst clock slew, SS / TT / FF (``make clock-slew``)
     - 47.1 / 37.2 / 33.8 ps
     - 47.7 / 39.4 / 36.4 ps
   * - workload power, estimate
     - 99.95 mW
     - 100.45 mW
   * - of it outside the memories
     - 14.32 mW
     - 14.82 mW
   * - of it in the clock network
     - 3.71 mW
     - 4.02 mW
   * - static IR drop, estimate
     - 1.27%
     - 0.98%
   * - wire length, vias
     - 945,643 um, 694,033 (route-5)
     - 975,254 um, 718,520
   * - global routing overflow, router violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 4.67%
     - 4.46%

The spares cost 144.6 um2 and 0.97 points of utilization at placement.
Placed instances rise by 2,227: 1,288 spares, 58 clock-tree cells, 29 hold
buffers and 852 more cells of logic and setup repair. Of the latter we did
not separate what the spares' sites cost the placement from what the lower
slew target of the tree costs (below); wire length rose by 3.1%. The clock
network draws 0.31 mW more: the spares' 119 flip-flops sit on ungated
leaves (sign-off's table gives them 0.11 mW in the workload of layout A) and
the tree holds 21 more buffers inside it. The hold buffers keep release
1.1's classes; the crossing class is unchanged in cause (run hold-1).

Spare cells
===========

``make spare-check`` on the final DEF (``build/checks/spares/final.txt``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Spares
   * - ``inv``
     - ``INVx1``
     - 142
   * - ``and2``
     - ``AND2x2``
     - 104
   * - ``dff_clk``
     - ``SDFHx1`` on ``clk``
     - 104
   * - ``buf``, ``nand2``, ``nor2``, ``or2``, ``ao22``, ``oai22``, ``oa21``,
       ``ao21``, ``and4``, ``xor2``
     - ``BUFx2`` and the rest, one a cluster
     - 71 each
   * - ``dff_aclk``
     - ``SDFHx1`` on ``aclk``
     - 15
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 142, 71

The 1,288 instances are 2.38% of the 54,086 placed, taps left out, and
1,075 of them are spares proper (1.99%). Every cell of the design lies
within 14.34 um of a spare of each kind (the rule is 15 um), every ``aclk``
flip-flop within 13.34 um of a ``dff_aclk``, and the heaviest tie net carries
15.48 fF (``spare_c52_tielo_1_net``, 21 pins and 7.5 um of wire, limit
23 fF). The 119 spare flip-flops hang on 38 leaves of the built tree, none
behind a clock gate, and none is in a scan chain.

What it took
============

Each layout below went from synthesis of the folded RTL to the final GDS
in about 3 minutes on 8 threads, and a second build of the same netlist
gave a byte-identical final DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Outcome
   * - A
     - spare stage, 71 clusters, three ``TIELOx1`` of 13 pins a cluster, the
       tree built to the 60 ps clock slew limit as in release 1.1
     - sign-off 27 passed, failing only ``record`` against release 1.1's
       row; setup +43.9 ps, hold +10.4 ps, 100.12 mW. The clock slew check
       read 56.6 ps at SS at a buffer behind the clock gate of
       ``u_apply.g_buffer[5]``: the tree builder had moved that gate to
       x = 81 um between its two groups of registers, where it drove 71 um
       of wire to two buffers (51.9 ps on the builder's estimate)
   * - B
     - one ``TIEHIx1`` and two ``TIELOx1`` of 21 pins a cluster; the tree
       built to 10 ps under each clock's limit, the registers' aim kept at
       46.2 ps
     - clock slew 49.0 ps at SS; sign-off setup +30.9 ps, hold +2.0 ps at FF
       on ``u_bank.g_bank[9].address[0]`` into its memory, below the 8 ps
       goal. The register sits on a leaf at 261.8 ps and the memory's clock
       pin reads 269.1 ps, while the flow led the memories by 59.4 ps on the
       mean. ``make timing-correlation`` against that sign-off run found the
       flow 15.6 to 22.5 ps optimistic at every memory hold end at FF, from
       sign-off's extraction of the memory clock leaves
   * - B2
     - B with a 14 ps hold uncertainty at the memories' clock pins in the ECO
       stage only, to repair them to sign-off's view
     - 288 hold buffers on 280 memory inputs; dropped without a sign-off
       run, because the specification keeps every memory input free of
       repair buffers ("Memory hold")
   * - C
     - B with the memories' lead raised from 60 to 70 ps
     - lead 67.9 ps at the tree, three delay buffers at the register root;
       sign-off setup +43.65 ps, hold +13.24 ps, every check and goal passed
       (this run)

Not run here: the ECO stage of a metal-only change, which needs a change to
make. The spare check's distance rule counts every standard cell of the
final layout, so the tree, repair and hold buffers made after the spare
stage are in it.
