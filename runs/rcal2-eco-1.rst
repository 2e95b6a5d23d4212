==========================================================================
rcal2-eco-1: release 2.2 on rcal2, IRQ_STATUS cleared by a clk reset
==========================================================================

Rcal2-eco-1 makes release 2.2 of rcal2 as a metal-only ECO on release 2.1's
routed layout (run rcal2-route-5), from nine spare cells, with the edit
script of rcal's run eco-3 (block specification, "Release 2.2 ECO").
Release 2.2's first layouts of the mend, rcal2-route-6 and rcal2-route-7,
laid the block out anew and placed 79,352 and 78,565 cells against
rcal2-route-5's 77,907, and drew 21.76 and 21.69 mW outside the memories
against 21.65 mW.

The start was rebuilt by ``make BLOCK=rcal2 layout`` in a clean checkout of
release 2.1's commit a29f78e; its flow timing was rcal2-route-5's (setup
+16.8 ps at SS, hold +12.1 ps at FF; the sign-off figures +17.0 and
+11.7 ps). No cell was added, removed, resized or moved. Sign-off's layout,
timing, power, IR, clock, frozen, bench and goal checks ran with
``--record`` (the options of eco-3, 28 minutes beside other runs)::

    FAIL  goals        11 of 13 items passed, 0 s
            fail placed_cells: 77907 (at most 76000)
            fail power_outside_memories_mw: 21.646 (at most 21.2)
    SIGNOFF FAIL rcal2-eco22 (not signed off): 14 passed; failed: goals; not applicable: record

Both goals are release 2.1's misses, which a change of wiring keeps. The
other checks run in the release run signoff-13.

.. image:: rcal2-eco-1.png

The picture shows the strip between x = 180 and 240 um below the memory
row: cluster c29 at the bottom (about 208 um, 1 um) with eight used spares,
the spare flip-flop of c30 on the right (219 um, 15 um), and the rerouted
nets (yellow) to the status flip-flops, the copies of both resets and the
scan enable between them.

Paths through a memory, power and IR drop rest on the typical-only SRAM
model and the memories' stated 2 mW, so those figures are estimates.

The edit
========

::

    ECO: irq_status[0] enters u_regs._1667_/B (OA211x2_ASAP7_75t_R) on u_regs._0369_, state
    ECO: irq_status[1] enters u_regs._1669_/B (OA211x2_ASAP7_75t_R) on u_regs._0370_, state
    ECO: irq_status[2] enters u_regs._1671_/A2 (AO222x2_ASAP7_75t_R) on u_regs._0371_, state
    ECO: irq_status[3] enters u_regs._1530_/B (AO21x1_ASAP7_75t_R) on u_regs._0249_, complement
    ECO: gates from cluster c29, 19.76 um from the status flops, for and 4 or 1 nor 1 inv 1 buf 1

Three bits enter as state, so the change takes four ANDs (one for
``clk_running``'s D). The clusters nearer to the status flip-flops lack
one of the kinds, and c29, in the gather unit's reach, holds a second
``and2``.

.. list-table::
   :header-rows: 1

   * - Spare
     - For
   * - ``spare_c30_dff_aclk_0``
     - ``clk_running``, joined to its chain between ``cfg_ref_chain[2]``
       and ``cfg_ref_chain[0]``
   * - ``and2`` and ``buf`` of c29
     - its D, ``aclk_rst_sync_n`` AND ``clk_rst_sync_n`` through the buffer
   * - ``nor2``, ``inv``
     - ``clk_reset_entry`` and its complement
   * - ``and2``, ``and4`` and ``oa21`` (bits 0 to 2); ``or2`` (bit 3)
     - each bit's state held back

The ECO rerouted 20 nets: 9 new, 5 cut from a load (the four entries and
the scan link into ``cfg_ref_chain[0]``), 3 that only gained pins (copies
of both resets, the scan enable) and 3 tie nets that lost pins.

What it took
============

The first routed edit took ``clk_rst_sync_n`` straight into the AND of
``clk_running``'s D, from the copy nearest the flip-flop. The flow read
+8.7 ps of hold at FF on that D and sign-off +8.1 ps
(``timing/func/FF/hold.rpt``)::

    Startpoint: u_clkrst.u_reset_sync_clk.sync_stage[1]$_DFF_P_
    Endpoint: spare_c30_dff_aclk_0 (rising edge-triggered flip-flop clocked by aclk)
                                            0.0081   slack (MET)

That passes the 8 ps goal but is worse than release 2.1's worst hold
(+11.7 ps). The path is a ``clk`` to ``aclk`` crossing into a flip-flop on
an ``aclk`` leaf, and the copy lay beside it. The copy now comes through
the cluster's ``buf``; sign-off reads +18.9 ps there at FF, and the block's
worst hold is release 2.1's again.

Release 2.1 against release 2.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1 (rcal2-route-5)
     - Release 2.2 (rcal2-eco-1)
   * - placed instances; cells added, removed, resized, moved
     - 77,907
     - 77,907; 0, 0, 0, 0
   * - spare cells used; nets rerouted
     - 0 of 1,656; none
     - 9 (8 in c29, 1 in c30); 20
   * - setup at SS ``func`` (TT, FF); ``shift``
     - +17.0 ps; +3.87 ns
     - +17.0 ps (+279.4, +347.7); +3.87 ns
   * - hold at FF, ``func`` and ``shift``; at SS
     - +12.1 and +11.7 ps; +20.8 ps
     - +12.1 and +11.7 ps; +20.8 ps
   * - ECO's own register inputs: setup at SS (flow); hold of
       ``clk_running``'s D at FF (sign-off)
     - the new paths do not exist
     - at least +696.3 ps; +18.9 ps
   * - clock skew, port skew
     - 53.1 ps, 33.1 ps
     - 53.1 ps, 33.1 ps
   * - clock network slew at SS, TT, FF
     - 52.9, 41.7, 39.9 ps
     - 52.9, 41.7, 39.9 ps
   * - power; outside the memories; clock network (goal outside the
       memories 21.2 mW)
     - 107.29; 21.65; 5.70 mW
     - 107.29; 21.65; 5.70 mW
   * - static IR drop, worst rail
     - 0.73%
     - 0.73% (5.1 mV)
   * - scan chains
     - 16 chains, 14,384 scan flip-flops
     - 14,385, the spare flip-flop in the chain of ``cfg_ref_chain``
   * - mask layers that differ
     - none, the start
     - 12: V1 to M7; M1, M8, M9 and every base layer unchanged

Own checks
==========

``make BLOCK=rcal2 eco-checks``::

    PASS: 16 chains, 14385 scan flops, in the order of the stitcher's report (1 of them spares), 161 unused spare flops outside them
    scan shift: PASS on build/rcal2/eco/flow/final.v
    reset x-check: PASS
    PASS: 293 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (11.8 s)
    clock slew: PASS in 2 modes at 3 corners
    PASS: every instance is on the approved list, SLVT 5.02% of 80281 (at most 32%)
    PASS: 1656 spares in 90 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF, 9 used by a change
    PASS: only the 20 nets that the edit touched changed
    PASS: no base layer differs; 12 metal mask layers to make: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    ECO own checks: PASS

The equivalence checker proved the ECO's netlist equal to the patched RTL
with ``RCAL_LANES=2`` (``EQUIVALENT``, exit 0).

Sign-off's mutant check on the ECO's sources without the extra bench, as
the release bars count it (a copy of ``signoff/rcal2_eco.toml`` without its
``[[extra_bench]]``, ``--only mutants``), caught 26 of 30, the bar being
85%. The survivors are 5, 20, 21 and 28, all in lane 1; survivor 8 of
release 2.2's first candidate is caught by the testbench's second pass
over the corner groups.

Not checked
===========

The sign-off run above left out the function, equivalence, DRC and LVS
checks, which the release run signoff-13 runs.
