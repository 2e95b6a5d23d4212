======================================================
memhold-1: no hold buffers at the memory inputs
======================================================

The memories are clocked about 57 ps ahead of the flip-flops so that their
inputs need no hold buffers, and post-CTS repair leaves them alone. Route-3
still carried 827 buffers on flop-to-memory paths, all put in at global
routing. This run finds why, tries three cures, and takes the one kept
through detailed routing and the ECO stage. Every layout here starts from
route-3's checkpoint after post-CTS repair (``10_post_cts``), with the same
netlist and four threads, and the first rebuild of the unchanged flow gave
route-3's global routing figures to the last digit. Slacks are the flow's
unless marked as sign-off's, and paths through a memory are estimates,
because the memory's Liberty is typical only.

Cause
=====

The estimate on global routes takes every wire at its layer's default width.
The global routes also run the memory clock leaves up the channels on M3,
since the clock layers (M4 to M7) bind the trunks but not the leaf nets,
while the detailed router draws the leaves on M7 at the rule's 160 nm. For
bank 0's leaf, with the memories' lead at the fast corner (the registers'
mean clock arrival minus the memories'):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Bank 0's leaf
     - Lead
     - Worst memory clock slew
   * - placement estimate, behind the tree
     - 15.1 fF of wire
     - 52.6 ps
     - 50.3 ps
   * - global route estimate (86.7 um of M3)
     - 3,280 ohm, 9.8 fF
     - 0.7 ps
     - 183.5 ps
   * - extraction of route-3's routed layout
     - 349 ohm, 13.0 fF
     - 57.0 ps
     - 42.1 ps

With the lead gone the memory inputs missed hold by up to 38.6 ps on the
estimate (132 ends), and the router's setup repair, which also mends large
hold misses, buffered them in four passes. The 20 memory clock pins also
stood among the stage's 31 slew violations.

Three attempts
==============

A. The leaves get their drawn parasitics. After each estimate the stage
writes a small SPEF of the nets on the memory clock rule and reads it back.
Each leaf gets M7's resistance per square over the rule's 160 nm for its
pin-to-pin length, the via stacks from each pin's layer up to M7, and M7's
capacitance per length at its default width, as a pi network. The repairs
leave these nets alone, so the values stand until the next estimate::

    Memory clock leaves: 20, from build/flow/11_memory_clock_leaves.spef on M7 at 0.160 um

B. The memory inputs are taken out of the hold check for the setup repair
alone (``set_false_path -hold`` to the 2,760 memory input pins in ``func``
and ``shift``, removed with ``unset_path_exceptions`` behind it). The same
exception in ``func`` alone changed nothing (848 buffers), because the
``shift`` scene still saw every miss, so an exception for this has to name
both modes.

C. No setup repair at global routing, leaving setup to the ECO stage on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage 11 (global routing)
     - route-3
     - A
     - B
     - C
   * - hold buffers added at memory inputs
     - 827
     - 0
     - 0
     - 0
   * - hold buffers added in all
     - 848
     - 0
     - 14
     - 0
   * - setup WNS / TNS at SS (ps)
     - +32.6 / 0
     - +15.8 / 0
     - +42.1 / 0
     - +10.9 / 0
   * - hold WNS / TNS at FF on the stage's estimate (ps)
     - -12.9 / -66.9
     - -1.1 / -1.1
     - -42.6 / -2,860
     - -41.8 / -2,622
   * - slew violations on the estimate
     - 31
     - 8
     - 29
     - 30
   * - overflow
     - 0
     - 0
     - 0
     - 0

All three remove the memory buffers, so the choice rests on what else they
do. We keep A. It cures the estimate rather than the repair, so every step
and report of the stage sees the memory clocks as they will be drawn: the
limits repair found nothing to do (81 resizes and 76 buffers before), the
setup repair changed 6 cells instead of sizing 3,958, and the stage's hold
report no longer shows 2,600 ps of misses that extraction does not have. It
needs no timing exception, and it reads the leaves' lengths, layer and width
from the layout and the rule, so it holds for any placement and for the
clock-gated RTL. B and C leave those false misses in the stage's reports and
in any later repair there, and C meets setup at global routing only after
the second route (-13.2 ps before it). A's lower setup slack at global
routing follows the lighter setup repair, which stops once the ends meet,
and after detailed routing it reads +35.8 ps against route-3's +42.5 ps.

The leaves' values against the flow's extraction of memhold-1:

.. list-table::
   :header-rows: 1

   * - 20 leaves
     - Resistance
     - Wire capacitance
   * - global route estimate, before
     - 3,278 to 3,380 ohm
     - 9.8 to 12.7 fF
   * - given by the stage (A)
     - 333 to 339 ohm
     - 12.8 to 13.1 fF
   * - extraction after detailed routing
     - 339 to 388 ohm
     - 12.9 to 18.0 fF

The lead on the stage's estimate is 58.5 ps, and the worst memory clock slew
38.3 ps.

Also tried
==========

These were run on the stage's first estimate with the limits repair and the
setup repair alone, and changed nothing that counts:

- the setup repair restricted to changes on failing paths, without its
  finishing pass, without cell moves, with no hold iterations, with a hold
  margin of -50 ps, and without the crosstalk setting: 848 to 860 hold
  buffers each (the router's options are listed in the tool notes);
- ``set_dont_touch`` on the 1,736 nets into the memory inputs: 838, because
  the buffers went further up the same paths.

Routed layout with A
====================

``make`` took A through detailed routing, the ECO stage and the final
layout. ``make hold-classes`` at the end::

    hold buffers                                count   area um2   new here      new um2
    scan shift link (QN or scan_in to SI)         167      12.38        140        10.38
    clk-aclk crossing                            1558     129.32          3         0.22
    flop to memory input                            0       0.00          0         0.00
    memory output to flop                           0       0.00          0         0.00
    other port path                               519      42.62          1         0.07
    other functional                               33       2.76         25         2.17
    total                                        2277     187.08        169        12.84

The ECO stage added about as many hold buffers as in route-3 (169 against
172), more of them on scan links (140 against 88) and fewer on crossings (3
against 57). Sign-off's slack check, with the configuration's ``[files]`` pointed
at this layout::

    PASS  slack        42 of 42 items passed, 283 s
    figures: period_ns=1.25 setup_slack_ns=0.046813 hold_slack_ns=0.012544

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - memhold-1
   * - hold buffers at the memory inputs
     - 827
     - 0
   * - hold buffers, and their area
     - 3,128, 254.6 um2
     - 2,277, 187.1 um2
   * - instances without fill, taps included
     - 61,803
     - 60,884
   * - cell area without fill, taps included
     - 8,790 um2
     - 8,684 um2
   * - setup WNS at SS after detailed routing / after the ECO
     - +42.5 / +42.5 ps
     - +35.8 / +35.7 ps
   * - hold WNS at FF after detailed routing / after the ECO
     - +4.0 / +17.1 ps
     - +3.3 / +17.0 ps
   * - hold buffers added by the ECO stage
     - 172
     - 169
   * - router violations, detailed routing and ECO
     - 0, 0
     - 0, 0
   * - SLVT share, all but fill and decap
     - 6.45%
     - 6.29%
   * - sign-off setup at SS
     - +53.6 ps
     - +46.8 ps
   * - sign-off hold at FF, worst mode
     - +10.1 ps (``shift``)
     - +12.5 ps (``shift``), +13.3 ps in ``func``
   * - sign-off hold at FF, worst memory input
     - +29.7 ps
     - +15.8 ps (``addr_in[1]`` of bank 13)

Sign-off's extraction still reads the leaves at M7's default width (1,225
ohm for bank 0 on route-2), so the memory inputs keep less margin there than
in the flow, and still more than the 8 ps that every end keeps.

Not checked
===========

- Only sign-off's slack check was run. Structure, equivalence, DRC, LVS,
  IR drop, power and the hand-off views were not, nor ``make clock-slew``.
- Attempts B and C were not taken past global routing.
- ``make hold-classes`` reads the global routing checkpoint with placement
  estimates, as before, so its classes there rest on those.
