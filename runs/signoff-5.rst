==================================================================
signoff-5: release 1.3 from a clean checkout, release bars
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of the
release commit (22cb44d) with an empty HOME and the default four threads.
It derived the approved list, synthesized the RTL, built every stage to the
final DEF and GDS, ran the own checks and then the sign-off command under the
release bars, under which no item may be open and every main figure is
compared with ``runs/signoff.csv``. The whole run took 40 minutes, and the
final DEF is byte for byte run route-7's.

Own checks and sign-off::

    PASS: 47.95% is at most 52% in the frozen outline
    PASS: 16 chains, 9784 scan flops, in the order of the stitcher's report, 116 unused spare flops outside them
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0 (4.1 s)
    PASS: 265 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: 1286 spares in 71 clusters, every kind within 15 um, inputs tied, outputs open, flip-flops on clock-tree leaves, tie loads within 23 fF
    PASS: every instance is on the approved list, SLVT 4.22% of 55036 (at most 32%)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - signoff-5
   * - setup slack at SS
     - +43.73 ps
     - +43.73 ps
   * - hold slack at FF
     - +8.68 ps
     - +8.68 ps
   * - placed instances
     - 53,153
     - 53,153
   * - spare cells, clusters
     - 1,286, 71
     - 1,286, 71
   * - power, workload run
     - 100.23 mW
     - 100.23 mW
   * - worst clock slew at SS
     - 52.0 ps
     - 52.0 ps
   * - mutants caught, all and in control logic
     - 100%, 90%
     - 100%, 90%

Not run here: ``make handoff``, which route-7's build covers. CI passed on a
clean clone of the release commit with an empty HOME (19 passed, 0 failed,
13 minutes, with this run beside it).
