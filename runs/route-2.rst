========================================================
route-2: zero overflow, port buffers and a full sign-off
========================================================

The RTL at commit 707f797 was synthesized (48,515 cells, 9,787 registers)
and taken by ``make layout`` from the floorplan to the GDS with no manual
step, then judged by the whole sign-off. The netlist is byte for byte the
one that commit 74e6142 gives, because the later commit only adds a flag
that the assertions read, which synthesis drops. Slacks are from the flow's
own extraction at SS and FF with the 5% derates, and every path through a
memory is an estimate, because the memory's Liberty is typical only.

Four layouts were made in this run. Each was built by ``make layout`` in a
folder of its own and then moved to ``build/flow``, where the sign-off
configuration reads it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Netlist and flow
     - Outcome
   * - A
     - commit 66bc75e, new port buffers and routing capacity
     - zero overflow, 0 routing violations; sign-off's slack and electrical
       checks passed, hold +0.8 ps
   * - B
     - final netlist
     - full sign-off failed structure, equivalence and the RTL check on the
       scan outputs, and DRC on the grid's vias
   * - C
     - B with the scan output buffers mended
     - sign-off passed every check it reached, and was stopped before DRC
   * - D
     - C with the grid's vias mended
     - the final layout, judged below

.. image:: route-2.png

What changed since route-1
==========================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - RTL: the bank registers the read word in each half of the row, the
       memory wrapper lost its assertion-only registers, every array read is
       in range, the smoother writes each entry under its own enable
     - functional and congestion fixes in the RTL; 48,411 cells became
       48,515, and the outline, which still follows the synthesized area,
       grew from 455.760 to 457.488 um
   * - global routing keeps every track of M2, M4 and M6
     - the overflow sat on the M5 strap columns alone (see Global routing)
   * - placement buffers every port that ``buffer_ports`` leaves bare, and
       keeps all port buffers through repair
     - sign-off's electrical check failed on 16 ports
   * - the scan output buffers leave each port on the net of its own name
     - the first version made 16 loops in the written netlist
   * - the M5 to M8 via stacks of the grid take at most 8 rows of cuts
     - sign-off's DRC failed on M6 height and V7 enclosure
   * - the clock reports give figures at SS, TT and FF without a limit
     - the 60 ps held at SS was the flow's own target, not a constraint

Global routing
==============

Route-1 stopped at the overflow gate with 45 tracks over. The clock-tree
checkpoint of layout B, routed with route-1's capacity cuts (M2 0.1, M4 and
M6 0.05, the vertical layers 0.2), left the same 45 tracks on 42 gcell
edges::

    Total          5860881       1526585           26.05%             3 /  0 / 45

All of it is horizontal, in the strip below the memory row, and 43 of the 45
tracks lie on gcells that hold an M5 strap of the grid (x = 0.3 + 5.4 k um),
22 of them on the strap at x = 345.9 um, in a column through the whole
strip:

.. image:: route-2-congestion.png

Every horizontal wire in the strip has to cross every strap. At each strap
the grid drops a via stack to the rails every 0.54 um, whose M4 pads take
about one M4 track in five, and a stack to each M8 strap, which took 1.6 um
of M6. The router removes those shapes from the capacity of the strap's
gcells, and the layer cut then took a further 5 to 10% of the same
horizontal tracks. Placement settings cannot move this, because the demand
is the number of nets that cross a vertical line, and the lane core in the
east column feeds its slices at every channel mouth.

Two changes act on it. The horizontal layers keep all their tracks, while
the vertical ones keep their 0.2 cut. The M8 stacks are now 0.6 um tall
(see Power grid vias), which gives M6 back most of what they took.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - M8 stacks
     - M2 / M4 / M6 cut
     - Overflow (tracks)
   * - layout A, placed
     - 1.6 um
     - 0.1 / 0.05 / 0.05, as in route-1
     - 38
   * - same
     - 1.6 um
     - 0.1 / 0 / 0
     - 6
   * - same
     - 1.6 um
     - 0.05 / 0 / 0
     - 4
   * - same
     - 1.6 um
     - 0 / 0 / 0
     - 0
   * - layout B, clock tree
     - 1.6 um
     - 0.1 / 0.05 / 0.05
     - 45
   * - layout D, clock tree
     - 0.6 um
     - 0.1 / 0.05 / 0.05
     - 6
   * - layout D, both passes of the global routing stage
     - 0.6 um
     - 0 / 0 / 0
     - 0

Detailed routing then finished with 0 violations in 48 s on every layout of
this run. The tightest spot that the router reports on the final layout is
121% of what detailed routing can fill, over the south end of bank 11 beside
the channel that its pins face (327.2, 30.8 um), and 8.8% of the die is
above 100%.

Port buffers
============

Sign-off's electrical check had failed on 16 ports with no buffer. The scan
outputs are driven by the stitching stage's AND gates, which come after
``buffer_ports``, and ``test_mode`` is skipped by it for its case analysis.
Placement now gives each such port a ``BUFx2_ASAP7_75t_R`` of its own and
stops if a port is still bare. The first run of that stage stopped there:
timing repair had rebuilt three ``s_axi_wdata`` inputs' buffers away, so
every port buffer is now marked to be kept.

The first full sign-off of this run then failed structure, equivalence and
the RTL check on the scan outputs::

    fail loop: 16 combinational loops not listed under [[allow]] what = "loop": (port_buffer_scan_out_0), ...
    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The buffer had been put in by moving the port to a new net, which left the
AND gate on a net still named ``scan_out[0]``. A written netlist joins that
name to the port, so the buffer drove its own input. The port now keeps its
net and the gate moves to a new one. The stage also checks that every port
sits on the net of its own name; on the faulty checkpoint it stops with::

    ports off the net of their own name: {scan_out[0]} {scan_out[10]} ... {scan_out[9]}

Power grid vias
===============

The same sign-off run failed DRC on two rules that stock blocks do not
break::

    fail rule/M6.W.2: 238 of 'Max. vertical width of M6 : 640nm' at (173.10, 4.00) in rcal, ...
    fail rule/V7.M7.EN.1: 69 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (194.89, 28.02) in rcal, ...

Both are in the M5 to M8 stacks, which the grid generator filled over the
whole 1.6 um of an M8 strap. Their M6 pad and its fill were 1.536 um tall.
V7 took 21 rows of cuts against 20 of V6, and the kit's via rule gives M7 no
enclosure around V7, so its end cuts stood on nothing but the V6 pads. With
at most 8 rows both arrays match and the M6 pads are 0.6 um tall. The
static drop was 0.79% with the full stacks.

Timing and size
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS
     - Hold WNS SS
     - Hold WNS FF
     - Shift hold WNS FF
     - Hold buffers
     - Instances
   * - placed, ideal clocks
     - +32.2
     - +13.5
     -
     -
     - 0
     - 60,005
   * - tree built, repaired
     - +23.3
     - +22.0
     - +10.0
     - +10.0
     - 3,396
     - 62,255
   * - global routes, before repair
     - -59.6
     - +5.8
     - -12.7, estimate
     - -12.7, estimate
     - 3,396
     - 62,255
   * - global routes, repaired
     - +18.5
     - +20.8
     - -13.6, estimate
     - -13.6, estimate
     - 3,668
     - 62,568
   * - detailed routes, extracted
     - +12.2
     - +20.8
     - +3.6
     - +3.6
     - 3,668
     - 62,568
   * - ECO and final
     - +12.2
     - +20.8
     - +3.6
     - +3.6
     - 3,668
     - 62,568 and 213,121 fillers

The ECO found nothing to mend on this layout. TNS is 0 at every stage after
the tree. Of the 62,568 instances 7.20% are LVT and 2.83% SLVT, and the
approved-cell check of the final DEF passes::

    PASS: every instance is on the approved list, SLVT 2.83% (at most 32%)

The GDS holds 275,689 instances, the DEF's count, and 766,132 via
instances against 718,645 via references in the DEF's nets.

Clock trees
===========

From ``scripts/clock_report.tcl`` on the extracted final layout, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, mean (min to max)
     - ``clk`` skew
     - Memories' lead
     - ``aclk`` mean
     - Largest clock slew
   * - SS
     - 503.6 (490.4 to 524.5)
     - 34.1
     - 143.2
     - 508.1
     - 69.4
   * - TT
     - 378.2 (368.4 to 397.9)
     - 29.5
     - 103.8
     - 376.8
     - 60.1
   * - FF
     - 307.8 (299.5 to 327.0)
     - 27.5
     - 81.5
     - 300.6
     - 57.0

The largest slew is at the input of ``clkbuf_leaf_15__2053_``, a buffer
inside the tree, at every corner. The constraints set no limit on clock
slew, and sign-off judges the slew at the registers' clock pins at the
typical corner against 60 ps. The 60 ps that route-1 held at SS was a
target of the flow's own, so it is reported here and no longer chased.

Sign-off
========

The final layout was judged by ``signoff run signoff/rcal.toml -j 8
--record``, which ended::

    SIGNOFF PASS rcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, with no row of the pending list in play. The run wrote
``runs/signoff.csv``, so the record check was not compared this time. The
worst items of the timing checks, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst hold path
   * - func
     - SS
     - +26.7
     - +24.7
     - ``scan_in[14]`` to a multiplier flop's SI
   * - func
     - TT
     - +246.3
     - +12.9
     - same
   * - func
     - FF
     - +245.5
     - +2.1
     - same
   * - shift
     - SS
     - +5,315
     - +24.7
     - same
   * - shift
     - TT
     - +5,496
     - +12.9
     - same
   * - shift
     - FF
     - +5,567
     - +2.1
     - same

The worst setup path at SS runs from ``u_smoother.smooth_we`` into the write
data of coefficient memory 2, so it is an estimate. The clocks check read
37.8 ps of slew at the registers' clock pins at TT against its 60 ps, 35.6 ps
of skew and 23.3 ps of port skew. The electrical check found a buffer at every
port that switches. The static drop is 0.83% on VDD, at a clock buffer, and
0.89% on VSS, at coefficient memory 3, against the specification's 3%, at
100.67 mW of which the memories take 85.63 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - setup WNS, SS, func (ps)
     - +59.4 sign-off, +48.6 flow
     - +26.7 sign-off, +12.2 flow
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS, FF, func and shift (ps)
     - +1.9 sign-off, +3.2 flow
     - +2.1 sign-off, +3.6 flow
   * - global routing overflow (tracks)
     - 45, past the gate by hand
     - 0
   * - router violations
     - 0
     - 0
   * - sign-off DRC
     - not run
     - 0 judged markers
   * - instances without fill
     - 60,835
     - 62,568
   * - hold buffers
     - 3,021
     - 3,668
   * - cell area without fill, taps included (um2)
     - 8,703
     - 8,880
   * - ports without a buffer
     - 16
     - 0
   * - clock slew at the clock pins, TT (ps)
     - 31.1
     - 37.8
   * - static IR drop, VDD / VSS
     - not run
     - 0.83% / 0.89%
   * - power (mW)
     - not run
     - 100.67


Not done
========

- DRC ran on 111 of the die's 552 windows, the sign-off's own sample, and
  54,993 markers in 16 rules that stock blocks also break were not judged.
  The memories have no layout in the kit, so DRC and LVS take them as their
  LEF pins.
- Every path through a memory rests on the typical-only Liberty, so the
  setup slack at SS and the memories' hold are estimates.
- Hold at FF has 2.1 ps in hand at sign-off, on a scan input into the lane's
  multiplier, so a small change of the layout may need the ECO round again.
- The flow reads 69.4 ps of slew at SS inside the tree (``clkbuf_leaf_15``),
  which no limit asks for, and it was not chased.
- The outline was frozen at 457.488 x 112.320 um after this run, at the
  size that the run's floorplan had, so the layout was built before the
  settings named it.
- The hand-off views, the equivalence target of the placed netlist and the
  early sign-off run were not rebuilt on this layout.
