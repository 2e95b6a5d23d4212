======================================================
eco-1: release 1.2, the held start on route-5's layout
======================================================

Eco-1 makes release 1.2 as an ECO on release 1.1's signed-off layout (run
route-5). ``make eco-synth`` synthesizes the patched RTL, ``make eco-layout``
edits route-5's database, routes the changed nets and writes the final views,
and ``make eco-equivalence`` proves the edited netlist against the patched
RTL. Nothing of release 1.1's build is remade. The full sign-off of
``signoff/rcal_eco.toml`` passed and recorded ``runs/signoff.csv``::

    SIGNOFF PASS rcal-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. image:: eco-1.png

The picture above shows the ECO's corner with its cells marked
(``make eco-layout``). ``eco-1-layout.png`` shows the whole layout, drawn by
``make eco-layout-picture`` as the flow draws release 1.1's.

The edit
========

We kept every gate of release 1.1 and rewired inputs where the function
changes. ``accept`` keeps its OR4 and every load behind it; only its start
input now takes the new OA21, ``!(start || start_held && aclk_rst_sync_n)``,
and the inverter that fed ``start`` to the refusal gate now turns that back
for the refusal gate and the new next-state gate.

.. list-table::
   :header-rows: 1

   * - New cell
     - Function
     - Place (um)
   * - ``u_gather.start_held$_SDFF_PP0_`` (SDFHx1)
     - the register, on leaf ``clknet_leaf_87_clk``, after ``start`` in scan
       chain 4
     - 131.54, 12.15
   * - ``u_gather.held_start_none`` (OA21x2)
     - ``!start && (!start_held || !aclk_rst_sync_n)``
     - 137.75, 10.26
   * - ``u_gather.held_start_busy`` (INVx1)
     - ``busy``, from the existing NOR2 of ``running`` and ``swap_pending``
     - 139.64, 10.26
   * - ``u_gather.held_start_refuse`` (OAI22x1)
     - ``start && start_held || !busy && !sounding_complete``, into the
       refusal AND3
     - 135.43, 10.26
   * - ``u_gather.held_start_next`` (AND4x1)
     - ``start_held``'s next state, with both domains' resets
     - 137.38, 10.26
   * - ``u_regs_bridge.held_start_status`` (NOR2x1)
     - ``status[5]``'s next state, ``start_held && rst_sync_n``
     - 139.37, 11.61
   * - ``u_regs.held_start_version`` (OR2x2)
     - the ``CONFIG`` select into read data bit 9
     - 154.82, 10.26

Bit 8 of ``CONFIG`` drops the select by taking the tie cell that ``status[5]``
gave up on that input of its OR3, so no cell of release 1.1 is left without a
load. The flop went 11 um from its neighbours' centre, the nearest run of
fill where no M2 wire of another net crosses its M2 pins and obstructions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Eco-1
   * - logic cells added
     - 8 or 9 (7 in the stage's own count)
     - 7, counted as ``cells_added`` by the frozen check
   * - fill cells added
     - about 4
     - 4, all half width; the frozen check does not count fill
   * - fill cells taken out
     - about 40 sites
     - 34 cells (68 sites)
   * - cells removed or moved
     - 0
     - 0
   * - nets rerouted
     - 21
     - 21: 7 new and 14 whose pins changed

The stage
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Session
     - Time
   * - find the nets by function from the registers, add and wire the cells,
       place them on fill, refill, list the nets to route
     - router, from route-5's database
     - 14 s
   * - route the three changed nets whose wires reach M5, every other net
       held as fixed shapes
     - router, from the edited DEF
     - 9 s
   * - route the other 18 below M5, the rest held, and put both passes'
       wiring into the edited DEF
     - router, then a splice
     - 27 s
   * - final database, DEF, netlist and extraction, timing report
     - router, from the spliced DEF
     - 12 s
   * - GDS, picture, and the net-by-net comparison with route-5
     - open tools
     - 40 s

``make eco-layout`` took 102 s from nothing; two runs gave the same DEF and
netlist to the byte. Synthesis of the patched RTL took 12 s (42,550 cells),
and equivalence against the patched RTL 45 s.

What it took
============

The first try destroyed the wires of the 20 changed nets and ran the detailed
router on the whole database. It closed with no violation, but the
comparison with route-5 failed::

    FAIL: 180 nets changed that the edit did not touch: _2815_, _3139_, ...

The router had moved neighbours to make way, and setting every other net
dont_touch gave the same 180. We now route the changed nets in a session of
their own, read from the edited DEF, in which every other net is special and
its wire is a set of fixed shapes, and splice the result back into the DEF.

Held that way, the router left four shorts on M2 under the new flop, whose
pins and obstructions cover most of its M2 tracks. The search for free sites
now also rejects any place where a wire of another net on M1 or M2 comes
within spacing of the new cell.

The frozen check first stopped on the netlist, because the new nets had
their driving cells' names, which the netlist reader refuses. They now have
names of their own.

On ``start``'s leaf 9 um away, the flop's extra wire made the leaf's other
registers later, and the worst hold at FF in the flow fell from 17.0 to
15.4 ps (``u_ingest.stage[36]``). The flop now takes the leaf of the
register nearest to it, and the flow reads 16.9 ps.

We then kept the wires of the eight nets that only gained pins and let the
router add the branches (147 of ``net12131``'s 149 segments stayed), and kept
new wiring below M5. Two nets that already ran on M5 still got a short jog
there (0.77 and 0.24 um). Blocking M5 around their pins overlapped the held
wiring and left 5,087 violations, so we kept the jogs.

The patch as first written let a held start begin in a cycle in which only
the ``aclk`` domain was in reset, against the interface specification. The
reviewed patch gates the held start's request with ``aclk_rst_sync_n``, so
the AND2 in front of the accept gate became an OA21 that also takes that
reset's complement, which added one net to route (21 in all) and one fill
cell. The release 1.1 netlist against the patched RTL ends
``NOT-EQUIVALENT (exit 1)``, as it should.

Sign-off
========

::

    PASS  frozen       9 of 9 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 529 s
    PASS  bench        15 of 15 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1510 s
    goals cells_moved 0 (at most 0)
    goals cells_added 7 (at most 24)
    goals nets_rerouted 21 (at most 42)
    goals placed_cells 51859 (at most 55000)
    goals hold_slack_ns 0.009862 (at least 0.008)
    goals power_mw 99.954 (at most 100.9)
    goals power_outside_memories_mw 14.322 (at most 15.3)
    slack setup/func/SS 0.027871 ns
    ir drop/VSS 1.2691 % (at most 3), 8.88 mV at clkbuf_leaf_79__2049_ (440.262, 107.46)
    rtl registers 9541 of 9788 registers' next states proved equal to the RTL
    mutants control 90 % (at least 70), 18 of 20 caught

The lock check is not applicable in this working copy, which has no copy
of the locked files to compare with; every one of the 61 locked files is
byte for byte the same as its locked copy. The checks of the layout alone (frozen, equiv and
structure; slack, electrical, parasitics and clocks; placement, routing, grid
and antenna) passed before, each in a run of its own.

The frozen check compares signal wires and vias too on the layers that it
holds. With M1, M2 and M5 in the table, it found on M1 and M2 the vias from
M1 to M2 by which every new pin is reached (19 and 20 of the nets in that
try), and on M5 the rerouted nets' vias and wires (7 nets, when every changed
net was routed afresh). With new wiring kept below M5, the net-by-net
comparison still finds new M5 wiring on 2 nets. The table holds only M8 and
M9. It does not count fill cells, and refused a removed filler
listed as an exception (``names that match no change``), so the new
register's clock pin is the one exception.

The own checks (``make eco-checks``, ``make eco-route-check`` and
``make eco-equivalence``)::

    PASS: only the 21 nets that the edit touched changed
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report
    scan shift: PASS on build/eco/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    PASS: 265 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    PASS: every instance is on the approved list, SLVT 4.67% of 53742 (at most 32%)
    PASS: 12442 clock network pins within the limit in func at slow, worst 47.1 ps

and the equivalence step ended with exit 0, the netlist proved equal to the
patched RTL (its log excerpt is kept with the tools' notes).

The router's own check of the final layout (``detailed_route -check_only``)
also counts no violation, as on route-5.

The trace of chain 4 against route-5's report fails as it should, at the new
flop (``FAIL: chain 4 position 299``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (route-5)
     - Release 1.2 (eco-1)
   * - setup at SS, ``func``
     - +27.9 ps
     - +27.9 ps
   * - hold at FF, both modes
     - +9.9 ps
     - +9.9 ps
   * - hold at FF in the flow
     - +17.0 ps
     - +17.0 ps
   * - worst clock slew at SS
     - 47.1 ps
     - 47.1 ps
   * - clock skew, port skew
     - 39.9 ps, 21.7 ps
     - 39.9 ps, 21.7 ps
   * - placed instances
     - 51,852
     - 51,859
   * - cell area
     - 7,958.4 um2
     - 7,959.3 um2
   * - wire length
     - 945,454 um
     - 945,643 um
   * - workload power, estimate
     - 99.95 mW
     - 99.95 mW
   * - of it outside the memories
     - 14.32 mW
     - 14.32 mW
   * - static IR drop, estimate
     - 1.27% (``VSS``)
     - 1.27% (``VSS``)
   * - flip-flops
     - 9,787
     - 9,788

What stays open or unchecked
============================

- The DRC reads 111 of the die's 552 windows, drawn by sign-off, and the
  memories are black boxes in DRC and LVS, as for route-5.
- The rtl check leaves 247 compare points, the lane's products and
  accumulators, to 64 random runs, as in release 1.1.
- Two nets (``_3111_``, ``net14844``) have a new jog on M5, so M5 is not held
  by the frozen check; M1 and M2 change wherever a new pin is reached.
