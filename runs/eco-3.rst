==========================================================================
eco-3: release 2.2 on rcal, IRQ_STATUS cleared by a clk reset, in metal
==========================================================================

Eco-3 makes release 2.2 of rcal as a metal-only ECO on release 2.1's routed
layout (run route-12), from nine spare cells of cluster c23 (block
specification, "Release 2.2 ECO"). Release 2.2's first layout of the mend,
route-13, laid the block out anew and came out worse than route-12 in every
goal figure (14.83 against 14.71 mW outside the memories, 4.06 against
4.00 mW in the clock network), for a change of one flip-flop and a few
gates.

The start was rebuilt by ``make layout`` in a clean checkout of release
2.1's commit a29f78e; its flow timing was route-12's (setup +35.1 ps at SS,
hold +10.2 ps at FF, the sign-off figures +35.4 and +10.2 ps). ``make
eco-synth`` synthesized the patched RTL, ``make eco-layout`` edited the
start with ``eco/irq_clear.tcl``, routed the touched nets with every other
net held and wrote the final views, and ``make eco-checks`` ran the own
checks. No cell was added, removed, resized or moved. Sign-off's layout,
timing, power, IR, clock, frozen, bench and goal checks ran with
``--record`` (``signoff run signoff/rcal_eco.toml --only design,bench,frozen,
placement,macros,grid,routing,power,ir,slack,constrained,exceptions,
electrical,clocks,goals -j 5 --record``, 20 minutes)::

    FAIL  goals        12 of 13 items passed, 0 s
            fail clock_power_mw: 4.0001 (at most 3.94)
    SIGNOFF FAIL rcal-eco22 (not signed off): 14 passed; failed: goals; not applicable: record

The clock power goal is release 2.1's miss, kept by a change that keeps the
tree. The other checks (lock, coverage, mutants, gatesim, equiv, rtl,
crossings, DRC, LVS and the rest) run in the release run signoff-13.

.. image:: eco-3.png

The picture shows the strip around x = 150 to 260 um with the used spares
(green, cluster c23 at about 196 um, 4 um) and the rerouted nets (yellow).
The two long nets are the copy of ``clk_rst_sync_n`` that the NOR and the
buffer join and the scan enable that the spare flip-flop takes; both kept
their wires and gained branches.

Paths through a memory, power and IR drop rest on the typical-only SRAM
model and the memories' stated 2 mW, so those figures are estimates.

The edit
========

Each status bit's own state enters the logic of its next state at one net,
found by tracing back from the flip-flop's D::

    ECO: irq_status[0] enters u_regs._1781_/A1 (OA222x2_ASAP7_75t_R) on u_regs._0246_, complement
    ECO: irq_status[0] enters u_regs._1781_/B1 (OA222x2_ASAP7_75t_R) on u_regs._0246_, complement
    ECO: irq_status[1] enters u_regs._1785_/B (AO21x1_ASAP7_75t_R) on u_regs._0247_, complement
    ECO: irq_status[2] enters u_regs._1791_/A1 (AOI22x1_ASAP7_75t_R) on u_regs._0512_, state
    ECO: irq_status[3] enters u_regs._1799_/A1 (AO21x1_ASAP7_75t_R) on u_regs._0521_, state
    ECO: gates from cluster c23, 9.30 um from the status flops, for and 3 or 2 nor 1 inv 1 buf 1

.. list-table::
   :header-rows: 1

   * - Spare
     - For
   * - ``dff_aclk``
     - ``clk_running``, joined to chain after ``u_regs.start_toggle`` on
       ``clknet_leaf_11_aclk``
   * - ``oa21`` (inputs paired) and ``buf``
     - its D, ``aclk_rst_sync_n`` AND ``clk_rst_sync_n`` through the buffer
   * - ``nor2``, ``inv``
     - ``clk_reset_entry`` and its complement
   * - ``ao22`` and ``or2`` (bits 0 and 1); ``and2`` and ``and4`` (bits 2
       and 3)
     - each bit's state held back

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new
     - 9
   * - cut from a load (the four entries of the state, the scan link into
       ``irq_status[2]``)
     - 5
   * - only gaining pins (copies of both synchronized resets, the scan
       enable)
     - 3
   * - tie nets that lost pins, each keeping its tie cell
     - 2
   * - rerouted in all
     - 19

What it took
============

The first version took the nearest spare for every gate, which put bit 3's
AND in cluster c27, 35 um east. The router left three violations there,
end-of-line spacing on M2 between the AND's new output net and c27's tie
net, which had lost pins and was routed again::

    Error: route_nets.tcl, 82 the router left 3 violations on the ECO's nets

The gates now come from one cluster, the nearest that holds enough unused
spares for every role, and route with no violation.

The first finished layout read a slew of 341 ps against 320 at
``load_slew18194/A``, on a net that the ECO did not touch. The finish step
extracted in the router's own session, which reads wires otherwise than
the flow's final stage and sign-off; it now extracts as they do, and no pin
is over a limit.

rcal2's first ECO left its ``clk_running`` D, fed by a copy of the ``clk``
domain's reset beside it, at +8.1 ps of hold at FF in sign-off's timing
(run rcal2-eco-1), so on both blocks that copy now comes through the
cluster's buffer. On rcal the path had +120.7 ps before the buffer.

Release 2.1 against release 2.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1 (route-12)
     - Release 2.2 (eco-3)
   * - placed instances; cells added, removed, resized, moved
     - 51,983
     - 51,983; 0, 0, 0, 0
   * - spare cells used; nets rerouted
     - 0 of 1,246; none
     - 9 (all in c23); 19
   * - setup at SS ``func`` (TT, FF); ``shift``
     - +35.4 ps (+240.2, +322.9); +3.68 ns
     - +35.4 ps (+240.2, +322.9); +3.68 ns
   * - hold at FF, both modes; at SS
     - +10.2 ps; +25.0 ps
     - +10.2 ps; +25.0 ps
   * - ECO's own register inputs (flow): the four status bits'
       D, ``clk_running``'s D
     - the new paths do not exist
     - setup at SS at least +395.4 ps; hold at FF at least +13.5 ps
       (``irq_status[2]``)
   * - clock skew, port skew
     - 38.4 ps, 21.1 ps
     - 38.5 ps, 21.1 ps
   * - clock network slew at SS, TT, FF
     - 51.9, 39.7, 35.3 ps
     - 51.9, 39.7, 35.3 ps
   * - power; outside the memories; clock network (goals 100.9, 14.8,
       3.94 mW)
     - 100.34; 14.71; 4.00 mW
     - 100.34; 14.71; 4.00 mW
   * - static IR drop, worst rail
     - 1.20%
     - 1.20% (8.4 mV)
   * - wire, vias
     - 984,088 um
     - 984,159 um, 737,040
   * - scan chains
     - 16 chains, 9,785 scan flip-flops
     - 9,786, the spare flip-flop in the chain of ``irq_status[2]``
   * - mask layers that differ
     - none, the start
     - 10: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6; M1, M7, M8, M9 and every
       base layer unchanged

Own checks
==========

``make eco-checks``::

    PASS: 16 chains, 9786 scan flops, in the order of the stitcher's report (1 of them spares), 109 unused spare flops outside them
    scan shift: PASS on build/eco/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (7.3 s)
    PASS: 13047 clock network pins within the limit in func at slow, worst 51.9 ps at clkbuf_7_0__f_aclk/A (limit 60.0 ps)
    PASS: every instance is on the approved list, SLVT 4.50% of 53872 (at most 32%)
    PASS: 1246 spares in 69 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF, 9 used by a change
    PASS: only the 19 nets that the edit touched changed
    PASS: no base layer differs; 10 metal mask layers to make: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    ECO own checks: PASS

The equivalence checker proved the ECO's netlist equal to the patched RTL
(``EQUIVALENT``, exit 0), with ``scan_en`` at 0. The mask list first
stopped on the layer 32/0, the north strip's fence that the DEF reader
draws after the placement blockages and that no layer file names; the
ECO's layer map now names it. ``make eco-handoff`` wrote and read back the
views, the models within 0.25 ps optimistic and 1.60 ps pessimistic of flat
timing.

Not checked
===========

The sign-off run above left out the function, equivalence, DRC and LVS
checks, which the release run signoff-13 runs. The mask list compares the
GDS files that the flow writes, in which the memories are empty boxes.
