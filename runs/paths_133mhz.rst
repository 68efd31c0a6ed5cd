Written by scripts/worst_paths.py from build/signoff/swf_1_8 (run swf_1_8 of make signoff on a clean clone of d94efab).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_8, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ========================================================================  ==========================================================
Mode   Corner              Check         Group                         Slack                                                                     Start                                                         End
=====  ===============  ========  ============  ============================  ========================================================================  ==========================================================
func   slow_1p08V_125C     setup    path delay                         0.930                                                                rst_core_n                                                 tx0_data[1]
func   slow_1p08V_125C     setup       clk_cfg                         1.897                                                           scan_lockup_6_0                               u_cfg.cfg_rdata[20]$_DFFE_PP_
func   slow_1p08V_125C     setup      clk_core                         1.365                             u_rx_port2.u_buffer.read_pointer[0]$_DFF_PP0_                           u_crossbar.out_word[84]$_DFF_PP0_
func   slow_1p08V_125C     setup       rx_clk0                         3.392                   g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                                             scan_lockup_6_2
func   slow_1p08V_125C     setup       rx_clk1                         3.077                            u_rx_port1.u_buffer.g_word[7].word[43]$_DFF_P_                                             scan_lockup_6_3
func   slow_1p08V_125C     setup       rx_clk2                         3.327                   g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_                                             scan_lockup_7_1
func   slow_1p08V_125C     setup        tx_clk                         2.501                                  g_tx_port[2].u_tx_port.start_q$_DFF_PP0_                                                   tx2_start
func   fast_1p32V_m40C      hold      clk_core                         0.075                                  u_tx_monitor.quiet_cycles[4]$_DFFE_PP0P_  g_tx_port[0].u_tx_port.u_buffer.g_word[1].word[65]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                         0.178                                                               cfg_awvalid                                  u_cfg.ready_core$_DFF_PP0_
func   fast_1p32V_m40C      hold       rx_clk0                         0.119                             u_rx_port0.u_buffer.g_word[7].word[8]$_DFF_P_               u_rx_port0.u_buffer.g_word[2].word[8]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                         0.123                                  u_rx_port1.u_reset_sync.stage2$_DFF_PP0_              u_rx_port1.u_buffer.g_word[6].word[66]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                         0.129                            u_rx_port2.u_buffer.g_word[7].word[57]$_DFF_P_              u_rx_port2.u_buffer.g_word[1].word[46]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                         0.141  g_tx_port[0].u_tx_port.u_buffer.u_write_pointer_sync.stage1[2]$_DFF_PP0_          g_tx_port[1].u_tx_port.request_stages[0]$_DFF_PP0_
func   fast_1p32V_m40C  recovery  asynchronous                         6.048                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_                                  u_cfg.ready_core$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.196                   g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                  g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         4.309                                                                 rst_cfg_n              u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.566                   g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                  g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         4.411                                                               cycle_start            u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                         7.487                                                           scan_lockup_7_1                  g_tx_port[2].u_tx_port.data_q[4]$_DFF_PP0_
shift  fast_1p32V_m40C      hold      clk_test                         0.040                                                                scan_in[0]                              u_reset_ctrl.tx_lost$_DFF_PP0_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ========================================================================  ==========================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 0.930, from timing/func/slow_1p08V_125C/setup.rpt line 310::

    start  rst_core_n (input port clocked by clk_core)
    end    tx0_data[1] (output port clocked by tx_clk)

       0.0000    0.0000 ^ input external delay
       0.0041    0.0041 ^ rst_core_n (in)
                          (14 cells)
       0.0005    2.4695 ^ tx0_data[1] (out)
                 2.4695   data arrival time
       6.6000    6.6000   max_delay
      -3.2000    3.4000   output external delay
                 3.4000   data required time
                 0.9305   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.897, from timing/func/slow_1p08V_125C/setup.rpt line 488::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[20]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0001   13.3167 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4005   13.7172 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (6 cells)
       0.0087   14.2109 ^ u_cfg.cfg_rdata[20]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                14.2109   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0011   16.8831 ^ u_cfg.cfg_rdata[20]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.4331   clock uncertainty
       0.0000   16.4331   clock reconvergence pessimism
      -0.3252   16.1079   library setup time
                16.1079   data required time
                 1.8969   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 1.365, from timing/func/slow_1p08V_125C/setup.rpt line 829::

    start  u_rx_port2.u_buffer.read_pointer[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_crossbar.out_word[84]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0012    2.2127 ^ u_rx_port2.u_buffer.read_pointer[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
       0.4306    2.6433 v u_rx_port2.u_buffer.read_pointer[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
                          (15 cells)
       0.0004    7.7322 v u_crossbar.out_word[84]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 7.7322   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0014    9.5389 ^ u_crossbar.out_word[84]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.2889   clock uncertainty
       0.1592    9.4482   clock reconvergence pessimism
      -0.3508    9.0974   library setup time
                 9.0974   data required time
                 1.3651   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 3.392, from timing/func/slow_1p08V_125C/setup.rpt line 1239::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    scan_lockup_6_2 (negative level-sensitive latch clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0092    1.2510 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3667    1.6177 v g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0003    1.6181 v scan_lockup_6_2/D (sg13g2_dllrq_1)
                 1.6181   data arrival time
       3.9995    3.9995   clock rx_clk0 (fall edge)
       0.0000    3.9995   clock source latency
       0.0014    5.1564 v scan_lockup_6_2/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.9064   clock uncertainty
       0.1035    5.0099   clock reconvergence pessimism
       0.0000    5.0099   time borrowed from endpoint
                 5.0099   data required time
                 3.3918   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.077, from timing/func/slow_1p08V_125C/setup.rpt line 1504::

    start  u_rx_port1.u_buffer.g_word[7].word[43]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)
    end    scan_lockup_6_3 (negative level-sensitive latch clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       0.0043    1.2726 ^ u_rx_port1.u_buffer.g_word[7].word[43]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.5680    1.8406 ^ u_rx_port1.u_buffer.g_word[7].word[43]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0020    1.8427 ^ scan_lockup_6_3/D (sg13g2_dllrq_1)
                 1.8427   data arrival time
       3.9995    3.9995   clock rx_clk1 (fall edge)
       0.0000    3.9995   clock source latency
       0.0003    5.0616 v scan_lockup_6_3/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.8116   clock uncertainty
       0.1079    4.9196   clock reconvergence pessimism
       0.0000    4.9196   time borrowed from endpoint
                 4.9196   data required time
                 3.0769   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.327, from timing/func/slow_1p08V_125C/setup.rpt line 1828::

    start  g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    scan_lockup_7_1 (negative level-sensitive latch clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    1.2231 ^ g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3675    1.5906 v g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0004    1.5910 v scan_lockup_7_1/D (sg13g2_dllrq_1)
                 1.5910   data arrival time
       3.9995    3.9995   clock rx_clk2 (fall edge)
       0.0000    3.9995   clock source latency
       0.0002    5.0844 v scan_lockup_7_1/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.8344   clock uncertainty
       0.0838    4.9182   clock reconvergence pessimism
       0.0000    4.9182   time borrowed from endpoint
                 4.9182   data required time
                 3.3273   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.501, from timing/func/slow_1p08V_125C/setup.rpt line 2089::

    start  g_tx_port[2].u_tx_port.start_q$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    tx2_start (output port clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0013    1.3814 ^ g_tx_port[2].u_tx_port.start_q$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.5709    1.9523 ^ g_tx_port[2].u_tx_port.start_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (3 cells)
       0.0005    3.3854 ^ tx2_start (out)
                 3.3854   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
      -0.2500    9.0866   clock uncertainty
       0.0000    9.0866   clock reconvergence pessimism
      -3.2000    5.8866   output external delay
                 5.8866   data required time
                 2.5012   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.075, from timing/func/fast_1p32V_m40C/hold.rpt line 551::

    start  u_tx_monitor.quiet_cycles[4]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_tx_port[0].u_tx_port.u_buffer.g_word[1].word[65]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0050    0.8699 ^ u_tx_monitor.quiet_cycles[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.1605    1.0304 v u_tx_monitor.quiet_cycles[4]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.0015    1.0319 v g_tx_port[0].u_tx_port.u_buffer.g_word[1].word[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                 1.0319   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0031    1.0485 ^ g_tx_port[0].u_tx_port.u_buffer.g_word[1].word[65]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0985   clock uncertainty
      -0.0445    1.0540   clock reconvergence pessimism
      -0.0975    0.9565   library hold time
                 0.9565   data required time
                 0.0754   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 6.048, from timing/func/fast_1p32V_m40C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_cfg.ready_core$_DFF_PP0_ (recovery check against rising-edge clock clk_cfg)

       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0016    8.4580 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1565    8.6145 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (7 cells)
       0.0097    9.2355 ^ u_cfg.ready_core$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 9.2355   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0005   15.8156 ^ u_cfg.ready_core$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   15.3656   clock uncertainty
       0.0000   15.3656   clock reconvergence pessimism
      -0.0816   15.2840   library recovery time
                15.2840   data required time
                 6.0485   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.196, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0072    0.4655 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1316    0.5971 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0004    0.6464 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.6464   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0077    0.5153 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.5653   clock uncertainty
      -0.0493    0.5160   clock reconvergence pessimism
      -0.0653    0.4507   library removal time
                 0.4507   data required time
                 0.1957   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.566, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0084    1.1286 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3261    1.4547 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0004    1.5785 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.5785   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0090    1.2508 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.3008   clock uncertainty
      -0.1215    1.1792   clock reconvergence pessimism
      -0.1666    1.0127   library removal time
                 1.0127   data required time
                 0.5659   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 4.411, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.1670 ^ input external delay
       0.0041    2.1710 ^ cycle_start (in)
                          (1 cells)
       0.0195    2.6240 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 2.6240   data arrival time
       7.5000    7.5000   max_delay
      -0.4655    7.0345   library setup time
                 7.0345   data required time
                 4.4106   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 7.487, from timing/shift/slow_1p08V_125C/setup.rpt line 117::

    start  scan_lockup_7_1 (negative level-sensitive latch clocked by clk_test)
    end    g_tx_port[2].u_tx_port.data_q[4]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

      10.0000   10.0000   clock clk_test (fall edge)
       0.0000   10.0000   clock source latency
       0.0002   12.0437 v scan_lockup_7_1/GATE_N (sg13g2_dllrq_1)
       0.7472   12.7909 ^ scan_lockup_7_1/Q (sg13g2_dllrq_1)
                          (1 cells)
       0.0626   13.7443 ^ g_tx_port[2].u_tx_port.data_q[4]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                13.7443   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0011   21.9682 ^ g_tx_port[2].u_tx_port.data_q[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.7182   clock uncertainty
       0.0472   21.7654   clock reconvergence pessimism
      -0.5340   21.2314   library setup time
                21.2314   data required time
                 7.4871   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.040, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  scan_in[0] (input port clocked by clk_test)
    end    u_reset_ctrl.tx_lost$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8583 v input external delay
       0.0017    0.8600 v scan_in[0] (in)
                          (1 cells)
       0.0120    0.9524 v u_reset_ctrl.tx_lost$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                 0.9524   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0049    0.9608 ^ u_reset_ctrl.tx_lost$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0108   clock uncertainty
       0.0000    1.0108   clock reconvergence pessimism
      -0.0983    0.9125   library hold time
                 0.9125   data required time
                 0.0399   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        3.646      3.981       4.176      0.626     0.497      0.419
rx1 line         12 in        3.576      3.981       4.193      0.671     0.504      0.409
rx2 line         12 in        3.713      4.037       4.213      0.573     0.463      0.391
tx0 line         12 out       0.930      1.881       2.427      0.880     0.513      0.312
tx1 line         12 out       1.679      2.335       2.710      0.962     0.567      0.350
tx2 line         12 out       1.352      2.134       2.581      1.043     0.594      0.358
host_in stream   39 in        2.096      2.796       3.182      0.300     0.175      0.102
host_in stream   1 out        2.300      2.928       3.287      1.247     0.712      0.424
host_out stream  1 in         1.764      2.565       3.025      0.403     0.235      0.136
host_out stream  39 out       2.070      2.765       3.173      0.606     0.345      0.198
cfg AXI4-Lite    65 in        4.010      5.194       5.888      0.555     0.318      0.178
cfg AXI4-Lite    41 out       5.457      6.105       6.471      0.797     0.460      0.279
cycle_start      1 in         4.391      5.564       6.209       none      none       none
scan             10 in        3.585      5.074       5.927       none      none       none
scan             8 out        5.011      6.023       6.596       none      none       none
resets           2 in         0.930      1.881       2.427       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[18] (host_in stream, hold, 0.102 into u_host_rx.data_q[18]$_DFF_P_/D), and the tightest output host_out_tdata[27] (host_out stream, hold, 0.198 from u_host_tx.entry[71]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in       10.683     11.046      11.265      0.329     0.230      0.161
rx1 line         12 in       10.643     11.052      11.279      0.338     0.227      0.150
rx2 line         12 in       10.775     11.122      11.311      0.251     0.176      0.123
tx0 line         12 out       9.710     10.471      10.921      0.858     0.443      0.225
tx1 line         12 out      10.053     10.804      11.203      0.757     0.466      0.263
tx2 line         12 out       9.719     10.622      11.074      0.968     0.524      0.271
host_in stream   39 in       10.015     10.720      11.106      0.282     0.154      0.080
host_in stream   1 out       10.180     10.804      11.162      1.265     0.734      0.446
host_out stream  1 in         9.684     10.490      10.950      0.385     0.213      0.114
host_out stream  39 out       9.950     10.641      11.049      0.624     0.367      0.220
cfg AXI4-Lite    65 in        8.675      9.866      10.565      0.578     0.338      0.195
cfg AXI4-Lite    41 out      10.186     10.829      11.192      0.768     0.436      0.259
cycle_start      1 in         4.411      5.588       6.233       none      none       none
scan             10 in        9.863     10.648      11.097      0.300     0.133      0.040
scan             8 out        9.331     10.313      10.864      0.919     0.499      0.279
resets           2 in         4.677      5.703       6.280       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is scan_in[0] (scan, hold, 0.040 into u_reset_ctrl.tx_lost$_DFF_PP0_/SCD), and the tightest output host_out_tdata[27] (host_out stream, hold, 0.220 from u_host_tx.entry[71]$_DFFE_PP0P_/Q).
