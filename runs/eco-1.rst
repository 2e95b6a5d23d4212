=====================================================
eco-1: release 1.2, the held start on route-5's layout
=====================================================

Eco-1 makes release 1.2 as an ECO on release 1.1's signed-off layout (run
route-5). ``make eco-synth`` synthesizes the patched RTL, ``make eco-layout``
edits route-5's database, routes the changed nets and writes the final views,
and ``make eco-equivalence`` proves the edited netlist against the patched
RTL. Nothing of release 1.1's build is remade.

.. image:: eco-1.png

The edit
========

We kept every gate of release 1.1 and rewired inputs where the function
changes. ``accept`` keeps its OR4 and every load behind it; only its start
input now takes the new AND2, ``!(start || start_held)``, and the inverter
that fed ``start`` to the refusal gate now turns that into
``start || start_held`` for the refusal gate and the new next-state gate.

.. list-table::
   :header-rows: 1

   * - New cell
     - Function
     - Place (um)
   * - ``u_gather.start_held$_SDFF_PP0_`` (SDFHx1)
     - the register, on leaf ``clknet_leaf_87_clk``, after ``start`` in scan
       chain 4
     - 131.54, 12.15
   * - ``u_gather.held_start_none`` (AND2x2)
     - ``!start && !start_held``
     - 137.86, 10.26
   * - ``u_gather.held_start_busy`` (INVx1)
     - ``busy``, from the existing NOR2 of ``running`` and ``swap_pending``
     - 139.64, 10.26
   * - ``u_gather.held_start_refuse`` (OAI22x1)
     - ``start && start_held || !busy && !sounding_complete``, into the
       refusal AND3
     - 135.43, 10.26
   * - ``u_gather.held_start_next`` (AND4x1)
     - ``start_held``'s next state, with both domains' resets
     - 137.48, 10.26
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
     - 3, all half width; the frozen check does not count fill
   * - fill cells taken out
     - about 40 sites
     - 33 cells (66 sites)
   * - cells removed or moved
     - 0
     - 0
   * - nets rerouted
     - 21
     - 20: 7 new and 13 whose pins changed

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
     - 8 s
   * - route the other 17 below M5, the rest held, and put both passes'
       wiring into the edited DEF
     - router, then a splice
     - 21 s
   * - final database, DEF, netlist and extraction, timing report
     - router, from the spliced DEF
     - 12 s
   * - GDS, picture, and the net-by-net comparison with route-5
     - open tools
     - 41 s

``make eco-layout`` took 96 s from nothing; two runs gave the same DEF and
netlist to the byte. Synthesis of the patched RTL took 10 s (42,645 cells),
and equivalence against the patched RTL 92 s.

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

Sign-off
========

::

    PASS  frozen       9 of 9 items passed, 170 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  slack        42 of 42 items passed, 441 s
    PASS  clocks       16 of 16 items passed, 888 s
    PASS  electrical   13 of 13 items passed, 437 s
    PASS  parasitics   3 of 3 items passed, 440 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  routing      5 of 5 items passed, 296 s
    N/A   antenna      the kit has no antenna rules
    figures: cells_added 7, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20
    slack setup/func/SS 0.02787 ns, u_apply.weight_i[1]$_DFF_P_/QN to u_apply.product_common[32]$_DFF_P_/D
    slack hold/func/FF 0.009861 ns, u_bank.g_bank[1].address[1]$_DFF_P_/QN to u_bank.g_bank[1].u_sram.u_macro/addr_in[1]

The frozen check compares signal wires and vias too on the layers that it
holds. On M1 and M2 it found the vias from M1 to M2 by which every new pin is
reached (19 and 20 nets); on M5 it found the rerouted nets' vias and wires (7
nets in the first held try, 2 with new wiring kept below M5). The table holds
only M8 and M9. It does not count fill cells, and refused a removed filler
listed as an exception (``names that match no change``), so the new
register's clock pin is the one exception.

The own checks::

    PASS: only the 20 nets that the edit touched changed
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report
    scan shift: PASS on build/eco/flow/final.v
    reset x-check: PASS
    PASS: 269 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    PASS: every instance is on the approved list, SLVT 4.67% of 53742 (at most 32%)
    PASS: 12442 clock network pins within the limit in func at slow, worst 47.1 ps
    eqcheck exit 0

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
     - +16.9 ps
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
     - 945,585 um
   * - flip-flops
     - 9,787
     - 9,788

What stays open or unchecked
============================

- Power, IR drop, DRC, LVS and the function checks wait for the full
  sign-off, which needs the patched testbench.
- The interface specification now drops a held start in any cycle in which
  either domain is in reset, the cycle in which it would begin included. The
  patched RTL lets a held start begin in a cycle in which only the ``aclk``
  domain is in reset, and the ECO follows the RTL, since equivalence proves
  it against the patched RTL.
