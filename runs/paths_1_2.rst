Written by scripts/worst_paths.py from build/signoff/swf_1_2 of a clean clone of c8b47f4 (run release_1_2).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_2 of a clean clone of c8b47f4, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks.

=====  ===============  ========  ============  ===========================  ===========================================================  =======================================================
Mode   Corner              Check         Group                        Slack                                                        Start                                                      End
=====  ===============  ========  ============  ===========================  ===========================================================  =======================================================
func   slow_1p08V_125C     setup       clk_cfg                        1.772                                                cfg_araddr[3]                        u_cfg.request_wdata[30]$_DFFE_PP_
func   slow_1p08V_125C     setup      clk_core                        0.809                    g_parser[0].u_parser.state[2]$_DFFE_PP0P_                       u_crossbar.out_word[114]$_DFF_PP0_
func   slow_1p08V_125C     setup       rx_clk0                        3.073                                                      rx0_end                                 u_rx_port0.end_q$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk1                        2.954                                                    rx1_valid                               u_rx_port1.valid_q$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                        3.128  u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                           u_rx_port2.slots[18]$_DFFE_PP_
func   slow_1p08V_125C     setup        tx_clk                        2.769    g_tx_port[1].u_tx_port.u_buffer.read_pointer[1]$_DFF_PP0_                  g_tx_port[1].u_tx_port.tx_error$_DFF_P_
func   fast_1p32V_m40C      hold      clk_core                        0.086                   g_gate[3].u_gate_sched.list[163]$_DFF_PP0_                           u_regs.gate_wdata[1]$_DFF_PP0_
func   fast_1p32V_m40C      hold       clk_cfg                        0.152                            u_cfg.request_wdata[30]$_DFFE_PP_                                          scan_lockup_6_1
func   fast_1p32V_m40C      hold       rx_clk0                        0.135                u_rx_port0.u_buffer.g_word[7].word[4]$_DFF_P_            u_rx_port0.u_buffer.g_word[3].word[2]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                        0.122               u_rx_port1.u_buffer.g_word[3].word[20]$_DFF_P_           u_rx_port1.u_buffer.g_word[0].word[20]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                        0.134                u_rx_port2.u_buffer.g_word[5].word[4]$_DFF_P_            u_rx_port2.u_buffer.g_word[7].word[6]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                        0.128          g_tx_port[1].u_tx_port.request_stages[0]$_SDFF_PP1_         g_tx_port[1].u_tx_port.request_stages[1]$_DFF_P_
func   fast_1p32V_m40C  recovery    path delay                        5.262                                                   rst_core_n  g_rx_monitor[1].u_monitor.u_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                        0.199      g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_               g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery    path delay                        2.250                                                   rst_core_n  g_rx_monitor[2].u_monitor.u_reset_sync.stage1$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                        0.572      g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_               g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                        3.103                                                   rst_core_n                                                _10397_/B
shift  slow_1p08V_125C     setup      clk_test                        6.297                                                cfg_araddr[3]                        u_cfg.request_wdata[30]$_DFFE_PP_
shift  fast_1p32V_m40C      hold      clk_test                        0.086                                             host_in_tkeep[2]                              u_host_rx.keep_q[2]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such path in the reports
shift  fast_1p32V_m40C   removal             -  no such path in the reports
shift  slow_1p08V_125C  recovery             -  no such path in the reports
shift  slow_1p08V_125C   removal             -  no such path in the reports
=====  ===============  ========  ============  ===========================  ===========================================================  =======================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.772, from timing/func/slow_1p08V_125C/setup.rpt line 601::

    start  cfg_araddr[3] (input port clocked by clk_cfg)
    end    u_cfg.request_wdata[30]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_cfg)

       0.0000    0.0000   clock clk_cfg (rise edge)
       0.0000    0.0000   clock source latency
       7.5000    9.5306 ^ input external delay
       0.0044    9.5350 ^ cfg_araddr[3] (in)
                          (14 cells)
       0.0003   14.2104 ^ u_cfg.request_wdata[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                14.2104   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0056   16.7856 ^ u_cfg.request_wdata[30]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.3356   clock uncertainty
       0.0000   16.3356   clock reconvergence pessimism
      -0.3534   15.9822   library setup time
                15.9822   data required time
                 1.7718   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 0.809, from timing/func/slow_1p08V_125C/setup.rpt line 946::

    start  g_parser[0].u_parser.state[2]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_crossbar.out_word[114]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0042    2.2862 ^ g_parser[0].u_parser.state[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.3858    2.6720 ^ g_parser[0].u_parser.state[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (20 cells)
       0.0226    7.9805 v u_crossbar.out_word[114]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 7.9805   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0017    9.5101 ^ u_crossbar.out_word[114]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.2601   clock uncertainty
       0.0759    9.3360   clock reconvergence pessimism
      -0.5461    8.7899   library setup time
                 8.7899   data required time
                 0.8094   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 3.073, from timing/func/slow_1p08V_125C/setup.rpt line 1311::

    start  rx0_end (input port clocked by rx_clk0)
    end    u_rx_port0.end_q$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.5007 ^ input external delay
       0.0042    4.5049 ^ rx0_end (in)
                          (1 cells)
       0.0491    5.2488 ^ u_rx_port0.end_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.2488   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0021    9.1083 ^ u_rx_port0.end_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.8583   clock uncertainty
       0.0000    8.8583   clock reconvergence pessimism
      -0.5364    8.3220   library setup time
                 8.3220   data required time
                 3.0732   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 2.954, from timing/func/slow_1p08V_125C/setup.rpt line 1623::

    start  rx1_valid (input port clocked by rx_clk1)
    end    u_rx_port1.valid_q$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.5277 ^ input external delay
       0.0043    4.5320 ^ rx1_valid (in)
                          (2 cells)
       0.0588    5.4026 ^ u_rx_port1.valid_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.4026   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0028    9.1392 ^ u_rx_port1.valid_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.8892   clock uncertainty
       0.0000    8.8892   clock reconvergence pessimism
      -0.5327    8.3565   library setup time
                 8.3565   data required time
                 2.9540   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.128, from timing/func/slow_1p08V_125C/setup.rpt line 1877::

    start  u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    u_rx_port2.slots[18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0009    1.1863 ^ u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4626    1.6489 ^ u_rx_port2.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (17 cells)
       0.0001    5.3923 v u_rx_port2.slots[18]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 5.3923   data arrival time
       7.9990    7.9990   clock rx_clk2 (rise edge)
       0.0000    7.9990   clock source latency
       0.0006    9.0310 ^ u_rx_port2.slots[18]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.7810   clock uncertainty
       0.0580    8.8391   clock reconvergence pessimism
      -0.3191    8.5199   library setup time
                 8.5199   data required time
                 3.1277   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.769, from timing/func/slow_1p08V_125C/setup.rpt line 2197::

    start  g_tx_port[1].u_tx_port.u_buffer.read_pointer[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    g_tx_port[1].u_tx_port.tx_error$_DFF_P_ (rising edge-triggered flip-flop clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0017    1.3272 ^ g_tx_port[1].u_tx_port.u_buffer.read_pointer[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.5031    1.8304 ^ g_tx_port[1].u_tx_port.u_buffer.read_pointer[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (14 cells)
       0.0105    5.8202 v g_tx_port[1].u_tx_port.tx_error$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 5.8202   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
       0.0049    9.1809 ^ g_tx_port[1].u_tx_port.tx_error$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9309   clock uncertainty
       0.0839    9.0148   clock reconvergence pessimism
      -0.4256    8.5891   library setup time
                 8.5891   data required time
                 2.7690   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.086, from timing/func/fast_1p32V_m40C/hold.rpt line 541::

    start  g_gate[3].u_gate_sched.list[163]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_regs.gate_wdata[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0016    0.8520 ^ g_gate[3].u_gate_sched.list[163]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1522    1.0042 v g_gate[3].u_gate_sched.list[163]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.0010    1.0052 v u_regs.gate_wdata[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                 1.0052   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0011    0.9953 ^ u_regs.gate_wdata[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0453   clock uncertainty
      -0.0337    1.0116   clock reconvergence pessimism
      -0.0926    0.9190   library hold time
                 0.9190   data required time
                 0.0862   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``path delay``, slack 5.262, from timing/func/fast_1p32V_m40C/setup.rpt line 311::

    start  rst_core_n (input port clocked by clk_core)
    end    g_rx_monitor[1].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.9794 ^ input external delay
       0.0019    0.9813 ^ rst_core_n (in)
                          (20 cells)
       0.0047    2.1549 ^ g_rx_monitor[1].u_monitor.u_reset_sync.stage2$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 2.1549   data arrival time
       7.5000    7.5000   max_delay
      -0.0830    7.4170   library recovery time
                 7.4170   data required time
                 5.2621   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.199, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0011    0.4331 ^ g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1332    0.5663 ^ g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0002    0.6162 ^ g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.6162   data arrival time
       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0012    0.4811 ^ g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.5311   clock uncertainty
      -0.0479    0.4833   clock reconvergence pessimism
      -0.0655    0.4177   library removal time
                 0.4177   data required time
                 0.1985   slack (MET)

Recovery, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 2.250, from timing/func/slow_1p08V_125C/setup.rpt line 311::

    start  rst_core_n (input port clocked by clk_core)
    end    g_rx_monitor[2].u_monitor.u_reset_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)

       0.0000    2.1913 ^ input external delay
       0.0041    2.1954 ^ rst_core_n (in)
                          (20 cells)
       0.0017    5.0266 ^ g_rx_monitor[2].u_monitor.u_reset_sync.stage1$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 5.0266   data arrival time
       7.5000    7.5000   max_delay
      -0.2230    7.2770   library recovery time
                 7.2770   data required time
                 2.2504   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.572, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0011    1.0644 ^ g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3266    1.3910 ^ g_rx_monitor[2].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0002    1.5179 ^ g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.5179   data arrival time
       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0012    1.1865 ^ g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.2365   clock uncertainty
      -0.1220    1.1145   clock reconvergence pessimism
      -0.1683    0.9462   library removal time
                 0.9462   data required time
                 0.5717   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.103, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  rst_core_n (input port clocked by clk_test)
    end    _10397_/B (internal path endpoint)

       0.0000    2.2518 ^ input external delay
       0.0041    2.2560 ^ rst_core_n (in)
                          (16 cells)
       0.0019    4.3972 ^ _10397_/B (sg13g2_or2_1)
                 4.3972   data arrival time
       7.5000    7.5000   max_delay
       0.0000    7.5000   output external delay
                 7.5000   data required time
                 3.1028   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 6.297, from timing/shift/slow_1p08V_125C/setup.rpt line 130::

    start  cfg_araddr[3] (input port clocked by clk_test)
    end    u_cfg.request_wdata[30]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       8.0000   10.2518 ^ input external delay
       0.0044   10.2562 ^ cfg_araddr[3] (in)
                          (14 cells)
       0.0003   14.9316 ^ u_cfg.request_wdata[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                14.9316   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0056   21.8316 ^ u_cfg.request_wdata[30]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.5816   clock uncertainty
       0.0000   21.5816   clock reconvergence pessimism
      -0.3534   21.2282   library setup time
                21.2282   data required time
                 6.2966   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.086, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  host_in_tkeep[2] (input port clocked by clk_test)
    end    u_host_rx.keep_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8836 ^ input external delay
       0.0017    0.8853 ^ host_in_tkeep[2] (in)
                          (2 cells)
       0.0001    1.0066 ^ u_host_rx.keep_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 1.0066   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0023    0.9687 ^ u_host_rx.keep_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0187   clock uncertainty
       0.0000    1.0187   clock reconvergence pessimism
      -0.0977    0.9210   library hold time
                 0.9210   data required time
                 0.0856   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        3.073      3.669       4.016      1.051     0.733      0.555
rx1 line         12 in        2.954      3.594       3.966      0.994     0.700      0.537
rx2 line         12 in        3.204      3.722       4.013      1.111     0.790      0.605
tx0 line         12 out       3.402      3.867       4.131      0.640     0.371      0.220
tx1 line         12 out       2.970      3.613       3.984      0.724     0.416      0.247
tx2 line         12 out       3.052      3.661       4.009      0.706     0.396      0.230
host_in stream   39 in        2.660      3.121       3.366      0.294     0.171      0.088
host_in stream   1 out        2.602      3.117       3.416      0.992     0.553      0.313
host_out stream  1 in         1.355      2.337       2.884      0.591     0.334      0.184
host_out stream  39 out       1.973      2.736       3.123      0.653     0.376      0.227
cfg AXI4-Lite    65 in        1.772      3.948       5.164      0.630     0.362      0.202
cfg AXI4-Lite    41 out       5.522      6.148       6.498      0.827     0.466      0.277
cycle_start      1 in         3.970      5.308       6.047       none      none       none
scan             10 in        3.504      5.021       5.883       none      none       none
scan             8 out        5.814      6.479       6.859       none      none       none
resets           2 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tkeep[2] (host_in stream, hold, 0.088 into u_host_rx.keep_q[2]$_DFF_P_/D), and the tightest output tx0_data[2] (tx0 line, hold, 0.220 from g_tx_port[0].u_tx_port.tx_data[2]$_DFF_P_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in       10.329     10.859      11.166      0.504     0.324      0.229
rx1 line         12 in       10.225     10.793      11.122      0.436     0.286      0.205
rx2 line         12 in       10.568     10.954      11.173      0.420     0.317      0.253
tx0 line         12 out      10.363     10.998      11.356      0.849     0.431      0.196
tx1 line         12 out       9.932     10.744      11.209      0.932     0.476      0.224
tx2 line         12 out      10.014     10.792      11.234      0.915     0.455      0.206
host_in stream   39 in       10.499     11.001      11.269      0.349     0.189      0.086
host_in stream   1 out       10.564     11.037      11.313      0.937     0.534      0.315
host_out stream  1 in         9.195     10.217      10.786      0.646     0.352      0.182
host_out stream  39 out       9.934     10.657      11.020      0.599     0.357      0.230
cfg AXI4-Lite    65 in        6.297      8.543       9.789      0.783     0.454      0.267
cfg AXI4-Lite    41 out      10.392     10.949      11.271      0.669     0.371      0.210
cycle_start      1 in         3.909      5.288       6.050       none      none       none
scan             10 in        9.699     10.550      11.038      0.553     0.308      0.180
scan             8 out       10.059     10.731      11.100      0.775     0.502      0.320
resets           2 in         3.103      4.735       5.642       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tkeep[2] (host_in stream, hold, 0.086 into u_host_rx.keep_q[2]$_DFF_P_/D), and the tightest output tx0_data[2] (tx0 line, hold, 0.196 from g_tx_port[0].u_tx_port.tx_data[2]$_DFF_P_/Q).
