==================================================================
signoff-4: release 1.2 and 1.1 from a clean checkout, release bars
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of the
release commit (f2412a0) with an empty HOME and the default four threads.
It synthesized release 1.1's RTL, built every stage to the final DEF and
GDS, ran release 1.1's own checks and its sign-off, then applied the patch
of release 1.2 to a copy of the sources, synthesized it, ran the ECO on the
final database, ran release 1.2's own checks and its sign-off in the ECO's
configuration. Both sign-offs ran with the release bars, under which no
item may be open and every main figure is compared with
``runs/signoff.csv``. The whole run took 74 minutes. Release 1.1's final
DEF is byte for byte route-5's, and release 1.2's is byte for byte eco-1's.

Release 1.1's own checks and sign-off::

    PASS: 16 chains, 9783 scan flops, in the order of the stitcher's report
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    PASS: 269 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: every instance is on the approved list, SLVT 4.67% of 53735 (at most 32%)
    SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2's own checks and sign-off::

    PASS: only the 21 nets that the edit touched changed
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    PASS: 265 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: every instance is on the approved list, SLVT 4.67% of 53742 (at most 32%)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcal-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1
     - signoff-4, release 1.2
   * - cells added, removed, resized, moved
     - 7, 0, 0, 0
     - 7, 0, 0, 0
   * - nets rerouted
     - 21
     - 21
   * - setup slack at SS
     - +27.87 ps
     - +27.87 ps
   * - hold slack at FF
     - +9.86 ps
     - +9.86 ps
   * - placed cells
     - 51,859
     - 51,859
   * - power, workload run
     - 99.95 mW
     - 99.95 mW
   * - IR drop, worst rail
     - 1.27%
     - 1.27%
   * - mutants caught, all and in control logic
     - 100%, 90%
     - 100%, 90%

Not run here: ``make eco-handoff``, which eco-1's build covers. CI passed on a
clean clone of the release commit with the change to ``.ci/run`` that
installs ``patch`` (19 passed, 0 failed, 16 minutes with this run beside it).
