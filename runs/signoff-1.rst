=================================================
signoff-1: ``make signoff`` from a clean checkout
=================================================

``make signoff`` was run in a fresh clone of the frozen design with an empty
HOME and eight threads, to see that the committed files alone rebuild the
signed-off layout and that the sign-off and the project's own checks pass on
it.

The first run rebuilt synthesis and every stage to the final DEF, and the
project's own checks passed on it, but the sign-off failed its DRC and LVS
checks: the ``signoff`` target asked for the final DEF only, so no GDS had
been streamed::

    SIGNOFF FAIL rcal (not signed off): 27 passed; failed: drc, lvs; ...

Its other 27 checks passed, ``record`` among them, so the rebuilt layout's
figures lay within 2% of run route-2's. The target now asks for the GDS as
well. The second run, in the same clone after that change (whose content
stamps made it rebuild every stage again), streamed the GDS and passed::

    scan shift: PASS on build/flow/final.v
    reset x-check: PASS
    PASS: 51.98% is within 51.5 to 52.5%
    PASS: every instance is on the approved list, SLVT 2.83% (at most 32%)
    SIGNOFF PASS rcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - signoff-1
   * - setup slack at SS
     - +26.65 ps
     - +26.65 ps
   * - hold slack at FF
     - +2.14 ps
     - +2.14 ps
   * - placed cells
     - 60,665
     - 60,665
   * - power, workload run
     - 100.67 mW
     - 100.67 mW
   * - IR drop, worst rail
     - 0.89%
     - 0.89%

The rebuild gives the same figures as route-2 to the last digit, since every
stage runs at a fixed thread count. Not checked here: the hand-off views,
which ``make handoff`` builds and reads back separately.
