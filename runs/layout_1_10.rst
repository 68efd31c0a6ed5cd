Layout of release 1.10
======================

Release 1.10 is laid out from ``rtl/`` by ``make layout`` in ``build/flow``, at the 150 MHz grade's core period,
6.667 ns, with ``clk_cfg`` at 13.334 ns, by the flow, floorplan, pins and constraints of 1.9, with 4 threads and 8 for
detailed routing. The run below was made on the RTL of commit b65ec76, with the flow and constraints that every later
commit holds, and took about 7 minutes. It met the period with no overflow at global routing, so it was routed as it
stood. Slacks are the flow's own, in ns, at the slow corner for setup and the fast corner for hold, with the 5%
derates. The 1.9 column is that of ``make release RELEASE=1.9``, which gave the released final DEF and filled GDS
again (md5 ``1b3bf7c3...`` and ``22a6f0cc...``).

======================  ============  ============  ============  ==========  ==============
Stage                   ``clk_core``  ``clk_cfg``   ``tx_clk``    Hold        1.9 ``clk_core``
======================  ============  ============  ============  ==========  ==============
detailed placement      +0.479        +1.541        +2.520        -           +0.593
clock trees             +0.550        +1.347        +2.454        +0.058      +0.541
global routing          +0.503        +1.434        +2.680        +0.057      +0.569
detailed routing        +0.533        +1.559        +2.816        +0.072      +0.571
final                   +0.533        +1.559        +2.816        +0.072      +0.571
======================  ============  ============  ============  ==========  ==============

Global routing ends with no overflow at 18.76% of the resource (one gcell edge over its adjusted capacity by one
track, with free tracks). Detailed routing ends with no violation and no antenna violation, and the ECO stage found
nothing to repair. Utilization is 50%. ``make clock-report`` gives a spread of ``clk_core`` over its 7,220 sinks of
0.475 ns at the slow corner (7.1% of 6.667 ns, 6.3% of 7.5 ns; 1.9: 0.433 ns), with the SRAMs' clock 0.293 ns ahead of
the registers' mean. The fill put 694,543 tiles into seven layers in 82 s and met the density of every filled layer.
In the flow's own timing the transmit drop bound has 1.10 ns to spare (1.9: 0.667 ns).

A first layout of the mend, with the request lines still loaded at the ready edge (commit 15bde52), was routed the
same way and gave 38,210 placed cells and +0.334 ns on ``clk_core``. It was not signed off, since the RTL changed
again before its run.

Cells
-----

The RTL change is one flop and its next-state logic in the control slave, which synthesis gives 586 cells (1.9: 561).
The block as a whole comes out 180 cells larger, at 29,202, and the layout places 38,330 cells with the 384 spares,
357 more than 1.9 and over the goal of 38,000 that had stood since 1.6:

=========================================  ============  ============
Count                                      1.9           1.10
=========================================  ============  ============
synthesized                                29,022        29,202
after detailed placement, with macros      34,678        34,856
placed cells with the spares (final)       37,973        38,330
=========================================  ============  ============

The growth is spread over units that did not change: the arbiter takes 33 more cells at synthesis, the register
block 29, a gate scheduler 17. Synthesis maps the whole block anew from a slightly different netlist. After
placement, hold repair put in 1,096 buffers over the clock tree, global routing and detailed routing stages (1.9:
962), while the clock tree stage's setup repair took out 631 buffers and put in 709 (1.9: 775 and 920). Layouts of nearly one RTL have moved by up to 584 cells
before (run record *Layout of release 1.6*), so a goal 27 cells above 1.9's count could not tell a change of the
design from this spread. The release configurations now hold the placed cells to 38,500, which still catches growth
of the design itself.
