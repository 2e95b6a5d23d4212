========================
Maltase-RCAL integration
========================

``rcal`` is a flat hard block of 457.488 x 112.320 um on ASAP7. It holds one
solver lane, twenty 256 x 128 memories in a row along its north edge and about
52,000 placed instances, and runs on two clocks: ``clk`` at 800 MHz and ``aclk``
at 400 MHz. The SoC carries three copies, one for each radio, each in a slot
between the baseband PHY (south) and the steering-matrix block (north). Every
copy has its own clocks, resets, AXI4-Lite window and scan ports, and nothing
is shared between the copies. What the block does at its ports and registers
is in the Maltase-RCAL interface specification; this note covers what the SoC
needs to place, power, clock and time it.

Every figure below comes from the layout of run eco-1 (release 1.2), its
sign-off run and its views, unless it names another run. That layout is the
one of run route-5 (release 1.1) with the held start added by a functional
ECO (Maltase-RCAL block specification, section "Functional ECO"). It keeps
route-5's ports, outline, pins, placement, clock tree and power grid and adds
7 cells and 21 rerouted nets, so its timing, power and IR figures are
route-5's to the digits given here. Release 1.1 has the function, ports,
outline and pins of release 1.0 and puts the register banks behind clock
gates.

Views
=====

``make handoff`` builds the views from the final routed database into
``build/views/`` and reads each one back: OpenROAD reads the abstract, the
three timing models and the netlist and checks that they agree pin for pin,
reads the netlist with each corner's SPEF and each mode's constraints and
checks that every driver is annotated and every endpoint constrained, and
KLayout checks that every pin of the abstract is labelled on its own shape in
the GDS. The verdicts are kept in ``build/views/reports/``. ``make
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
     - netlist for simulation and timing, without taps and fillers
   * - ``rcal_pg.v``
     - netlist with every cell and its ``VDD`` and ``VSS`` connections, for
       LVS
   * - ``rcal_ss.lib``, ``rcal_tt.lib``, ``rcal_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``rcal_ss.spef``, ``rcal_tt.spef``, ``rcal_ff.spef``
     - parasitics of the routed block, extracted with the kit's rules
   * - ``rcal_func.sdc``, ``rcal_shift.sdc``
     - the block's constraints in each mode, with the port budgets
   * - ``cells/final_cells.txt``
     - approved-cell report of the routed layout: instances, instances off
       the list and Vt shares for each class of cell
   * - ``cells/approved_cells.py``
     - the script that derives the approved list from the kit and wrote the
       report

Each timing model is written in a session of its own corner, from the
functional constraints without the inputs' driving cells, so that no arc
carries an outside driver. Its setup and hold arcs already hold the block's
on-chip variation (5% on cells and wires, 10% on the memories), but its
clock-to-output arcs do not. The SoC must therefore derate the arcs of
``rcal`` by 5%, early and late, as it does its own cells. Without that derate
every output read 33 to 53 ps more slack at SS than flat timing of the block
gave on run route-3, for maximum and minimum delay alike.

``make handoff`` times each model against the flat netlist with its SPEF,
under one boundary (``constraints/model_boundary.sdc``), and fails where a
port's slack differs by more than 4 ps, half the hold uncertainty, where the
model is optimistic, or 10 ps where it is pessimistic. On eco-1 the 580
port paths of each corner are within 1.8 ps optimistic and 2.8 ps
pessimistic. The two
resets are shown but not judged. The block bounds each of them by a maximum
delay of one period of its clock from the port to the synchronizer, which a
model cannot carry, and the model times them as a recovery check behind the
clock tree instead, which allows an assertion 202 to 432 ps later. That bound
is met inside the block, so the SoC should treat ``rst_n`` and ``aresetn`` as
asynchronous inputs, which need only the minimum assertion length of section
Resets, and not read the models' arcs at those pins as a budget. The kit ships one set of extraction rules,
so the three SPEF files carry the same parasitics and differ only in name.

The constraint files are written on the routed netlist with propagated
clocks. Their port delays count from the clock pin of the register nearest
the mean clock arrival at SS, which ``rcal.v`` contains, so they serve a flat
timing run of the block with ``rcal.v`` and a SPEF file.

The memory has a typical timing view only, which serves at every corner.
Every timing figure of a path through a memory is therefore an estimate,
including the models' arcs that reach a memory.

Outline and pins
================

The views describe the block unrotated (R0), with the PHY to the south. Signal
pins sit on M4 to M7, and the west edge has none.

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
     - x from 160.2 to 213.0 um, about the centre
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

Sign-off's power analysis of eco-1 gives 99.95 mW for the workload run at
the typical corner, of which 85.63 mW in the memories at their stated 2 mW
each, 3.71 mW in the clock network and 14.32 mW outside the memories in all
(release 1.0: 100.94 mW and 15.31 mW). These are estimates, because the
memories' figure is stated rather than characterized.

Static IR drop must stay within 3% per rail. In a hierarchy the drops of the
levels add, so the limit is shared out: the SoC grid, from its supply to the
block's M9 straps, may use only what the block leaves. The block's share below
is an estimate, from sign-off's static analysis of the routed block of run
eco-1: the workload run's activity, every memory at 2 mW, the typical
corner (0.7 V), and the supply taken as ideal at all of the block's M9
straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop inside the block
     - Where
     - Left for the SoC grid
   * - ``VDD``
     - 6.6 mV, 0.94%
     - a clock-tree leaf buffer at (440.3, 107.7) um
     - 14.4 mV, 2.06%
   * - ``VSS``
     - 8.9 mV, 1.27%
     - the same buffer, at (440.3, 107.5) um
     - 12.1 mV, 1.73%

The SoC must check its own drop at every copy's straps against these shares.

Clocks
======

``clk`` (1.25 ns) clocks everything except the register file, which runs on
``aclk`` (2.5 ns). The two are synchronous: the SoC divides ``aclk`` from the
source of ``clk``, and every rising edge of ``aclk`` is aligned with a rising
edge of ``clk``. The crossings between them have no synchronizer and are timed
as ordinary paths (Maltase-RCAL block specification, section "Clocks").

The clock network inside the block was built to a slew limit of 60 ps at
every pin, in both modes and at every corner (block specification, "Clock
slew"), and the constraints carry that limit. On eco-1 the worst pin reads
47.1 ps at SS, 37.2 ps at TT and 33.8 ps at FF, so a later ECO that loads a
leaf has about 13 ps left there, and more on most leaves.

Every register clock passes one clock gate (the kit's ICG cell behind the
``clock_gate`` wrapper) between the port and the register: 207 gates, each
beside its bank, and three coarse gates for the pipelines of the lane core,
the smoother and the apply unit. The gates' test enable is ``scan_en``, so
all of them are open in scan shift. The gates, and tree buffers that stand
closer than in release 1.0, add about 75 ps of insertion at SS.

The clock edges may reach the ``clk`` and ``aclk`` ports at most 20 ps apart
in ``func`` and 50 ps apart in ``shift``, in either direction, at every
corner. The block's constraints add that difference to every path between
the two clocks, so the SoC must meet it and check it in its own timing run,
for each copy.

Inside the block the ``aclk`` tree is aligned to the ``clk`` tree, with
buffers at its root where it would arrive early. The mean arrival at the
registers, as sign-off measures it from the ports, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``aclk``
   * - SS
     - 505.6 ps
     - 504.2 ps
   * - TT
     - 377.2 ps
     - 376.2 ps
   * - FF
     - 303.8 ps
     - 302.0 ps

These are sign-off's figures for run eco-1.

Every path inside the block keeps at least 8 ps of hold slack at sign-off
beyond the 8 ps hold uncertainty, at FF and in both modes (eco-1: +9.9 ps
in both, at a memory address input), so that flat timing at the SoC, which
reads hold inside a block a few ps worse, and a metal-only ECO after release
start with room. Setup at SS has +27.9 ps. The timing models
carry the same insertion as their clock tree paths, which the SoC's clock
tree can balance against.

Both trees are built to a slew of at most 60 ps at every pin and corner, the
clock ports included (Maltase-RCAL block specification, section "Clock
slew"). The block's figures take each clock port as driven by a
``BUFx2_ASAP7_75t_R``, which gives 36.0 ps at ``clk`` and 16.2 ps at ``aclk``
at SS on run slew-1. The SoC must deliver each clock at the port with no more
than 60 ps of slew, and an ECO inside the block is held to the same limit.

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
``scan_out`` bit at 0. With ``test_mode`` high and ``scan_en`` high, the
tester shifts the 16 chains through ``scan_in[15:0]`` and ``scan_out[15:0]``
with both clocks at 10 ns, in phase. Chains 0 to 14 run on ``clk`` and chain
15 on ``aclk``, and no chain mixes the two clocks. On run eco-1's layout
chains 0 to 14 hold 631 flip-flops each, but 630 in chains 0, 5 and 10 and
632 in chain 4, which took the ECO's new register, and chain 15 holds 321.
In shift every timed port has a budget of 4.0 ns. The SoC's test controller
must bring out or concatenate the chains of all three copies, 48 in all.

``rst_n`` and ``aresetn`` must stay high through shift and capture. Every
clock gate's enable holds its domain's synchronous reset, so with a reset low
every gate would be open in capture and the flip-flops would capture their
reset values.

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

For example, at SS the registers of ``clk`` see an edge on average 505.6 ps
after it reaches the ``clk`` port. Data that the PHY launches on that edge
must then reach its port within 500 ps of the mean arrival, that is
1,005.6 ps after the edge reached the ``clk`` port.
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
(interface specification, section "Releases 1.1 and 1.2").
