ECO stage and the closing layouts
=================================

The transmit port change (commit b444b0e) took the layout through every stage again. The runs
below led to the layout ``route_11``, on which the whole sign-off run is recorded.

Global route overflow
---------------------

``route_5`` stopped at global routing with one edge over its capacity. A route of our own from the
tree stage's database, with a fresh congestion report, placed it (for ``route_9``) on Metal4 in the die margin west
of the west macro column (gcell 0 to 7.2 um, 424.8 to 432 um)::

    Metal4          627809        111422           17.75%             0 /  1 /  1
    comment: capacity:22 usage:23 congestion:1

The guides through that gcell belong to the crossing buffer of transmit port 0 and its neighbours,
which sit in the channel between the two egress 0 macros and reach the south band. The macros
block Metal1 to Metal4, so vertical wires between the channels of a column can only pass in the
7.7 um margin or at the column's inner end. A route of the ``route_9`` database with 100 rounds
and no early end left the same edge over. ``route_6``, the same netlist with the tie cells still split by
repair, happened to route, which shows how thin the margin was.

From ``route_10`` on, each column stands 10 um in from the core edge. The strip holds no row
(the 6 um halo and the 14 um row minimum cut it), so it doubles the corridor. The global route
then had no overflow in either round.

Tie cells
---------

Repair gave each of the 2,060 SRAM test and mask pins a tie cell of its own, packed into the
channel mouths under the macros (``RSZ-9912 ... added 2060``). The global placement script now
follows the tie nets through the buffers that synthesis put behind them, and ties each group of
at most eight neighbouring macro pins within 40 um to one tie cell under dont_touch. The layout
holds 357 tie cells, and 44,447 standard cells without fill (46,411 in ``route_4``).

ECO
---

``make eco`` runs ``flow/eco.tcl`` on the routed database. Its report for ``route_11``::

    port scan_en: 2 of 2 loads had no buffer, eco_port_buffer17675 added
    port scan_in[0]: 1 of 1 loads had no buffer, eco_port_buffer17676 added
    port scan_mode: 1 of 2 loads had no buffer, eco_port_buffer17677 added
    clk_cfg leg: 0 delay cells, leads clk_core by -0.374 ns
    cells added: eco_port_buffer17675, eco_port_buffer17676, eco_port_buffer17677

Sign-off had failed ``electrical`` on ``route_10`` with ``port_buffers: 1 ports meet logic with no
buffer or pad between: scan_in[0]``. Setup repair at detailed placement removes buffers, and it had
taken out the ones that the scan stitching put on these three ports. The ECO routes only the
nets that it touched (the ports' nets and the new buffers' outputs), and the layout after it had
no router markers and no antenna violation.

=========  =========  =========  ========  ========
Run        setup      hold       overflow  result
=========  =========  =========  ========  ========
route_5    -          -          1         stopped at global route
route_6    +1.065 ns  +0.092 ns  0         routed, not signed off
route_9    -          -          1         stopped at global route
route_10   +1.113 ns  +0.092 ns  0         sign-off ``electrical`` failed (scan_in[0])
route_11   +1.113 ns  +0.092 ns  0         ECO added 3 port buffers
=========  =========  =========  ========  ========

Setup and hold are the router's own figures on extracted wires at the final stage. The shift-mode
clock spread is in the record on the shift-mode clock spread, and the sign-off figures in
``runs/signoff.csv``.
