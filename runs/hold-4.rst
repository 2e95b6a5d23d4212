=====================================================================
hold-4: the clk-aclk crossing hold buffers traced to their causes
=====================================================================

Hold repair put 1,663 buffers on rcal's ``clk``-``aclk`` crossings in
route-9 and 1,591 on rcal2's in rcal2-route-3, four fifths of each block's
hold buffers. We ran ``make hold-classes``, extended to split the crossings
by mode and direction and to break the hold requirement of the worst ends
into its parts, on both layouts' checkpoints. The report of
``9_scan_order``, behind the clock tree and before any hold repair, times the
placement's wire estimate as the repair saw it.

Where the buffers are
=====================

Every crossing buffer is bound by ``shift`` at FF: its tightest path is a
``shift`` path. At the final ``13_eco`` checkpoint:

.. list-table::
   :header-rows: 1

   * - Crossing buffers, by the tightest path
     - rcal, route-9
     - rcal2, rcal2-route-3
   * - ``shift``, ``clk`` to ``aclk``
     - 592
     - 640
   * - ``shift``, ``aclk`` to ``clk``
     - 1,071
     - 951
   * - ``func``, either direction
     - 0
     - 0

Before repair, the crossing ends under the repair's 10 ps target, each scene
taken on its own:

.. list-table::
   :header-rows: 1

   * - Ends under 10 ps
     - rcal
     - rcal2
   * - ``shift`` at FF, ``clk`` to ``aclk``
     - 147, worst -47.6 ps
     - 141, worst -52.8 ps
   * - ``shift`` at FF, ``aclk`` to ``clk``
     - 212, worst -73.4 ps
     - 194, worst -65.7 ps
   * - ``func`` at FF
     - 310
     - 318
   * - ``func`` at SS
     - 114
     - 107

The parts of the requirement
============================

The 20 worst ends at FF are the same paths in both modes: the register
file's ``aclk`` registers (memory write data and the access address) into
the bridge's ``clk`` registers, each a register straight into a register.
The report times each path as sign-off does and again without derates; the
parts add up to the slack within 0.001 ps on every row. Ranges over the 20,
in ps:

.. list-table::
   :header-rows: 1

   * - Part
     - rcal ``func``
     - rcal ``shift``
     - rcal2 ``func``
     - rcal2 ``shift``
   * - slack
     - -43.4 to -34.0
     - -73.4 to -64.0
     - -35.7 to -26.7
     - -65.7 to -56.7
   * - hold uncertainty with the port difference
     - 28.0
     - 58.0
     - 28.0
     - 58.0
   * - launch latency (``aclk``), as timed
     - 295.1 to 297.7
     - same
     - 284.2 to 288.0
     - same
   * - capture latency (``clk``), as timed
     - 344.4 to 346.5
     - same
     - 330.0 to 337.5
     - same
   * - derate share of launch and capture
     - -15.7 to -15.5, +16.4 to +16.5
     - same
     - -15.2 to -15.0, +15.7 to +16.1
     - same
   * - common path credit
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - library hold time
     - 0.5 to 5.4
     - same
     - 0.1 to 5.0
     - same
   * - data delay
     - 39.6 to 48.1
     - same
     - 45.4 to 52.8
     - same

On rcal's worst end the requirement is 58.0 + 18.2 (skew without derates)
+ 31.9 (derates) + 5.3 (hold time) = 113.4 ps in ``shift`` against 40.0 ps
of data, slack -73.4 ps; in ``func`` 30 ps less. ``shift`` binds, through
the 30 ps by which its port difference (50 ps) exceeds ``func``'s (20 ps).
Behind it, the derates on the two trees, which share nothing since the
clocks start at separate ports, and the skew between the crossing registers
take about 49 ps, more than a register's clock-to-output and wire, so
``func`` misses as well, by up to 43 ps. The skew is local: ``aclk``'s tree
was aligned to ``clk``'s on the means of all registers (321 and 319 ps at FF
in sign-off), while the bridge's ``clk`` registers sit on leaves about 8 ps
later than ``clk``'s mean and the register file's ``aclk`` registers about
10 ps earlier than ``aclk``'s.

What follows
============

The block specification (section "Scan clocking") weighs the fixes. We took
two: a clock multiplexer that runs the ``aclk`` domain on ``clk`` in scan
test, which takes ``shift``'s port difference away, and an alignment of
``aclk``'s tree that balances the crossings' hold rather than the means,
which takes up the skew. ``func``'s 20 ps and the derates stay, so the
crossings still need buffers. ``make hold-classes`` now also holds the final
layout's crossing buffers to the release's goal of 500 and fails above it
(seen failing on route-9's 1,663).
