Written by scripts/worst_paths.py from build/signoff/swf_1_7_150 (run swf_1_7_150 of make signoff on a clean clone of d3ab827).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_7_150, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ========================================================================  ========================================================================
Mode   Corner              Check         Group                         Slack                                                                     Start                                                                       End
=====  ===============  ========  ============  ============================  ========================================================================  ========================================================================
func   slow_1p08V_125C     setup    path delay                         0.699                                                                rst_core_n                                                               tx0_data[0]
func   slow_1p08V_125C     setup       clk_cfg                         1.417                                                           scan_lockup_6_0                                                u_cfg.phase[0]$_DFFE_PP0P_
func   slow_1p08V_125C     setup      clk_core                         0.524                      g_egress[1].u_egress.g_line.frame_end[0]$_DFFE_PP0P_                               u_window_time.u_wire_time.sum[13]$_DFF_PP1_
func   slow_1p08V_125C     setup       rx_clk0                         2.459                                                               rx0_data[6]                                              u_rx_port0.data_q[6]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk1                         3.396                            u_rx_port1.u_buffer.g_word[6].word[12]$_DFF_P_                                                           scan_lockup_7_0
func   slow_1p08V_125C     setup       rx_clk2                         3.323                            u_rx_port2.u_buffer.g_word[6].word[50]$_DFF_P_                                                           scan_lockup_7_1
func   slow_1p08V_125C     setup        tx_clk                         2.643                                  g_tx_port[2].u_tx_port.valid_q$_DFF_PP0_                                                                 tx2_valid
func   fast_1p32V_m40C      hold       rx_clk2                         0.089                               u_rx_port2.u_buffer.write_gray[2]$_DFF_PP0_                            u_rx_port2.u_buffer.g_word[3].word[30]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                         0.158                                                               cfg_arvalid                                              u_cfg.read_ready$_DFFE_PP0P_
func   fast_1p32V_m40C      hold      clk_core                         0.093                 g_tx_port[1].u_tx_port.u_buffer.g_word[7].word[1]$_DFF_P_                g_tx_port[1].u_tx_port.u_buffer.g_word[2].word[23]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk0                         0.117                             u_rx_port0.u_buffer.g_word[7].word[1]$_DFF_P_                             u_rx_port0.u_buffer.g_word[6].word[1]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                         0.100                                         u_rx_port1.ready_count[2]$_DFF_P_                            u_rx_port1.u_buffer.g_word[7].word[11]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                         0.140  g_tx_port[0].u_tx_port.u_buffer.u_write_pointer_sync.stage1[0]$_DFF_PP0_  g_tx_port[0].u_tx_port.u_buffer.u_write_pointer_sync.stage2[3]$_DFF_PP0_
func   fast_1p32V_m40C  recovery        (list)                         5.174                                                                 rst_cfg_n                            u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.194                   g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                                g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         3.038                                                                 rst_cfg_n                            u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.558                   g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                                g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         2.998                                                               cycle_start                          u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                         7.590                                                           scan_lockup_6_2                                              u_rx_port1.data_q[0]$_DFF_P_
shift  fast_1p32V_m40C      hold      clk_test                         0.085                                                               rx1_data[4]                                              u_rx_port1.data_q[4]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ========================================================================  ========================================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 0.699, from timing/func/slow_1p08V_125C/setup.rpt line 319::

    start  rst_core_n (input port clocked by clk_core)
    end    tx0_data[0] (output port clocked by tx_clk)

       0.0000    0.0000 ^ input external delay
       0.0041    0.0041 ^ rst_core_n (in)
                          (20 cells)
       0.0005    2.7010 ^ tx0_data[0] (out)
                 2.7010   data arrival time
       6.6000    6.6000   max_delay
      -3.2000    3.4000   output external delay
                 3.4000   data required time
                 0.6990   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.417, from timing/func/slow_1p08V_125C/setup.rpt line 527::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.phase[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_cfg)

      10.0005   10.0005   clock clk_core (fall edge)
       0.0000   10.0005   clock source latency
       0.0002   12.1120 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4046   12.5166 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (6 cells)
       0.0092   12.9732 ^ u_cfg.phase[0]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                12.9732   data arrival time
      13.3340   13.3340   clock clk_cfg (rise edge)
       0.0000   13.3340   clock source latency
       0.0011   15.1676 ^ u_cfg.phase[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   14.7176   clock uncertainty
       0.0000   14.7176   clock reconvergence pessimism
      -0.3280   14.3896   library setup time
                14.3896   data required time
                 1.4165   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.524, from timing/func/slow_1p08V_125C/setup.rpt line 882::

    start  g_egress[1].u_egress.g_line.frame_end[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_window_time.u_wire_time.sum[13]$_DFF_PP1_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0024    2.1718 ^ g_egress[1].u_egress.g_line.frame_end[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.5045    2.6763 v g_egress[1].u_egress.g_line.frame_end[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (26 cells)
       0.0003    7.6827 v u_window_time.u_wire_time.sum[13]$_DFF_PP1_/D (sg13g2_sdfrbpq_1)
                 7.6827   data arrival time
       6.6670    6.6670   clock clk_core (rise edge)
       0.0000    6.6670   clock source latency
       0.0015    8.6941 ^ u_window_time.u_wire_time.sum[13]$_DFF_PP1_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.4441   clock uncertainty
       0.0758    8.5199   clock reconvergence pessimism
      -0.3132    8.2067   library setup time
                 8.2067   data required time
                 0.5239   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.459, from timing/func/slow_1p08V_125C/setup.rpt line 1256::

    start  rx0_data[6] (input port clocked by rx_clk0)
    end    u_rx_port0.data_q[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.7320 ^ input external delay
       0.0043    4.7363 ^ rx0_data[6] (in)
                          (2 cells)
       0.0854    6.1300 ^ u_rx_port0.data_q[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 6.1300   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0042    9.3965 ^ u_rx_port0.data_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.1465   clock uncertainty
       0.0000    9.1465   clock reconvergence pessimism
      -0.5571    8.5894   library setup time
                 8.5894   data required time
                 2.4595   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.396, from timing/func/slow_1p08V_125C/setup.rpt line 1521::

    start  u_rx_port1.u_buffer.g_word[6].word[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)
    end    scan_lockup_7_0 (negative level-sensitive latch clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       0.0034    1.2459 ^ u_rx_port1.u_buffer.g_word[6].word[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.3744    1.6203 v u_rx_port1.u_buffer.g_word[6].word[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0006    1.6210 v scan_lockup_7_0/D (sg13g2_dllrq_1)
                 1.6210   data arrival time
       3.9995    3.9995   clock rx_clk1 (fall edge)
       0.0000    3.9995   clock source latency
       0.0003    5.1557 v scan_lockup_7_0/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.9057   clock uncertainty
       0.1116    5.0174   clock reconvergence pessimism
       0.0000    5.0174   time borrowed from endpoint
                 5.0174   data required time
                 3.3964   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.323, from timing/func/slow_1p08V_125C/setup.rpt line 1778::

    start  u_rx_port2.u_buffer.g_word[6].word[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    scan_lockup_7_1 (negative level-sensitive latch clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0044    1.1618 ^ u_rx_port2.u_buffer.g_word[6].word[50]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.3726    1.5344 v u_rx_port2.u_buffer.g_word[6].word[50]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0004    1.5349 v scan_lockup_7_1/D (sg13g2_dllrq_1)
                 1.5349   data arrival time
       3.9995    3.9995   clock rx_clk2 (fall edge)
       0.0000    3.9995   clock source latency
       0.0002    5.0064 v scan_lockup_7_1/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.7564   clock uncertainty
       0.1013    4.8576   clock reconvergence pessimism
       0.0000    4.8576   time borrowed from endpoint
                 4.8576   data required time
                 3.3227   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.643, from timing/func/slow_1p08V_125C/setup.rpt line 2036::

    start  g_tx_port[2].u_tx_port.valid_q$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    tx2_valid (output port clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0036    1.2173 ^ g_tx_port[2].u_tx_port.valid_q$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.6117    1.8291 ^ g_tx_port[2].u_tx_port.valid_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (3 cells)
       0.0005    3.1602 ^ tx2_valid (out)
                 3.1602   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
      -0.2500    9.0034   clock uncertainty
       0.0000    9.0034   clock reconvergence pessimism
      -3.2000    5.8034   output external delay
                 5.8034   data required time
                 2.6432   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``rx_clk2``, slack 0.089, from timing/func/fast_1p32V_m40C/hold.rpt line 1326::

    start  u_rx_port2.u_buffer.write_gray[2]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    u_rx_port2.u_buffer.g_word[3].word[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0017    0.3576 ^ u_rx_port2.u_buffer.write_gray[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1430    0.5006 v u_rx_port2.u_buffer.write_gray[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0006    0.5012 v u_rx_port2.u_buffer.g_word[3].word[30]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                 0.5012   data arrival time
       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0043    0.4708 ^ u_rx_port2.u_buffer.g_word[3].word[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.5208   clock uncertainty
      -0.0174    0.5034   clock reconvergence pessimism
      -0.0917    0.4117   library hold time
                 0.4117   data required time
                 0.0895   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.194, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    0.5633 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1311    0.6944 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0002    0.7429 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.7429   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0007    0.6238 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.6738   clock uncertainty
      -0.0604    0.6135   clock reconvergence pessimism
      -0.0649    0.5485   library removal time
                 0.5485   data required time
                 0.1944   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.558, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0005    1.2765 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3223    1.5988 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0002    1.7188 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.7188   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0006    1.4159 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.4659   clock uncertainty
      -0.1392    1.3266   clock reconvergence pessimism
      -0.1656    1.1610   library removal time
                 1.1610   data required time
                 0.5578   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 2.998, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.1970 ^ input external delay
       0.0041    2.2011 ^ cycle_start (in)
                          (2 cells)
       0.0741    3.1976 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 3.1976   data arrival time
       6.6670    6.6670   max_delay
      -0.4709    6.1961   library setup time
                 6.1961   data required time
                 2.9985   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 7.590, from timing/shift/slow_1p08V_125C/setup.rpt line 122::

    start  scan_lockup_6_2 (negative level-sensitive latch clocked by clk_test)
    end    u_rx_port1.data_q[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

      10.0000   10.0000   clock clk_test (fall edge)
       0.0000   10.0000   clock source latency
       0.0003   12.1266 v scan_lockup_6_2/GATE_N (sg13g2_dllrq_1)
       0.6113   12.7379 ^ scan_lockup_6_2/Q (sg13g2_dllrq_1)
                          (1 cells)
       0.0608   13.6197 ^ u_rx_port1.data_q[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                13.6197   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0010   21.9718 ^ u_rx_port1.data_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.7218   clock uncertainty
       0.0178   21.7396   clock reconvergence pessimism
      -0.5294   21.2101   library setup time
                21.2101   data required time
                 7.5905   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.085, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  rx1_data[4] (input port clocked by clk_test)
    end    u_rx_port1.data_q[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8548 v input external delay
       0.0015    0.8563 v rx1_data[4] (in)
                          (1 cells)
       0.0064    0.9454 v u_rx_port1.data_q[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 0.9454   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0008    0.9121 ^ u_rx_port1.data_q[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.9621   clock uncertainty
       0.0000    0.9621   clock reconvergence pessimism
      -0.1019    0.8603   library hold time
                 0.8603   data required time
                 0.0851   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        2.459      3.312       3.799      0.779     0.552      0.438
rx1 line         12 in        3.475      3.926       4.158      0.787     0.565      0.447
rx2 line         12 in        3.642      3.988       4.183      0.725     0.551      0.447
tx0 line         12 out       0.699      1.721       2.296      1.025     0.586      0.356
tx1 line         12 out       1.219      2.025       2.488      1.026     0.606      0.378
tx2 line         12 out       0.912      1.837       2.369      1.045     0.594      0.361
host_in stream   39 in        1.565      2.156       2.481      0.424     0.239      0.107
host_in stream   1 out        1.566      2.145       2.475      1.149     0.656      0.399
host_out stream  1 in         1.267      1.953       2.332      0.460     0.259      0.149
host_out stream  39 out       1.242      1.946       2.350      0.769     0.452      0.265
cfg AXI4-Lite    65 in        1.698      3.133       3.963      0.499     0.284      0.158
cfg AXI4-Lite    41 out       3.970      4.535       4.850      0.822     0.480      0.295
cycle_start      1 in         3.002      4.412       5.199       none      none       none
scan             10 in        2.905      4.350       5.170       none      none       none
scan             8 out        3.941      5.055       5.690       none      none       none
resets           2 in         0.699      1.721       2.296       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tvalid (host_in stream, hold, 0.107 into u_host_rx.tvalid_q$_DFF_PP0_/D), and the tightest output host_out_tdata[18] (host_out stream, hold, 0.265 from u_host_tx.entry[62]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        9.555     10.442      10.955      0.466     0.248      0.133
rx1 line         12 in       10.696     11.110      11.339      0.275     0.158      0.085
rx2 line         12 in       10.681     11.052      11.278      0.390     0.261      0.167
tx0 line         12 out       9.907     10.604      11.006      1.077     0.591      0.331
tx1 line         12 out       9.774     10.616      11.086      0.774     0.465      0.289
tx2 line         12 out       9.762     10.635      11.105      0.830     0.502      0.311
host_in stream   39 in       10.294     10.893      11.219      0.428     0.233      0.101
host_in stream   1 out       10.303     10.874      11.202      1.146     0.661      0.404
host_out stream  1 in         9.996     10.690      11.071      0.463     0.253      0.143
host_out stream  39 out       9.979     10.675      11.077      0.766     0.458      0.271
cfg AXI4-Lite    65 in        8.144      9.549      10.372      0.381     0.209      0.100
cfg AXI4-Lite    41 out      10.230     10.836      11.163      0.914     0.540      0.342
cycle_start      1 in         2.999      4.416       5.205       none      none       none
scan             10 in        9.897     10.663      11.093      0.227     0.159      0.097
scan             8 out        8.919     10.118      10.783      0.784     0.498      0.330
resets           2 in         3.386      4.579       5.260       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is rx1_data[4] (rx1 line, hold, 0.085 into u_rx_port1.data_q[4]$_DFF_P_/D), and the tightest output host_out_tdata[18] (host_out stream, hold, 0.271 from u_host_tx.entry[62]$_DFFE_PP0P_/Q).
