Layout of release 1.8
=====================

Release 1.8 is laid out from ``rtl/`` by ``make layout`` in ``build/flow``, at the 150 MHz grade's core period,
6.667 ns, with ``clk_cfg`` at 13.334 ns, by the flow, floorplan, pins and constraints of 1.6, with 4 threads and 8 for
detailed routing. The run below was made at commit 64f167f (the RTL and flow of every later commit are the same). It
was judged at placement and global routing like every layout of 1.6, and it met the period with no overflow there,
so it was routed as it stood. Slacks are the flow's own, in ns, at the slow corner for setup and the fast corner for
hold, with the 5% derates.

Synthesis gives 29,034 cells (1.7's patched RTL gave 28,830): the host parser takes 778 cells for its room hold over
the transmit buffers' levels, and the control slave 562.

======================  ============  ============  ============  ==========  ========================
Stage                   ``clk_core``  ``clk_cfg``   ``tx_clk``    Hold        Global route overflow
======================  ============  ============  ============  ==========  ========================
detailed placement      +0.622        +1.601        -             -           -
clock trees             +0.602        -             -             +0.085      -
global routing          +0.653        +1.482        +2.739        +0.077      0 (18.81% of the resource)
detailed routing        +0.628        +1.580        +2.592        +0.095      -
ECO stage               +0.628        +1.580        +2.592        +0.095      -
final                   +0.628        +1.580        +2.592        +0.095      -
======================  ============  ============  ============  ==========  ========================

Detailed routing ends with no violation and no antenna violation, and the ECO stage found nothing to repair and
added no cell. Utilization is 50%. ``make clock-report`` gives a spread of ``clk_core`` over its 7,220 sinks of
0.455 ns at the slow corner (6.8% of 6.667 ns, 6.1% of 7.5 ns), with the SRAMs' clock 0.291 ns ahead of the registers'
mean. The fill put 700,751 tiles into seven layers in 95 s and met the density of every filled layer.
