========================
Maltase-RCAL integration
========================

``rcal`` is a flat hard block of 457.488 x 112.320 um on ASAP7. It holds one
solver lane, twenty 256 x 128 memories in a row along its north edge and
51,983 placed instances, 1,246 of them spare cells, and runs on two clocks:
``clk`` at 800 MHz and ``aclk`` at 400 MHz. The SoC carries three copies, one
for each radio, each in a slot between the baseband PHY (south) and the
steering-matrix block (north). Every copy has its own clocks, resets,
AXI4-Lite window and scan ports, and nothing is shared between the copies.
What the block does at its ports and registers is in the Maltase-RCAL
interface specification. This note covers what the SoC needs to place, power,
clock and time it. The two-lane block ``rcal2``, for an SoC that needs the
planned channel time, has its own views and figures in the last section,
"The two-lane block rcal2".

Release 2.1 changes how the block is clocked in scan test. With
``test_mode`` at 1 a clock multiplexer inside the block runs the ``aclk``
domain on ``clk``, so the tester drives ``clk`` alone (sections Clocks and
Scan). With ``test_mode`` at 0 the function is release 2.0's, and the
outline, the pins and the register map are unchanged. Inside, the clock
tree stage may move the ``aclk`` tree to balance the hold of the crossings
between the two clocks, the functional constraints take the hold check off
the two words of the indirect access between them (section Clocks), and the
port buffers of the north inputs stand beside their pins in the strip above
the memory row. Every layer is new, so the SoC must replace all of release
2.0's views with release 2.1's, regenerate its test patterns and change its
test clocking as section Scan describes.

Release 2.2 is release 2.1 with one change of function, made in metal
alone from spare cells on release 2.1's layouts (section Release 2.2).

rcal's layout in release 2.1 is run route-12, and release 2.2's is run
eco-3, route-12 with the change. Every figure below comes from route-12,
from the sign-off command's layout, timing, power, IR, clock and goal
checks on it, from the project's own checks of its final layout, or from
the views that ``make handoff`` wrote from it, as each paragraph says, and
where eco-3 differs section Release 2.2 says so. A figure of an earlier
release or layout is labelled with it. The release run signoff-10 rebuilds
route-12 and rcal2-route-5 to the byte, so its figures are those of the two
runs. Releases 2.1 and 2.2 are not signed off. Route-12 passes
every layout, timing, power, IR and clock check that was run on it, and it
meets the release's goals of at most 52,300 placed cells (51,983) and 500
hold buffers on the ``clk``-``aclk`` crossings (120). Its clock network
draws 4.00 mW against the goal of 3.94 mW, and that miss is listed in
``signoff/pending``. rcal2 misses its goals on placed cells (77,907 against
76,000) and on power outside the memories (21.65 mW against 21.2 mW), as
its section gives. These misses cost area and a little power inside the
blocks and change nothing at their boundaries.

Release 2.2
===========

Release 2.2 mends the register file: a reset of the ``clk`` domain alone
(``rst_n`` with ``aresetn`` high) now clears ``IRQ_STATUS``, so ``irq``
falls, while a ``START`` or an indirect access refused during that reset
still sets ``REFUSED`` or ``MEM_ERROR`` (interface specification, table "A
reset of one domain alone"). In release 2.1 the bits of events from before
the reset stayed set. The change is made in metal alone from nine spare
cells of each block, runs eco-3 (rcal, on route-12) and rcal2-eco-1 (rcal2,
on rcal2-route-5). For the SoC:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2 against release 2.1
   * - ports, pins, outline, placement, clock tree, base layers
     - unchanged; sign-off's frozen check holds each against route-12 and
       rcal2-route-5, with M8 and M9 whole
   * - masks to make
     - rcal 10 metal layers (V1, M2, V2, M3, V3, M4, V4, M5, V5, M6), rcal2
       12 (the same and V6, M7). M1, M8, M9 and every base layer are
       release 2.1's, by the layer-by-layer comparison of the two GDS files
       (``make mask-list``)
   * - GDS, LEF, netlists, SPEF, Liberty models, spare map
     - new, from ``make eco-handoff`` and ``make BLOCK=rcal2 eco-handoff``;
       replace release 2.1's. The models are within 0.25 ps optimistic and
       1.60 ps pessimistic of flat timing on rcal, and within 0.33 ps
       and 1.13 ps on rcal2
   * - scan
     - one chain of each block holds one flip-flop more, the spare that
       became ``clk_running`` (rcal: the chain of ``u_regs.irq_status[2]``;
       rcal2: that of ``u_regs.cfg_ref_chain``), and its shift data inverts
       once more there; regenerate the test patterns from the new netlist
   * - timing, power, IR drop
     - release 2.1's: rcal setup +35.4 ps at SS, hold +10.2 ps at FF,
       100.34 mW with 14.71 mW outside the memories, IR drop 1.20%; rcal2
       +17.0 ps, +11.7 ps, 107.29 mW with 21.65 mW outside the memories,
       0.73% (power and IR drop are estimates)
   * - spare cells
     - 9 of rcal's 1,246 are used (all in cluster c23), 9 of rcal2's 1,656
       (8 in c29, 1 in c30); ``spares.txt`` marks them ``used``

Release 2.0
===========

Release 2.0 was a new layout of every layer (run route-9) of release
1.3.1's function, in which CANCEL became part of the RTL. It kept the
outline and the ports of every earlier release and put spare cells into the
base layers (section Spare cells). Every signal pin is release 1.2's in
layer, shape, place and order (section Outline and pins), and release 2.1
keeps them too. Release 2.0 moved the memory row a little below the north
edge and put the memories' clock buffers in a strip above it (section
Clocks). The release run signoff-8 rebuilt route-9 and rcal2-route-3 to the
byte and gave SIGNOFF PASS for both blocks under the release bars (28 checks
passed each). In release 2.0 the tester drove ``clk`` and ``aclk`` in scan
shift, at most 50 ps apart at the ports.

Release 1.3.1
=============

Release 1.3.1 is release 1.3 with one change of function, made in metal
alone from release 1.3's spare cells (run eco-2). Firmware can now drop a
held start by writing 1 to ``CTRL`` bit 1 (CANCEL), and ``CONFIG`` bits 15:8
read 3 (interface specification, sections "Cancel" and "Releases 1.3 and
1.3.1"). For the SoC:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3.1 against release 1.3
   * - ports, pins, outline, placement, clock tree, base layers
     - unchanged; sign-off's frozen check holds each against route-7
   * - masks to make
     - 12 metal layers: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.
       M1, M8, M9 and every base layer (wells, fins, active, gate and gate
       cut, implants, threshold-voltage layers, local interconnect and V0)
       are release 1.3's, by the layer-by-layer comparison of the two GDS
       files (``make mask-list``)
   * - LEF abstract
     - the same pins, shapes and obstructions; only the order of the two
       supply pins in the file differs
   * - GDS, netlist, SPEF, Liberty models, spare map
     - new; replace release 1.3's. The models change by a few ps where the
       new paths run (the ``aclk`` minimum period at SS from 1,180 to
       1,191 ps)
   * - scan
     - chain 6 holds 632 flip-flops, one more, and its shift data no longer
       inverts; regenerate the test patterns from the new netlist
   * - timing, power, IR drop
     - as route-7's: setup +43.72 ps at SS, hold +8.68 ps at FF,
       100.23 mW with 14.60 mW outside the memories (estimates), IR drop
       1.32%
   * - spare cells
     - 11 of the 1,286 are used (9 in cluster c27, 1 in c19, 1 in c29);
       ``spares.txt`` marks them ``used``

Release 1.3.1's other figures are route-7's, and every figure of the other
sections of this note is release 2.1's. Timed on sign-off's parasitics,
release 1.3.1's 20 memory clock pins read 72.4 to 82.5 ps of slew at SS, over
the 60 ps limit of section Clocks (run slew-2). Release 2.0 mends that in its
floorplan, which a metal-only change could not.

Views
=====

``make handoff`` builds the views from the final routed database into
``build/views/`` and reads each one back: OpenROAD reads the abstract, the
three timing models and the netlist and checks that they agree pin for pin,
reads the power-aware netlist against the cells' LEF views and checks that
every supply pin of every cell is on ``VDD`` or ``VSS``, reads the netlist
with each corner's SPEF and each mode's constraints and checks that every
driver is annotated and every endpoint constrained, and KLayout checks that
every pin of the abstract is labelled on its own shape in the GDS. Every
check also holds the view to the block's cell name, in the GDS top cell, the
LEF macro, the Liberty cell, the netlists' module, the SPEF design and the
constraints' ``current_design``. The verdicts are kept in ``build/views/reports/``. ``make
views-test`` runs the same checks on small cases that must pass or fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``rcal.gds``
     - layout, with the memories as empty cells because the kit has no
       layout for ``fakeram_256x128``. The SoC's DRC and LVS must treat them
       as black boxes.
   * - ``rcal.lef``
     - abstract: outline, signal pins as placed, the M9 supply straps, and
       every layer from M1 to M9 blocked over the whole outline
   * - ``rcal.v``
     - netlist for simulation and timing, without taps and fillers, spare
       cells included (52,003 instances with the memories on route-12)
   * - ``rcal_pg.v``
     - netlist with every cell and its ``VDD`` and ``VSS`` connections, for
       LVS
   * - ``rcal_ss.lib``, ``rcal_tt.lib``, ``rcal_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``rcal_ss.spef``, ``rcal_tt.spef``, ``rcal_ff.spef``
     - parasitics of the routed block, extracted with the kit's rules
   * - ``rcal_func.sdc``, ``rcal_shift.sdc``
     - the block's constraints in each mode, with the port budgets and, in
       ``func``, the two hold exceptions of section "Timing inside the
       block"
   * - ``spares.txt``
     - map of the spare cells, one row per spare and a table of clusters
       (section Spare cells). ``reports/spares.txt`` holds the spare check's
       report of the same layout.
   * - ``cells/final_cells.txt``
     - approved-cell report of the routed layout: instances, instances off
       the list and Vt shares for each class of cell
   * - ``cells/approved_cells.py``
     - the script that derives the approved list from the kit and wrote the
       report

Each timing model is written in a session of its own corner, from the
functional constraints without the inputs' driving cells, so that no arc
carries an outside driver. The session stops if a library of another corner
or a driving cell is loaded when it writes the model. Its setup and hold arcs
already hold the block's on-chip variation (5% on cells and wires, 10% on
the memories), but its clock-to-output arcs do not. The SoC must therefore
derate the arcs of ``rcal`` by 5%, early and late, as it does its own cells.
Without that derate every output reads more slack at SS than flat timing of
the block gives. The size of that error was not measured on route-12.

``make handoff`` times each model against the flat netlist with its SPEF,
under one boundary (``constraints/model_boundary.sdc``), and fails where a
port's slack differs by more than 4 ps, half the hold uncertainty, where the
model is optimistic, or 10 ps where it is pessimistic. In release 2.0 the
worst port was ``cal_ready``, whose port buffer stood below the memory row,
far from its pin. The model lumped the wire between them into the pin and
read its hold at FF 1.95 ps better than flat timing (3.96 ps on rcal2).
Release 2.1 places the port buffer of every north input beside its pin in
the north strip (section Clocks). On route-12 the 580 port paths of each
corner are within 0.25 ps optimistic and 1.60 ps pessimistic:

.. list-table::
   :header-rows: 1

   * - Corner
     - Most optimistic
     - Most pessimistic
     - ``rst_n``, ``aresetn`` (not judged)
   * - SS
     - +0.25 ps, hold at ``meas_data[27]``
     - -1.60 ps, output hold at ``s_axi_rdata[6]``
     - +453.1 ps, +415.7 ps
   * - TT
     - +0.17 ps, hold at ``meas_data[27]``
     - -0.96 ps, output setup at ``meas_ready``
     - +327.4 ps, +288.3 ps
   * - FF
     - +0.06 ps, setup at ``chest_data[27]``
     - -0.93 ps, output setup at ``meas_ready``
     - +256.4 ps, +214.2 ps

The two resets are shown but not judged. The block bounds each of them by a
maximum delay of one period of its clock from the port to the synchronizer,
which a model cannot carry, and the model times them as a recovery check
behind the clock tree instead, which allows an assertion 214 to 453 ps later
(last column). That bound is met inside the block, so the SoC should treat
``rst_n`` and ``aresetn`` as asynchronous inputs, which need only the minimum
assertion length of section Resets, and not read the models' arcs at those
pins as a budget. The kit ships one set of extraction rules, so the three
SPEF files carry the same parasitics and differ only in name.

The constraint files are written on the routed netlist with propagated
clocks. Their port delays count from the clock pin of the register nearest
the mean clock arrival at SS, which ``rcal.v`` contains, so they serve a flat
timing run of the block with ``rcal.v`` and a SPEF file.

The memory has a typical timing view only, which serves at every corner.
Every timing figure of a path through a memory is therefore an estimate,
including the models' arcs that reach a memory.

Outline and pins
================

The views describe the block unrotated (R0), with the PHY to the south. The
outline is 457.488 x 112.320 um, as in every release. Signal pins sit on M4 to
M7, and the west edge has none. The positions below are the pins' centres in
``rcal.lef``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 14 12

   * - Ports
     - Edge
     - Position, from the south-west corner
     - Layers
     - Pins
   * - ``meas_*``, ``chest_*``
     - south
     - x from 184.3 to 296.9 um, about the centre
     - M5, M7
     - 125
   * - ``cal_*``
     - north
     - x from 170.7 to 253.7 um, above the coefficient memories
     - M5, M7
     - 46
   * - ``s_axi_*``, ``irq``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - y from 0.7 to 111.1 um
     - M4, M6
     - 145

Every signal pin of release 2.1 stands where release 1.2 has it, on the same
layer, with the same shape and at the same place, so the order along each
edge is kept too. These are the pins of release 1.1, which release 1.2's ECO
and releases 1.3, 1.3.1 and 2.0 kept. The flow draws each port from a table
written from release 1.2's final layout (``flow/pins_release_1_2.txt``), and
the floorplan check holds every pin of the placed layout to that table. We
also compared route-12's ``rcal.lef`` with that table: all 316 signal pins
have the table's layers and rectangles. The ``VDD`` and ``VSS`` straps are
those of section Power. Route-12's abstract was not compared line by line
with an earlier release's file. The SoC's routing to the block
therefore stands as it is. An earlier layout of release 1.3 (run route-6) had
placed the south and east pins anew, and its views must not be used.

The ``cal_*`` pins are reached over the memory row, on M5 and M7, so the
steering block's wires should come in on those layers.

Power
=====

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 21 of each, 1.6 um
wide and the full height of the block, at a pitch of 21.6 um: ``VDD`` from
x = 6.4 um and ``VSS`` from x = 3.2 um. The SoC connects to them on M9. M8
and M9 carry power only, and signals inside the block use M1 to M7. The
rails and M8 straps also end on the east and west edges in the layout, but
the abstract offers only the M9 straps.

Sign-off's power analysis of route-12 gives 100.34 mW for the workload run
at the typical corner, of which 85.63 mW in the memories at their stated
2 mW each, 4.00 mW in the clock network and 14.71 mW outside the memories in
all (release 2.0, route-9: 100.68, 4.28 and 15.05 mW). These are estimates,
because the memories' figure is stated rather than characterized. By class
(``make power-classes``), the 110 spare flip-flops draw 0.10 mW, in their
clock pins, and the other spare cells nothing. The 1,024 hold buffers draw
0.14 mW and the test clock multiplexer about 1 uW. The share of the clock
tree's wire that leads to the spare flip-flops was not measured on
route-12.

Static IR drop must stay within 3% per rail. In a hierarchy the drops of the
levels add, so the limit is shared out: the SoC grid, from its supply to the
block's M9 straps, may use only what the block leaves. The block's share below
is an estimate, from sign-off's static analysis of the routed block of run
route-12: the workload run's activity, every memory at 2 mW, the typical
corner (0.7 V), and the supply taken as ideal at all of the block's M9
straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop inside the block
     - Where
     - Left for the SoC grid
   * - ``VDD``
     - 6.18 mV, 0.88%
     - an inverter of the bank logic near the top of the east column
       (``u_bank._4441_``), at (424.7, 107.7) um
     - 14.8 mV, 2.12%
   * - ``VSS``
     - 8.40 mV, 1.20%
     - an inverter of the lane beside it (``g_lane[0].u_lane._38122_``), at
       (428.9, 109.6) um
     - 12.6 mV, 1.80%

The SoC must check its own drop at every copy's straps against these shares.

Clocks
======

``clk`` (1.25 ns) clocks everything except the register file, which runs on
``aclk`` (2.5 ns). The two are synchronous: the SoC divides ``aclk`` from the
source of ``clk``, and every rising edge of ``aclk`` is aligned with a rising
edge of ``clk``. The crossings between them have no synchronizer and are timed
as ordinary paths (Maltase-RCAL block specification, section "Clocks"),
except that two words of the indirect access have no hold check in
``func`` (section "Timing inside the block").

Most register clocks pass one clock gate (the kit's ICG cell behind the
``clock_gate`` wrapper) between the port and the register. There are 207
gates, one beside each gated register bank and three coarse gates for the
pipelines of the lane core, the smoother and the apply unit, and they hold
9,011 of the 9,789 flip-flops (register census of release 2.1's synthesized
netlist, which route-11 and route-12 share). The gates' test enable is
``scan_en``, so all of them are open in scan shift. Their share of the
insertion delay was not measured on route-12.

Test clock multiplexer
----------------------

The ``aclk`` domain is clocked through a multiplexer in the reset and clock
unit (``u_clkrst.u_aclk_mux``, wrapper ``clock_mux``). It passes ``aclk``
while ``test_mode`` is 0 and ``clk`` while it is 1, so in scan test the
whole block runs on ``clk`` (section Scan). It is the kit's ``AO22x2`` in
LVT with an ``INVx1`` on the select, and route-12 places it beside the
``clk`` pin on the east edge, at (454.4, 34.3) um. In ``func`` the ``clk``
edge also reaches its unused input, which adds about 0.5 fF and a few um of
wire to ``clk``'s port net. The multiplexer belongs to the clock network and
is held to the same slew limit as every other pin of the trees. Section
Scan gives the rules for changing ``test_mode``.

Arrival at the ports
--------------------

In ``func`` the clock edges may reach the ``clk`` and ``aclk`` ports at most
20 ps apart, in either direction, at every corner. The block's constraints
add that difference to every path between the two clocks, so the SoC must
meet it and check it in its own timing run, for each copy. In ``shift``
``aclk`` reaches no register, so no requirement applies between the two
ports there. Release 2.0 asked for 50 ps in ``shift`` as well, and that
requirement is gone.

Alignment and insertion
-----------------------

Inside the block the ``aclk`` tree starts behind the multiplexer. Buffers at
its root first bring its mean arrival at the registers to ``clk``'s. The
clock tree stage then times the crossings at FF and adds one more buffer at
a time while that brings the hold of the two directions closer together,
provided ``aclk``'s mean stays within 15 ps after ``clk``'s at SS. On
route-12 ten buffers matched the means within 2.2 ps. The crossings' hold
then read the ``clk``-to-``aclk`` direction 45.6 ps the looser, and one
more buffer would have narrowed that to 26.7 ps but put ``aclk``'s mean
15.5 ps after ``clk``'s at SS on the stage's own estimate, beyond the 15 ps
allowed, so it was taken out again. rcal's ``aclk`` tree therefore stays
aligned on the means (route-11 kept one balance buffer). The same buffers
serve both modes, so in ``shift`` the ``aclk`` domain sees ``clk`` with
about the offset that it sees ``aclk`` with in ``func``.

The mean arrival at the registers, measured from the ports, is given below
as sign-off's clock check of route-12 measures it and as the views' own
timing (``make handoff``, with the views' SPEF) gives it. On sign-off's
extraction ``aclk``'s registers take an edge 2.2 ps before ``clk``'s at SS,
3.4 ps before at TT and 5.6 ps before at FF. The views put every mean 10 to
39 ps earlier, and ``aclk``'s 18.4 ps after ``clk``'s at SS. Each takes its
own extraction of the layout, and the cause of that difference was not
traced on route-12. In ``shift`` sign-off reads ``clk``'s mean over every
register, the ``aclk`` domain included.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, sign-off
     - ``aclk``, sign-off
     - ``clk`` in ``shift``, sign-off
     - ``clk``, views
     - ``aclk``, views
   * - SS
     - 539.1 ps
     - 537.0 ps
     - 539.6 ps
     - 500.5 ps
     - 518.9 ps
   * - TT
     - 401.3 ps
     - 397.9 ps
     - 401.5 ps
     - 374.9 ps
     - 385.1 ps
   * - FF
     - 323.1 ps
     - 317.4 ps
     - 323.1 ps
     - 303.0 ps
     - 307.2 ps

Release 2.0's route-9 had 523.3 ps for ``clk`` and 526.9 ps for ``aclk`` at
SS by sign-off. Route-12's ``clk`` tree is 16 ps longer at SS, so every
budget of section Port budgets starts about 16 ps later after the clock edge
at the port. Sign-off reads a clock skew of 38.4 ps inside the block
(route-9: 27.6 ps, route-11: 58.4 ps). At the port registers it reads
17.7 ps on ``clk`` and 4.4 ps on ``aclk`` in ``func`` at SS, and 21.1 ps in
``shift``, where every scan flip-flop counts as a port register. The timing
models carry the same insertion as their clock tree paths, which the SoC's
clock tree can balance against.

Timing inside the block
-----------------------

Every path inside the block keeps at least 8 ps of hold slack at sign-off
beyond the 8 ps hold uncertainty, at FF and in both modes, so that flat timing
at the SoC, which reads hold inside a block a few ps worse, and a metal-only
ECO after release start with room. Route-12 meets that goal by 2.2 ps, in
the lane's slice 0 from a slot register to the slice's word register, and
the next ends lie within 0.2 ps of it, the same kind of path in slice 1 and
a window register of the smoother, so a later fix has little hold room
there. The crossings between ``clk`` and ``aclk`` now carry 120 hold
buffers (route-11: 785, release 2.0: 1,663), all of them bound by ``func``
at FF. Figures of paths through a memory are estimates (section Views).
Route-12 has:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Where
   * - setup at SS, ``func``
     - +35.4 ps
     - in the smoother, from ``sum[12]`` to ``product[30]``, and to three
       more bits of ``product`` within 7.4 ps. A path in the apply unit,
       from the coefficient register ``apply_memory[0]`` to
       ``weight_sum[15]``, follows at +45.4 ps.
   * - setup at TT, ``func``
     - +241.4 ps
     - from ``cal_ready`` to the apply unit's ``buffered`` register
   * - setup at SS, ``shift``
     - +3.68 ns
     - from ``scan_en`` to the scan enable of an ingest clock gate
   * - hold at FF, ``func`` and ``shift``
     - +10.2 ps
     - in the lane's slice 0, from the slot register ``g_slot[6].word[31]``
       to the slice's ``word_q[31]``
   * - hold at SS, both modes
     - +25.0 ps
     - read data of bank 11's memory into a register of the lane's slice 5

The functional constraints take the hold check off the two words of the
indirect access between the clocks: the request, from the register file's
data, address and select registers on ``aclk`` into the bridge's memory
request registers on ``clk``, and the read word, from the bridge's
``access_rdata`` back into the register file's data bytes (block
specification, section "Crossing hold exceptions"). Their capture registers
never load at an edge where their source changes, and their setup stays
timed at one ``clk`` period. On route-11 these two words took 642 of the
785 crossing hold buffers. An SoC that times the block flat must therefore
read the two ``set_false_path -hold`` lines with the block's constraints,
for each copy. They are in the hand-off SDC, ``rcal_func.sdc``, written out
there as lists of the source and capture registers. The timing models hold
no internal path, so an SoC that times the block by its models needs
nothing more. In ``shift`` both words keep their hold check, since in a
capture cycle every flip-flop loads at the same edge, and on route-12 they
take 303 hold buffers there. Their worst end in ``shift``, into the
bridge's ``mem_wdata[112]``, reads +10.4 ps at FF.

Both trees are built to a slew of at most 60 ps at every pin, in both modes
and at every corner, the clock ports included (Maltase-RCAL block
specification, section "Clock slew"), and the constraints carry that limit.
The block's figures take each clock port as driven by a
``BUFx2_ASAP7_75t_R``. The project's own check of the final layout (``make
clock-slew``), run by signoff-10 on the flow's final extraction of route-12,
read all 13,047 pins of the clock network in ``func`` and the 12,534 that
``clk`` reaches in ``shift``, and every pin met the limit at every corner.
The table's figures are the same in both modes, but for the ``aclk`` port,
which is a clock in ``func`` alone. The memories' clock pins are read in the
memory's own thresholds of 20 to 80%, every other pin at 10 to 90%.
Sign-off's own item, which covers the 9,899 register clock pins at TT,
reads the same worst pin of 30.4 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst pin
     - Memory clock pins
     - ``clk`` port
     - ``aclk`` port
   * - SS
     - 51.9 ps
     - 25.7 ps
     - 50.2 ps
     - 20.0 ps
   * - TT
     - 39.7 ps
     - 18.4 ps
     - 33.4 ps
     - 13.0 ps
   * - FF
     - 35.3 ps
     - 14.5 ps
     - 24.9 ps
     - 9.4 ps

The worst pin at SS and TT is the input of a buffer in ``aclk``'s tree
(``clkbuf_7_0__f_aclk``), as it was at SS on route-11, and at FF the clock
input of a buffer clock gate of the apply unit
(``u_apply.g_buffer[3].u_gate_buffer``). The ``clk`` port reads 50.2 ps at
SS, 6.0 ps more than on route-11, and the multiplexer's ``clk`` input, on
the same net, reads the same. The cause of that rise was not traced. The
register clock pins are at most 42.3 ps at SS, which leaves a later ECO
that loads a leaf about 18 ps, and more on most leaves. The SoC must
deliver each clock at the port with no more than 60 ps of slew, and a later
ECO is held to the same limit.

North strip
-----------

The memory row stands 0.96 um below the north edge, and the two rows above
it form a fenced strip. Each memory's clock pin, at the top of its pin face,
is driven over about 2 um by an LVT ``BUFx12f`` of its own in that strip
(``memory_clock_top_NAME``), which the buffer at the channel mouth feeds by
a wire up the channel. Up to release 1.3.1 that wire ended on the clock pin
itself, which put the pins over the limit (section Release 1.3.1). From
release 2.1 the strip also holds the port buffer of each north input beside
its pin, on route-12 the ``BUFx3`` of ``cal_ready`` at x = 237.4 um, so that
the timing models see the wire from the pin to the buffer as the flat
layout does (section Views). The north outputs keep their buffers below the
row. The 41 memory clock buffers of route-12, the 20 of the strip among
them, draw 0.52 mW of the power of section Power. The strip's cells belong
to the clock tree or to a port, which a metal-only ECO keeps as they are, so
the spare cells' reach leaves them out (section Spare cells). None of this shows
at the boundary, where the outline and pins are as before.

Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asserted asynchronously, and may be released in any cycle,
because each is released through a synchronizer inside the block. On
assertion every handshake output of that domain goes low at once
(``meas_ready``, ``chest_ready`` and ``cal_valid`` for ``rst_n``; the AXI4-Lite
ready and valid outputs and ``irq`` for ``aresetn``), so no port accepts or
offers a transfer while its logic is in reset.

Each reset must stay low for at least 8 cycles of its own clock, with the
clock running: 8 ``clk`` cycles for ``rst_n`` and 8 ``aclk`` cycles for
``aresetn``. The two may be asserted together or alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The ``clk`` domain returns to its reset values. The memories keep
       their contents, but no coefficient set is active, so estimates pass
       unscaled afterwards and the sounding must be sent again. The register
       file keeps its configuration, a start written during the reset is
       refused, and an indirect memory access that was waiting or running
       ends with SLVERR.
   * - ``aresetn``
     - The register file returns to its reset values and pending commands are
       lost. A running update completes with the configuration that it
       started with, and estimates keep flowing through the apply unit.

The exact timing of the internal reset and of the first transfer after it is
in the Maltase-RCAL interface specification, section "Registers", and the
full rules in the block specification, section "Resets".

Scan
====

``test_mode`` must be tied low outside test, which also holds every
``scan_out`` bit at 0. With ``test_mode`` high the block runs on ``clk``
alone. The test clock multiplexer (section Clocks) then clocks the ``aclk``
domain from ``clk``, and ``aclk`` reaches no register, so it may be held or
left running. With ``scan_en`` high the tester shifts the 16 chains through
``scan_in[15:0]`` and ``scan_out[15:0]`` on ``clk`` at 10 ns. Chains 0 to
14 hold ``clk``'s flip-flops and chain 15 those of the ``aclk`` domain, and
no chain mixes the two domains, but all 16 shift and capture on the same
edges. In shift every timed port has a budget of 4.0 ns, counted from
``clk``'s mean arrival (section Port budgets). The SoC's test controller
must bring out or concatenate the chains of all three copies, 48 in all.

In scan test the AXI4-Lite ports and ``irq`` belong to ``clk`` too. The
SoC must therefore clock its side of them from the same tester clock during
capture, or hold the AXI4-Lite inputs steady and leave the ready, valid,
read data and ``irq`` outputs unobserved. An interconnect that kept running
on its own ``aclk`` would make every capture through those ports a
crossing whose skew nothing bounds.

``test_mode`` may change only while both clocks are stopped or while both
``rst_n`` and ``aresetn`` are asserted, because the multiplexer can pass a
short pulse to the ``aclk`` domain when its select changes under a running
clock. After test the SoC must reset the block, both domains, before
functional use. ``rst_n`` and ``aresetn`` must stay high through shift and
capture. Every clock gate's enable holds its domain's synchronous reset, so
with a reset low every gate would be open in capture and the flip-flops
would capture their reset values. ``aresetn``'s synchronizer runs on the
selected clock, so in test it runs on ``clk`` as well.

Every flip-flop is in a chain but the four asynchronously reset stages of
the reset synchronizers. The spare flip-flops are in none until a fix uses
one (section Spare cells). The flow writes each chain's order to
``build/flow/scan_chains_ordered.txt``, from which the lengths below are
taken for route-12. The project's scan shift simulation (``make
scan-shift-final``), which shifts every chain of the final netlist on
``clk`` with ``aclk`` held low, passed on route-12 in signoff-10 with no
mismatch on any chain. The data column gives what it read at ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops in each
     - Data at ``scan_out``
   * - 0
     - ``clk``
     - 630
     - as shifted in
   * - 1 to 14
     - ``clk``
     - 631
     - inverted
   * - 15
     - ``aclk``, shifted on ``clk``
     - 321
     - inverted

That is 9,785 scan flip-flops, as in releases 1.3.1 and 2.0, with 110 spare
flip-flops outside the chains. Chain lengths are release 2.0's, but the
chains were stitched again on route-12's placement, so the order along every
chain differs from route-11's and release 2.0's. The SoC's test patterns
must therefore be generated again from release 2.1's views, with chain 15 on
``clk``.

Port budgets
============

A port budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, and applies to inputs and outputs alike.
The block was closed with the budgets below, every input driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF, so the SoC must
drive each input at least as strongly and load each output no more. For hold
the outside delay counts as at least 0 ps, so data at a port must not change
before the mean clock arrival at the block's registers. The PHY and steering
ports are registered inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside
   * - measurement stream and channel estimates from the PHY
     - ``meas_*``, ``chest_*``
     - ``clk``
     - 500 ps
   * - calibrated estimates to the steering block
     - ``cal_*``
     - ``clk``
     - 550 ps
   * - configuration and interrupt
     - ``s_axi_*``, ``irq``
     - ``aclk``
     - 1,250 ps
   * - test ports in ``func``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps (40% of the period)
   * - every timed port in ``shift``, ``s_axi_*`` and ``irq`` included
     - all but the clocks and the resets
     - ``clk``
     - 4.0 ns

Up to release 2.0 the AXI4-Lite ports and ``irq`` took their shift budget
from ``aclk``. From release 2.1 they take it from ``clk``'s mean arrival,
since ``clk`` clocks the ``aclk`` domain in test. In ``func`` they still
count from ``aclk``'s mean, which on route-12 sits 2.2 ps before ``clk``'s
at SS (section Clocks).

For example, at SS sign-off of route-12 sees the registers of ``clk`` take an
edge on average 539.1 ps after it reaches the ``clk`` port. Data that the PHY
launches on that edge must then reach its port within 500 ps of the mean
arrival, that is 1,039.1 ps after the edge reached the ``clk`` port
(release 2.0: 1,023.3 ps).
On the output side the steering block has 550 ps, counted against the same
mean arrival, from the ``cal_*`` ports to its capturing registers, setup
included. If the SoC balances its PHY and steering registers to the block's
mean arrival, each budget is simply the time left on its own side of the
port.

Address map
===========

Each copy decodes a 12-bit AXI4-Lite byte address, so it takes a 4 KiB window
in the SoC's map, and drives its own ``irq``. The registers are listed in the
Maltase-RCAL interface specification, section "Registers".

Firmware
--------

A ``START`` written while an update runs or its swap is pending is held and
begins by itself once the swap is made (interface specification, section
"Held start"). ``STATUS`` bit 5 (``START_HELD``) reads 1 while it waits. A
driver therefore:

- writes ``NGROUPS``, ``REF_CHAIN`` and the taps, and then ``START`` as soon
  as the sounding has completed, without polling ``STATUS.BUSY``;
- leaves ``REF_CHAIN`` and the taps alone until ``START_HELD`` reads 0;
- takes the next ``DONE`` and ``SWAPPED`` after a held ``START`` as the
  running update's, and knows that both updates have ended when ``BUSY``,
  ``SWAP_PENDING`` and ``START_HELD`` all read 0, since their events can merge;
- reads ``PERF_GROUP`` before it writes a ``START`` that may be held;
- after a reset of ``rst_n`` sends the sounding and writes ``START`` again,
  because that reset drops a held start, like a running update, without an
  event.

A driver that polls ``BUSY`` and ``SWAP_PENDING`` before ``START`` and treats
``REFUSED`` as "try again" still works. It only sees fewer refusals.
``CONFIG`` bits 15:8 tell a driver whether the block holds a start
(interface specification, section "Releases 1.1 and 1.2"). Release 1.3 reads
2 there, as release 1.2 does.

On releases 1.3.1, 2.0 and 2.1 (``CONFIG`` bits 15:8 at 3), a driver that leaves
the channel of a sounding writes CANCEL to drop a start held for it. The
running update and its swap go on and raise their own ``DONE`` and
``SWAPPED``, and the dropped start raises nothing. To give a held start other
settings, a driver writes CANCEL, then ``REF_CHAIN`` and the taps, then
``START``; a write of ``START`` and CANCEL together drops the held start and
then takes the new one as a start written alone.

Spare cells
===========

Route-12's base layers carry 1,246 spare cells in 69 clusters, 1,039 gates
and flip-flops and 207 tie cells, so that a later fix of the block can be
made as a metal-only ECO on this layout. They are 2.40% of its 51,983
standard cells. The cells entering placement, spares included, fill 47.89%
of the area left by the memories and halos, against the 52% allowed. Each
cluster holds the gates below, a scan flip-flop on the clock tree and tie
cells of its own. A spare's instance name is ``spare_c<NN>_<kind>_<i>``,
with clusters numbered from ``c00`` in the west, and its tie nets are named
``spare_c<NN>_tielo_<i>_net``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (``_ASAP7_75t_R``)
     - Per cluster
     - Spares
   * - ``inv``
     - ``INVx1``
     - 2
     - 138
   * - ``buf``
     - ``BUFx2``
     - 1
     - 69
   * - ``nand2``, ``nor2``, ``or2``, ``xor2``
     - ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``XOR2x1``
     - 1 each
     - 69 each
   * - ``and2``
     - ``AND2x2``
     - 1, or 2 where lane or gather cells dominate
     - 101
   * - ``ao22``, ``ao21``, ``oa21``, ``oai22``, ``and4``
     - ``AO22x1``, ``AO21x1``, ``OA21x2``, ``OAI22x1``, ``AND4x1``
     - 1 each
     - 69 each
   * - ``dff_clk``
     - ``SDFHx1`` on ``clk``
     - 1, or 2 where lane or gather cells dominate
     - 101
   * - ``dff_aclk``
     - ``SDFHx1`` on ``aclk``
     - 1 where an ``aclk`` flip-flop lies near, else 0
     - 9
   * - ``tielo``
     - ``TIELOx1``
     - 2
     - 138
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - 69

A cluster has 17 cells, 2 more in the 32 clusters among lane and gather
logic and 1 more in the 9 with a ``dff_aclk``. Forty-nine clusters stand in
two staggered lines along the strip below the memory row (``c00`` to
``c48``, x 4 to 420 um, y 4 to 21 um), and twenty in the east column
(``c49`` to ``c68``, x 426 to 456 um, up to y 108 um). The 9 ``dff_aclk``
spares sit near the register file's flip-flops, all of them in the strip,
in clusters between x 160 and 259 um.

The block specification (section "Spare cells") requires every standard cell
to lie within 15 um (Manhattan, from the cell's centre) of a spare of each
kind, and every ``aclk`` flip-flop within 15 um of a ``dff_aclk`` spare.
The 21 cells of the north strip (section Clocks) are left out, the 20
memory clock buffers and, from release 2.1, the port buffer of
``cal_ready``. No spare can stand inside their fence, and a metal-only fix
changes neither the clock tree nor a port buffer. The spare check of
route-12 (``make spare-check``) passed with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-12
     - Limit
   * - largest distance from a cell to the nearest spare of a kind
     - 14.61 um (``ao22``), over 50,705 standard cells
     - 15 um
   * - largest distance from an ``aclk`` flip-flop to a ``dff_aclk`` spare
     - 13.18 um, over 323 flip-flops
     - 15 um
   * - largest tie-cell load, pins and wire
     - 15.24 fF (21 pins and 6.0 um of wire)
     - 23 fF
   * - spares used by a change
     - 0
     -

``make handoff`` writes the map ``build/views/spares.txt``. Its header names
the DEF it was read from and the spare check's verdict. It then has one row
per spare and a table of clusters:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``cluster``
     - ``c00`` to ``c68``
   * - ``kind``
     - the kind of the table above
   * - ``instance``, ``master``
     - the instance name and its cell
   * - ``x_um``, ``y_um``
     - the placement origin as the DEF gives it. In the cluster table they
       are the centre of the cluster's spares.
   * - ``tie_net``
     - the tie nets on the spare's inputs, ``-`` for a tie-high
   * - ``spares``, ``held`` (cluster table)
     - the number of spares and the count of each kind

Unused spares
-------------

Every input of an unused spare other than a clock pin is tied low through
one of its cluster's two ``TIELOx1`` cells. The cluster's ``TIEHIx1`` has
its output open, ready for a fix. Every spare output is open, so the views
check notes 1,108 outputs that drive no net on route-12 (the 1,039 spare
gates and flip-flops and the 69 tie-highs). A spare flip-flop has D, SI and
SE tied and QN open, and its CLK on a leaf of the clock tree: ``dff_clk`` on
an ungated leaf of ``clk`` and ``dff_aclk`` on ``aclk``. It is in no scan
chain. The spares are placed ``FIRM`` and held ``dont_touch``, and the SoC's
flow must not remove, resize or move them or their tie nets. They start and
end no timed path, but their clock pins load the tree, and their power is
part of the figures in section Power.

The metal-only ECO
------------------

A later fix is made by the block's team on release 2.1's routed database,
and the SoC gets new views of the same outline, pins, placement and clock
tree, with new masks for the metal layers alone. A fix takes a spare in
these steps:

1. Each input the fix needs is cut from its tie net, and the fix's nets are
   routed to the spare's pins and from its output to the loads.
2. Each input the fix leaves over is held at its non-controlling value:
   low for an OR-type input, which it already is, and the cluster's
   ``TIEHIx1`` for an AND-type input (for example a ``NAND2`` used as an
   inverter or an ``AND4`` used as a three-input AND). A tie net keeps its
   tie cell even when it loses its last pin.
3. A used spare flip-flop is stitched into the nearest chain. Its SI and SE
   are cut from their tie, SE goes onto the scan enable net of a neighbour
   in the chain, SI takes that neighbour's output, and the next
   flip-flop's SI takes the spare's QN. The chain grows by one and its
   shift data gains an inversion, because ``SDFHx1`` has only QN, so the
   SoC's test patterns must be regenerated from the new views.
4. The ECO lists the spares it used (``SPARE_USED``, one instance a line),
   and the spare check exempts exactly those from the tie, open-output and
   leaf rules.

A spare costs a detour from the driver to the cluster and back to the loads.
The block specification (section "Spare cells") gives first-order
estimates at SS, with an x1 spare driving the detour:

.. list-table::
   :header-rows: 1

   * - Largest distance to the cluster
     - Detour, x1 gates
     - Behind a spare flip-flop's QN
   * - 6 um
     - 15 to 17 ps
     - 20 ps
   * - 12 um
     - 30 to 33 ps
     - 36 ps
   * - 15 um
     - 38 to 41 ps
     - 45 ps

Route-12's worst setup slack at SS is +35.4 ps, in the smoother, and the
next path outside it, in the apply unit, has +45.4 ps (route-11: +47.6 ps
and +49.7 ps). A detour to a spare 12 um away (30 to 33 ps) leaves only 2
to 5 ps on the smoother's worst path and 12 to 15 ps on the apply unit's.
One at the full 15 um (38 to 41 ps) does not fit on the smoother's path and
leaves 4 to 7 ps on the apply unit's. Release 2.0's route-9 had only
+16.5 ps. A fix on a path with less slack than its detour may still need
new masks on every layer. A used spare's paths must keep the block's 8 ps
of hold margin at FF, and route-12's worst path has only +10.2 ps. The
only delay a fix can add for hold is the cluster's ``buf``, about 15 ps at
FF by the specification's estimate.

The two-lane block rcal2
========================

``rcal2`` is rcal with two solver lanes, for an SoC that needs the planned
channel time. It solves a full channel in 41,931 cycles (52.4 us) against
rcal's 83,609. It keeps every port, register and interface timing of
release 1.3.1, and ``CONFIG`` bits 3:0 read 2, so that firmware can tell the
two blocks apart. Whatever this section does not restate holds for rcal2 as
the sections above give it for rcal, and the block specification describes
its design (section "Two-lane block rcal2").

rcal2's layout in release 2.1 is run rcal2-route-5, and release 2.2's is
run rcal2-eco-1, rcal2-route-5 with the change of section Release 2.2.
rcal2-route-5 was made by the flow of rcal's route-12 with two differences. rcal2 keeps the placement's buffers,
as it has since release 2.0, and its global placement leaves ``scan_en``'s
setup out, as the later stages of both blocks do. The sign-off command's
layout, timing, power, IR and clock checks pass on it. rcal2 is not signed
off in release 2.1 or 2.2. It holds 77,907 placed cells against the goal of at
most 76,000 and draws 21.65 mW outside the memories against 21.2 mW. Both
misses are listed in ``signoff/pending``. It meets the crossing goal with
87 hold buffers against 500, and its spare check passes. Every figure of
this section comes from rcal2-route-5: from those checks, from the
project's own checks of its final layout, or from the views that ``make
BLOCK=rcal2 handoff`` wrote from a rebuild of it in a clean clone, whose
final DEF is rcal2-route-5's byte for byte, as each paragraph says. Figures
of release 2.0 are those of rcal2-route-3 and are labelled so, and figures
of rcal2-route-4, release 2.1's first layout, are labelled with that run.

Cell name and views
-------------------

An SoC that holds both blocks needs two cell names, so every view of rcal2
names the cell ``rcal2``: the top cell of the GDS, the LEF macro, the cell
of each timing model (libraries ``rcal2_ss``, ``rcal2_tt`` and
``rcal2_ff``), the module of both netlists, the design of each SPEF file and
the ``current_design`` of each constraint file. The RTL's top module is
``rcal`` for both blocks, and the flow renames only the top when it writes
the views. Every instance, net and pin inside keeps its name from the
layout, so rcal2's paths start at the same units as rcal's (``u_bank``,
``u_regs``, ``u_clkrst.u_aclk_mux``, ``g_lane[0]``, and ``g_lane[1]``
besides). The read-back checks hold every view to the name ``rcal2``.

``make BLOCK=rcal2 handoff`` writes the files of section Views into
``build/rcal2/views/`` under the new name: ``rcal2.gds``, ``rcal2.lef``,
``rcal2.v``, ``rcal2_pg.v``, ``rcal2_ss.lib``, ``rcal2_tt.lib``,
``rcal2_ff.lib``, the SPEF files of the same corners, ``rcal2_func.sdc`` and
``rcal2_shift.sdc``, with ``spares.txt`` and ``cells/`` beside them. On
rcal2-route-5 the plain netlist holds 77,927 instances with the memories,
and the power-aware one 370,575 with the taps and fillers.

Both GDS files hold the kit's cells, the empty ``fakeram_256x128`` and the
via cells of the layout under the same names. In release 2.0 the 227 cell
names that ``rcal2.gds`` of rcal2-route-3 shared with ``rcal.gds`` of
route-9 had the same shapes and instances in both files, so a merge of the
two blocks could keep either copy. That comparison was not made on the
files of rcal2-route-5 and route-12, so a merge of release 2.1's blocks
should compare the shared cells first.

Outline and pins of rcal2
-------------------------

The outline is 481.680 x 118.800 um, frozen with rcal2's RTL, and the views
describe it unrotated (R0), with the PHY to the south. The edges serve as in
rcal. The PHY streams enter on the south edge, the calibrated estimates leave
on the north edge above the coefficient memories, and AXI4-Lite, clocks,
resets and test sit on the east edge. The west edge has no pins. Signal pins
sit on M4 to M7. rcal2's pins stand elsewhere than rcal's, so an SoC routed
to one block cannot take the other in the same slot.

Each signal pin's layer and rectangle are given by the pin table
``flow/pins_rcal2.txt``, from which the flow draws the pins, and the
floorplan check holds every layout of rcal2 to it. The table was written
from rcal2-route-2, and its 316 pins match ``rcal2.lef`` of rcal2-route-5 in
layer and rectangle, so the pins are release 2.0's. The positions below are
the pins' centres in that abstract.

.. list-table::
   :header-rows: 1
   :widths: 32 10 32 14 12

   * - Ports
     - Edge
     - Position, from the south-west corner
     - Layers
     - Pins
   * - ``meas_*``, ``chest_*``
     - south
     - x from 168.6 to 312.8 um
     - M5, M7
     - 125
   * - ``cal_*``
     - north
     - x from 170.7 to 253.7 um
     - M5, M7
     - 46
   * - ``scan_in``, ``test_mode``, ``scan_en``, ``scan_out``
     - east
     - y from 1.8 to 50.4 um
     - M4, M6
     - 34
   * - ``clk``
     - east
     - y = 55.8 um
     - M6
     - 1
   * - ``s_axi_*``, ``irq``, ``aclk``, ``rst_n``, ``aresetn``
     - east
     - y from 78.3 to 117.9 um (``aclk`` at 92.6 um, ``irq``, ``aresetn``
       and ``rst_n`` at 107.5, 108.5 and 109.0 um), except
       ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` at y 0.7 to 1.5 um
     - M4, M6
     - 110

Power of rcal2
--------------

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 1.6 um wide, the
full height of the block and 21.6 um apart, as in rcal: 22 ``VDD`` straps
from x = 6.4 um and 23 ``VSS`` straps from x = 3.2 um (left edges). The SoC
connects to them on M9.

Sign-off's power analysis of rcal2-route-5 gives 107.29 mW for the workload
run at the typical corner, of which 85.65 mW in the memories at their stated
2 mW each, 5.70 mW in the clock network and 21.65 mW outside the memories in
all (release 2.0, rcal2-route-3: 107.37 and 5.65 mW). By class (``make
BLOCK=rcal2 power-classes``), the 162 spare flip-flops draw 0.15 mW and the
1,189 hold buffers 0.12 mW. Its static IR analysis, on the assumptions of
section Power, gives the block's share of the 3% limit below. Both are
estimates, because the memories' power is stated rather than characterized.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop inside the block
     - Where
     - Left for the SoC grid
   * - ``VDD``
     - 5.13 mV, 0.73%
     - a leaf buffer of the ``clk`` tree in the strip west of centre
       (``clkbuf_leaf_127_clk``), at (133.8, 18.6) um
     - 15.9 mV, 2.27%
   * - ``VSS``
     - 5.06 mV, 0.72%
     - the coefficient memory ``u_coef.g_mem[3]``, at (246.3, 75.7) um
     - 15.9 mV, 2.28%

Clocks of rcal2
---------------

The clocks, their relation, the test clock multiplexer and the 20 ps limit
on the difference between their port arrivals in ``func`` are rcal's
(section Clocks). rcal2-route-5 places the multiplexer at (478.6, 51.6) um,
near the ``clk`` pin, about 40 um below the ``aclk`` pin. rcal2 has 293 clock
gates, with 13,567 of its 14,388 flip-flops behind them (register census of
rcal2's synthesized netlist of release 2.1).

On rcal2-route-5 four buffers at the root of ``aclk``'s tree matched the
means within 5.8 ps. The crossing balance then read the ``clk``-to-``aclk``
direction 108.6 ps the looser. One more buffer brought that to 90.0 ps with
``aclk``'s mean 11.6 ps after ``clk``'s at SS on the stage's own estimate,
and it was kept. A second would have put the mean 29.3 ps after, beyond the
15 ps allowed, so it was taken out again (rcal2-route-4 kept none). The
mean arrival at the registers, measured from the ports, is given below as
sign-off measures it on rcal2-route-5 and as the views' own timing gives
it. On sign-off's extraction ``aclk``'s registers take an edge 13.7 ps
after ``clk``'s at SS, 7.1 ps after at TT and 3.1 ps after at FF. The views
put every mean 17 to 36 ps earlier, and ``aclk``'s 10.1 ps after ``clk``'s
at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, sign-off
     - ``aclk``, sign-off
     - ``clk`` in ``shift``, sign-off
     - ``clk``, views
     - ``aclk``, views
   * - SS
     - 514.1 ps
     - 527.8 ps
     - 514.2 ps
     - 481.6 ps
     - 491.7 ps
   * - TT
     - 384.9 ps
     - 392.0 ps
     - 384.9 ps
     - 362.4 ps
     - 368.5 ps
   * - FF
     - 311.8 ps
     - 314.9 ps
     - 311.7 ps
     - 294.6 ps
     - 298.0 ps

``clk``'s mean at SS is 6.0 ps earlier than on rcal2-route-3 (520.1 ps by
sign-off) and 27.7 ps earlier than on rcal2-route-4 (541.8 ps). Sign-off
reads a clock skew of 53.1 ps inside the block (rcal2-route-3: 44.5 ps). At
the port registers it reads 28.1 ps on ``clk`` and 9.2 ps on ``aclk`` in
``func`` at SS, and 33.1 ps in ``shift``.

rcal2 has rcal's north strip, one ``BUFx12f`` beside each memory's clock
pin, and from release 2.1 the port buffer of ``cal_ready`` beside its pin
(x = 237.4 um). The project's own clock slew check on rcal2-route-5
(``make BLOCK=rcal2 clock-slew``), on the flow's final extraction, read all
19,769 pins of the clock network in ``func`` and the 19,221 that ``clk``
reaches in ``shift``, and every pin met the 60 ps limit at every corner. The
table gives ``func``. ``shift`` reads the same memory pins, ``clk`` port and
worst other pin at TT and FF, but its worst other pin at SS is 50.3 ps,
because the ``aclk`` port's net is no clock in ``shift``. The memory clock
pins are read in the memory's 20 to 80% thresholds. Sign-off's own item,
which covers the 14,550 register clock pins at TT, reads 28.4 ps at worst
against the check's 28.3 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst memory clock pin
     - Worst other pin
     - ``clk`` port
     - ``aclk`` port
   * - SS
     - 25.6 ps
     - 52.9 ps
     - 43.8 ps
     - 52.6 ps
   * - TT
     - 18.3 ps
     - 41.7 ps
     - 28.7 ps
     - 33.5 ps
   * - FF
     - 14.5 ps
     - 39.9 ps
     - 21.1 ps
     - 23.4 ps

The worst other pin at SS is the multiplexer's ``aclk`` input, at the end
of the ``aclk`` port's net, as on rcal2-route-4, and at TT and FF the input
of a buffer of a gated ``clk`` tree (``clkbuf_6_4_0__2049_``). The ports'
figures take each clock port as driven by a ``BUFx2_ASAP7_75t_R``, as
rcal's do. The ``aclk`` port drives the wire down to the multiplexer, about
40 um on rcal2-route-5 as on rcal2-route-4. At SS the port reads 52.6 ps
(rcal2-route-4: 49.1 ps, rcal2-route-3: 16.8 ps) and the multiplexer's
input 52.9 ps, which leaves ``aclk`` only 7.1 ps under the limit. The SoC
must deliver each clock with no more than 60 ps of slew, as for rcal, and
should not drive ``aclk`` more weakly than the ``BUFx2_ASAP7_75t_R``
assumed here.

Sign-off of rcal2-route-5 reads the worst slacks below. The views' own
timing, which reads ``rcal2.v`` with each corner's SPEF and each mode's
constraints in OpenROAD (``make BLOCK=rcal2 handoff``), reads no figure
below zero. It times ``shift`` at SS only.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - Views
     - Where
   * - setup at SS, ``func``
     - +17.0 ps
     - +9.5 ps
     - sign-off: in the apply unit, from ``weight_data[1]`` to
       ``product_q[31]``, then lane 0's multipliers from +27.1 ps
   * - setup at TT and FF, ``func``
     - +280.0 ps, +347.7 ps
     - +279.2 ps, +346.9 ps
     - sign-off: from ``chest_valid`` (TT) and ``cal_ready`` (FF) to the
       enable of the apply unit's buffer clock gate
   * - setup at SS, ``shift``
     - +3.87 ns
     - +3.79 ns
     - sign-off: from ``scan_en`` to the scan enable of the apply unit's
       ``out_value[13]``
   * - hold at FF, ``func``
     - +12.1 ps
     - +11.3 ps
     - sign-off: in lane 0's slice 4, a scan link from ``top_q[29]`` to the
       scan input of a slot register
   * - hold at FF, ``shift``
     - +11.7 ps
     - not timed
     - sign-off: the read word of the indirect access, from the bridge's
       ``access_rdata[49]`` into a data byte of the register file
   * - hold at SS, both modes
     - +20.8 ps
     - +14.3 ps
     - sign-off: read data of bank 12's memory into a slot register of lane
       0's slice 6

rcal2-route-5 meets the 8 ps hold goal beyond the uncertainty at FF by
3.7 ps, in ``shift``. Its setup at SS is 18 ps lower than rcal2-route-4's
(+35.4 ps), because global routing repairs setup by sizing alone and no
longer buffers against its wire estimate. Its crossings between ``clk`` and
``aclk`` carry 87 hold buffers (rcal2-route-4: 850, rcal2-route-3: 1,591),
all bound by ``func`` at FF.

The hold exceptions of section "Timing inside the block" hold for rcal2 as
well. rcal2's functional constraints take the hold check off the indirect
access's request and read words between ``clk`` and ``aclk``, so an SoC
that times rcal2 flat must read the two ``set_false_path -hold`` lines with
the block's constraints, for each copy. They are in the hand-off SDC,
``rcal2_func.sdc``. The timing models hold no internal path. In ``shift`` the same paths keep their
hold check and take 295 hold buffers on rcal2-route-5, and the worst hold
end of ``shift`` at FF, in the table above, is one of them. The views'
worst ends and the cause of the difference between the two extractions
were not traced on rcal2-route-5.

Resets of rcal2
---------------

``rst_n`` and ``aresetn`` behave as section Resets gives for rcal, with the
same minimum of 8 cycles of their own clock. Each reset runs from its pin on
the east edge, at y = 109.0 um (``rst_n``) or 108.5 um (``aresetn``), to the
synchronizer of its domain, whose asynchronously reset stages rcal2-route-5
places at the foot of the east column, at about (413.7, 0.1) um for
``rst_n`` and (414.1, 7.4) um for ``aresetn``. As for rcal, the models do
not judge the two resets, and the SoC treats them as asynchronous inputs.

Scan chains of rcal2
--------------------

The 16 scan ports and their use are rcal's (section Scan): 15 chains of the
``clk`` domain and one of the ``aclk`` domain, all shifted on ``clk`` at
10 ns while ``aclk`` is unused. The rules of section Scan for the
AXI4-Lite ports and ``irq`` in capture, for changing ``test_mode`` and for
the reset after test hold for rcal2 as well. The chains are longer, so one
load takes 938 shift cycles, 9.38 us at 100 MHz. The flow writes each
chain's order to ``build/rcal2/flow/scan_chains_ordered.txt``, from which
the lengths below are taken for rcal2-route-5. The project's scan shift
simulation (``make BLOCK=rcal2 scan-shift-final``), with ``aclk`` held low,
passed on rcal2-route-5's final netlist in signoff-10 with no mismatch on
any chain. The data column gives what it read at ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops in each
     - Data at ``scan_out``
   * - 0, 2, 4, 6, 8, 10 and 12
     - ``clk``
     - 937
     - inverted
   * - 1, 3, 5, 7, 9, 11 and 13
     - ``clk``
     - 938
     - as shifted in
   * - 14
     - ``clk``
     - 938
     - as shifted in
   * - 15
     - ``aclk``, shifted on ``clk``
     - 321
     - inverted

That is 14,384 scan flip-flops. The four asynchronously reset synchronizer
stages and the 162 spare flip-flops stand outside the chains. Lengths are
rcal2-route-3's, but the order along each chain differs from
rcal2-route-4's. The SoC's test patterns for rcal2 come from rcal2's own
views of release 2.1, and its test controller must bring out or concatenate
rcal2's 16 chains beside those of every copy of rcal.

Port budgets of rcal2
---------------------

The budgets, drive and load are rcal's (section Port budgets), counted from
the mean clock arrival at rcal2's own registers, and in ``shift`` every
timed port, the AXI4-Lite ports and ``irq`` included, counts from ``clk``.
For example, sign-off of rcal2-route-5 sees the registers of ``clk`` take
an edge on average 514.1 ps after it reaches the ``clk`` port at SS. Data
that the PHY launches on that edge must then reach its port within 500 ps
of the mean arrival, 1,014.1 ps after the edge reached the ``clk`` port,
where rcal's route-12 allows 1,039.1 ps. An SoC that balances its PHY and
steering registers to each block's own mean arrival keeps the same budgets
for both blocks.

``rcal2_func.sdc`` and ``rcal2_shift.sdc`` carry the budgets, written on
rcal2's routed netlist against the clock pin of the register nearest the
mean arrival at SS, as rcal's files are.

Timing models of rcal2
----------------------

rcal2's models are written as rcal's, one session a corner from the
functional constraints without driving cells, so their setup and hold arcs
hold the block's on-chip variation and their clock-to-output arcs do not.
The SoC must derate the arcs of ``rcal2`` by 5%, early and late, as it does
those of ``rcal``. ``make BLOCK=rcal2 handoff`` compared each model with
flat timing of ``rcal2.v`` with its SPEF under the same boundary as rcal's
and the same bounds. On rcal2-route-5 all 580 port paths of each corner
were within 0.33 ps optimistic and 1.13 ps pessimistic:

.. list-table::
   :header-rows: 1

   * - Corner
     - Most optimistic
     - Most pessimistic
     - ``rst_n``, ``aresetn`` (not judged)
   * - SS
     - +0.27 ps, setup at ``s_axi_wstrb[1]``
     - -1.13 ps, output setup at ``chest_ready``
     - +425.8 ps, +404.1 ps
   * - TT
     - +0.29 ps, setup at ``s_axi_wdata[12]``
     - -0.93 ps, output setup at ``s_axi_rdata[12]``
     - +306.3 ps, +279.1 ps
   * - FF
     - +0.33 ps, setup at ``s_axi_araddr[2]``
     - -0.89 ps, output setup at ``chest_ready``
     - +238.5 ps, +207.5 ps

In release 2.0 (rcal2-route-3) the hold of ``cal_ready`` came within
0.04 ps of the 4 ps bound at FF. With its port buffer now beside the pin,
no port of rcal2-route-5 reads more than 0.33 ps optimistic.

Spare cells of rcal2
--------------------

rcal2-route-5 carries 1,656 spare cells in 90 clusters, by the rules of
section Spare cells: 1,386 gates and flip-flops and 270 tie cells, 2.13% of
its 77,907 standard cells. A cluster has rcal's 17 cells, 2 more in the 54
clusters among lane and gather logic and 1 more in the 18 with a
``dff_aclk``. Seventy-two clusters stand in the strip below the memory row,
up to y 32 um and across the foot of the east column, and eighteen in the
rest of the column (x 425 to 481 um, up to y 118 um). The 18 ``dff_aclk``
spares sit near the ``aclk`` flip-flops, in clusters between x 139 and
417 um. The reach leaves out the 21 cells above the memory row's top edge
that belong to the clock tree or to a port, among them the 20 memory clock
buffers of the north strip and the port buffer of ``cal_ready``
(rcal2-route-4: 23).

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
   * - ``inv``, ``tielo``
     - 180 each
   * - ``buf``, ``nand2``, ``nor2``, ``or2``, ``xor2``, ``ao22``, ``ao21``,
       ``oa21``, ``oai22``, ``and4``, ``tiehi``
     - 90 each
   * - ``and2``, ``dff_clk``
     - 144 each
   * - ``dff_aclk``
     - 18

The spare check of rcal2-route-5 (``make BLOCK=rcal2 spare-check``) passes.
On rcal2-route-4 it failed on one ``aclk`` flip-flop of the register file
in the east column, 28.1 um from the nearest ``dff_aclk`` spare, and
rcal2-route-5 has every ``aclk`` flip-flop within 13.2 um of one:

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-5
     - Limit
   * - largest distance from a cell to the nearest spare of a kind
     - 14.58 um (``buf``), over 76,218 standard cells
     - 15 um
   * - largest distance from an ``aclk`` flip-flop to a ``dff_aclk`` spare
     - 13.18 um, over 323 flip-flops
     - 15 um
   * - largest tie-cell load, pins and wire
     - 15.46 fF (21 pins and 7.3 um of wire)
     - 23 fF
   * - spares used by a change
     - 0
     -

The views check notes 1,476 spare outputs that drive no net, the 1,386
gates and flip-flops and the 90 tie-highs. A metal-only fix takes a spare
as section "The metal-only ECO" describes. rcal2-route-5's worst setup
slack at SS is +17.0 ps and its worst hold slack at FF +11.7 ps by
sign-off. By the detours of that section even a cluster 6 um away (15 to
17 ps) uses up all the setup slack of its two worst paths, in the apply
unit. Lane 0's multipliers follow at +27.1 ps, where a cluster within about
6 um fits, and a fix on those paths that needs a farther spare may need new
masks on every layer.

One SoC with both blocks
------------------------

An SoC that holds both blocks instantiates two cells, ``rcal`` from rcal's
views and ``rcal2`` from rcal2's, and links each to its own netlist, LEF,
Liberty models, SPEF and constraints. The two netlists define one module
each, under different names, and their instances are only the kit's cells
and the memory, so both can be read into one netlist of the SoC. Each block
keeps its own clocks, resets, AXI4-Lite window, interrupt and scan ports.

The RTL cannot serve both cells in one compilation, because both blocks are
built from the module ``rcal`` and its units, with the lane count set by the
define ``RCAL_LANES``. An RTL simulation of the SoC must therefore compile
the RTL twice, once as it stands for rcal and once with ``RCAL_LANES=2`` and
the top module renamed ``rcal2``, each into a library of its own, since the
two compilations define the same lower modules. Alternatively it simulates
the netlists ``rcal.v`` and ``rcal2.v`` with the kit's cell models, which
need no renaming.
