Written by scripts/worst_paths.py from build/signoff/swf_1_10 (run swf_1_10 of make signoff on a clean clone of 710e728).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_10, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ===========================================================  ===========================================================
Mode   Corner              Check         Group                         Slack                                                        Start                                                          End
=====  ===============  ========  ============  ============================  ===========================================================  ===========================================================
func   slow_1p08V_125C     setup    path delay                         0.956                                                   rst_core_n                                                  tx0_data[4]
func   slow_1p08V_125C     setup       clk_cfg                         1.856                                              scan_lockup_6_0                                 u_cfg.cfg_rdata[7]$_DFFE_PP_
func   slow_1p08V_125C     setup      clk_core                         1.151                             u_lookup.way_entry[12]$_DFF_PP0_                   u_lookup.destination_answer[0]$_DFFE_PP0P_
func   slow_1p08V_125C     setup       rx_clk0                         2.326                                                  rx0_data[0]                                 u_rx_port0.data_q[0]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk1                         2.947  u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                               u_rx_port1.slots[56]$_DFFE_PP_
func   slow_1p08V_125C     setup       rx_clk2                         3.354               u_rx_port2.u_buffer.g_word[6].word[21]$_DFF_P_                                              scan_lockup_7_1
func   slow_1p08V_125C     setup        tx_clk                         2.487                   g_tx_port[2].u_tx_port.data_q[0]$_DFF_PP0_                                                  tx2_data[0]
func   fast_1p32V_m40C      hold      clk_core                         0.066                                            host_in_tdata[25]                                 u_host_rx.data_q[25]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                         0.136                                                cfg_wdata[31]                            u_cfg.request_wdata[31]$_DFFE_PP_
func   fast_1p32V_m40C      hold       rx_clk0                         0.111               u_rx_port0.u_buffer.g_word[3].word[65]$_DFF_P_  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[2]$_DFF_PP0_
func   fast_1p32V_m40C      hold       rx_clk1                         0.112               u_rx_port1.u_buffer.g_word[7].word[41]$_DFF_P_                               u_rx_port1.slots[45]$_DFFE_PP_
func   fast_1p32V_m40C      hold       rx_clk2                         0.103               u_rx_port2.u_buffer.g_word[7].word[13]$_DFF_P_               u_rx_port2.u_buffer.g_word[6].word[13]$_DFF_P_
func   fast_1p32V_m40C      hold        tx_clk                         0.085           g_tx_port[1].u_tx_port.request_stages[2]$_DFF_PP0_                     g_tx_port[1].u_tx_port.error_q$_DFF_PP0_
func   fast_1p32V_m40C  recovery        (list)                         6.049                                                    rst_cfg_n               u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.198                   u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                                u_tx_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         3.940                                                    rst_cfg_n               u_reset_ctrl.u_cfg_reset_sync.stage1$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.572                   u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_                                u_tx_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         3.850                                                  cycle_start             u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_
shift  slow_1p08V_125C     setup      clk_test                         7.306                                              scan_lockup_6_2                                     u_rx_port1.end_q$_DFF_P_
shift  fast_1p32V_m40C      hold      clk_test                         0.047                                            host_in_tdata[25]                                 u_host_rx.data_q[25]$_DFF_P_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ===========================================================  ===========================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 0.956, from timing/func/slow_1p08V_125C/setup.rpt line 326::

    start  rst_core_n (input port clocked by clk_core)
    end    tx0_data[4] (output port clocked by tx_clk)

       0.0000    0.0000 ^ input external delay
       0.0041    0.0041 ^ rst_core_n (in)
                          (16 cells)
       0.0005    2.4437 ^ tx0_data[4] (out)
                 2.4437   data arrival time
       6.6000    6.6000   max_delay
      -3.2000    3.4000   output external delay
                 3.4000   data required time
                 0.9563   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.856, from timing/func/slow_1p08V_125C/setup.rpt line 511::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0002   13.5359 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4046   13.9404 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (6 cells)
       0.0156   14.4308 ^ u_cfg.cfg_rdata[7]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                14.4308   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0024   17.0664 ^ u_cfg.cfg_rdata[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.6164   clock uncertainty
       0.0000   16.6164   clock reconvergence pessimism
      -0.3294   16.2870   library setup time
                16.2870   data required time
                 1.8562   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 1.151, from timing/func/slow_1p08V_125C/setup.rpt line 909::

    start  u_lookup.way_entry[12]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_lookup.destination_answer[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0021    2.2045 ^ u_lookup.way_entry[12]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.8977    3.1022 ^ u_lookup.way_entry[12]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (15 cells)
       0.0011    8.0846 v u_lookup.destination_answer[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                 8.0846   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0016    9.7426 ^ u_lookup.destination_answer[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.4926   clock uncertainty
       0.0765    9.5690   clock reconvergence pessimism
      -0.3331    9.2360   library setup time
                 9.2360   data required time
                 1.1514   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.326, from timing/func/slow_1p08V_125C/setup.rpt line 1287::

    start  rx0_data[0] (input port clocked by rx_clk0)
    end    u_rx_port0.data_q[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.9101 ^ input external delay
       0.0043    4.9145 ^ rx0_data[0] (in)
                          (2 cells)
       0.0687    6.4843 ^ u_rx_port0.data_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 6.4843   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0006    9.5985 ^ u_rx_port0.data_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.3485   clock uncertainty
       0.0000    9.3485   clock reconvergence pessimism
      -0.5380    8.8105   library setup time
                 8.8105   data required time
                 2.3262   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 2.947, from timing/func/slow_1p08V_125C/setup.rpt line 1562::

    start  u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk1)
    end    u_rx_port1.slots[56]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       0.0009    1.4043 ^ u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4269    1.8312 v u_rx_port1.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (18 cells)
       0.0003    5.7518 v u_rx_port1.slots[56]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 5.7518   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0006    9.2133 ^ u_rx_port1.slots[56]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.9633   clock uncertainty
       0.0629    9.0262   clock reconvergence pessimism
      -0.3271    8.6990   library setup time
                 8.6990   data required time
                 2.9473   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.354, from timing/func/slow_1p08V_125C/setup.rpt line 1902::

    start  u_rx_port2.u_buffer.g_word[6].word[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    scan_lockup_7_1 (negative level-sensitive latch clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0041    1.2603 ^ u_rx_port2.u_buffer.g_word[6].word[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.3536    1.6139 v u_rx_port2.u_buffer.g_word[6].word[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0004    1.6142 v scan_lockup_7_1/D (sg13g2_dllrq_1)
                 1.6142   data arrival time
       3.9995    3.9995   clock rx_clk2 (fall edge)
       0.0000    3.9995   clock source latency
       0.0004    5.1121 v scan_lockup_7_1/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.8621   clock uncertainty
       0.1059    4.9681   clock reconvergence pessimism
       0.0000    4.9681   time borrowed from endpoint
                 4.9681   data required time
                 3.3538   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.487, from timing/func/slow_1p08V_125C/setup.rpt line 2181::

    start  g_tx_port[2].u_tx_port.data_q[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    tx2_data[0] (output port clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0010    1.4201 ^ g_tx_port[2].u_tx_port.data_q[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4781    1.8982 ^ g_tx_port[2].u_tx_port.data_q[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (3 cells)
       0.0005    3.5132 ^ tx2_data[0] (out)
                 3.5132   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
      -0.2500    9.2002   clock uncertainty
       0.0000    9.2002   clock reconvergence pessimism
      -3.2000    6.0002   output external delay
                 6.0002   data required time
                 2.4870   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.066, from timing/func/fast_1p32V_m40C/hold.rpt line 600::

    start  host_in_tdata[25] (input port clocked by clk_core)
    end    u_host_rx.data_q[25]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.9533 v input external delay
       0.0015    0.9548 v host_in_tdata[25] (in)
                          (1 cells)
       0.0053    1.0435 v u_host_rx.data_q[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 1.0435   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    1.0305 ^ u_host_rx.data_q[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0805   clock uncertainty
       0.0000    1.0805   clock reconvergence pessimism
      -0.1026    0.9779   library hold time
                 0.9779   data required time
                 0.0656   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.198, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0030    0.4702 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1316    0.6018 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0003    0.6527 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.6527   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0035    0.5205 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.5705   clock uncertainty
      -0.0498    0.5207   clock reconvergence pessimism
      -0.0658    0.4549   library removal time
                 0.4549   data required time
                 0.1978   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.572, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    u_tx_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0033    1.2473 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3254    1.5727 ^ u_tx_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0002    1.7009 ^ u_tx_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.7009   data arrival time
       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0038    1.3819 ^ u_tx_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.4319   clock uncertainty
      -0.1341    1.2978   clock reconvergence pessimism
      -0.1690    1.1289   library removal time
                 1.1289   data required time
                 0.5720   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.850, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  cycle_start (input port clocked by clk_test)
    end    u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    2.4014 ^ input external delay
       0.0041    2.4054 ^ cycle_start (in)
                          (2 cells)
       0.0490    3.2091 ^ u_reset_ctrl.u_cycle_start_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                 3.2091   data arrival time
       7.5000    7.5000   max_delay
      -0.4405    7.0595   library setup time
                 7.0595   data required time
                 3.8504   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 7.306, from timing/shift/slow_1p08V_125C/setup.rpt line 125::

    start  scan_lockup_6_2 (negative level-sensitive latch clocked by clk_test)
    end    u_rx_port1.end_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

      10.0000   10.0000   clock clk_test (fall edge)
       0.0000   10.0000   clock source latency
       0.0002   12.4325 v scan_lockup_6_2/GATE_N (sg13g2_dllrq_1)
       0.5784   13.0110 ^ scan_lockup_6_2/Q (sg13g2_dllrq_1)
                          (1 cells)
       0.0508   13.8748 ^ u_rx_port1.end_q$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                13.8748   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0032   21.9413 ^ u_rx_port1.end_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.6913   clock uncertainty
       0.0177   21.7090   clock reconvergence pessimism
      -0.5282   21.1809   library setup time
                21.1809   data required time
                 7.3061   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.047, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  host_in_tdata[25] (input port clocked by clk_test)
    end    u_host_rx.data_q[25]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.9345 v input external delay
       0.0015    0.9360 v host_in_tdata[25] (in)
                          (1 cells)
       0.0053    1.0246 v u_host_rx.data_q[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 1.0246   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0015    1.0305 ^ u_host_rx.data_q[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0805   clock uncertainty
       0.0000    1.0805   clock reconvergence pessimism
      -0.1026    0.9779   library hold time
                 0.9779   data required time
                 0.0467   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        2.326      3.240       3.763      0.784     0.550      0.433
rx1 line         12 in        3.295      3.818       4.099      0.740     0.543      0.433
rx2 line         12 in        3.547      3.926       4.148      0.633     0.490      0.407
tx0 line         12 out       0.956      1.895       2.426      0.885     0.528      0.313
tx1 line         12 out       1.357      2.145       2.586      0.980     0.590      0.358
tx2 line         12 out       1.114      1.990       2.479      1.012     0.593      0.355
host_in stream   39 in        2.446      3.020       3.314      0.354     0.171      0.066
host_in stream   1 out        2.612      3.127       3.421      0.984     0.544      0.309
host_out stream  1 in         1.626      2.544       3.029      0.483     0.259      0.130
host_out stream  39 out       1.510      2.458       2.983      0.798     0.473      0.287
cfg AXI4-Lite    65 in        3.361      4.858       5.658      0.471     0.256      0.136
cfg AXI4-Lite    41 out       5.749      6.275       6.569      0.753     0.436      0.260
cycle_start      1 in         3.826      5.226       6.002       none      none       none
scan             10 in        3.447      5.007       5.883       none      none       none
scan             8 out        5.491      6.284       6.733       none      none       none
resets           2 in         0.956      1.895       2.426       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[25] (host_in stream, hold, 0.066 into u_host_rx.data_q[25]$_DFF_P_/D), and the tightest output cfg_rdata[18] (cfg AXI4-Lite, hold, 0.260 from u_cfg.cfg_rdata[18]$_DFFE_PP_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        9.394     10.356      10.908      0.495     0.259      0.139
rx1 line         12 in       10.318     10.865      11.173      0.446     0.287      0.184
rx2 line         12 in       10.575     10.982      11.230      0.289     0.198      0.132
tx0 line         12 out       9.836     10.554      10.972      0.846     0.444      0.235
tx1 line         12 out      10.070     10.804      11.131      0.828     0.503      0.279
tx2 line         12 out       9.729     10.608      11.025      0.972     0.508      0.276
host_in stream   39 in       10.371     10.944      11.234      0.331     0.149      0.047
host_in stream   1 out       10.488     11.003      11.300      1.007     0.566      0.328
host_out stream  1 in         9.551     10.469      10.949      0.460     0.237      0.111
host_out stream  39 out       9.386     10.333      10.862      0.821     0.495      0.306
cfg AXI4-Lite    65 in        7.981      9.510      10.342      0.536     0.296      0.146
cfg AXI4-Lite    41 out      10.523     11.020      11.282      0.682     0.393      0.246
cycle_start      1 in         3.850      5.250       6.022       none      none       none
scan             10 in        9.901     10.662      11.081      0.357     0.184      0.085
scan             8 out        9.698     10.514      10.975      0.894     0.486      0.278
resets           2 in         4.383      5.546       6.185       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[25] (host_in stream, hold, 0.047 into u_host_rx.data_q[25]$_DFF_P_/D), and the tightest output tx0_data[6] (tx0 line, hold, 0.235 from g_tx_port[0].u_tx_port.data_q[6]$_DFF_PP0_/Q).
