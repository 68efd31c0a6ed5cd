150 MHz study on the 1.4 layout (dry run)
=========================================

The 150 MHz grade runs ``clk_core`` at 6.667 ns and ``clk_cfg`` at 13.334 ns. The line clocks, the scan shift clock,
every port budget in ns, the uncertainties and the skew stay as they are at 133.3 MHz, and the longest bound on a
crossing or an asynchronous input becomes one core period, 6.667 ns, in both modes. The constraints take the core
period from ``CORE_PERIOD``, which ``signoff/swf_150.toml`` sets in both modes.

This is a dry run of the study on the 1.4 layout, which was laid out and repaired against 7.5 ns. It shows how far
that layout is from the grade and which paths bind. The study is to be taken again on the 1.5 layout.

How the figures were made
-------------------------

The layout is the final DEF of release 1.4 (md5 d5eb72e6e5388315198b53c04b2b99b9), copied from the 1.4 build folder
into our own build folder before the runs, because that folder was being rebuilt while we worked. The constraints
are those of commit 34fb176. We ran::

    signoff run signoff/swf_150.toml --only timing --out build/signoff/swf_150-study -D flow=FOLDER
    signoff run signoff/swf_1_4.toml --only timing --out build/signoff/swf_133-study -D flow=FOLDER
    make study-150
    make study-150 STUDY_RUN=build/signoff/swf_133-study STUDY_PERIOD=7.5 STUDY_OUT=build/study-133

``make study-150`` reads the run's ``report.json`` and endpoint lists, and times the run's own database and slow
parasitics again in OpenROAD for the worst paths and the bounded paths. It stops if its worst setup slack or its set
of failing endpoints differs from the run's by more than 0.6 ps. A unit is the RTL's top-level instance that holds
the endpoint. The regions come from the macros: the south band lies below the lowest macro (y = 427 um), the west
and east columns hold the macros and their channels (x up to 802 um and from 1,897 um), and the centre lies between
them.

Results
-------

The 1.4 layout misses 150 MHz by 0.422 ns at the slow corner, on 8 of 20,537 setup endpoints. Everything else holds:
hold, recovery and removal do not depend on the core period, and every bound still has 0.8 ns or more to spare.

=========================================== ============ ============
Figure (slow corner unless named)           133.3 MHz    150 MHz
=========================================== ============ ============
Setup WNS, functional                       +0.411       -0.422
Setup TNS, functional                       0            -1.486
Failing setup endpoints                     0            8
Setup WNS, shift                            +3.981       +3.148
Hold WHS, functional, fast                  +0.071       +0.071
Hold WHS, shift, fast                       +0.053       +0.053
Recovery, slow                              +3.829       +2.996
Removal, fast                               +0.202       +0.202
Drop from ``rst_core_n`` (3.4 ns)           +0.823       +0.823
Drop from ``u_reset_ctrl.tx_lost``          +1.321       +1.321
Worst crossing into ``clk_core``            +2.837       +2.004
``host_out_tready`` input (3.4 ns)          +0.451       -0.382
AXI4-Lite inputs (7.5 ns)                   +2.392       +0.726
=========================================== ============ ============

The drops do not change with the period, and both grades time them against 3.4 ns at the pins. The AXI4-Lite inputs
lose the whole 1.667 ns by which ``clk_cfg`` shortens, because their 7.5 ns budget stays.

Setup by path group and by unit at 150 MHz, in ns:

============  ======  ======  =======
Group         WNS     TNS     Failing
============  ======  ======  =======
clk_core      -0.422  -1.485  8
clk_cfg       +0.726  0       0
path delay    +0.823  0       0
tx_clk        +2.018  0       0
rx_clk1       +2.805  0       0
rx_clk2       +2.998  0       0
rx_clk0       +3.025  0       0
asynchronous  +3.685  0       0
============  ======  ======  =======

====================  ======  ======  =======  =========
Unit                  WNS     TNS     Failing  Endpoints
====================  ======  ======  =======  =========
u_crossbar            -0.422  -0.913  5        876
u_host_tx             -0.382  -0.499  2        158
u_lookup              -0.073  -0.073  1        1,236
g_parser[2].u_parser  +0.026  0       0        316
g_egress[3].u_egress  +0.057  0       0        780
u_arbiter             +0.172  0       0        141
u_rx_port0            +0.247  0       0        1,407
====================  ======  ======  =======  =========

Below 0 there are 8 endpoints, below +0.1 ns 20, below +0.2 ns 36 and below +0.5 ns 262.

The 20 worst paths
------------------

Cells counts those between the launching and the capturing cell, and delay is the data path from the startpoint.

==  ======  =====  =====  =========  ========  ==================================  =====================================================================================
#   Slack   Delay  Cells  x um       y um      Regions                             Start > end
==  ======  =====  =====  =========  ========  ==================================  =====================================================================================
1   -0.422  5.673  15     1305-1728  467-565   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[189]``
2   -0.382  2.835  5      2113-2186  9-576     south band > east column            ``host_out_tready`` > ``u_host_tx.out_transfer[32]``
3   -0.192  5.472  15     1269-1737  467-558   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[195]``
4   -0.185  5.452  14     1231-1728  467-542   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[196]``
5   -0.117  2.263  4      1853-2186  9-558     south band > east column            ``host_out_tready`` > ``u_host_tx.host_out_tvalid``
6   -0.081  5.421  15     905-1693   467-565   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[49]``
7   -0.073  5.264  13     1418-2582  599-1204  east column > centre                ``u_lookup.way_entry[119]`` > ``u_lookup.destination_answer[0]``
8   -0.033  5.420  15     905-1693   467-576   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[55]``
9   +0.006  5.176  15     956-1754   259-554   centre > south band > centre        ``u_rx_port0.u_buffer.read_pointer[2]`` > ``u_crossbar.out_word[190]``
10  +0.026  5.590  23     1030-1571  652-765   centre                              ``u_rx_port2.u_buffer.read_pointer[1]`` > ``g_parser[2].u_parser.frame_class``
11  +0.032  5.067  21     1120-1723  482-558   centre                              ``u_rx_port0.u_buffer.read_pointer[1]`` > ``u_crossbar.out_word[176]``
12  +0.052  5.206  15     1305-1768  467-542   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[198]``
13  +0.054  5.263  15     1305-1695  467-576   centre                              ``u_arbiter.response_store[7]`` > ``u_crossbar.out_word[188]``
14  +0.056  5.130  13     1418-2582  599-1204  east column > centre                ``u_lookup.way_entry[119]`` > ``u_lookup.destination_answer[1]``
15  +0.057  4.782  17     1785-2289  815-1080  east column > centre > east column  ``g_egress[3].u_egress.g_host.read_pointer[13]`` > its ``u_buffer0`` SRAM (``A_MEN``)
16  +0.060  5.113  12     1418-2582  607-1204  east column > centre                ``u_lookup.way_entry[119]`` > ``u_lookup.destination_answer[2]``
17  +0.064  5.115  12     1418-2582  614-1204  east column > centre                ``u_lookup.way_entry[119]`` > ``u_lookup.destination_answer[3]``
18  +0.078  5.292  15     965-1302   285-592   centre > south band > centre        ``u_rx_port0.u_buffer.read_pointer[2]`` > ``u_crossbar.out_word[131]``
19  +0.092  5.051  20     1273-1710  482-569   centre                              ``g_parser[3].u_parser.state[1]`` > ``u_crossbar.out_word[199]``
20  +0.100  5.105  23     1120-1759  482-565   centre                              ``u_rx_port0.u_buffer.read_pointer[1]`` > ``u_crossbar.out_word[186]``
==  ======  =====  =====  =========  ========  ==================================  =====================================================================================

.. figure:: ../doc/study_150_1_4.png

   The 20 worst paths on the 1.4 layout at 150 MHz, through their cells' centres, each numbered at its endpoint.
   Red paths fail, amber ones have less than 0.1 ns to spare. The grey blocks are the ten SRAMs.

Three families make up every failing path:

- **Crossbar output** (paths 1, 3, 4, 6, 8, 12, 13, and 9, 11, 18 to 20 from the receive buffers). The grant that
  ``response_store`` carries passes the request logic and the crossbar's round robin (1.4 ns), then a tree of
  ``buf_1`` and ``inv_1`` cells that fans the select out to the 70-bit word mux (2.0 ns), 390 um west of the
  arbiter's register. From the input of the mux's last gate, an ``o21ai_1`` at x = 1,315 um, to the D pin of
  ``out_word[189]`` 413 um east takes 1.45 ns. The paths from ``out_word`` on to the egress have 4.46 ns or more to
  spare.
- **Host ready** (paths 2 and 5). ``host_out_tready`` enters at the south edge and steers ``out_load``, the enable of
  78 output and skid flops, which stand 570 um up in the east column's lowest channel. From the input of the
  ``a22oi_1`` that makes the enable at y = 418 um to the input of a flop's own enable gate takes 1.56 ns. The
  input budget of 3.4 ns leaves the block 3.0 ns after the uncertainty.
- **Lookup decision** (paths 7, 14, 16, 17). ``way_entry``, the table's pin register, stands beside the east way at
  x = 2,582 um. The compare sits in the centre, 1,100 um away, and the path reaches it 2.6 ns after the register's
  clock edge. The decision register is 450 um further south, which takes another 0.6 ns.

The clock adds little to these paths. The launching and capturing registers of path 1 are clocked 0.042 ns apart,
of path 7 0.125 ns, and of path 2 the capture is 0.043 ns after the mean arrival that the input budget counts from.

Port budgets and bounds
-----------------------

Slack of the worst port of each interface at 150 MHz, setup at the slow corner and hold at the fast corner, in ns.
The ``tx2`` and ``resets`` rows are the drop from ``rst_core_n``, and the ``tx2`` line's own setup is +2.018.

===============  ====  ======  =====  ====================
Interface        Side  Setup   Hold   Worst port (setup)
===============  ====  ======  =====  ====================
rx0 line         in    +3.085  0.433  ``rx0_data[2]``
rx1 line         in    +2.805  0.464  ``rx1_data[3]``
rx2 line         in    +2.998  0.410  ``rx2_data[7]``
tx0 line         out   +1.079  0.347  ``tx0_data[2]``
tx1 line         out   +1.251  0.347  ``tx1_end``
tx2 line         out   +0.823  0.357  ``tx2_error``
host_in stream   in    +1.757  0.071  ``host_in_tvalid``
host_in stream   out   +1.862  0.298  ``host_in_tready``
host_out stream  in    -0.382  0.155  ``host_out_tready``
host_out stream  out   +1.178  0.261  ``host_out_tdata[11]``
cfg AXI4-Lite    in    +0.726  0.178  ``cfg_araddr[6]``
cfg AXI4-Lite    out   +3.886  0.266  ``cfg_rdata[24]``
cycle_start      in    +3.123  --     ``cycle_start``
scan             in    +2.756  --     ``scan_in[5]``
scan             out   +4.095  --     ``scan_out[3]``
resets           in    +0.823  --     ``rst_core_n``
===============  ====  ======  =====  ====================

Bounded paths at 150 MHz, slow corner. The drops are bound at 6.6 ns (3.4 ns at the pins) and the rest at 6.667 ns.
Each crossing row is the worst path that starts at a register of the first clock.

================================  ======  =====  ============================================================
Bound                             Slack   Delay  Worst path
================================  ======  =====  ============================================================
drop from ``rst_core_n``          +0.823  2.578  to ``tx2_error``
drop from ``tx_lost``             +1.321  1.705  to ``tx2_error``
input ``rst_core_n``              +4.250  2.080  to the drop synchronizer of transmit port 2
input ``rst_cfg_n``               +2.996  1.363  to ``u_cfg_reset_sync.stage2``
input ``cycle_start``             +3.123  0.836  to ``u_cycle_start_sync.stage1``
``scan_in`` (functional)          +2.760  1.168  to a transmit buffer word (scan pin)
``scan_out`` (functional)         +4.095  1.733  from ``g_egress[3].u_egress.read_data[100]``
rx_clk0 to clk_core               +2.004  3.899  buffer word to ``read_gray`` of receive port 0
rx_clk1 to clk_core               +2.102  3.590  buffer word to ``u_crossbar.out_word[189]``
rx_clk2 to clk_core               +2.099  3.800  buffer word to ``g_parser[2].u_parser.frame_class``
tx_clk to clk_core                +4.605  1.217  ``clock_stopped`` to its synchronizer
clk_core to the line clocks       +5.356  0.008  ``read_gray`` to its synchronizer (rx_clk1)
================================  ======  =====  ============================================================

Clocks
------

The clock figures are those of the layout and do not change with the period: skew 0.421 ns, latency 2.121 ns (mean
``clk_core`` arrival at the slow corner) and 108 ps of slew at the clock pins. ``clk_core`` reaches its 7,181 sinks
between 1.863 and 2.285 ns at the slow corner and between 0.821 and 0.984 ns at the fast one.

Changes that would close 150 MHz
--------------------------------

We list them in the order we would try them. Each figure of gain is an estimate from the path's own delays.

.. list-table::
   :header-rows: 1

   * - Change
     - Paths
     - Expected gain
     - Cost
   * - Lay out at 6.667 ns: the flow reads ``CORE_PERIOD`` as sign-off does, so its repairs see the grade. The weak
       gates that drive long wires in paths 1, 2 and 7 (1.45, 1.56 and 1.3 ns) are what repair at 6.667 ns would
       buffer or upsize first.
     - all 8 failing, and the 28 within 0.2 ns
     - 0.4 to 1.0 ns on each of them
     - no latency; tens of buffers, since 262 endpoints lie within 0.5 ns
   * - Place the crossbar's output registers at their word muxes, by a region for ``u_crossbar``'s ``out_word``
       flops, so that the 413 um wire to the register moves into the next cycle, where 4.46 ns are spare.
     - 1, 3, 4, 6, 8, 9, 11, 12, 13, 18 to 20
     - about 1 ns
     - no latency, no cells
   * - Duplicate the crossbar's grant per 18-bit slice of the word, kept apart in synthesis, in place of the 2.0 ns
       ``buf_1`` tree.
     - the crossbar paths
     - about 1 ns
     - no latency; about 120 gates
   * - Keep the host transmit unit's output and skid registers in the south band next to their pins, by a region,
       and duplicate ``out_load`` for each half of them.
     - 2, 5
     - about 1 ns
     - no latency; a few gates
   * - Register each way's hit and destination beside its way, and decide in the next cycle.
     - 7, 14, 16, 17
     - about 2.5 ns
     - one core cycle (6.667 ns) on the cut-through and decision; about 20 flops
   * - Give the receive buffer's read pointer a strong driver or a copy per word slice.
     - 9, 10, 11, 18, 20
     - about 1 ns
     - no latency; a few flops or buffers
   * - Clock the crossbar's ``out_word`` registers 0.2 to 0.3 ns later, on leaves split off for them, as the
       registers that launch into the SRAMs are clocked today.
     - the crossbar paths
     - 0.2 to 0.3 ns
     - skew grows from 0.421 to about 0.5 ns, above the project's 0.45 ns goal; hold into ``out_word`` to be checked

At 150 MHz the plan's latency table gives 15 core cycles (100.0 ns) and 7 line cycles (56.0 ns), 156.0 ns in all
against the 190 ns allowed, so the one added lookup cycle fits. The bench's decision figure at 150 MHz is 19 cycles
against the grade's 100.

Not checked
-----------

- The testbench at 6.667 ns (``signoff run signoff/swf_150.toml --only design,bench``) fails 5 of its 12 runs:
  ``forwarding`` (seed 3), ``host_gap`` and ``resets`` (seed 4) with an unexpected frame at egress 0 or 1,
  ``clock_stop`` (seed 7) likewise, and ``gates`` (seed 2) with a frame outside its window. Whether the RTL or the
  bench's own timing is at fault was not examined. The other 7 runs pass, and the design check passes.
- Gate-level simulation, coverage and mutants were not run at 150 MHz.
- The typical corner was timed by the runs but is not reported here, and hold was not looked at beyond the worst
  endpoints, since it does not move with the period.
- ``make reset-paths`` reads the kit's copy of the cells' Liberty, whose delays differ from the platform's that
  sign-off reads. It gives 0.793 and 1.299 ns for the two drops where sign-off gives 0.823 and 1.321 ns.
