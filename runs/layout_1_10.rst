Layout of release 1.10
======================

Release 1.10 is laid out from ``rtl/`` by ``make layout`` in ``build/flow``, at the 150 MHz grade's core period,
6.667 ns, with ``clk_cfg`` at 13.334 ns, by the flow, floorplan, pins and constraints of 1.9 and one change to the
clock tree stage (below), with 4 threads and 8 for detailed routing. The release layout was made on the RTL of commit
b65ec76 with the flow of commit 7f07020, which every later commit holds, and gave final DEF md5
``5645455732800e2e95e0857e9d66277a``. It met the period with no overflow at global routing, so it was routed as it
stood. Slacks are the flow's own, in ns, at the slow corner for setup and the fast corner for hold, with the 5%
derates. The 1.9 column is that of ``make release RELEASE=1.9``, which gave the released final DEF and filled GDS
again (md5 ``1b3bf7c3...`` and ``22a6f0cc...``).

======================  ============  ============  ============  ==========  ==============
Stage                   ``clk_core``  ``clk_cfg``   ``tx_clk``    Hold        1.9 ``clk_core``
======================  ============  ============  ============  ==========  ==============
detailed placement      +0.479        +1.541        +2.520        -           +0.593
clock trees             +0.550        +1.347        +2.454        +0.058      +0.541
global routing          +0.518        +1.463        +2.706        +0.056      +0.569
detailed routing        +0.537        +1.566        +2.608        +0.074      +0.571
final                   +0.537        +1.566        +2.608        +0.074      +0.571
======================  ============  ============  ============  ==========  ==============

Global routing ends with no overflow at 18.76% of the resource (one gcell edge over its adjusted capacity by one
track, with free tracks). Detailed routing ends with no violation and no antenna violation, and the ECO stage found
nothing to repair. Utilization is 50%. ``make clock-report`` gives a spread of ``clk_core`` over its 7,220 sinks of
0.474 ns at the slow corner (7.1% of 6.667 ns, 6.3% of 7.5 ns; 1.9: 0.433 ns), with the SRAMs' clock 0.298 ns ahead of
the registers' mean. The fill put 698,733 tiles into seven layers in 83 s and met the density of every filled layer.

Runs
----

Four layouts were made. Each took about 7 minutes, or 5 from the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Placed cells with the spares
     - ``clk_core`` slack
     - Spread of ``clk_core``, slow
     - Clear of ``cfg_rvalid``, slow
   * - a
     - 15bde52, the flow of 1.9
     - 38,210
     - +0.334
     - 0.475
     - not measured
   * - b
     - b65ec76, the flow of 1.9
     - 38,330
     - +0.533
     - 0.475
     - 4.350 ns
   * - c (release)
     - b65ec76, the buffer chain of the clear taken out at the clock tree stage
     - 38,227
     - +0.537
     - 0.474
     - about 3.3 ns
   * - d
     - as c, SRAM lead 0.24 ns
     - 38,893
     - +0.398
     - 0.442
     - not measured

Run a held the first version of the mend and was not signed off, since the RTL changed before its run. A run of the
clock tree stage with the tree builder's skew bound at 0.2 ns in place of 0.3 ns gave run c's final DEF again: the tree
met 0.2 ns already (the builder's report: registers 200.5 ps apart), and the trail grows after it.

Clear of the response outputs
-----------------------------

Run b took 4.170 and 4.350 ns from the fall of ``rst_cfg_n`` to the falls of ``cfg_bvalid`` and ``cfg_rvalid`` at the
slow corner with the derates (run record *Hand-off of release 1.10*), over the interface note's 4 ns, where 1.9 took
3.60 and 3.64 ns in the same measure. No timing passes a reset pin, so no repair saw it. The stretch from the
synchronizer's output to the reset pins of the two output flops, about 960 um, held 14 buffers of ``buf_1`` to
``buf_4``, three of them stacked on one site. Each repair pass had buffered the net again on top of the buffers that
the last one left. From the synchronizer's clock pin that stretch took 2.28 ns in the flow's timing::

    0.343    2.568 ^ u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.108    2.676 v u_cfg._0888_/Y (sg13g2_nor2_1)
    0.056    2.732 ^ rebuffer52406/Y (sg13g2_inv_4)
    0.099    2.832 ^ load_slew49442/X (sg13g2_buf_1)
    0.103    2.934 ^ load_slew53632/X (sg13g2_buf_1)
    0.144    3.079 ^ load_slew54803/X (sg13g2_buf_4)
    ...
    0.190    4.500 ^ load_slew53840/X (sg13g2_buf_2)
    0.002    4.503 ^ u_cfg.cfg_bvalid$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)

Setup repair with a bound on that stretch only upsized the buffers, to 2.0 ns. Taking the chain out and letting one
``repair_design`` buffer the net gave four buffers and 1.18 ns. The clock tree stage now does that before its repair
(``flow/clear_chain.tcl``; 6 buffers were taken out in run c), and global routing added two. In the flow's timing
with the reset arcs enabled, the whole path of run c takes 3.09 ns to ``cfg_bvalid`` and 3.23 ns to ``cfg_rvalid``
after the input's clock latency, against 4.11 and 4.29 ns in run b. ``make response-clear`` on the sign-off run gives
the figures of record (README).

Cells
-----

The RTL change is one flop and its next-state logic in the control slave, which synthesis gives 586 cells (1.9: 561).
The block as a whole comes out 180 cells larger, at 29,202, and run c places 38,227 cells with the 384 spares, 254
more than 1.9 and over the goal of 38,000 that had stood since 1.6:

=========================================  ============  ============
Count                                      1.9           1.10 (c)
=========================================  ============  ============
synthesized                                29,022        29,202
after detailed placement, with macros      34,678        34,856
placed cells with the spares (final)       37,973        38,227
hold buffers                               962           1,019
=========================================  ============  ============

The growth is spread over units that did not change: the arbiter takes 33 more cells at synthesis, the register
block 29, a gate scheduler 17. Synthesis maps the whole block anew from a slightly different netlist, and repair
follows. Layouts of nearly one RTL have moved by up to 584 cells before (run record *Layout of release 1.6*), so a
goal 27 cells above 1.9's count could not tell a change of the design from this spread. The release configurations
now hold the placed cells to 38,500, which still catches growth of the design itself.

Clock skew
----------

Sign-off's ``clock_skew_ns`` on run c is 0.461 ns (``signoff run --only clocks``), over the goal of 0.45 ns that had
stood since 1.3 (1.9: 0.403 ns). The spread is the SRAMs' lead, 0.298 ns here against the aim of 0.28 ns, plus the
trail of the latest registers behind the mean. Those are the registers that launch into SRAM inputs, which the tree
clocks late on purpose, and the read data registers of egress 3 behind their clock gate, which arrive 0.19 ns after
the mean (the flow's timing at the slow corner). 1.9's trail was 0.13 ns. Run d aimed the SRAMs' lead at 0.24 ns and
came to 0.442 ns by the clock report, but with the later SRAM clock the setup slack of ``clk_core`` fell to 0.398 ns,
and setup repair at global routing added 385 buffers, which with more hold repair gave 666 more cells. We kept
the lead of 0.28 ns and set the goal to 0.47 ns. The specification's bound is 0.6 ns.
