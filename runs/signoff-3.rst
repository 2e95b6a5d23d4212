=====================================================================
signoff-3: release 1.1 from a clean checkout, under the release bars
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of the
release commit (47323c2) with an empty HOME and the default four threads. It
synthesized the RTL, built every stage to the final DEF and GDS, ran the
project's own checks and then the sign-off command with the release bars,
under which no item may be open and every main figure is compared with
``runs/signoff.csv``. The whole run took 42 minutes, and its final DEF is
byte for byte route-5's.

The project's own checks passed::

    PASS: 47.02% is at most 52% in the frozen outline
    scan shift: PASS on build/flow/final.v
    reset x-check: PASS
    PASS: 207 clock gates proven enabled while their domain's reset is asserted and scan_en is 0
    PASS: 269 flip-flops with a hold multiplexer, 207 clock gates with registers behind each
    clock slew: PASS in 2 modes at 3 corners
    PASS: every instance is on the approved list, SLVT 4.67% of 53735 (at most 32%)

and the sign-off passed, with ``record`` as a 29th check::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - signoff-3
   * - setup slack at SS
     - +27.87 ps
     - +27.87 ps
   * - hold slack at FF
     - +9.86 ps
     - +9.86 ps
   * - placed cells
     - 51,852
     - 51,852
   * - cell area
     - 7,958.4 um2
     - 7,958.4 um2
   * - power, workload run
     - 99.95 mW
     - 99.95 mW
   * - IR drop, worst rail
     - 1.27%
     - 1.27%
   * - clock network slew at SS
     - 47.1 ps
     - 47.1 ps

An earlier clean-checkout run of commit b254d9e, before the last documents
and the placement stage's floorplan check changed, passed the same way with
the same figures. Not run here: ``make handoff``, which route-5's record
covers, and CI, which passed on a clean clone of the same commit with an
empty HOME (15 passed, 0 failed, 11 minutes).
