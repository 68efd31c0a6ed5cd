Written by scripts/worst_paths.py from build/signoff/swf_1_5 (run release_1_5).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_5, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ========================================================================  ==================================================
Mode   Corner              Check         Group                         Slack                                                                     Start                                                 End
=====  ===============  ========  ============  ============================  ========================================================================  ==================================================
func   slow_1p08V_125C     setup    path delay                         1.653                                                                rst_core_n                                         tx0_data[5]
func   slow_1p08V_125C     setup       clk_cfg                         1.943                                                           scan_lockup_6_0                     u_cfg.cfg_rdata[19]$_DFFE_PP0P_
func   slow_1p08V_125C     setup      clk_core                         1.231                                    u_host_rx.write_pointer[1]$_DFFE_PP0P_                  u_crossbar.out_word[143]$_DFF_PP0_
func   slow_1p08V_125C     setup       rx_clk0                         2.926                                                               rx0_data[3]                        u_rx_port0.data_q[3]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk1                         3.310                                                               rx1_data[2]                        u_rx_port1.data_q[2]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                         3.081                                                                 rx2_start                          u_rx_port2.start_q$_DFF_P_
func   slow_1p08V_125C     setup        tx_clk                         2.480                                g_tx_port[2].u_tx_port.data_q[1]$_DFF_PP0_                                         tx2_data[1]
func   fast_1p32V_m40C      hold      clk_core                         0.086                                        u_crossbar.out_word[164]$_DFF_PP0_             g_egress[2].u_egress.word[24]$_DFF_PP0_
func   fast_1p32V_m40C      hold       clk_cfg                         0.175                                            u_cfg.reset_request$_SDFF_PP0_                            u_cfg.reset_seen$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk0                         0.125                               u_rx_port0.u_buffer.write_gray[2]$_DFF_PP0_       u_rx_port0.u_buffer.g_word[7].word[8]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                         0.130                            u_rx_port1.u_buffer.g_word[2].word[27]$_DFF_P_      u_rx_port1.u_buffer.g_word[0].word[15]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                         0.124                                            u_rx_port2.slots[20]$_DFFE_PP_                      u_rx_port2.slots[50]$_DFFE_PP_
func   fast_1p32V_m40C      hold        tx_clk                         0.135  g_tx_port[0].u_tx_port.u_buffer.u_write_pointer_sync.stage2[1]$_DFF_PP0_  g_tx_port[0].u_tx_port.request_stages[1]$_DFF_PP0_
func   fast_1p32V_m40C  recovery  asynchronous                         6.055                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_        g_egress[1].u_egress.read_data[72]$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.197                                u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                       u_tx_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         3.988                                                                 rst_cfg_n      u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.569                                u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                       u_tx_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         3.730                                                               cycle_start    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                         7.108                                                           scan_lockup_6_1                            u_rx_port0.end_q$_DFF_P_
shift  fast_1p32V_m40C      hold      clk_test                         0.074                                    u_rx_port2.overflow_toggle$_DFFE_PP0P_         u_rx_port2.u_overflow_sync.stage1$_DFF_PP0_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ========================================================================  ==================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 1.653, from timing/func/slow_1p08V_125C/setup.rpt line 318::

    start  rst_core_n (input port clocked by clk_core)
    end    tx0_data[5] (output port clocked by tx_clk)

       0.0000    0.0000 ^ input external delay
       0.0041    0.0041 ^ rst_core_n (in)
                          (13 cells)
       0.0005    1.7473 ^ tx0_data[5] (out)
                 1.7473   data arrival time
       6.6000    6.6000   max_delay
      -3.2000    3.4000   output external delay
                 3.4000   data required time
                 1.6527   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.943, from timing/func/slow_1p08V_125C/setup.rpt line 494::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[19]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0006   13.3712 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.3777   13.7489 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (6 cells)
       0.0131   14.2539 ^ u_cfg.cfg_rdata[19]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                14.2539   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0007   16.9767 ^ u_cfg.cfg_rdata[19]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.5267   clock uncertainty
       0.0000   16.5267   clock reconvergence pessimism
      -0.3295   16.1972   library setup time
                16.1972   data required time
                 1.9432   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 1.231, from timing/func/slow_1p08V_125C/setup.rpt line 864::

    start  u_host_rx.write_pointer[1]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_crossbar.out_word[143]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0040    2.2737 ^ u_host_rx.write_pointer[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.5344    2.8081 ^ u_host_rx.write_pointer[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (21 cells)
       0.0193    7.5767 ^ u_crossbar.out_word[143]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 7.5767   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0019    9.5571 ^ u_crossbar.out_word[143]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.3071   clock uncertainty
       0.0782    9.3852   clock reconvergence pessimism
      -0.5773    8.8080   library setup time
                 8.8080   data required time
                 1.2313   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.926, from timing/func/slow_1p08V_125C/setup.rpt line 1240::

    start  rx0_data[3] (input port clocked by rx_clk0)
    end    u_rx_port0.data_q[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.5350 ^ input external delay
       0.0042    4.5392 ^ rx0_data[3] (in)
                          (1 cells)
       0.0669    5.4260 ^ u_rx_port0.data_q[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.4260   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0007    9.1573 ^ u_rx_port0.data_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9073   clock uncertainty
       0.0000    8.9073   clock reconvergence pessimism
      -0.5553    8.3520   library setup time
                 8.3520   data required time
                 2.9260   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.310, from timing/func/slow_1p08V_125C/setup.rpt line 1554::

    start  rx1_data[2] (input port clocked by rx_clk1)
    end    u_rx_port1.data_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.4563 ^ input external delay
       0.0042    4.4606 ^ rx1_data[2] (in)
                          (2 cells)
       0.0002    5.2970 ^ u_rx_port1.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2970   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0005    9.1650 ^ u_rx_port1.data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9150   clock uncertainty
       0.0000    8.9150   clock reconvergence pessimism
      -0.3084    8.6066   library setup time
                 8.6066   data required time
                 3.3096   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.081, from timing/func/slow_1p08V_125C/setup.rpt line 1817::

    start  rx2_start (input port clocked by rx_clk2)
    end    u_rx_port2.start_q$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.4430 ^ input external delay
       0.0042    4.4472 ^ rx2_start (in)
                          (1 cells)
       0.0668    5.2280 ^ u_rx_port2.start_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2280   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0005    9.0885 ^ u_rx_port2.start_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.8385   clock uncertainty
       0.0000    8.8385   clock reconvergence pessimism
      -0.5296    8.3089   library setup time
                 8.3089   data required time
                 3.0809   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.480, from timing/func/slow_1p08V_125C/setup.rpt line 2062::

    start  g_tx_port[2].u_tx_port.data_q[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    tx2_data[1] (output port clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0009    1.4257 ^ g_tx_port[2].u_tx_port.data_q[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       1.3086    2.7343 ^ g_tx_port[2].u_tx_port.data_q[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (2 cells)
       0.0005    3.4775 ^ tx2_data[1] (out)
                 3.4775   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
      -0.2500    9.1578   clock uncertainty
       0.0000    9.1578   clock reconvergence pessimism
      -3.2000    5.9578   output external delay
                 5.9578   data required time
                 2.4803   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.086, from timing/func/fast_1p32V_m40C/hold.rpt line 569::

    start  u_crossbar.out_word[164]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[2].u_egress.word[24]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0019    0.8936 ^ u_crossbar.out_word[164]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1452    1.0388 v u_crossbar.out_word[164]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0005    1.0394 v g_egress[2].u_egress.word[24]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 1.0394   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0002    1.0883 ^ g_egress[2].u_egress.word[24]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.1383   clock uncertainty
      -0.0854    1.0529   clock reconvergence pessimism
      -0.0994    0.9535   library hold time
                 0.9535   data required time
                 0.0859   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 6.055, from timing/func/fast_1p32V_m40C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[1].u_egress.read_data[72]$_DFF_PP0_ (recovery check against rising-edge clock clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0021    1.0091 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1552    1.1643 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (7 cells)
       0.0960    1.9704 ^ g_egress[1].u_egress.read_data[72]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.9704   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0025    8.3602 ^ g_egress[1].u_egress.read_data[72]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.1102   clock uncertainty
       0.0348    8.1450   clock reconvergence pessimism
      -0.1193    8.0257   library recovery time
                 8.0257   data required time
                 6.0553   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.197, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0040    0.5150 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1315    0.6465 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0004    0.6966 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.6966   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0045    0.5707 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.6207   clock uncertainty
      -0.0552    0.5655   clock reconvergence pessimism
      -0.0658    0.4997   library removal time
                 0.4997   data required time
                 0.1970   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.569, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0046    1.3311 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3245    1.6556 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0004    1.7822 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.7822   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0051    1.4786 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.5286   clock uncertainty
      -0.1470    1.3817   clock reconvergence pessimism
      -0.1687    1.2130   library removal time
                 1.2130   data required time
                 0.5693   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.730, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.2576 ^ input external delay
       0.0041    2.2617 ^ cycle_start (in)
                          (2 cells)
       0.0233    3.2927 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 3.2927   data arrival time
       7.5000    7.5000   max_delay
      -0.4771    7.0229   library setup time
                 7.0229   data required time
                 3.7302   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 7.108, from timing/shift/slow_1p08V_125C/setup.rpt line 127::

    start  scan_lockup_6_1 (negative level-sensitive latch clocked by clk_test)
    end    u_rx_port0.end_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

      10.0000   10.0000   clock clk_test (fall edge)
       0.0000   10.0000   clock source latency
       0.0002   12.2728 v scan_lockup_6_1/GATE_N (sg13g2_dllrq_1)
       0.9000   13.1727 ^ scan_lockup_6_1/Q (sg13g2_dllrq_1)
                          (1 cells)
       0.0345   14.0307 ^ u_rx_port0.end_q$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                14.0307   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0008   21.8851 ^ u_rx_port0.end_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.6351   clock uncertainty
       0.0000   21.6351   clock reconvergence pessimism
      -0.4964   21.1387   library setup time
                21.1387   data required time
                 7.1080   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.074, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  u_rx_port2.overflow_toggle$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_test)
    end    u_rx_port2.u_overflow_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0023    0.8199 ^ u_rx_port2.overflow_toggle$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.1726    0.9924 v u_rx_port2.overflow_toggle$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.0014    0.9939 v u_rx_port2.u_overflow_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 0.9939   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0007    0.9715 ^ u_rx_port2.u_overflow_sync.stage1$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0215   clock uncertainty
       0.0000    1.0215   clock reconvergence pessimism
      -0.1021    0.9194   library hold time
                 0.9194   data required time
                 0.0745   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        2.926      3.595       3.976      0.844     0.588      0.455
rx1 line         12 in        3.310      3.819       4.093      0.779     0.571      0.450
rx2 line         12 in        3.081      3.674       4.016      1.072     0.721      0.539
tx0 line         12 out       1.653      2.311       2.679      0.760     0.427      0.251
tx1 line         12 out       1.873      2.446       2.769      0.779     0.446      0.267
tx2 line         12 out       1.737      2.357       2.709      0.911     0.522      0.307
host_in stream   39 in        2.145      2.803       3.161      0.501     0.297      0.176
host_in stream   1 out        2.443      3.018       3.345      1.130     0.635      0.373
host_out stream  1 in         1.580      2.476       2.967      1.036     0.577      0.321
host_out stream  39 out       1.942      2.674       3.102      0.873     0.524      0.320
cfg AXI4-Lite    65 in        3.252      4.809       5.644      0.702     0.405      0.234
cfg AXI4-Lite    41 out       5.705      6.257       6.566      0.660     0.378      0.227
cycle_start      1 in         3.721      5.182       5.990       none      none       none
scan             10 in        3.420      4.984       5.858       none      none       none
scan             8 out        5.749      6.435       6.817       none      none       none
resets           2 in         1.653      2.311       2.679       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[9] (host_in stream, hold, 0.176 into u_host_rx.data_q[9]$_DFF_P_/D), and the tightest output cfg_rdata[11] (cfg AXI4-Lite, hold, 0.227 from u_cfg.cfg_rdata[11]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        9.948     10.661      11.068      0.558     0.320      0.194
rx1 line         12 in       10.405     10.915      11.202      0.399     0.258      0.161
rx2 line         12 in       10.190     10.787      11.139      0.670     0.387      0.233
tx0 line         12 out      10.481     10.941      11.211      0.727     0.368      0.179
tx1 line         12 out       9.903     10.704      11.151      0.655     0.386      0.195
tx2 line         12 out       9.712     10.596      11.100      0.783     0.463      0.235
host_in stream   39 in       10.054     10.720      11.079      0.490     0.282      0.161
host_in stream   1 out       10.334     10.902      11.227      1.141     0.650      0.389
host_out stream  1 in         9.490     10.393      10.884      1.025     0.562      0.305
host_out stream  39 out       9.832     10.557      10.985      0.884     0.539      0.336
cfg AXI4-Lite    65 in        7.942      9.510      10.353      0.701     0.400      0.222
cfg AXI4-Lite    41 out      10.409     10.952      11.255      0.656     0.380      0.236
cycle_start      1 in         3.730      5.199       6.007       none      none       none
scan             10 in        9.671     10.546      11.024      0.453     0.292      0.185
scan             8 out       10.043     10.691      11.043      0.829     0.453      0.253
resets           2 in         4.608      5.662       6.256       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[9] (host_in stream, hold, 0.161 into u_host_rx.data_q[9]$_DFF_P_/D), and the tightest output tx0_data[7] (tx0 line, hold, 0.179 from g_tx_port[0].u_tx_port.data_q[7]$_DFF_PP0_/Q).
