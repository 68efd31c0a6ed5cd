Written by scripts/worst_paths.py from build/signoff/swf_1_3 (run of a clean clone of 540c323).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_3, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ===========================================================  =======================================================
Mode   Corner              Check         Group                         Slack                                                        Start                                                      End
=====  ===============  ========  ============  ============================  ===========================================================  =======================================================
func   slow_1p08V_125C     setup    path delay                         2.717               u_rx_port0.u_buffer.g_word[0].word[66]$_DFF_P_              g_parser[0].u_parser.saf_run[1]$_DFFE_PP0P_
func   slow_1p08V_125C     setup       clk_cfg                         1.976                                              scan_lockup_6_0                           u_cfg.cfg_rdata[6]$_DFFE_PP0P_
func   slow_1p08V_125C     setup      clk_core                         0.453     g_egress[3].u_egress.g_host.read_pointer[16]$_DFFE_PP0P_                   g_egress[3].u_egress.u_buffer1.u_macro
func   slow_1p08V_125C     setup       rx_clk0                         3.121  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                           u_rx_port0.slots[41]$_DFFE_PP_
func   slow_1p08V_125C     setup       rx_clk1                         3.029  u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_         u_rx_port1.u_buffer.g_word[5].u_word_gate.u_cell
func   slow_1p08V_125C     setup       rx_clk2                         3.220                                                    rx2_error                               u_rx_port2.error_q$_DFF_P_
func   slow_1p08V_125C     setup        tx_clk                         2.598    g_tx_port[2].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_                g_tx_port[2].u_tx_port.tx_data[5]$_DFF_P_
func   fast_1p32V_m40C      hold      clk_core                         0.080                      g_egress[2].u_egress.word[41]$_DFF_PP0_                   g_egress[2].u_egress.u_buffer0.u_macro
func   fast_1p32V_m40C      hold       clk_cfg                         0.149                               u_cfg.reset_request$_SDFF_PP0_                                 u_cfg.reset_seen$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk0                         0.097                                u_rx_port0.ready_last$_DFF_P_           u_rx_port0.u_buffer.g_word[2].word[15]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                         0.131               u_rx_port1.u_buffer.g_word[4].word[44]$_DFF_P_                                          scan_lockup_7_0
func   fast_1p32V_m40C      hold       rx_clk2                         0.091                                u_rx_port2.slots[2]$_DFFE_PP_            u_rx_port2.u_buffer.g_word[5].word[2]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                         0.127             g_tx_port[0].u_tx_port.request_stages[2]$_DFF_P_            g_tx_port[0].u_tx_port.gap_count[2]$_DFFE_PP_
func   fast_1p32V_m40C  recovery    path delay                         5.667                                                   rst_core_n  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.196      g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_               g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         3.263                                                   rst_core_n  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.565      g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_               g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         3.646                                                  cycle_start         u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                         6.331                                              scan_lockup_6_1                               u_rx_port0.valid_q$_DFF_P_
shift  fast_1p32V_m40C      hold      clk_test                         0.066                                u_tx_monitor.toggle$_DFF_PP0_              u_tx_monitor.u_toggle_sync.stage1$_DFF_PP0_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ===========================================================  =======================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 2.717, from timing/func/slow_1p08V_125C/setup.rpt line 316::

    start  u_rx_port0.u_buffer.g_word[0].word[66]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_parser[0].u_parser.saf_run[1]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000 ^ u_rx_port0.u_buffer.g_word[0].word[66]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.4094    0.4094 v u_rx_port0.u_buffer.g_word[0].word[66]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                          (18 cells)
       0.0003    4.4766 ^ g_parser[0].u_parser.saf_run[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                 4.4766   data arrival time
       7.5000    7.5000   max_delay
      -0.3068    7.1932   library setup time
                 7.1932   data required time
                 2.7166   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.976, from timing/func/slow_1p08V_125C/setup.rpt line 521::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[6]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0002   13.3613 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4024   13.7637 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (4 cells)
       0.0227   14.2172 ^ u_cfg.cfg_rdata[6]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                14.2172   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0022   16.9862 ^ u_cfg.cfg_rdata[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.5362   clock uncertainty
       0.0000   16.5362   clock reconvergence pessimism
      -0.3435   16.1928   library setup time
                16.1928   data required time
                 1.9756   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.453, from timing/func/slow_1p08V_125C/setup.rpt line 877::

    start  g_egress[3].u_egress.g_host.read_pointer[16]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[3].u_egress.u_buffer1.u_macro (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    2.1768 ^ g_egress[3].u_egress.g_host.read_pointer[16]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.6868    2.8635 ^ g_egress[3].u_egress.g_host.read_pointer[16]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (17 cells)
       0.0003    7.9461 v g_egress[3].u_egress.u_buffer1.u_macro/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)
                 7.9461   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0005    9.1663 ^ g_egress[3].u_egress.u_buffer1.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
      -0.2500    8.9163   clock uncertainty
       0.0754    8.9917   clock reconvergence pessimism
      -0.5925    8.3992   library setup time
                 8.3992   data required time
                 0.4531   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 3.121, from timing/func/slow_1p08V_125C/setup.rpt line 1260::

    start  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    u_rx_port0.slots[41]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    1.6666 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4671    2.1337 v u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (17 cells)
       0.0003    5.9652 v u_rx_port0.slots[41]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 5.9652   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0024    9.5369 ^ u_rx_port0.slots[41]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.2869   clock uncertainty
       0.1154    9.4022   clock reconvergence pessimism
      -0.3164    9.0858   library setup time
                 9.0858   data required time
                 3.1206   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.029, from timing/func/slow_1p08V_125C/setup.rpt line 1600::

    start  u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk1)
    end    u_rx_port1.u_buffer.g_word[5].u_word_gate.u_cell (rising clock gating-check end-point clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       0.0043    1.3188 ^ u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4541    1.7730 v u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (11 cells)
       0.0092    4.8527 ^ u_rx_port1.u_buffer.g_word[5].u_word_gate.u_cell/GATE (sg13g2_slgcp_1)
                 4.8527   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0042    8.4877 ^ u_rx_port1.u_buffer.g_word[5].u_word_gate.u_cell/CLK (sg13g2_slgcp_1)
      -0.2500    8.2377   clock uncertainty
       0.0538    8.2915   clock reconvergence pessimism
      -0.4100    7.8815   library setup time
                 7.8815   data required time
                 3.0288   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.220, from timing/func/slow_1p08V_125C/setup.rpt line 1874::

    start  rx2_error (input port clocked by rx_clk2)
    end    u_rx_port2.error_q$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.3687 v input external delay
       0.0036    4.3723 v rx2_error (in)
                          (2 cells)
       0.0001    5.2477 v u_rx_port2.error_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2477   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0017    9.0359 ^ u_rx_port2.error_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.7859   clock uncertainty
       0.0000    8.7859   clock reconvergence pessimism
      -0.3182    8.4677   library setup time
                 8.4677   data required time
                 3.2200   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.598, from timing/func/slow_1p08V_125C/setup.rpt line 2119::

    start  g_tx_port[2].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    g_tx_port[2].u_tx_port.tx_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    1.3018 ^ g_tx_port[2].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.5242    1.8260 ^ g_tx_port[2].u_tx_port.u_buffer.read_pointer[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (11 cells)
       0.0375    6.0231 ^ g_tx_port[2].u_tx_port.tx_data[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 6.0231   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
       0.0022    9.1478 ^ g_tx_port[2].u_tx_port.tx_data[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.8978   clock uncertainty
       0.0931    8.9909   clock reconvergence pessimism
      -0.3697    8.6212   library setup time
                 8.6212   data required time
                 2.5981   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.080, from timing/func/fast_1p32V_m40C/hold.rpt line 553::

    start  g_egress[2].u_egress.word[41]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[2].u_egress.u_buffer0.u_macro (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0008    0.9021 ^ g_egress[2].u_egress.word[41]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1370    1.0391 ^ g_egress[2].u_egress.word[41]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (2 cells)
       0.0035    1.3272 ^ g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[41] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                 1.3272   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0003    0.8635 ^ g_egress[2].u_egress.u_buffer0.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
       0.0500    0.9135   clock uncertainty
      -0.0339    0.8796   clock reconvergence pessimism
       0.3681    1.2477   library hold time
                 1.2477   data required time
                 0.0795   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``path delay``, slack 5.667, from timing/func/fast_1p32V_m40C/setup.rpt line 358::

    start  rst_core_n (input port clocked by clk_core)
    end    g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.9538 ^ input external delay
       0.0019    0.9557 ^ rst_core_n (in)
                          (14 cells)
       0.0033    1.7484 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.7484   data arrival time
       7.5000    7.5000   max_delay
      -0.0850    7.4150   library recovery time
                 7.4150   data required time
                 5.6666   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.196, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0083    0.5948 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1306    0.7253 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    0.7758 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.7758   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0092    0.6584 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.7084   clock uncertainty
      -0.0628    0.6457   clock reconvergence pessimism
      -0.0660    0.5796   library removal time
                 0.5796   data required time
                 0.1961   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.565, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0102    1.4634 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3175    1.7809 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0004    1.9079 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.9079   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0113    1.6219 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.6719   clock uncertainty
      -0.1575    1.5145   clock reconvergence pessimism
      -0.1711    1.3434   library removal time
                 1.3434   data required time
                 0.5645   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.646, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.1910 ^ input external delay
       0.0041    2.1951 ^ cycle_start (in)
                          (2 cells)
       0.0436    3.3349 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 3.3349   data arrival time
       7.5000    7.5000   max_delay
      -0.5187    6.9813   library setup time
                 6.9813   data required time
                 3.6464   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 6.331, from timing/shift/slow_1p08V_125C/setup.rpt line 124::

    start  scan_lockup_6_1 (negative level-sensitive latch clocked by clk_test)
    end    u_rx_port0.valid_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

      10.0000   10.0000   clock clk_test (fall edge)
       0.0000   10.0000   clock source latency
       0.0017   12.3389 v scan_lockup_6_1/GATE_N (sg13g2_dllrq_1)
       0.8097   13.1486 ^ scan_lockup_6_1/Q (sg13g2_dllrq_1)
                          (2 cells)
       0.0346   14.7705 ^ u_rx_port0.valid_q$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                14.7705   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0019   21.8621 ^ u_rx_port0.valid_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.6121   clock uncertainty
       0.0000   21.6121   clock reconvergence pessimism
      -0.5109   21.1013   library setup time
                21.1013   data required time
                 6.3307   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.066, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  u_tx_monitor.toggle$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)
    end    u_tx_monitor.u_toggle_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0062    0.7289 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1410    0.8699 ^ u_tx_monitor.toggle$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0001    0.9575 ^ u_tx_monitor.u_toggle_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 0.9575   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0017    0.9392 ^ u_tx_monitor.u_toggle_sync.stage1$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.9892   clock uncertainty
       0.0000    0.9892   clock reconvergence pessimism
      -0.0972    0.8920   library hold time
                 0.8920   data required time
                 0.0656   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        3.273      3.809       4.085      0.794     0.593      0.482
rx1 line         12 in        3.213      3.763       4.061      0.929     0.658      0.508
rx2 line         12 in        3.220      3.722       4.000      0.908     0.662      0.527
tx0 line         12 out       3.466      3.909       4.155      0.565     0.317      0.183
tx1 line         12 out       3.058      3.669       4.011      0.658     0.383      0.233
tx2 line         12 out       3.241      3.772       4.073      0.672     0.392      0.238
host_in stream   39 in        1.854      2.632       3.050      0.677     0.382      0.220
host_in stream   1 out        2.514      3.053       3.362      1.057     0.597      0.354
host_out stream  1 in         1.263      2.312       2.845      0.789     0.474      0.295
host_out stream  39 out       2.101      2.815       3.234      0.729     0.427      0.264
cfg AXI4-Lite    65 in        2.761      4.511       5.463      0.881     0.478      0.286
cfg AXI4-Lite    41 out       5.529      6.154       6.511      0.765     0.433      0.257
cycle_start      1 in         3.647      5.130       5.974       none      none       none
scan             10 in        3.483      5.027       5.907       none      none       none
scan             8 out        5.770      6.442       6.823       none      none       none
resets           2 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[24] (host_in stream, hold, 0.220 into u_host_rx.data_q[24]$_DFF_P_/D), and the tightest output tx0_end (tx0 line, hold, 0.183 from g_tx_port[0].u_tx_port.tx_end$_DFF_P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in       10.421     10.942      11.219      0.452     0.297      0.205
rx1 line         12 in       10.353     10.889      11.190      0.527     0.327      0.208
rx2 line         12 in       10.321     10.832      11.126      0.516     0.329      0.219
tx0 line         12 out      10.768     11.216      11.456      0.472     0.222      0.092
tx1 line         12 out      10.360     10.977      11.312      0.564     0.287      0.142
tx2 line         12 out      10.543     11.079      11.374      0.578     0.296      0.146
host_in stream   39 in        9.753     10.541      10.963      0.678     0.372      0.208
host_in stream   1 out       10.415     10.944      11.250      1.057     0.607      0.366
host_out stream  1 in         9.163     10.221      10.758      0.789     0.464      0.283
host_out stream  39 out      10.002     10.707      11.121      0.728     0.437      0.276
cfg AXI4-Lite    65 in        7.525      9.245      10.193      0.759     0.441      0.256
cfg AXI4-Lite    41 out      10.159     10.817      11.179      0.823     0.467      0.285
cycle_start      1 in         3.646      5.139       5.987       none      none       none
scan             10 in        9.706     10.562      11.044      0.553     0.329      0.187
scan             8 out        9.860     10.599      11.014      1.018     0.540      0.291
resets           2 in         4.122      5.341       6.036       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is scan_in[2] (scan, hold, 0.187 into g_tx_port[0].u_tx_port.u_buffer.g_word[0].word[34]$_DFF_P_/SCD), and the tightest output tx0_end (tx0 line, hold, 0.092 from g_tx_port[0].u_tx_port.tx_end$_DFF_P_/Q).
