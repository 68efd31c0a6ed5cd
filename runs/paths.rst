Written by scripts/worst_paths.py from build/signoff/swf_1_1 (run release_1_1).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_1, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks.

=====  ===============  ========  ============  ===========================  ========================================================================  ==========================================================
Mode   Corner              Check         Group                        Slack                                                                     Start                                                         End
=====  ===============  ========  ============  ===========================  ========================================================================  ==========================================================
func   slow_1p08V_125C     setup    path delay                        2.068                                                                rst_core_n             u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C     setup       clk_cfg                        1.560                                                           scan_lockup_6_0              u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_
func   slow_1p08V_125C     setup      clk_core                        0.769                                u_lookup.destination_answer[0]$_DFFE_PP0P_                         u_arbiter.store_last[0]$_DFFE_PP0P_
func   slow_1p08V_125C     setup       rx_clk0                        2.494               u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                               u_rx_port0.slots[2]$_DFFE_PP_
func   slow_1p08V_125C     setup       rx_clk1                        3.258                                                               rx1_data[2]                                u_rx_port1.data_q[2]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                        3.303                                                               rx2_data[2]                                u_rx_port2.data_q[2]$_DFF_P_
func   slow_1p08V_125C     setup        tx_clk                        1.376                          g_tx_port[1].u_tx_port.request_stages[2]$_DFF_P_                     g_tx_port[1].u_tx_port.tx_error$_DFF_P_
func   fast_1p32V_m40C      hold      clk_core                        0.097                g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_  g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                        0.171                            u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_              u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C      hold       rx_clk0                        0.125                             u_rx_port0.u_buffer.g_word[0].word[7]$_DFF_P_               u_rx_port0.u_buffer.g_word[6].word[7]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                        0.120                            u_rx_port1.u_buffer.g_word[4].word[17]$_DFF_P_              u_rx_port1.u_buffer.g_word[3].word[17]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                        0.120                            u_rx_port2.u_buffer.g_word[6].word[59]$_DFF_P_              u_rx_port2.u_buffer.g_word[3].word[59]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                        0.137  g_tx_port[2].u_tx_port.u_buffer.u_write_pointer_sync.stage1[2]$_DFF_PP0_            g_tx_port[2].u_tx_port.request_stages[1]$_DFF_P_
func   fast_1p32V_m40C  recovery  asynchronous                        5.026                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_                g_egress[0].u_egress.read_data[69]$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                        0.175                                u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                               u_tx_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery  asynchronous                        1.671                           u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_                g_egress[0].u_egress.read_data[69]$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                        0.459                                u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                               u_tx_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                        4.016                                                               cycle_start            u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                        6.558                                                            cfg_araddr[10]                            u_cfg.request_wdata[8]$_DFFE_PP_
shift  fast_1p32V_m40C      hold      clk_test                        0.097                g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_  g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such path in the reports
shift  fast_1p32V_m40C   removal             -  no such path in the reports
shift  slow_1p08V_125C  recovery             -  no such path in the reports
shift  slow_1p08V_125C   removal             -  no such path in the reports
=====  ===============  ========  ============  ===========================  ========================================================================  ==========================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 2.068, from timing/func/slow_1p08V_125C/setup.rpt line 476::

    start  rst_core_n (input port clocked by clk_core)
    end    u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    2.4159 ^ input external delay
       0.0334    2.4493 ^ rst_core_n (in)
                          (21 cells)
       0.0084    5.1856 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 5.1856   data arrival time
       7.5000    7.5000   max_delay
      -0.2463    7.2537   library recovery time
                 7.2537   data required time
                 2.0680   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.560, from timing/func/slow_1p08V_125C/setup.rpt line 795::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0001   13.6249 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.3863   14.0111 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (2 cells)
       0.0785   14.5935 ^ u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                14.5935   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0004   16.9719 ^ u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.5219   clock uncertainty
       0.0000   16.5219   clock reconvergence pessimism
      -0.3688   16.1530   library setup time
                16.1530   data required time
                 1.5595   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.769, from timing/func/slow_1p08V_125C/setup.rpt line 1185::

    start  u_lookup.destination_answer[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_arbiter.store_last[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0010    2.4577 ^ u_lookup.destination_answer[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.4959    2.9536 ^ u_lookup.destination_answer[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (34 cells)
       0.0003    8.3671 ^ u_arbiter.store_last[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                 8.3671   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0011    9.6145 ^ u_arbiter.store_last[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.3645   clock uncertainty
       0.1093    9.4738   clock reconvergence pessimism
      -0.3375    9.1363   library setup time
                 9.1363   data required time
                 0.7692   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.494, from timing/func/slow_1p08V_125C/setup.rpt line 1668::

    start  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    u_rx_port0.slots[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    1.3951 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4114    1.8064 v u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (18 cells)
       0.0003    6.2002 v u_rx_port0.slots[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 6.2002   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0026    9.2249 ^ u_rx_port0.slots[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9749   clock uncertainty
       0.0654    9.0403   clock reconvergence pessimism
      -0.3465    8.6938   library setup time
                 8.6938   data required time
                 2.4936   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.258, from timing/func/slow_1p08V_125C/setup.rpt line 2017::

    start  rx1_data[2] (input port clocked by rx_clk1)
    end    u_rx_port1.data_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.3641 ^ input external delay
       0.0042    4.3683 ^ rx1_data[2] (in)
                          (5 cells)
       0.0003    5.2216 ^ u_rx_port1.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2216   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0031    9.0435 ^ u_rx_port1.data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.7935   clock uncertainty
       0.0000    8.7935   clock reconvergence pessimism
      -0.3138    8.4797   library setup time
                 8.4797   data required time
                 3.2581   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.303, from timing/func/slow_1p08V_125C/setup.rpt line 2302::

    start  rx2_data[2] (input port clocked by rx_clk2)
    end    u_rx_port2.data_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.2270 v input external delay
       0.0036    4.2306 v rx2_data[2] (in)
                          (2 cells)
       0.0002    4.9676 v u_rx_port2.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 4.9676   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0011    8.8508 ^ u_rx_port2.data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.6008   clock uncertainty
       0.0000    8.6008   clock reconvergence pessimism
      -0.3305    8.2703   library setup time
                 8.2703   data required time
                 3.3026   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 1.376, from timing/func/slow_1p08V_125C/setup.rpt line 2539::

    start  g_tx_port[1].u_tx_port.request_stages[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    g_tx_port[1].u_tx_port.tx_error$_DFF_P_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0057    1.2227 ^ g_tx_port[1].u_tx_port.request_stages[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.3334    1.5561 ^ g_tx_port[1].u_tx_port.request_stages[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                          (32 cells)
       0.0002    7.2170 v g_tx_port[1].u_tx_port.tx_error$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 7.2170   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
       0.0017    9.1613 ^ g_tx_port[1].u_tx_port.tx_error$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9113   clock uncertainty
       0.0394    8.9507   clock reconvergence pessimism
      -0.3578    8.5929   library setup time
                 8.5929   data required time
                 1.3760   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.097, from timing/func/fast_1p32V_m40C/hold.rpt line 585::

    start  g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0023    0.9369 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1338    1.0707 v g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0005    1.0712 v g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                 1.0712   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0048    1.0675 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.1175   clock uncertainty
      -0.0487    1.0688   clock reconvergence pessimism
      -0.0948    0.9740   library hold time
                 0.9740   data required time
                 0.0971   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 5.026, from timing/func/fast_1p32V_m40C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[0].u_egress.read_data[69]$_DFF_PP0_ (recovery check against rising-edge clock clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0011    1.0247 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1444    1.1691 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (30 cells)
       0.0049    3.1324 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 3.1324   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0010    8.4824 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.2324   clock uncertainty
       0.0341    8.2665   clock reconvergence pessimism
      -0.1085    8.1580   library recovery time
                 8.1580   data required time
                 5.0256   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.175, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    0.4369 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1338    0.5707 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    0.6238 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.6238   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0003    0.4925 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.5425   clock uncertainty
      -0.0267    0.5158   clock reconvergence pessimism
      -0.0673    0.4485   library removal time
                 0.4485   data required time
                 0.1753   slack (MET)

Recovery, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 1.671, from timing/func/slow_1p08V_125C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[0].u_egress.read_data[69]$_DFF_PP0_ (recovery check against rising-edge clock clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0010    2.3657 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3536    2.7192 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (30 cells)
       0.0049    7.6889 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 7.6889   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0010    9.8467 ^ g_egress[0].u_egress.read_data[69]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.5967   clock uncertainty
       0.0749    9.6716   clock reconvergence pessimism
      -0.3119    9.3597   library recovery time
                 9.3597   data required time
                 1.6707   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.459, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    1.0873 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3287    1.4161 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    1.5533 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.5533   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0003    1.2905 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.3405   clock uncertainty
      -0.0700    1.2705   clock reconvergence pessimism
      -0.1762    1.0943   library removal time
                 1.0943   data required time
                 0.4590   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 4.016, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.4494 ^ input external delay
       0.0041    2.4536 ^ cycle_start (in)
                          (1 cells)
       0.0267    2.9869 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 2.9869   data arrival time
       7.5000    7.5000   max_delay
      -0.4970    7.0030   library setup time
                 7.0030   data required time
                 4.0161   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 6.558, from timing/shift/slow_1p08V_125C/setup.rpt line 136::

    start  cfg_araddr[10] (input port clocked by clk_test)
    end    u_cfg.request_wdata[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       8.0000   10.4494 v input external delay
       0.0037   10.4531 v cfg_araddr[10] (in)
                          (15 cells)
       0.0004   15.0864 ^ u_cfg.request_wdata[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                15.0864   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0014   22.2549 ^ u_cfg.request_wdata[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   22.0049   clock uncertainty
       0.0000   22.0049   clock reconvergence pessimism
      -0.3602   21.6447   library setup time
                21.6447   data required time
                 6.5584   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.097, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)
    end    g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0023    0.9369 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.1338    1.0707 v g_tx_port[1].u_tx_port.u_buffer.g_word[4].word[64]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0005    1.0712 v g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                 1.0712   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0048    1.0675 ^ g_tx_port[1].u_tx_port.u_buffer.g_word[5].word[65]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.1175   clock uncertainty
      -0.0487    1.0688   clock reconvergence pessimism
      -0.0948    0.9740   library hold time
                 0.9740   data required time
                 0.0971   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        3.005      3.635       3.995      0.962     0.646      0.482
rx1 line         12 in        3.258      3.771       4.047      1.000     0.712      0.547
rx2 line         12 in        3.303      3.770       4.037      1.002     0.713      0.549
tx0 line         12 out       3.467      3.909       4.154      0.787     0.454      0.271
tx1 line         12 out       3.042      3.657       4.007      0.743     0.424      0.250
tx2 line         12 out       3.041      3.657       4.006      0.915     0.516      0.307
host_in stream   39 in        2.597      3.105       3.380      0.373     0.201      0.098
host_in stream   1 out        2.769      3.199       3.438      0.848     0.483      0.296
host_out stream  1 in         1.618      2.499       2.984      0.607     0.340      0.194
host_out stream  39 out       2.878      3.269       3.487      0.577     0.329      0.193
cfg AXI4-Lite    65 in        1.861      3.967       5.118      0.617     0.347      0.192
cfg AXI4-Lite    41 out       5.698      6.241       6.546      0.807     0.463      0.279
cycle_start      1 in         4.050      5.375       6.103       none      none       none
scan             10 in        3.842      5.201       5.963       none      none       none
scan             8 out        5.776      6.441       6.817       none      none       none
resets           2 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[6] (host_in stream, hold, 0.098 into u_host_rx.data_q[6]$_DFF_P_/D), and the tightest output host_out_tdata[26] (host_out stream, hold, 0.193 from u_host_tx.out_transfer[32]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in       10.147     10.783      11.145      0.508     0.267      0.145
rx1 line         12 in       10.467     10.954      11.212      0.435     0.269      0.175
rx2 line         12 in       10.486     10.932      11.184      0.437     0.275      0.182
tx0 line         12 out      10.515     11.059      11.361      0.922     0.499      0.267
tx1 line         12 out      10.090     10.808      11.214      0.878     0.469      0.245
tx2 line         12 out      10.089     10.807      11.213      1.050     0.561      0.302
host_in stream   39 in       10.463     10.991      11.277      0.403     0.214      0.100
host_in stream   1 out       10.703     11.113      11.341      0.818     0.471      0.294
host_out stream  1 in         9.485     10.385      10.881      0.638     0.352      0.196
host_out stream  39 out      10.811     11.183      11.390      0.547     0.316      0.191
cfg AXI4-Lite    65 in        6.558      8.692       9.854      0.569     0.295      0.139
cfg AXI4-Lite    41 out      10.373     10.900      11.199      0.829     0.500      0.322
cycle_start      1 in         4.016      5.361       6.100       none      none       none
scan             10 in       10.322     10.883      11.183      0.457     0.227      0.112
scan             8 out       10.079     10.704      11.066      0.774     0.468      0.301
resets           2 in         4.357      5.513       6.160       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[6] (host_in stream, hold, 0.100 into u_host_rx.data_q[6]$_DFF_P_/D), and the tightest output host_out_tdata[26] (host_out stream, hold, 0.191 from u_host_tx.out_transfer[32]$_DFFE_PP0P_/Q).
