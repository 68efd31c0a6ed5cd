Layout of release 1.9
=====================

Release 1.9 is laid out from ``rtl/`` by ``make layout`` in ``build/flow``, at the 150 MHz grade's core period,
6.667 ns, with ``clk_cfg`` at 13.334 ns, by the flow, floorplan, pins and constraints of 1.8, with 4 threads and 8 for
detailed routing. The run below was made on the RTL of commit 5930de0, with the flow and constraints that every later
commit holds, and took about 7 minutes. It met the period with no overflow at global routing, so it was routed as it
stood. Slacks are the flow's own, in ns, at the slow corner for setup and the fast corner for hold, with the 5%
derates. The 1.8 column is that of ``make release RELEASE=1.8``, which gave the released final DEF again.

Synthesis gives 29,022 cells (1.8: 29,034). The control slave keeps 561 cells with two more flops, the two response
outputs beside their internal copies.

======================  ============  ============  ============  ==========  ==============
Stage                   ``clk_core``  ``clk_cfg``   ``tx_clk``    Hold        1.8 ``clk_core``
======================  ============  ============  ============  ==========  ==============
detailed placement      +0.593        +1.429        +2.548        -           +0.622
clock trees             +0.541        +1.318        +2.531        +0.058      +0.602
global routing          +0.569        +1.474        +2.573        +0.073      +0.653
detailed routing        +0.571        +1.542        +2.602        +0.083      +0.628
final                   +0.571        +1.542        +2.602        +0.083      +0.628
======================  ============  ============  ============  ==========  ==============

Global routing ends with no overflow at 18.55% of the resource (one gcell edge over its adjusted capacity by one
track, with free tracks). Detailed routing ends with no violation and no antenna violation, and the ECO stage found
nothing to repair. Utilization is 50%. ``make clock-report`` gives a spread of ``clk_core`` over its 7,220 sinks of
0.433 ns at the slow corner (6.5% of 6.667 ns, 5.8% of 7.5 ns; 1.8: 0.455 ns), with the SRAMs' clock 0.301 ns ahead of
the registers' mean. The fill put 699,465 tiles into seven layers in 106 s and met the density of every filled layer.

The setup slack of ``clk_core`` is 57 ps below 1.8's at the final stage. Its worst path now runs from the first
SRAM of egress 0 to that egress's read data register, where 1.8's ran from way 0 of the address table to its entry
register. Neither touches the control slave, whose change is two flops on ``clk_cfg``. Placement and clock tree
synthesis found another solution for the whole block from a slightly different netlist. The transmit drop bound has
0.667 ns to spare in the flow's own timing, against 1.014 ns in 1.8: the ``rst_core_n`` pin now reaches its first gate
through 12 repair buffers in 1.65 ns, where 1.8 had 4 buffers and 0.70 ns (run record *Hand-off of release 1.9*). The sign-off
figures of both grades are in the README, section Status.
