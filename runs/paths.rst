Written by scripts/worst_paths.py from build/signoff/swf (run route_12).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks.

=====  ===============  ========  ============  ===========================  ========================================================================  ========================================================================
Mode   Corner              Check         Group                        Slack                                                                     Start                                                                       End
=====  ===============  ========  ============  ===========================  ========================================================================  ========================================================================
func   slow_1p08V_125C     setup    path delay                        2.070                                                                rst_core_n                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C     setup       clk_cfg                        1.558                                                           scan_lockup_6_0                            u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_
func   slow_1p08V_125C     setup      clk_core                        0.767                                u_lookup.destination_answer[0]$_DFFE_PP0P_                                       u_arbiter.store_last[0]$_DFFE_PP0P_
func   slow_1p08V_125C     setup       rx_clk0                        2.490               u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                                             u_rx_port0.slots[2]$_DFFE_PP_
func   slow_1p08V_125C     setup       rx_clk1                        3.276                                                               rx1_data[2]                                              u_rx_port1.data_q[2]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                        3.303                                                               rx2_data[2]                                              u_rx_port2.data_q[2]$_DFF_P_
func   slow_1p08V_125C     setup        tx_clk                        1.872  g_tx_port[1].u_tx_port.u_buffer.u_write_pointer_sync.stage2[3]$_DFF_PP0_                                   g_tx_port[1].u_tx_port.tx_error$_DFF_P_
func   fast_1p32V_m40C      hold      clk_core                        0.097                g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_                g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                        0.171                            u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_                            u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C      hold       rx_clk0                        0.125                             u_rx_port0.u_buffer.g_word[0].word[7]$_DFF_P_                             u_rx_port0.u_buffer.g_word[6].word[7]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                        0.120                            u_rx_port1.u_buffer.g_word[4].word[17]$_DFF_P_                            u_rx_port1.u_buffer.g_word[3].word[17]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                        0.120                            u_rx_port2.u_buffer.g_word[6].word[59]$_DFF_P_                            u_rx_port2.u_buffer.g_word[3].word[59]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                        0.132                          g_tx_port[0].u_tx_port.request_stages[1]$_DFF_P_  g_tx_port[0].u_tx_port.u_buffer.u_write_pointer_sync.stage2[0]$_DFF_PP0_
func   fast_1p32V_m40C  recovery  asynchronous                        5.019                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_                              g_egress[0].u_egress.read_data[69]$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                        0.175                                u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                                             u_tx_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery  asynchronous                        1.655                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_                              g_egress[0].u_egress.read_data[69]$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                        0.459                                u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                                             u_tx_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                        4.018                                                               cycle_start                          u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                        6.571                                                             cfg_araddr[6]                                          u_cfg.request_wdata[8]$_DFFE_PP_
shift  fast_1p32V_m40C      hold      clk_test                        0.097                g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_                g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such path in the reports
shift  fast_1p32V_m40C   removal             -  no such path in the reports
shift  slow_1p08V_125C  recovery             -  no such path in the reports
shift  slow_1p08V_125C   removal             -  no such path in the reports
=====  ===============  ========  ============  ===========================  ========================================================================  ========================================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 2.070, from timing/func/slow_1p08V_125C/setup.rpt line 476::

    start  rst_core_n (input port clocked by clk_core)
    end    u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    2.4148 ^ input external delay
       0.0334    2.4481 ^ rst_core_n (in)
                          (21 cells)
       0.0084    5.1838 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 5.1838   data arrival time
       7.5000    7.5000   max_delay
      -0.2463    7.2537   library recovery time
                 7.2537   data required time
                 2.0699   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.558, from timing/func/slow_1p08V_125C/setup.rpt line 795::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0001   13.6246 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.3863   14.0108 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (2 cells)
       0.0784   14.5932 ^ u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                14.5932   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0004   16.9697 ^ u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.5197   clock uncertainty
       0.0000   16.5197   clock reconvergence pessimism
      -0.3688   16.1509   library setup time
                16.1509   data required time
                 1.5577   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.767, from timing/func/slow_1p08V_125C/setup.rpt line 1185::

    start  u_lookup.destination_answer[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_arbiter.store_last[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0010    2.4571 ^ u_lookup.destination_answer[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.4959    2.9530 ^ u_lookup.destination_answer[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (34 cells)
       0.0003    8.3666 ^ u_arbiter.store_last[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                 8.3666   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0011    9.6120 ^ u_arbiter.store_last[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.3620   clock uncertainty
       0.1093    9.4713   clock reconvergence pessimism
      -0.3375    9.1338   library setup time
                 9.1338   data required time
                 0.7672   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.490, from timing/func/slow_1p08V_125C/setup.rpt line 1668::

    start  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    u_rx_port0.slots[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    1.3933 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4114    1.8046 v u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (18 cells)
       0.0003    6.1979 v u_rx_port0.slots[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 6.1979   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0025    9.2198 ^ u_rx_port0.slots[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9698   clock uncertainty
       0.0653    9.0351   clock reconvergence pessimism
      -0.3470    8.6882   library setup time
                 8.6882   data required time
                 2.4902   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.276, from timing/func/slow_1p08V_125C/setup.rpt line 2017::

    start  rx1_data[2] (input port clocked by rx_clk1)
    end    u_rx_port1.data_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.3624 ^ input external delay
       0.0042    4.3666 ^ rx1_data[2] (in)
                          (5 cells)
       0.0003    5.2012 ^ u_rx_port1.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2012   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0031    9.0415 ^ u_rx_port1.data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.7915   clock uncertainty
       0.0000    8.7915   clock reconvergence pessimism
      -0.3138    8.4777   library setup time
                 8.4777   data required time
                 3.2765   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.303, from timing/func/slow_1p08V_125C/setup.rpt line 2302::

    start  rx2_data[2] (input port clocked by rx_clk2)
    end    u_rx_port2.data_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.2267 v input external delay
       0.0036    4.2303 v rx2_data[2] (in)
                          (2 cells)
       0.0002    4.9673 v u_rx_port2.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 4.9673   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0011    8.8505 ^ u_rx_port2.data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.6005   clock uncertainty
       0.0000    8.6005   clock reconvergence pessimism
      -0.3305    8.2700   library setup time
                 8.2700   data required time
                 3.3027   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 1.872, from timing/func/slow_1p08V_125C/setup.rpt line 2539::

    start  g_tx_port[1].u_tx_port.u_buffer.u_write_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    g_tx_port[1].u_tx_port.tx_error$_DFF_P_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0009    1.2667 ^ g_tx_port[1].u_tx_port.u_buffer.u_write_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4401    1.7068 ^ g_tx_port[1].u_tx_port.u_buffer.u_write_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (13 cells)
       0.0240    6.5951 v g_tx_port[1].u_tx_port.tx_error$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 6.5951   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
       0.0017    9.1594 ^ g_tx_port[1].u_tx_port.tx_error$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9094   clock uncertainty
       0.1020    9.0114   clock reconvergence pessimism
      -0.5444    8.4670   library setup time
                 8.4670   data required time
                 1.8719   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.097, from timing/func/fast_1p32V_m40C/hold.rpt line 585::

    start  g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0008    0.9349 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1349    1.0699 v g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0006    1.0704 v g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                 1.0704   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0049    1.0670 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.1170   clock uncertainty
      -0.0487    1.0684   clock reconvergence pessimism
      -0.0950    0.9733   library hold time
                 0.9733   data required time
                 0.0971   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 5.019, from timing/func/fast_1p32V_m40C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[0].u_egress.read_data[69]$_DFF_PP0_ (recovery check against rising-edge clock clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0011    1.0246 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1506    1.1752 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (30 cells)
       0.0049    3.1393 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 3.1393   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0010    8.4823 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.2323   clock uncertainty
       0.0341    8.2663   clock reconvergence pessimism
      -0.1085    8.1578   library recovery time
                 8.1578   data required time
                 5.0185   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.175, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    0.4367 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1338    0.5705 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    0.6236 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.6236   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0003    0.4925 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.5425   clock uncertainty
      -0.0267    0.5158   clock reconvergence pessimism
      -0.0673    0.4485   library removal time
                 0.4485   data required time
                 0.1751   slack (MET)

Recovery, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 1.655, from timing/func/slow_1p08V_125C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[0].u_egress.read_data[69]$_DFF_PP0_ (recovery check against rising-edge clock clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0010    2.3653 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3667    2.7321 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (30 cells)
       0.0049    7.7048 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 7.7048   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0010    9.8465 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.5965   clock uncertainty
       0.0749    9.6714   clock reconvergence pessimism
      -0.3119    9.3594   library recovery time
                 9.3594   data required time
                 1.6546   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.459, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    1.0867 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3287    1.4155 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    1.5527 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.5527   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0003    1.2903 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.3403   clock uncertainty
      -0.0700    1.2703   clock reconvergence pessimism
      -0.1762    1.0941   library removal time
                 1.0941   data required time
                 0.4586   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 4.018, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.4486 ^ input external delay
       0.0041    2.4527 ^ cycle_start (in)
                          (1 cells)
       0.0266    2.9849 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 2.9849   data arrival time
       7.5000    7.5000   max_delay
      -0.4968    7.0032   library setup time
                 7.0032   data required time
                 4.0183   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 6.571, from timing/shift/slow_1p08V_125C/setup.rpt line 139::

    start  cfg_araddr[6] (input port clocked by clk_test)
    end    u_cfg.request_wdata[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       8.0000   10.4486 v input external delay
       0.0037   10.4523 v cfg_araddr[6] (in)
                          (15 cells)
       0.0004   15.0740 ^ u_cfg.request_wdata[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                15.0740   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0014   22.2547 ^ u_cfg.request_wdata[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   22.0047   clock uncertainty
       0.0000   22.0047   clock reconvergence pessimism
      -0.3601   21.6446   library setup time
                21.6446   data required time
                 6.5706   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.097, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)
    end    g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0008    0.9349 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1349    1.0699 v g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0006    1.0704 v g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                 1.0704   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0049    1.0670 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[66]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.1170   clock uncertainty
      -0.0487    1.0684   clock reconvergence pessimism
      -0.0950    0.9733   library hold time
                 0.9733   data required time
                 0.0971   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        3.004      3.634       3.997      0.963     0.647      0.483
rx1 line         12 in        3.277      3.780       4.052      1.001     0.713      0.547
rx2 line         12 in        3.303      3.770       4.037      1.002     0.713      0.549
tx0 line         12 out       3.477      3.911       4.153      0.776     0.448      0.262
tx1 line         12 out       3.034      3.653       4.006      0.748     0.428      0.252
tx2 line         12 out       3.042      3.656       4.006      0.916     0.515      0.306
host_in stream   39 in        2.612      3.114       3.384      0.374     0.202      0.099
host_in stream   1 out        2.816      3.224       3.452      0.812     0.463      0.284
host_out stream  1 in         1.634      2.500       2.987      0.608     0.340      0.194
host_out stream  39 out       2.879      3.270       3.487      0.590     0.336      0.197
cfg AXI4-Lite    65 in        1.872      3.979       5.123      0.602     0.336      0.187
cfg AXI4-Lite    41 out       5.699      6.242       6.551      0.807     0.466      0.280
cycle_start      1 in         4.052      5.376       6.104       none      none       none
scan             10 in        3.843      5.202       5.963       none      none       none
scan             8 out        5.776      6.441       6.817       none      none       none
resets           2 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[6] (host_in stream, hold, 0.099 into u_host_rx.data_q[6]$_DFF_P_/D), and the tightest output host_out_tdata[26] (host_out stream, hold, 0.197 from u_host_tx.out_transfer[32]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in       10.145     10.782      11.147      0.510     0.268      0.145
rx1 line         12 in       10.484     10.964      11.217      0.435     0.270      0.175
rx2 line         12 in       10.486     10.933      11.184      0.435     0.274      0.182
tx0 line         12 out      10.528     11.063      11.361      0.909     0.491      0.256
tx1 line         12 out      10.085     10.805      11.213      0.881     0.470      0.246
tx2 line         12 out      10.093     10.809      11.214      1.049     0.557      0.300
host_in stream   39 in       10.478     11.000      11.281      0.404     0.214      0.100
host_in stream   1 out       10.750     11.138      11.355      0.782     0.451      0.283
host_out stream  1 in         9.500     10.386      10.884      0.637     0.353      0.196
host_out stream  39 out      10.813     11.184      11.390      0.560     0.324      0.196
cfg AXI4-Lite    65 in        6.571      8.701       9.859      0.552     0.286      0.134
cfg AXI4-Lite    41 out      10.375     10.903      11.204      0.830     0.500      0.322
cycle_start      1 in         4.018      5.362       6.101       none      none       none
scan             10 in       10.323     10.882      11.184      0.456     0.226      0.112
scan             8 out       10.082     10.705      11.066      0.770     0.465      0.300
resets           2 in         4.358      5.513       6.160       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[6] (host_in stream, hold, 0.100 into u_host_rx.data_q[6]$_DFF_P_/D), and the tightest output host_out_tdata[26] (host_out stream, hold, 0.196 from u_host_tx.out_transfer[32]$_DFFE_PP0P_/Q).
