================================================================
route-4: first layout of release 1.1, clock slew over the limit
================================================================

Route-4 took the RTL of run synth-2 through ``make layout`` with the flow of
release 1.0 and the memory-clock estimate of run memhold-1. Timing closed in
the flow, but ``make clock-slew`` failed at SS on five pins of two gated
branches.

.. image:: route-4.png

What failed
===========

::

    FAIL: 5 clock network pins over the limit in func at slow, worst 66.4 ps at clkbuf_3_0_0__2049_/A (limit 60.0 ps)
    PASS: 12331 clock network pins within the limit in func at typical, worst 56.5 ps at clkbuf_3_0_0__2049_/A (limit 60.0 ps)
    PASS: 12331 clock network pins within the limit in func at fast, worst 52.6 ps at clkbuf_3_0_0__2049_/A (limit 60.0 ps)

The five pins are inputs of the branches below two of the coarse gates that
remain in ``clkrst``: the lane core's (net ``_2049_``) and the smoother's
(``_2051_``). Placement puts each gate at the centre of its registers, which
now lie both in the east column and along the strip, so its first tree levels
cross the strip. A BUFx8 drove 68 um of routed wire to two BUFx12f
(``clkbuf_3_0_0__2049_/A``, 66.4 ps), and the smoother's gate reached three
buffers over 100 um (60.7 ps at its own output). The tree stage's own slew
check, on estimated wires, had read 54.0 ps at worst.

Two fixes, each taken from the tree stage to the end
====================================================

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst clock slew SS / TT / FF (ps)
     - Setup at SS, flow (ps)
     - Hold at FF, flow (ps)
     - Instances with taps and memories
   * - route-4 (buffers at most 80 um apart)
     - 66.4 / 56.5 / 52.6
     - +31.5
     - +17.0
     - 54,481
   * - A: at most 60 um apart
     - 51.6 / 39.5 / 37.1
     - +23.5
     - +16.6
     - 54,550
   * - B: 80 um, BUFx8 no longer in the tree
     - 58.1 / 48.5 / 44.9
     - +25.6
     - +17.2
     - 54,476

A keeps 8 ps of the limit for the routing's variation and costs 69
instances, so the flow takes it (``flow/cts.tcl``); run route-5 is that
layout. B passes by only 1.9 ps. Neither touched the overflow (none) or the
router's violations (none).

Figures
=======

Route-4 placed 52,578 instances without taps and memories, against 59,900 in
route-3, and needed 2,594 hold buffers against 3,128: the global-route stage
no longer buffers the memory inputs (run memhold-1). The utilization entering
placement is 47.21% of the area left, in the frozen outline.
