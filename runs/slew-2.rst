======================================================================
slew-2: clock slew of release 1.3.1's layouts on sign-off's parasitics
======================================================================

Release 1.3.1 (commit c342546) has two layouts, route-7 on every layer and
eco-2, the metal-only ECO on it that was released. Their clock slew figure
of 52.0 ps at SS was read on the router's own extraction, which takes the
memory clock leaves at their drawn 160 nm. This run reads both layouts with
the same check on the parasitics that sign-off extracted from them, at SS,
TT and FF in ``func`` and ``shift``. Both fail at the 20 memory clock pins,
with 82.5 ps at worst at SS. Every other pin of the clock networks stays
within 60 ps.

Inputs
======

We used a build of the release commit with its two sign-off runs under the
release bars, both SIGNOFF PASS. Each sign-off run exported its layout from
the final DEF of the flow and extracted it. The DEF that each run read has
the sha256 of the flow's final DEF, as both its ``report.json`` and the
files show. Each SPEF was written about three minutes after its DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF (sha256)
     - Sign-off's SPEF
   * - route-7
     - ``build/flow/final.def`` (f8b36a16...)
     - ``parasitics/SS.spef``, ``TT.spef``, ``FF.spef`` of the rcal run,
       54,776 nets
   * - eco-2
     - ``build/eco/flow/final.def`` (3c348397...)
     - the same of the rcal-eco131 run, 54,787 nets

Each sign-off folder has all three corners' SPEF. In each folder the three
files are byte for byte the same, because sign-off extracts once with the
kit's single set of RC rules and gives it to every corner. The corners
therefore differ only in their cells. No extraction was missing, so
nothing was extracted or rebuilt here.

The check is main's at commit 763eeda (``scripts/clock_slew.tcl`` with
``scripts/clock_network.tcl``). Its ``clock_slew.tcl`` is the release's
own, and ``clock_network.tcl`` differs only in reading the block settings
through ``flow/block_settings.tcl``. The constraints are the release
commit's ``constraints/func.sdc`` and ``shift.sdc``, taken by
``git show c342546:...``, which are byte for byte main's and the ones that
sign-off read. Each mode and corner ran as ``make clock-slew`` runs it, with
that corner's own SPEF::

    CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=func.sdc CLOCK_DEF=final.def \
        CLOCK_SPEF=parasitics/SS.spef CLOCK_REPORT=func_slow.rpt \
        TMPDIR=/tmp $(PNR) -exit -no_splash -threads 1 scripts/clock_slew.tcl

For each layout the make target gave the same verdicts, ``shift`` alike::

    make clock-slew BUILD=... CLOCK_SLEW_DEF=.../final.def CLOCK_SLEW_SPEF=.../parasitics/SS.spef

    FAIL: 20 clock network pins over the limit in func at slow, worst 82.5 ps at u_bank.g_bank\[2\].u_sram.u_macro/clk (limit 60.0 ps)
    FAIL: 20 clock network pins over the limit in func at typical, worst 77.7 ps at u_bank.g_bank\[2\].u_sram.u_macro/clk (limit 60.0 ps)
    FAIL: 20 clock network pins over the limit in func at fast, worst 75.3 ps at u_bank.g_bank\[2\].u_sram.u_macro/clk (limit 60.0 ps)
    clock slew: FAIL, reports in .../checks/clock_slew

The same runs on the router's SPEF (``final.spef`` beside each DEF) give
back the release's figures, 52.0, 44.0 and 41.5 ps, on both layouts.

Results
=======

Worst slew in ps. ``func`` and ``shift`` give the same figures to 0.1 ps,
since both hold the same network to the same 60 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Router's extraction, worst pin
     - Sign-off's, worst pin
     - Sign-off's, the 20 memory clock pins
     - Sign-off's, worst other pin
   * - route-7
     - SS
     - 52.0 (``aclk`` buffer input), memory pins at most 46.4
     - **82.5**
     - **72.4 to 82.5**
     - 55.1
   * - route-7
     - TT
     - 44.0, memory pins at most 39.5
     - **77.7**
     - **67.9 to 77.7**
     - 47.2
   * - route-7
     - FF
     - 41.5, memory pins at most 36.3
     - **75.3**
     - **65.7 to 75.3**
     - 44.6
   * - eco-2
     - SS
     - 52.0, memory pins at most 46.4
     - **82.5**
     - **72.4 to 82.5**
     - 55.1
   * - eco-2
     - TT
     - 44.0, memory pins at most 39.5
     - **77.7**
     - **67.9 to 77.7**
     - 47.2
   * - eco-2
     - FF
     - 41.5, memory pins at most 36.3
     - **75.3**
     - **65.7 to 75.3**
     - 44.6

On sign-off's parasitics the two layouts' reports are the same line for
line, which fits an ECO that rerouted 26 signal nets and no clock net. The
pins over 60 ps are the clock pins of all 20 memories and nothing else. The
rising edge is the worse one, by 0.5 to 2.4 ps:

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - SS
     - TT
     - FF
   * - ``u_bank.g_bank[0]``, ``[1]``, ``[7]``
     - 72.4, 72.9, 72.5
     - 67.9, 68.3, 68.0
     - 65.7, 66.1, 65.7
   * - ``u_bank.g_bank[2]``, ``[3]``
     - 82.5, 78.5
     - 77.7, 73.9
     - 75.3, 71.5
   * - ``u_bank.g_bank[4]``, ``[5]``, ``[6]``
     - 80.2, 77.1, 81.8
     - 75.5, 72.4, 77.4
     - 73.1, 70.1, 75.2
   * - ``u_bank.g_bank[8]`` to ``[11]``
     - 76.6, 74.9, 78.2, 77.9
     - 71.9, 70.4, 73.4, 73.1
     - 69.6, 68.1, 71.1, 70.8
   * - ``u_bank.g_bank[12]`` to ``[15]``
     - 80.2, 73.5, 72.8, 73.6
     - 75.4, 68.9, 68.4, 69.0
     - 73.0, 66.7, 66.2, 66.7
   * - ``u_coef.g_mem[0]`` to ``[3]``
     - 79.3, 80.3, 73.8, 75.4
     - 74.6, 75.5, 69.2, 70.7
     - 72.3, 73.1, 67.0, 68.4

The other pins at SS on sign-off's parasitics, from the report of route-7::

    clock clk   limit  60.0 ps:  11941 pins, worst  82.5 ps (rise) at u_bank.g_bank\[2\].u_sram.u_macro/clk, memory clock
        buffer input       996  worst  46.8 ps at clkbuf_leaf_83_clk/A
        buffer output      996  worst  44.9 ps at clkbuf_12_9__f_clk/Y
        gate input         179  worst  47.6 ps at u_regs_bridge.g_request\[0\].u_gate_request.u_icg/CLK
        register clock    9570  worst  45.5 ps at g_lane\[0\].u_lane.g_slice\[0\].u_slice.g_slot\[2\].word\[1\]$_DFF_P_/CLK
    clock aclk  limit  60.0 ps:    489 pins, worst  55.1 ps (rise) at clkbuf_6_0__f_aclk/A, buffer input

Reading
=======

The slew is made on the memory clock leaves' wire. Each leaf buffer
(``BUFx16f``) stands below its memory and drives about 86 um of M7 to the
clock pin at the memory's top. Its output stays under 45 ps, and the edge
reaches the pin at 72 to 83 ps at SS. Summed over each leaf's resistors,
sign-off's SPEF gives the 20 leaves 1,212 to 1,398 ohm, and the router's
342 to 510 ohm. This is the difference that the block specification
describes in section "Memory hold": sign-off's extraction takes M7 at its
default width, where the leaves are drawn at 160 nm. The corners spread
these pins by about 7 ps, because the wire sets their slew and its RC is the
same at every corner. Route-7's flow did not yet time the leaves as
sign-off reads them. Main's final stage extracts as sign-off does, and on
rcal2 the same check reads 71.4 to 79.9 ps at these pins (run
rcal2-route-2).

Release 1.3.1 therefore misses the specification's 60 ps clock slew limit
(section "Clock slew") at every memory clock pin, at each corner in both
modes. This holds for route-7 as much as for eco-2. Measured this way, the
release's clock slew row reads 82.5 ps at SS, not 52.0 ps. Sign-off's own
clock-pin item did not show it. That item reads 33.136 ps at TT over
9,904 pins, which is exactly the register clock pins of both clocks
(9,570 and 334), with the same worst pin that our check reads at 33.2 ps.
Its tree item counts 9,924 pins, the memories included. Sign-off's
electrical check holds the cells' 320 ps and no clock-path limit. The
memory's view is typical only and has flat tables, so the timer puts no
cost on the slow edge. Sign-off's setup and hold through the memories were
timed on these parasitics and passed, and they remain estimates.

The other pins keep their margin, although less than the router's
extraction showed. The worst is the input of the ``aclk`` buffer
``clkbuf_6_0__f_aclk``, at 55.1 ps at SS against 52.0 ps.

Not checked
===========

- No new layout or fix was tried. The release stays as it was built and
  signed off.
- What an edge of 75 to 83 ps does inside the memory is not known, since
  the kit's view has flat tables and no layout.
- We did not look at why the two extractions differ beyond the leaves'
  resistance sums. Sign-off's extraction also gives these wires less
  capacitance (8.3 to 12.1 fF against 12.9 to 17.9 fF).
