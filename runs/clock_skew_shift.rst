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

What changed
------------

- The ECO stage (``flow/eco.tcl``) measures the mean shift-mode arrival of every domain and puts
  delay cells on the test leg of any mux whose domain leads the ``clk_core`` tree by more than
  0.1 ns. On ``route_11`` it found no such leg and added none.
- The layout ``route_11`` differs from ``route_4`` by the RTL change in the transmit port, the
  routing strip beside the macro columns and the shared tie cells. Its ``clk_cfg`` tree arrives
  0.19 ns earlier in the functional mode (the balance loop of the tree stage stops anywhere within
  0.1 ns of the ``clk_core`` mean), and the shift-mode spread fell with it.

We did not buffer the test legs at the pin, which would speed the ``clk_cfg`` leg. That would
also lighten the ``clk_core`` pin net and move the functional ``clk_core`` tree, which the port
budgets and the ``clk_core`` to ``clk_cfg`` balance count from.

Results
-------

=========================  ================  ================
Figure                     ``route_4``       ``route_11``
=========================  ================  ================
clk_test spread, slow       0.614 ns (own)    0.418 ns (own)
clk_test spread, fast       0.217 ns (own)    0.149 ns (own)
``clk_core`` + ``clk_cfg``  0.214 ns (own)    0.314 ns (own)
sign-off clock_skew_ns      0.617 ns          0.439 ns
shift hold, fast corner     see sign-off      0.092 ns (router's report after the ECO)
=========================  ================  ================

The margin to 0.6 ns rests on the ``clk_cfg`` tree's place inside the balance window, so a later
layout can lose it. The clock report fails the build when it does.
