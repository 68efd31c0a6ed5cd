ECO study of release 1.4 on the 1.3 layout
==========================================

Release 1.4 drops the transmit frame in flight without a ``tx_clk`` edge (commit 9b4adbc, interface note, section
Resets and lost clocks). In cells, each transmit port needs a reset synchronizer ``u_drop_sync`` (2 flops and 2 ORs
with ``scan_mode``), the clear pins of ``request_stages`` and the 18 output-stage flops moved from their tie cells to
the synchronizer, 12 pin gates (register AND ``tx_drop_n``) at the output buffers, and one flop (``down_clocked``)
and one AND at the write side of its buffer. Shared are ``u_reset_ctrl.tx_lost`` and the gate that makes
``tx_drop_n``. Synthesis of that RTL gives the same cells: ten new flops (two synchronizer stages and
``down_clocked`` per port, and ``tx_lost``) and one two-input gate per transmit pin. The released 1.4 RTL waits for
``core_down`` through two flops (``u_down_sync``) in place of ``down_clocked``, one more flop a port, which needs
one more spare flop at each write side and changes nothing below.

We checked whether this fix maps onto the spare cells of the routed 1.3 layout, and how the drop path would time.

How the figures were made
-------------------------

``make eco-study`` runs ``scripts/eco_study.tcl`` twice on 4 threads. It reads the final DEF of release 1.3 as
``make release RELEASE=1.3`` builds it from c47e65b (md5 4a0859645a07b0f5eeb90244e4e2db1c) with the kit's slow
Liberty and the functional constraints of c6ef5f7 (md5 c304826fdda107492268d5ea63e40fd4), with the study script of
md5 c9ceea8236e8e2b20ac0aed9e246bc50. A first run on the constraints of bfba70b, which bounded the path at 5.0 ns
to the pins and took the input delay of ``rst_core_n`` at the mean ``clk_core`` arrival, gave the same spare counts
and wire lengths and a worst slack of -4.572 ns. Every cell is found by query: the transmit pins and the buffers that drive
them, the flops behind those buffers, ``request_stages``, the write-side registers, the ``spare_*`` cells and
``u_reset_ctrl.port_reset[3]``, the flop that already samples the lost decision of ``tx_clk``.

- Reach is 150 um, the rule by which the transmit spare groups were placed. At the platform's signal wire RC
  (2.07 ohm/um, 0.173 fF/um) such a wire is 0.31 kOhm and 26 fF, a few tens of ps behind a spare of drive 1.
- A spare counts for a function when it stands within reach of the nearest cell that the function serves (its
  output buffer for a pin gate, the 21 cleared flops for the synchronizer, the write-side registers). The test is
  loose on purpose, so that a shortfall cannot come from the test.
- AND functions are an AND, a mux with A0 on its tie, a NAND with an inverter, or a NOR with two inverters, all
  from one group. A group of two inverters therefore gives at most 3 AND functions.
- The spares copy makes the drop path of spare cells in memory, each pin gate the free AND or mux nearest its
  output buffer at any distance, and times it. The placed copy puts new cells (``sg13g2_and2_1``, ``sg13g2_buf_2``)
  exactly on those points and runs ``repair_design``, as a bound of what a new layout could give.
- Every net is estimated from placement. The constraints count the drop path as they do in sign-off: a bound of
  7.2 ns with the 3.2 ns output delay of the transmit pins, that is 4.0 ns from the ``rst_core_n`` pin or from the
  clock pin of the lost decision's register to the transmit pins.

Transmit ports
--------------

All 21 clear pins of each port sit on tie cells today, as expected. Positions are cell centres in um.

.. list-table:: Port 0
   :header-rows: 1

   * - Item
     - Figure
   * - output-stage flops, 18
     - x 408 to 721, y 9 to 293
   * - output buffers, 12
     - x 244 to 405, y 9 to 13
   * - ``request_stages``, 3
     - x 748 to 767, y 285 to 289
   * - write side, 9
     - x 729 to 772, y 376 to 403
   * - spares within 150 um of any of these
     - 60 (groups spare_00, spare_01, spare_03, spare_04, spare_09)
   * - groups within 150 um of the output buffers
     - spare_04 (9 um)
   * - AND functions at the output buffers
     - 3 for 12 pin gates
   * - allocated within reach (AND, OR, flop, buffer)
     - 4/13, 2/2, 3/3, 5/5

.. list-table:: Port 1
   :header-rows: 1

   * - Item
     - Figure
   * - output-stage flops, 18
     - x 652 to 876, y 9 to 886
   * - output buffers, 12
     - x 642 to 810, y 9 to 13
   * - ``request_stages``, 3
     - x 824 to 864, y 289 to 312
   * - write side, 9
     - x 926 to 987, y 841 to 875
   * - spares within 150 um of any of these
     - 60 (groups spare_03, spare_05, spare_07, spare_08, spare_09)
   * - groups within 150 um of the output buffers
     - spare_09 (9 um)
   * - AND functions at the output buffers
     - 3 for 12 pin gates
   * - allocated within reach (AND, OR, flop, buffer)
     - 4/13, 2/2, 3/3, 3/5

.. list-table:: Port 2
   :header-rows: 1

   * - Item
     - Figure
   * - output-stage flops, 18
     - x 1364 to 2030, y 9 to 285
   * - output buffers, 12
     - x 1324 to 1485, y 9 to 13
   * - ``request_stages``, 3
     - x 1552 to 1906, y 316 to 319
   * - write side, 9
     - x 1903 to 1951, y 338 to 372
   * - spares within 150 um of any of these
     - 28 (groups spare_12, spare_13, and 2 cells each of spare_10 and spare_19)
   * - groups within 150 um of the output buffers
     - spare_13 (6 um)
   * - AND functions at the output buffers
     - 3 for 12 pin gates
   * - allocated within reach (AND, OR, flop, buffer)
     - 4/13, 2/2, 3/3, 3/5

The shared flop and gate find spares in reach (spare_17_flop1 at 78 um of ``port_reset[3]``, spare_17_and). Flops
and ORs are enough on every port. The pin gates are not: each port has exactly one group at its output buffers, and
spare groups were placed for a synchronous clear of the write side, not for a gate on every pin. Ports 1 and 2 also
miss the two buffers of their local ``tx_drop_n`` net. The full lists by cell, with distances to each class of
served cell, are in ``build/eco-study-1.4/eco_study_spares.txt``.

Wire lengths
------------

From the spares copy, cell centre to cell centre:

- pin gates to their output buffers: 130 um for the one in reach (tx0_data[0]), 419 to 1139 um for the other 35
- ``tx_drop_n`` gate (spare_04_mux) to the ``rst_core_n`` input buffer 344 um, to ``tx_lost`` 1752 um
- ``tx_drop_n`` trunk to the three port buffers 1091 um, and the port nets 1944 to 2596 um each (spanning length)
- the same net unbuffered, gate to 36 pin gates and 3 ORs, 5054 um. The block's own pins alone, ``rst_core_n``
  to the 36 transmit pins, span 1521 um, which no layout of the fix can go below.

In the placed copy the trunk is 1424 um and each port net 504 to 562 um.

Timing
------

Slow corner, worst pin per port, with the drop path counted from the ``rst_core_n`` pin. The lost decision stands
in the copies as ``port_reset[3]``, whose arrival here carries its clock insertion.

.. list-table::
   :header-rows: 1

   * - Path
     - Spares copy, arrival / slack (ns)
     - Placed copy, arrival / slack (ns)
   * - ``rst_core_n`` to tx0
     - 5.898 / -1.898
     - 2.867 / +1.133
   * - ``rst_core_n`` to tx1
     - 6.814 / -2.814
     - 3.043 / +0.957
   * - ``rst_core_n`` to tx2
     - 5.933 / -1.933
     - 3.117 / +0.883
   * - lost decision to the transmit pins, worst
     - slack -4.755
     - slack -1.053
   * - limit violations on the new nets
     - 23 (slew, capacitance, fanout 13 on the port buffers)
     - 0

The worst path from the pin in the spares copy (``drop_path_spares.rpt``) runs through ``spare_04_mux``, which
makes ``tx_drop_n`` 344 um from the input buffer, ``spare_09_buf1``, which drives 13 loads over 2.6 mm, and
``spare_05_mux``, a pin gate 1.1 mm from its output buffer. Even with cells on the ideal points, the lost decision's
path misses by about 1 ns before timing repair, because one ``sg13g2_and2_1`` drives 1.4 mm of trunk.

Verdict
-------

The fix cannot be made in metal alone. Each port needs 12 pin gates next to its output buffers and the spares there
give 3, so 27 of the 36 pin gates have no spare within 150 um. Taking spares at any distance instead, the drop paths
miss their bound by up to 4.755 ns. Release 1.4 therefore needs a new layout of the fixed RTL on the 1.3 outline, pins
and pin order.

That layout must build the ``tx_drop_n`` tree for timing, which the router's repairs do once the path is
constrained.

What was not checked
--------------------

- The fast corner, hold, and the shift mode (``constraints/swf_shift.sdc``).
- Extracted parasitics. Old and new nets alike were estimated from placement, and no wire was routed.
- The synchronizers, the clear nets to the 21 flops, ``down_clocked`` and the pointer AND were counted, not built.
  The copies carry only each synchronizer's OR as a load on ``tx_drop_n``, and ``tx_lost`` keeps its D on its tie.
- Room on the ``tx_clk`` and ``clk_core`` leaves for the new flops, scan stitching, and the metal fill of 1.3, which a
  metal change would have to cut.
- The allocation is greedy, so its counts are no proof. The AND capacity at the output buffers does not depend on
  its order. A NOR fed by the output flop's Q_N and an inverted ``tx_drop_n`` would give one more AND per group,
  4 for 12, and was not counted.
- Repair in the placed copy ran over the whole copy with the default settings, and ``repair_timing`` was not run.
- Equivalence of any mapping with the 1.4 RTL.

``make eco-study-fails`` runs the study on the same layout with every spare renamed, and the study stops with
``FAIL build/eco-study-1.4/bad-case/no_spares.def holds no spare_* cells``.
