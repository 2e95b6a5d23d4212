======================================================================
rcal2-place-3: the placement's buffers taken out on rcal2
======================================================================

rcal2 was laid out and signed off with the buffers of timing-driven
placement left to setup repair (``placement_buffer_removal`` 0). This run
tried the removal that run place-4 found for rcal: every ``rebuffer`` and
``load_slew`` buffer that is not held is taken out after legal placement and
before setup repair, followed by an electrical repair. It started from
rcal2-route-3's ``7_spares`` checkpoint with that one setting changed, at 4
threads, and stopped at global routing. A control run with the setting
unchanged, also at 4 threads from the same checkpoint, rebuilt
rcal2-route-3's placed and globally routed DEFs to the byte, so every
difference below comes from the removal.

Instances, taps and memories included:

.. list-table::
   :header-rows: 1

   * - Stage
     - rcal2-route-3
     - removal
   * - scan swap
     - 66,551
     - 66,551
   * - spares
     - 78,271
     - 78,271
   * - detailed placement
     - 77,190
     - 76,865
   * - clock tree
     - 79,192
     - 78,883
   * - behind the tree (repair)
     - 81,084
     - 80,823
   * - global routing
     - 81,921
     - 82,085

Buffers by name, buffer cells alone (with the inverters of the same name in
brackets):

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - ``rebuffer``, route-3
     - ``rebuffer``, removal
     - ``load_slew``, route-3
     - ``load_slew``, removal
   * - spares
     - 3,721 (10,391)
     - 3,721 (10,391)
     - 0
     - 0
   * - detailed placement
     - 2,550 (8,079)
     - 756 (6,231)
     - 823
     - 2,353
   * - global routing
     - 3,055 (8,735)
     - 1,530 (7,286)
     - 1,001
     - 2,523

The removal took out 4,976 of the 5,060 named buffers. The electrical
repair behind it put 2,881 back, and setup repair then removed 3,203 and
inserted 2,223. Unlike rcal's route-8, rcal2-route-3 had kept setup
repair's own removal step (4,044 out, 1,257 in), so its placement buffers
were already the ones that pay. The net gain of 325 cells at placement
turned into 164 more at global routing.

Timing at global routing, from ``11_global_route_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal2-route-3
     - removal
   * - setup WNS / TNS at SS
     - -29.9 / -63.4 ps
     - -113.8 / -1,002.3 ps
   * - setup ends failing
     - 3
     - 62
   * - hold WNS at FF, ``func`` / ``shift``
     - -13.5 / -32.0 ps
     - -17.2 / -42.8 ps
   * - overflow
     - 0
     - 0
   * - wire
     - 1,547,432 um
     - 1,568,381 um

Before global routing's repair the removal stood at -629.7 ps with 2,463
failing ends (route-3: -221.4 ps, 399), mostly from ``u_bank.access_bank``
to the half words. The worst end left runs from lane 0's
``bus_b_west_q[35]`` to ``u_core.word_b_q[35]`` over about 350 um (x 93 to
442 um) through four inverters and a NAND, with slews up to 368 ps, since the
buffers between them were gone.

The removal does not pay on rcal2, and it was not routed. rcal2 keeps
``placement_buffer_removal`` 0. Stage logs and reports were kept outside the
repository; the counts come from the checkpoints and agree with each
stage's instance report.
