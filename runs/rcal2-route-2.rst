============================================================
rcal2-route-2: the hold fixes of run hold-2 on rcal2's flow
============================================================

The flow took run hold-2's fixes (run hold-3: memory clock leaves timed at
M7's default width, the ECO stage on sign-off's extraction with a target
per scene and repeated rounds) and the final stage now extracts as sign-off
does. With them, rcal2's global routes first ended one M3 track over in one
gcell of the halo under coefficient memory 0, at (179.0, 34.2) um. Global
routing now keeps a sixth of M3 for detailed routing instead of a fifth,
and ended with no overflow. The placement is rcal2-route-1's, byte for byte
(the placement stages did not change).

``make -k BLOCK=rcal2 FLOW_THREADS=8 THREADS=4 signoff SIGNOFF_FLAGS=--record``
at commit c9d12c1 rebuilt the layout (byte for byte the trial's in
``FLOW_DIR=build/rcal2/trial-hold``), ran the own checks and the sign-off
command::

    SIGNOFF FAIL rcal2 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/setup/func/*: nothing fails under the pending row rcal2:slack:setup/func/*: remove the row

Every end met setup and hold. Slack failed only because the pending row that
rcal2-route-1's two ends needed had nothing under it any more; the row has
left ``signoff/pending``. The sign-off command run again on the same layout
with that list (``signoff run signoff/rcal2.toml -j 4 --record``, 62
minutes) passed every check::

    SIGNOFF PASS rcal2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
 The own checks passed but one: clock slew, on the
final stage's new extraction, which puts the 20 memory clock pins at 71.4 to
79.9 ps at SS against the 60 ps limit::

    FAIL: 20 clock network pins over the limit in func at slow, worst 79.9 ps at u_bank.g_bank\[10\].u_sram.u_macro/clk (limit 60.0 ps)
    FAIL: 20 clock network pins over the limit in func at fast, worst 72.7 ps at u_bank.g_bank\[10\].u_sram.u_macro/clk (limit 60.0 ps)

Each pin is at the top of its memory, 25 fF, at the end of about 84 um of
M7 up the channel, which the extraction reads at M7's default width. That
stands in ``signoff/pending`` under the check's own key. Paths through a
memory, power and IR rest on the typical-only SRAM model and the memories'
stated 2 mW, so they are estimates.

.. image:: rcal2-route-2-units.png

.. image:: rcal2-route-2.png

.. image:: rcal2-route-2-congestion.png

The gcell usage picture takes the place of the overflow map, which marks
only edges over capacity and so showed nothing on this layout. It was
drawn on a copy of the global routing stage's checkpoint, guides and log
and stored with an 8-bit palette (``convert -strip PNG8:``), which changes
no pixel::

    make BLOCK=rcal2 FLOW_DIR=COPY gcell-usage \
        GCELL_USAGE_TITLE="rcal2-route-2: gcell usage after global routing" \
        GCELL_USAGE_FLAGS="--width 1400 --region strip 0 0 424.4 34.8 --region strip-centre 50 0 350 34.8 \
            --region coef0-mouth 172 30 192 40 --region column 424.4 0 481.68 118.8"

Capacity and demand come from the router's own gcell grid and the guides,
and they equal the last congestion table of the global routing log on every
layer, with no edge over capacity::

    layer  dir   capacity    demand   usage   full  over   router:  resource    demand overflow
    M2     H       991971    292123  29.45%   2589     0   router:    991971    292123        0
    M4     H      1020182    434393  42.58%   3168     0   router:   1020182    434393        0
    M6     H      1550912    556588  35.89%    883     0   router:   1550912    556588        0
    overflow: 0 tracks, most on one edge 0 horizontal and 0 vertical; router: 0 tracks, 0 / 0

The strip is where the block is full. Its horizontal layers are 56.4% (M2),
66.2% (M4) and 66.5% (M6) used, and 65.9%, 74.0% and 74.7% between x = 50
and 350 um, where 2,293 M2 edges and 2,251 M4 edges have no track left. On
M4 the full edges line up in columns under the M5 straps, whose via stacks
take part of each crossed edge, and on M6 they line up in rows under the M8
straps. The report lists the five fullest edges of each layer, all at
100% and those with the most tracks first. On every layer but M6 they lie
in the strip between x = 173 and 296 um, for example 12 of 12 M2 tracks at
(238.3, 32.5) um, 13 of 13 M3 tracks at (242.2, 14.8) um and 10 of 10 M4
tracks along the south edge from x = 178 to 227 um.

The vertical layers fill mostly at the mouth under coefficient memory 0
(x 172 to 192 um, y 30 to 40 um), next to the gcell that overflowed before
M3 kept a sixth. M5 and M7 are 82.1% used there and hold 173 of M5's 370
and 178 of M7's 382 full edges.

The east column is not full by this count. Its layers are 14.4% (M2) to
32.4% (M3) used, and 100 of its 123,788 edges are full. Note that the gcell
count leaves out nets that stay within one gcell and the cells' pin access.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - rcal2-route-1
     - rcal2-route-2
   * - setup WNS at SS; TT; FF
     - -27.1 ps on 2 ends; -26.1; -24.3
     - +25.8 ps; +246.1; +326.9
   * - hold WNS at FF, both modes; at SS
     - +8.5 ps; +22.6 ps
     - +9.2 ps; +10.1 ps
   * - global routing overflow (flow)
     - 0
     - 0, with M3 at a sixth
   * - ECO stage (flow)
     - one pass, 898 hold buffers to the 17 ps target
     - two rounds, 207 and 9 hold buffers to 9 ps in every scene
   * - hold buffers
     - 3,460
     - 2,451
   * - placed instances, taps left out
     - 79,131
     - 79,201
   * - setup repair and port buffers (approved-cell report)
     - 9,561
     - 10,516
   * - SLVT share, instances off the list
     - 4.89%, 0
     - 5.95%, 0
   * - clock skew, port skew
     - 45.7 ps, 25.8 ps
     - 45.7 ps, 26.6 ps
   * - memory clock pins at SS on sign-off's parasitics
     - 71.3 to 79.6 ps
     - 71.4 to 79.9 ps
   * - power; in the memories; clock
     - 107.0 mW; 85.6; 5.43
     - 107.1 mW; 85.6; 5.48
   * - IR drop, worst rail
     - 0.73%
     - 0.73%
   * - wire, vias
     - 1,253,462 um, 1,023,272
     - 1,260,736 um, 1,028,639
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (with the extra bench of run mutants-1)
   * - DRC, LVS
     - 0, clean
     - 0, clean

The worst setup end at SS is now an apply address into coefficient memory
0 (+25.8 ps), and the worst hold ends are a lane core register into a
reciprocal slot's scan input at FF (+9.2 ps) and bank 12's read data into
slice 6 at SS (+10.1 ps). The two ends that missed in rcal2-route-1 met,
although their registers stand where they stood: bank 3's read data
``rd_out[98]`` still runs about 300 um to the exponent registers of slice
1, now over 419 um of wire drawn mostly on M5 and M6 (319 um) where route-1
had 279 um mostly on M3 and M4. The cause that the design review's T1
names is therefore not removed, only not hit on this layout.
