======================================================
census-1: registers of release 1.0, before clock gates
======================================================

Release 1.1 adds clock gates to the register banks, and this run records
where release 1.0's registers stand, so that the change can be measured
against it. ``make register-census`` was run on release 1.0's synthesized
netlist and on the routed netlist of route-3, the released layout::

    make register-census CENSUS_NETLIST=<release 1.0>/synth/rcal.v CENSUS_NAME=release-1.0-synth
    make register-census CENSUS_NETLIST=<route-3>/flow/final.v CENSUS_NAME=release-1.0-final

A hold multiplexer is the cell that drives a flip-flop's D pin (through
buffers in the routed netlist) when it reads the flip-flop's own QN, or an
inverter of QN, among its inputs. The approved flip-flops have QN only, so
every register that feeds true-polarity logic needs a QN inverter. A QN
inverter counts as private when its only reader is its own flip-flop's hold
multiplexer.

Whole block
===========

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized
     - Routed (route-3)
   * - standard cells
     - 48,495
     - 59,900
   * - memories, tap cells
     - 20, 0
     - 20, 1,883
   * - flip-flops
     - 9,787
     - 9,787
   * - with a hold multiplexer
     - 6,311
     - 6,267
   * - behind one of the five clock gates
     - 7,906
     - 7,906
   * - on ``clk`` and ``aclk`` with no gate
     - 1,558 and 323
     - 1,558 and 323
   * - with a QN inverter
     - 8,158
     - 8,243
   * - QN inverters
     - 8,158
     - 8,588
   * - private QN inverters
     - 2,815
     - 2,847
   * - INVx1, all threshold voltages
     - 10,426
     - 11,770

The hold multiplexers of the synthesized netlist are 2,704 AO22x1, 2,507
AO222x2, 541 OAI22x1 and 559 of twelve other cells, of which AO21x1 (328)
and OA222x2 (156) are the largest groups.

By unit
=======

Synthesized netlist. The lane's combinational cells carry the lane's own
prefix, because synthesis keeps the lane's border but not those of its
parts, so the lane's sub-units only count registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Hold multiplexers
     - Gated
     - QN inverters
     - Private
   * - ``g_lane[0].u_lane``
     - 24,350
     - 4,559
     - 2,566
     - 4,547
     - 3,835
     - 2,277
   * - of it ``g_slice``
     - 2,352
     - 2,352
     - 2,048
     - 2,352
     - 0
     - 0
   * - of it ``u_core``
     - 1,755
     - 1,755
     - 490
     - 1,755
     - 0
     - 0
   * - of it ``u_seq``
     - 66
     - 66
     - 17
     - 66
     - 0
     - 0
   * - ``u_smoother``
     - 7,746
     - 1,858
     - 1,762
     - 1,858
     - 1,580
     - 307
   * - ``u_apply``
     - 5,306
     - 861
     - 356
     - 861
     - 599
     - 206
   * - ``u_bank``
     - 3,584
     - 579
     - 141
     - 0
     - 321
     - 0
   * - ``u_ingest``
     - 3,050
     - 994
     - 761
     - 640
     - 911
     - 15
   * - ``u_regs``
     - 1,337
     - 319
     - 274
     - 0
     - 313
     - 4
   * - ``u_coef``
     - 1,223
     - 33
     - 21
     - 0
     - 32
     - 0
   * - ``u_regs_bridge``
     - 1,047
     - 345
     - 275
     - 0
     - 343
     - 1
   * - ``u_gather``
     - 826
     - 231
     - 155
     - 0
     - 216
     - 5
   * - ``u_clkrst``
     - 27
     - 8
     - 0
     - 0
     - 8
     - 0
   * - top level
     - 19
     - 0
     - 0
     - 0
     - 0
     - 0

The five gates serve the lane core's clock (2,499 flip-flops: 1,755 in
``u_core``, 374 of the lane's own, 304 in the slices and 66 in ``u_seq``),
the lane's operand slices (2,048), the smoother (1,858), the apply unit
(861) and the ingest word assembler (640). Of the 1,881 ungated flip-flops,
``u_bank`` holds 579, ``u_ingest`` 354, ``u_regs_bridge`` 345, ``u_regs``
319 (on ``aclk``), ``u_gather`` 231, ``u_coef`` 33, the lane 12, and the
reset synchronizers 8.

Synthesized against routed
==========================

Route-3 swapped every flip-flop but the four with asynchronous set and clear
for a scan flip-flop, sized the clock gates up to ICGx3 to ICGx5, and added
12,028 top-level cells (clock tree, repair, hold and port buffers). Its
repair remapped 43 hold multiplexers into an AO21x1 (``remap*``) that reads
the rest of the function from a second cell, so that the cell at D no longer
reads QN, and one smoother register's D cell changed form. Those 44
flip-flops drop out of the hold count, because the census keeps to the cell
at D. The routed netlist also has 430 more inverters on QN, on 85 more
flip-flops, which the layout flow put in.
