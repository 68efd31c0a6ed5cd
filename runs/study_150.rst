Timing study at 150 MHz
=======================

The 150 MHz grade runs ``clk_core`` at 6.667 ns and ``clk_cfg`` at 13.334 ns. The line clocks, the scan shift clock,
every port budget in ns, the uncertainties and the skew stay as they are at 133.3 MHz, and the longest bound on a
crossing or an asynchronous input becomes one core period, 6.667 ns, in both modes. The constraints take the core
period from ``CORE_PERIOD``, which ``signoff/swf_150.toml`` sets in both modes.

Release 1.5 is laid out and signed off at 133.3 MHz. This study times the same final layout at 150 MHz, so that the
next release knows what to change. It is a study: the layout was not built, repaired or signed off at 6.667 ns.

How the figures were made
-------------------------

The layout is the final DEF of release 1.5 (md5 322ba6a642e9ce23aeed36fe3111de3c), built by ``make signoff`` on a
clean clone of commit d4388d8, whose release run ended SIGNOFF PASS. In that clone we ran::

    signoff run signoff/swf_150.toml --only timing --out FOLDER
    make study-150 STUDY_RUN=FOLDER STUDY_OUT=FOLDER2

The run passed all 8 timing checks it ran (SIGNOFF PARTIAL, since ``--only`` leaves the rest out). The study step of
that ``make signoff`` ran the same two commands into its own folders, and its study output was the same line for
line apart from the run's folder name. ``make study-150``
reads the run's ``report.json`` and endpoint lists, and times the run's own database and slow parasitics again in
OpenROAD for the worst paths and the bounded paths. It stops if its worst setup slack or its set of failing endpoints
differs from the run's by more than 0.6 ps. A unit is the RTL's top-level instance that holds the endpoint. The
regions come from the macros: the south band lies below the lowest macro (y = 427 um), the west and east columns
hold the macros and their channels (x up to 802 um and from 1,897 um), and the centre lies between them.

Results
-------

The 1.5 layout meets every timing check at 150 MHz: setup has 0.398 ns to spare at the slow corner, and no endpoint of
20,594 fails. The 1.4 layout, timed the same way before this release (section The 1.4 layout), missed by 0.422 ns on
8 endpoints. The fill, which sign-off does not extract, cost the worst setup path 57.6 ps at 7.5 ns on this layout
(``runs/fill_timing.rst``); its capacitance does not depend on the period, so about 0.34 ns would remain.

=========================================== ============ ============ ==================
Figure (slow corner unless named)           1.5, 7.5 ns  1.5, 150 MHz 1.4, 150 MHz (dry)
=========================================== ============ ============ ==================
Setup WNS, functional                       +1.231       +0.398       -0.422
Setup TNS, functional                       0            0            -1.486
Failing setup endpoints                     0            0            8
Setup WNS, shift                            +3.730       +2.897       +3.148
Hold WHS, functional, fast                  +0.086       +0.086       +0.071
Hold WHS, shift, fast                       +0.075       +0.075       +0.053
Recovery, slow                              +3.988       +3.155       +2.996
Removal, fast                               +0.197       +0.197       +0.202
Drop from ``rst_core_n`` (3.4 ns)           +1.653       +1.653       +0.823
Drop from ``u_reset_ctrl.tx_lost``          +2.001       +2.001       +1.321
Worst crossing into ``clk_core``            +2.868       +2.035       +2.004
``host_out_tready`` input (3.4 ns)          +1.580       +0.747       -0.382
AXI4-Lite inputs (7.5 ns)                   +3.252       +1.586       +0.726
=========================================== ============ ============ ==================

The 7.5 ns column adds back the 0.833 ns by which the core period shortens, or the 1.667 ns of ``clk_cfg`` for the
AXI4-Lite inputs, where the path ends on a core or configuration register; the setup, hold and recovery figures of
that column are those of the release run (``runs/paths.rst``). Hold, removal and the drops do not depend on the
period. ``host_out_tready`` now reaches four flops (``write_blocked`` and the output buffer's enables, interface note,
Host out), where in 1.4 it steered 78 flops 570 um from its pin.

Setup by path group and by unit at 150 MHz, in ns:

============  ======  ======  =======
Group         WNS     TNS     Failing
============  ======  ======  =======
clk_core      +0.398  0       0
clk_cfg       +1.527  0       0
path delay    +1.653  0       0
tx_clk        +2.480  0       0
rx_clk0       +2.926  0       0
rx_clk2       +3.081  0       0
rx_clk1       +3.310  0       0
asynchronous  +3.756  0       0
============  ======  ======  =======

======================  ======  ======  =======  =========
Unit                    WNS     TNS     Failing  Endpoints
======================  ======  ======  =======  =========
u_crossbar              +0.398  0       0        876
u_arbiter               +0.513  0       0        141
u_lookup                +0.586  0       0        1,236
g_parser[0].u_parser    +0.617  0       0        316
u_rx_port0              +0.651  0       0        1,407
g_egress[1].u_egress    +0.660  0       0        702
g_egress[0].u_egress    +0.685  0       0        702
g_egress[2].u_egress    +0.688  0       0        702
g_parser[1].u_parser    +0.695  0       0        316
g_parser[3].u_parser    +0.697  0       0        244
u_host_tx               +0.747  0       0        164
g_egress[3].u_egress    +0.750  0       0        780
======================  ======  ======  =======  =========

The other 22 units have 0.758 ns or more. Below +0.5 ns there are 7 endpoints, below +0.75 ns 287 and below +1.0 ns
1,068.

The 20 worst paths
------------------

Cells counts those between the launching and the capturing cell, and delay is the data path from the startpoint.
Every start and end is a flop of ``clk_core``.

==  ======  =====  =====  =========  ========  ===================  ===============================================================================
#   Slack   Delay  Cells  x um       y um      Regions              Start > end
==  ======  =====  =====  =========  ========  ===================  ===============================================================================
1   +0.398  4.769  21     1132-1538  391-584   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[143]``
2   +0.399  4.635  18     1221-1751  391-524   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[170]``
3   +0.446  4.603  17     1221-1734  391-527   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[148]``
4   +0.451  4.610  16     1270-1730  482-565   centre               ``g_parser[3].u_parser.state[1]`` > ``u_crossbar.out_word[198]``
5   +0.451  4.689  20     1149-1554  391-603   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[178]``
6   +0.454  4.676  19     1122-1602  391-573   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[142]``
7   +0.474  4.662  19     1138-1621  391-550   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[161]``
8   +0.503  4.572  16     1216-1739  482-550   centre               ``g_parser[3].u_parser.state[1]`` > ``u_crossbar.out_word[184]``
9   +0.507  4.566  16     1176-1702  482-546   centre               ``g_parser[3].u_parser.state[1]`` > ``u_crossbar.out_word[159]``
10  +0.513  4.785  32     1449-1623  448-493   centre               ``g_parser[3].u_parser.state[2]`` > ``u_arbiter.store_last[11]``
11  +0.519  4.786  32     1449-1606  448-493   centre               ``g_parser[3].u_parser.state[2]`` > ``u_arbiter.store_last[9]``
12  +0.527  4.689  21     1130-1538  391-580   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[174]``
13  +0.529  4.675  21     1137-1538  391-580   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[141]``
14  +0.534  4.788  32     1449-1610  448-493   centre               ``g_parser[3].u_parser.state[2]`` > ``u_arbiter.reserved[4]``
15  +0.534  4.784  32     1449-1618  448-493   centre               ``g_parser[3].u_parser.state[2]`` > ``u_arbiter.store_last[10]``
16  +0.539  4.614  20     1142-1565  391-580   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[144]``
17  +0.539  4.783  32     1449-1605  444-493   centre               ``g_parser[3].u_parser.state[2]`` > ``u_arbiter.store_last[8]``
18  +0.543  4.779  32     1449-1625  448-493   centre               ``g_parser[3].u_parser.state[2]`` > ``u_arbiter.reserved[5]``
19  +0.548  4.651  21     1129-1538  391-580   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[172]``
20  +0.553  4.656  21     1140-1538  391-580   south band > centre  ``u_host_rx.write_pointer[1]`` > ``u_crossbar.out_word[157]``
==  ======  =====  =====  =========  ========  ===================  ===============================================================================

.. figure:: ../doc/study_150.png

   The 20 worst paths on the 1.5 layout at 150 MHz, through their cells' centres, each numbered at its endpoint
   (``make study-150``, ``scripts/study_picture.py``). None fails, so all are drawn amber; red would mark a failing
   path. The grey blocks are the ten SRAMs, the blue dots the placed cells.

Two families make up the 20 paths, both in the host port's ingress (port 3), whose unit and registers stand south of
the crossbar:

- **Host frame to the crossbar output** (paths 1 to 9, 12, 13, 16, 19, 20). The host receive side's write pointer,
  in the south band at y = 399 um, is compared with the read pointer (``xnor2``, ``a221oi``, 0.5 ns) to tell the
  parser that a word is there. The parser and the crossbar's request logic take it on to the word mux's select
  (about 1.7 ns). A tree of ``buf_1`` and ``inv_1`` cells fans the select out to the 70-bit word mux (1.2 ns, from
  x = 1,308 to 1,285 um and back). The mux's last gate, an ``o21ai_1`` at x = 1,132 um, drives the D pin of
  ``out_word[143]`` 390 um east, which takes 1.0 ns; on paths 4, 8 and 9 that wire takes 0.75 to 0.82 ns. The paths
  from ``out_word`` on to the egress have 4 ns or more to spare. This is the family that failed on 1.4, where it
  started at the arbiter's ``response_store``.
- **Parser state to the arbiter's store bookkeeping** (paths 10, 11, 14, 15, 17, 18). The host parser's state is
  decoded into a request, and the arbiter works out in the same cycle which stored frame and which class are next
  (``store_last``, ``reserved``). All 32 cells lie within 175 x 50 um, so the 4.8 ns are logic depth, not wire.

The clock adds little: ``clk_core`` reaches its 7,193 sinks between 1.959 and 2.325 ns at the slow corner, and the
study's paths are launched and captured within that spread.

Why 1.5 reads so much better than the 1.4 layout: the 1.4 dry run's worst paths (``response_store`` to
``out_word``, 1.45 ns of wire to the register; ``host_out_tready``; the lookup's way register 1,100 um from its
compare) have all moved. The host-ready path was changed in the RTL. The other two were not: 1.5 placed them
differently, and the cause of each move was not traced path by path. A new layout of the same RTL can therefore
lose part of the 0.398 ns.

Port budgets and bounds
-----------------------

Slack of the worst port of each interface at 150 MHz, setup at the slow corner and hold at the fast corner, in ns.
The ``resets`` row is the drop from ``rst_core_n`` to the transmit pins.

===============  ====  ======  =====  ====================
Interface        Side  Setup   Hold   Worst port (setup)
===============  ====  ======  =====  ====================
rx0 line         in    +2.926  0.455  ``rx0_data[3]``
rx1 line         in    +3.310  0.450  ``rx1_data[2]``
rx2 line         in    +3.081  0.539  ``rx2_start``
tx0 line         out   +1.653  0.251  ``tx0_data[5]``
tx1 line         out   +1.873  0.267  ``tx1_data[2]``
tx2 line         out   +1.737  0.307  ``tx2_data[4]``
host_in stream   in    +1.312  0.176  ``host_in_tdata[21]``
host_in stream   out   +1.610  0.373  ``host_in_tready``
host_out stream  in    +0.747  0.321  ``host_out_tready``
host_out stream  out   +1.109  0.320  ``host_out_tdata[22]``
cfg AXI4-Lite    in    +1.586  0.234  ``cfg_awaddr[4]``
cfg AXI4-Lite    out   +4.039  0.227  ``cfg_rdata[30]``
cycle_start      in    +2.888  --     ``cycle_start``
scan             in    +2.587  --     ``scan_in[1]``
scan             out   +4.916  --     ``scan_out[5]``
resets           in    +1.653  --     ``rst_core_n``
===============  ====  ======  =====  ====================

The line outputs' worst setup is the drop (bound 6.6 ns from ``rst_core_n`` and from ``tx_lost``, 3.4 ns at the
pins); the lines' own ``tx_clk`` setup has +2.480.

Bounded paths at 150 MHz, slow corner. The drops are bound at 6.6 ns and the rest at one core period, 6.667 ns. Each
crossing row is the worst path that starts at a register of the first clock.

================================  ======  =====  ================================================================
Bound                             Slack   Delay  Worst path
================================  ======  =====  ================================================================
drop from ``rst_core_n``          +1.653  1.747  to ``tx0_data[5]``
drop from ``tx_lost``             +2.001  1.029  to ``tx0_data[5]``
input ``rst_core_n``              +4.635  1.748  to the drop synchronizer of transmit port 2
input ``rst_cfg_n``               +3.155  1.083  to ``u_cfg_reset_sync.stage2``
input ``cycle_start``             +2.888  1.035  to ``u_cycle_start_sync.stage1``
``scan_in`` (functional)          +2.587  1.502  to a port counter flop (scan pin)
``scan_out`` (functional)         +4.916  0.829  from ``u_lookup.way_enable[0]``
rx_clk0 to clk_core               +2.035  3.888  buffer word to ``g_parser[0].u_parser.vid[4]``
rx_clk1 to clk_core               +2.460  3.269  buffer word to ``u_crossbar.out_word[159]``
rx_clk2 to clk_core               +2.598  3.337  buffer word to ``g_parser[2].u_parser.state[0]``
tx_clk to clk_core                +4.491  1.302  ``clock_stopped`` to its synchronizer
clk_core to tx_clk                +2.001  1.029  the drop from ``tx_lost``
clk_core to the receive clocks    +5.297  0.357  ``port_reset[0]`` to the receive reset synchronizer
scan lockups between domains      +4.413  0.858  ``scan_lockup_6_1`` to ``u_rx_port0.end_q``
================================  ======  =====  ================================================================

Hold at the fast corner: +0.086 ns functional (``out_word[164]`` to egress 2's ``word[24]``) and +0.075 ns in shift
(receive port 2's overflow toggle to its synchronizer), no endpoint failing of 19,808 and 19,883. Recovery +3.155 ns
(slow) and +5.222 ns (fast), removal +0.569 ns (slow) and +0.197 ns (fast), none failing of 5,446 and 5,410.

Clocks
------

The clock figures are those of the layout and do not change with the period: skew 0.367 ns, latency 2.159 ns (mean
``clk_core`` arrival at the slow corner) and 106 ps of slew at the clock pins. Each domain at the slow corner:

========  =====  ========  =====  ======  ======
Clock     Sinks  Earliest  Mean   Latest  Spread
========  =====  ========  =====  ======  ======
clk_core  7,193  1.959     2.159  2.325   0.367
clk_cfg   96     2.073     2.089  2.118   0.045
rx_clk0   674    1.204     1.270  1.306   0.102
rx_clk1   674    1.128     1.194  1.235   0.107
rx_clk2   674    1.077     1.182  1.238   0.161
tx_clk    143    1.262     1.342  1.427   0.165
========  =====  ========  =====  ======  ======

Changes for the 150 MHz release
-------------------------------

The 1.5 layout closes 150 MHz at the slow corner as timed here, so no change is needed to meet it on this layout. The
margin is thin for a grade: 0.398 ns before the fill, about 0.34 ns with it, and a new layout moved the worst paths
by up to 0.8 ns between 1.4 and 1.5. These changes would make the margin a property of the design rather than of one
placement. We list them in the order we would try them; each gain is an estimate from the path's own delays, and
none of them is made in this release.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 22 16

   * - Change
     - Paths
     - Expected gain
     - Cost
     - Pipeline bounds
   * - Lay out at 6.667 ns: the flow reads ``CORE_PERIOD`` as sign-off does, so its repairs see the grade, and the
       layout is signed off at both grades from one run.
     - all; the 1,068 endpoints within 1 ns
     - keeps 0.3 ns or more wherever placement moves a path
     - no latency; tens of buffers and upsized gates
     - unchanged
   * - Place the crossbar's ``out_word`` registers beside their word muxes, by a region, so that the 390 um wire to
       the register moves into the next cycle, where 4 ns are spare.
     - 1 to 9, 12, 13, 16, 19, 20
     - 0.7 to 1.0 ns
     - no latency, no cells
     - unchanged
   * - Duplicate the crossbar's select per 18-bit slice of the word, kept apart in synthesis, in place of the
       ``buf_1`` tree.
     - the same
     - about 0.8 ns
     - no latency; about 100 gates
     - unchanged
   * - Compute the host receive side's word-present flag from the next pointers and register it, in place of
       comparing the registered pointers.
     - 1 to 3, 5 to 7, 12, 13, 16, 19, 20
     - about 0.4 ns
     - no latency; a few flops
     - unchanged
   * - Register each parser's request to the arbiter, decoded from its next state, so that the arbiter starts from a
       flop.
     - 10, 11, 14, 15, 17, 18
     - about 0.5 ns
     - no latency; 4 flops a parser
     - unchanged
   * - Split the arbiter's store bookkeeping (``store_last``, ``reserved``) into the cycle after the grant.
     - 10, 11, 14, 15, 17, 18
     - about 2 ns
     - a store to the same egress and class can be granted one core cycle later; none on cut-through; about 20 flops
     - within the lookup bound (4 of 9 cycles used)
   * - Register each lookup way's hit beside its way, and decide in the next cycle (the 1.4 dry run's lookup
       family, +0.586 ns on this layout).
     - ``u_lookup`` endpoints
     - about 2.5 ns on them
     - one core cycle (6.667 ns) on cut-through and decision; about 20 flops
     - lookup bound 5 of 9; latency 162.7 ns of 190

At 150 MHz the plan's latency table gives 15 core cycles (100.0 ns) and 7 line cycles (56.0 ns), 156.0 ns in all
against the 190 ns allowed, so one added lookup cycle fits. The bench's decision figure at 6.667 ns is 19 cycles
against the grade's 100, and its cut-through latency 125 ns (``make -f tb/bench.mk bench BENCH_PERIOD_NS=6.667`` on
d4388d8).

The 1.4 layout
--------------

Before 1.5, the same study was run on the final layout of 1.4 (md5 d5eb72e6e5388315198b53c04b2b99b9) with the
constraints of commit 34fb176, as a dry run of the scripts. It missed by 0.422 ns (TNS -1.486 ns) on 8 of 20,537
endpoints: five crossbar outputs from the arbiter's ``response_store`` (a 2.0 ns ``buf_1`` select tree and 1.45 ns of
wire to the register), two from ``host_out_tready`` (-0.382 ns, 78 enables 570 um from the pin) and one lookup
decision (-0.073 ns, the way register 1,100 um from its compare). Every bound had 0.8 ns or more.

.. figure:: ../doc/study_150_1_4.png

   The 20 worst paths on the 1.4 layout at 150 MHz. Red paths fail, amber ones have less than 0.1 ns to spare.

Not checked
-----------

- The study is timing only. Power at 150 MHz, the IR drop and the other physical checks were not run at 6.667 ns;
  the switching power grows with the clock, about 12% more at the same workload, which was not measured.
- The testbench at 6.667 ns runs in ``signoff run signoff/swf_150.toml --only function`` (``make signoff``'s step
  function-150); gate-level simulation, coverage and mutants at 6.667 ns are in that run only as far as its function
  checks go.
- The typical corner was timed by the run but is not reported here, and hold was not looked at beyond the worst
  endpoints, since it does not move with the period.
- The fill's cost at 6.667 ns is taken from the 7.5 ns estimate, not measured.
- ``make reset-paths`` reads the kit's copy of the cells' Liberty, whose delays differ from the platform's that
  sign-off reads; it gives 1.616 and 1.973 ns for the two drops, where the study gives 1.653 and 2.001 ns.
