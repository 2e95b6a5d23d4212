=============================================================================
rcal2-route-7: rcal2 with the memories' lead bounded at SS, layout of release 2.2
=============================================================================

rcal2 laid out anew at 8 threads, from release 2.2's RTL (the register
file's ``IRQ_STATUS`` mend), to mend what rcal2-route-6 left: its spare
check failed, and 1,528 of its 2,902 hold buffers stood on memory read
paths at SS. Both trials were built in a separate work tree; figures of
trial B come from a sign-off run of its layout, timing, power, IR, clock
and goal checks (``--record``), the rest from the flow's own reports.
Paths through a memory, power and IR rest on the typical-only memory model
and are estimates. rcal is not laid out anew: its spare stage and clock
tree give route-13's results with the new flow (the spare stage's output
was compared byte for byte on route-13's placement, and the bound at SS
does not act where the lead there is 108.0 ps).

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Change against rcal2-route-6
     - Result
   * - A
     - the memories lead at FF by the common 62 ps (was 70 ps), with a
       bound of 132 ps at SS by further pads; the spare stage gives a
       cluster the ``aclk`` flip-flop where one lies within the full 15 um
       of its site, a flip-flop left over a memory also counting where a
       legalized copy of the placement puts it
     - lead 59.6 ps at FF and 116.5 ps at SS with no pad; global routing
       ended one M5 track over the adjusted capacity at (187.5, 33.1) um,
       the mouth of coefficient memory 0, so the flow refused detailed
       routing. Routed past that gate by hand to see the rest: 0
       violations, 1,320 hold buffers in all and none on the memory read
       paths, the spare check passed. Not a candidate.
   * - B, rcal2-route-7
     - global routing keeps the 20 memory clock leaves to M7
     - no overflow; sign-off below

Memory lead
===========

The memories' lead is set at FF, where it pays for the memory inputs'
hold. rcal2 kept release 2.1's 70 ps there (within 6 ps), which gave
65.3 ps at FF and 130.5 ps at SS on rcal2-route-5, but 70.3 and 146.1 ps on
rcal2-route-6, where the ECO stage then buffered 1,528 memory read paths at
SS. The common 62 ps, with the new bound at SS, gave::

  Memory tree on the port: lead 59.6 ps at the fast corner
  Memories lead the registers by 59.6 ps fast and 116.5 ps slow, with 0 delay and 0 pad buffers

No hold buffer stands on a memory path, read or write, at any corner
(``make hold-classes`` below), and the memory inputs' hold holds at FF.

Spares
======

rcal2-route-6's spare check failed at cluster c40: the ``aclk`` register
``u_regs.write_data[17]`` stood over bank 9's memory after global placement,
at (288.4, 51.4) um. The stage takes such a cell at the nearest edge of the
strip, (288.4, 31.6) um, 14.1 um from c40's site, beyond the 13 um that
the stage asked, and legalising put it 10.4 um from the cluster's centre,
within the check's 11 um. A legalized copy of the same placement puts it
at (288.8, 31.5) um, 13.6 um from the site. With the kind given within the
full 15 um, which alone covers this register, and the legalized position
counted as well, c31,
c40 and c61 gain the ``aclk`` flip-flop (24 clusters of 92, 21 before), and
rcal's clusters are unchanged::

  PASS: 1702 spares in 92 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF

Global routing
==============

Trial A's one track over sat in the mouth of the channel between
coefficient memories 0 and 1, where every vertical layer is full: at the
gcell edge on the memory row's south side, 6 nets crossed on M5 beside the
guide of memory 0's clock leaf, which the rule's width and spacing count as
four tracks, against 10 tracks left after the adjustment. The detailed
router drew that leaf on M7 all the same (x = 186.96 um, from 31.3 to
118.0 um), as it does every leaf. Trial B keeps the leaves to M7 in global
routing through the tools' hook, and both global routing passes ended
without overflow; detailed routing left 0 violations and the ECO stage
ended clean in three rounds::

  Memory clock leaves kept to M7 in routing: 20
  ECO round 3: 0 ends under their hold targets after routing, counted in each scene
  ECO round 3: 0 pins over a slew or capacitance limit after routing

Trial B's stages were run from the clock tree's checkpoint on. A later
``make`` in the same work tree rebuilt every stage from the floorplan with
the committed files and wrote the same final DEF (SHA-256 2414358a...).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-6
     - rcal2-route-7
   * - placed cells (goal 76,000)
     - 79,352
     - 78,565
   * - setup at SS, ``func``; ``shift``
     - +19.1 ps; +3,902.5 ps
     - +15.3 ps; +3,999.5 ps
   * - hold at FF, ``func`` and ``shift``; at SS
     - +10.3 and +10.3 ps; +11.1 ps
     - +11.1 and +10.9 ps; +27.3 ps
   * - clock skew; port skew
     - 49.4; 29.1 ps
     - 54.1; 31.6 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 348.0 and 342.8 / 581.0 and 576.5 ps
     - 313.9 and 312.3 / 515.7 and 518.8 ps
   * - power; outside the memories (goal 21.2 mW); clock network
     - 107.41; 21.76; 5.66 mW
     - 107.34; 21.69; 5.69 mW
   * - IR drop, worst rail
     - 0.72% (5.1 mV)
     - 0.72% (5.1 mV)
   * - cell area; wire
     - 12,169.0 um2; 1,284,909 um
     - 12,115.9 um2; 1,280,870 um

::

  FAIL  goals        ...
          fail placed_cells: 78565 (at most 76000) [open: ...]
          fail power_outside_memories_mw: 21.69 (at most 21.2) [open: ...]

(The bench figures of the goals have no value in a run without the bench
and are judged in the release run.) Every other check of the run passed:
placement, macros, grid, routing, power, IR, slack, constrained, exceptions,
electrical and clocks.

Hold buffers by the class of their tightest path (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-6
     - rcal2-route-7
   * - ``clk``-``aclk`` crossings (goal 500)
     - 134
     - 90, all ``func`` (75 ``aclk`` to ``clk``, 15 the other way)
   * - other functional
     - 663
     - 599
   * - other port paths
     - 441
     - 433
   * - scan shift links
     - 136
     - 265
   * - memory paths
     - 1,528, all read paths at SS
     - 0
   * - total
     - 2,902
     - 1,387

Power by class, from the sign-off run's workload (``make power-classes``),
mW with cells in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-6
     - rcal2-route-7
   * - clock network
     - 5.656 (2,293)
     - 5.692 (2,325)
   * - registers
     - 6.963 (14,389)
     - 6.934 (14,389)
   * - spare flip-flops
     - 0.156 (170)
     - 0.157 (173)
   * - logic
     - 5.756 (49,064)
     - 5.566 (47,878)
   * - hold buffers
     - 0.218 (2,902)
     - 0.142 (1,387)
   * - repair buffers
     - 3.012 (9,005)
     - 3.199 (10,884)
   * - memories, 40 mW allowance included
     - 85.645
     - 85.646

Both goals stay missed and listed in ``signoff/pending``: the hold buffers
are gone, but the placement's repair buffers grew by 1,879 while its logic
shrank by 1,186 cells, and the power outside the memories fell by 0.07 mW
only.

Own checks
==========

``make BLOCK=rcal2 spare-check hold-classes`` passed on this layout (above,
and 90 crossing hold buffers against the goal of 500). The release run
signoff-12 runs every own check on it.

.. image:: rcal2-route-7.png
   :width: 700

.. image:: rcal2-route-7-units.png
   :width: 700

.. image:: rcal2-route-7-gcell-usage.png
   :width: 700
