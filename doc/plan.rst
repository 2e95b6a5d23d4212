================================
Maltase-RCAL block specification
================================

Maltase-RCAL is the reciprocity calibration engine of the access point's
Wi-Fi 7 SoC. The eight radio chains sound each other, and for each tone group
every transmitting chain yields seven receive measurements. From these the
block solves, group by group, one complex coefficient per chain that makes
transmit and receive look reciprocal, smooths the coefficients across tone
groups, and scales every uplink channel estimate by the coefficient of its
chain and group on its way to the steering-matrix block. The SoC carries one
copy per radio. This document is the specification: the number formats and
arithmetic that the reference model and the RTL share bit for bit, the
sequencing, clocks and resets, the floorplan, and the sizes and margins behind
them. Ports and registers are in the interface document (Maltase-RCAL
interface specification).

Normal operation
================

A calibration runs in three steps.

1. The PHY streams a sounding into the measurement banks over the measurement
   port, one 64-bit beat at a time. A sounding covers N tone groups (N from 1
   to 256), and each group takes 32 beats: four for each transmitting chain.
2. Software writes the start bit. The solver lanes read the groups from the
   banks in order, solve each one and hand the tagged results to the
   smoother, which filters them across groups and writes the inactive
   coefficient set. When the smoother's last write has reached the memory the
   update is complete.
3. The completed set becomes the active one at the next estimate boundary,
   and from then on the apply unit scales uplink estimates with it.

Estimates flow through the apply unit at one complex value per cycle the whole
time, unaffected by updates.

Number formats
==============

All values are two's complement unless named unsigned. ``QA.B`` is a signed
fixed-point number with A integer bits (sign included) and B fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Notes
   * - measurement h(t,r), I and Q
     - 16 + 16
     - integer
     - slot word: I in bits 15:0, Q in bits 31:16
   * - gain exponent e(t)
     - 4, unsigned
     - integer 0 to 15
     - bits 3:0 of slot 7; bits 31:4 are stored but not used
   * - aligned cross-product X'(j,i), I and Q
     - 33 + 33
     - integer
     -
   * - aligned received energy E'(i)
     - 34, unsigned
     - integer
     -
   * - reciprocal mantissa r(i)
     - 16, unsigned
     - integer
     - with the shift k(i)
   * - normalized product Y(j,i), I and Q
     - 18 + 18
     - Q4.14
     - saturated
   * - lane coefficient c(i), I and Q
     - 18 + 18
     - Q4.14
     - 1.0 is 16384
   * - filter taps h0, h1, h2
     - 16
     - Q2.14
     - 1.0 is 16384
   * - stored coefficient, I and Q
     - 16 + 16
     - Q3.13
     - 1.0 is 8192; word: I in 15:0, Q in 31:16
   * - channel estimate, I and Q
     - 16 + 16
     - integer
     - word: I in 15:0, Q in 31:16

Rounding is round half up everywhere: add half of the last kept bit, then
shift right arithmetically. ``sat_n(x)`` clamps x to the range of an n-bit
signed number. ``x >>> s`` is an arithmetic right shift (towards minus
infinity); a shift of 63 or more gives 0 or -1.

Measurements and banks
======================

For group g, transmitting chain t sends slots 0 to 7. Slot k (0 to 6) holds
h(t,r) for the receiving chain r = k when k < t, and r = k + 1 otherwise, so
the seven slots hold the seven other chains in ascending order. Slot 7 holds
the exponent e(t) of the group, which applies to all seven measurements of
chain t. The true measurement is h(t,r) x 2^e(t).

Beat b (``meas_beat``, 0 to 3) carries slot 2b in ``meas_data[31:0]`` and
slot 2b+1 in ``meas_data[63:32]``. Beats 0 and 1 form the 128-bit word of bank
2t and beats 2 and 3 that of bank 2t+1, at address g. Within a bank word,
slot 4q+s (s from 0 to 3) lies in bits 32s+31 to 32s.

Solver arithmetic
=================

Each group is solved on its own. The steps below define the result bit for
bit. Sums are exact (no intermediate rounding), so the hardware may add terms
in any order.

Exponent alignment
------------------

Let emax be the largest e(t) of the group over all eight chains. Every term is
aligned to 2 x emax before it is summed::

    X(j,i)  = h(i,j) * conj(h(j,i))               complex, 33-bit parts
    X'(j,i) = X(j,i) >>> (2*emax - e(i) - e(j))     each part
    P(j,i)  = Ih(j,i)^2 + Qh(j,i)^2                unsigned, 32 bits
    E'(i)   = sum over j != i of  P(j,i) >> (2*emax - 2*e(j))

X(j,i) for j < i and X(i,j) = conj(X(j,i)) come from one complex product, so a
group needs 28 cross-products and 56 squared magnitudes. E'(i) is the energy
that chain i receives (design review R1).

Reciprocal and normalization
----------------------------

For each chain i with E'(i) > 0, let k be the position of the leading one of
E'(i) (0 to 33) and m the 16 bits from that position down, padded with zeros
on the right when k < 15, so that m lies in [32768, 65535]. Then::

    r(i)    = min(floor(2^31 / m), 65535)
    Xs(j,i) = sat_18(X'(j,i) >>> (k - 13))      a left shift by 13 - k when k < 13
    Y(j,i)  = sat_18((Xs(j,i) * r(i) + 2^14) >>> 15)

Y(j,i) approximates X'(j,i) / E'(i) in Q4.14, and saturates beyond about
plus or minus 8. When E'(i) is zero, chain i has no received energy: Y(j,i) is
taken as 0 for every j, and chain i is not updated.

Gauss-Seidel sweeps
-------------------

The reference chain (register ``REF_CHAIN``, default 0) is held at
c = 1.0 + 0j (16384, 0). Every other chain i starts from its direct ratio with
the reference chain, which is exact in the absence of noise::

    P'(ref,i) = P(ref,i) >> (2*emax - 2*e(ref))
    c0(i)     = the normalization above applied to X'(ref,i) and P'(ref,i)
                in place of X'(j,i) and E'(i)

So c0(i) approximates h(i,ref) / h(ref,i) in Q4.14, saturated. When
P'(ref,i) is zero, c0(i) is 1.0. Starting from 1.0 instead would leave four
sweeps far from the solution: with only the reference chain's receive gain
off by a factor of two, every other chain still misses by about 30% after four
sweeps.

Four sweeps follow; each updates the chains i = 0 to 7 in order, skipping the
reference and every chain with zero energy::

    A(i)  = sum over j != i of  c(j) * Y(j,i)      complex, exact, 40-bit parts
    c(i)  = sat_18((A(i) + 2^13) >>> 14)            each part

Each c(j) is the newest value, so a chain below i uses the value of the
current sweep. A chain with zero energy keeps c0(i) through all sweeps. The
lane's result is c(0) to c(7) after the fourth sweep.

The least-squares reasoning: with h(t,r) = T(t) R(r) H(t,r) and H reciprocal,
c(i) = T(i)/R(i) up to a common factor makes c(i) h(j,i) = c(j) h(i,j) hold
for every pair, and the update above minimizes the sum over j of
abs(c(i) h(j,i) - c(j) h(i,j))^2 for one chain at a time. In the review's case
R1 (all gains 1 except chain 1's transmit gain of 2 at angle theta) the start
value and every sweep give c(1) = 2 at angle theta, up to rounding.

Smoothing filter
----------------

For each chain and separately for I and Q, with v(g) the lane result of group
g and the indices clamped to 0 and N-1::

    F(g)     = h0*v(g) + h1*(v(g-1) + v(g+1)) + h2*(v(g-2) + v(g+2))
    coef(g)  = sat_16((F(g) + 2^14) >>> 15)

The clamp is the single edge rule: v(-1) and v(-2) are v(0), and v(N) and
v(N+1) are v(N-1). It needs no special case for N below 5 (with N = 1 every
term is v(0)). The products are exact, and coef is in Q3.13. With the reset
taps (h0 = 1.0, h1 = h2 = 0) coef(g) is v(g) rounded to Q3.13.

Apply scaling
-------------

An estimate x = a + jb of chain c and group g is scaled by the active set's
coefficient w = p + jq::

    cal = sat_16((x*w + 2^12) >>> 13)      each part, the product exact

An estimate passes unchanged (``cal_data = chest_data``) when no set is
active (none has been swapped in since ``rst_n``), or when g is at or beyond the active set's N.

Sequencing
==========

Soundings
---------

The sounding's N is the value of ``NGROUPS`` when the first counted word of
the sounding is written; until then ingest compares against the register's
current value. Ingest counts the 128-bit words that it writes for groups below
that N since the last accepted start (or ``rst_n``). The sounding is complete
when the count reaches 16 x N; the PHY must send each word of a sounding once.
From then on the banks hold a sounding that has not been solved, so ingest
holds every beat of a group below N until an update has gathered that group.
Beats of groups at or beyond N are written at any time and are not counted. The
sounding is complete from the cycle after the bank write of its last counted
word. A sounding that is still incomplete when software writes the start bit
is not solved: the start is refused. For a held start the test is made when it is
taken up.

The two beats of a word are paired by chain and group. Ingest keeps the even
beat (0 or 2) of each chain with its group number and writes the word when the
matching odd beat (1 or 3) arrives. An odd beat with no held even beat of the
same group is taken and dropped, and is not counted. The even beat stays held
after its word is written, until the chain's next even beat replaces it, so a
repeated odd beat writes and counts its word again. So the PHY must send the
even beat of a word before its odd beat, and beats of other chains may come
between them, but no other even beat of the same chain.

Update
------

A write of 1 to ``CTRL.START`` asks for an update. It is accepted only when
the sounding is complete, no update is running and no completed set waits for
its swap. A start that arrives while an update runs or a set waits is held
in gather's ``start_held`` flag, one at a time, and is taken up in the first
cycle in which neither is true, by the same rule. Any other start is refused:
nothing starts and ``IRQ_STATUS.REFUSED`` is set. An accepted start takes the
sounding's N and copies the reference chain and the taps into the ``clk``
domain, so register writes during an update take effect at the next one,
clears the word count, and starts gathering at group 0.

The start logic in gather is small. With ``busy`` as ``running ||
swap_pending``, a request is ``(start || (start_held && aclk_rst_sync_n)) &&
!busy`` and it is accepted with a complete sounding. ``start_refused`` is
raised for a request with an incomplete sounding and for a start that meets a
held one, and ``start_held`` is set by a start that meets ``busy`` and kept
while ``busy`` lasts. Both domains' synchronous resets clear it. The
interface specification (section "Held start") gives the cycles against the
swap and ``chest_last``.

The gather unit hands groups 0 to N-1 to the lanes in order, each to the
lowest-numbered idle lane. A gather reads all sixteen banks at the group's
address in one cycle and loads the chosen lane's operand slices. Ingest may
write a group as soon as it has been gathered. The lanes return their results
tagged with the group number; the smoother takes them in group order.

The update completes in the cycle after the smoother's write of group N-1
reaches the coefficient memories. ``IRQ_STATUS.DONE`` is set and the finished
set waits for its swap.

Swap
----

The finished set becomes active at once if no estimate is open, and otherwise
in the cycle after the open estimate's last value (``chest_last``) is
accepted. An estimate is open in a cycle when its first value was accepted in
an earlier cycle and its ``chest_last`` was not, and the swap is made in the
first cycle from completion on in which none is open. Every value accepted in
that cycle or later is scaled with the new set. On the swap ``IRQ_STATUS.SWAPPED`` is set, the active set's N
becomes the update's N, and the next estimate uses the new set throughout. A
start that arrives while a swap is pending is held until the swap is made, so
an update never writes a set that is about to become active.

Timing of a group
=================

Each lane has four 18 x 18 multipliers, a reciprocal unit and a 40-bit complex
accumulator. The multipliers are kept busy in four phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - gather
     - bank read, slice load, first operands at the lane core
     - 6
   * - energies
     - 56 squared magnitudes, two a cycle, ordered by receiving chain
     - 28
   * - cross-products
     - 28 complex products, one a cycle
     - 28
   * - normalization
     - 49 values Y(j,i) and 7 start values c0(i), two a cycle
     - 28
   * - sweeps
     - 4 sweeps x 7 chains x 8 slots
     - 224
   * - drain
     - last products, rounding, result register
     - 10
   * - total
     -
     - 324

The reciprocal unit is a radix-4 divider that takes a new operand every four
cycles. A group needs fourteen reciprocals: the seven energies E'(i) of the
chains other than the reference and the seven reference energies P'(ref,i) of
the start values. The start values' reciprocals go first, and each result is
ready at least 12 cycles before its first use, so the unit adds no cycles.
The reference chain's own Y values are never used, so its entries carry the
start values' operands and the normalization phase stays at 28 cycles.

The normalization (Y = X/E, prescaled once a group) leaves one multiply and the
accumulate in the Gauss-Seidel loop. In chain i's update the products whose
coefficient is fixed during this sweep come first, and the product with the
coefficient of the chain updated just before i comes last (that is chain i-1,
or i-2 after a skipped chain, or the last chain of the previous sweep). The
loop from that product through the accumulate and the rounding to the new
coefficient being usable must fit in the eight-slot chain period. A lane
therefore takes at most 340 cycles a group (the table gives 324), and two
lanes solve 256 groups in about 128 x 326 = 41,700 cycles (52 us at 800 MHz).

Units and their interfaces
==========================

The block is flat and synthesized as one level, but the RTL keeps the plan's
units as modules. Signals between units are in the ``clk`` domain unless
marked; each is driven by a register unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rcal``
     - top level, parameter ``LANES`` (1 to 3, default 1)
   * - ``clkrst``
     - two ``reset_sync`` and the ``clock_gate`` instances
   * - ``ingest``
     - input buffer, hold rule, word count, one word assembler per bank pair
   * - ``bank``
     - sixteen ``sram_256x128`` and the per-bank arbitration
   * - ``gather``
     - update control (start, dispatch, gathered pointer) and the read sequencer
   * - ``lane``
     - operand slices, operand bus, multipliers, reciprocal unit, accumulator
   * - ``smoother``
     - reorder by tag, five-group window, filter datapath
   * - ``coef``
     - four ``sram_256x128``, arbitration, active-set select, swap, each set's N
   * - ``apply``
     - estimate pipeline, coefficient read, complex multiply, output FIFO
   * - ``regs``
     - AXI4-Lite slave and register file on ``aclk``
   * - ``regs_bridge``
     - the ``clk`` side of ``regs``: command pulses, status events, indirect access

Wrappers
--------

``sram_256x128`` has ports ``clk``, ``ce``, ``we``, ``addr[7:0]``,
``wdata[127:0]`` and ``rdata[127:0]``; ``rdata`` is valid in the cycle after a
read (``ce`` high, ``we`` low) and must be captured then. ``clock_gate`` has
``clk``, ``enable``, ``test_enable`` and ``gclk`` around the kit's integrated
clock gate. ``reset_sync`` has ``clk``, ``rst_in_n``, ``rst_async_n`` (two
stages, asserted asynchronously) and ``rst_sync_n`` (two more stages, both
edges synchronous).

Gather to lane
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``lane_idle[l]``
     - lane to gather
     - lane l can take a group
   * - ``load[l]``
     - gather to lane
     - one cycle: ``slice_data`` holds the group for lane l
   * - ``load_group[7:0]``
     - gather to lanes
     - the group number, valid with ``load``
   * - ``slice_data[2047:0]``
     - bank to lanes
     - the sixteen banks' read words, bank b in bits 128b+127 to 128b;
       valid in the cycle after the read, the cycle of ``load``
   * - ``ref_chain[2:0]``
     - gather to lanes
     - the update's reference chain, stable during an update

Gather hands out at most one group a cycle, in group order, from the first
cycle in which the update runs. Each group goes to the lowest-numbered free
lane. A lane is free in a cycle in which its ``lane_idle`` is high, except
from the cycle after it was handed a group up to the cycle of its ``load``,
because ``lane_idle`` falls only in the cycle after the load. The bank read
leaves in the cycle after the hand-out, and ``load`` follows four cycles
after the hand-out, in the cycle in which ``slice_data`` is valid.

With two lanes, an update therefore starts by handing group 0 to lane 0 and
group 1 to lane 1 in the next cycle, so their loads come in its fifth and
sixth cycles. A lane whose result has been taken is free from the next cycle
and is handed the next group in that cycle. This holds also when it is the
cycle in which the other lane loads, since the loading lane is not free.

Lane to smoother
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``result_valid[l]``
     - lane to smoother
     - lane l holds a result; it stays until taken, and the lane is not idle
   * - ``result_group[l][7:0]``
     - lane to smoother
     - the group of that result
   * - ``result_coef[l][575:0]``
     - lane to smoother
     - c(i) for chain i in bits 72i+71 to 72i: I in bits 72i+17 to 72i, Q in
       the next 18 bits, the upper 36 bits zero
   * - ``result_take[l]``
     - smoother to lane
     - one cycle: the smoother has copied the result

A lane becomes idle again in the cycle after its result is taken. The
smoother takes results strictly in group order, so a lane whose group is ahead
waits; this is where out-of-order completion is put back in order.

Smoother to coef
----------------

``smooth_we`` (one cycle), ``smooth_addr[7:0]``, ``smooth_wdata[255:0]``
(chain c in bits 32c+31 to 32c) and ``smooth_last`` (with the write of group
N-1). The write goes to both memories of the inactive set in one cycle. The
smoother always wins its memory, so it never waits.

Coef to apply
-------------

``apply_re`` and ``apply_addr[8:0]`` (chain bit 2 and the group) from apply,
``apply_rdata[127:0]`` (the active set's word, the cycle after) and
``apply_block`` from coef. A register access to the active set is announced
on ``apply_block`` early enough (the apply unit's delay from acceptance to
read, plus the registered ``chest_ready``) that the one cycle in which
``chest_ready`` is low frees exactly the read slot that the access then
takes, so no read meets it. ``active_valid``, ``active_n_m1[7:0]`` and ``estimate_open`` close
the swap handshake.

Indirect access
---------------

``regs_bridge`` performs a register access on the chosen memory as one
request (``mem_req``, ``mem_we``, ``mem_sel[4:0]``, ``mem_addr[7:0]``,
``mem_wdata[127:0]``) to ``bank`` or ``coef``, which answer with ``mem_ack``
and then ``mem_rdata`` in the cycle after it. ``coef`` acknowledges in the
cycle the access reaches the memory. ``bank`` acknowledges one cycle later,
because each half of the memory row registers its read word before the two
are merged. Selects 0 to 15 are the banks, 16 and 17 coefficient set A (chains 0 to
3, 4 to 7), 18 and 19 set B.

Memory collisions
=================

Every memory is single-ported. When two requests meet on one memory in one
cycle the winner goes ahead and the loser repeats its request in the next
cycle, with the outcomes below. The full list, as seen at the ports and
registers, is in the interface document.

.. list-table::
   :header-rows: 1

   * - Memory
     - Requests that can meet
     - Winner
     - Loser's outcome
   * - measurement bank
     - gather read, ingest write
     - gather
     - ingest keeps the word and writes it in the next free cycle
   * - measurement bank
     - register access, ingest write
     - register
     - ingest writes in the next free cycle
   * - measurement bank
     - register access, gather read
     - gather
     - the register access waits one cycle
   * - coefficient set being written
     - register access, smoother write
     - smoother
     - the register access waits one cycle
   * - active coefficient set
     - register access, apply read
     - register
     - the apply unit takes no estimate that cycle (``chest_ready`` low)
   * - both sets
     - swap, smoother's last write
     - the write
     - the swap waits until the write has reached the memory (review m2)

A register write and an ingest or smoother write to the same word take effect
in the order in which they reach the memory; the later one stays. A register
access that lost a cycle is retried under the rules that hold in the retry
cycle: if its set became active in between, it waits for an announced slot
like any access to the active set.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - everything except ``regs``
   * - ``aclk``
     - 2.5 ns
     - ``regs`` and the AXI4-Lite ports

The SoC divides ``aclk`` from the source of ``clk``, so every rising edge of
``aclk`` is aligned with one of ``clk``. The two are timed together, and the
crossings between ``regs`` and ``regs_bridge`` have no synchronizer:

- A command from ``aclk`` (start, indirect access) is a toggle of an ``aclk``
  register. ``regs_bridge`` compares it with its own copy and makes exactly
  one ``clk``-cycle pulse, although an ``aclk`` level is seen at two ``clk``
  edges (review m1).
- An event from ``clk`` (done, swapped, refused, access finished) toggles a
  ``clk`` register that ``regs`` compares with its copy, so the event is held
  until ``aclk`` has seen it.
- Each receiver's copy follows the sender's toggle at every edge, and a
  difference makes a pulse only while neither domain is in reset (each side
  sees the other's ``rst_sync_n`` as a timed signal). A reset of one domain
  alone therefore creates no command or event on release. ``regs`` does not
  toggle for a command that it answers itself, such as an indirect access
  refused with SLVERR.
- Wide values (configuration, memory data) are registers of the sender, and
  since the two clocks are timed together, a copy at any edge takes each
  register whole, from before or after a write. Memory data is held
  stable while it is copied. A held start copies the configuration when it
  begins, so a write in the meantime counts for it (interface specification,
  section "Held start").

The arrival of ``clk`` and ``aclk`` at the block's ports may differ by at
most 20 ps in ``func``, in either direction. The SoC must meet that, and the
constraints add it to the setup and hold uncertainty of every path between
the two clocks. In ``shift`` the ``aclk`` domain runs on ``clk`` (section
"Scan clocking"), so no such difference applies there.

Crossing hold exceptions
------------------------

Because the two clocks share their rising edges, a path between them is
checked for hold against the edge at which it is launched. With the 20 ps
port difference, the 8 ps of uncertainty and the derates on two trees of
about 330 ps that share nothing, a direct register-to-register crossing
needs 20 to 30 ps of data delay at FF in ``func``, which the hold repair
gives with two or three buffers. On route-11 that was 785 hold buffers on
333 crossing ends (run route-11, hold classes at the ECO stage). 642 of
them sat on the two words of the indirect access:

.. list-table::
   :header-rows: 1

   * - Word
     - From
     - To
     - Capture flip-flops
     - Hold buffers on route-11
   * - request
     - ``regs``: the 16 memory data bytes, ``access_addr``, ``access_sel``,
       ``access_write`` (``aclk``)
     - ``regs_bridge``: ``mem_wdata``, ``mem_addr``, ``mem_sel``,
       ``mem_we`` (``clk``)
     - 142
     - 371
   * - read
     - ``regs_bridge``: ``access_rdata`` (``clk``)
     - ``regs``: the memory data bytes (``aclk``)
     - 128
     - 271

A hold check guards a capture against its source changing at the capture's
own edge. These two words never do that:

- The request registers load only on ``access_start``, outside a ``clk``
  reset. ``access_start`` rises at the first ``clk`` edge after the
  ``aclk`` edge that toggles for the command, so the load comes two ``clk``
  edges, one ``aclk`` cycle, after that edge. The register file serves
  one transaction at a time and holds ``MEM_CMD``'s response until the
  access is done (interface specification, "Indirect access"), so no write
  to the data, address or select registers can fall between the command and
  the load. A reset of ``aclk`` does not change them either: ``access_start``
  reads ``aclk``'s ``rst_sync_n`` at its own edge, and the bytes clear one
  ``aclk`` edge after that signal falls.
- In a ``clk`` reset the request's gates are open and the registers load at
  every edge, also at an ``aclk`` edge where software writes a data byte.
  Their value is then not used: ``bank`` and ``coef`` take the request only
  with ``mem_req``, which is low through the reset and rises at the edge of
  the next load on ``access_start``.
- The memory data bytes take ``access_rdata`` only where ``read_load``
  selects it, outside an ``aclk`` reset; at every other load their input is
  the write data or zero. ``read_load`` follows the done toggle, which
  ``regs_bridge`` changes at the same ``clk`` edge as the read word, and an
  ``aclk`` gate passes it at the first ``aclk`` edge after that ``clk``
  edge, never at the edge itself. No later read word comes before the next
  command, which the register file sends only after it has left ``ACCESS``.
- ``regs_bridge`` is reset by ``rst_n`` alone, so an access can outlive an
  ``aclk`` reset, and a late answer to it could then meet the next command's
  request and read word. ``bank`` and ``coef`` answer within a few cycles
  (a gather read or a smoother write costs the access one cycle, an access to
  the active set waits for the slot that the apply unit frees a few cycles
  after ``apply_block``), while an ``aclk`` reset of at least 8 ``aclk``
  cycles and the two writes of a new access take more than 20 ``clk``
  cycles before the next toggle.

The functional constraints therefore take the hold check off these paths
alone, by two ``set_false_path -hold`` lines that name the source and
capture registers. Their setup stays timed as before, at one ``clk``
period. Every other crossing keeps its hold check: the command and event
toggles, the configuration (a held start can copy the taps at the edge of a
write, interface specification, "Held start"), and ``status``,
``perf_group`` and ``perf_solve``, which a register read copies at any edge.

``shift`` is unchanged, and there the same paths keep their hold check for a
reason of their own. In a capture cycle both domains run on ``clk`` and
every flip-flop loads its D input at one edge, the data bytes included, so
the request and read registers must not see their sources' new values. The
two trees still share nothing below the multiplexer, and their derates and
skew need hold buffers on these paths in ``shift`` at FF that the
functional buffers used to cover as well (303 on route-12, 295 on
rcal2-route-5). The exception therefore saves less than the
functional buffers it removes: the crossings kept 120 hold buffers on
route-12 and 87 on rcal2-route-5 (785 and 850 before), and with the flow
changes of the same runs the blocks' hold buffers fell from 1,323 to 1,024
and from 1,818 to 1,189.

The argument rests on the RTL's sequencing, so the testbench checks it at
every load. ``tests/crossing_hold_checks.sv`` is bound into ``regs_bridge``
and ``regs`` in each unit test that holds both (the register file's, the
held start's, the cancel's and the three two-lane tests, which reset each
domain alone in mid-traffic and at every edge of a transfer). At each load
of a word it compares the source before the edge's updates with the source
1 ps after them, and fails where they differ. It takes the source before any
nonblocking update, so it relies on the benches raising ``aclk`` in the same
step and process as ``clk``, which every bench here does and which the RTL's
own crossings need in simulation. A third check fails where the request
registers are used (``mem_req`` high) with a word other than that of the last
load outside reset, or load while an access is in flight (``mem_req`` or
``read_back`` high). The register file's test and the two-lane wait test
must report checked loads of both words and checked uses, and four faulty
cases in ``tests/cases`` each fail one of the checks: the data bytes cleared
one ``aclk`` cycle after the command, the done toggle sent with the memory's
acknowledge one edge before the read word (also in the two-lane wait test,
whose ``aclk`` comes through ``clkrst``), the request loaded one edge after
``mem_req`` rises, and ``mem_req`` held after the acknowledge. The second
case races only where the acknowledge falls on a mid-``aclk`` edge, so it
depends on the memories' delays in the bench. These are simulation checks
over the tests' traffic, not a proof over every input sequence; in
particular no test stalls an access for longer than an ``aclk`` reset and a
new command.

The cost to the SoC: none at the ports. A top that times the block flat
must read these two lines with the block's constraints (they are in the
hand-off SDC); the block's timing models have no internal paths.

Clock slew
----------

The slew on the clock network is limited to 60 ps in both modes, at every
corner. The limit applies to every pin that a clock passes: the clock ports,
the inputs and outputs of the tree's buffers and of the clock gates, and the
clock pins of the registers and memories. The constraints set it with
``set_max_transition -clock_path``, the tree is built to meet it at SS, and
``make clock-slew`` reads the slew at each of those pins on the extracted
final layout at SS, TT and FF in both modes and fails where one is over.

The kit gives no usable bound of its own. Every clock pin is characterized far
beyond what a 1.25 ns clock can afford, so the limit comes from what clock
slew costs in timing at SS:

.. list-table::
   :header-rows: 1

   * - Cells and pin
     - Characterized clock slew
     - Effect at SS, 40 to 80 ps of clock slew
   * - scan flip-flops ``SDFHx1`` to ``x4`` and the synchronizers'
       ``DFFASRHQNx1``, ``CLK``
     - 5 to 320 ps, ``max_transition`` 320 ps
     - clock to ``QN`` grows 0.27 ps per ps in RVT (``SDFHx1``: 90.9 to
       101.5 ps at 1.44 fF), 0.15 in LVT and 0.10 in SLVT; hold times on
       ``D`` and ``SI`` grow up to 0.32 ps per ps in RVT
   * - clock gates ``ICGx*``, ``CLK``
     - 5 to 320 ps, ``max_transition`` 320 ps
     - ``CLK`` to ``GCLK`` grows 0.05 to 0.27 ps per ps, and the gate gives
       a sharp edge of its own (12 to 28 ps at ``GCLK`` in run slew-1)
   * - memory ``fakeram_256x128``, ``clk``
     - 9 to 227 ps, ``default_max_transition`` 227 ps
     - none, because every table is flat; the view is typical only (0.7 V,
       25 C)
   * - clock buffers ``BUFx8``, ``BUFx12f``, ``BUFx16f`` (LVT), ``Y``
     - input 5 to 320 ps
     - a rising output reaches 60 ps at 34, 51 and 63 fF, with a 40 to
       60 ps input

Two clock pins that differ in slew behave as if their clocks arrived apart,
by the slew difference times the flip-flop's sensitivity. The timer counts
this in every path, but the skew figures, taken at the midpoint of the edge,
do not show it, and it moves with every change of load on a leaf. We let it
cost at most the 8 ps of hold uncertainty, and lightly loaded leaves reach
their registers at about 30 ps at SS:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - sensitivity of an RVT scan flip-flop
     - 0.27 ps per ps
     - clock to ``QN``, 40 to 80 ps of clock slew at SS
   * - slew spread between clock pins
     - 30 ps
     - 8 ps of hold uncertainty / 0.27
   * - slew at a lightly loaded register
     - 30 ps
     - 10% of the register clock pins read 25.5 ps or less (run slew-1)
   * - limit
     - 60 ps
     - 30 + 30
   * - room left for an ECO
     - about 12 ps, or 8 registers on a leaf
     - the registers read at most 47.8 ps at SS (run slew-1), and a
       ``BUFx12f`` leaf gains about 1.4 ps for each register and its stub
       (1.3 fF)

For example, a ``BUFx12f`` with a 60 ps input keeps its rising edge within
60 ps up to 51 fF, which is 30 register clock pins of 0.45 fF and 220 um of
M5 at 0.17 fF per um. The tree already places its buffers at most 80 um
apart, so the limit needs no closer spacing, and it cost the ``clk`` tree 58
buffers (403 against 345 in run route-2). The same 60 ps is the bar that
sign-off holds at the typical corner. Ours applies at SS as well, where the
slew is largest.

The memory's view cannot show what a slow clock edge costs it, because its
tables are flat and typical only. Its clock pin is held to the registers'
60 ps rather than to the 227 ps of its view, and every figure through the
memories remains an estimate.

Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
goes to a ``reset_sync`` in its own domain, with two outputs:

- ``rst_async_n``, after two stages, is asserted asynchronously. It is used
  only to force the domain's handshake outputs low (``meas_ready``,
  ``chest_ready``, ``cal_valid``; ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and ``irq``), so that
  no port accepts or offers a transfer while its logic is in reset, whether or
  not the clock runs (review R3).
- ``rst_sync_n``, after two more stages, is synchronous at both edges and
  timed. It drives the synchronous resets of the domain's registers, the
  clock-gate enables and everything that the other domain sees. The
  asynchronous output never reaches a register's data input, so an assertion
  close to a clock edge cannot reset part of a command and not the rest.

Every register other than the synchronizer stages uses a synchronous reset,
because the kit's scan flip-flops have no reset pin. A clock gate's enable is
forced high while ``rst_sync_n`` is low, so gated units are reset too (review
R4). ``make gate-reset-check`` proves this on the RTL for every clock gate:
with ``scan_en`` at 0 and every register and input left free, the gate's
enable is 1 whenever the ``rst_sync_n`` of the domain that clocks it is 0.

Minimum reset length
--------------------

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``aresetn`` for at
least 8 ``aclk`` cycles, with the clocks running. That covers two stages to
``rst_async_n``, two more to ``rst_sync_n``, the clock gate's latch and one
edge of reset at every register, with two cycles in hand. The apply and lane
pipelines are cleared by their valid bits, so their length does not count.

One domain alone
----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - The domain itself
     - The other domain and the ports
   * - ``rst_n`` alone
     - every ``clk`` register to its reset value; banks and coefficient
       memories keep their contents but no set is active, so estimates pass
       unscaled afterwards; the word count is cleared, so no sounding is
       complete; a held start is dropped
     - ``regs`` keeps its configuration. An indirect access that was waiting
       or running ends with SLVERR, and one issued while ``clk`` is in reset
       ends with SLVERR at once. A start written during the reset is refused.
       ``STATUS`` reads the ``clk`` domain's reset values, and
       ``IRQ_STATUS`` is cleared at the first ``aclk`` edge of the reset, so
       only the refusals and SLVERRs of the reset itself set its bits.
   * - ``aresetn`` alone
     - every ``aclk`` register to its reset value, pending commands are lost,
       the AXI4-Lite ports are idle
     - an update that is running continues with the configuration copied at
       its start and completes; its events are seen by ``regs`` after the
       reset only through ``STATUS``. A held start is dropped without a
       refusal. Estimates continue through the apply unit.

Clock gating
============

Most of the block's registers load only now and then: an operand slot when a
gather loads it or a solve writes its entry, a coefficient when its chain is
updated, a register when software writes it. Release 1.0 held them between
loads with a multiplexer on D behind five coarse gates, so most of them were
clocked in every cycle of an update. Synthesis of that RTL gave 9,787
flip-flops, of which 6,311 took their own output back through the cell that
drives D, and 8,158 drove an inverter from QN, because the kit's approved
flip-flops have QN only. From release 1.1 each such register bank sits behind
a clock gate of its own, and the hold multiplexer and most of its inverters go.

Rules
-----

Every gate is a ``clock_gate`` instance next to its bank, in the unit that
owns the bank. It takes the domain's root clock (``clk``, or ``aclk`` for the
register file's banks), never a gated clock, so no gate sits behind another
and every gated register is exactly one gate below the root. Three of the
five coarse gates of release 1.0 remain, for registers that load with their
unit's activity and have no finer term: the lane core's pipeline, the
smoother's filter pipeline and control, and the apply pipeline. They are
exempt from the 64 flip-flop bound below, because their registers load
together in every cycle that their unit runs. The slice and assembler gates
have nothing left behind them and are removed with their enables (review G6).

The enable of a gate is the term that chose the new value over the held one
in release 1.0 (a write, a load or a valid), ORed with its domain's
synchronous reset, ``!rst_sync_n``. A bank that leaves a coarse gate must
open only when that gate would, because its term is decoded from registers on
the coarse clock, which keep their last value while that clock is stopped
(review G2). In the lane core and the apply unit the enable therefore ANDs the
coarse enable, ``(coarse_enable && term) || !rst_sync_n``. In the smoother
every bank's term is itself one of the terms of the coarse enable (a push, a
valid product or output, an accepted start), so it needs no AND. The reset term is in every enable, also
for banks without a reset value, because a gate that stays shut during reset
leaves the registers behind it unreset (review R4). ``make
gate-reset-check`` proves, gate by gate, that the enable is 1 whenever the
domain's synchronous reset is asserted, with every register and input free.
The test enable is ``scan_en`` on every gate, so all gates are open in scan
shift. In capture, ``scan_en`` is 0 and the gates follow their functional
enables, as the flip-flops' D inputs do.

A register behind a gate is written without a hold branch. Whenever the
enable is high it must load exactly the value that release 1.0 gave it in
that cycle. The reset term makes a gated bank load during reset; for data
that is dead until it is next written that is harmless, and where a value
must survive its domain's reset the register keeps its multiplexer.

The smallest bank that gets a gate is 8 flip-flops. An ICGx1 takes
0.262 um2, against 0.175 um2 for each bit's hold multiplexer (AO22x1) and its
QN inverter, so a gate pays for itself in area from two bits. We stop at 8
because each gate also starts a clock net of its own that the tree must
balance, and because groups smaller than that mostly share their enable with a
neighbour, whose gate they join. A gate drives at most 64 flip-flops. A
larger bank with one enable is split into gates of at most 64 contiguous bits
that share the enable signal, so that each gate and its short subtree stand
beside their flip-flops and no gate's fanout spans the strip.

Enable timing
-------------

A gate's clock arrives ahead of its flip-flops by the delay of the subtree
below it, about 60 to 120 ps at SS, and the gate wants its enable about
60 ps before that edge (the ICGx1's setup at SS, for clock and enable slews
under 80 ps). An enable path therefore has up to 180 ps less than a path
between two registers. Enables are formed from registered terms through a
decode and an OR, and each keeps at least 150 ps of slack at SS in synthesis,
where the clocks are still ideal. That figure is only a screen, because it
leaves out the gate's early clock, the wire from a distant source and the
derate (review G3). From the clock-tree stage on, every enable path is timed
with the gates' real clock arrivals at SS, and the flow's setup repair and
sign-off's timing judge it like any other path. A load term that would be
deeper is computed one cycle earlier into a register, where the function
allows that cycle for cycle.

The terms that cross the block are the synchronous resets (their
synchronizers stand where placement puts ``clkrst``, and each output is
buffered like any other net of a few hundred loads), the lane's ``accept``,
gather's ``start_accepted`` to the smoother, and ``cal_ready`` into the
apply unit's output banks. ``cal_ready`` has the least time: 1,250 ps less
its 550 ps input budget, the 40 ps of setup uncertainty, up to 120 ps of
early gate clock and the gate's 60 ps setup leave 480 ps for the wire from
the north pin to the apply unit and five levels of logic (review G4).

What stays ungated
------------------

The reset synchronizer stages, registers that load in almost every cycle of
their unit's work (pipeline valid bits and stages, running counters),
handshake outputs, registers that must hold through a reset, and groups of
fewer than 8 flip-flops with no neighbour of the same enable.

Result
------

``make register-census`` counts, in a netlist, the flip-flops whose D is
driven by a cell that reads their own output (a hold multiplexer), the
flip-flops behind each gate and the QN inverters. On synthesis (run synth-2
against census-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - standard cells
     - 48,495
     - 42,689
   * - flip-flops
     - 9,787
     - 9,787
   * - with a hold multiplexer
     - 6,311
     - 269
   * - clock gates
     - 5
     - 207
   * - flip-flops behind a gate
     - 7,906
     - 9,011
   * - QN inverters, and those that feed only their own multiplexer
     - 8,158 and 2,815
     - 5,369 and 22

Most of the 269 are counters, whose increment sits in the cell that drives D,
and groups under 8 flip-flops. ``make register-census`` fails above 599 or on
a gate with no register behind it. The unit sections below give the banks;
the enable slacks they quote were read on each unit's change alone, before
the units were merged, and the flow's timing on the built tree is what
judges them (run route-5).

Lane slices, lane registers and sequencer
-----------------------------------------

Each lane has eight operand slices (``lane_slice``), one at the mouth of each
transmitting chain's bank pair, a few registers of its own in ``lane`` and a
sequencer (``lane_seq``). Almost all of the lane's held state outside the core
is in the slices: seven 36-bit entries a slice, loaded from ``slice_data`` when
the lane accepts a group and then overwritten one entry at a time by the
core's write bus. In release 1.0 every slice sat behind the lane's coarse
slice gate (enable ``accept`` or either half's write valid) and each of its
256 storage bits chose between load, write and its own output. From release
1.1 each entry has a gate of its own on ``clk``, and the coarse slice gate is
no longer used by the lane.

The figures below are for one lane. Release 1.0's synthesis gave these units
2,804 flip-flops, of which 2,076 took their own output back through the cell
that drives D:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - With a hold multiplexer
     - Clock in release 1.0
   * - ``lane_slice`` (8 instances)
     - 2,352
     - 2,048
     - slice gate for storage, core gate for the read stage
   * - ``lane`` own registers
     - 386
     - 11
     - ``clk`` for control and ``result_group``, core gate for the buses
   * - ``lane_seq``
     - 66
     - 17
     - core gate

Operand slices
~~~~~~~~~~~~~~

An entry k (0 to 6) is the 32-bit word ``slot_q[k]`` and its top four bits,
``top_q[4k+7:4k+4]``. Both are loaded together on a load and written together
by the write bus, so they form one bank of 36 flip-flops with one enable. Bits
3:0 of ``top_q`` are the chain's gain exponent, which only a load changes.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops a slice
     - Enable, without the reset term
     - Gates a slice
   * - entry k: ``slot_q[k]``, ``top_q[4k+7:4k+4]``
     - 7 x 36 = 252
     - ``load || write_hit[k]``
     - 7 (``g_slot[k].u_gate_slot``, clock ``slot_clk``)
   * - exponent, ``top_q[3:0]``
     - 4
     - not gated, keeps its multiplexer on ``load``
     - 0

``load`` is the lane's ``accept`` (``lane_idle && load`` from gather). The
write hit is formed exactly as release 1.0 chose the written slot:

- ``write_a`` is the west or east write valid of the slice's half of the
  block and ``write_chain_a == CHAIN``, and ``write_b`` likewise for port B.
- ``write_slot`` is ``write_slot_a`` when ``write_a`` is set and
  ``write_slot_b`` otherwise.
- ``write_hit[k] = (write_a || write_b) && write_slot == k``.

When both ports name the same chain, port A wins and port B's slot sees no
edge, as in release 1.0 where its write was dropped. Writes come while the
lane is busy and loads while it is idle, but D keeps release 1.0's priority
for a load and a write in one cycle: the bank loads ``load_data`` when
``load`` is set and the selected write word otherwise.

Every gate's enable is ``load || write_hit[k] || !rst_n``, where ``rst_n`` is
the ``clk`` domain's ``rst_sync_n``. The entries have no reset value, so
during reset they load whatever the write bus carries. They are dead at that
point: after a reset the lane is idle, and every entry and the exponent is
loaded by the next ``accept`` before the core reads it. Nothing in a slice has
to survive a reset of either domain.

A lane has 56 slot gates behind which 2,016 flip-flops sit. Each gate drives
36 flip-flops of one slice, so every gate stands beside its slice and no
clock net of these gates leaves its bank pair's channel mouth.

Stays ungated in a slice:

- the exponent (4 flip-flops, enable ``load``), because it is below 8 and no
  other bank of the slice shares its enable. Sharing one gate across the eight
  slices would span the strip. It keeps its multiplexer and moves to ``clk``,
  so these 32 flip-flops of a lane now see every clock edge. In the workload
  run that is about two thirds of the slices' remaining flip-flop clock
  edges, which is the price of dropping the coarse slice gate.
- the read stage ``word_q``, ``on_a_q`` and ``on_b_q`` (38 flip-flops), which
  load in every cycle of a solve. They stay on the lane's core gate.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Enable, without the reset term
     - Gates
   * - ``result_group``
     - 8
     - ``accept``
     - 1 (``u_gate_result_group``, clock ``result_group_clk``)

The enable is ``accept || !rst_n``. ``result_group`` has no reset value. It
is read by the smoother only while ``result_valid`` is set, which the reset
clears, so the value loaded during reset is dead.

Stays ungated in ``lane``:

- ``lane_idle``, ``busy_q``, ``start_q`` and ``result_valid`` (4), control
  with a reset and the handshake towards gather and the smoother.
- the read and write bus stages ``read_west_q``, ``read_east_q``,
  ``write_west_q``, ``write_east_q``, the write valids and the operand bus
  stages ``bus_*_q`` and ``exponent_*_q`` (374), which load in every cycle of
  a solve. They stay on the core gate.

The coarse slice gate of ``clkrst`` had nothing left behind it and was
removed with ``slice_enable`` and ``slice_clk`` (review G6).

Sequencer
~~~~~~~~~

No bank of ``lane_seq`` gets a gate. Its 66 flip-flops are the operation
fields and valid bits (34), which load in every cycle of a solve, and the
phase registers (32), in groups of 2 to 6 flip-flops that each load in their
own phases (``ref_q`` at a start, ``item_*_q`` in the energy and
normalization phases, ``pair_*_q`` in the cross phase, ``tick_q``,
``period_q`` and ``sweep_q`` in the sweeps, ``count_q`` and ``phase_q`` on
their own phase ends). None reaches 8 with one enable, so the sequencer stays
on the core gate with its 17 hold multiplexers.

Enable timing
~~~~~~~~~~~~~

Each slot enable is a 3-bit compare and a 3-bit decode of registered fields
(``write_west_q`` or ``write_east_q`` and its valid, one stage out from the
core in the slice's own half), ORed with ``accept`` and the reset. The deepest
part is ``accept`` itself: two registers (``lane_idle`` in the lane and
``load`` from gather's pipeline) through one AND, fanning out to 56 gates and
the 2,048 data selects along the whole strip, as the hold selects did in
release 1.0. With the 1.25 ns clock, 120 ps of early gate clock, about 60 ps
of ICG setup and 40 ps of uncertainty, the enable has about 1,030 ps. The
register, the AND, a buffered 424 um net and two OR levels take an estimated
400 to 500 ps at SS, which leaves well over the 150 ps required in synthesis.
``rst_sync_n`` comes from the synchronizer at the east end and crosses the
strip on a similar tree. Synthesis gives 252 ps of slack at every slot
gate's ENA and 283 ps at ``u_gate_result_group``, with ideal clocks. The
worst path starts at gather's ``lane_stage[3]`` (the ``load`` register) and
arrives at 896 ps, of which about 250 ps are the buffers that carry
``accept`` to the 2,048 data selects and 56 gates. After detailed placement,
with estimated wires and repair but still ideal clocks, the worst slot gate
has 491 ps and ``u_gate_result_group`` 560 ps.

Lane core and reciprocal unit
-----------------------------

Most of the lane core is a fixed pipeline: each stage register loads at every
edge of the core's clock, and that clock runs only while the lane is busy
(the coarse lane-core gate in ``clkrst``, enable ``core_enable``, which is the
lane's ``busy_q``). Those stages have no hold multiplexer and stay on the
coarse gate. The registers that do hold between loads are the coefficients,
the two accumulators and the reciprocal unit's slots and operand registers.
In release 1.0 synthesis they are 788 flip-flops, 368 in ``lane_core`` and 420
in ``recip``, each taking its own output back through the cell that drives D.

These banks move to gates of their own on the root clock ``clk``. Because the
coarse gate no longer stands in front of them, each enable carries the coarse
gate's condition too::

    enable = (core_enable && load) || !rst_n

where ``load`` is the term that chose the new value in release 1.0 and
``rst_n`` is the lane's synchronous reset (``clk_rst_sync_n``). The load
terms are decoded from pipeline registers on the coarse clock, which keep
their last value while the lane is idle. The pipeline normally drains
before ``busy_q`` falls, and ``core_enable`` in every enable makes sure by
construction that a bank gate never opens while the coarse clock is
stopped. ``lane_core`` and ``recip`` get the inputs ``clk`` (root clock),
``core_clk`` (the coarse clock, the old ``clk``), ``core_enable`` and
``scan_en``. ``mult18`` is unchanged.

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank (gate, clock)
     - Registers
     - Flip-flops
     - Load term from release 1.0
     - Gates
   * - ``coef`` (``u_gate_coef[c]``, ``coef_clk[c]``)
     - ``coef_q[c]``, chain c = 0 to 7
     - 8 x 36 = 288
     - ``init || take_sweep[c] || take_start0[c] || take_start1[c]``
     - 8
   * - ``acc_i`` (``u_gate_acc_i``, ``acc_i_clk``)
     - ``acc_i_q``
     - 40
     - sweep at stage SHIFT, or energy at stage ENERGY with
       ``tag_q[ENERGY].recv0[0]`` low
     - 1
   * - ``acc_q`` (``u_gate_acc_q``, ``acc_q_clk``)
     - ``acc_q_q``
     - 40
     - sweep at stage SHIFT, or energy at stage ENERGY with
       ``tag_q[ENERGY].recv1[0]`` high
     - 1
   * - ``value`` in ``recip`` (``u_gate_value[s]``, ``value_clk[s]``)
     - ``value_q[s]``, slot s = 0 to 13
     - 14 x 16 = 224
     - ``take_here[s] || result_here[s]``
     - 14
   * - ``held`` in ``recip``
     - ``held_slot_q``, ``held_value_q``
     - 38
     - ``second_valid && (first_valid || held_valid_q)``
     - 1
   * - ``divisor`` in ``recip``
     - ``current_q``, ``divisor_q``, ``divisor3_q``
     - 38
     - a new operand starts: ``(!busy_q || last_step) && can_take``
     - 1
   * - total
     -
     - 668
     -
     - 26

Every bank is under 64 flip-flops, so none is split. Behind its gate each
register keeps only its real sources. For example a coefficient loads
``COEF_ONE`` on ``init`` and otherwise the OR of the sweep result and the two
start values, each ANDed with its one-hot select, exactly as before but
without the ``keep`` term. An accumulator still adds to its own value, which
is its data path and not a hold.

Reset
~~~~~

None of these banks has a reset value, and none has to survive ``rst_n``.
During reset the gates are open and the registers load whatever D is, which
differs from release 1.0, where they held. Nothing reads that data afterwards:
the lane is idle after reset, the smoother takes ``result_coef`` only with
``result_valid``, ``init`` sets every coefficient to 1.0 at the start of the
next group, an accumulator restarts at the first term of each energy and each
sweep, every slot is written in the energy phase before the cross-products
and the sweeps read it, and the held and divisor registers are loaded before
their valid or busy bit reads them. ``aresetn`` does not reach the lane.

What stays ungated
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - pipeline stages of ``lane_core`` (``tag_q``, ``ref_q``,
       ``exponent_q``, ``emax_q``, ``distance_q``, ``word_a_q``, ``word_b_q``,
       ``operand_a``, ``operand_b``, products, ``sum_q``, shifts, shifted
       terms, ``lead0_q``, ``lead1_q``, write registers, the early decode
       ``energy_slot_q``, ``term_slot_q``, ``even_done_q``, ``term0_q``) and
       the divider's ``remainder_q`` and ``quotient_q``
     - 973
     - load at every edge of the coarse clock, no multiplexer; they stay on
       ``core_clk``
   * - ``valid_q``, ``write_valid``, ``energy_valid_q``, ``term_valid_q``
     - 12
     - valid bits of the pipeline, load every cycle
   * - ``lead_q[s]`` and ``zero_q[s]``
     - 14 x 7 = 98
     - 7 flip-flops a slot with the enable ``take_here[s]``, which no
       neighbour shares (the slot's value also loads on a result); they keep
       their multiplexer
   * - ``ready_q``
     - 14
     - one bit a slot, set on a take and cleared on ``init``
   * - ``busy_q``, ``job_q``, ``step_q``, ``held_valid_q``
     - 8
     - control of the divider, change in most cycles while it works

That leaves 120 flip-flops with a hold multiplexer in the two units, against
788 in release 1.0, all of them in ``recip``.

Enable timing
~~~~~~~~~~~~~

Every load term comes from registers of the lane core and the reciprocal unit
(tags, valid bits, ``ref_chain``, the slot flags), so the source registers
and the gates stand together in the core's region. Two terms reach further:
``core_enable`` from the lane's control and ``!rst_n`` from the reset
synchronizer at the east end, both single registered signals with a full
period, which already drive the synchronous resets of the lane.

The deepest terms are ``take_here[s]`` of the slot values. A take is the
priority choice among the energy that finishes at stage DONE (a kind decode,
the end of an even or odd chain and a compare with the reference), the held
operand and the reference term at stage SCALE (``sender_of`` and a compare
with the reference), followed by a decode of the slot number. Decoded from the
tags at DONE and SCALE, that path left the slot gates 55 to 134 ps of slack at
SS in synthesis, short of the 150 ps margin.

The decode therefore moves one cycle earlier. It works on the tags of stages
ENERGY and SHIFT (one stage up) and on ``op_ref``, which ``ref_q`` takes at
the same edge, and its results are registered on the core clock:
``energy_valid_q``, ``energy_slot_q``, ``term_valid_q``, ``term_slot_q``,
and the two data selects ``even_done_q`` (which accumulator holds the
finished energy) and ``term0_q`` (which shifted term is the reference term).
Because the tags, ``ref_q`` and these registers all load at the same edges of
the same clock, each register equals the decode at DONE or SCALE in every
cycle. The valid bits take the pipeline's synchronous reset, like
``valid_q``. No logic reads the tag at DONE any more, so the tag pipeline
ends at stage ENERGY (``DEPTH`` 9), which drops ``tag_q[10]`` and
``valid_q[10]``. The unit has the same 1,755 flip-flops as before.

Synthesis at SS with ideal clocks gives these enable slacks:

.. list-table::
   :header-rows: 1

   * - Gates
     - Worst enable slack (ps)
     - Starts at
   * - ``u_gate_value`` (14)
     - 291
     - ``energy_valid_q``
   * - ``u_gate_coef`` (8)
     - 359
     - ``tag_q[SCALE]``
   * - ``u_gate_divisor``
     - 468
     - ``job_q``
   * - ``u_gate_acc_i``, ``u_gate_acc_q``, ``u_gate_held``
     - 566
     - the clk reset synchronizer (``!rst_n``)

Ingest, bank and gather
-----------------------

In release 1.0 most registers of ingest, bank and gather sit on the root
clock and keep their value through a multiplexer on D. In release 1.1 every
such group of eight or more flip-flops with one load condition gets its own
``clock_gate``, clocked from ``clk``, with ``scan_en`` on its test enable. The
enable is the load condition that the multiplexer used, ORed with
``!rst_sync_n``, and the register behind the gate loads its next value without
a hold branch. A gate drives at most 64 flip-flops, so a wider group is split
into contiguous parts that share the enable. Gates are named ``u_gate_<bank>``
and their outputs ``<bank>_clk``.

Ingest's word assemblers leave the coarse assembler gate of ``clkrst``: the
odd-beat copies get two gates of their own with the same enable as before,
and each chain's low half gets a gate. The coarse gate and its enable were
removed (review G6).

The flip-flop counts below are taken from the RTL with ``LANES = 1``.

Ingest
~~~~~~

Ingest contains 994 flip-flops, of which 896 move behind 24 gates.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Enable, before the reset term
     - Gates
   * - ``entry[k].data``, k = 0, 1
     - 2 x 64
     - ``ready && write_index == k``
     - 2 (``u_gate_entry_data``)
   * - ``entry[k]`` group, tx and beat
     - 2 x 13
     - the same as the entry's data
     - 2 (``u_gate_entry_tag``)
   * - ``held_valid``, ``held_group``, ``held_half`` of chain c
     - 8 x 10
     - ``head_valid && head_even && !hold && head.tx == c``
     - 8 (``u_gate_held``)
   * - ``word_count``, ``sounding_fixed``
     - 14
     - ``start_accepted || counted``
     - 1 (``u_gate_word_count``)
   * - ``sounding_n_m1``
     - 8
     - ``counted``
     - 1 (``u_gate_sounding_n_m1``)
   * - ``beat_west``, ``beat_east``
     - 2 x 64
     - ``stage_valid`` (the coarse gate's enable)
     - 2 (``u_gate_beat_west``, ``u_gate_beat_east``)
   * - ``low_half[c]``
     - 8 x 64
     - ``stage_valid && stage.tx == c && !stage.beat[0]``
     - 8 (``u_gate_low_half``)

The held even beat's enable is ``pop && head_even`` written without the
bank's ``write_block``, because an even beat never writes and its pop does
not depend on a free slot. ``held_valid`` keeps its reset branch and loads 1
otherwise, so it shares the gate with the group and half of its chain.
``sounding_fixed`` loads ``counted`` on an accepted start and 1 on a counted
word, which is the same load condition as ``word_count``.

During ``rst_n`` the gates are open, so ``entry``, ``held_group``,
``held_half``, ``low_half`` and the beat copies load whatever is on their
inputs. None of them is read after the reset: the buffer is empty, every
``held_valid`` is cleared, and a memory write that could use a low half needs
``chip_enable``, which is cleared in the same cycles. The low half's old
``rst_sync_n`` term is therefore dropped from its load condition.

These stay on ``clk`` without a gate:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - ``write_index``, ``read_index``, ``fill``, ``ready``
     - 5
     - buffer control, loads in nearly every cycle, drives ``meas_ready``
   * - ``stage``, ``stage_valid``, ``write_valid``
     - 79
     - broadcast stage, loads in every cycle and has no hold multiplexer
   * - ``threshold``, ``sounding_complete``
     - 14
     - loads in every cycle

Bank
~~~~

Bank contains 579 flip-flops, of which 141 move behind 3 gates.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Enable, before the reset term
     - Gates
   * - ``access_wdata``
     - 128
     - ``mem_req && !mem_sel[4] && !access_busy``
     - 2 (``u_gate_access_wdata``)
   * - ``access_we``, ``access_bank``, ``access_addr``
     - 13
     - the same
     - 1 (``u_gate_access``)

The request registers load during ``rst_n`` as well. That is harmless,
because ``access_pending`` and the grant stages are cleared and a request is
taken again before it is used.

These stay on ``clk`` without a gate:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - ``access_pending``
     - 1
     - single flip-flop
   * - grant stages, ``mem_ack``, ``access_read_back``
     - 5
     - load in every cycle
   * - ``read_stage_addr``, ``register_data``
     - 16
     - load in every cycle
   * - ``chip_enable``, ``write_enable``, ``address`` of each memory
     - 160
     - load in every cycle and drive the memory pins, whose hold rests on
       the memory clock branch arriving before the register leaves
   * - ``half_word``
     - 256
     - loads a word or zero in every cycle, so it has no hold multiplexer

Gather
~~~~~~

Gather contains 232 flip-flops, of which 164 move behind 6 gates.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Enable, before the reset term
     - Gates
   * - ``n_m1``, ``ref_chain``, ``h0``, ``h1``, ``h2``
     - 59
     - ``accept``
     - 1 (``u_gate_settings``)
   * - ``gathered``
     - 9
     - ``accept || dispatch``
     - 1 (``u_gate_gathered``)
   * - ``solve_count``
     - 32
     - ``accept || running``
     - 1 (``u_gate_solve_count``)
   * - ``perf_solve``
     - 32
     - ``running && update_done``
     - 1 (``u_gate_perf_solve``)
   * - ``group_count[l]``
     - 16 a lane
     - ``load[l] || (solving[l] && !result_valid[l] && group_count[l] != 16'hFFFF)``
     - 1 a lane (``u_gate_group_count``)
   * - ``lane_worst[l]``
     - 16 a lane
     - ``accept || (solving[l] && result_valid[l] && group_count[l] > lane_worst[l])``
     - 1 a lane (``u_gate_lane_worst``)

Every gated register in gather has a synchronous reset, and its reset value
is loaded through the open gate. The settings are copied only on an accepted
start, and an ``aresetn`` alone does not reach these enables, so an update
keeps the settings of its start as the specification requires.

These stay on ``clk`` without a gate:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - ``running``, ``start_accepted``, ``start_refused``, ``start_held``
     - 4
     - control flags below eight flip-flops
   * - ``reserved``, ``loaded``, ``solving``
     - 3 a lane
     - one flip-flop a lane each
   * - ``read_valid``, ``lane_stage``
     - 5
     - pipeline valid bits
   * - ``read_addr``, ``group_stage``
     - 40
     - read pipeline, loads in every cycle
   * - ``perf_group``
     - 16
     - loads in every cycle

Enable timing
~~~~~~~~~~~~~

Each enable is formed from registers through a decode and an OR. Three
enables are deeper:

- ``counted``, for ``word_count`` and ``sounding_n_m1``, passes the hold rule's
  group comparisons, the chain's ``held_group`` compare and the bank's
  ``write_block`` select.
- The held even beat's enable passes the hold rule.
- ``lane_worst`` passes a 16-bit magnitude compare, and ``group_count`` a
  16-bit all-ones test.

In release 1.0 the hold rule and the pairing match were computed on the head
entry, behind the 2:1 select of the 77-bit entries by ``read_index``, whose
fan-out alone cost about 300 ps at SS. With that structure ``counted`` reached
the word count's gate with 131 ps of slack. Ingest now judges both entries in
parallel (the three group comparisons and the ``held_group`` match of each) and
lets ``read_index`` pick the head's verdict last. The logic is the same
function, so nothing changes cycle by cycle, and it costs about 70 cells.

Every gate's enable must keep at least 150 ps of slack in synthesis at SS.
The worst ones, timed on the synthesized netlist with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Gate
     - Slack (ps)
     - Path starts at
   * - ``u_ingest.u_gate_word_count``
     - 180
     - ``read_index``
   * - ``u_ingest.u_gate_sounding_n_m1``
     - 187
     - ``read_index``
   * - ``u_ingest.g_held[c].u_gate_held``
     - 314
     - ``start_accepted``
   * - ``u_gather.g_group_time[0].u_gate_group_count``
     - 335
     - ``group_count``
   * - every other gate in the three units
     - 458 or more
     -

Smoother and coefficient memories
---------------------------------

The smoother keeps almost all of its state in two wide register files: the
five-group window (1,440 flip-flops) and the write word for the coefficient
memories (256). In release 1.0 both sit behind the coarse smoother gate and
hold their value through a multiplexer on every bit, because they load in only
a few cycles of each group. We move them, and the few counters that load
rarely, onto bank gates of their own. The control state machine and the
filter pipeline stay on the coarse gate, where they load in every cycle that
the smoother runs. In ``coef`` only the two group counts ``set_n_m1`` are
large enough for a gate.

Every bank gate is a ``clock_gate`` on the root clock ``clk``, with
``test_enable`` on ``scan_en``, never behind the coarse smoother gate. Its
enable is the bank's load term from release 1.0, ORed with
``!rst_sync_n``. A register behind a bank gate loads its next value with no
hold branch. Gates are split into runs of at most 64 contiguous bits. Both
units get a ``scan_en`` input, connected to the top-level ``scan_en`` in
``rcal``.

Smoother
~~~~~~~~

The load terms come from registers of the smoother itself (``state``,
``pushes``, ``output_valid``, ``output_entry``, ``product_valid``) and from
``start_accepted`` and ``update_n_m1``, which are registers in ``gather``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Enable, before the reset term
     - Gates
   * - ``window[0]`` to ``window[3]``
     - 4 x 288
     - ``window_shift = state == PUSH``
     - 4 x 5 (64, 64, 64, 64, 32 bits)
   * - ``window[4]``
     - 288
     - ``window_fill = window_shift && !phantom``
     - 5 (64, 64, 64, 64, 32 bits)
   * - ``smooth_wdata``, part p of 16 bits
     - 16 x 16
     - ``output_valid && output_entry == p``
     - 16
   * - ``accumulator``
     - 37
     - ``product_valid``
     - 1
   * - ``pushes``
     - 9
     - ``start_accepted || window_shift``
     - 1
   * - ``write_count``
     - 8
     - ``start_accepted || write_step``
     - 1
   * - ``smooth_addr``
     - 8
     - ``write_step && !start_accepted``
     - 1
   * - total
     - 1,758 of 1,858
     -
     - 45

``write_step`` is ``output_valid && output_entry == 15``, the cycle in which
the last part of a group's word is loaded. ``phantom`` is
``pushes > update_n_m1``, the two extra pushes at the end of an update that
repeat group N-1. The terms are taken exactly from release 1.0's priority
order. For example ``smooth_addr`` keeps its value when ``start_accepted`` and
``write_step`` meet, so its term has ``!start_accepted``, while
``write_count`` is cleared then and has ``start_accepted`` in its term.

The next values without a hold branch are:

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - ``window[p]``, p below 4
     - ``window[p+1]``
   * - ``window[4]``
     - ``incoming``
   * - ``smooth_wdata`` part p
     - ``stored``
   * - ``accumulator``
     - ``(product_first ? 0 : accumulator) + product``
   * - ``pushes``
     - 0 in reset or on ``start_accepted``, else ``pushes + 1``
   * - ``write_count``
     - 0 in reset or on ``start_accepted``, else ``write_count + 1``
   * - ``smooth_addr``
     - 0 in reset, else ``write_count``

The window is declared as five flat 288-bit words instead of 16 x 18-bit
packed entries, so that a gate can take 64 contiguous bits. The bit order and
the register names are unchanged.

The window, ``smooth_wdata`` and ``accumulator`` have no reset, so during a
``clk`` reset they now load their next value instead of holding. All three
are dead after a reset: the window positions below group 0 are never
selected, ``smooth_wdata`` is read only with ``smooth_we``, and the
accumulator restarts on the first tap of every entry. No smoother register
has to keep its value through a reset of either domain.

The following 100 flip-flops stay on the coarse smoother gate, with
``smoother_clk`` connected as before:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - ``sum``, ``sum_weight``, ``sum_first``, ``sum_last``, ``sum_entry``
     - 41
     - filter pipeline, loads in every cycle that the smoother runs
   * - ``product``, ``product_first``, ``product_last``, ``product_entry``,
       ``output_entry``
     - 45
     - filter pipeline, as above
   * - ``sum_valid``, ``product_valid``, ``output_valid``
     - 3
     - pipeline valid bits
   * - ``smooth_we``, ``smooth_last``, ``result_take``
     - 3
     - one-cycle strobes and the handshake to the lanes
   * - ``state``, ``entry``, ``tap``
     - 8
     - under 8 flip-flops each, with different load terms

Coefficient memories
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Enable, before the reset term
     - Gates
   * - ``set_n_m1[0]``
     - 8
     - ``smooth_we && smooth_last && active_set``
     - 1
   * - ``set_n_m1[1]``
     - 8
     - ``smooth_we && smooth_last && !active_set``
     - 1

Set k is written when it is the inactive set (``write_set = !active_set``).
Both counts keep their reset to 0, so after a ``clk`` reset no set is active
and estimates pass unscaled as before. The other 17 flip-flops of ``coef``
stay ungated: ``read_set``, ``apply_memory``, ``read_back_memory``,
``update_done`` and ``swapped`` load in every cycle, ``access_we`` and
``target`` (3 flip-flops) are too few for a gate, and the rest are single
control bits.

Enable timing
~~~~~~~~~~~~~

Every enable is a decode of registers followed by an AND and the OR with
``!rst_sync_n``. The deepest is ``window_fill``, which goes through the 9-bit
comparison behind ``phantom``. We expect it to keep well over 150 ps of slack
at SS. If it does not, ``phantom`` can be registered, because ``pushes`` and
``update_n_m1`` change only in a PUSH cycle and on ``start_accepted``.

Apply unit and register file
----------------------------

The apply unit, ``regs`` and ``regs_bridge`` keep their wide registers on
clock gates of their own instead of holding them through a multiplexer on D.
Every gate is a ``clock_gate`` clocked by the domain's root clock (``clk``, or
``aclk`` for ``regs``), with ``scan_en`` on its test enable. Its enable is the
load term that selected the new value in release 1.0, ORed with the domain's
synchronous reset (``!rst_sync_n``). The registers behind a gate are written
without a hold branch, so D selects only among the reset value, where the
register has one, and its load sources. The figures below are flip-flops
counted in the RTL and confirmed against release 1.0's synthesized netlist.

.. list-table:: Release 1.0 netlist
   :header-rows: 1

   * - Unit
     - Flip-flops
     - With a hold multiplexer
     - Cells
   * - ``apply``
     - 861
     - 356
     - 5,306
   * - ``regs``
     - 319
     - 274
     - 1,337
   * - ``regs_bridge``
     - 345
     - 275
     - 1,047

Apply unit
~~~~~~~~~~

The estimate pipeline (input, read, memory, weight, product and sum stages)
stays on the coarse ``apply_clk`` gate of ``clkrst``. Its registers have no
hold branch, and at the specified rate of one estimate per cycle every stage
loads at every edge, so a gate per stage would open whenever the coarse gate
does. The output register and the seven-entry output buffer hold their value
through a multiplexer and get gates of their own on ``clk``, not behind
``apply_clk``. The unit gains ``clk`` and ``scan_en`` inputs.

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Flip-flops
     - Enable
     - Gates
   * - ``buffer``
     - ``buffer[k]``, k from 0 to 6, 44 bits each
     - 308
     - ``clock_enable && to_buffer && (tail == k)``
     - 7, ``u_gate_buffer[k]``, one per entry
   * - ``out_value``
     - ``out_value``
     - 44
     - ``clock_enable && (from_buffer || from_pipe)``
     - 1, ``u_gate_out_value``

Both enables are the existing write conditions, ANDed with the coarse gate's
``clock_enable`` (review G2). ``to_buffer``,
``from_buffer`` and ``from_pipe`` are formed from ``sum_valid``,
``out_valid``, ``buffered`` and the ``cal_ready`` port, so the deepest enable
paths start at ``cal_ready``, whose 550 ps input budget leaves 480 ps
before the gate's clock (see "Enable timing"). They pass through ``deliver``, ``out_free``,
``from_pipe``, ``to_buffer`` and the entry decode.

The output register selects between the buffer and the sum stage. Release 1.0
selected with ``from_buffer``, which depends on ``cal_ready``. Kept as it was,
that select net fans out to the 44 multiplexers and to the gate, and the
gate's enable kept only 122 ps at SS in synthesis. The gate opens only when
the register is free, and then the buffer supplies the value whenever it is
not empty, so the select is taken from ``buffered != 0`` instead. The value
loaded in every enabled cycle is the same as before, and the enable keeps
357 ps.

During a ``clk`` reset both banks now load instead of holding. The buffer's
contents are dead after reset (``buffered``, ``head`` and ``tail`` return to
0) and ``cal_valid`` is low, so ``out_value`` is dead too. No apply register
has to survive a reset.

Stays on ``apply_clk``, 509 flip-flops:

- the pipeline stages and ``apply_addr`` (486), which load at every edge of
  ``apply_clk``;
- the valid bits with ``apply_re``, ``ready``, ``occupancy``, ``buffered`` and
  ``out_valid`` (16), which change in nearly every cycle of a stream;
- ``estimate_open`` (1), ``head`` (3) and ``tail`` (3), groups under 8
  flip-flops with enables of their own, which keep their multiplexer.

Register file on aclk
~~~~~~~~~~~~~~~~~~~~~

``regs`` gets a ``scan_en`` input. Its reset term is its own
``!rst_sync_n`` (``aresetn``), so a ``clk`` reset alone opens none of these
gates and ``regs`` keeps its configuration as the specification requires.
``writing`` is ``state == WRITE`` and ``write_bytes`` is ``write_strobe`` while
writing, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Flip-flops
     - Enable
     - Gates
   * - ``write_address``
     - ``write_word``
     - 10
     - ``aw_fire``
     - 1
   * - ``write_payload``
     - ``write_data``, ``write_strobe``
     - 36
     - ``w_fire``
     - 1
   * - ``read_address``
     - ``read_word``
     - 10
     - ``s_axi_arvalid && arready``
     - 1
   * - ``groups``
     - ``cfg_n_m1``
     - 8
     - ``write_word == NGROUPS && write_bytes[0]``
     - 1
   * - ``taps``
     - ``cfg_h0``, ``cfg_h1`` (byte lanes 0 to 3), ``cfg_h2`` (byte lanes 0
       and 1)
     - 48
     - ``write_word == TAP01`` or ``TAP2``, with that byte's strobe
     - 6, one per byte
   * - ``access_address``
     - ``access_addr``
     - 8
     - ``write_word == MEM_ADDR && write_bytes[0]``
     - 1
   * - ``memory_data``
     - ``mem_data[i]``, byte p, i and p from 0 to 3
     - 128
     - ``(write_word == MEM_DATA0 + i && write_bytes[p]) || read_load``
     - 16, one per byte
   * - ``read_data``
     - ``rdata``, ``rresp``
     - 34
     - ``state == READ_DATA``
     - 1

``read_load`` is release 1.0's term ``access_done && state == ACCESS &&
!access_write``, which fills all four data words from ``access_rdata`` and
wins over a byte write in the same cycle. It is the one enable that starts in
the other domain: ``access_done`` compares ``access_done_toggle`` from
``regs_bridge`` on ``clk`` with its copy, so the path has one ``clk`` period
(1.25 ns) and fans out to 16 gates. We expect it to keep well over 150 ps, and
if it does not, the comparison is taken one ``aclk`` cycle earlier into a
register only if the response timing stays as it is.

During an ``aclk`` reset ``write_word``, ``write_data``, ``write_strobe`` and
``read_word`` load the port values instead of holding. Each is read only
after the handshake that loads it (``aw_fire``, ``w_fire`` or the read
address handshake), and the state machine and the held flags are reset, so
the values are dead. The configuration, ``access_addr``, ``mem_data``,
``rdata`` and ``rresp`` have reset values.

Stays ungated, 38 flip-flops:

- the transaction state, the ready and valid registers and the held flags
  (10), which are the handshake outputs and their control;
- the copies of the four event toggles and of the ``clk`` domain's reset
  (5), which load at every edge;
- ``irq_status`` and ``irq_level`` (5), recomputed at every edge;
- groups under 8 flip-flops with enables of their own, which keep their
  multiplexer: ``cfg_ref_chain`` (3), ``access_sel`` (5, written by byte 1
  while ``access_addr`` is byte 0), ``bresp`` (2), ``irq_enable`` (4) and the
  command toggles, ``access_write`` and ``mem_error`` (4).

Register bridge on clk
~~~~~~~~~~~~~~~~~~~~~~

``regs_bridge`` gets a ``scan_en`` input and uses its ``clk`` as the gates'
root. The reset term is the ``clk`` domain's ``!rst_sync_n``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers
     - Flip-flops
     - Enable
     - Gates
   * - ``request``
     - ``mem_wdata[63:0]``, ``mem_wdata[127:64]``, and ``mem_we``,
       ``mem_sel``, ``mem_addr`` together
     - 142
     - ``access_start``
     - 3 (64, 64 and 14)
   * - ``read_word``
     - ``access_rdata[63:0]``, ``access_rdata[127:64]``
     - 128
     - ``read_back``
     - 2 (64 and 64)

Both enables are registers, so the enable paths are one OR gate deep.

During a ``clk`` reset the request loads ``access_wdata`` and the read word
loads the memories' zero words. ``mem_req`` and ``read_back`` are reset, and
``bank`` and ``coef`` take the request only with ``mem_req``. ``regs`` copies
``access_rdata`` only on an ``access_done`` event, which is not raised while
either domain is in reset and cannot arise on release, because the toggle and
its copy are equal by then. An indirect access cut by ``rst_n`` still ends
with SLVERR without reading the word, so neither bank has to survive the
reset.

Stays ungated, 75 flip-flops:

- ``status``, ``perf_group`` and ``perf_solve`` (64), copied at every edge;
- the toggle copies, ``start``, ``access_start``, ``mem_req`` and
  ``read_back`` (6), single-cycle pulses and request control;
- ``orphan`` and the four event toggles (5), each under 8 flip-flops with an
  enable of its own.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``aclk`` 2.5 ns
   * - ``shift``
     - 1
     - timed input
     - ``clk`` 10 ns from the tester, which also clocks the ``aclk`` domain

In ``shift`` only ``test_mode`` is held by case analysis; ``scan_en`` is a
timed input with the 4.0 ns budget, so clock-gate and capture paths are timed
as well (review R6). Every flip-flop except the synchronizer stages is a scan
flip-flop. There are 16 chains: 15 balanced chains in the ``clk`` domain and
one shorter chain for the ``aclk`` domain, because no chain mixes the two
clocks (review m7). ``scan_out`` is gated by ``test_mode``. The clock gates
take ``scan_en`` on their test enable. Every clock-gate enable holds the
synchronous reset term, so the tester keeps ``rst_n`` and ``aresetn`` high
through shift and capture; with a reset low, every gate would be open in
capture and the flip-flops would capture their reset values (review G8).

The chains are stitched by location after the first global placement and put
in their final order once the clock tree is built. Each chain keeps its
flip-flops, ports and output gate, but within it the flip-flops of one tree
leaf follow each other, and the leaves run from the latest clock to the
earliest. A shift link then launches and captures on the same leaf, or
launches on a later leaf than it captures on, so few links need a hold buffer
(run hold-1).

Scan clocking
-------------

In scan test the ``aclk`` domain runs on ``clk``. A multiplexer in
``clkrst`` (``u_aclk_mux``, wrapper ``clock_mux``) passes ``aclk`` while
``test_mode`` is 0 and ``clk`` while it is 1. It is the kit's ``AO22x2`` in
LVT, with an ``INVx1`` making the inverted select. ``test_mode`` is static
through a scan session, so the multiplexer never switches while a clock
passes. The tester drives ``clk`` alone. ``aclk`` reaches no register in
``shift`` and may be held or left running.

Why the domains share a clock in test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.0 the tester drove both clocks, and the SoC could deliver
them up to 50 ps apart. Every path between the domains carried those 50 ps
on top of the 8 ps of hold uncertainty, and the two trees share no cell, so
the 5% early and late derates apply to the whole latency of both. Hold
repair then put 1,663 buffers on rcal's crossings (route-9) and 1,591 on
rcal2's (rcal2-route-3), and ``make hold-classes`` finds every one of them
bound by ``shift`` at FF. Before hold repair (checkpoint ``9_scan_order``,
placement's wire estimate), the crossing ends under the repair's 10 ps
target were:

.. list-table::
   :header-rows: 1

   * - Ends under 10 ps at FF
     - rcal
     - rcal2
   * - ``shift``, ``clk`` to ``aclk``
     - 147, worst -47.6 ps
     - 141, worst -52.8 ps
   * - ``shift``, ``aclk`` to ``clk``
     - 212, worst -73.4 ps
     - 194, worst -65.7 ps
   * - ``func``, both directions
     - 310
     - 318

The 20 worst ends are the same paths in both modes, all from the register
file's ``aclk`` registers into the bridge's ``clk`` registers, mostly a
register straight into a register. Their hold requirement at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Part
     - rcal
     - rcal2
   * - hold uncertainty with the port difference, ``func`` / ``shift``
     - 28 / 58
     - 28 / 58
   * - latency of the capturing ``clk`` register less the launching ``aclk``
       register, without derates
     - about 17
     - about 16
   * - derates on the two latencies (about 296 and 345 ps as timed on rcal)
     - 31.9 to 32.2
     - 30.7 to 31.3
   * - library hold time
     - 0.5 to 5.4
     - 0.1 to 5.0
   * - data delay, clock to output and wire
     - 39.6 to 48.1
     - 45.4 to 52.8
   * - slack, ``func`` / ``shift``
     - -43.4 to -34.0 / -73.4 to -64.0
     - -35.7 to -26.7 / -65.7 to -56.7

``shift`` binds, through its 30 ps of extra uncertainty. Behind it, the
derates on the unshared latency and the skew between the crossing registers
cost about 49 ps, more than the data delay covers, so ``func`` misses as
well. The skew comes from the alignment of ``aclk``'s tree, which matched the
means of all registers of the two domains, while the bridge's registers sit on
leaves later than ``clk``'s mean. The timer applies no common-path credit,
since the two clocks start at separate ports.

We take two fixes: the multiplexer, which takes the 30 ps of ``shift``
away, and a balance of the crossings in the alignment of ``aclk``'s tree,
which takes up the skew. The fixes we weighed, with their figures on route-9
at FF:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Fix
     - Crossing hold in ``shift``
     - SoC
     - Clock power, skew
     - Scan
   * - ``clk`` drives the ``aclk`` domain in test through a multiplexer
       (chosen)
     - the 50 ps of port difference are gone and the uncertainty is the
       8 ps of ``clk``, 20 ps less than in ``func``, which then binds the
       crossings
     - drives one scan clock; ``aclk`` need not toggle or be aligned in
       test, but the SoC's side of the AXI4-Lite port and ``irq`` must run on
       that clock in capture, or be held and masked
     - two cells; in ``func`` the ``clk`` edge reaches the multiplexer's
       unused input (0.52 fF and a few um of wire); skew in ``func``
       unchanged
     - every chain shifts on ``clk``; chains keep their domains
   * - the crossing flip-flops of ``regs`` and ``regs_bridge`` on short
       branches near the east-edge ports
     - the derated latency falls with the branch, but the 58 ps of
       uncertainty stay
     - none
     - a second tree level near the ports; the 323 ``aclk`` flip-flops and
       the bridge's ``clk`` flip-flops would then be clocked early against
       the rest of their domains, which moves the hold problem to their
       paths into ``clk`` logic and the memories' access paths
     - none
   * - ``aclk``'s tree aligned to balance the crossings' hold rather than
       on the means (taken with the multiplexer)
     - the two directions end equally tight; on route-9 the ``aclk`` to
       ``clk`` direction was 26 ps the tighter in ``shift``, so about 13 ps
       comes off its worst ends and goes onto the other direction's
     - none
     - one or two more alignment buffers (about 1.4 uW each at TT);
       ``aclk``'s mean arrival may move up to 15 ps after ``clk``'s at SS,
       half the tree's 30 ps skew bound, and the AXI4-Lite budgets follow
       ``aclk``'s mean
     - none
   * - a tighter port difference in ``shift`` (20 ps as in ``func``)
     - 30 ps less on every crossing, like the chosen fix less 20 ps
     - the SoC's test clocking must balance two tester clocks to 20 ps at
       each of three engines, which the integration notes cannot justify
     - none
     - none

The multiplexer stands beside the ``clk`` pin on the east edge (y 38.4 um),
so that ``clk``'s port net gains little more than its 0.5 fF pin, and the
``aclk`` port's net, which now drives nothing else, carries the 14 um from
the ``aclk`` pin (y 24.5 um). Its ``clk`` input is taken off
``clk``'s port net while the trees are built, so that the tree builder does
not treat it as a register of the ``clk`` tree, and goes back onto the port
net behind them, ahead of the delay buffers that give the memories their lead
(section "Memory clock pins"). The buffers that align ``aclk``'s mean arrival
at its registers with ``clk``'s stand behind the multiplexer and serve both
modes. In ``shift`` the ``aclk`` domain then sees ``clk`` through the same
cells as it sees ``aclk`` in ``func``, except for the multiplexer's other arc
and the two port wires. The ``B1`` arc is within 1.5 ps of the ``A1`` arc at
FF for input slews of 10 to 60 ps, so the offset between the domains in
``shift`` is the offset that the alignment leaves in ``func``, within about
2 ps and the wire from the ``aclk`` pin. The only shared part of the two
domains' clock paths in ``shift`` is the port's net, so the derates on the
latency stay.

After aligning the means, the clock tree stage times the crossings at FF in
``func`` and reads each direction's mean slack over its 50 worst ends. While
``aclk`` to ``clk`` is the tighter direction, ``aclk``'s tree takes another
alignment buffer (``BUFx4f``, about 11 ps at FF and 20 ps at SS), and the
last buffer stays only if it leaves the two directions closer than before,
keeps ``aclk``'s mean at SS within 15 ps after ``clk``'s (half the tree's
30 ps skew bound) and leaves every crossing from ``aclk`` into ``clk`` with
positive setup slack at SS. The stage's log gives the balance, the offset
and that setup slack after each buffer. The balance of the two means is a
stand-in for the repair's count, which depends on how many ends miss in
each direction and by how much, so the layouts measure the count.

On the closing layouts ``func`` binds every crossing buffer, as expected:

.. list-table::
   :header-rows: 1

   * - Crossings
     - rcal, route-9 / route-11
     - rcal2, rcal2-route-3 / rcal2-route-4
   * - ends under 10 ps before repair
     - 359 in ``shift`` / 326 in ``func``
     - 335 in ``shift`` / 310 in ``func``
   * - worst before repair, ``aclk`` to ``clk`` / ``clk`` to ``aclk``
     - -73.4 / -47.6 ps / -33.5 / -23.1 ps
     - -65.7 / -52.8 ps / -38.3 / -20.5 ps
   * - balance buffers kept
     - none / 1
     - none / none (the one tried put ``aclk`` 18.9 ps late at SS)
   * - crossing hold buffers (goal 500)
     - 1,663 / 785
     - 1,591 / 850

The crossing buffers halved, but the goal of 500 was missed on both blocks:
each end still carries ``func``'s 28 ps of uncertainty and about 32 ps of
derates on the two unshared trees, against a register's 40 to 50 ps of
clock-to-output and wire. What would take that next is a shorter
unshared latency, which two trees from separate ports cannot share, or a
smaller port difference from the SoC. The hold exceptions of section
"Crossing hold exceptions" later took the indirect access words, 642 of
route-11's 785 buffers, out of the functional check, and the layouts
route-12 and rcal2-route-5 kept 120 and 87. ``func`` then binds the crossings with 28 ps of
uncertainty, and we expect the crossing buffers to fall to a few hundred on
each block, which the first layouts measure against the goal of 500.

In ``func`` ``test_mode`` is 0 by case analysis, which disables the
multiplexer's ``clk`` arc; in ``shift`` it is 1, which disables the ``aclk``
arc. ``constraints/shift.sdc`` creates ``clk`` alone, and the AXI4-Lite ports
take their 4.0 ns shift budget from ``clk``'s mean arrival. The
multiplexer's pins are on the clock network, and ``make clock-slew`` reads
them in both modes with every other pin of the trees. The scan stitch finds a
flip-flop's domain by following its clock back through the multiplexer's
``aclk`` input, so chain 15 stays the ``aclk`` domain's and each chain lies
in one tree, whose leaves the chain order follows. ``aresetn``'s
synchronizer runs on the selected clock, so in test it runs on ``clk``, and
the tester keeps ``aresetn`` high as before.

In test the AXI4-Lite ports and ``irq`` belong to ``clk``: the shift
constraints time them against ``clk``'s mean arrival with the 4.0 ns budget.
The SoC must clock its side of them from the same tester clock during
capture, or hold the inputs steady and leave the outputs unobserved. If its
interconnect kept running on its own ``aclk``, every capture through those
ports would be a crossing with unbounded skew at the SoC. ``test_mode`` may
change only while both clocks are stopped or both resets are asserted:
switched while the clocks run, the multiplexer can pass a short pulse to the
``aclk`` domain (a 250 ps pulse in a model with ``test_mode`` rising while
``clk`` is high), and the block must be reset after test.

With ``test_mode`` at 0 the RTL in ``rtl/`` is that of release 2.0, and ``make
equivalence-release`` proves the synthesized netlist equal to that RTL with
``test_mode`` and ``scan_en`` held at 0 (with ``test_mode`` at 1 it reports
the netlist different, as it must). Release 2.2's ECO changes the register
file on top of it (section "Release 2.2 ECO"), and its netlist is proved
against the patched RTL. The unit test ``clkrst_tb`` checks the
selected clock against ``aclk`` and ``clk`` shortly after every ``clk`` edge
in both modes, and fails on an RTL case with the multiplexer's inputs
swapped. The scan shift simulation of each final netlist holds ``aclk`` low
and shifts every chain, chain 15 included, on ``clk``.

Floorplan
=========

The block fills a slot between the PHY and the steering block, four times as
long as it is tall. The twenty memories stand in one row along the north edge,
0.96 um below it, so that the measurement banks lie above the strip where the
lanes' operand slices and ingest's word assemblers sit. The rows in those
0.96 um hold only the memories' clock buffers (section "Memory clock pins").

Memory row
----------

Each memory (16.72 x 84.0 um) has all its signal pins on one long face, and
its read-data pins are the lower half of that face in the kit's view. We pair
the memories face to face across a 9 um channel, kept free of cells for the
pin connections, and let the pinless backs of neighbouring pairs abut. The
west member of a pair is mirrored (MY) and the east member is not (R0), so
both put their read data at the south end, next to the strip. From west to
east the pairs are: chains 0 to 3 (banks 0 to 7), coefficient set A, set B,
chains 4 to 7 (banks 8 to 15).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - pair width
     - 42.44 um
     - 2 x 16.72 + 9
   * - row length
     - 424.4 um
     - 10 pairs
   * - halo
     - 4.5 um on the pin face, 2 um on the south face, none elsewhere
     - the channel is the pin-face halo
   * - memories with halos
     - 36,500 um2
     - 20 x (16.72 + 4.5) x (84 + 2)
   * - north strip above the row
     - 0.96 um, 20 M4 tracks, with three whole rows
     - section "Memory clock pins"
   * - strip below the row
     - 25.36 um
     - 112.32 - 0.96 - 86, on the frozen outline

Memory clock pins
-----------------

Each memory's clock pin is the last pin at the north end of its pin face,
0.41 um below the memory's top edge, and it loads its net with 25 fF. Up to
release 1.3.1 and rcal2-route-2 the memories stood flush with the north
edge, so the nearest row was the strip's, about 86 um south of the pin. A
``BUFx16f`` at the channel mouth drove a wire up the channel on M7 at the
rule's 160 nm. Sign-off's extraction reads every M7 wire at its default
width of 32 nm, so each such leaf came to 1,212 to 1,398 ohm, and the pins
read 71.4 to 79.9 ps of slew at SS on rcal2-route-2 and 72.4 to 82.5 ps on
release 1.3.1's layouts (run slew-2), over the 60 ps of section "Clock
slew". The router's extraction takes the drawn width and had read 52.0 ps.

Slews are read as the timer reports them, in each cell's own thresholds:
10 to 90% for the standard cells and 20 to 80% for the memory, whose figure
is therefore about 0.75 of the same edge read at 10 to 90%. The 71 to 80 ps
at the pins are about 95 to 107 ps at 10 to 90%. The wire sets that slew,
not its driver. At the far end of an RC line the edge takes about 2.2 R
(C_wire / 2 + C_load) at 10 to 90%, which is 2.2 x 1,250 ohm x (7 + 25) fF,
about 88 ps, with an ideal driver. Meeting 60 ps with margin therefore needs
a far smaller load at the end of the long wire, a far lower resistance, or a
short wire. The figures below are at SS and 10 to 90%.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Option
     - Slew at SS, estimated
     - Cost
   * - a buffer at the pin end of each channel, on a short row with its
       rails in the channel's top
     - 30 to 33 ps at the buffer's input (0.8 to 1.2 fF at the end of the
       wire), 33 to 39 ps at a ``BUFx12f``'s output
     - rows, taps and rail vias in the channel's top 2 um, where the
       address, enable and clock pins of both memories are reached on M4
       and M5; the channel stays one width, but its last tracks carry
       supply vias and cells, and the rails need their own connection to
       an M5 strap inside the channel
   * - the memory row 0.96 um below the north edge, with rows above it,
       and a buffer there for each memory (chosen)
     - as above; the wire from the mouth ends on the buffer's input, and
       the buffer drives about 2 um to the pin
     - the strip below the row loses four whole rows (25.36 um on rcal
       instead of 26.32, 31.84 on rcal2 instead of 32.80), 4.1% and 3.3%
       of its rows, and the two rows kept above the row (229 um2) hold
       only these buffers; the read-data pins come 0.96 um closer to the
       slices, which stages 3 and 4 of the gather gain, and the channels
       are unchanged; the memory path gains a cell, so the memories' lead
       at FF is restored with delay buffers at the register tree's root,
       and the lead at SS grows (see below)
   * - a wire of lower resistance up the channel
     - 57 to 69 ps at the pin with two or three default-width M7 wires in
       parallel, depending on the driver's threshold voltage, and 63 to
       65 ps at the mouth buffer's own output with three
     - the router draws one wire of the rule's width, which the extraction
       reads at its default width, so parallel wires would have to be
       drawn by script and kept through every routing stage; the driver
       then limits the slew as well, and the option does not meet 60 ps
       with margin
   * - another pin face or orientation
     - about 35 ps, the clock pin at the mouth
     - every signal pin is on the one face, so only a mirror about the
       x-axis brings the clock pin south, and it takes the read-data pins
       84 um north; the 2,048 read wires of the gather then run up the
       channels, which have no room for them, and stage 4 loses about 100
       ps at SS on each

The memory row therefore stands 0.96 um below the north edge. That is 20 M4
tracks, so the memories' pins stay on the track grid, and it leaves three
whole rows above the row, of which the flow keeps the lower two: the top
row's rail vias to the M5 straps stood 48 nm from a north pin on M5 and
broke the spacing rule on a trial layout. The rows of the north strip form
a placement fence that holds only the memory clock buffers, the north
inputs' port buffers and the row's taps, so that no logic or repair buffer
lands 86 um away from the strip's spare cells. A north input's buffer stands
beside its pin there (release 2.1): below the row, ``cal_ready``'s buffer
stood 100 um from its pin on rcal2-route-3, and the timing model lumped the
18 fF of wire between them into the pin, where the SoC's driver saw it
without its resistance (3.96 ps optimistic for hold at FF, against a bound
of 4 ps). The clock tree stage puts one LVT ``BUFx12f`` per
memory in the lowest row, two beside each channel, each on the first free
sites next to its memory's pin face and driving only that memory's clock
pin. The mouth buffer drives the wide wire up the channel to that buffer's
input, and the ``BUFx12f`` drives the pin over about 2 um. The memory clock
nets are thus two per memory: ``memory_clock_NAME`` from the mouth, with the
wide rule and the flow's model of sign-off's reading, and
``memory_clock_pin_NAME`` from the strip buffer ``memory_clock_top_NAME``
to the pin (a net and a cell of one name stop the gate-level simulation's
reader). The binding figure is the strip
buffers' output slew, at 10 to 90%, since the pin reads the same edge at 20
to 80%. A ``BUFx8`` there read 47.5 ps at SS on trial layout D (LVT; an RVT
one gives about 55 ps), and the ``BUFx12f`` about 33 ps. These buffers are
part of the clock tree, which a metal-only change keeps as it is, so the
spare check leaves them out of its reach (section "Reach and count").

The memory tree starts on the clock port's net ahead of the delay buffers
of the register tree (section "Memory hold"), so those buffers delay only
the registers. The tree that the builder makes for the memories changes
with their new leaves: on rcal2's trial layout D it led the registers by
41.1 ps at FF before the lead was set, where rcal2-route-2's led by 72.6.
The second buffer accounts for 3 to 8 ps of that, and the rest is the
builder's other tree. The lead stage then put back the 70 ps with three
``BUFx4f`` delay buffers, to 67.9 ps at FF, inside its window of 6 ps, and
the lead at SS grew from 143.4 ps on rcal2-route-2 to 147.3. A delay buffer
is a step of 9 to 17 ps at FF, wider than the window, so the stage can end
anywhere in the window or, where one step crosses it, add a pad buffer on
the memory side. The read data pays for the larger lead at SS: the memory
read paths into the slices, whose slot registers sit on late gated leaves,
are the block's tightest hold ends there, and the ECO stage buffers those
that the lead puts under its target (6 on layout D, 13 on rcal2-route-2).
Sign-off read hold at SS +8.2 ps on layout D. The memory inputs keep their
hold margin, because the lead at FF is unchanged.

The rows lost below the memories also raise the share of the remaining
rows that the cells fill. The starting utilization of the specification's
limit counts the area that the memories and their halos leave, and the
north strip is no halo, so it stays where the layouts put it (47.95% on
rcal's route-7 and 51.87% on rcal2-route-1, with the spares). Counted on the rows that logic can use, it is about 1.6
points higher on rcal (49.5%) and 1.2 points on rcal2 (53.0%).

On layout D (with ``BUFx8`` strip buffers), with the flow's final
extraction, which reads wires as sign-off's does, the 20 memory clock pins
read at most 35.9 ps at SS (20 to 80%) and the strip buffers' outputs at
most 47.5 ps, where rcal2-route-2's pins read 71.4 to 79.9 ps. Layout D met
setup by 14.7 ps at SS in sign-off and hold by 9.1 ps at FF in ``func``,
with no routing violation. Hold in ``shift`` at FF read +1.3 ps at a scan
enable end in sign-off, where the flow read 12.8 ps, because the flow and
sign-off took different reference registers for the port budgets (section
"Hold margin after routing").

On the closing layouts of release 2.0, with ``BUFx12f`` strip buffers, the
buffers' outputs read at most 33.7 ps at SS and their inputs at most 37.1 ps
(rcal2-route-3; 36.7 ps on rcal's route-9), the memory clock pins at most
25.7 ps in the memory's thresholds, and the worst pin of either clock
network 46.0 ps (rcal2) and 45.8 ps (rcal), all at SS on the flow's final
extraction. The memories led the registers by 72.4 ps at FF and 134.6 ps at
SS on rcal2 (one delay buffer) and by 62.5 and 113.2 ps on rcal (five).

Outline
-------

The standard cells fill 52% of the area that the memories and their halos
leave, and the outline is four times as long as it is tall::

    W x H = A_cells / 0.52 + 36,500 um2,   W = 4 H

A_cells is the area of the netlist that enters placement, that is the
synthesized cells with every flip-flop swapped for its scan flip-flop. With
the plan's estimate of 9,000 um2 of cells this gives 464 x 116 um. The frozen
one-lane RTL has 7,737.6 um2 of cells entering placement, which gives
457.488 x 112.320 um, a die area of 51,385 um2. The outline was fixed there at
RTL freeze, and the specification's limits hold the die area to it as a goal.

The outline is the SoC's slot for the block and stays when the cells shrink.
Release 1.1's clock gates took the cells entering placement to 6,999.2 um2,
47.0% of the area left (run route-5), so ``make utilization`` now holds the
frozen outline and a utilization of at most 52% rather than 52% itself. The
spare rows go to the placer's spreading, which eases routing at the
channel mouths.
The flow takes the frozen outline and checks that the 424.4 um row fits with
room for the east column. The check must hold for LANES from 1 to 3, whose
outlines are about 437 to 488 um long.

Unit placement
--------------

The flow places the memories, keeps the channels free and puts the pins on
their edges. The units are left to global placement, which arranges them by
their connections, and ``make unit-picture`` draws a placement with each unit
in a colour of its own. On the signed-off layout (run route-2) they settle as
below, with x counted from the west edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - strip, west end (0 to 50 um)
     - apply
   * - strip, west half (50 to 135 um)
     - operand slices 0 to 3
   * - strip, centre (140 to 270 um), below the coefficient sets and west of
       them
     - ingest control, gather, coef, ``regs``, ``regs_bridge``, the clock
       gates and the timed stages of the reset synchronizers
   * - strip, east half (270 to 370 um)
     - operand slices 4 to 7
   * - along most of the strip
     - ingest's word assemblers and the bank's logic
   * - east column, full height, and the strip east of about 385 um
     - lane core, most of the smoother
   * - east end
     - the first stages of the reset synchronizers, near the reset pins

The lane core sits in the east column. The column is as wide as the outline
less the memory row (457.488 - 424.4 = 33.1 um) and runs the full 112.32 um
height, so it holds 3,716 um2 of rows, a quarter of the 14,886 um2 that the
block has (the strip is 424.4 x 26.32 um). The core is the largest unit, about
2,100 um2 with its logic, and in the column it forms a compact block whose own
wiring stays inside it. Its operand and write buses run west along the strip
to the slices and cross the M5 straps of the grid on the way.

We tried the core at the centre below the coefficient sets, beside ingest
control, the smoother and apply, where the first version of this table put it
(run place-3). Held there by a placement region, it kept every other cell out
of its box, repair buffers included, and setup failed by 320 ps at placement.
Guided there and then released, it spread along 194 um of the strip, so its
own wiring crossed the straps as well. The smoother, gather and ``regs`` took
the column instead and had to reach the memory row from its east end. Global
routing then needed 63% more of the routing resources and ended 198 tracks
over capacity, where the east column leaves none. The flow therefore placed
the core by its connections alone up to release 1.0.

In release 1.1 the core, left alone, once spread along the strip while the
smoother and apply took the column, and global routing ended 130 tracks over
capacity with 37% of its resources used (run route-5). Since then global
placement holds the core in the east column and the strip east of 385 um,
where it settled in route-2, and releases it before repair and
legalisation. The core is found as its registers and the logic that feeds
only them, because synthesis keeps the lane's border but not the core's
(13,951 cells in route-5). With the guide global routing used 26.5% of its
resources and ended with no overflow. In route-5 the other units keep the
order of the table above, except that the smoother sits in the strip just
west of the core, from about 320 to 385 um, with slices 4 to 7 west of it. The block has one lane, and no
placement of a second lane's core has been tried.

Pins
----

Measurement and estimate ports sit on the south edge near the centre. The
calibrated output leaves on the north edge above the coefficient sets, on M5
and M7, which cross the memory row. AXI4-Lite, ``irq``, clocks, resets and
scan are on the east edge. The west edge has no pins. Signals route on M1 to
M7; M8 and M9 carry power only.

The SoC instantiates the block three times with one pinout, so a new release
keeps the pins of the one before. Every signal pin stands where release 1.2
has it, on the same layer, with the same shape and at the same place, which
also keeps the order along each edge. These are release 1.1's pins, which
release 1.2's ECO kept. The table ``flow/pins_release_1_2.txt`` holds them,
one row per port with its direction, layer, shape around the origin, origin
and orientation. ``scripts/pin_table.py`` wrote it from release 1.2's final
layout (run eco-1, release commit f2412a0), and its header says so. The
pin stage draws each port from its row as a fixed shape and stops if the
table and the design do not name the same ports. The supply pins are not in
the table, because the power grid makes them.

The floorplan check in CI compares every signal pin of the placed layout
with the table, by layer, shape and place, and names the first pins that
differ. It also holds each pin to its edge and layers as above. For example,
``meas_data[0]`` is on M5 at (196.092, 0.042) um. A layout with that pin
0.144 um to the east, or with ``meas_data[0]`` and ``meas_data[1]`` swapped,
fails the check, and ``make pin-table-test`` runs such cases.

Power grid
----------

The grid has followpin rails on the cell rows, straps on M5 that also pick up
the memories' M4 supply pins, and a mesh on M8 and M9 whose M9 straps are the
block's supply pins. Static IR drop must stay within 3% per rail, with every
memory taken as active at 2 mW.

Memory hold
-----------

Each memory input has 50 ps of hold time in the kit's view, against about
35 ps of clock-to-output from a scan flip-flop at the fast corner, and the
delay cells are withdrawn. Buffering all 2,760 memory inputs would cost up to
14,000 instances, so the memories are clocked early instead: their clock pins
hang on a tree of their own, which starts on the clock port's net ahead of
the register tree's root and arrives about 70 ps before the flip-flops on
average at the fast corner. Release 1.1 asked for 60 ps; on
release 1.3's first full layout (run route-6, layout B) that left bank 9's address inputs at +2.0 ps
of hold in sign-off, because their registers sit on a leaf about 10 ps
earlier than the mean, so the lead became 70 ps (within 6 ps). The read data has about 200 ps of hold margin at FF, which pays for
that skew.

The lead at SS comes out about twice the lead at FF, because the register
tree's cells slow down more than the memory tree's long wires, and there it
binds the read paths' hold (see the end of this section). How much more
depends on the register tree: on rcal's route-12 placement a lead of 67.5 ps
at FF gave 150.5 ps at SS and 389 hold buffers on the read paths at SS,
where 58.9 ps at FF gave 132.2 ps, one such buffer and no hold buffer on the
memory inputs at FF. The lead is therefore a setting of each block, 62 ps on
rcal and 70 ps on rcal2, whose tree gave 130.5 ps at SS for 65.3 ps at FF
(rcal2-route-5).

No repair stage buffers the memory inputs. Global routing used to (827
buffers in run route-3): its wire estimate takes every wire at its layer's
default width, and the global routes run the memory clock leaves up the
channels on M3, where the detailed router draws them on M7 at the rule's
160 nm. A leaf of about 87 um then read over 3,000 ohm instead of about 350,
the memory clocks lost their lead (0.7 ps at the fast corner), and the setup
repair there, which also mends large hold misses, buffered the memory
inputs. The global routing stage then gave each leaf its own parasitics after
every estimate, M7's resistance at 160 nm, and the memory inputs got no hold
buffer at any stage (run memhold-1).

The flow now times the memory clock leaves as sign-off's extraction reads
them. Each leaf, from the buffer at the channel mouth up the channel, is
drawn on M5 or M7 at the rule's width, but the extractor takes the layer at
its default width (32 nm on M7), which gives about 1,210 to 1,250 ohm for a
leaf of about 87 um instead of about 335. Since the leaf ends on a buffer in
the north strip rather than on the memory's clock pin (section "Memory clock
pins"), that resistance no longer sets the pin's slew, but it still sets the
leaf's delay. After every wire estimate, the
post-CTS and global routing stages therefore give each leaf M7's resistance
at the default width over its pin-to-pin length, the via stacks down to both
pins with the kit's cut resistances, and M7's capacitance per length. On
rcal2 every leaf then reads within 3% of sign-off's resistance, and the
memory clocks arrive about 12 ps later than the drawn width gives. Read at
the drawn width, the memory clocks looked early at SS, and hold repair put
241 buffers on rcal2's memory read paths (72 on route-7) that sign-off did
not need. With sign-off's reading the post-CTS repair puts none there, and
the ECO stage buffers only the read paths that sign-off's parasitics put
under its target, 13 on rcal2 (run hold-3). The read data's hold margin of
about 200 ps holds at FF. At SS the memories' lead grows with the tree's
delay while the memory's clock-to-output does not, so the memory read paths
are the block's tightest hold ends there, +9.4 ps at sign-off on rcal2.

Port budgets
============

A budget is the external delay, counted from the mean clock arrival at the
block's registers. What remains inside the block for the first or last
register stage:

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Budget
     - Left inside, less setup uncertainty
   * - measurement and estimate inputs
     - 1,250 ps
     - 500 ps
     - 710 ps
   * - calibrated output
     - 1,250 ps
     - 550 ps
     - 660 ps
   * - AXI4-Lite and ``irq``
     - 2,500 ps
     - 1,250 ps
     - 1,175 ps
   * - every port in ``shift``
     - 10,000 ps
     - 4,000 ps
     - 5,960 ps

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 10 fF.

Hold margin after routing
=========================

Hold is checked with 8 ps of uncertainty, and on top of that we keep 8 ps of
hold slack at sign-off on every end, at FF and in both modes. Six of those
are for the SoC top, where flat timing has read hold inside ASAP7 blocks of
this size 4 to 6 ps worse than the block alone. The other two let a
metal-only ECO after release reroute nets beside a tight end without a hold
repair of its own.

Up to release 1.3 the ECO stage repaired hold against the router's own
timer and extraction, which read hold at FF up to 10.5 ps better than
sign-off on route-2's worst ends, so it aimed at 17 ps (run
correlation-1). The router's extraction leaves the cut resistances out and
reads wide wires at their drawn width, and the flow picked the port
registers once, at SS, before extraction.

The ECO stage now times the routed layout as sign-off does. OpenROAD's
extractor runs with the kit's RC rules and cut resistances on the stage's
DEF, before the repair and again after each routing, and the stage reads its
SPEF. On rcal2's first layout the router's extraction read hold at FF up to
9.7 ps better than sign-off, and the memory read paths at SS 4 to 15 ps
worse. With sign-off's extraction the flow read the worst 300 hold ends of
every view within 0.1 ps of sign-off.

Each scene has its own hold target. It is the 8 ps, plus the most by which
the flow read hold better than sign-off on the worst ends of that view in
``make timing-correlation``, rounded up to a whole ps. On rcal2 that is 9 ps
at SS, at FF and in ``shift`` at FF (run hold-3).

Ends that start at an input port differ by more. A port's budget counts from
the register whose clock arrives nearest the mean, and the flow, which times
every corner in one session, takes the register nearest the mean at all of
them, while sign-off takes the one nearest at each corner alone. On rcal2's
trial layout D the two were 11.5 ps apart at FF in ``shift``: the scan
enable's ends at the ``aclk`` flip-flops read 12.8 ps in the flow and +1.3 ps
in sign-off, and the functional port ends at FF differed by up to 2.5 ps.
Port ends therefore have an offset on top of their scene's target, 12 ps in
``shift`` at FF and 3 ps in ``func`` at FF, and after the repair the ECO
stage puts a buffer in front of each port end pin under that, at most four
on one pin. The offsets come from that one comparison, and a new layout can
pick other registers, so the correlation is run again on each closing
layout. The repair takes one
margin for every scene, so it aims at the largest target. Routing can slow
an end that the repair left alone, so after each round the stage extracts
and times again, and an end under its target gets another round of repair
and routing. After three rounds the stage fails. On rcal2 one round of 280
buffers left every end at 9 ps or more, and sign-off read +9.2 ps at FF,
where the 17 ps target on the router's extraction had put in 898. A change
to the extraction or to the port references needs a new comparison and new
targets.

Cell list and threshold voltages
================================

Yield learning has withdrawn part of the kit's cells. A script derives the
approved list from the installed Liberty and LEF files at build time. It
removes every cell with a drive below 1x, the full-adder, half-adder and
majority cells, and every AOI or OAI with three or more inputs in one branch.
We read the last rule as also covering the AO and OA cells with such a branch,
because each is the same stack followed by an inverter. Tap, filler and decap
cells have no drive strength and stay on the list. Synthesis, repair, the
clock tree and hold insertion use only listed cells, and a report from the
routed database shows zero instances off the list and the share of each
threshold voltage. SLVT is at most 32% of the instances.

The report gives each class of cell its own row, so that the clock tree and
the repair and hold buffers are seen to be checked as well as the logic. An
instance is put in a class by its name, as synthesis or a flow stage gives
it, together with the kind of its master. Synthesis names are ``_123_``,
any name under a unit (``u_*`` or ``g_*``), or a register's own name with
the ``$_DFF_P_`` style suffix that synthesis gives it:

.. list-table::
   :header-rows: 1

   * - Class
     - Names
     - Vt share
   * - flip-flops and latches
     - synthesis names on sequential masters
     - counted
   * - logic
     - synthesis names on combinational masters, and ``scan_out_gate_*``
     - counted
   * - clock-tree buffers and clock gates
     - ``clkbuf_*``, ``memory_clock_*``, ``clock_delay*``, ``aclk_align*``,
       and the clock gates of synthesis
     - counted
   * - setup repair and port buffers
     - ``rebuffer*``, ``split*``, ``wire*``, ``max_length*``, ``max_cap*``,
       ``load_slew*``, ``remap*``, ``input*``, ``output*``, ``port_buffer_*``
     - counted
   * - hold buffers
     - ``hold*``
     - counted
   * - taps
     - ``TAP_TAPCELL_ROW_*`` and ``PHY_EDGE_ROW_*``
     - counted
   * - fill and decap
     - ``FILLER_*`` and ``DECAP_*``
     - not counted
   * - memories
     - synthesis names on ``fakeram_256x128``
     - not counted

The SLVT share is taken over the counted classes, that is every standard cell
except fill and decap, taps included. Fill and decap are still checked
against the list, but they have no function and the fill takes the flavour of
its neighbours, so they would only dilute the shares. An instance that no rule
places fails the check instead of being counted as logic, because a new
stage or a new repair move can name cells in a way that the rules have not
seen.

Size
====

The plan budgets about 17,000 instances for one lane and 15,600 for the rest,
plus about 8,000 for scan-shift hold, the clock tree, repair and taps. LANES is
set after the first synthesis and placement to the value (1, 2 or 3) whose
placed instance count is nearest 50,000. A lane came out larger than planned,
about 24,200 placed instances, mostly storage: the kit's flip-flops have only
an inverted output, so every stored bit carries an inverter. Two lanes placed
at 87,861 instances (run place-1) and one lane at 57,382 (run place-2), so
LANES is 1. One lane solves 256 groups in about 83,600 cycles (105 us at
800 MHz), within the specification's 344 lane cycles per group. The same
RTL with two lanes is the block rcal2, whose plan is section "Two-lane
block rcal2".

Spare cells
===========

Release 1.3 is laid out anew from synthesis in the frozen outline, with the
same function as release 1.2. Its base layers carry spare cells, so that the
next functional change can be made in the metal layers alone. Spares stand in
clusters spread over the strip and the east column. Each cluster holds one
or two of every kind that a late fix of this block is likely to need, tie
cells of its own, and a flip-flop on the clock tree. A fix cuts a spare's
inputs from their tie, routes its own nets to them and takes the output where
it is needed.

Kinds
-----

Release 1.2's change (run eco-1) took an OA21, an INV, an OAI22, an AND4, a
NOR2, an OR2 and a scan flip-flop, all in the strip's centre. Every cluster
holds that set, together with the common gates and the cells that make a
register with reset or a gated register. Every spare is the RVT flavour
(``_ASAP7_75t_R``) of a cell on the approved list. Release 1.1's list holds
every master below, and the own check of the final layout reads the list of
the build. The flow's settings hold the kinds and counts below, the reach
``spare_reach``, the site margin ``spare_margin``, the tie cells
``spare_tie`` and ``spare_tie_high`` and the tie cell's share
``spare_tie_pins``, and the spare stage and the own check read them there. A
spare's instance name is ``spare_c<NN>_<kind>_<i>``, with clusters numbered
from ``c00`` west to east and ``i`` counting from 0 within its cluster and
kind (for example ``spare_c07_nand2_0``, ``spare_c07_inv_1``,
``spare_c07_dff_clk_0``, ``spare_c07_tielo_0`` and ``spare_c07_tiehi_0``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Main use
   * - ``inv``
     - ``INVx1``
     - 2
     - an inversion, Q from a spare flip-flop's QN, the complement of an enable
   * - ``buf``
     - ``BUFx2``
     - 1
     - a repeater on a long fix net, or hold delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - two-input terms
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - two-input terms, a synchronous reset ahead of D
   * - ``ao22``
     - ``AO22x1``
     - 1
     - a 2:1 select, the hold multiplexer of a gated register
   * - ``oai22``, ``oa21``, ``ao21``
     - ``OAI22x1``, ``OA21x2``, ``AO21x1``
     - 1 each
     - compound terms as release 1.2 used them
   * - ``and4``
     - ``AND4x1``
     - 1
     - a wide qualifier, such as a next state with both resets
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - a parity, compare or count bit
   * - ``dff_clk``
     - ``SDFHx1`` on ``clk``
     - 1
     - a register
   * - ``tielo``
     - ``TIELOx1``
     - 2
     - ties every unused spare input low
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - holds an unused input of a used spare at 1, output open until then
   * - ``dff_clk``, ``and2`` (second)
     - as above
     - 1 each, where the cluster's reach is mostly lane or gather cells
     - a second register with reset in the units a late arithmetic or
       sequencing fix is most likely to touch
   * - ``dff_aclk``
     - ``SDFHx1`` on ``aclk``
     - 1, where an ``aclk`` flip-flop lies within reach
     - a register of the register file

The figures below are first-order estimates unless they name a layout. They
rest on the kit's Liberty at SS (RVT, 0.63 V, 100 C), the wire RC that the
flow uses (0.0323 kohm and 0.173 fF per um), and the placement of run
route-5. Figures from release 1.3's first layout (run route-6, layout A), made before the tie-high
was added, are given where the placement decides them. Release 1.3's layout
run gives the final count, distances and tie loads, and its figures replace
these.

Tie cells
---------

The kit's Liberty gives ``TIELOx1`` no ``max_capacitance``, and the library
sets no default, so the electrical checks put no bound on a tie net. We hold
a tie cell to half of the 46.08 fF that the kit allows every x1 output at
SS, that is 23 fF with its wire, and the own spare check measures it. A
cluster has 34 tied input pins with the base kinds (23.0 fF), 39 with the
lane and gather extras and 42 with the ``aclk`` flip-flop as well (28.1 fF).
No tie cell takes more than 21 pins. The 21 heaviest pins of the largest
cluster add up to 18.1 fF, which leaves about 5 fF, some 28 um, for the tie
net's wire. Every cluster therefore has two ``TIELOx1``. The first layout
shared its ties at 13 pins a cell, and its largest tie load was 10.6 fF.

A fix that uses only part of a spare must hold each input it leaves over at
its non-controlling value. For an OR-type input that is the tie-low it
already has. An AND-type input needs a 1, for example an ``AND4`` used as a
three-input AND, a ``NAND2`` used as an inverter, an ``OA21`` or ``AO21``
used as an OR2, or an ``OAI22`` used as a NOR2. Every cluster therefore
holds one ``TIEHIx1`` with its output open, so that the fix can move such an
input onto it in metal.

Reach and count
---------------

A fix that takes a spare makes a detour: from its driver to the cluster and
back to its loads, about 2D of extra wire where D is the largest Manhattan
distance from a cell to its cluster. At worst an x1 spare drives it. At SS an
x1 output slows by 6.6 to 7.2 ps per fF (``INVx1`` to ``AND4x1``, at 30 ps
input slew), that is 1.1 to 1.25 ps per um of wire. The wire's own Elmore
delay adds r c L\ :sup:`2`/2 and r L C\ :sub:`pin`, 3.5 ps at 30 um.

.. list-table::
   :header-rows: 1

   * - D
     - Detour at SS, x1 gates
     - Behind a spare flip-flop's QN
     - Clusters on route-5's placement
     - Spare cells with ties
   * - 6 um
     - 15 to 17 ps
     - 20 ps
     - about 390
     - about 6,900 (12%)
   * - 12 um
     - 30 to 33 ps
     - 36 ps
     - 104
     - about 1,880 (3.4%)
   * - 15 um
     - 38 to 41 ps
     - 45 ps
     - 61
     - about 1,110 (2.0%)
   * - 18 um
     - 46 to 49 ps
     - 53 ps
     - 43
     - about 780 (1.5%)

The cluster counts take the grid laid 1 um inside D. Each share is of every
standard-cell instance, spares included and taps, fill and decap left out.

Half of route-5's worst setup margin (+27.9 ps) would buy only about 11 um
of detour, a D under 6 um. Even 6 um takes about 390 clusters, which would
put the block over its goal of at most 55,000 placed instances. The block's
sign-off configuration has held that goal since release 1.1, against the
about 50,000 that the requirements plan. D is therefore set by a count of
about 1 to 2% of the instances, at 15 um. On route-5's placement a cell lies
7.8 um from its nearest cluster on average, and a detour of that size costs
about 20 ps. A metal-only fix at the full reach therefore needs about 45 ps
of setup slack at SS on its path, and a fix close to its cluster about
20 ps. A fix on a path with less slack than its detour needs new masks. The
detour also slows the output slew from about 25 to 95 ps, which the next
stage pays for and these figures leave out.

Every flip-flop and gate of the design must lie within 15 um (Manhattan,
from the cell's centre) of a spare of each base kind. Every flip-flop
clocked from ``aclk`` must lie within 15 um of a ``dff_aclk`` spare. The
distance is measured to each spare, not to its cluster's centre, and the
cells added after the spare stage (clock tree, repair, hold and port
buffers) are held to the rule as well. Taps, fill, macros and the spares
themselves are left out, and so are the memories' clock buffers and the
north inputs' port buffers in the strip above the memory row (section
"Memory clock pins"). Their fence admits no other cell, so no spare could
stand within reach of them, a metal-only change keeps the clock tree as it
is, and a port buffer holds no logic to change. Any other cell above the
row is held to the rule.

Release 1.3's first layout (run route-6, layout A) has 71 clusters, of which 33 get the lane and
gather extras and 15 the ``aclk`` flip-flop. A cluster holds 14 spares, two
``TIELOx1`` and one ``TIEHIx1``, 17 cells in all. With the flow's present
tie cells this makes 71 x 17 + 66 + 15 = 1,288 instances and about 145 um2
of cells, about 2.4% of the about 54,200 standard-cell instances with
spares. That is above the 1 to 2% we aimed at, for two reasons. Laying the
grid 2 um inside the reach (below) takes 10 clusters more than route-5's 61,
and the tie-high adds a cell to every cluster. On route-5's figures the
cells entering placement fill about 48% of the area left by the memories
and halos, in place of 47.0%, against the 52% allowed.

Release 1.3's layout (run route-7, with release 1.2's pins) has 71 clusters,
34 with the extras and 11 with the ``aclk`` flip-flop: 1,286 instances,
2.42% of its 53,153 placed, and 47.95% entering placement. Its farthest cell
lies 14.50 um from a spare of a kind.

Placement
---------

Cluster sites start as a staggered grid over the strip below the memory row
and over the east column. The stage reads both regions from the database
(the macros' boxes and the core). The grid is laid for a reach of 13 um,
2 um inside the rule (``spare_margin``), because detailed placement moves a
cluster's cells off their site as it legalizes them, in release 1.3's first
layouts by up to 2.02 um. Layouts with the grid 1 um and 1.5 um inside the
rule left the farthest cell 15.17 um and 14.99 um from its nearest spare. In
the first layout two lines of sites run along the strip, 4.4 um inside its
south edge and the memory row's halo, with a site every 8.6 um alternating
between them, and three lines run up the column. A site whose reach holds no
cell is dropped. Each site is then moved toward the centroid of the cells
within its reach, as far as every cell stays within 13 um of a site, so the
clusters follow the density of the logic. After legalization the farthest
cell of the first layout lay 14.28 um from its nearest spare of a kind.

A cluster whose reach holds mostly lane cells (operand slices and core) or
gather cells gets the second flip-flop and ``and2``. The ``aclk``
flip-flops are found by tracing clock pins back to the ``aclk`` port. In
route-5 they all lay in the strip's centre (x 150 to 252 um). In the first
layout 12 of the 15 ``dff_aclk`` clusters lie between x 146 and 283 um, two
at x 369 and 386 um, and one in the east column.

The spares are made in a stage of their own, after global placement and the
scan stitch and before detailed placement. At that point the logic's
positions are known, while the detailed placer still legalizes the spares
together with the design. A spare placed before global placement would be
pulled about by nothing, since it has no connections. After detailed
placement the spares are set ``FIRM``, so that the legalization of the clock
tree, repair and ECO stages moves none of them.

Connections
-----------

Every spare input other than a clock pin is tied low through one of its
cluster's ``TIELOx1``, on nets named ``spare_c<NN>_tielo_<i>_net``. Every
output is left open, the ``TIEHIx1``'s included. A spare flip-flop's D, SI
and SE are tied and its QN is open. Its CLK is connected to the root clock
net of its domain before the tree is built, so the tree builder puts it on a
leaf near it like any other sink: ``dff_clk`` on the ungated ``clk`` tree
and ``dff_aclk`` on ``aclk``'s.

An unused spare flip-flop is in no scan chain. The spares are made after the
stitch, so the chains keep their lengths and order. A fix that uses a spare
flip-flop stitches it into the nearest chain in the same metal-only change,
so the block keeps full scan (see the metal-only ECO below).

The spare flip-flops add about 120 sinks to the roughly 9,800 of the clock
network, which draws 3.71 mW in route-5's workload. Their share of it would
be about 0.05 mW, but they sit on ungated leaves and see every edge. With
about 1 fJ of clock-pin energy per cycle at TT (Liberty) and the pin and
leaf wire switched, they draw about 0.12 mW. That is an estimate, and
route-5 left 0.95 mW below the power goal and 0.98 mW below the goal outside
the memories.

Keeping them
------------

Every spare gate and tie cell, and every tie net, is ``dont_touch`` from the
moment it is made. A spare flip-flop gets ``dont_touch`` only once the tree
is built, because a ``dont_touch`` sink stops the tree builder. Repair
therefore never resizes, removes or buffers a spare or a tie net. The step
that removes gates driving nothing leaves every ``spare_*`` instance alone,
by its ``dont_touch`` and by its name. Fill takes only empty sites. Each
stage after the spare stage logs the spares by kind in a line of its own
and fails if one is missing or has changed its master, and a later stage
checks that no spare has moved.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Entry
     - Reason
   * - structure (sign-off)
     - none needed
     - An open output is no constant output, unread input or undriven net,
       and a tie cell drives its own net. Sign-off's own guidance on ECOs
       (``signoff help closing``, "ECOs") needs no entry for spare gates or
       flip-flops.
   * - equivalence, rtl (sign-off), and the project's own equivalence run
     - none needed
     - A spare flip-flop feeds nothing, so it reaches no output, register or
       macro input that the proofs compare.
   * - gate simulation (sign-off)
     - none needed
     - Nothing reads a spare's output, whatever its start state.
   * - crossings, timing, electrical (sign-off)
     - none needed
     - A spare has constant inputs and no loads, so it starts and ends no
       timed path. Its clock pin loads its leaf, and the clock slew check
       covers that.
   * - scan shift (own)
     - unused spare flip-flops are expected outside the chains
     - A spare flip-flop is exempt only while its D, SI and SE are all on
       tie nets. The check must still fail on any other flip-flop that no
       chain holds, a used spare included.
   * - four-state reset (own)
     - none needed
     - The placed netlist that it simulates holds the spares, but no control
       output depends on them. A spare flip-flop's D is tied, so it holds 0
       (QN at 1) from the first clock edge, and the clock runs through reset.
   * - register census (own)
     - a line of its own for spares
     - Synthesis, where the census counts, has no spares. In a layout
       netlist they are kept out of the hold-multiplexer and gate counts,
       because their D is a tie and no gate clocks them.
   * - approved list and Vt shares (own)
     - a class ``spare cells`` for ``spare_*``, counted
     - Spares are checked against the same list, and the RVT spares count
       in the denominator of the SLVT share like any other cell.
   * - utilization (own)
     - the spares count
     - The spares take rows that the logic could use, so they count into
       the 52% at placement entry, although they are made after the netlist
       that enters placement is written. The check reads them from the
       spare stage's output.

Release 1.3 has no ``frozen`` table. One against release 1.2's layout could
hold the ports, pins, pin order and outline, but every sign-off of release
1.3 would then rebuild release 1.2 as its start. Instead, the floorplan
check in CI holds the outline to the flow's settings and every signal pin,
with the pin order, to release 1.2's pin table (see Pins), and the die-area
goal holds the outline as well. Sign-off was not run on a
layout with spares for this section.

Own check of the final layout
-----------------------------

``make spare-check`` reads the final DEF, the cell LEFs, the SS Liberty, the
approved list and the spare settings of the flow. It reports the spares by
kind and by cluster, the largest distance for each kind and the largest tie
load. It fails when a cluster lacks a kind it must hold, when a spare is off
the approved list or of the wrong master, when a spare input (a clock pin
aside) is not on a tie net of its own cluster, when a spare output has a
load, when a spare flip-flop's clock pin is not on a leaf of its planned
tree (a root net or a net behind a clock gate fails), when a spare is
unplaced or not held ``FIRM``, when a tie net's load exceeds 23 fF, or when a
cell lies more than 15 um from the nearest spare of a kind. A tie net's
load is the input capacitance of its pins from the SS Liberty plus its
routed length at 0.173 fF per um. The distance is taken to each spare and
over every standard cell of the final DEF, the late cells included. The
check fails on what it cannot read.

On an ECO's layout the check takes the ECO's list of used spares
(``SPARE_USED``, one instance a line). A listed spare is exempt from the
tie, open-output and leaf rules but must still be of its master, in its
place and ``FIRM``. A spare whose inputs or outputs have changed and that
the list does not hold fails.

``make handoff`` writes the spare map with the other views. It has one row
per spare (cluster, kind, instance, master, place and tie net), a summary by
cluster, and a header that names the DEF it was written from.

The metal-only ECO
------------------

The change that follows release 1.3 is made as an ECO on its routed
database, with the stage of section "Functional ECO". The touched nets are
routed in a session of their own, with every other net held as fixed shapes.
A spare is taken in three steps. Each input that the fix needs is cut from
its tie net, the fix's nets are routed to the spare's pins, and its output
is routed to its loads. The inputs the fix does not use are tied to their
non-controlling value, low for an OR-type input and the cluster's tie-high
for an AND-type input. A tie net keeps its tie cell even when it loses its
last pin, because the base layers must not change. The ECO's edit script
writes the list of the spares it used, for the own spare check.

A fix that uses a spare flip-flop also stitches it into the nearest chain.
SI and SE are cut from their tie, SE goes onto the scan enable net of a
neighbour in the chain, SI takes that neighbour's output, and the next
flip-flop's SI takes the spare's QN. ``SDFHx1`` has only QN, so the link adds
an inversion that the chain's shift data must follow.

A spare flip-flop's clock pin is never moved. A register on ``aclk`` takes a
``dff_aclk`` spare, and a register on ``clk`` a ``dff_clk`` spare on its
ungated leaf.

A used spare's paths are timed at FF in the ECO's sign-off like any other,
with the same 8 ps hold margin (section "Hold margin after routing"). Since
the ECO adds no cell, the only hold delay a fix can add is a spare ``buf``,
about 15 ps at FF. A used spare's path that reads below the margin in the
ECO's timing goes through the cluster's ``buf``, and one that still misses
needs new masks. A spare flip-flop sits on an ungated leaf, while most
registers it would talk to are behind clock gates, so the skew between the
two decides these paths. Release 1.3's run gives the hold margin and skew
they are judged against.

The ECO's sign-off configuration holds:

.. code-block:: toml

    [frozen]
    start = "build/flow/final.def"
    keep = ["ports", "pins", "pin_order", "outline",
            "placement", "base_layers", "clock_tree"]
    layers = ["M8", "M9"]
    reason = "metal-only change on release 1.3's spare cells"

``base_layers`` holds the same cells in the same places, fill included,
which is what a metal-only change is. ``placement`` holds every start cell
unmoved and present, and ``clock_tree`` holds the tree's cells, places and
sinks. The M1, M2 and M5 of the grid also carry signal wires, which the
change reroutes, so only M8 and M9 are held. ``netlist`` and ``logic`` are
not held, because the function changes. The goals add ``cells_added`` and
``cells_moved`` at most 0. A spare that is only rewired keeps its cell, its
place and its clock pin, so it needs no entry under ``except``, and the
check refuses an entry that matches no change.

Had release 1.2's change been made on release 1.3, it would have taken the
``oa21``, ``inv``, ``oai22``, ``and4``, ``nor2``, ``or2`` and ``dff_clk``
spares (``spare_c<NN>_oa21_0`` and so on) of the clusters nearest its cells.
In run eco-1 those cells lie between x 131.5 and 154.8 um and y 10.3 and
12.2 um, and the distance rule puts a spare of each of these kinds within
15 um of each of them.

Other fixes are made as follows:

- A flip-flop with reset is a spare ``dff_clk`` with the spare ``and2`` ahead
  of D, whose other input takes the unit's ``rst_sync_n``, as synthesis
  builds every register with reset in this design.
- A fix in the east column beside the AXI pins takes its gates from the
  column's clusters, and a register on ``aclk`` from the nearest
  ``dff_aclk`` spare. An AXI path keeps 1,175 ps inside the block (2,500 ps
  less the 1,250 ps budget and 75 ps of setup uncertainty), less the
  clock-to-output and setup of its registers. About 75 um of wire driven by
  an x1 spare takes 119 to 153 ps at SS (``INVx1`` to ``AND4x1``), and
  190 ps behind a spare flip-flop's QN. These are first-order estimates from
  the kit's SS Liberty and the flow's wire RC, and the Elmore term grows
  with the square of the length. Near 130 um an x1 output's slew reaches
  about 330 ps, over the kit's 320 ps default limit, so a fix net longer
  than about 100 um runs through a spare ``buf`` as a repeater.
- A gated register is a spare ``dff_clk`` on its ungated leaf with the
  spare ``ao22`` as its hold multiplexer, one ``inv`` turning QN into Q and
  the other giving the complement of the enable. A spare cannot be put
  behind a clock gate without changing the tree.

Release 2.2 ECO
---------------

Release 2.2 makes the register file clear ``IRQ_STATUS`` in a reset of the
``clk`` domain alone (section "One domain alone") as a metal-only ECO on
release 2.1's routed layouts, run route-12 for rcal and rcal2-route-5 for
rcal2. ``rtl/`` stays release 2.1's, and the change is the patch
``eco/irq_clear.patch``. In the RTL, ``clk_running`` is a copy of
``clk_rst_sync_n`` taken at ``aclk`` and cleared by the ``aclk`` reset, and
``clk_reset_entry = clk_running && !clk_rst_sync_n`` clears the four status
bits at the first ``aclk`` edge that sees the ``clk`` reset, a new event
still setting its bit.

In gates the change takes one flip-flop, seven two-input gates and a
buffer:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
   * - ``clk_running``
     - a ``dff_aclk``, the nearest to the status flip-flops, joined to the
       nearest scan link of its leaf
   * - its D, ``aclk_rst_sync_n`` AND ``clk_rst_sync_n``
     - an AND, with ``clk_rst_sync_n`` through the cluster's ``buf``
   * - ``clk_reset_entry``, a NOR of the flip-flop's QN and
       ``clk_rst_sync_n``, and its complement
     - ``nor2`` and ``inv``
   * - each status bit's own state, held back where it enters the logic of
       its next state
     - an AND with the complement of ``clk_reset_entry`` where that logic
       takes the state, an OR with ``clk_reset_entry`` where it takes the
       complement

Holding back the state where it feeds its own next state gives the RTL's
function, because an event enters that logic by another input and still
sets its bit. The edit script ``eco/irq_clear.tcl`` finds those inputs by
tracing back from each status flip-flop's D through buffers and inverters,
and rewires only gates whose output reaches that D and nothing else. An
AND is also an ``oa21`` or ``and4``, and an OR an ``ao21`` or ``ao22``,
with their inputs paired. The gates all come from one cluster, the nearest
to the status flip-flops that holds enough unused spares, and each takes the
spare there nearest to the logic it joins, which keeps the rerouted tie nets
to one cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - rcal (run eco-3)
     - rcal2 (run rcal2-eco-1)
   * - status bits entering as state; as complement
     - 2; 2
     - 3; 1
   * - gate cluster, distance from the status flip-flops; flip-flop
     - c23, 9.3 um; ``spare_c23_dff_aclk_0``
     - c29, 19.8 um; ``spare_c30_dff_aclk_0``
   * - spares used; nets rerouted
     - 9; 19
     - 9; 20
   * - worst setup and hold at the changed register inputs, flow's timing
     - +395.4 ps at SS; +13.5 ps at FF
     - +696.3 ps at SS; +14.8 ps at FF
   * - metal masks to make
     - 10 (V1 to M6)
     - 12 (V1 to M7)

The two nets that already had wires above M4 (a copy of
``clk_rst_sync_n`` and a scan enable) gain branches up to M6 on rcal and
M7 on rcal2, which sets the masks. ``clk_rst_sync_n`` reaches
``clk_running``'s D through the buffer because it comes from the ``clk``
domain and its nearest copy can lie beside the flip-flop: taken straight
into the AND, rcal2's path reads 8.1 ps of hold at FF in sign-off, against
the 8 ps kept, and through the buffer 18.9 ps.

Two-lane block rcal2
====================

The block ``rcal2`` is the RTL of ``rcal`` built with the define
``RCAL_LANES=2``. It has release 1.3.1's function, and ``CONFIG`` bits 3:0
read 2. Every port, register and interface timing stays as release 1.3.1
specifies them (interface specification), so the SoC drives both blocks
alike and firmware tells them apart by ``CONFIG``. The second lane buys the
channel time that the plan asked for (section "Timing of a group"), which
one lane misses by a factor of two (section "Size"). Whatever this section
does not restate holds for rcal2 as the sections above give it for rcal.

.. list-table::
   :header-rows: 1

   * - Item
     - rcal
     - rcal2
   * - design description
     - ``design.json``
     - ``design_rcal2.json``, with ``RCAL_LANES=2``
   * - sign-off configuration and locked limits
     - ``signoff/rcal.toml``, ``signoff/rcal.limits.toml``
     - ``signoff/rcal2.toml``, ``signoff/rcal2.limits.toml``
   * - flow settings
     - ``flow/settings.tcl``
     - ``flow/settings_rcal2.tcl`` over ``flow/settings.tcl``
   * - build
     - ``make ...`` into ``build/``
     - ``make BLOCK=rcal2 ...`` into ``build/rcal2/``
   * - top module of the RTL
     - ``rcal``
     - ``rcal``
   * - cell name in the hand-off views
     - ``rcal``
     - ``rcal2``

An SoC that holds both blocks needs two cell names. The hand-off of rcal2
therefore renames the top module of its netlist, LEF, Liberty, GDS, SPEF
and SDC to ``rcal2``, while the RTL module stays ``rcal`` so that one source
tree serves both blocks. A simulation that holds both blocks reads rcal2's
renamed netlist. A parameter behind a wrapper named ``rcal2`` was not
chosen, because sign-off's bench instantiates ``rcal`` and never overrides a
parameter.

rcal keeps the requirements' target of about 50,000 placed instances and
its one lane. rcal2 answers to its own locked limits, which allow 160,000
cells for two lanes with spare cells, and to the channel time of the
requirements' plan.

Size by unit
------------

We count the second lane at synthesis, where every unit still carries its
own instance names. The instances come from ``make cells-check`` and ``make
BLOCK=rcal2 cells-check`` on the two synthesized netlists, and the areas are
the cell LEF sizes summed over each unit. Synthesis gives rcal 42,793 cells
with 9,789 registers and rcal2 64,177 cells with 14,388 registers, the 20
memories included (the synthesis results of each build). The memories are
left out of the table.

.. list-table::
   :header-rows: 1

   * - Unit
     - rcal, instances
     - rcal, um2
     - rcal2, instances
     - rcal2, um2
   * - lane 0
     - 22,028
     - 3,190
     - 21,705
     - 3,185
   * - of it, core logic and the lane's bus registers
     -
     - 1,952
     -
     - 1,946
   * - of it, core registers and gates
     -
     - 519
     -
     - 519
   * - of it, operand slices
     -
     - 701
     -
     - 701
   * - of it, sequencer
     -
     - 19
     -
     - 19
   * - lane 1 (core logic 1,939 um2, the rest as lane 0)
     -
     -
     - 21,566
     - 3,178
   * - ``smoother``
     - 6,110
     - 937
     - 6,108
     - 948
   * - ``apply``
     - 4,809
     - 679
     - 4,752
     - 680
   * - ``bank``
     - 3,423
     - 511
     - 3,431
     - 512
   * - ``ingest``
     - 2,235
     - 385
     - 2,224
     - 385
   * - ``regs``
     - 1,258
     - 176
     - 1,260
     - 175
   * - ``coef``
     - 1,199
     - 164
     - 1,206
     - 165
   * - ``regs_bridge``
     - 910
     - 137
     - 910
     - 137
   * - ``gather``
     - 759
     - 109
     - 951
     - 136
   * - ``clkrst`` and top-level logic
     - 42
     - 6
     - 44
     - 6
   * - standard cells
     - 42,773
     - 6,292
     - 64,157
     - 9,505
   * - of them flip-flops and clock gates
     - 9,789 and 207
     -
     - 14,388 and 293
     -

The second lane costs 21,384 instances and 3,214 um2. Gather grows by
27 um2 for the second lane's group counters and the smoother by 11 um2 for
its second result input, and ``clkrst`` gains the second lane-core gate. A
lane now synthesizes to about 21,600 to 22,000 instances, where release 1.0
placed about 24,200 (run place-1), because release 1.1's clock gates took
out most of the hold multiplexers (section "Clock gating").

Run layout A made three trial placements (layouts A to C, the ends of
their detailed placement logs). Layout A placed 76,928 instances with the
cores guided into the east column and the strip's last 90 um, and layout B
76,535 with the cores in the column alone. Beside them stands rcal's route-7
at the same stage, which the estimates below scale from:

.. list-table::
   :header-rows: 1

   * - Class
     - layout A
     - layout B
     - route-7 (rcal)
   * - memories
     - 20
     - 20
     - 20
   * - taps
     - 2,368
     - 2,368
     - 1,883
   * - clock gates
     - 293
     - 293
     - 207
   * - flip-flops, spares included
     - 14,562
     - 14,558
     - 9,904
   * - buffers
     - 3,762
     - 3,390
     - 2,909
   * - logic, spares included
     - 55,923
     - 55,906
     - 36,694
   * - total
     - 76,928
     - 76,535
     - 51,617
   * - of them spare cells
     - 1,707 in 92 clusters
     - 1,729 in 94 clusters
     - 1,286 in 71 clusters

The estimate for two lanes was about 78,000 placed instances, release 1.0's
two-lane placement (run place-1, 87,861) less what release 1.1's clock gates
recovered, without clock tree, hold buffers or spares. Without its spares
layout A placed 75,221, 3.6% below it.

The clock tree, hold repair and the repair after routing add more. We scale
them from route-7, which grew from 51,617 at detailed placement to 55,056 on
its final layout (fill left out). The clock tree and the repair scale with
the clock sinks (14,562 flip-flops against 9,904, a factor of 1.47). Of
route-7's hold buffers, the ``clk``-``aclk`` crossings (1,818) and the ports
(275) do not change with the lanes, the scan links (155) and the other
functional ends (191) scale by 1.47, and the 72 memory read buffers, all on
lane 0's slices, would double without the fix of run hold-2 and vanish with
it (see below).

.. list-table::
   :header-rows: 1

   * - Added after detailed placement
     - route-7
     - rcal2, estimate
   * - clock-tree buffers
     - 1,045
     - about 1,540
   * - hold buffers
     - 2,511
     - about 2,600 (2,750 without hold-2's fix)
   * - setup repair and logic
     - -117
     - about -170
   * - instances of the final layout, memories and taps included
     - 55,056
     - about 81,000
   * - placed instances as sign-off counts them, taps left out
     - 53,153
     - about 78,600

These are estimates by scaling. The first routed rcal2 layout gives the
figures, and its approved-cell report the classes. The locked limits allow
160,000 cells.

Outline
-------

The outline follows section "Outline": the cells entering placement fill 52%
of the area that the memories and their halos leave, and the outline is four
times as long as it is tall. The flow now also leaves room for the spare
cells, which join after global placement, at 2.1% of the cell area, their
share in route-7 (``spare_area_share``). It then rounds the height to the
2.16 um step of eight rows and the width to the 0.432 um track step, so that
the memories, a whole number of tracks below the north edge, keep their pins on track, and of
the two heights next to the ideal one it takes the one nearer 4:1. For
rcal2 (floorplan report and log of layout A)::

    A_cells = 9,505.4 + 1,048.6 = 10,554.0 um2      synthesized, then 14,384 scan swaps
    W x H   = 10,554.0 x 1.021 / 0.52 + 36,498.4 = 57,220.8 um2
    H       = sqrt(57,220.8 / 4) = 119.60 um,  W = 478.40 um
    H = 118.80 um (55 steps):  W = 57,220.8 / 118.80 = 481.66, up to the step 481.680 um, aspect 4.055
    H = 120.96 um (56 steps):  W = 57,220.8 / 120.96 = 473.06, up to the step 473.472 um, aspect 3.914

.. list-table::
   :header-rows: 1

   * - Quantity
     - rcal2
     - rcal (frozen)
   * - outline
     - 481.680 x 118.800 um
     - 457.488 x 112.320 um
   * - area left by the memories and halos
     - 20,725.2 um2
     - 14,886.6 um2
   * - utilization entering placement
     - 50.92% without spares, 51.87% with layout A's 196.2 um2 of
       spares, 51.99% with the full 2.1%
     - 47.95% with the spares (route-7)
   * - strip below the memory row
     - 31.84 um (118.80 - 0.96 - 84 - 2), 32.80 um before the north strip
     - 25.36 um, 26.32 um before the north strip
   * - east column, full height
     - 57.28 um (481.68 - 424.4)
     - 33.09 um

The stage still checks the row for LANES 1 to 3, whose outlines come to
448.7, 478.4 and 506.4 um before rounding, with east columns of 24.3, 54.0
and 82.0 um (layout A's floorplan log).

The outline is frozen with rcal2's RTL (README, "RTL freeze"). At freeze
10,554.0 um2 of cells enter placement, 9,505.4 um2 synthesized and 1,048.6
um2 from the 14,384 scan swaps, and the derivation above gives 481.680 x
118.800 um, a die area of 57,223.584 um2. rcal2's settings hold that
outline (``outline_frozen``), and the floorplan check compares every
layout with it, so that the outline can stand as a goal.

The 52% counts the spare cells' reserve, as rcal's utilization check counts
its spares, and leaves out the taps, as rcal's does. ``make utilization``
reads 51.87% on rcal2-route-1 with its 1,715 placed spares (196.0 um2) and
without its 2,368 taps (69.1 um2).

Floorplan
---------

The memory row is rcal's (section "Memory row"): 424.4 um long, flush with
the west edge and 0.96 um below the north edge. The track counts below were
taken on the 32.80 um strip that rcal2 had before the north strip, which has
about 3% fewer. Channel t's mouth, where both lanes'
slices of chain t belong, is at x = 21.2 + 42.44 p um for pair p, which puts
chains 0 to 3 at 21.2, 63.7, 106.1 and 148.5 um, the coefficient sets at
191.0 and 233.4 um and chains 4 to 7 at 275.9, 318.3, 360.7 and 403.2 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - east column, 424.4 to 481.7 um, full height (57.3 x 118.8 um)
     - both lane cores, with their sequencers and reciprocal units
     - Each core hands its result to the smoother over 288 wires (the
       576-bit port's upper 36 bits of each chain are zero), while its
       buses to the slices are narrow and pipelined. Each core's own wiring
       stays inside the column.
   * - strip just west of the column
     - smoother
     - It takes both results, 2 x 288 wires, and writes 256 bits at a time
       to the coefficient set under the centre.
   * - strip, at the mouth of chain t's channel
     - both lanes' operand slices of chain t, ingest's word assembler of
       chain t, the pair's address and enable registers
     - The pair's 256 read bits run down the channel to 512 slot
       registers, the assembled words run up it, and the address pins sit
       at the channel's north end, 80 um up.
   * - strip under the coefficient sets, 169.8 to 254.6 um
     - ``coef``, ``gather``, bank control, ingest control, ``regs_bridge``,
       ``regs``
     - The coefficient memories' pins are in the two channels there and the
       PHY streams enter on the south edge around the centre. Gather and
       bank control address all sixteen banks, the farthest then about
       210 um away. The register file reaches every memory through the
       bridge with 128-bit words, while its AXI4-Lite side has 1,175 ps
       inside the block for the run from the east edge.
   * - strip west of the centre, where the slices leave room
     - ``apply``
     - Its ports and the coefficient sets are at the centre, but the strip
       there is full with the units above. Both ends of its paths are
       registers, and the port budgets leave 710 and 660 ps inside the
       block, so it can stand further west, where the trials put it.
   * - east end
     - clock entry, the first stages of the reset synchronizers
     - The clock and reset pins are on the east edge.

Both trials hold the cores by a placement guide and leave every other unit
to global placement. Each trial's unit table (``make unit-picture`` on the
detailed placement) gives the mean x of each unit's cells, both lanes
together for a slice:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned x (um)
     - layout A (um)
     - layout B (um)
   * - lane cores
     - 424.4 to 481.7
     - 421.9
     - 450.5
   * - slices of chains 0 to 3
     - 21.2, 63.7, 106.1, 148.5
     - 48.7, 49.3, 77.2, 86.2
     - 81.4, 79.7, 93.0, 96.0
   * - slices of chains 4 to 7
     - 275.9, 318.3, 360.7, 403.2
     - 215.9, 220.8, 218.5, 218.2
     - 264.6, 282.1, 306.2, 312.2
   * - smoother
     - west of 424.4
     - 247.3
     - 354.7
   * - coef, gather, bank, ingest control
     - 169.8 to 254.6
     - 164.9, 53.1, 150.3, 87.7
     - 184.2, 193.5, 186.2, 175.5
   * - regs, regs_bridge
     - 169.8 to 254.6
     - 155.8, 115.8
     - 227.9, 179.7
   * - apply
     - west of the centre
     - 16.4
     - 44.9
   * - setup at detailed placement, ideal clocks (place report)
     -
     - +27.4 ps
     - +49.1 ps
   * - nets crossing x = 212.2 um (the strip's centre)
     -
     - 2,199
     - 1,582

The crossing count takes each net of the detailed placement DEF whose cells
lie on both sides of the cut.

The flow holds both cores in the east column alone (``core_guide_strip`` 0
in rcal2's settings). In layout A the guide also took the last 90 um of the
strip, which pushed the slices of chains 4 to 7 to the strip's centre, 60 to
185 um west of their mouths, and the smoother to 247 um. The read words of
banks 8 to 15 then crossed the centre, 2,199 nets against 1,582, global
routing overflowed by 85 tracks at coefficient set A's channel, and setup
at placement kept +27.4 ps against +49.1 ps. The column alone holds
6,805 um2 of rows for the cores' 4,076 um2 of cells (60%). In layout B
global routing left one track over at the corner where the memory row's
halo meets the column, which every net between the strip and the upper
column passes. Layout C therefore thins the rows of the column's corner to
40% over 6 x 8 um (``column_corner_keepout``), and routed globally with no
overflow. It became the first full layout (run rcal2-route-1).

Guides that held the slices at their mouths were tried after that
(run rcal2-place-2) and not kept. The placer closes a guide's rows to every
other cell, so whole slices at the mouths pushed the smoother 200 um away
from the cores and overflowed global routing by 313 tracks.

Against the plan, the trials show three faults. The budgets below hold
them, except where the router leaves a long wire unbuffered:

- No layout keeps the slices at their mouths. In layout B the slices of
  chains 0 and 1 stand 60 and 16 um east of their mouths and those of
  chains 6 and 7 about 55 and 91 um west of theirs, because global
  placement draws them toward their bus registers. Guides at the mouths
  cost more than they gain (run rcal2-place-2, above).
- The exponent flip-flops of a slice (``top_q[3:0]``) follow the exponent
  bus registers toward the cores. In layout B those of chain 0 lie
  445 um from bank 1's read pins. In rcal2-route-1 those of slice 1 stood
  300 um from bank 3, and the read data's wire, left unbuffered by the
  router and the ECO stage, missed setup by 92 ps on two ends. In rcal the
  same flip-flops launch the worst hold end of route-7, into the exponent
  bus stage behind the lane core's gate.
- In layout A the address registers of banks 8 to 15 gathered at x 241
  to 258 um, 380 um of wire from bank 15's address pins, in the stage that
  loses the memories' early clock.

Gather to the slices
~~~~~~~~~~~~~~~~~~~~

A gather reads all sixteen banks at one address, and the 2,048 bits must
reach both lanes' slot registers within four cycles of the read address.
The four stages run from gather's ``read_addr`` register to the slot
registers. At SS with the 5% derates each stage has 1,210 ps (1,250 ps less
40 ps of uncertainty), less the launch and capture below:

- A register launches through ``SDFHx1``'s QN and the inverter behind it in
  about 135 ps, and its setup is about 40 ps.
- The memory reads in 218 ps in its typical-only view, 240 ps with its late
  derate of 1.10, and its setup is 50 ps.
- The memories' clock leads the registers' by 144 ps at SS (route-7), which
  stage 3 loses and stage 4 gains.
- The select in front of each memory's address register takes about 100 ps
  and the load select in front of a slot register about 80 ps.
- A buffered wire takes about 1.2 ps per um at SS, with a ``BUFx4`` every 80
  to 120 um (kit Liberty at SS and the flow's wire RC of 0.0323 kohm and
  0.173 fF per um), and 1.26 ps per um with the derate.
- The memories' clock and the slot registers' clock share little of the tree
  below its root, so the 5% derate on about 800 ps of clock that the two
  ends do not share costs about 40 ps on stages 3 and 4. The table's times
  leave it out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time for wire
     - Planned wire and its delay
     - Longest wire in layout A / layout B
   * - 1, gather's ``read_addr`` to bank control's read stage
     - 1,035 ps
     - 10 um, 13 ps
     - 5 / 14 um
   * - 2, read stage to the sixteen memories' address and enable registers
     - 935 ps
     - 210 um, 265 ps
     - 281 / 225 um
   * - 3, address register to the memory's pins, 80 um up the channel
     - 880 ps
     - 100 um, 126 ps
     - 380 / 269 um
   * - 4, memory clock through the read data to both lanes' slot registers
     - 990 ps
     - 85 um, 107 ps
     - 294 / 210 um, exponent bits 363 / 445 um

Every stage keeps most of its period while its wires are buffered. The
longest wire of the trials, 445 um in stage 4, would take about 560 ps of
the 990. Unbuffered, it does not. In rcal2-route-1 bank 3's read data reached
the exponent registers of slice 1 in both lanes, 300 um away, over 279 um of
wire that the router drew on M3 to M7 in 399 pieces (106 fF), and sign-off
reads at SS::

    memory clock pin                         431 ps
    rd_out[98], read                         240 ps    671 ps
    wire and load select (AO22x1)          1,006 ps  1,677 ps
    capture clock 1,717 ps, less 40 ps uncertainty and 26 ps setup: -27 ps

The exponent registers must therefore stay at their channel mouth, or their
read data be buffered before routing. Neither guides nor a wire limit for
repair did that without moving the congestion or the worst path elsewhere
(run rcal2-place-2). In rcal2-route-2 the same registers stood in the same
place, and the same read data met setup over 419 um of wire that the router
drew mostly on M5 and M6, so the fault was not hit there, but it was not
removed.

The four exponent flip-flops of each slice and their load selects are
therefore placed by the flow rather than by their connections. Global
placement draws them towards the lane cores because their only fanout, the
lane's ``exponent_west_q`` and ``exponent_east_q`` registers, stands there,
while their read data comes from one pin each. Before global placement the
flow finds each exponent flip-flop's memory through its load select, sets
the flip-flop and the select side by side in a row centred on the mouth of
the channel that holds the read-data pins, 3 um below the memories' south
halo (14.7 um of cells on rcal2, 7.3 um on rcal), and holds them there
through global placement, so that its timing-driven buffering
sees a read wire of some 40 um. They are then released and legalized with
the other cells. The long wire moves behind the flip-flop, into the path to
``exponent_west_q`` or ``exponent_east_q``, which has a whole cycle from a
register and is buffered like any other. These are 64 flip-flops and 64
selects on rcal2 and half as many on rcal, in rows that hold about 11,000
other cells, so they do not close rows to the rest as the guides of
rcal2-place-2 did. ``make read-data-wires`` gives, for every memory, the
farthest slice register that its read data reaches and the worst setup at
SS from it, at placement and on the routed layout (run record of the
closure). The figures through the memory rest on its typical-only view and
are estimates. Each lane's load strobe reaches its 56 slot gates and
2,048 selects in stage 4 as well, and two lanes do not lengthen it, because
each lane has its own (section "Enable timing" of the lane slices).

Operand buses
~~~~~~~~~~~~~

Each core reaches the slices of each half of the block over its own bus.
Per lane and per half, 99 bits go out (the read select of 14 bits, and the
write bus of 84 bits with its valid) and 88 come back (two 36-bit operands
and the four slices' 4-bit exponents). Slice 0 is about 410 um from the
column. The read select takes two register stages to reach it (the core's
output and ``read_west_q``), and the operand two to return (the slice's
``word_q`` and ``bus_*_west_q``). With the bus registers halfway, a stage
holds about 205 um, 260 ps of wire against about 950 ps. In layout A
lane 0's ``bus_a_west_q`` stood at x 101 um, which leaves about 300 um and
380 ps for its stage to the core.

Only the west half's buses cross the strip's centre, which makes 187 wires a
lane and 374 for two, provided that the bus registers of the west half stand
west of the centre. East of it, each slice's 38 read-stage wires would cross
instead of the bus, 251 wires a lane. In rcal2-route-1 the operand bus
registers of both lanes stood at x = 78 to 161 um, west of the centre, while
about half of the read, write and exponent bus registers stood just east of
it (medians 214 to 218 um), so about 440 bus wires cross. The horizontal tracks of the strip, from the layer
pitches of the kit's technology LEF less what the power grid takes (section
"Power grid"):

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 32.8 um
     - Taken by the grid
     - Left
   * - M2
     - 0.036 um, 7 a row of 0.27 um
     - 850
     - 121 under the followpin rails
     - 729
   * - M4
     - 0.048 um
     - 684
     - 228 beside the M4 pads of the rail-to-M5 stacks, one every 0.27 um
       at every strap
     - 456
   * - M6
     - 0.064 um
     - 513
     - 44 beside the M5-to-M8 stacks under the four M8 straps
     - 469
   * - strip
     -
     - 2,047
     - 393
     - 1,654

A horizontal wire that crosses the strip passes every M5 strap, 5.4 um
apart, so a track blocked at the straps is lost along the whole run. M6
over the memory row adds 1,255 tracks. The two lanes' buses take 374 of the
strip's 1,654 tracks, 23%. Every net counted, the centre carries 1,582 nets
in layout B (96% of the strip, 54% with M6 over the row) and 2,199
in layout A (133% and 76%). Rcal's route-7 carried 1,450 across the
1,330 tracks of its 26.32 um strip and routed without overflow. A core on
each side of the centre, as the first plan had it, would add the west core's
result (288 wires and 10 of group and handshake) and its east-half buses,
672 bus and result wires across the centre against 374.

Pins
----

rcal2 keeps every port and interface of rcal but stands in a slot of its
own, so its pins take new places. The edge placer of the pin stage first
put them by interface and edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Place and layers
   * - north
     - ``cal_*``
     - 46
     - above the coefficient sets, 169.76 to 254.64 um, one every 1.845 um,
       alternately on M5 and M7
   * - south
     - ``meas_*``, ``chest_*``
     - 125
     - the middle 30% of the edge, 168.59 to 313.09 um, on M5 and M7
   * - east
     - AXI4-Lite, ``irq``, clocks, resets, ``test_mode``, scan
     - 145
     - along the 118.8 um edge, on M4 and M6
   * - west
     - none
     - 0
     -

Pins stand at least 0.5 um apart (``pin_min_distance``), and in
layout A the placer left out 44 slots beside the straps. The floorplan
check holds each pin to its edge and layers.

The pins are now frozen with rcal2's RTL and outline. ``scripts/pin_table.py``
wrote every signal pin of the final layout of run rcal2-route-2 into
``flow/pins_rcal2.txt``, in the format of rcal's table, and the pin stage
draws the pins from it as it does rcal's (section "Pins"). The floorplan
check in CI compares each signal pin of the placed layout with that table
by layer, shape and place, and fails on a pin that has moved or that the
table or the layout lacks.

Power grid and IR drop
----------------------

The grid is rcal's, laid by the same script over the new outline: in
layout A that is 90 M5 straps a net, six M8 straps a net and 22 VDD and
23 VSS straps on M9. Static IR drop must stay within 3% per rail for the
block alone, as its locked limits give it, with every memory at 2 mW.
rcal's worst drop, 1.32% on VSS (route-7, sign-off), lies in lane logic at
the top of the east column. rcal2's column carries both cores, 1.94 times
rcal's core current, so scaling the whole of rcal's drop by that bounds
rcal2's at about 2.6%, under the limit. That bound rests on the memories'
stated power. Sign-off measured 0.70% on VDD and 0.73% on VSS on
rcal2-route-1, an estimate too for the same reason.

Clock tree
----------

The tree is built as rcal's (sections "Clock slew", "Clock gating" and
"Memory hold"), over about 14,900 sinks in layout A: 14,384 scan
flip-flops, 4 synchronizer stages, 174 spare flip-flops, 293 clock gates and
the 20 memories. ``clkrst`` holds four coarse gates, one for each lane core
(``g_lane_gate[0]`` and ``[1]``), the smoother's and the apply unit's. Each
lane-core gate clocks its core's pipeline in the column and its lane's bus
and slice read stages along the strip, so two such subtrees now span the
strip where rcal had one. Every clock pin is held to 60 ps of slew at SS in
both modes. With both cores in the column, 3,510 core flip-flops stand in
6,805 um2, which at the 30 register pins that a ``BUFx12f`` leaf can drive
within 60 ps takes about 120 leaves there. The memories keep their
planned lead of 70 ps at FF. At SS the lead grows with the tree's delay
(144 ps in route-7), and stage 3 of the gather pays for it. The tree is
estimated at about 1,540 buffers, and the clock network's power at about
5.7 mW (route-7's 3.87 mW times 1.47), both by scaling.

Scan chains
-----------

The 16 scan ports are fixed by the interface: 15 chains in the ``clk``
domain and one in the ``aclk`` domain. In layout A the scan swap
turned 14,384 flip-flops into scan flip-flops and kept the 4 asynchronous
synchronizer stages. The stitch made 15 ``clk`` chains of 937 or 938
flip-flops and an ``aclk`` chain of 321. At 100 MHz one load then takes 938
shift cycles, 9.38 us, against 631 (6.31 us) for rcal's route-7. ``scan_en`` reaches
its 14,677 pins through 575 buffers at most 20 deep (layout A's log).
The unused spare flip-flops stay outside the chains, as in rcal.

Spare cells
-----------

Spares follow the rules of section "Spare cells": a spare of every base kind
within 15 um of every cell, the grid laid 2 um inside that reach, and the
lane and gather extras and the ``aclk`` flip-flop where their units lie. In
layout A that made 92 clusters, 61 of them with the lane and gather
extras and 21 with the ``aclk`` flip-flop. That is 1,707 cells (92 x 17 +
61 x 2 + 21), of which 174 are flip-flops, with 196.2 um2 of area (1.86% of
the cells entering placement, within the outline's 2.1%) and 2.29% of the
74,540 standard cells placed without taps. The farthest cell lies 14.44 um
from a spare of its kind (``dff_clk``). Layout B made 94 clusters
and 1,729 cells.

Hold margin
-----------

rcal2 keeps 8 ps of hold slack at sign-off on every end, at FF in both
modes, as section "Hold margin after routing" sets it, and its sign-off
configuration holds that as a goal. The ECO stage's target of 17 ps came
from comparing the flow with sign-off on rcal's route-2. rcal2 takes a
comparison of its own (``make timing-correlation``) on its first routed
layout, and a new one again once the fixes below change the flow's
extraction. rcal's worst hold end, from a slice's ungated exponent flip-flop
into the bus stage behind the lane core's gate, exists once in each lane.

Hold fixes for the next all-layer layout
----------------------------------------

Run hold-2 traced route-7's 72 memory read buffers to hold repair at SS,
where the flow times the memory clock leaves earlier than sign-off
extracts them, and the worst hold end's 5.2 ps between the flow and sign-off
to parasitics. The next layout made on every layer, of either block, takes
these fixes into the common flow:

- Every stage that repairs hold times the memory clock leaves as sign-off
  extracts them. Before detailed routing the leaves' model in global routing
  and behind the post-CTS estimate takes M7 at its default width.
- After its routing, the ECO stage times sign-off's extraction, OpenROAD's
  extractor with the kit's cut resistances on the ECO's DEF, and its hold
  targets come from a new timing correlation for each corner. No hold
  buffer then goes where sign-off does not need one, and the memory inputs
  stay free of them.
- The ECO stage times again after its own routing and extraction, and
  repairs or fails any end that has fallen under its target.

Run rcal2-route-1 was made without these fixes. Its ECO stage still timed
the router's extraction against the single 17 ps target, found 943 ends
under it and inserted 898 hold buffers. The flow has them since (sections
"Memory hold" and "Hold margin after routing"), and run hold-3 measured
them on rcal2: 2,514 hold buffers in place of 3,460, 13 of them on memory
read paths in place of 241, and +9.2 ps of hold at FF in sign-off.

Throughput
----------

``CONFIG`` bits 3:0 read 2. Sign-off's goals for rcal2 and the figures of
its bench check (``signoff/rcal2.toml``, workload run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - rcal2
     - rcal
   * - ``bench_lanes``
     - 2
     - 2
     - 1
   * - ``bench_group_cycles``, the slowest group in any lane
     - at most 340
     - 320
     - 320
   * - ``channel_cycles``, ``bench_solve_cycles`` x 256 / ``bench_groups``
     - at most 44,000
     - 41,931 (52.4 us at 800 MHz)
     - 83,609 (104.5 us)
   * - lane cycles per group, solve cycles x lanes / groups
     -
     - 327.6
     - 326.6

Two lanes solve a full channel 1.99 times as fast as one, close to the
41,700 cycles that section "Timing of a group" estimates.

Functional ECO
==============

A change of function that comes after a release has been signed off can be
made on that release's routed database rather than by a new layout. The
release commit's RTL, constraints, synthesis script and flow stay as they
are, so its ``make layout`` rebuilds the start database exactly, and the ECO
stage reads that database (``ECO_START_DIR``) without remaking it. The
changed RTL (``ECO_RTL_FILES``) is synthesized by the flow's own rule
(``make eco-synth``), and the edited layout must match that netlist.

The stage runs in these steps (``make eco-layout``):

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - edit
     - The script named by ``ECO_EDIT`` adds the cells that the change
       needs on free sites where fill stood, rewires the inputs of existing
       cells where their function changes, joins a new register to a clock
       leaf and a scan chain, and writes the list of nets it touched. The
       step stops when ``ECO_EDIT`` is empty or the start's database,
       parasitics or scan report is missing.
   * - routing
     - The touched nets are routed in a session of their own, in which every
       other net is held as fixed shapes. Nets that already have wires
       above M4 are routed first, up to M7, and the rest up to M4, below
       the straps on M5. The step fails if the router leaves a violation.
   * - splice
     - The wiring of the routed nets is put back into the edited database,
       whose other nets keep theirs as they were.
   * - finish
     - Supply connections are checked, the final database, DEF, netlist
       and parasitics are written, and the paths through the touched nets
       are timed.
   * - route comparison
     - The final wiring is compared with the start's, net by net and supply
       shape by supply shape (``make eco-route-check``), and the step fails
       if anything but the listed nets changed.

The router, left to itself on the whole database, moves the wires of
neighbouring nets to make way even when they are marked as not to be
touched. It takes special wiring as fixed, so the routing step turns every
other net into special wiring drawn as its wire was. New wiring stays below
M5 where it can, so that the upper layers are left alone. Nets that already
have wires above M4 need a pass of their own, because the router routes anew
every net with wire above its top layer.

The ECO's own checks (``make eco-checks``) then run on its layout and the
changed sources: utilization, the scan shift simulation through every chain,
the four-state reset simulation, the proof that every clock gate opens in
reset, the register census, the clock slew and the approved-cell report.
``make eco-equivalence`` proves the ECO's final netlist equal to the changed
RTL.

Each ECO has its own sign-off configuration, with the specification's
limits, a frozen table and the ECO's goals. The frozen table takes the
start's final database and holds the ports, the pins and their order, the
outline, the placement of every existing cell and the clock tree unchanged,
with a new register's clock pin on its leaf named as the exception. Fill
taken out under new cells needs no entry, because the check does not count
fill. Of the power grid's layers it can hold only M8 and M9, which carry the
grid alone. The rails on M1 and M2 and the straps on M5 share their layers
with signal wiring, and sign-off's check compares every shape on a layer
that it holds. Each new pin needs a via from M1 to M2, so those layers
cannot be held whole by any ECO that adds cells. The route comparison holds
every supply shape on every layer instead. The goals bound the cells added
and the nets rerouted, from an estimate made on the start's netlist before
the ECO runs.

Where the base layers carry no spare cells, every new cell takes free sites
where fill stood, and the change needs new masks on every layer.

As an example, release 1.2 added the held start this way on release 1.1's
layout (run route-5), and its release commit holds the edit script and the
RTL change. The estimate was 12 cells added (8 or 9 logic cells and about 4
fill cells of half width) and 21 nets rerouted (8 new nets and 13 whose
pins change). Run eco-1 added 7 logic cells and 4 fill cells of half width,
took out 34 fill cells (68 sites) and moved or removed nothing else. It
rerouted 21 nets, 7 new and 14 whose pins changed, because the request term
needed an OA21 where the estimate had an AND2, which adds the ``aclk``
reset's net. The new register went onto the leaf of the register nearest
to it (``clknet_leaf_87_clk``), and no hold buffer was needed. Left to
itself on the whole database, the router had moved 180 other nets. The
goals of release 1.2 were no cell moved, at most 24 cells added and 42 nets
rerouted (twice the estimate), at most 55,000 placed instances, 8 ps of hold
margin, and release 1.1's power goals (at most 100.9 mW, and 15.3 mW outside
the memories).

Release 1.3.1 ECO
=================

Release 1.3.1 adds ``CTRL.CANCEL`` and raises the version in ``CONFIG`` to 3
(interface specification, "Releases 1.3 and 1.3.1"). It is the metal-only
change that the spare cells were placed for: it takes eleven spares of
release 1.3's layout (run route-7) and changes only wiring and vias. The
RTL change was ``eco/cancel.patch``, which ``make eco-source`` applied to a
copy of release 1.3's sources. Both, with the edit script and release
1.3.1's sign-off configuration, stand at the release commit c342546. Later
commits hold the change in ``rtl/`` itself.

RTL
---

The register file decodes a cancel as it decodes a start, from the write
cycle, byte 0's strobe and the ``CTRL`` word, with ``write_data[1]`` in
place of ``write_data[0]``. That ``aclk`` signal, ``cancel_write``, is high
for the one ``aclk`` cycle of the write, so the ``clk`` logic sees it at two
edges. The bridge keeps a copy of it from the edge before
(``cancel_seen``, with no reset, as ``start_seen``) and passes on
``cancel = cancel_write && !cancel_seen``, which is high at the first of
the two edges only. Gather then drops a held start with it::

    start_held <= aclk_rst_sync_n && busy && (start || start_held) && !cancel;

A cancel does not touch the request, the acceptance or the refusal, so a
held start that begins in the cycle of the cancel still begins, and no
event is raised for a start that is dropped. The start of the same write
crosses through ``start_toggle`` and the bridge's ``start`` register and
reaches gather three ``clk`` edges after the cancel, so a write of both
drops any held start and then treats the new one as a start written alone.
``CONFIG[15:8]`` reads 3.

The cancel needs no reset. A reset of either domain drops a held start by
itself, and ``cancel_write`` is low from the first ``aclk`` edge of a
reset, because the register file leaves its write state.

Gate-level change
-----------------

In the layout of release 1.3 the decode of a start is an ``AND5``
(``u_regs._1791_``) of four nets and ``write_data[0]``: ``u_regs._0366_``
(write state and byte 0's strobe), ``u_regs._0882_`` (word bits 3 to 0 equal
to 1), ``u_regs._0355_`` (bits 7 to 4 zero) and ``u_regs._0354_`` (bits 9
and 8 zero). ``write_data[1]`` is on ``u_regs._0440_``, the inverter on its
flop's QN. ``start_held``'s D is driven by the ``AND4`` ``u_gather._1115_``
on net ``u_gather._0602_``. ``CONFIG``'s select is ``u_regs._0499_``, the one
input of an OR in ``rdata[9]``'s cone whose support is ``read_word`` alone,
and ``rdata[8]`` takes its value from net ``net7873``. The edit script
(``eco/cancel.tcl``) finds each of these by its function, not by name, and
stops if a query does not find exactly one.

.. list-table::
   :header-rows: 1

   * - Spare (cluster)
     - Function
     - Inputs, each cut from its tie net
     - Output
   * - ``spare_c27_and2_0`` (c27)
     - word bits 9 and 8 zero, and ``write_data[1]``
     - A ``u_regs._0354_``, B ``u_regs._0440_``
     - ``u_regs.cancel_data``
   * - ``spare_c27_and4_0`` (c27)
     - ``cancel_write``
     - A ``u_regs._0366_``, B ``u_regs._0882_``, C ``u_regs._0355_``,
       D ``u_regs.cancel_data``
     - ``u_regs.cancel_write``
   * - ``spare_c27_xor2_0``, ``spare_c27_inv_0``, ``spare_c27_inv_1``,
       ``spare_c27_buf_0`` (c27)
     - hold delay in front of ``cancel_seen``
     - the XOR2's A; its B stays on tie-low, the non-controlling value
     - ``u_regs_bridge.cancel_delay_1`` to ``_4``
   * - ``spare_c27_dff_clk_0`` (c27)
     - ``cancel_seen``
     - D ``u_regs_bridge.cancel_delay_4``, SI and SE from the chain (below)
     - QN ``u_regs_bridge.cancel_seen_n``
   * - ``spare_c27_nand2_0`` (c27)
     - ``!cancel``
     - A ``u_regs.cancel_write``, B ``u_regs_bridge.cancel_seen_n``
     - ``u_regs_bridge.cancel_n_local``
   * - ``spare_c27_or2_0`` (c27)
     - repeater of ``!cancel`` toward gather
     - A ``u_regs_bridge.cancel_n_local``; B stays on tie-low
     - ``u_regs_bridge.cancel_n``
   * - ``spare_c19_and2_0`` (c19)
     - ``start_held``'s next state
     - A ``u_gather._0602_``, B ``u_regs_bridge.cancel_n``
     - ``u_gather.start_held_next``, to ``start_held``'s D
   * - ``spare_c29_ao21_0`` (c29)
     - ``rdata[8]``'s value, ``(aclk_rst_sync_n && config_select) || value``
     - A1 ``_3107_`` (the copy of ``aclk_rst_sync_n`` nearest it), A2
       ``u_regs._0499_``, B ``net7873``
     - ``u_regs.read_value_bit8``, to ``rdata[8]``'s D

Three pins leave their old nets: ``start_held``'s D leaves
``u_gather._0602_``, ``rdata[8]``'s D leaves ``net7873`` and the SI of
``u_bank.half_word[1][48]`` leaves the scan link it shared. Every other
change only adds pins to existing nets. Only the XOR2's and the OR2's B
inputs are left on their tie, at 0, which is their non-controlling value.
No input needs the cluster's tie-high, whose output stays open. Nothing is
added, removed, resized or moved.

The reset term of ``rdata[8]`` comes with the AO21's A1, as bit 9 has it in
its own gate: the register's synchronous reset is folded into its D logic,
and without the term a read of ``CONFIG`` in the cycle the ``aclk`` domain
enters reset would load a 1.

The spare flip-flop
-------------------

``spare_c27_dff_clk_0`` keeps its clock pin on leaf ``clknet_leaf_127_clk``
of the ungated ``clk`` tree. It joins scan chain 6 at the nearest link
between two flops of the same leaf, after
``g_lane[0].u_lane.g_slice[0].u_slice.top_q[0]`` and before
``u_bank.half_word[1][48]``, and takes the latter's scan enable net
(``net9083``). Chain 6 grows from 631 to 632 flops and gains one inversion,
which the scan trace follows from the netlist.

The flop takes an ``aclk`` path and launches a ``clk`` path. In route-7 at
SS its leaf is 543.6 ps from the ``clk`` port and the write registers'
``aclk`` leaves about 548 ps from theirs. At FF the flop's leaf is 43.1 ps
later than the ``aclk`` leaf of ``write_strobe[0]``, and the hold check in
``shift`` adds 58 ps of inter-clock uncertainty and 2.1 ps of hold time. The
first routed edit, without the delay spares, had 92.6 ps of data path there
(37.4 ps of clock-to-output, then 55.2 ps through ``u_regs._1069_``,
``u_regs._1073_`` and the AND4) against those 103.2 ps, and read -10.6 ps.
The plan's rule for such a path is the cluster's buffer, about 15 ps, which
would leave about +4 ps, under the 8 ps margin. The XOR2 and the two
inverters add about 20 ps more, so the design takes all four. On the ``clk``
side the flop drives the NAND2 beside it and, through the OR2, 70 um to
``start_held``, which is on leaf ``clknet_leaf_96_clk``. The scan links on
either side of it join flops of its own leaf, ``clknet_leaf_127_clk``.

Estimates against route-7
-------------------------

The added wire of a net that gains a pin is the distance from the new pin
to the nearest pin it already has, and the detour cost at SS is 1.25 ps per
um (section "Spare cells", "Reach and count").

.. list-table::
   :header-rows: 1

   * - Net
     - Added wire (um)
     - Detour at SS (ps)
     - Path and its route-7 slack
   * - ``u_regs._0366_``, ``_0882_``, ``_0355_``, ``_0354_``, ``_0440_``
     - 7 to 13 each
     - 9 to 17
     - ``aclk`` write decode into ``aclk`` registers, setup at least +1,548 ps;
       new ``aclk`` to ``clk`` paths into ``cancel_seen`` and ``start_held``
   * - ``u_regs_bridge.cancel_n``
     - 70
     - 88
     - ``start_held``'s D, whose new inputs start at the ``aclk`` write
       registers and at ``cancel_seen``. Its old path from ``clk`` and
       ``aclk`` registers had setup +526.2 ps at SS and hold +63.7 ps at FF
   * - ``u_gather._0602_``, ``u_gather.start_held_next``
     - 11 and 13
     - 14 and 16
     - the same end
   * - ``u_regs._0499_``
     - 72
     - 90
     - ``rdata[0]`` and ``rdata[9]`` (``aclk``), setup at least +1,600 ps
   * - ``net7873``, ``u_regs.read_value_bit8``, ``_3107_``
     - 10, 9 and 11
     - 12, 11 and 14
     - ``rdata[8]``'s D: setup +644.1 ps at SS, hold +61.9 ps in ``func``
       and +31.9 ps in ``shift`` at FF
   * - scan link and ``net9083``
     - 15 each
     - 18
     - scan shift at 10 ns, and ``scan_en`` into the chain (+210 ps)

Every detour is a small part of its slack. The new paths into
``start_held`` have one ``clk`` period from the ``aclk`` write registers, in
which the decode, six spares and the 70 um must fit. Their measured slack is
below.
The two long nets are the reason for the OR2 on ``!cancel``: a NAND2x1 on 70 um reached 490 ps of slew at SS
in the first routed edit, over the kit's 320 ps limit, and the OR2x2 drives
it instead. ``u_regs._0499_`` is driven by an ``AND2x2`` and stays inside the
limit.

Measured
--------

The flow's timing of the ECO's layout (router's extraction, run eco-2)
gives these slacks at the change's own register inputs. Each is the worst
over every path into the pin, so ``start_held``'s figures cover the paths
from the ``aclk`` write registers and from ``cancel_seen`` alike.

.. list-table::
   :header-rows: 1

   * - Input
     - Setup at SS (ps)
     - Hold at FF, ``func`` (ps)
     - Hold at FF, ``shift`` (ps)
   * - ``start_held``'s D
     - +350.4
     - +93.6
     - +93.6
   * - ``cancel_seen``'s D (``spare_c27_dff_clk_0``)
     - +522.7
     - +59.3
     - +29.3
   * - ``cancel_seen``'s SI
     - +1,051.6
     - +36.8
     - +36.8
   * - SI of ``u_bank.half_word[1][48]``
     - +1,051.6
     - +38.1
     - +38.1
   * - ``rdata[8]``'s D
     - +560.7
     - +74.5
     - +74.5

Sign-off reads the whole layout at +43.72 ps of setup at SS and +8.68 ps of
hold at FF, as it read route-7, so no path of the change is the worst.

Covers
------

.. list-table::
   :header-rows: 1

   * - Item
     - Covered by
   * - function of CANCEL and CONFIG
     - the patched top-level testbench's CANCEL runs and the unit testbench
       ``tests/cancel_tb.sv`` on the patched RTL; sign-off's bench, coverage
       and mutants in ``signoff/rcal_eco.toml``
   * - gate-level change equals the patched RTL
     - ``make eco-equivalence`` and sign-off's ``equiv`` and ``rtl``
   * - spares taken, ties and open outputs of the rest
     - ``make eco-spare-check`` with the edit's list of used spares
   * - scan
     - ``make eco-scan-shift`` through all 16 chains
   * - no control output unknown after reset, with ``cancel_seen`` unreset
     - ``make eco-reset-xcheck``, the four-state simulation of the ECO's
       netlist
   * - metal only
     - sign-off's ``frozen`` (base layers, placement, clock tree) and the
       mask list (``make mask-list``)
   * - only the touched nets rerouted
     - ``make eco-route-check``
