Written by scripts/worst_paths.py from build/signoff/swf_1_4 (run make signoff on a clean clone of e20ba33).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_4, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ===========================================================  ================================================
Mode   Corner              Check         Group                         Slack                                                        Start                                               End
=====  ===============  ========  ============  ============================  ===========================================================  ================================================
func   slow_1p08V_125C     setup    path delay                         1.423                                                   rst_core_n                                         tx2_error
func   slow_1p08V_125C     setup       clk_cfg                         1.808                                              scan_lockup_6_0                   u_cfg.cfg_rdata[23]$_DFFE_PP0P_
func   slow_1p08V_125C     setup      clk_core                         0.411                        u_arbiter.response_store[7]$_DFF_PP0_                u_crossbar.out_word[189]$_DFF_PP0_
func   slow_1p08V_125C     setup       rx_clk0                         3.025  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                    u_rx_port0.slots[14]$_DFFE_PP_
func   slow_1p08V_125C     setup       rx_clk1                         2.805                                                  rx1_data[3]                      u_rx_port1.data_q[3]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                         2.998                                                  rx2_data[7]                      u_rx_port2.data_q[7]$_DFF_P_
func   slow_1p08V_125C     setup        tx_clk                         2.018                     g_tx_port[2].u_tx_port.error_q$_DFF_PP0_                                         tx2_error
func   fast_1p32V_m40C      hold      clk_core                         0.071                                            host_in_tdata[17]                      u_host_rx.data_q[17]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                         0.177                             u_cfg.request_wdata[2]$_DFFE_PP_                  u_cfg.request_wdata[8]$_DFFE_PP_
func   fast_1p32V_m40C      hold       rx_clk0                         0.109               u_rx_port0.u_buffer.g_word[2].word[60]$_DFF_P_    u_rx_port0.u_buffer.g_word[3].word[60]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                         0.122                                u_rx_port1.ready_last$_DFF_P_    u_rx_port1.u_buffer.g_word[5].word[47]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                         0.126                            u_rx_port2.ready_count[0]$_DFF_P_    u_rx_port2.u_buffer.g_word[1].word[25]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                         0.162           g_tx_port[1].u_tx_port.request_stages[0]$_DFF_PP0_          g_tx_port[1].u_tx_port.start_q$_DFF_PP0_
func   fast_1p32V_m40C  recovery        (list)                         6.024                                                    rst_cfg_n    u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.202      g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_        g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         3.829                                                    rst_cfg_n    u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.587      g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_        g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         3.981                                                  cycle_start  u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                         7.020                                                cfg_araddr[6]                 u_cfg.request_wdata[28]$_DFFE_PP_
shift  fast_1p32V_m40C      hold      clk_test                         0.053                                            host_in_tdata[17]                      u_host_rx.data_q[17]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ===========================================================  ================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 1.423, from timing/func/slow_1p08V_125C/setup.rpt line 307::

    start  rst_core_n (input port clocked by clk_core)
    end    tx2_error (output port clocked by tx_clk)

       0.0000    0.0000 ^ input external delay
       0.0041    0.0041 ^ rst_core_n (in)
                          (13 cells)
       0.0005    2.5775 ^ tx2_error (out)
                 2.5775   data arrival time
       7.2000    7.2000   max_delay
      -3.2000    4.0000   output external delay
                 4.0000   data required time
                 1.4225   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.808, from timing/func/slow_1p08V_125C/setup.rpt line 484::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[23]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0002   13.3187 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4028   13.7216 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (4 cells)
       0.0418   14.2448 ^ u_cfg.cfg_rdata[23]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                14.2448   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0010   16.8599 ^ u_cfg.cfg_rdata[23]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.4099   clock uncertainty
       0.0000   16.4099   clock reconvergence pessimism
      -0.3565   16.0534   library setup time
                16.0534   data required time
                 1.8085   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.411, from timing/func/slow_1p08V_125C/setup.rpt line 848::

    start  u_arbiter.response_store[7]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_crossbar.out_word[189]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    2.1476 ^ u_arbiter.response_store[7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4531    2.6007 v u_arbiter.response_store[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (15 cells)
       0.0260    8.2741 ^ u_crossbar.out_word[189]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 8.2741   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0015    9.4832 ^ u_crossbar.out_word[189]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.2332   clock uncertainty
       0.0754    9.3085   clock reconvergence pessimism
      -0.6230    8.6855   library setup time
                 8.6855   data required time
                 0.4114   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 3.025, from timing/func/slow_1p08V_125C/setup.rpt line 1170::

    start  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    u_rx_port0.slots[14]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0020    1.4933 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4710    1.9643 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (18 cells)
       0.0003    5.7446 ^ u_rx_port0.slots[14]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 5.7446   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0010    9.2624 ^ u_rx_port0.slots[14]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.0124   clock uncertainty
       0.0752    9.0876   clock reconvergence pessimism
      -0.3186    8.7690   library setup time
                 8.7690   data required time
                 3.0245   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 2.805, from timing/func/slow_1p08V_125C/setup.rpt line 1505::

    start  rx1_data[3] (input port clocked by rx_clk1)
    end    u_rx_port1.data_q[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.4461 ^ input external delay
       0.0043    4.4504 ^ rx1_data[3] (in)
                          (1 cells)
       0.0694    5.3916 ^ u_rx_port1.data_q[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.3916   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0020    9.0261 ^ u_rx_port1.data_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.7761   clock uncertainty
       0.0000    8.7761   clock reconvergence pessimism
      -0.5797    8.1965   library setup time
                 8.1965   data required time
                 2.8049   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 2.998, from timing/func/slow_1p08V_125C/setup.rpt line 1755::

    start  rx2_data[7] (input port clocked by rx_clk2)
    end    u_rx_port2.data_q[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.4725 ^ input external delay
       0.0042    4.4767 ^ rx2_data[7] (in)
                          (1 cells)
       0.0527    5.2866 ^ u_rx_port2.data_q[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2866   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0060    9.0812 ^ u_rx_port2.data_q[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.8312   clock uncertainty
       0.0000    8.8312   clock reconvergence pessimism
      -0.5464    8.2848   library setup time
                 8.2848   data required time
                 2.9982   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.018, from timing/func/slow_1p08V_125C/setup.rpt line 2005::

    start  g_tx_port[2].u_tx_port.error_q$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    tx2_error (output port clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0010    1.1690 ^ g_tx_port[2].u_tx_port.error_q$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.7061    1.8751 ^ g_tx_port[2].u_tx_port.error_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (3 cells)
       0.0005    3.7393 ^ tx2_error (out)
                 3.7393   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
      -0.2500    8.9570   clock uncertainty
       0.0000    8.9570   clock reconvergence pessimism
      -3.2000    5.7570   output external delay
                 5.7570   data required time
                 2.0176   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.071, from timing/func/fast_1p32V_m40C/hold.rpt line 570::

    start  host_in_tdata[17] (input port clocked by clk_core)
    end    u_host_rx.data_q[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8756 v input external delay
       0.0015    0.8771 v host_in_tdata[17] (in)
                          (1 cells)
       0.0066    0.9690 v u_host_rx.data_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 0.9690   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0017    0.9506 ^ u_host_rx.data_q[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0006   clock uncertainty
       0.0000    1.0006   clock reconvergence pessimism
      -0.1024    0.8982   library hold time
                 0.8982   data required time
                 0.0708   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.202, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0076    0.5549 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1354    0.6903 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    0.7424 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.7424   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0085    0.6143 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.6643   clock uncertainty
      -0.0584    0.6058   clock reconvergence pessimism
      -0.0655    0.5403   library removal time
                 0.5403   data required time
                 0.2021   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.587, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0088    1.3271 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3369    1.6640 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    1.7973 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.7973   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0099    1.4701 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.5201   clock uncertainty
      -0.1419    1.3782   clock reconvergence pessimism
      -0.1681    1.2101   library removal time
                 1.2101   data required time
                 0.5873   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.981, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.2024 ^ input external delay
       0.0041    2.2065 ^ cycle_start (in)
                          (2 cells)
       0.0230    3.0385 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 3.0385   data arrival time
       7.5000    7.5000   max_delay
      -0.4805    7.0195   library setup time
                 7.0195   data required time
                 3.9809   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 7.020, from timing/shift/slow_1p08V_125C/setup.rpt line 119::

    start  cfg_araddr[6] (input port clocked by clk_test)
    end    u_cfg.request_wdata[28]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       8.0000   10.2024 ^ input external delay
       0.0043   10.2067 ^ cfg_araddr[6] (in)
                          (13 cells)
       0.0003   14.3108 ^ u_cfg.request_wdata[28]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                14.3108   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0008   21.9356 ^ u_cfg.request_wdata[28]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.6856   clock uncertainty
       0.0000   21.6856   clock reconvergence pessimism
      -0.3545   21.3311   library setup time
                21.3311   data required time
                 7.0202   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.053, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  host_in_tdata[17] (input port clocked by clk_test)
    end    u_host_rx.data_q[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8577 v input external delay
       0.0015    0.8592 v host_in_tdata[17] (in)
                          (1 cells)
       0.0066    0.9510 v u_host_rx.data_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 0.9510   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0017    0.9506 ^ u_host_rx.data_q[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0006   clock uncertainty
       0.0000    1.0006   clock reconvergence pessimism
      -0.1024    0.8982   library hold time
                 0.8982   data required time
                 0.0529   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        3.085      3.681       4.025      0.777     0.549      0.433
rx1 line         12 in        2.805      3.529       3.937      0.869     0.605      0.464
rx2 line         12 in        2.998      3.636       4.002      0.634     0.495      0.410
tx0 line         12 out       1.679      2.582       3.096      0.966     0.567      0.347
tx1 line         12 out       1.851      2.688       3.162      0.958     0.564      0.347
tx2 line         12 out       1.423      2.435       2.997      1.006     0.582      0.357
host_in stream   39 in        2.590      3.087       3.356      0.325     0.162      0.071
host_in stream   1 out        2.695      3.165       3.433      0.909     0.511      0.298
host_out stream  1 in         0.451      1.816       2.596      0.507     0.288      0.155
host_out stream  39 out       2.011      2.797       3.196      0.780     0.442      0.261
cfg AXI4-Lite    65 in        2.392      4.307       5.361      0.601     0.327      0.178
cfg AXI4-Lite    41 out       5.552      6.166       6.515      0.794     0.449      0.266
cycle_start      1 in         3.956      5.325       6.080       none      none       none
scan             10 in        3.589      5.058       5.861       none      none       none
scan             8 out        4.928      5.961       6.545       none      none       none
resets           2 in         1.423      2.435       2.997       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[17] (host_in stream, hold, 0.071 into u_host_rx.data_q[17]$_DFF_P_/D), and the tightest output host_out_tuser (host_out stream, hold, 0.261 from u_host_tx.out_transfer[0]$_DFFE_PP0P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in       10.172     10.796      11.163      0.453     0.248      0.137
rx1 line         12 in        9.856     10.604      11.038      0.548     0.322      0.190
rx2 line         12 in       10.018     10.690      11.084      0.352     0.237      0.156
tx0 line         12 out       9.904     10.599      10.999      0.809     0.452      0.254
tx1 line         12 out       9.954     10.705      11.065      0.710     0.432      0.254
tx2 line         12 out       9.387     10.388      10.900      0.850     0.467      0.265
host_in stream   39 in       10.515     11.011      11.276      0.302     0.141      0.053
host_in stream   1 out       10.571     11.041      11.313      0.931     0.532      0.316
host_out stream  1 in         8.376      9.739      10.516      0.485     0.267      0.137
host_out stream  39 out       9.886     10.674      11.076      0.803     0.464      0.279
cfg AXI4-Lite    65 in        7.020      8.968      10.055      0.662     0.358      0.181
cfg AXI4-Lite    41 out      10.318     10.901      11.219      0.727     0.414      0.261
cycle_start      1 in         3.981      5.348       6.100       none      none       none
scan             10 in        9.909     10.608      10.992      0.421     0.255      0.154
scan             8 out        9.159     10.199      10.791      0.765     0.437      0.260
resets           2 in         4.243      5.486       6.188       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[17] (host_in stream, hold, 0.053 into u_host_rx.data_q[17]$_DFF_P_/D), and the tightest output tx0_error (tx0 line, hold, 0.254 from g_tx_port[0].u_tx_port.error_q$_DFF_PP0_/Q).
