=====================================================================
signoff-2: release 1.0 from a clean checkout, under the release bars
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of the
release commit (50f5c71) with an empty HOME and the default four threads. It
synthesized the frozen RTL, built every stage to the final DEF and GDS, ran
the project's own checks and then the sign-off command with the release
bars, under which no item may be open and every main figure is compared with
``runs/signoff.csv``. The whole run took 47 minutes.

The project's own checks passed::

    PASS: 51.98% is within 51.5 to 52.5%
    scan shift: PASS on build/flow/final.v
    reset x-check: PASS
    clock slew: PASS in 2 modes at 3 corners
    project sign-off checks: PASS
    PASS: every instance is on the approved list, SLVT 6.45% of 61783 (at most 32%)

and the sign-off passed, with ``record`` as a 29th check::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - signoff-2
   * - setup slack at SS
     - +53.57 ps
     - +53.57 ps
   * - hold slack at FF
     - +10.09 ps
     - +10.09 ps
   * - placed cells
     - 59,900
     - 59,900
   * - cell area
     - 8,734.7 um2
     - 8,734.7 um2
   * - power, workload run
     - 100.94 mW
     - 100.94 mW
   * - IR drop, worst rail
     - 0.89%
     - 0.89%
   * - clock network slew at SS
     - 58.0 ps
     - 58.0 ps

The rebuild gives route-3's figures to the last digit, since every stage
runs at a fixed thread count. Not run here: ``make handoff``, whose views
and checks were built on route-3's layout in the working build folder.
