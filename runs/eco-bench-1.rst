===========================================================
eco-bench-1: the held-start testbench of release 1.2
===========================================================

Release 1.2 holds a start that meets a running update or a pending swap
(interface specification, section "Held start"). The RTL and testbench
change is ``eco/held_start.patch``, and ``eco/unit_tests.patch`` changes the
gather and register file unit tests to match. ``make eco-source`` copies the
frozen sources to ``build/eco/source`` and applies both without fuzz, and
this run records what the patched testbench found there and on release 1.1's
RTL::

    make eco-source eco-bench eco-held-on-1.1 eco-update-path eco-register
    signoff run signoff/rcal_eco.toml --only lock,design,bench -j 4 --out build/signoff-eco-function
    signoff run signoff/rcal_eco.toml --only coverage,mutants -j 4 --out build/signoff-eco-mut

Changes to the old runs
=======================

Every old run stays. Four of them change where the specification changed
the outcome:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 expected
     - Release 1.2 expects
   * - workload, registers, resets
     - ``CONFIG`` version 1
     - version 2
   * - sequencing
     - a second start during the update refused, and another while the
       swap waits for an open estimate refused
     - the first held (``START_HELD``), the second refused because one is
       held; the held start solves the second sounding when the estimate
       closes, where release 1.1's run wrote a start of its own
   * - resets
     - ``STATUS`` bits 4:0 after and during ``rst_n``
     - bits 5:0, so ``START_HELD`` must read 0 there too

``wait_done`` no longer checks ``PERF_GROUP`` when a start begins right after
the completion. The specification clears that register when an update
begins, so it must then read 0, and the held runs check that instead.

The held runs
=============

``held`` works through the cases in order on two-group soundings, each
result compared bit for bit with the model: a start held during an update
(``STATUS`` read right after the write response), a second start refused
while one is held, ``REF_CHAIN`` and the taps written between hold and
begin and used by the held start, ``STATUS`` polled through the begin and
never idle, a start held behind a swap that waits for an open estimate while
its sounding still lacks a word that comes before the begin, a held start
whose sounding is incomplete when it begins (refused then, and not before),
and a held start dropped without ``REFUSED`` by ``rst_n`` and by
``aresetn``, with nothing starting afterwards although a sounding waits.

``held_timing`` measures cycles. A stream of one-value estimates marks the
cycle of every idle swap exactly, because a value accepted in the swap's
cycle is the first to use the new set, and the completion less
``PERF_SOLVE`` gives the cycle in which an update began. The first update
calibrates the crossing: a start arrives 4 cycles after its W handshake, and
a one-group update takes 383 cycles. The run then aims starts and
``chest_last`` at chosen cycles and checks every begin against the rule of
the specification.

.. list-table::
   :header-rows: 1

   * - Case
     - Arrival of the start
     - Begin measured
   * - held behind an open estimate, chest_last in cycle c
     - c-41, c, c+1 (the swap's cycle), c+2, c+3
     - c+2, c+2, c+2, c+2, c+3
   * - idle completion in cycle d
     - d-1, d, d+1, d+2
     - d+1, d+1, d+1, d+2
   * - second start with one held, idle completion in d
     - d, d+1, d+2
     - refused, refused, held (began after the next update); the held one
       began in d+1 each time
   * - chest_last of the open estimate
     - in d-1, d, d+1
     - d+1, d+2, d+3
   * - held start and aresetn, R the first cycle with the ``aclk`` domain in
       reset
     - due in R-6, R-1, R, R+1
     - R-6, R-1, dropped, dropped
   * - last beat of the sounding in cycle h, direct start and held start
     - h+1 to h+9, and held h+1 to h+3
     - refused at h+1, taken from h+2 on, for both

The start due in R is the case that the specification's review changed:
with the request term of the first RTL patch, ``start || start_held``, the
run fails there, and only there, with ``held start began at edge 17233, with
the aclk domain in reset from cycle 17233``.

Results
=======

Sign-off's bench check passes 15 of 15 items, and the eleven runs took 29 to
32 s of simulation together in its last four passes (the table gives one).
``make eco-bench`` passes them in both simulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Two-state (s)
     - Four-state (s)
   * - workload
     - 12.95
     - 1.30
   * - r1
     - 1.14
     - 0.54
   * - arithmetic
     - 1.14
     - 0.60
   * - edges
     - 0.68
     - 0.37
   * - sequencing
     - 0.78
     - 0.49
   * - backpressure
     - 1.80
     - 0.79
   * - collisions
     - 4.57
     - 0.65
   * - registers
     - 0.32
     - 0.17
   * - resets
     - 3.72
     - 0.68
   * - held
     - 0.97
     - 0.34
   * - held_timing
     - 3.05
     - 0.83

Coverage and mutants pass with release 1.1's figures: 99.693% of lines
(1,299 of 1,303) and 98.967% of branches (479 of 484), where the uncovered
lines are release 1.1's own in ``lane_seq`` and ``regs``, and 30 of 30
mutants caught with 18 of 20 in control logic. The two survivors are release
1.1's, both in ``ingest``::

    survivor 99 (control): rtl/ingest.sv:190: 'held_group[tx] == entry[index].group' stuck at 1
    survivor 107 (control): rtl/ingest.sv:207: '!rst_sync_n' inverted in '(take_even && head.tx == 3'(chain)) || !rst_sync_n'

No mutant of the draw falls in the changed start logic, and neither did one
of a second draw (``--seed 2``: 26 of 30 and 18 of 20, with every survivor
in release 1.1's lane, clock gate and gather logic). So the changed lines
were mutated by hand, one at a time, and run in the four-state simulator on
held, held_timing and sequencing. Each of the fourteen fails on the
testbench's own checks:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First error
   * - ``busy`` without ``swap_pending``
     - ``STATUS 0000011a after a start during an update or a pending swap,
       expected START_HELD``
   * - ``busy`` without ``running``
     - ``STATUS 00000001 after a start during an update or a pending swap,
       expected START_HELD``
   * - request without ``aclk_rst_sync_n``
     - ``held start began at edge 17233, with the aclk domain in reset from
       cycle 17233`` (held_timing)
   * - request without ``start_held``
     - ``STATUS 0000011c reads idle with a start held``
   * - no refusal of a start that meets a held one
     - ``start taken or held, expected it to be refused``
   * - no refusal of a request with an incomplete sounding
     - ``IRQ_STATUS after a held start met an incomplete sounding: register
       00c reads 00000000, expected 00000004``
   * - refusal of a start that meets a held one only while busy
     - ``start arriving 1 cycles after completion, with one held, not
       refused`` (held_timing)
   * - ``start_held`` without ``aclk_rst_sync_n``
     - ``STATUS after aresetn dropped a held start: register 008 reads
       00000108, expected 00000004``
   * - ``start_held`` without ``busy``, and with ``busy`` inverted
     - ``start refused, expected it to be held``; ``STATUS 00000001 after a
       start during an update or a pending swap, expected START_HELD``
   * - ``start_held`` not kept
     - ``STATUS 00000001 ... expected START_HELD``
   * - ``start_held`` without its reset
     - ``IRQ_STATUS after rst_n dropped a held start: register 00c reads
       00000004, expected 00000000``
   * - request without ``!busy``
     - ``start refused, expected it to be held``
   * - ``STATUS`` bit 5 tied to 0
     - ``STATUS 00000001 ... expected START_HELD``

The unit tests pass on the patched copy (``PASS update_path_tb``, ``PASS
register_tb``). ``update_path_tb`` holds its start during an update and sees
it refused when it begins, since no sounding is complete then, and
``register_tb`` reads version 2 and ``STATUS`` bit 5.

On release 1.1
==============

``make eco-held-on-1.1`` builds the patched testbench with release 1.1's
RTL. Both held runs fail on the testbench's own checks, with no crash:

.. list-table::
   :header-rows: 1

   * - Run
     - First errors on release 1.1
   * - held
     - ``STATUS 00000001 after a start during an update or a pending swap,
       expected START_HELD``; ``start refused, expected it to be held``;
       ``STATUS 0000011c reads idle with a start held``
   * - held_timing
     - ``STATUS 0000001e after a start during an update or a pending swap,
       expected START_HELD``; ``start refused, expected it to be held``;
       ``start arriving -41 cycles after chest_last refused``
   * - workload
     - ``CONFIG version is 1, expected 2``
   * - sequencing
     - ``STATUS 00000001 after a start during an update or a pending swap,
       expected START_HELD``
   * - registers
     - ``CONFIG: register 000 reads 00000101, expected 00000200``
   * - resets
     - ``accesses right after both resets: write OKAY, read OKAY of CONFIG
       00000101``

r1, arithmetic, edges, backpressure and collisions pass on release 1.1 as
on release 1.2.

Not checked
===========

Sign-off's lock check had nothing to compare in this worktree, which has no
lock folder beside it, so it reads N/A. The specification lets the ``aclk``
domain enter reset up to two ``aclk`` edges after ``aresetn`` falls, and the
RTL takes exactly two. A held start due before that bound but after the fall
may begin or be dropped, and the run accepts either there (the start due in
R-1 began).
