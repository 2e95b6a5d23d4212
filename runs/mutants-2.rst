=======================================================
mutants-2: unit tests for lane 1's last three survivors
=======================================================

Run mutants-1 left three mutants of rcal2's draw alive in lane 1, each shown
to change no output of the block by reasoning and simulation but not by a
proof. We tried a proof first and then gave each one a unit test of the
module that holds it, which checks that module's own function.

The proof compared lane 1, with the reset synchronizer and core clock gate
that the block gives it, against the same lane with the mutant, from an
8-cycle reset with ``scan_en`` held at 0, and asked that every power-up of
the mutated lane act as one of the RTL's at every lane output, where a
register that no reset sets may hold any value after the reset. The setup
passed on two copies of the unchanged RTL in 8 s with the four 18 x 18
multipliers as boxes compared at their pins. With the multipliers read as
logic, the unchanged RTL was still unproved after 9 minutes and the run was
stopped. No mutant got a verdict:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Result
   * - 27: bit 244 of slice 3's load data stuck at 1 in ``top_q``
     - multipliers as logic and without that freedom for registers without
       reset, 4 threads, 1,479 s; as in the passing setup, 4 threads,
       1,360 s
     - undecided both times, with no relation found between the two
       designs' registers
   * - 20: ``result_here[0]`` stuck at 0 in the reciprocal unit
     - multipliers as boxes, 2 threads, 3 minutes
     - a difference at input ``b[11]`` of multiplier 0, so no verdict at the
       lane's outputs: the boxes make every multiplier input a compare
       point, and slot 0's reciprocal reaches one on its way to a start
       value that the first sweep overwrites
   * - 5: lane 1's core clock gate enable stuck at 1
     - not run
     - the gated clock reaches the multipliers' clock pins, which the boxed
       form compares, and the form with logic did not finish on the
       unchanged RTL

Each mutant is therefore written as a faulty RTL case in ``tests/cases/``
(``recip_slot_zero_keeps_mantissa``, ``slice_three_top_bit_set`` and
``lane_one_core_gate_open``), and a unit test holds the module to what it
is built to do. A survivor that changes no output of the block still
breaks that function, and a later change that makes the dead value matter
would then no longer pass unseen.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before (mutants-1)
     - Unit test now
     - First failing line on the case
   * - 20
     - reasoning, and the fault in both lanes passing all 44 bench runs
     - ``tests/recip_tb.sv``: 41 groups of 14 slots on the gated core clock,
       arrivals on both inputs in random order, energies of every width,
       powers of two and a reset in mid-group; every slot's leading one,
       zero flag and reciprocal against the model
     - ``FAIL 138750: group 0: slot 0: value 45998 for energy 367991
       (mantissa 45998), expected the reciprocal 46686``
   * - 27
     - reasoning, and every loaded top bit inverted in both lanes passing
       all runs
     - ``tests/lane_slice_tb.sv``: a lane's eight slices on shared buses, 60
       loads whose exponent words' spare bits are random, all clear or all
       set, each entry read back at 36 bits before any write, then random
       writes and reads on both ports (about 14,800 reads checked a run)
     - ``FAIL 266250: load 1: chain 3 slot 4 on port B reads 1abafd5c1,
       expected 0abafd5c1``
   * - 5
     - ``tests/lane_clock_tb.sv``: a lane on its gated clock in lockstep with
       an ungated copy, no output differs
     - ``tests/clkrst_tb.sv``: every gate of the two-lane ``clkrst`` over
       4,000 cycles of random enables, with resets of both domains and a
       spell of scan shift; an edge passes exactly when the enable, the
       ``clk`` domain's reset or ``scan_en`` asks for it
     - ``FAIL 10725: lane 1 core clock passed at a clk edge with enable 0,
       reset 0, scan_en 0``

The three benches pass on the RTL with seeds 1 and 2 and fail on their
cases on a line of their own, as ``make ci-lane-one-units`` requires. Each
builds in 7 to 23 s and runs in under 0.03 s. The whole lane 1 group, with
``paired_groups_tb`` and ``lane_clock_tb``, took 6.1 minutes at one job of
two threads.

Sign-off still counts 5, 20 and 27 as survivors. Its mutant check runs only
benches of the block's top, which cannot see a fault that reaches no port,
so rcal2 stays at 27 of 30 with the extra bench and 26 of 30 at a release,
as in mutants-1 (sign-off was not run again here). A proof at the lane's
outputs would need the multipliers read as logic and the invariants that
mutants-1 reasons with, and the checker found neither in these runs.
