====================================
Maltase-RCAL interface specification
====================================

This is what the block shows at its ports and registers, complete enough to
write a testbench from. The arithmetic behind the data is in the block
specification (Maltase-RCAL block specification, sections "Number formats" to
"Apply scaling").

Ports
=====

Every handshake follows the valid/ready rule: a transfer takes place at a
rising clock edge where both are high, and a sender keeps valid and its data
unchanged until the transfer. A transfer made at a rising edge is accepted in
the cycle that ends at that edge. All PHY and steering ports are registered
inside the block.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock, 2.5 ns, rising edges aligned with ``clk``; unused
       while ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``aresetn``
     - in
     - 1
     - ``aclk`` domain reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use; 1 in scan test, where ``clk`` clocks the
       ``aclk`` domain, the AXI4-Lite ports and ``irq`` as well; changed
       only with both clocks stopped or both resets asserted
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 while ``test_mode`` is 0

.. list-table:: Measurement stream from the PHY (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``meas_valid``
     - in
     - 1
     - a beat is offered
   * - ``meas_ready``
     - out
     - 1
     - the block takes the beat
   * - ``meas_data``
     - in
     - 64
     - slot 2b in bits 31:0, slot 2b+1 in bits 63:32
   * - ``meas_group``
     - in
     - 8
     - tone group g
   * - ``meas_tx``
     - in
     - 3
     - transmitting chain t
   * - ``meas_beat``
     - in
     - 2
     - beat b of the chain's group, 0 to 3

.. list-table:: Channel estimates from the PHY (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``chest_valid``
     - in
     - 1
     - an estimate value is offered
   * - ``chest_ready``
     - out
     - 1
     - the block takes it
   * - ``chest_data``
     - in
     - 32
     - I in bits 15:0, Q in bits 31:16
   * - ``chest_chain``
     - in
     - 3
     - receiving chain of the value
   * - ``chest_group``
     - in
     - 8
     - tone group of the value
   * - ``chest_last``
     - in
     - 1
     - last value of an estimate

.. list-table:: Calibrated estimates to the steering block (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cal_valid``
     - out
     - 1
     - a calibrated value is offered
   * - ``cal_ready``
     - in
     - 1
     - the steering block takes it
   * - ``cal_data``
     - out
     - 32
     - I in bits 15:0, Q in bits 31:16
   * - ``cal_chain``, ``cal_group``, ``cal_last``
     - out
     - 3, 8, 1
     - copied from the estimate value

The AXI4-Lite slave (``aclk``) has the channels AW (``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``), W (``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``), B
(``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``), AR
(``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``) and R
(``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``). ``irq`` is high while any enabled bit of
``IRQ_STATUS`` is set.

Measurement port
================

Beats may arrive with any gaps, from any chain and group, but the even beat
of a word (0 or 2) must come before its odd beat (1 or 3) of the same chain
and group. Beats of other chains may come between them, but no other even
beat of the same chain. The block keeps the even beat of each chain with its
group, and writes the bank word when the matching odd beat arrives. The even
beat stays held after its word is written, until the chain's next even beat
replaces it, so a repeated odd beat writes and counts its word again. An odd
beat without a held even beat of its group is taken and dropped. The block
takes at most one beat a cycle.

``meas_ready`` is registered. It is low during reset, and it falls when the
block's two-entry input buffer is full. The buffer stops when its oldest beat
is of a group below N while the banks hold a complete, unsolved sounding whose
group has not yet been gathered (block specification, "Soundings"). So with a
held beat, at most two beats are taken before ``meas_ready`` falls.

Estimate path
=============

Each estimate value accepted on ``chest_*`` leaves on ``cal_*`` in the same
order. With ``cal_ready`` high and the output buffer empty the path has a
fixed latency: a value accepted at edge n is offered on ``cal_*`` from edge
n + 6 (``cal_valid`` high after edge n + 6). Once values wait in the buffer
they leave in order at one a cycle while ``cal_ready`` is high. ``chest_ready`` is registered; it stays high at full rate while
``cal_ready`` is high, except for the single cycle that a register access to
the active coefficient set takes. When ``cal_ready`` is low the block takes a
few more values into its output buffer (at most eight values wait inside),
then lowers ``chest_ready``.

The coefficient used for a value is that of the set that is active when the
value is accepted. A set becomes active only between estimates (at the
acceptance of a ``chest_last`` value, or at once when none is open), so every
value of one estimate uses the same set.

Registers
=========

Addresses are byte addresses of 32-bit registers; bits 1:0 of the address are
ignored. Unused bits read 0. A read or write to an address not listed returns
SLVERR and changes nothing. A write to a read-only register is answered OKAY
and changes nothing. ``s_axi_wstrb`` enables bytes of a writable
register; a write to ``CTRL`` or ``MEM_CMD`` acts only if byte 0 is enabled.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``CONFIG``
     - RO
     - 3:0 LANES; 15:8 version (3)
     - LANES, 3
   * - 0x004
     - ``CTRL``
     - WO
     - 0 START: writing 1 asks for an update; 1 CANCEL: writing 1 drops a
       held start (section "Cancel"); reads 0
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0 BUSY (update running); 1 SWAP_PENDING; 2 SOUNDING_COMPLETE;
       3 SET_VALID (a set is active); 4 ACTIVE_SET (0 A, 1 B);
       5 START_HELD (a start waits, section "Held start");
       15:8 active set's N-1; 16 CLK_RESET (``clk`` domain in reset)
     - 0 (bit 16 follows the ``clk`` domain's reset)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0 DONE (update complete); 1 SWAPPED; 2 REFUSED (start refused);
       3 MEM_ERROR (indirect access ended with an error)
     - 0
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 3:0, one per ``IRQ_STATUS`` bit
     - 0
   * - 0x014
     - ``NGROUPS``
     - RW
     - 7:0 N-1
     - 255
   * - 0x018
     - ``REF_CHAIN``
     - RW
     - 2:0 reference chain
     - 0
   * - 0x01C
     - ``TAP01``
     - RW
     - 15:0 h0; 31:16 h1 (Q2.14)
     - h0 = 0x4000, h1 = 0
   * - 0x020
     - ``TAP2``
     - RW
     - 15:0 h2 (Q2.14)
     - 0
   * - 0x024
     - ``PERF_GROUP``
     - RO
     - 15:0 the most cycles any lane took for one group (``load`` to
       result) in the last update
     - 0
   * - 0x028
     - ``PERF_SOLVE``
     - RO
     - 31:0 ``clk`` cycles from the accepted start to completion of the last
       update
     - 0
   * - 0x040
     - ``MEM_ADDR``
     - RW
     - 7:0 word address; 12:8 memory select
     - 0
   * - 0x044
     - ``MEM_CMD``
     - WO
     - 0 READ; 1 WRITE
     - 0
   * - 0x048
     - ``MEM_STATUS``
     - RO
     - 0 ERROR (the last access failed)
     - 0
   * - 0x050 to 0x05C
     - ``MEM_DATA0`` to ``MEM_DATA3``
     - RW
     - bits 31:0 to 127:96 of the memory word
     - 0

A write of 1 to an ``IRQ_STATUS`` bit in the same ``aclk`` cycle as a new
event on that bit leaves the bit set. The slave serves one transaction at a
time: while the response to a ``MEM_CMD`` write is pending it accepts no AW,
W or AR.

"The ``clk`` domain is in reset" means that its synchronous reset
(``rst_sync_n`` of the block specification, section "Resets") is low. That
starts 2 ``clk`` edges after ``rst_n`` falls at the latest and ends 4 edges
after ``rst_n`` rises. The ``aclk`` domain is in reset in the same way, 2
``aclk`` edges after ``aresetn`` falls at the latest until 4 ``aclk`` edges
after it rises, and the ``clk`` domain sees that at the same edges. ``STATUS.CLK_RESET``, the refusal of a start and the
SLVERR of an indirect access follow it. After either reset ends, a ready or
valid output of that domain can rise at the first edge after its
``rst_sync_n`` has risen, and a transfer offered in that cycle is taken at
its end. An AR offered then is taken one ``aclk`` cycle later, because
``s_axi_arready`` rises only for an offered AR.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen at the ports and registers
   * - ``rst_n`` alone
     - ``STATUS``, ``IRQ_STATUS``, ``PERF_GROUP`` and ``PERF_SOLVE`` read
       their reset values, so ``SET_VALID`` is 0 and no set is active. A
       ``START`` or an indirect access during the reset still sets ``REFUSED``
       or ``MEM_ERROR``. The memories keep their contents, but estimates pass
       unscaled until an update completes again. An estimate or a measurement
       beat that the block took before the reset and had not finished with is
       dropped: no ``cal_valid`` for it, and no word written for a beat whose
       pair was incomplete. A running update ends without an event, the
       sounding's word count is cleared and a held start is dropped. The
       configuration registers keep their values.
   * - ``aresetn`` alone
     - The registers return to their reset values, except ``STATUS``,
       ``PERF_GROUP`` and ``PERF_SOLVE``, which follow the ``clk`` domain and
       are not changed by it, and the AXI4-Lite ports are idle. A running
       update continues with the settings it copied at its start and completes
       without ``DONE`` or ``SWAPPED``, also after the reset ends, so its end
       is seen only through ``STATUS``. A held start is dropped without
       ``REFUSED``. Estimates continue through the apply unit. ``NGROUPS``
       returns to 255 while ingest runs on, and a sounding takes the
       ``NGROUPS`` of its first counted word, so after an ``aresetn`` alone
       the measurement stream must wait until firmware has written ``NGROUPS``
       again, or both domains must be reset.

Memory selects 0 to 15 are measurement banks 0 to 15 (bank 2t and 2t+1 for
chain t). Select 16 is coefficient set A, chains 0 to 3, select 17 set A,
chains 4 to 7, 18 and 19 the same for set B. In a coefficient word, chain c
lies in bits 32(c mod 4)+31 to 32(c mod 4).

Indirect access
---------------

Software sets ``MEM_ADDR`` (and ``MEM_DATA0`` to 3 for a write) and then
writes ``MEM_CMD`` with READ or WRITE. The write to ``MEM_CMD`` is answered
(``s_axi_bvalid``) only when the access has reached the memory; after a read
the word stands in ``MEM_DATA0`` to 3. Each access moves a whole 128-bit word,
so none is a read-modify-write. The response is SLVERR, with
``MEM_STATUS.ERROR`` and ``IRQ_STATUS.MEM_ERROR`` set, when the select is
above 19, when both bits or neither are set, or when the ``clk`` domain is in
reset at the command or enters reset before the response. In the first two
cases and when ``clk`` is in reset at the command nothing is written. A write
that the reset cuts after it was issued may or may not have reached the
memory, so the addressed word then holds either its old or its new value and
software must write it again. Any other indirect access responds OKAY and clears
``MEM_STATUS.ERROR``. ``MEM_DATA0`` to 3 change only by a register write or
by a read that completes, so an access answered SLVERR leaves them unchanged.

Held start
==========

A start that arrives while an update runs or its swap is pending is held,
not refused, as long as both domains are out of reset and no start is held
already. ``STATUS.START_HELD`` then reads 1. The held start begins in the
first ``clk`` cycle in which no update runs and no swap is pending, which is
the cycle after the swap. In that cycle it is accepted or refused by the
rules for a start that finds no update running, no swap pending and no start
held. With a complete sounding it is accepted, takes the sounding's N, and
copies ``REF_CHAIN`` and the taps as the registers hold them in that cycle.
With an incomplete sounding it is refused and ``IRQ_STATUS.REFUSED`` is set.

Firmware can therefore write ``START`` as soon as a sounding has completed,
without polling ``STATUS.BUSY``. A read of ``STATUS`` whose address handshake
comes after the response to the ``CTRL`` write shows the start as held
(``START_HELD``) or running (``BUSY``), and a read of ``IRQ_STATUS`` then
shows ``REFUSED`` if it was refused at once. ``START_HELD`` reads 1 until the
start begins and ``BUSY`` from the next cycle on, so ``STATUS`` never reads
idle between a held start and its update. The rules for firmware are:

- Write ``REF_CHAIN`` and the taps for an update before its ``START``, and
  none of them again until ``START_HELD`` reads 0. A write made while the
  start is held counts for it only if the register has taken the new value by
  the cycle in which the start begins, so writes of two registers could be
  split between two updates.
- When ``START`` is written while an update runs or a swap is pending, the
  next ``DONE`` and ``SWAPPED`` belong to the running update. The events of
  the two updates can merge into one bit, as two ``REFUSED`` can. Both
  updates have ended when ``STATUS`` reads 0 in ``BUSY``, ``SWAP_PENDING``
  and ``START_HELD``, and ``STATUS.ACTIVE_SET`` then names the set in use.
- Write no coefficient set by indirect access while a start is held or an
  update runs, because a held start begins without notice and its update
  writes the set that the swap has just made inactive.
- ``PERF_SOLVE`` changes only when an update completes, and counts from the
  cycle in which the start was accepted, for a held start the cycle in which
  it began. ``PERF_GROUP`` is cleared when an update begins and follows it,
  so the figure of an update is lost once a held start begins after it. Read
  it before writing a ``START`` that may be held.

Only one start is held. A start that arrives while one is held is refused,
also in the cycle in which the held one begins. A held start is dropped,
without setting ``REFUSED``, by a CANCEL (section "Cancel") and in any cycle
in which either domain is in reset, the cycle in which it would begin
included. A reset of the ``clk`` domain ends a running update and clears the
sounding without an event too, so firmware that resets that domain must send
the sounding and write ``START`` again. After a reset of the ``aclk`` domain
the register file has no record of the request. A start written in the last
``aclk`` cycle before the ``clk`` domain enters reset can also be lost without
an event, since the reset clears the command on its way.

The swap, and so the cycle in which a held start begins, follows the
estimates on the estimate path. An estimate is open in a cycle when its first
value was accepted in an earlier cycle and its ``chest_last`` was not. The
swap is made in the first cycle, from the cycle in which the update completes
on, in which no estimate is open. Every estimate value accepted in that cycle
or later is scaled with the new set, and every value accepted earlier with
the old one. Take ``clk`` cycle d as the one in which the update completes
(``IRQ_STATUS.DONE`` is raised on ``clk``) and c as the one in which the open
estimate's ``chest_last`` is accepted, d itself included. With no estimate
open in d, the swap is made in d and the held start begins in d+1, also when
an estimate's first value, or a one-value estimate, is accepted in d.
Otherwise the swap is made in c+1 and the held start begins in c+2. The new
update runs from the cycle after the one in which its start begins. A start
in cycle d still sees the update running and is held. ``STATUS`` and
``IRQ_STATUS`` show these events on ``aclk`` a few cycles later, as they show
every other event.

Cancel
======

Writing 1 to ``CTRL.CANCEL`` drops a held start. No update begins from it,
``STATUS.START_HELD`` reads 0 afterwards, and no event is raised for it, so
it sets neither ``DONE`` nor ``REFUSED``. An update that runs or a swap that
is pending goes on as before and raises its own ``DONE`` and ``SWAPPED``.
With no start held a CANCEL does nothing. As for ``START``, byte 0 must be
enabled. Firmware that wants other settings for a held start writes CANCEL,
then ``REF_CHAIN`` and the taps, then ``START`` again. A held start copies
no settings before it begins, so a dropped one leaves none behind.

The write's AW and W handshake is made at an ``aclk`` edge, and the register
file takes the write in the ``aclk`` cycle after it. CANCEL acts in the first
``clk`` cycle of that ``aclk`` cycle, and a ``START`` of the same write
arrives three ``clk`` cycles later. A read of ``STATUS`` whose address
handshake comes after the write response therefore shows ``START_HELD`` at 0.

What a CANCEL does depends on the cycle b in which the held start would begin
(section "Held start"). A CANCEL in b-1 or earlier drops it. One in b comes
too late: the update begins in b as it would have, and the CANCEL changes no
event. After b there is nothing held to drop, and the new update runs on.

With ``START`` and CANCEL in one write, CANCEL acts first and drops a held
start. The new start then arrives three cycles later and is handled as any
start with no start held: it begins if nothing runs, is held while an update
runs or a swap is pending, and is refused with an incomplete sounding. So with
the held start due in b, a write whose CANCEL acts in b-1 drops it and its
start begins in b+2, and one whose CANCEL acts in b-2 has its start begin in
b+1. Where CANCEL acts in b-3 the new start arrives in b, finds nothing
running and begins at once, without being held. Where CANCEL acts in b-4 or
earlier the new start arrives while the update still runs or its swap is
pending, is held and begins in b.
Where CANCEL acts in b, the held start begins and the new start is held behind
its update.

The slave serves one transaction at a time, and takes the next write three
``aclk`` cycles after the handshake of the one before at the soonest. A
``START`` arrives in the fourth ``clk`` cycle of those six, and the CANCEL of
the next write acts three ``clk`` cycles after it. So a CANCEL never meets a
``START`` of an earlier write that is still on its way. The earlier start has
begun, been held or been refused, and the CANCEL drops it only if it is held.
Of two CANCELs in a row, the second finds nothing held and does nothing.

Either reset drops a held start by itself (section "Held start"), so a
CANCEL in a reset of either domain, or at its edges, shows nothing beyond
what the reset does. ``START_HELD`` reads 0 afterwards, no update begins from
the held start and no event is raised for it. A CANCEL written while the
``clk`` domain is in reset is answered OKAY and does nothing, while a
``START`` in the same write is refused as at any time in that reset. No
write is taken while the ``aclk`` domain is in reset. A CANCEL whose write
meets the fall of ``aresetn`` acts or not, and its response can be lost,
with the same outcome.

Two lanes
=========

The block rcal2 is rcal with two solver lanes, and ``CONFIG.LANES`` reads 2.
Everything in this document holds for both blocks. An update writes the same
coefficients to the same groups whatever the number of lanes, and raises
``DONE`` and ``SWAPPED`` once each. The second lane lets groups overlap in
time, so some orders that a single lane happens to fix are free with two.
Neither firmware nor a testbench may depend on them.

.. list-table::
   :header-rows: 1

   * - Order
     - With two lanes
   * - which lane solves a group
     - free, and seen at no port or register
   * - the order in which the lanes finish their groups
     - free: a lane can finish group g+1 before the other finishes g
   * - the order in which an update writes its coefficient words
     - fixed: groups 0 to N-1 in turn, whatever order the lanes finish in
   * - the order in which groups are gathered
     - fixed: 0 to N-1, but group g+1 can be gathered before group g is
       solved, so a held beat of group g+1 can be taken sooner than with
       one lane
   * - the cycle in which a group is gathered, and the cycle in which an
       update completes
     - free, within the lane time of the block specification (section
       "Timing of a group"); ``PERF_GROUP`` is the largest over both lanes
   * - ``DONE``, ``SWAPPED`` and a held start's begin, against ``START``,
       CANCEL, indirect accesses and estimates
     - free, since the update completes sooner; among themselves they keep
       the order and cycles of section "Held start"

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - start while an update runs or a swap is pending, with no start held
     - held until neither is true (section "Held start")
   * - start while a start is held, or while the sounding is incomplete and
       neither an update runs nor a swap is pending, or while ``clk`` is in
       reset
     - refused: nothing starts, ``IRQ_STATUS.REFUSED`` set
   * - held start and a reset of either domain
     - the held start is dropped; ``REFUSED`` is not set
   * - start in the cycle in which an update completes
     - held, since the update still runs in that cycle
   * - start, or a held start's beginning, in the cycle in which the last
       counted word of the sounding is written
     - refused, because the sounding is complete from the next cycle
   * - measurement beat of a group below the running update's N that it has
       not gathered yet, or of any group below N after the sounding completed
       and before its update gathered it
     - held in the input buffer; ``meas_ready`` falls when the buffer is full
   * - gather read and ingest write on one bank
     - the read goes first; the word is written one cycle later, or two
       cycles later when the read for the other lane of rcal2 follows in the
       next cycle
   * - register access and ingest write on one bank, or on the two banks of
       one transmitting chain (2t and 2t+1)
     - the register access goes first; the word is written in the first
       cycle that neither a gather read nor the register access takes, so a
       word that meets the first of the two reads of rcal2 is written three
       cycles later when a register access on its chain meets either read
   * - register access and gather read on one bank
     - the gather read goes first; the register access one cycle later, or
       two cycles later when the read for the other lane of rcal2 follows in
       the next cycle
   * - register write and ingest write to one word
     - the later in time stays; software sees the order of their completion
   * - register access and smoother write on the set being written
     - the smoother write goes first
   * - register write and smoother write to one word
     - the later in time stays; the order is free and software must avoid it
   * - register access and apply read of the active set
     - the register access goes first; ``chest_ready`` is low for that one
       cycle
   * - update completion and an open estimate
     - the swap waits for that estimate's ``chest_last``
   * - two AXI writes, or an AXI read and write, at once
     - the write is served first; AW and W may arrive in either order
   * - ``START`` and a register write to ``REF_CHAIN`` or the taps
     - the start copies the values it sees when it is accepted (for a held
       start, when it begins); later writes count from the next update
   * - CANCEL while an update runs or a swap is pending, with a start held
     - the held start is dropped; ``START_HELD`` reads 0 from the cycle
       after the CANCEL; the update and its swap go on and raise ``DONE``
       and ``SWAPPED`` alone; no update follows
   * - CANCEL with no start held, also with a complete sounding waiting
     - nothing; the sounding waits for a ``START``
   * - CANCEL in the cycle before the one in which the held start begins,
       or earlier
     - the held start is dropped
   * - CANCEL in the cycle in which the held start begins
     - too late: the update begins and raises its events as usual
   * - ``START`` and CANCEL in one write, with a start held
     - CANCEL drops the held start, and the new start, three cycles later,
       begins, is held or is refused as any start (section "Cancel");
       nothing sets ``REFUSED`` for the start that was dropped
   * - ``START`` and CANCEL in one write, with no start held
     - as ``START`` alone
   * - CANCEL in the write after a ``START``, as soon as the slave takes it
     - the start has arrived three cycles before: it is held, then dropped
       without an event, or has already begun or been refused
   * - two CANCELs in a row
     - the first drops a held start; the second does nothing
   * - CANCEL and a reset of either domain, in it or at its edges
     - the held start is dropped by the reset in any case; no event; a
       CANCEL written in a ``clk`` domain reset is answered OKAY
   * - CANCEL and a register write to ``REF_CHAIN`` or the taps
     - a dropped start copies nothing; a later ``START`` copies the values
       of the cycle in which it is accepted
   * - a write to ``NGROUPS`` after the first counted word of a sounding
     - the sounding and its update keep the N of that first word; the new
       value counts from the next sounding

Releases 1.1 and 1.2
====================

Release 1.2 and every later release hold a start as this document describes.
Release 1.1 refuses a start that arrives while an update runs or a swap is
pending, and sets ``IRQ_STATUS.REFUSED`` for it. Firmware for release 1.1 has
to poll ``STATUS.BUSY`` and ``STATUS.SWAP_PENDING`` and write ``START`` again.
In release 1.1 ``STATUS`` bit 5 reads 0 and ``CONFIG`` bits 15:8 read 1,
where releases 1.2 and 1.3 read 2. Everything else in this document holds
for release 1.1 as well, apart from CANCEL (section "Releases 1.3 and
1.3.1").

Releases 1.3 and 1.3.1
======================

Release 1.3.1 adds ``CTRL.CANCEL`` (bit 1, section "Cancel") and reads 3 in
``CONFIG`` bits 15:8. In release 1.3 a write of 1 to ``CTRL`` bit 1 does
nothing, so a held start can only begin or be dropped by a reset, and
``CONFIG`` reads 2. No port, pin or register address differs between the
two, and everything else in this document holds for release 1.3 as well.
