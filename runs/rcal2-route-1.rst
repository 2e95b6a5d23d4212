=========================================================
rcal2-route-1: first full pass of the two-lane block
=========================================================

Layout C of run rcal2-place-1 taken through the clock tree, routing, the ECO
stage, fill and GDS (``make BLOCK=rcal2 FLOW_THREADS=8
build/rcal2/flow/final.gds``, 4.5 minutes from global routing), and then
the full sign-off at 4 jobs (``signoff run signoff/rcal2.toml``, 65 minutes
on a loaded machine)::

    SIGNOFF FAIL rcal2 (not signed off): 27 passed; failed: slack, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Slack failed on two ends, and record because rcal2 had no row in
``runs/signoff.csv`` yet. Every other check passed: design, bench, gatesim,
coverage, mutants (26 of 30, 18 of 20), equivalence, rtl, structure,
crossings, size, placement, macros, grid, routing, IR, power, DRC, LVS,
corners, parasitics, electrical, clocks, sdc, constrained, exceptions and
the goals (``bench_group_cycles``, ``bench_lanes``, ``channel_cycles`` and
the 8 ps of hold). Paths through a memory, power and IR rest on the
typical-only SRAM model and the memories' stated 2 mW, so they are
estimates.

.. image:: rcal2-route-1-units.png

.. image:: rcal2-route-1.png

The failing ends
================

Two of 31,814 ends miss setup at every corner, both ``top_q[2]`` of slice
1, one in each lane, from bank 3's ``rd_out[98]``::

    fail setup/func/SS: -0.027077 ns, u_bank.g_bank[3].u_sram.u_macro/rd_out[98]
      to g_lane[1].u_lane.g_slice[1].u_slice.top_q[2]$_DFFE_PP_/D; 2 of 31814 endpoints miss
    fail setup/func/TT: -0.02606 ns
    fail setup/func/FF: -0.024314 ns

    rd_out[98] (fakeram_256x128)       cap 95.3 fF   0.2398   0.6712 v
    g_lane[1].u_lane._29401_/Y (AO22x1)              1.0062   1.6774 v
    required 1.6503, slack -0.0271

The exponent registers of slice 1 stood 300 um east of bank 3, near the
exponent bus registers, and the read data ran there unbuffered over 279 um
of wire that the router drew on M3 to M7 in 399 pieces. The flow read the
same ends at -92.3 ps, and neither its setup repair after global routing
(-1.2 ps there) nor the ECO stage's repair changed them. The block
specification's gather budget for stage 4 (section "Two-lane block rcal2")
now takes the path apart, and the design review's T1 keeps the fix open.
Guides and wire limits tried afterwards are in run rcal2-place-2.

Hold at FF is worst inside lane 1's slice 3, from a slot word behind its
slot gate into ``word_q`` behind the lane core's gate, at +8.5 ps::

    hold/func/FF pass 0.008545 ns, g_lane[1].u_lane.g_slice[3].u_slice.g_slot[3].word[15]$_DFF_P_/QN
      to g_lane[1].u_lane.g_slice[3].u_slice.word_q[15]$_DFF_P_/D
    hold/func/SS pass 0.022625 ns, u_bank.g_bank[8].u_sram.u_macro/rd_out[21]
      to g_lane[0].u_lane.g_slice[4].u_slice.g_slot[0].word[21]$_DFF_P_/D

It is the kind of end that sets rcal's margin too (+8.68 ps in route-7): a
path between two subtrees of the clock, here the slot gate's and the core
gate's.

Global routing ended with no overflow (30.4% of the resources used):

.. image:: rcal2-route-1-congestion.png

Against rcal's release 1.3 layout
=================================

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal, route-7 (sign-off)
     - rcal2, rcal2-route-1 (sign-off)
   * - die
     - 457.488 x 112.320 um, 51,385 um2
     - 481.680 x 118.800 um, 57,224 um2
   * - standard cells from synthesis
     - 42,773
     - 64,157
   * - placed instances, taps left out
     - 53,153
     - 79,131
   * - flip-flops; hold buffers; clock-tree cells and gates
     - 9,788; 2,511; 1,252
     - 14,388; 3,460; 2,252
   * - spare cells
     - 1,286 in 71 clusters
     - 1,715 in 93 clusters
   * - setup WNS at SS
     - +43.73 ps
     - -27.1 ps, 2 ends
   * - hold WNS at FF, both modes
     - +8.68 ps
     - +8.5 ps
   * - clock skew, port skew, clock slew (TT)
     - 33.9 ps, 16.5 ps
     - 45.7 ps, 25.8 ps, 31.4 ps
   * - power of the workload run, in the memories, clock
     - 100.23 mW, 85.6 mW, 3.87 mW
     - 107.0 mW, 85.6 mW, 5.43 mW
   * - static IR drop, worst rail
     - 1.32%
     - 0.73% (VSS, at coefficient memory 3)
   * - wire, vias
     - 952,642 um, 712,729
     - 1,253,462 um, 1,023,272
   * - SLVT share, instances off the approved list
     - 4.22%, 0
     - 4.89%, 0
   * - DRC, LVS
     - 0, clean
     - 0 (118 of 588 windows sampled), clean

The instance shares come from the approved-cell report of the final DEF
(``scripts/approved_cells.py check``): flip-flops 14,388, logic 47,755,
clock tree and gates 2,252, setup repair and port buffers 9,561, hold
buffers 3,460, spares 1,715, taps 2,368. The ECO stage alone added 898 of
the hold buffers, padding 943 ends to its single 17 ps target, which is the
fault that run hold-2 describes and the block specification plans to mend.

Not run on this layout: the project's own checks (scan shift, four-state
reset, clock slew, spare check) ran on the rebuild of the frozen outline
(run rcal2-signoff-1), and the hand-off views were not written.
