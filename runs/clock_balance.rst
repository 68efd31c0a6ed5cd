Clock trees: trunks, balance and the SRAM clock pins
====================================================

Runs ``cts_builder``, ``cts_trunk8``, ``cts_trunk4`` and ``cts_sram_leaves`` built the six trees on the placed
block and were judged on placement estimates, with clusters of at most 8 sinks and a skew bound of 0.3 ns.
Latencies below are from the timer at the slow corner with the derates of the constraints, unless a row says
otherwise.

Trees from the builder alone
----------------------------

The builder started each tree at its pin. ``clk_cfg`` only clocks the slave in the south band and came out far
ahead of ``clk_core``::

    Clock clk_cfg    0.94    1.10 latency
    Clock clk_core   1.57    2.08 latency

The two trees must be balanced to each other, so we gave both a trunk from the south end of the west edge to the
middle of the core and let the trees start there. The earlier of the two then gets buffers at the end of its
trunk until the mean arrivals lie within 0.1 ns.

Trunk delay
-----------

With eight ``sg13g2_buf_8`` stages the trunk alone took 1.16 ns, and the latest ``clk_core`` register was clocked
at 3.11 ns. Four ``sg13g2_buf_16`` stages about 460 um apart, with one more at the pin, cut the trunk to about
0.6 ns.

SRAM clock pins
---------------

The builder put the ten SRAMs on a tree of their own. Measured by our own report on the placement estimates, without
derates, they came about 0.5 ns before the flops::

    clk_core  earliest g_egress[0].u_egress.u_buffer1.u_macro/A_CLK   2.369
    clk_core  latest   g_tx_port[1].u_tx_port.u_buffer.g_word[6].word[42]$_DFF_P_/CLK   3.131

The SRAM clock pins are now taken off before the tree is built and each is hung on the nearest leaf of the register
tree. Clusters of 7 leave every leaf room for one more pin under the fanout limit of 8.

Results
-------

===================  ==============  ===========  ===========  ==========
Run                  clk_core (ns)   skew (ns)    WNS (ns)     hold (ns)
===================  ==============  ===========  ===========  ==========
cts_builder          1.57 to 2.08    0.51         0.935        0.033
cts_trunk8           2.18 to 3.11    0.93         0.885        0.062
cts_trunk4           2.37 to 3.13    0.76 (own)   0.858        0.061
cts_sram_leaves      2.33 to 2.85    0.52 (own)   1.060        0.045
===================  ==============  ===========  ===========  ==========

The rows marked "own" are from the clock report on the placement estimates without derates. On the extracted
routes the same tree measures 1.95 to 2.16 ns for ``clk_core`` (run ``route_2``).

Nothing in these runs was routed, so congestion and the extracted figures were not checked here.
