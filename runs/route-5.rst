==================================================================
route-5: release 1.1, register banks gated, signed off
==================================================================

Route-5 is the layout of release 1.1. It takes the RTL of run synth-2 (every
register bank behind a gate of its own, each such register declared in its
generate block) through ``make layout``. The full sign-off passed on it and
recorded ``runs/signoff.csv``::

    SIGNOFF PASS rcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slacks are sign-off's unless marked as the flow's. Paths through a memory,
power and IR drop rest on the typical-only SRAM model and the memories'
stated 2 mW, so they are estimates.

.. image:: route-5.png

.. image:: route-5-units.png

Release 1.0 against release 1.1
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-3)
     - Release 1.1 (route-5)
   * - flip-flops with a hold multiplexer (synthesis, census)
     - 6,311
     - 269
   * - clock gates
     - 5
     - 207
   * - standard cells from synthesis
     - 48,495
     - 42,689
   * - placed instances (sign-off)
     - 59,900
     - 51,852
   * - cell area, taps left out
     - 8,734.7 um2
     - 7,958.4 um2
   * - utilization entering placement
     - 51.98%
     - 47.0%
   * - hold buffers
     - 3,128
     - 2,355
   * - workload power, estimate
     - 100.94 mW
     - 99.95 mW
   * - of it outside the memories
     - 15.31 mW
     - 14.32 mW
   * - of it in the clock network
     - 3.60 mW
     - 3.71 mW
   * - of it in the registers (sequential)
     - 6.28 mW
     - 4.72 mW
   * - setup at SS, ``func``
     - +53.6 ps
     - +27.9 ps (flow +18.4 ps)
   * - hold at FF, both modes
     - +10.1 ps
     - +9.9 ps
   * - clock skew, port skew
     - 26.9 ps, 17.3 ps
     - 39.9 ps, 21.7 ps
   * - worst clock slew at SS (``make clock-slew``)
     - 58.0 ps
     - 47.1 ps
   * - mean clock arrival at the registers, SS / TT / FF, ``clk``
     - 431 / 328 / 270 ps
     - 506 / 377 / 304 ps
   * - static IR drop, estimate
     - 0.89%
     - 1.27% (``VSS``)
   * - die area
     - 51,385.05 um2
     - 51,385.05 um2

The gates take away 5,806 cells of synthesis and 8,048 placed instances, and
1.56 mW of register power in the workload. Outside the memories the block
draws 1.0 mW (6.5%) less. The clock network itself draws 0.1 mW more: the 207
gates see every edge, and the tree has more buffers at 50 um spacing. Every
clock now passes a gate, and with the closer buffers that adds about 75 ps
of insertion at SS. The
worst hold end is a memory address input at +9.9 ps, because global routing
no longer buffers the memory inputs (run memhold-1).

Hold buffers by class (``make hold-classes``), against route-3's 3,128: 157
on scan shift links (123), 1,698 on ``clk``-``aclk`` crossings (1,624), none
at the memory inputs (827), 342 on other port paths (518) and 158 on other
functional paths (36).

What it took
============

Each layout below was taken from the placement stage, or from the clock tree
where noted, to the stage named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Outcome
   * - A
     - the RTL of synth-2, flow of route-4 with buffers at most 60 um apart
     - placement stopped: eight port buffers ended 44.6 to 47 um from their
       pins, against the 40 um reach, after improving the placement
   * - B
     - port buffers held once legal
     - the lane core spread along the strip and the smoother and apply took
       the east column; global routing ended 130 tracks over capacity, with
       37.4% of the resources used
   * - C
     - the core's registers guided into the column and the last 70 um of the
       strip during global placement
     - the registers lined the guide's west edge and their logic stayed in
       the strip; placement only
   * - D
     - the logic that feeds only the core's registers guided with them
     - the core sat in the column and the strip's east end; global routing
       ended one track over, where the calibrated outputs enter the memory
       row; 15% instead of 20% of M5 for detailed routing left it there
   * - E
     - the north pins' buffers left free, since held below their pins they
       crowd that edge
     - no overflow; setup +9.2 ps in the flow; ``make clock-slew`` failed at
       SS, 62.4 ps at a core-gate buffer 60 um from its driver
   * - F1
     - guide over the strip east of 385 um, as the specification's unit table
       has it (40 um)
     - 26.8% of the routing resources, no overflow; slew 59.4 ps; 3,999 hold
       buffers
   * - F2
     - F1 with buffers at most 50 um apart
     - 26.5%, no overflow; slew 47.1 ps; 2,355 hold buffers; kept
   * - F3
     - F1 with the tree builder copying clock gates
     - 592 gate copies; slew 57.5 ps

The guide holds the core, found as its registers and the logic that feeds
only them (13,951 cells), in the east column and the strip east of 385 um
while global placement runs, and releases it before anything else is done.

Sign-off excerpts
=================

::

    slack setup/func/SS 0.02787 ns (at least 0), u_apply.weight_i[1]$_DFF_P_/QN to u_apply.product_common[32]$_DFF_P_/D
    slack hold/func/FF 0.009863 ns (at least 0), u_bank.g_bank[1].address[1]$_DFF_P_/QN to u_bank.g_bank[1].u_sram.u_macro/addr_in[1]
    goals placed_cells 51852 (at most 55000)
    goals power_mw 99.953 (at most 100.9)
    goals power_outside_memories_mw 14.32 (at most 15.3)
    goals hold_slack_ns 0.009863 (at least 0.008)
    ir drop/VSS 1.2691 % (at most 3), 8.88 mV at clkbuf_leaf_79__2049_ (440.262, 107.46)
    rtl registers 9539 of 9787 registers' next states proved equal to the RTL
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants control 90 % (at least 70), 18 of 20 caught

The own checks before sign-off::

    PASS: 47.02% is at most 52% in the frozen outline
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    PASS: 269 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    PASS: 12441 clock network pins within the limit in func at slow, worst 47.1 ps

What stays open or unchecked
============================

- The rtl check proves 31,982 of 32,230 compare points; 248 (the lane's
  multiplier products and accumulators) rest on 64 random runs of 20,000
  cycles, as in release 1.0.
- Two control mutants in ingest survive the block's testbench, which is
  locked for this release; the update-path unit testbench catches both
  (run synth-2).
- The DRC reads 111 of the die's 552 windows, and the memories are black
  boxes in DRC and LVS.
- Setup margin at SS fell from 53.6 to 27.9 ps; the worst path is inside
  the apply unit's product stage, which the gates did not touch.
