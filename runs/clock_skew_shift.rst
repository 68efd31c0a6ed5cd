Shift-mode clock spread
=======================

In the shift mode ``clk_test`` enters on the ``clk_core`` pin and reaches every register. The
``clk_core`` tree takes it straight from the pin, and the receive, transmit and control trees take
it through the test input of their root muxes. Sign-off judges the spread of ``clk_test`` over all
of them against 0.6 ns. On the signed-off layout ``route_4`` it read 0.617 ns
(``clock_skew_ns``), and we listed it as open.

Cause
-----

We extended the clock report to the shift mode. Each sink keeps the name of its functional domain,
so the legs through the muxes show apart (``make clock-report``, tables
``clock_shift_slow.txt`` and ``clock_shift_fast.txt``, extracted wires, no derates). On
``route_4`` at the slow corner::

    test:clk_core    slow      7181     1.912     2.126     0.214  pass
    test:rx_clk0     slow       674     2.136     2.270     0.135  pass
    test:rx_clk2     slow       674     2.208     2.320     0.112  pass
    test:clk_cfg     slow        95     2.435     2.526     0.090  pass
    clk_test+all     slow      9426     1.912     2.526     0.614  FAIL skew over 0.6

No leg arrives early. Every mux domain arrives after the ``clk_core`` tree, and the spread runs
from the earliest ``clk_core`` register to the ``clk_cfg`` tree, whose leg adds about 0.5 ns to
its functional arrival. The test legs hang on the ``clk_core`` pin net, which also carries the long
wires to the four muxes on the south edge, so the leg into the ``clk_cfg`` mux sees a slow edge.
Delay cells on a leg can only make it later, so they cannot narrow this spread.

What changed first
------------------

- The ECO stage (``flow/eco.tcl``) measures the mean shift-mode arrival of every domain and puts
  delay cells on the test leg of any mux whose domain leads the ``clk_core`` tree by more than
  0.1 ns. On ``route_11`` it found no such leg and added none.
- The layout ``route_11`` differs from ``route_4`` by the RTL change in the transmit port, the
  routing strip beside the macro columns and the shared tie cells. Its ``clk_cfg`` tree arrived
  0.19 ns earlier in the functional mode, and the shift-mode spread fell with it to 0.418 ns.
  That margin rested on where the balance loop of the tree stage happened to stop.

The real cause
--------------

The next layout (the cell-count changes of ``route_12`` without any clock change) read 0.857 ns
at the slow corner, with the ``clk_cfg`` leg 0.760 ns behind ``clk_core``. Its DEF shows where the
test legs hang::

    - clk_core ( PIN clk_core ) ( clk_core_trunk_011603 A ) ( clkbuf_0_clk_core A ) ...
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_cfg_clock_mux.u_cell A1 ) ...

The clock builder takes the four port-clock muxes and the ``clk_cfg`` mux as sinks of
``clk_core`` and builds a small tree from the pin to all five. That tree balances the near
``clk_cfg`` mux against the muxes on the far edges, so its test input waits for the far ones.
The port-clock trees are shallow, so the wait brings them level with ``clk_core``. The
``clk_cfg`` tree, however, is already balanced against ``clk_core`` in the functional mode by the
trunk and the balance buffers, and the wait comes on top of that.

What changed then
-----------------

- The tree stage takes the test input of the ``clk_cfg`` mux off before the tree is built and puts
  it back on the ``clk_core`` pin net after it, so the leg adds only the short wire from the pin,
  which sits 5 um from the ``clk_cfg`` pin. The functional trees are untouched.
- With that, the ``clk_cfg`` leg led ``clk_core`` by 0.108 ns, and the ECO put one
  ``sg13g2_dlygate4sd3_1`` on it, which overshot to a lag of 0.498 ns and a spread of 0.588 ns.
  The ECO now uses ``sg13g2_dlygate4sd1_1`` (about 0.2 ns at the slow corner), so each cell
  leaves the leg nearer to ``clk_core`` than it was. On ``route_12`` it added one and left the
  leg 0.107 ns behind.

Results
-------

Own figures come from ``make clock-report`` (extracted wires, no derates). Sign-off's figure is
its ``clock_skew_ns``.

============================  ===============  ===============  ===============
Figure                        ``route_4``      ``route_11``     ``route_12``
============================  ===============  ===============  ===============
clk_test spread, slow         0.614 ns         0.418 ns         0.322 ns
clk_test spread, fast         0.217 ns         0.149 ns         0.093 ns
``clk_core`` + ``clk_cfg``    0.214 ns         0.314 ns         0.366 ns
sign-off clock_skew_ns        0.617 ns         0.439 ns         see ``runs/signoff.rst``
shift hold, fast corner       see sign-off     0.092 ns         0.104 ns (router, after the ECO)
============================  ===============  ===============  ===============

The failed intermediate layouts (0.857 ns without the fix, 0.588 ns with the large delay cell)
went no further than the clock report, which is quoted above.
