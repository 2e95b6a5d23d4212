============================================================================
rcal2-route-6: rcal2 with the IRQ_STATUS mend, closing layout of release 2.2
============================================================================

rcal2 laid out anew by ``make BLOCK=rcal2 layout`` at 8 threads from the
RTL with the register file's mend. Each trial changed what the one before
showed. Figures of trials C and D come from sign-off runs of the layout,
timing, power, IR, clock and goal checks, the others from the flow's own
reports; figures through a memory are estimates. Trial D was built in a
separate work tree with the flow that release 2.2 commits, and the release
run signoff-11 rebuilds it from a clean clone.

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
     - the ECO stage stopped after its fourth round with one pin over a
       slew limit: routing drew ``net19845``, 22 um between two ``BUFx2``
       (``load_slew21001`` to ``load_slew21504``), with 27.9 fF of wire,
       and the load read 325.4 ps at SS against 320 ps. Rounds 3 and 4
       reported the pin and resized nothing, because every placed cell is
       locked during a round and the repair sizes no locked cell.
   * - B
     - the drivers of nets over a slew or load limit stay unlocked in each
       ECO round
     - the ECO stage ended clean in three rounds, but sign-off's slack
       check failed: setup at SS -8.3 ps from ``meas_valid`` to
       ``u_ingest.ready``, 2 of 31,816 ends, a path the flow read at
       +11.3 ps
   * - C
     - the ECO stage also sets each late port budget against the register
       nearest the mean arrival at SS, 3 ps in hand
     - 66 buffers in front of port ends in the first round, clean after
       two rounds; sign-off's slack check passed with +31.9 ps, but 81,983
       placed cells and 22.05 mW outside the memories, both goals missed
       by more than on rcal2-route-5
   * - D, rcal2-route-6
     - the placer's inverter pairs taken out at detailed placement, as on
       rcal (run route-13), with the electrical repair behind it
     - 79,352 placed cells, 21.76 mW outside the memories; sign-off below

Two tries after D were not kept. The first bounded the memories' lead at SS
by pad buffers in front of the memory tree: one pad would have taken the
lead at FF below the setting's tolerance (64 ps), so the stage added none,
and the try was stopped there. The second chose the spare
clusters' kinds on a legalised copy of the placement, for the spare check
below; with it the ECO stage left 315 routing violations after four
rounds, all within 20 um of the south edge between x = 240 and 360 um, and routing the 5,648 nets near
them anew did not converge (674 violations in the next round), so the try
was stopped.

Port budgets
============

Sign-off counts a port's budget from the register nearest the mean clock
arrival at SS on its own extraction. The constraints pick their register
when they are read, on the flow's estimate and for every corner at once.
On trial B the two registers stood 19.8 ps apart in late arrival at SS::

  flow:     clock network delay (propagated)   542.9   input external delay 500.0   slack  +11.3
  sign-off: u_apply.g_buffer[4].value[43]/CLK  562.7   input external delay 500.0   slack   -8.3

With the second budgets of trial C the flow read that path at -10.1 ps
before repair, which covers sign-off's reference and the 3 ps in hand.

Placement
=========

Trial A's placement held 80,649 instances against 76,907 on release 2.1's
(rebuilt from a29f78e to stage 8). Setup repair's step that takes buffers
out and puts some back had taken out 5,674 and put in 1,832 on release
2.1's placement; on trial A's it was taken back, after the first sizing
step alone had met timing. rcal2 keeps the placer's buffers (run
rcal2-place-3), but the inverter pairs are another matter: trial D took
1,299 pairs out, electrical repair put in 782 buffers, setup repair's
buffer step then ran (it took out 4,133 buffers and put in 1,397), and the
placement held 76,603 instances.

The ECO stage then put 1,629 hold buffers in on its first round, and 1,528
of the layout's 2,902 hold buffers serve memory read paths at SS. The memories led the
registers by 70.3 ps at FF, within the setting's 70 +/- 6 ps, but by
146.1 ps at SS (130.5 ps on rcal2-route-5, with no hold buffer on those
paths)::

  Memories lead the registers by 70.3 ps fast and 146.1 ps slow, with 0 delay and 1 pad buffers

Clock tree
==========

::

  Test clock multiplexer out of the network: 91 loads moved onto aclk
  aclk aligned to clk with 8 buffers; the means differ by 6.6 ps
  Crossing hold at FF, clk to aclk less aclk to clk: 74.2 ps
    with alignment buffer aclk_align21000: 55.4 ps, aclk's mean 11.0 ps after clk's at SS, setup 253.5 ps
    with alignment buffer aclk_align21001: 36.6 ps, aclk's mean 28.6 ps after clk's at SS, setup 235.9 ps

The second balance buffer was refused by the 15 ps bound.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-5
     - rcal2-route-6
   * - placed cells (goal 76,000)
     - 77,907
     - 79,352
   * - setup at SS, ``func``; ``shift``
     - +17.0 ps; +3,866.4 ps
     - +19.1 ps; +3,902.5 ps
   * - hold at FF, ``func`` and ``shift``; at SS
     - +12.1 and +11.7 ps; +20.8 ps
     - +10.3 and +10.3 ps; +11.1 ps
   * - clock skew; port skew
     - 53.1; 33.1 ps
     - 49.4; 29.1 ps
   * - clock arrival at the registers, ``clk`` and ``aclk``, FF / SS
     - 311.8 and 314.9 / 514.1 and 527.8 ps
     - 348.0 and 342.8 / 581.0 and 576.5 ps
   * - power; outside the memories (goal 21.2 mW); clock network
     - 107.29; 21.65; 5.70 mW
     - 107.41; 21.76; 5.66 mW
   * - IR drop, worst rail
     - 0.73%
     - 0.72% (5.1 mV)
   * - cell area; wire
     - 11,990.1 um2; 1,303,532 um
     - 12,169.0 um2; 1,284,909 um

::

  FAIL  goals        ...
          fail placed_cells: 79352 (at most 76000) [open: ...]
          fail power_outside_memories_mw: 21.761 (at most 21.2) [open: ...]

Hold buffers by the class of their tightest path (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-5
     - rcal2-route-6
   * - ``clk``-``aclk`` crossings (goal 500)
     - 87
     - 134, all ``func`` (115 ``aclk`` to ``clk``, 19 the other way)
   * - other functional, of them the access words in ``shift``
     - 595, 295
     - 663, 423
   * - other port paths
     - 300
     - 441
   * - scan shift links
     - 207
     - 136
   * - memory read paths
     - 0
     - 1,528, all at SS
   * - total
     - 1,189
     - 2,902

Power by class, from sign-off's workload run (``make power-classes``), mW
with cells in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - rcal2-route-5
     - rcal2-route-6
   * - clock network
     - 5.699 (2,325)
     - 5.656 (2,293)
   * - registers
     - 6.884 (14,388)
     - 6.963 (14,389)
   * - spare flip-flops
     - 0.149 (162)
     - 0.156 (170)
   * - logic
     - 5.629 (47,851)
     - 5.756 (49,064)
   * - hold buffers
     - 0.122 (1,189)
     - 0.218 (2,902)
   * - repair buffers
     - 3.162 (10,498)
     - 3.012 (9,005)
   * - memories, 40 mW allowance included
     - 85.647
     - 85.645

Both goals stay missed and listed in ``signoff/pending``; the memory read
paths' hold buffers are most of the cells over rcal2-route-5.

Own checks
==========

The spare check fails, as it did on rcal2-route-4::

  FAIL: spare kinds missing from their clusters: 1, first c40 dff_aclk (0 of 1)

The spare stage gives a cluster the ``aclk`` flip-flop kind where an
``aclk`` flip-flop lies within the reach of its site after global
placement. ``u_regs.write_data[17]`` stood at (288.4, 51.4) um there, over
the memories' halo, and legalising put it at (290.8, 30.4) um, 10.4 um from
the centre of cluster c40, which holds none. Choosing the kinds on a
legalised copy mended the rule but not the layout (above); the item stands
in ``signoff/pending``. ``make BLOCK=rcal2 handoff``: every view read back,
the models within 1.02 ps optimistic and 1.32 ps pessimistic of flat
timing. The release run signoff-11 runs every own check on this layout.

.. image:: rcal2-route-6.png
   :width: 700

.. image:: rcal2-route-6-units.png
   :width: 700

.. image:: rcal2-route-6-gcell-usage.png
   :width: 700
