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
Beats of groups at or beyond N are written at any time and are not counted. A
sounding that is still incomplete when software writes the start bit is not
solved: the start is refused.

The two beats of a word are paired by chain and group. Ingest keeps the even
beat (0 or 2) of each chain with its group number and writes the word when the
matching odd beat (1 or 3) arrives. An odd beat with no held even beat of the
same group is taken and dropped, and is not counted; a second even beat
replaces the first. So the PHY must send the even beat of a word before its
odd beat, though beats of other chains and words may come between them.

Update
------

A write of 1 to ``CTRL.START`` asks for an update. It is accepted only when
the sounding is complete, no update is running and no completed set waits for
its swap. Otherwise it is refused: nothing starts and ``IRQ_STATUS.REFUSED``
is set. An accepted start takes the sounding's N and copies the reference chain and
the taps into the ``clk`` domain, so register writes during an update take effect at the next
one, clears the word count, and starts gathering at group 0.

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
when the open estimate's last value (``chest_last``) is accepted. An estimate
is open from the acceptance of its first value to that of its
``chest_last``. On the swap ``IRQ_STATUS.SWAPPED`` is set, the active set's N
becomes the update's N, and the next estimate uses the new set throughout. A
start is refused while a swap is pending, so an update never writes a set that
is about to become active.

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
- Wide values (configuration, memory data) are held stable by the sender
  while the receiver copies them.

The arrival of ``clk`` and ``aclk`` at the block's ports may differ by at
most 20 ps in ``func`` and 50 ps in ``shift``, in either direction. The SoC
must meet that, and the constraints add it to the setup and hold uncertainty
of every path between the two clocks.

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
R4).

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
       complete
     - ``regs`` keeps its configuration. An indirect access that was waiting
       or running ends with SLVERR, and one issued while ``clk`` is in reset
       ends with SLVERR at once. A start written during the reset is refused.
       ``STATUS`` reads the ``clk`` domain's reset values.
   * - ``aresetn`` alone
     - every ``aclk`` register to its reset value, pending commands are lost,
       the AXI4-Lite ports are idle
     - an update that is running continues with the configuration copied at
       its start and completes; its events are seen by ``regs`` after the
       reset only through ``STATUS``. Estimates continue through the apply
       unit.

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
     - both 10 ns, in phase, from the tester

In ``shift`` only ``test_mode`` is held by case analysis; ``scan_en`` is a
timed input with the 4.0 ns budget, so clock-gate and capture paths are timed
as well (review R6). Every flip-flop except the synchronizer stages is a scan
flip-flop. There are 16 chains: 15 balanced chains in the ``clk`` domain and
one shorter chain for the ``aclk`` domain, because no chain mixes the two
clocks (review m7). ``scan_out`` is gated by ``test_mode``. The clock gates
take ``scan_en`` on their test enable.

The chains are stitched by location after the first global placement and put
in their final order once the clock tree is built. Each chain keeps its
flip-flops, ports and output gate, but within it the flip-flops of one tree
leaf follow each other, and the leaves run from the latest clock to the
earliest. A shift link then launches and captures on the same leaf, or
launches on a later leaf than it captures on, so few links need a hold buffer
(run hold-1).

Floorplan
=========

The block fills a slot between the PHY and the steering block, four times as
long as it is tall. The twenty memories stand in one row along the north edge,
flush with it, so that the measurement banks lie above the strip where the
lanes' operand slices and ingest's word assemblers sit.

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
   * - strip below the row
     - 26.32 um
     - 112.32 - 86, on the frozen outline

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
over capacity, where the east column leaves none. The flow therefore places
the core by its connections alone. The block has one lane, and no placement of
a second lane's core has been tried.

Pins
----

Measurement and estimate ports sit on the south edge near the centre. The
calibrated output leaves on the north edge above the coefficient sets, on M5
and M7, which cross the memory row. AXI4-Lite, ``irq``, clocks, resets and
scan are on the east edge. The west edge has no pins. Signals route on M1 to
M7; M8 and M9 carry power only.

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
hang on a branch of the register tree that arrives about 50 to 60 ps before
the flip-flops. The read data has about 200 ps of hold margin, which pays for
that skew.

No repair stage buffers the memory inputs. Global routing used to (827
buffers in run route-3): its wire estimate takes every wire at its layer's
default width, and the global routes run the memory clock leaves up the
channels on M3, where the detailed router draws them on M7 at the rule's
160 nm. A leaf of about 87 um then read over 3,000 ohm instead of about 350,
the memory clocks lost their lead (0.7 ps at the fast corner), and the setup
repair there, which also mends large hold misses, buffered the memory
inputs. The global routing stage now gives each leaf its own parasitics after
every estimate, from its pin-to-pin length: M7's resistance at 160 nm, the
via stacks down to both pins, and M7's capacitance per length. That gives
333 to 339 ohm and about 13 fF a leaf, against 339 to 388 ohm and 13 to
18 fF from extraction, and a lead of 58.5 ps, and the memory inputs get no
hold buffer at any stage (run memhold-1). Sign-off's extraction reads the
leaves at M7's default width (1,225 ohm for bank 0 on route-2), which costs
the memory inputs part of their margin there: the worst reads +15.8 ps of
hold at FF on memhold-1's layout.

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

The ECO stage repairs hold against the router's own timer, which reads hold
better than sign-off on some ends, so it aims higher. We compared the two on
every endpoint of route-2 with ``make timing-correlation``. On the worst few
hundred hold ends at FF, sign-off read from 10.5 ps less to 7.1 ps more than
the flow, 1.2 ps less on average. Two things cause most of it:

- The router's extraction differs from sign-off's, which uses another
  extractor and gives the vias the kit's resistance. Timed by the router with
  sign-off's parasitics, every register, scan and memory end of route-2 came
  within 0.2 ps of sign-off.
- The port budgets count from the register nearest the mean clock arrival.
  The flow picks that register once, at SS and before the wires are
  extracted, while sign-off picks it at each corner on extracted wires. Even
  with sign-off's parasitics, the ports of ``func`` read about 10 ps apart
  (hold better and setup worse in the flow). ``scan_in[14]`` into a
  multiplier flop read +10.9 ps in the flow and +2.1 ps at sign-off.

The ECO stage's hold target is therefore 17 ps. It is the smallest whole
target that leaves 8 ps at sign-off on every end of route-2, if an end keeps
its difference once it is repaired. The ends below 17 ps in the flow read at
most 8.9 ps less at sign-off, and the ends above it were 8 ps or more at
sign-off already. Repairing route-2's routed layout to 17 ps took 487 hold
buffers, after which sign-off read +9.5 ps at FF. A change to the flow's
extraction or to the port references needs a new comparison and a new
target. On route-3 every hold end kept at least 8 ps at sign-off (+10.1 ps
at FF in ``shift``), and the flow's optimism on its worst ends was at most
9.7 ps.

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
800 MHz), within the specification's 344 lane cycles per group.
