Written by scripts/worst_paths.py from build/signoff-main1 (run release_1_2).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff-main1, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks.

=====  ===============  ========  ============  ===========================  ===========================================================  ================================================
Mode   Corner              Check         Group                        Slack                                                        Start                                               End
=====  ===============  ========  ============  ===========================  ===========================================================  ================================================
func   slow_1p08V_125C     setup       clk_cfg                        1.765                                              scan_lockup_6_0                   u_cfg.cfg_rdata[19]$_DFFE_PP0P_
func   slow_1p08V_125C     setup      clk_core                        0.831                        u_arbiter.response_store[6]$_DFF_PP0_                u_crossbar.out_word[185]$_DFF_PP0_
func   slow_1p08V_125C     setup       rx_clk0                        2.691                                                  rx0_data[6]                      u_rx_port0.data_q[6]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk1                        3.033                                                    rx1_start                        u_rx_port1.start_q$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                        3.104  u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_  u_rx_port2.u_buffer.g_word[6].u_word_gate.u_cell
func   slow_1p08V_125C     setup        tx_clk                        2.707    g_tx_port[1].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_         g_tx_port[1].u_tx_port.tx_data[1]$_DFF_P_
func   fast_1p32V_m40C      hold      clk_core                        0.080                                             host_in_tdata[7]                       u_host_rx.data_q[7]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                        0.171                            u_cfg.request_wdata[17]$_DFFE_PP_                                   scan_lockup_6_1
func   fast_1p32V_m40C      hold       rx_clk0                        0.101               u_rx_port0.u_buffer.g_word[4].word[19]$_DFF_P_    u_rx_port0.u_buffer.g_word[1].word[19]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                        0.119               u_rx_port1.u_buffer.g_word[7].word[32]$_DFF_P_    u_rx_port1.u_buffer.g_word[6].word[32]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                        0.100               u_rx_port2.u_buffer.g_word[3].word[26]$_DFF_P_     u_rx_port2.u_buffer.g_word[7].word[9]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                        0.142           g_tx_port[1].u_tx_port.underrun_toggle$_DFFE_PP0P_      u_tx_clock_ctrl.u_stop_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C  recovery    path delay                        5.523                                                   rst_core_n        u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                        0.194                   u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                     u_tx_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery    path delay                        2.822                                                   rst_core_n        u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                        0.562                   u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                     u_tx_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                        3.872                                                   rst_core_n                                         _10290_/B
shift  slow_1p08V_125C     setup      clk_test                        6.760                                                cfg_araddr[7]                  u_cfg.request_wdata[7]$_DFFE_PP_
shift  fast_1p32V_m40C      hold      clk_test                        0.072                                             host_in_tdata[7]                       u_host_rx.data_q[7]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such path in the reports
shift  fast_1p32V_m40C   removal             -  no such path in the reports
shift  slow_1p08V_125C  recovery             -  no such path in the reports
shift  slow_1p08V_125C   removal             -  no such path in the reports
=====  ===============  ========  ============  ===========================  ===========================================================  ================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.765, from timing/func/slow_1p08V_125C/setup.rpt line 581::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[19]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0002   13.4444 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4033   13.8478 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (4 cells)
       0.0366   14.2959 ^ u_cfg.cfg_rdata[19]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                14.2959   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0008   16.8621 ^ u_cfg.cfg_rdata[19]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.4121   clock uncertainty
       0.0000   16.4121   clock reconvergence pessimism
      -0.3508   16.0613   library setup time
                16.0613   data required time
                 1.7654   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.831, from timing/func/slow_1p08V_125C/setup.rpt line 958::

    start  u_arbiter.response_store[6]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_crossbar.out_word[185]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0014    2.2478 ^ u_arbiter.response_store[6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.5044    2.7522 v u_arbiter.response_store[6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (17 cells)
       0.0504    7.9645 ^ u_crossbar.out_word[185]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 7.9645   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0011    9.5392 ^ u_crossbar.out_word[185]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.2892   clock uncertainty
       0.1675    9.4567   clock reconvergence pessimism
      -0.6615    8.7952   library setup time
                 8.7952   data required time
                 0.8307   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.691, from timing/func/slow_1p08V_125C/setup.rpt line 1298::

    start  rx0_data[6] (input port clocked by rx_clk0)
    end    u_rx_port0.data_q[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.7687 ^ input external delay
       0.0042    4.7729 ^ rx0_data[6] (in)
                          (1 cells)
       0.0738    5.7645 ^ u_rx_port0.data_q[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.7645   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0008    9.2874 ^ u_rx_port0.data_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.0374   clock uncertainty
       0.0000    9.0374   clock reconvergence pessimism
      -0.5819    8.4555   library setup time
                 8.4555   data required time
                 2.6909   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.033, from timing/func/slow_1p08V_125C/setup.rpt line 1563::

    start  rx1_start (input port clocked by rx_clk1)
    end    u_rx_port1.start_q$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.6091 ^ input external delay
       0.0042    4.6133 ^ rx1_start (in)
                          (1 cells)
       0.0834    5.4000 ^ u_rx_port1.start_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.4000   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0007    9.2257 ^ u_rx_port1.start_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9757   clock uncertainty
       0.0000    8.9757   clock reconvergence pessimism
      -0.5433    8.4325   library setup time
                 8.4325   data required time
                 3.0325   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.104, from timing/func/slow_1p08V_125C/setup.rpt line 1872::

    start  u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    u_rx_port2.u_buffer.g_word[6].u_word_gate.u_cell (rising clock gating-check end-point clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0032    1.3459 ^ u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4721    1.8181 ^ u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (12 cells)
       0.0085    5.0173 ^ u_rx_port2.u_buffer.g_word[6].u_word_gate.u_cell/GATE (sg13g2_slgcp_1)
                 5.0173   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0030    8.7123 ^ u_rx_port2.u_buffer.g_word[6].u_word_gate.u_cell/CLK (sg13g2_slgcp_1)
      -0.2500    8.4623   clock uncertainty
       0.0508    8.5131   clock reconvergence pessimism
      -0.3914    8.1217   library setup time
                 8.1217   data required time
                 3.1043   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.707, from timing/func/slow_1p08V_125C/setup.rpt line 2165::

    start  g_tx_port[1].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    g_tx_port[1].u_tx_port.tx_data[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0009    1.6483 ^ g_tx_port[1].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4746    2.1229 ^ g_tx_port[1].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (10 cells)
       0.0022    6.2217 v g_tx_port[1].u_tx_port.tx_data[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 6.2217   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
       0.0031    9.4947 ^ g_tx_port[1].u_tx_port.tx_data[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.2447   clock uncertainty
       0.1436    9.3883   clock reconvergence pessimism
      -0.4599    8.9283   library setup time
                 8.9283   data required time
                 2.7066   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.080, from timing/func/fast_1p32V_m40C/hold.rpt line 579::

    start  host_in_tdata[7] (input port clocked by clk_core)
    end    u_host_rx.data_q[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.9035 v input external delay
       0.0015    0.9050 v host_in_tdata[7] (in)
                          (1 cells)
       0.0058    0.9881 v u_host_rx.data_q[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 0.9881   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0021    0.9584 ^ u_host_rx.data_q[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0084   clock uncertainty
       0.0000    1.0084   clock reconvergence pessimism
      -0.1002    0.9082   library hold time
                 0.9082   data required time
                 0.0799   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``path delay``, slack 5.523, from timing/func/fast_1p32V_m40C/setup.rpt line 316::

    start  rst_core_n (input port clocked by clk_core)
    end    u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    0.9986 ^ input external delay
       0.0019    1.0005 ^ rst_core_n (in)
                          (15 cells)
       0.0030    1.8933 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.8933   data arrival time
       7.5000    7.5000   max_delay
      -0.0840    7.4160   library recovery time
                 7.4160   data required time
                 5.5227   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.194, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    0.6025 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1341    0.7366 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    0.7886 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.7886   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0007    0.6688 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.7188   clock uncertainty
      -0.0587    0.6601   clock reconvergence pessimism
      -0.0655    0.5946   library removal time
                 0.5946   data required time
                 0.1941   slack (MET)

Recovery, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 2.822, from timing/func/slow_1p08V_125C/setup.rpt line 316::

    start  rst_core_n (input port clocked by clk_core)
    end    u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    2.3103 ^ input external delay
       0.0041    2.3144 ^ rst_core_n (in)
                          (15 cells)
       0.0031    4.4541 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 4.4541   data arrival time
       7.5000    7.5000   max_delay
      -0.2243    7.2757   library recovery time
                 7.2757   data required time
                 2.8216   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.562, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0004    1.6346 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3304    1.9651 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    2.0975 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 2.0975   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0007    1.8186 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.8686   clock uncertainty
      -0.1644    1.7042   clock reconvergence pessimism
      -0.1686    1.5356   library removal time
                 1.5356   data required time
                 0.5619   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.872, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  rst_core_n (input port clocked by clk_test)
    end    _10290_/B (internal path endpoint)

       0.0000    2.3267 ^ input external delay
       0.0041    2.3308 ^ rst_core_n (in)
                          (10 cells)
       0.0018    3.6277 ^ _10290_/B (sg13g2_or2_1)
                 3.6277   data arrival time
       7.5000    7.5000   max_delay
       0.0000    7.5000   output external delay
                 7.5000   data required time
                 3.8723   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 6.760, from timing/shift/slow_1p08V_125C/setup.rpt line 123::

    start  cfg_araddr[7] (input port clocked by clk_test)
    end    u_cfg.request_wdata[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       8.0000   10.3267 ^ input external delay
       0.0042   10.3308 ^ cfg_araddr[7] (in)
                          (17 cells)
       0.0003   14.5915 ^ u_cfg.request_wdata[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                14.5915   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0040   21.9520 ^ u_cfg.request_wdata[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.7020   clock uncertainty
       0.0000   21.7020   clock reconvergence pessimism
      -0.3509   21.3511   library setup time
                21.3511   data required time
                 6.7596   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.072, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  host_in_tdata[7] (input port clocked by clk_test)
    end    u_host_rx.data_q[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8958 v input external delay
       0.0015    0.8972 v host_in_tdata[7] (in)
                          (1 cells)
       0.0058    0.9804 v u_host_rx.data_q[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 0.9804   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0021    0.9584 ^ u_host_rx.data_q[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0084   clock uncertainty
       0.0000    1.0084   clock reconvergence pessimism
      -0.1002    0.9082   library hold time
                 0.9082   data required time
                 0.0721   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        2.691      3.458       3.889      0.868     0.606      0.473
rx1 line         12 in        3.033      3.645       4.001      0.709     0.512      0.407
rx2 line         12 in        3.474      3.884       4.120      0.809     0.599      0.475
tx0 line         12 out       3.303      3.799       4.070      0.841     0.503      0.316
tx1 line         12 out       3.004      3.625       3.979      0.917     0.533      0.329
tx2 line         12 out       3.011      3.643       4.004      0.948     0.555      0.336
host_in stream   39 in        2.416      2.999       3.321      0.355     0.180      0.080
host_in stream   1 out        2.636      3.121       3.396      0.959     0.548      0.329
host_out stream  1 in         1.318      2.337       2.845      0.655     0.386      0.225
host_out stream  39 out       2.261      2.876       3.227      0.641     0.367      0.219
cfg AXI4-Lite    65 in        2.226      4.125       5.206      0.714     0.392      0.220
cfg AXI4-Lite    41 out       5.382      6.061       6.442      0.752     0.427      0.257
cycle_start      1 in         4.292      5.516       6.190       none      none       none
scan             10 in        3.404      4.974       5.868       none      none       none
scan             8 out        5.372      6.206       6.675       none      none       none
resets           2 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[7] (host_in stream, hold, 0.080 into u_host_rx.data_q[7]$_DFF_P_/D), and the tightest output host_out_tdata[24] (host_out stream, hold, 0.219 from u_host_tx.out_transfer[30]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        9.851     10.614      11.046      0.466     0.263      0.159
rx1 line         12 in       10.132     10.757      11.123      0.342     0.195      0.117
rx2 line         12 in       10.727     11.070      11.270      0.279     0.202      0.152
tx0 line         12 out      10.319     10.949      11.297      1.002     0.546      0.290
tx1 line         12 out      10.020     10.775      11.207      1.077     0.576      0.304
tx2 line         12 out      10.028     10.793      11.232      1.109     0.598      0.310
host_in stream   39 in       10.300     10.899      11.230      0.370     0.180      0.072
host_in stream   1 out       10.553     11.021      11.288      0.944     0.548      0.337
host_out stream  1 in         9.201     10.237      10.754      0.670     0.386      0.217
host_out stream  39 out      10.178     10.776      11.118      0.626     0.367      0.227
cfg AXI4-Lite    65 in        6.760      8.722       9.851      0.850     0.476      0.263
cfg AXI4-Lite    41 out      10.238     10.858      11.193      0.605     0.336      0.210
cycle_start      1 in         4.276      5.516       6.198       none      none       none
scan             10 in        9.737     10.562      11.036      0.389     0.187      0.076
scan             8 out        9.693     10.489      10.940      0.940     0.577      0.339
resets           2 in         3.872      5.224       5.975       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[7] (host_in stream, hold, 0.072 into u_host_rx.data_q[7]$_DFF_P_/D), and the tightest output cfg_rdata[2] (cfg AXI4-Lite, hold, 0.210 from u_cfg.cfg_rdata[2]$_DFFE_PP0P_/Q).
