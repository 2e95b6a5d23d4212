==============================================================
clock-pins-1: memory clock pins and exponent registers, trials
==============================================================

rcal2-route-2 left two faults open at their cause: the 20 memory clock pins
at 71.4 to 79.9 ps of slew at SS on sign-off's parasitics, over 60 ps, and
design review T1, the exponent registers of a slice 300 um from their bank.
Run slew-2 found release 1.3.1's layouts at 72.4 to 82.5 ps. The options are
weighed in the block specification, section "Memory clock pins". Four trial
layouts of rcal2 were made from rcal2-route-2's netlist, each in a
``FLOW_DIR`` of its own under ``build/rcal2`` and judged at global routing
first:

- A: the memory row 0.96 um below the north edge with three rows above it,
  a ``BUFx8`` per memory there, and the exponent flip-flops and their load
  selects held at one point 1 um under each channel mouth through global
  placement.
- B: the north strip alone (a worktree of the commit before, with the strip
  changes only).
- C: the exponent placement alone.
- D: both, with the exponent cells side by side in a row 3 um under the
  mouth, then the top row of the strip dropped and the ECO's routing run
  again while violations remained (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-2
     - A
     - B
     - C
     - D
   * - global routing overflow
     - 0
     - 5 tracks, in the halo row under coefficient set A's mouth and
       pair 7
     - 0
     - 0
     - 0
   * - setup WNS at SS after global routing (flow)
     - -13.0 ps
     - -63.8 ps, ``scan_en`` to the lane gates
     - +3.2 ps
     - -2.2 ps
     - -0.7 ps
   * - global routing demand, all layers
     - 2,206,317
     - 2,397,183
     - 2,274,499
     - 2,331,916
     - 2,325,057
   * - memories' lead at FF / SS, delay buffers
     - 72.6 / 143.4 ps, 0
     - 71.8 / 175.4 ps, 2
     - 67.4 / 151.2 ps, 5
     - 69.1 / 143.6 ps, 0
     - 67.9 / 147.3 ps, 3

A overflowed where the vertical wires enter the memory row, and its
placement as a whole went a worse way (470 slew violations at global routing
against about 100 in the others). B and C each routed without overflow, so
neither change alone caused it; D, with the exponent cells spread along a
row 3 um deeper, routed clean too, and was carried to the end.

D's first detailed route left one spacing violation, between the north pin
``cal_data[13]`` on M5 and the vias from the strip's top rail to an M5
strap::

    violation type: Metal Spacing
        srcs: net:cal_data[13] net:VSS
        bbox = (200.1600, 118.7090) - (200.2080, 118.8000) on Layer M5

The strip now keeps only its two lower rows. Its ECO stage then put 161
hold buffers in and its routing stopped with 244 violations after four
rounds (``DRT-9910``). One more call of the router on that database cleared
all of them in 43 s, so the ECO stage now routes again, up to two more
times, while violations remain. D then met setup by +14.7 ps at SS and hold
by +9.1 ps at FF in the flow.

The sign-off command on D (``--only slack,electrical``, a copy of
``signoff/rcal2.toml`` pointing at D's files) read::

    setup_slack_func_SS_ns 0.014753
    hold_slack_func_FF_ns 0.009138
    hold_slack_func_SS_ns 0.008231
    hold_slack_shift_FF_ns 0.001309

The shift end at FF is the scan enable into ``u_regs.read_word[1]``, whose
input delay counts from ``u_bank.g_bank[2].address[7]`` in sign-off (clock at
316.2 ps at FF) and from a slot register of lane 0's slice 6 in the flow
(327.7 ps). ``make timing-correlation`` on D put the flow's port ends in
``shift`` at FF 9.8 ps better than sign-off on average and 11.5 ps at most,
and the functional port ends at FF up to 2.5 ps. That gave the ECO stage's
port offsets (block specification, "Hold margin after routing").

The own clock slew check on D's final extraction read every pin within the
limit: at SS the 20 memory clock pins at most 35.9 ps (in the memory's 20 to
80% thresholds), the strip buffers' outputs at most 47.5 ps and the worst pin
of the network a leaf buffer's input at 49.8 ps. The design review that
followed (Memory clock review, C2) found the ``BUFx8``'s 47.5 ps the binding
figure and an RVT one near 55 ps, so the closing layouts take a
``BUFx12f``.

The exponent registers, from ``make read-data-wires`` (farthest slice
register that each bank's read data reaches, Manhattan from the pin, and the
exponent registers' worst setup at SS; the flow's extraction after
routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-2
     - D
   * - longest reach of stage 4, any bank
     - 365.4 um, bank 3 to slice 1's ``top_q[1]``
     - 195.2 um, bank 14 to a slot word of slice 7
   * - bank 3, 5, 7 (exponent banks of chains 1 to 3)
     - 365.4, 318.3, 278.5 um, each to an exponent flip-flop
     - 99.4, 115.1, 143.2 um, to slot and top words
   * - exponent registers, worst setup at SS, placed
     - +238.0 ps
     - +314.1 ps
   * - exponent registers, worst setup at SS, routed
     - +128.1 ps
     - +167.2 ps

Not checked on these trials: the full sign-off command, power, IR drop and
DRC. The trials are not kept; the closing layouts are runs route-8 (rcal) and
rcal2-route-3.
