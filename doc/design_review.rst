=============
Design review
=============

The plan was reviewed before the RTL was written and again while it was
being written. Each review had only the requirements and the plan, and set
out to break the plan with concrete cases worked step by step. The
clock-gating plan of release 1.1 was reviewed the same way before its RTL
landed. A third set of
cases came from a later reading of the plan against the requirements. Every
finding below was checked against the plan and the kit and changed the
specification. The last column names the test or run that covers it; a cover
that still fails is listed in ``signoff/pending`` and in the README's table of
targets.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The lane normalized by the transmitted energy. With all gains 1 but
       chain 1's transmit gain 2 at angle theta, chain 1 settles at 0.5 at
       theta, 12 dB wrong in every group.
     - serious
     - E(i) is the energy that chain i receives, each term aligned by its own
       exponent.
     - bench run ``test=r1``; lane unit test
   * - R2
     - The Gauss-Seidel loop was budgeted without its product and accumulate,
       and the reciprocals had no hardware: 394 cycles a group.
     - serious
     - Y = X/E is prescaled once a group, leaving one multiply in the loop; a
       pipelined reciprocal unit in each lane.
     - ``FIGURE group_cycles`` and the goal on lane cycles per group
   * - R3
     - ``meas_ready`` stayed high for one edge after ``rst_n`` fell, and
       ``bvalid`` stayed high into ``aresetn``.
     - serious
     - Every handshake output is forced low by its domain's asynchronously
       asserted synchronizer output.
     - bench run ``test=resets`` (a check on every handshake during reset)
   * - R4
     - A gated unit whose gate was enabled only by activity was never reset.
     - serious
     - Each gate's enable includes its domain's reset.
     - four-state reset simulation (``make reset-xcheck``), which does not
       catch a gate enable without the reset because the simulator takes a
       clock going from 0 to unknown as an edge, and a proof that every
       gate's enable is 1 while its domain's reset is asserted
       (``make gate-reset-check``)
   * - R5
     - A new sounding started mid-update overwrote groups not yet gathered.
     - serious
     - Beats of ungathered groups are held; a start during an update is
       refused.
     - bench run ``test=sequencing``
   * - R6
     - ``scan_en`` held in both modes left gated registers untimed in
       ``shift``.
     - serious
     - Only ``test_mode`` is held in ``shift``; ``scan_en`` is a timed input.
     - sign-off checks ``sdc`` and ``constrained`` in both modes (early run)
   * - R7
     - Hold buffering of 2,760 memory inputs and channel taps was missing from
       the size: 65,000 to 72,000 instances.
     - serious
     - Memories are clocked early; channels are kept free of cells; LANES is
       chosen on a placed count.
     - runs place-2 (instances by class) and route-1 (hold buffers)
   * - R8
     - Ten pairs with halos on every face took 464.4 um, the whole outline.
     - serious
     - No halo on abutting backs, the channel as the pin-face halo, a row of
       424.4 um, checked for LANES 1 to 3.
     - floorplan check in CI
   * - m1
     - A one-cycle ``aclk`` command is high at two ``clk`` edges, so it ran
       twice.
     - minor
     - Toggle crossing, one ``clk`` pulse per command.
     - bench runs ``test=sequencing`` and ``test=registers``
   * - m2
     - The swap raced the smoother's last writes.
     - minor
     - Completion is the last write reaching the memory.
     - bench run ``test=sequencing``
   * - m3
     - The collision list was incomplete, register writes needed a
       read-modify-write, and an access cut by ``rst_n`` hung the bus.
     - minor
     - Whole-word access through four data registers, full list, SLVERR.
     - bench runs ``test=collisions`` and ``test=resets``
   * - m4
     - Groups beyond N, N = 0 and N = 256 were undefined.
     - minor
     - Each set keeps its N, pass-through beyond it, N written as N-1, one
       clamp edge rule.
     - bench run ``test=edges``
   * - m5
     - A swap could split one estimate between two sets.
     - minor
     - The swap waits for ``chest_last``.
     - bench run ``test=sequencing``
   * - m6
     - The kit's memory model ORs writes and drives X after an idle cycle.
     - minor
     - Own overwriting model; read data captured in its valid cycle.
     - bench run ``test=edges``
   * - m7
     - Sixteen balanced chains without mixing clocks cannot both hold.
     - minor
     - 15 balanced ``clk`` chains and one shorter ``aclk`` chain.
     - scan shift simulation (``make scan-shift``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Four sweeps from c = 1 do not converge: with only the reference
       chain's receive gain at 0.5, every other chain ends 27 to 36% high.
     - serious
     - Every chain starts from its direct ratio with the reference chain.
     - bench run ``test=r1`` (every chain imbalanced); lane unit test
   * - S2
     - No rule said which N the sounding count uses before a start; a change
       of ``NGROUPS`` between soundings mixed or deadlocked them.
     - serious
     - The sounding's N is ``NGROUPS`` at its first counted word, and the
       update solves that N.
     - bench run ``test=sequencing``
   * - S3
     - A reset of one domain alone left the toggle crossings unequal, so a
       start or indirect access ran again on release.
     - serious
     - Copies follow the toggles at every edge; pulses only while neither
       domain is in reset.
     - bench run ``test=resets``
   * - S4
     - A serial reciprocal at one every 12 cycles stalled the normalization by
       26 cycles, 350 cycles a group.
     - serious
     - A reciprocal unit of its own in each lane, one operand every four
       cycles, each result ready 12 cycles before its first use.
     - ``FIGURE group_cycles``
   * - S5
     - Putting c(i-1) last fails after a skipped chain (the reference), or
       across a sweep boundary, and costs up to 20 cycles.
     - serious
     - The coefficient of the chain updated just before goes last, fixed ones
       first.
     - lane unit test over every reference chain
   * - S6
     - ``apply_block`` one cycle ahead of a register access freed the wrong
       read slot, since ``chest_ready`` is registered.
     - serious
     - The access is announced by the full delay from acceptance to read.
     - bench run ``test=collisions``
   * - S7
     - A beat 1 before its beat 0 was written with a stale half and counted.
     - serious
     - Even beats are held with their group; an unmatched odd beat is dropped
       and not counted; the order is a port rule.
     - bench run ``test=sequencing``; ingest, bank and gather unit test
   * - S8
     - A register access that lost to the smoother's last write could retry
       on a set that had just become active.
     - minor
     - A retry follows the rules of the retry cycle.
     - bench run ``test=collisions``
   * - S9
     - The estimate latency after back-pressure was stated as fixed.
     - minor
     - Fixed latency only with an empty output buffer.
     - bench assertion on the apply latency
   * - S10
     - Reset timing, a clear meeting an event, and AXI during a pending
       ``MEM_CMD`` were left open.
     - minor
     - Stated in the interface document.
     - bench runs ``test=resets`` and ``test=registers``

Cases from a later reading
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - A second update could overwrite the set that still waited for its
       swap, and an idle completion was not swapped in until the next
       ``chest_last``.
     - serious
     - Swap at once when no estimate is open; refuse a start while a swap is
       pending.
     - bench run ``test=sequencing``
   * - L2
     - The asynchronous reset output fed synchronous resets, so an assertion
       near an edge could reset part of a command and not the rest.
     - serious
     - The asynchronous output only forces handshakes low; two more stages
       give a synchronous reset for everything else.
     - bench run ``test=resets``; sign-off's crossings check of the
       synchronizers
   * - L3
     - A sounding begun before the start overwrote groups of the sounding
       about to be solved.
     - serious
     - A complete sounding holds the next one's beats until gathered; a
       start before completion is refused.
     - bench run ``test=sequencing``
   * - L4
     - Hold between ``clk`` and ``aclk`` had no allowance for their arrival
       difference at the ports.
     - serious
     - The specification bounds the difference (20 ps in ``func``, 50 ps in
       ``shift``) and the constraints add it to the inter-clock uncertainty.
     - sign-off timing in both modes

Closure review
==============

These cases came from reading the signed-off layout of run route-2, its
records and scripts, with a chip team's take-over and a later metal ECO in
mind. Each was worked with the run or test in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The outline fixed at RTL freeze (457.488 x 112.320 um) was a setting
       of the flow, not a goal of the sign-off, so a later change could move
       it unnoticed.
     - minor
     - The specification's limits hold the die area from 51,384 to
       51,386 um2 as a goal.
     - sign-off's goals check
   * - C2
     - At FF the flow read the worst hold end (``scan_in[14]`` into a lane
       multiplier's scan input) at +3.6 ps and sign-off at +2.1 ps. The
       flow's timer reads hold up to 10.5 ps better than sign-off's on single
       scan and port ends, and the ECO stage aimed at 3 ps, so an end
       repaired to the flow's target could miss at sign-off or at the SoC.
     - serious
     - The ECO stage repairs hold to 17 ps: 8 ps kept at sign-off beyond the
       uncertainty, and the flow's measured optimism on the ends below the
       target (block specification, "Hold margin after routing").
     - ``make timing-correlation`` on each routed layout; sign-off hold at FF
   * - C3
     - Nobody knew which paths route-2's 3,668 hold buffers served. 812 were
       on scan links between flops of different clock leaves, because the
       chains were stitched before the tree, and 335 padded memory read paths
       that already met the margin.
     - minor
     - The chains are reordered on the built tree, each leaf's flops
       together and the latest clock first, and post-CTS hold repair buffers
       only the ends that miss (route-3: 123 scan-link buffers, none behind
       the memories). The crossings between ``clk`` and ``aclk`` (1,624
       buffers) keep theirs: their hold check carries the 20 ps port arrival
       difference (50 ps in ``shift``) and the derates of two unshared
       trees, which only a change of the clocking could remove. Global
       routing put 827 buffers at the memory inputs in route-3, because its
       estimate read the memories' wide clock leaves as narrow wire. It now
       gives the leaves their drawn parasitics after each estimate and adds
       none there.
     - runs hold-1, route-3 and memhold-1, ``make hold-classes``,
       ``make scan-shift-final``
   * - C4
     - The constraints set no clock slew limit. Route-2's tree read 69.4 ps
       at SS on a leaf buffer's input, and sign-off judges clock-pin slew at
       TT only.
     - minor
     - A 60 ps ``set_max_transition -clock_path`` in both modes, derived in
       the specification ("Clock slew"). The tree is built to it, and the
       clock tree stage and ``make signoff`` stop on any clock pin over it.
     - ``make clock-slew`` at every corner and mode; ``make clock-slew-test``
   * - C5
     - The floorplan table put the lane core below the coefficient sets, but
       no step placed it there, and the layout had it in the east column.
       Held at the centre by a region it failed setup by 320 ps at
       placement; guided there and released, it took 63% more routing
       resources and global routing ended 198 tracks over capacity.
     - minor
     - The specification gives the units where placement puts them, with
       the lane core in the east column and the reason; ``make
       unit-picture`` draws them.
     - run place-3; the unit picture of run route-3
   * - C6
     - The README gave the lane's cycles per group but not the time for a
       channel, 104.5 us with one lane against about 55 us planned with two.
     - minor
     - The README's table gives the channel time beside the lane-count
       decision.
     - bench run ``test=workload``

Hand-off review
===============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - Nothing compared the timing models with the flat timing that signs
       the block off. Compared, the models' clock-to-output arcs carry no
       derate, so an SoC run without its own 5% reads every output 33 to
       53 ps optimistic at SS, and the resets' arcs allow an assertion 185
       to 398 ps later than the block's bound.
     - serious
     - ``make handoff`` times each model against the flat netlist and fails
       beyond 4 ps. The integration notes tell the SoC to derate ``rcal`` as
       its own cells and to treat the resets as asynchronous inputs.
     - ``make handoff`` (model reports per corner); ``make views-model-test``
   * - H2
     - The approved-cell report counted logic, flops, the clock tree, repair
       buffers and taps as one figure, so the tree and the repair buffers
       were not seen to be checked.
     - minor
     - The report gives each class its own row with its Vt shares, and fails
       on an instance that no class rule places.
     - ``make cells-check`` on the final DEF; ``make cells-test``
   * - H3
     - Scan stitching left the scan outputs' former tie drivers in the
       layout with no output net, and reordering the chains left the repair
       cells of the old links driving nothing, so the views had 19 drivers
       without parasitics and the block carried cells that serve no
       function.
     - minor
     - Both stages remove the gates that they leave driving nothing, and
       whatever fed only them.
     - ``make handoff`` (parasitics of every driver), run route-3
   * - H4
     - ``s_axi_wvalid`` sat on a repair buffer 76 um from its pin, so its
       port net was a long wire, its pin capacitance 13.5 fF, and its model
       read hold 4.0 ps optimistic at FF.
     - minor
     - Placement gives every port whose buffers stand more than 40 um from
       the pin a buffer of its own at the pin. The north pins are exempt,
       because the memory row lies between them and the rows.
     - the model check of ``make handoff``, run route-3

Clock-gating review
===================

The clock-gating plan of release 1.1 was read with only the requirements and
the specification, and four kinds of case were worked through it: an enable
that misses its bank's last write, a gate's enable during each reset, a gate
in scan shift and capture, and an enable path at SS across the strip.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Ingest's ``sounding_n_m1`` was to load on every counted word. With N
       fixed at 3 by the first word and NGROUPS then written as 256, the
       next counted word would load 255, the sounding would need 4,080 words
       instead of 48, and the start would be refused.
     - serious
     - The register loads the fixed N again while the sounding's N is fixed,
       so a reload keeps it; only the first counted word or an accepted start
       takes NGROUPS.
     - bench run sequencing, which fails (``STATUS gives N-1 of 5``) when
       the register loads NGROUPS on every counted word
   * - G2
     - Banks that left the smoother's and the apply unit's coarse gates had
       enables decoded from registers on those gates' clocks. With the coarse
       clock stopped and ``product_valid`` or ``sum_valid`` frozen at 1, the
       accumulator would add its product again in every cycle, and an
       estimate could be delivered twice.
     - serious
     - A bank opens only when its coarse gate would. The lane core's and the
       apply unit's bank enables AND the coarse enable. In the smoother each
       bank's term is itself a term of the coarse enable.
     - the RTL as merged; no test isolates it, because the pipelines drain
       before the coarse clocks stop
   * - G3
     - The 150 ps synthesis margin left out the gate's early clock, the wire
       from a distant source and the derate. An enable that just met it
       would miss by about 20 ps with no wire, and by far more across the
       strip.
     - serious
     - The synthesis margin is a screen only. From the clock tree on, every
       enable path is timed on the built tree and repaired and judged like
       any other path.
     - the flow's timing from the clock-tree stage on, and sign-off timing
   * - G4
     - The plan gave ``cal_ready`` about 600 ps to reach the apply unit's
       output gates. With the 550 ps input budget, the uncertainty, the
       gate's early clock and its setup, 480 ps remain.
     - minor
     - The specification states the 480 ps.
     - sign-off timing in ``func`` at SS
   * - G5
     - The coarse gates that remain drive far more than the plan's 64
       flip-flops (the lane core's about 1,850), so their clocks arrive
       earlier than the plan's figure for an enable's budget.
     - minor
     - The three coarse gates are named and exempt from the bound, because
       their registers load together whenever their unit runs.
     - the clock slew check on every gate output, and sign-off timing
   * - G6
     - The lane slice gate and the ingest assembler gate would stay in the
       design with no register behind them.
     - minor
     - Both are removed with their enables and ports.
     - ``make gate-reset-check`` lists 207 gates on release 1.1, each with
       registers behind it in the register census
   * - G7
     - The plan placed the reset synchronizer, the source of every enable's
       reset term, at two different spots.
     - minor
     - The specification leaves it where placement puts ``clkrst`` and
       treats each synchronous reset as a buffered net of a few hundred
       loads.
     - sign-off timing
   * - G8
     - The reset levels in test were not given. With a reset low in capture,
       every gate would be open and the flip-flops would capture their reset
       values.
     - minor
     - The specification's modes say that the tester keeps ``rst_n`` and
       ``aresetn`` high through shift and capture; the integration notes
       repeat it.
     - integration notes, "Scan"

Held-start review
=================

The specification of release 1.2's held start was read with only the
requirements and the change's sections of both specifications. Six cases
were worked through it: a start in the swap's last cycle, a held start and a
``clk`` reset, a held start and a swap that waits for ``chest_last``, a
second start, a register write between hold and begin, and a start in the
cycle of an update's completion. The first, fourth and sixth work as
written. The faults found in all of them, and in the cases they led to, are
below. Each was fixed in the specification, and H5 also in the RTL, before
release 1.2's layout was signed off. For release 1.2 the held runs ran on the
changed sources and were seen to fail on release 1.1's RTL (run
eco-bench-1). They are now part of the bench in ``design.json`` and run with
the other bench runs on every landing (``make ci-function``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - An update completes in cycle d and an estimate's ``chest_last``, or
       its first value, is accepted in d. "The swap waits for the open
       estimate" allowed the held start to begin in d+1, d+2 or after the
       next estimate, and a swap at d before a first value accepted in d
       could split that estimate between two sets.
     - serious
     - The swap is defined by open estimates: an estimate is open in a
       cycle when its first value was accepted earlier and its
       ``chest_last`` was not, the swap is made in the first cycle from
       completion on with none open, and every value accepted from that
       cycle on uses the new set. The held start begins in the cycle after
       the swap. This is release 1.1's logic, now stated.
     - bench run held_timing: ``chest_last`` accepted in d-1, d and d+1 gives
       begins in d+1, d+2 and d+3, and a stream of one-value estimates marks
       every idle swap to the cycle
   * - H2
     - A held start dropped by a ``clk`` reset raises no event, and a start
       written in the last ``aclk`` cycle before that domain enters reset is
       lost too. Firmware waiting for ``DONE`` or ``REFUSED`` would wait
       forever.
     - serious
     - Kept as specified: a ``clk`` reset also ends a running update and
       clears the sounding without an event, so the specification now tells
       firmware that resets that domain to send the sounding and write
       ``START`` again. The lost start at the reset's edge is release 1.1's
       behaviour and is stated.
     - bench run held: ``rst_n`` drops a held start without ``REFUSED`` and
       nothing starts afterwards although a sounding waits. Unit testbench
       ``held_start_tb``: a ``START`` whose write the register file takes
       as the ``clk`` domain enters reset (four edges, idle and busy) is
       refused with ``REFUSED`` and never reaches gather; it fails on two
       faulty RTL cases. A reset entered the cycle after the write is left
       open by the specification and not checked
   * - H3
     - ``TAP01`` written before a held start begins and ``TAP2`` after it:
       the update runs with taps that nobody programmed.
     - serious
     - Firmware rule: write ``REF_CHAIN`` and the taps before ``START`` and
       none again until ``START_HELD`` reads 0. Copying the settings when
       the start is held would cost 51 flip-flops on the frozen layout.
     - bench run held: taps and ``REF_CHAIN`` written between hold and begin
       are the ones used. Unit testbench ``held_start_tb`` moves a write
       across the begin cycle in 30 trials: the update keeps the values held
       in the begin cycle, and it fails on two faulty RTL cases that copy
       the settings a cycle early or late
   * - H4
     - Right after a ``START`` write, ``BUSY`` at 1 and ``START_HELD`` at 0
       could mean a start on its way or one already begun, and nothing
       bounded "a few cycles".
     - serious
     - A ``STATUS`` read whose address handshake follows the ``CTRL``
       write's response shows the start held or running, and
       ``IRQ_STATUS`` shows a refusal at once. ``START_HELD`` reads 1 until
       the start begins and ``BUSY`` from the next cycle, so ``STATUS``
       never reads idle in between.
     - bench run held: ``STATUS`` read right after the write response shows
       ``START_HELD``, ``IRQ_STATUS`` shows a second start's refusal at once,
       and ``STATUS`` polled through the begin never reads idle
   * - H5
     - An ``aclk`` reset whose first cycle is the held start's take-up
       cycle: the request term still saw ``start_held`` and began the
       update while the text said the start was dropped.
     - serious
     - RTL: the held term of the request is ANDed with the ``aclk``
       domain's ``rst_sync_n``, so a held start is dropped in any cycle in
       which either domain is in reset. The ``aclk`` domain's reset timing
       is stated in ``clk`` terms.
     - bench run held_timing: a held start due 6 and 1 cycles before the
       ``aclk`` domain's reset begins, and dropped when due in its first and
       second cycle; with the request term before the review (``start ||
       start_held``) the run failed at the first cycle alone (run
       eco-bench-1)
   * - H6
     - After a held start the first ``DONE`` and ``SWAPPED`` are the
       running update's, a short update's events merge with the earlier
       ones, and two refusals merge.
     - serious
     - The specification says whose events come next, that they can merge,
       and that both updates have ended when ``BUSY``, ``SWAP_PENDING`` and
       ``START_HELD`` all read 0. An update running at an ``aclk`` reset
       still raises no interrupt afterwards.
     - bench run held_events: the first ``DONE`` after a held start comes with
       ``START_HELD`` or ``BUSY`` still set and the earlier set active, two
       ``DONE`` and two ``REFUSED`` merge and ``STATUS`` ends idle, and an
       update met by ``aresetn`` raises nothing while the next one does
   * - H7
     - The held start begins in the cycle in which the sounding's last
       counted word is written: accepted or refused was not stated, and a
       word counted after the clear would make the next sounding complete
       early.
     - serious
     - A sounding is complete from the cycle after its last counted word's
       bank write, so the start is refused then, and from completion on no
       counted word can meet an accepted start.
     - bench run held_timing: a direct and a held start share one threshold,
       refused one cycle after the sounding's last beat and taken from two
       cycles on
   * - H8
     - "Treated exactly as a start arriving in that cycle" together with
       "a start while one is held is refused" refuses the held start itself.
     - minor
     - Reworded: it is accepted or refused by the rules for a start that
       finds no update, no pending swap and no held start.
     - wording
   * - H9
     - The ``STATUS`` table said ``CLK_RESET`` follows ``rst_n``, the text
       that it follows the synchronous reset.
     - minor
     - The table follows the text.
     - wording
   * - H10
     - Firmware writing a coefficient set by indirect access while a start
       is held can collide with the held update's smoother writes without
       notice.
     - minor
     - Firmware rule: no indirect write of a coefficient set while a start
       is held or an update runs.
     - wording
   * - H11
     - ``PERF_GROUP`` is cleared when the held start begins, so the
       earlier update's figure can be gone when its ``DONE`` is handled.
     - minor
     - Stated: ``PERF_SOLVE`` changes only at completion and counts from
       the begin cycle, ``PERF_GROUP`` follows the running update.
     - wording

Spare-cell review
=================

The section "Spare cells" of the specification, which plans the spare cells
of release 1.3, was reviewed by a reader given only the requirements and the
section, with the kit's Liberty and LEF and sign-off's own help to compute
from. No layout or sign-off run was read. Five cases were worked through
it: a late flip-flop with reset in a lane, a fix in the east column beside
the AXI pins, the utilization of the frozen outline with the spares, a spare
flip-flop's clock pin against the clock slew limit and against hold at FF
once it is used, and the spares against the approved list and the rtl and
equivalence checks. The utilization, the approved list, the detour figures
and the sign-off entries held. Two points the reading left open are settled
in the specification. The cells added after the spare stage (tree, repair
and hold buffers) count in the distance rule, and the check measures them
on the final DEF. Release 1.2 is rebuilt from its release commit, so the new
stage does not touch it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A register made from a spare flip-flop stayed outside every scan
       chain, so the block lost full scan, and the own scan check exempted
       every ``spare_*`` flip-flop by name, used or not.
     - serious
     - A fix that uses a spare flip-flop stitches it into the nearest chain
       in the same metal-only change: SI and SE cut from their tie, SE on a
       neighbour's scan enable net, SI from that neighbour's output and the
       next SI from the spare's QN, with the added inversion followed. The
       scan trace and the floorplan check exempt only spare flip-flops whose
       D, SI and SE are all still tied.
     - ``make scan-trace-test``: a case with a used spare flip-flop outside
       every chain must fail
   * - P2
     - ``make spare-check`` would fail the layout of every metal-only ECO,
       since each used spare breaks the tie and open-output rules, and
       ``make signoff`` rebuilds the ECOs.
     - serious
     - The ECO's edit script writes the list of used spares. ``make
       spare-check SPARE_USED=FILE`` exempts them from the tie,
       open-output and leaf rules and still checks their master, place and
       ``FIRM`` status. A changed spare that is not listed fails.
     - ``make spare-check-test``: a listed used spare passes, the same
       layout without the list fails, and a listed name that is no spare is
       an error
   * - P3
     - The grid was laid only 1 um inside the 15 um reach, the move toward
       the centroid went to the full reach, and a cluster's cells spread
       out as they are legalized, so a cell could end beyond 15 um of its
       spare.
     - serious
     - The grid and the centroid move keep 2 um inside the reach, because
       legalization moved cluster cells up to 2.02 um (with 1 um the
       farthest cell ended 15.17 um from a spare, with 1.5 um 14.99 um).
       The check measures to each spare. The count rises to 71 clusters.
     - ``make spare-check`` on run route-6: every cell within 14.34 um of a
       spare of each kind; ``spare-check-test`` fails a cell out of reach
   * - P4
     - "Unused inputs stay tied low" was wrong for AND-type spares, and no
       cluster had a logic 1. An ``AND4`` as a three-input AND, a ``NAND2``
       as an inverter, an ``AND2`` as a buffer, an ``OA21`` or ``AO21`` as
       an OR2 and an ``OAI22`` as a NOR2 each need an input at 1.
     - minor
     - One ``TIEHIx1`` per cluster with its output open. Unused inputs are
       tied to their non-controlling value, and the spare check accepts the
       tie-high net.
     - ``make spare-check`` on run route-6: 71 tie-highs, one a cluster;
       ``spare-check-test`` fails a cluster without one
   * - P5
     - No hold figure was given for a used spare at FF. A flip-flop driving
       a used spare's D directly has about 12 ps of hold slack before skew,
       the spare flip-flop sits on an ungated leaf while most registers are
       behind clock gates, and with no cell added the fix has little delay
       to add.
     - minor
     - A used spare's paths are timed at FF in the ECO's sign-off like any
       other. The spare ``buf`` (about 15 ps at FF) is the hold delay a fix
       may add. Run route-6 gives +13.2 ps of hold at FF and 33.2 ps of
       skew.
     - the specification's text only, no run
   * - P6
     - Moving a spare flip-flop's clock pin had no slew bound. A ``dff_clk``
       moved to ``aclk``, whose leaves lay at x 150 to 252 um in route-5,
       would hang a long unbuffered branch on the tree against the 60 ps
       clock slew limit.
     - minor
     - A metal-only change never moves a spare flip-flop's clock pin, and a
       register on ``aclk`` takes a ``dff_aclk`` spare. The frozen table
       needs no clock-pin entry, and its example is gone.
     - the specification's text only, no run
   * - P7
     - The east-column fix leaned on the 1,250 ps AXI budget, which is the
       delay outside the block. A net from the column to a ``dff_aclk``
       spare can run well over 100 um, and near 130 um an x1 output's slew
       passes the kit's 320 ps default limit.
     - minor
     - The specification gives the 1,175 ps left inside less clock-to-output
       and setup, and the wire figure (about 75 um at x1 takes 119 to
       153 ps at SS). A fix net over about 100 um runs through a spare
       ``buf`` as a repeater.
     - the specification's text only, no run
   * - P8
     - The 23 fF budget of a tie cell was checked by nothing. ``TIELOx1``
       has no ``max_capacitance``, and the spare check did not measure tie
       load.
     - minor
     - The spare check sums each tie net's pin capacitance from the SS
       Liberty and its routed length at 0.173 fF per um, and fails over
       23 fF.
     - ``make spare-check`` on run route-6: largest tie load 15.48 fF;
       ``spare-check-test`` fails an overloaded tie net at 25.26 fF
   * - P9
     - The count was set against a goal of 55,000 placed instances that the
       requirements do not state (they plan about 50,000), and the shares
       mixed bases, some with the spares in the base and some without.
     - minor
     - The goal is cited as the sign-off configuration's since release 1.1,
       and every share is of all standard-cell instances, spares included
       and taps, fill and decap left out.
     - the specification's text only, no run
   * - P10
     - Sign-off's frozen table asks for a reason, and the example gave none.
       Release 1.3 was said to have no frozen table for want of a start,
       though release 1.2's layout could serve as one to hold the interface.
     - minor
     - The example gets ``reason``. A frozen table against release 1.2 is
       not taken, because every sign-off of release 1.3 would then rebuild
       release 1.2. The floorplan check and the die-area goal hold the
       outline and pin order.
     - the specification's text only, no run
   * - P11
     - The kit's clock pin is CLK, not CK. The removal step was said to
       leave spares alone because their outputs are open, where
       ``dont_touch`` and their names protect them. The ``aclk`` rule
       contradicted itself, and "count in the SLVT share" meant its
       denominator.
     - minor
     - Reworded.
     - the specification's text only, no run

Release 1.3.1 ECO review
========================

The section "Release 1.3.1 ECO" of the specification was reviewed by a
reader given only the requirements, the interface specification and that
section. The reader worked through it, at the gate level, every CANCEL case
of the interface specification, the crossing from ``aclk`` to ``clk``, scan
shift with the spare flip-flop in chain 6, reset entry and exit of each
domain in a four-state view, and the version read. The polarity of every
net and every gate's function held, the RTL equations gave the specified
outcome in each case, no input was left floating or at a controlling
value, and no cell was added, moved or resized. The faults found were minor.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - With the held start due in cycle b, a write of ``START`` and CANCEL
       whose CANCEL acts in b-3 has its new start arrive in b itself, the
       first cycle with nothing running and no swap pending, so it begins
       at once and is never held. The interface specification said it was
       held and began in b.
     - minor
     - The section "Cancel" now says that such a start begins at once in
       b, and that one whose CANCEL acts in b-4 or earlier arrives while the
       swap is pending, is held and begins in b.
     - ``tests/cancel_tb.sv``, the cases of one write with both bits
   * - E2
     - The estimates gave route-7's slack of ``start_held``'s old input path
       for the new ones, which start at the ``aclk`` write registers and at
       ``cancel_seen``, and gave no figure for hold on either at FF or for
       the two new scan links. A hold miss from ``aclk`` would let a CANCEL
       act a cycle early, and one from ``cancel_seen`` would lose it.
     - minor
     - The section names the new paths and gives the measured slack at each
       of the change's register inputs, setup at SS and hold at FF in both
       modes, from run eco-2 (``start_held``'s D at +93.6 ps of hold, the
       scan links at +36.8 and +38.1 ps).
     - run eco-2, ``eco_ends.rpt``; sign-off's timing of the ECO
   * - E3
     - The section explained the first edit's hold miss at ``cancel_seen``
       as 58 ps of uncertainty against 74 ps of data path, which does not
       miss. It left out the 43 ps by which the flop's leaf is later.
     - minor
     - The explanation gives the whole check: 92.6 ps of data path against
       43.1 ps of skew, 58 ps of uncertainty and 2.1 ps of hold time.
     - run eco-2
   * - E4
     - The covers named no four-state simulation for the unreset
       ``cancel_seen`` and no test of the resets in each cycle of the new
       transfer between clocks.
     - minor
     - The four-state reset check of the ECO's netlist is listed. The unit
       testbench asserts ``rst_n`` and ``aresetn`` each at four points
       around the cancel's write, and the patched top-level testbench
       asserts each just after the cancel's handshake and writes during a
       ``clk`` reset.
     - ``make eco-reset-xcheck``; ``tests/cancel_tb.sv``; the ``held`` and
       ``held_timing`` runs of the patched testbench

Two-lane review
===============

The section "Two-lane block rcal2" of the specification was reviewed by a
reader given only the requirements, the interface specification and that
section, after the first full layout of rcal2 (run rcal2-route-1). The
reader recomputed the outline, the pin pitches on each edge, the gather's
four stages at SS, the operand buses' wires across the strip against its
tracks, the clock leaves in the column, scan chain lengths, the spare count
and the channel time, and worked a reset of either domain and out-of-order
results through the interface specification. Those figures held. One fault
was serious.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - Stage 4 of the gather left 990 ps for wire, and a buffered 300 um
       takes about 380 ps, yet rcal2-route-1 missed setup by 27 ps at SS in
       sign-off (92 ps in the flow) from bank 3's read data into the
       exponent registers of slice 1, 300 um away. The budget has no step
       that keeps such a wire short or buffered, and an unbuffered wire of
       300 to 445 um also breaks the slew limit.
     - serious
     - The section now takes the failing path apart: the memory clock at
       431 ps, its read at 240 ps, and 1,006 ps from the pin to the load
       select's output over 279 um of wire that the router drew on M3 to M7
       in 399 pieces, where the plan's buffered wire gives about 380 ps.
       The exponent registers must stay at their channel mouth or their
       read data must be buffered before routing. Guides at the mouths and
       wire limits for repair were tried and moved the congestion or the
       worst path elsewhere (run rcal2-place-2). Since release 2.0 the flow
       holds each exponent flip-flop and its load select under the mouth
       of its bank's channel through global placement, which puts the long
       wire behind the flip-flop, in a path with a whole cycle (section
       "Gather to the slices").
     - sign-off's slack and slew checks on every rcal2 layout; ``make
       read-data-wires``: the longest stage-4 reach fell from 365 um to
       195 um and the exponent ends' worst setup at SS rose from +128 to
       +167 ps after routing on trial layout D (run clock-pins-1)
   * - T2
     - The section held the IR drop to a share of the SoC's 3% without a
       figure, and scaled rcal's 1.32% by the column's density (1.80%),
       while the column's total current nearly doubles, which gives up to
       2.56% on the shared M8 and M9 straps.
     - minor
     - The block's limit is the specification's 3% per rail for the block
       alone, as its locked limits give it, and the section takes the
       total-current bound as its estimate until sign-off measures.
     - sign-off's ir check on rcal2-route-1
   * - T3
     - The outline puts the cells entering placement at 50.92% of the area
       left, not 52%, because the flow sizes it for 2.1% of spare cells
       that join after global placement. Taps are left out.
     - minor
     - The section states that the 52% counts the spare cells' reserve, as
       rcal's utilization check counts its spares, and leaves out taps as
       rcal does. ``make utilization`` reads 51.87% with the placed spares.
     - ``make utilization`` (BLOCK=rcal2), 51.87% on rcal2-route-1
   * - T4
     - The stage budgets took 1,210 ps a cycle less only the uncertainty.
       The memory clock and the slot registers' clock share little of the
       tree below the root, so the 5% derate on about 800 ps of clock costs
       about 40 ps on stages 3 and 4.
     - minor
     - Each stage's budget gives a line for the derated clock that its two
       ends do not share.
     - sign-off's timing with 5% OCV
   * - T5
     - The operand-bus timing assumed its west registers halfway to the
       cores (x = 223 um) while the crossing count assumed them west of the
       cut at 212 um. East of it, each lane's crossing grows from 187 to
       251 wires.
     - minor
     - The section gives where rcal2-route-1 put them: the operand bus
       registers at x = 78 to 161 um, west of the cut, while about half of
       the read, write and exponent bus registers stand just east of it,
       which the crossing count now takes.
     - rcal2-route-1's placement; global routing's overflow on each layout
   * - T6
     - The requirements ask for about 50,000 placed instances, and the
       section estimates about 78,600 for rcal2 without saying which target
       rcal2 answers to.
     - minor
     - rcal keeps the instance target. rcal2 is a second block for an SoC
       that needs the planned channel time, with its own locked limits
       (160,000 cells), and the section says so.
     - sign-off's size check and goals of ``signoff/rcal2.toml``
   * - T7
     - Both blocks are the RTL module ``rcal``, so one RTL compile cannot
       hold both, and the list of renamed views left out the SDC.
     - minor
     - The SoC takes the renamed hand-off views, netlist among them, so a
       simulation that holds both reads rcal2's netlist. A parameter behind
       a wrapper was not chosen, because sign-off's bench instantiates
       ``rcal`` and never overrides a parameter. The SDC is in the list.
     - the hand-off of rcal2 (not yet built)
   * - T8
     - With two lanes idle, gather reads for both in consecutive cycles, so
       a register access or ingest write that meets the first read waits
       two cycles, where the interface specification says one.
     - minor
     - The interface specification gives the wait when it meets both reads.
     - ``tests/two_lane_wait_tb.sv`` (``make ci-two-lane-units``): a
       register access and an ingest write at each offset around both
       lanes' reads, checked cycle by cycle at every bank's pins; it fails
       on three faulty cases of the bank's arbitration (run mutants-2)
   * - T9
     - The interface specification did not say whether ``SET_VALID`` and
       ``ACTIVE_SET`` survive a ``clk`` reset, what becomes of estimates
       inside the apply path when ``rst_n`` falls, or whether an event
       raised while ``aclk`` is in reset is lost.
     - minor
     - The interface specification states each, in a table of what a
       reset of one domain alone shows at the ports and registers.
     - ``tests/two_lane_reset_tb.sv``: each reset alone at its minimum
       length with both lanes busy and estimates in flight

Memory clock review
===================

The floorplan and clock change of release 2.0 (specification sections
"Floorplan", "Memory row", "Memory clock pins", "Memory hold" and, for the
exponent registers, "Gather to the slices") was reviewed before the closing
layouts were built, by a reader given only the requirements, the interface
specification and those sections. The reader rechecked the memory's pins and
size in the kit's view, the strip heights, tracks and rows, the leaf's
resistance, the slews with the kit's Liberty on a one-net model, the stage 3
and 4 budgets and the hold at both corners. One fault was serious.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Release 1.3.1 is a functional ECO on release 1.3's frozen database,
       so its rebuild keeps the flush memory row and its memory clock pins
       stay at 72.4 to 82.5 ps at SS, over 60. Moving the row is no
       metal-only change, and parallel wires do not meet the limit either.
     - serious
     - The north strip belongs to release 2.0, whose outline and pins are
       those of the earlier releases. Releases 1.3 and 1.3.1 stay as they
       were released, and the README states their miss with its figure
       and cause.
     - run slew-2; the README under release 1.3.1
   * - C2
     - The pin's "about 20 ps" ignored the buffer's load: a ``BUFx8``
       driving 25 fF reads 55 ps at SS in RVT and 45.5 in LVT at its
       output, and the 35.9 ps at the pins of layout D is that edge read in
       the memory's 20 to 80% thresholds. The text named no cell threshold
       voltage, and the fence keeps spares away from these buffers.
     - minor
     - The strip buffer is an LVT ``BUFx12f`` (about 33 ps), the section
       states the thresholds in which each slew is read and gives the
       buffers' outputs as the binding figure.
     - ``make clock-slew`` on each closing layout
   * - C3
     - "One BUFx8 above each channel" could be read as one buffer for both
       memories of a pair, about 51 fF, which gives 74 to 103 ps.
     - minor
     - One buffer per memory, two beside each channel, each driving only
       its memory's pin.
     - the clock tree stage (``flow/cts.tcl``) and ``make clock-slew``
   * - C4
     - The second buffer explains only 3 to 8 ps of the 31.5 ps by which
       the memory tree's own lead fell at FF, a delay buffer is a step
       wider than the 12 ps window, and the text left open whether the
       memories branch off ahead of the delay buffers.
     - minor
     - The section gives layout D's measured leads (67.9 ps at FF, 147.3
       at SS) and hold at SS after the ECO (+8.2 ps in sign-off), names
       the rest of the change as the tree builder's other tree, and states
       that the memory tree starts on the port's net ahead of the delay
       buffers and that a step across the window takes a pad buffer.
     - the clock tree stage's lead report on each layout; sign-off's hold
       at SS
   * - C5
     - The parallel-wire option was given 50 and 40 ps; with the kit's
       cells it reads 57 to 69 ps at the pin and 63 to 65 ps at the
       driver, and the 10 to 20% by which measurements fell below the RC
       formula came from the memory's thresholds.
     - minor
     - The table gives the corrected figures in one threshold convention;
       the option does not meet the limit with margin.
     - none needed: the option was not built
   * - C6
     - The strip below the row loses four whole rows, 4.1% on rcal and
       3.3% on rcal2, not 3.6% and 2.9%, and the north strip's kept rows
       are 229 um2, not 407. The logic's own rows then fill about 1.6
       points more than the starting utilization says.
     - minor
     - The figures are corrected and the section gives the utilization on
       the rows that logic can use beside the specification's.
     - ``make utilization`` on each closing layout
   * - C7
     - On rcal2 each exponent channel takes 8 flip-flops and 8 selects,
       14.7 um of cells, which do not fit "in a row under the mouth" of 9 um.
     - minor
     - The section states that they stand side by side centred on the
       mouth, 14.7 um wide on rcal2 and 7.3 um on rcal, and that the load
       selects move with the flip-flops but their other cells do not.
     - ``make read-data-wires`` on each closing layout

Scan clocking review
====================

The clocking change of release 2.1 (specification sections "Clocks",
"Modes" and "Scan clocking", with the RTL, the shift constraints and the
clock tree stage's changes) was reviewed before any layout was made with
it, by a reader given only the requirements, the interface specification,
the block's limits and those sections with the change. The reader ran small
timing and simulation models of the multiplexer and the tree stage's steps
with the kit's cells. Two faults were serious.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The tree stage held the multiplexer with dont-touch before the
       alignment loops, and buffer insertion on its output net then stops
       with an error (seen on a six-cell model), so no layout could be
       built.
     - serious
     - The multiplexer is held only after both alignment loops.
     - the clock tree stage of each layout
   * - R2
     - In capture with ``test_mode`` at 1 the AXI4-Lite ports and ``irq``
       belong to ``clk``. An SoC whose interconnect kept running on its own
       ``aclk`` would see every capture through them as a crossing with
       unbounded skew, the very problem the change removes, now at the SoC.
     - serious
     - The interface and the integration notes state that in test the SoC
       clocks its side of these ports from the tester's clock, or holds the
       inputs and masks the outputs.
     - interface specification, ports table; integration notes, scan
   * - R3
     - The clk port's net handle was read before the trees were built and
       reused after them. In one of the two tools an insertion on the port's
       net leaves the old handle behind the new buffer, so the multiplexer
       would go back on behind the delay buffers.
     - minor
     - The net is looked up again from the port at reconnection.
     - the clock tree stage; the shift skew in the layout's timing reports
   * - R4
     - An alignment buffer costs 11 ps at FF but 20 ps at SS, so one or two
       buffers of the crossing balance can put ``aclk``'s mean 30 to 50 ps
       after ``clk``'s at SS, past the 30 ps skew bound, and each costs
       ``aclk``-to-``clk`` setup at SS.
     - minor
     - The loop stops before ``aclk``'s mean at SS passes ``clk``'s by
       15 ps or a crossing from ``aclk`` loses setup at SS, and the section
       gives the figure at both corners.
     - the clock tree stage's log; sign-off's skew and setup
   * - R5
     - The section claimed the domains stay within the alignment's 10 ps in
       ``shift``, while the balance moves ``aclk`` by whole buffers. The
       multiplexer's two arcs differ by at most 1.5 ps at FF.
     - minor
     - The section states that the ``shift`` offset is the ``func`` offset
       after the balance, within about 2 ps.
     - hold in ``shift`` at FF in sign-off
   * - R6
     - ``test_mode`` switched while the clocks run passes a 250 ps pulse to
       the ``aclk`` domain (a model with ``test_mode`` rising while ``clk``
       is high); before the change such a switch reached only the scan
       outputs.
     - minor
     - The interface and the section state that ``test_mode`` changes only
       with both clocks stopped or both resets asserted, and that the block
       is reset after test.
     - interface specification, ports table
   * - R7
     - The tests named in the section were not among the reviewed changes,
       the equivalence proof holds ``test_mode`` at 0 and so never runs the
       test branch, and "no chain mixes the two clocks" no longer holds in
       ``shift``, which has one clock.
     - minor
     - The tests are the unit test ``clkrst_tb`` with a faulty case, the
       equivalence against release 2.0 (seen failing with ``test_mode`` at
       1) and the scan shift simulation with ``aclk`` held low; the section
       now says each chain lies in one tree.
     - ``make lane-one-runs``; ``make equivalence-release``; ``make
       scan-shift-final`` on each closing layout

Crossing hold review
====================

The hold exceptions on the indirect access words (specification section
"Crossing hold exceptions", with the functional constraints' two lines, the
testbench checks and their faulty cases) were reviewed by a reader given only
the requirements, the interface specification, the block's limits, the
changed sections, the RTL of ``regs``, ``regs_bridge`` and their clock gate,
and the register file's unit test. The reader ran its own simulations of the
two modules. It started before the first trial layout with the exceptions
and reported while the trials ran, before any of them was kept. Two faults
were serious.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - X1
     - ``regs_bridge`` is reset by ``rst_n`` alone, so an access can outlive
       an ``aclk`` reset. With a memory that stalls for longer than the reset
       and the next two writes, the old access's answer met the new
       command: the new read returned the old word, and a read word changed
       at the edge where ``regs`` loaded it.
     - serious
     - The section bounds the memories' answer (a few cycles) against the
       more than 20 ``clk`` cycles that an ``aclk`` reset and a new command
       take, and the use check now fails where the request registers load
       while an access is in flight. No test stalls an access that long,
       which the section says.
     - ``make ci-units``: the use check, its faulty case
       ``regs_bridge_request_held_after_ack``, and the longest request it
       reports (7 cycles in the two-lane wait test)
   * - X2
     - The checks compare the source before and after the edge in one time
       step, so they depend on the simulator's order of processes. With
       ``aclk`` from a delay process of its own, or toggled by a nonblocking
       assignment, the faulty cases passed.
     - serious
     - The checks and the section state the assumption, which the RTL's own
       crossings share in simulation, and the two-lane wait test, whose
       ``aclk`` comes through ``clkrst``, must report checked loads and
       fails on the read word's faulty case.
     - ``make ci-units``
   * - X3
     - The read word's faulty case races only where the memory's
       acknowledge falls on a mid-``aclk`` edge, so a bench with even memory
       delays alone passes it.
     - minor
     - The section says so; the register file's test (random bank delays)
       and the two-lane wait test (accesses at every offset) both fail it.
     - ``make ci-units``
   * - X4
     - The section put ``access_start`` one ``clk`` edge late.
     - minor
     - Corrected: it rises at the first ``clk`` edge after the toggle.
     - specification text
