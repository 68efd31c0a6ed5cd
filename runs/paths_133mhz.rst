Written by scripts/worst_paths.py from build/signoff/swf_1_9 (run swf_1_9 of make signoff on a clean clone of 5c375cf).

Worst paths and port budgets
============================

The figures come from the timing reports of the sign-off run in build/signoff/swf_1_9, which time the routed layout on its extracted wires with propagated clocks. Each path report holds the five worst paths of each path group, and the endpoint list holds the slack of every endpoint. Slacks are in ns.

Summary
-------

Setup is given per path group at the slow corner, hold per group at the fast corner with an excerpt of the worst, and recovery and removal at both corners. The group ``path delay`` holds the paths under a max or min delay, and ``asynchronous`` the recovery and removal checks. Recovery and removal come from the endpoint lists, and a row of group ``(list)`` has no path in the reports, which hold five paths a group.

=====  ===============  ========  ============  ============================  ===========================================================  ========================================================
Mode   Corner              Check         Group                         Slack                                                        Start                                                       End
=====  ===============  ========  ============  ============================  ===========================================================  ========================================================
func   slow_1p08V_125C     setup    path delay                         0.594                                                   rst_core_n                                               tx0_data[5]
func   slow_1p08V_125C     setup       clk_cfg                         1.871                                              scan_lockup_6_0                             u_cfg.cfg_rdata[15]$_DFFE_PP_
func   slow_1p08V_125C     setup      clk_core                         1.315     g_egress[3].u_egress.g_host.read_pointer[14]$_DFFE_PP0P_  g_egress[3].u_egress.g_host.read_pointer[17]$_DFFE_PP0P_
func   slow_1p08V_125C     setup       rx_clk0                         2.680  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_                            u_rx_port0.slots[23]$_DFFE_PP_
func   slow_1p08V_125C     setup       rx_clk1                         3.345                                                  rx1_data[2]                              u_rx_port1.data_q[2]$_DFF_P_
func   slow_1p08V_125C     setup       rx_clk2                         3.332               u_rx_port2.u_buffer.g_word[0].word[14]$_DFF_P_                                           scan_lockup_7_1
func   slow_1p08V_125C     setup        tx_clk                         2.506                   g_tx_port[2].u_tx_port.data_q[3]$_DFF_PP0_                                               tx2_data[3]
func   fast_1p32V_m40C      hold      clk_core                         0.071                                            host_in_tdata[29]                              u_host_rx.data_q[29]$_DFF_P_
func   fast_1p32V_m40C      hold       clk_cfg                         0.131                             u_cfg.request_wdata[1]$_DFFE_PP_                                           scan_lockup_6_1
func   fast_1p32V_m40C      hold       rx_clk0                         0.098                                u_rx_port0.ready_last$_DFF_P_            u_rx_port0.u_buffer.g_word[6].word[10]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk1                         0.120                            u_rx_port1.ready_count[0]$_DFF_P_            u_rx_port1.u_buffer.g_word[7].word[51]$_DFF_P_
func   fast_1p32V_m40C      hold       rx_clk2                         0.099                         u_rx_port2.byte_index[0]$_DFFE_PP0P_                            u_rx_port2.slots[55]$_DFFE_PP_
func   fast_1p32V_m40C      hold        tx_clk                         0.133           g_tx_port[2].u_tx_port.request_stages[2]$_DFF_PP0_                  g_tx_port[2].u_tx_port.valid_q$_DFF_PP0_
func   fast_1p32V_m40C  recovery  asynchronous                         5.985              u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_                                u_cfg.ready_core$_DFF_PP0_
func   fast_1p32V_m40C   removal  asynchronous                         0.196      g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
func   slow_1p08V_125C  recovery        (list)                         3.956                                                    rst_cfg_n            u_reset_ctrl.u_cfg_reset_sync.stage2$_DFF_PP0_
func   slow_1p08V_125C   removal  asynchronous                         0.564      g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_                g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_
shift  slow_1p08V_125C     setup    path delay                         3.562                                                   rst_core_n                                                 _08074_/B
shift  slow_1p08V_125C     setup      clk_test                         7.304                                              scan_lockup_6_1                              u_rx_port0.data_q[4]$_DFF_P_
shift  fast_1p32V_m40C      hold      clk_test                         0.034                                                   scan_in[3]               g_egress[0].u_egress.read_data[4]$_DFF_PP0_
shift  fast_1p32V_m40C  recovery             -  no such endpoint in the list
shift  fast_1p32V_m40C   removal             -  no such endpoint in the list
shift  slow_1p08V_125C  recovery             -  no such endpoint in the list
shift  slow_1p08V_125C   removal             -  no such endpoint in the list
=====  ===============  ========  ============  ============================  ===========================================================  ========================================================

Recovery in mode shift at fast_1p32V_m40C, recovery in mode shift at slow_1p08V_125C, removal in mode shift at fast_1p32V_m40C, removal in mode shift at slow_1p08V_125C: the reports hold no such path, because no endpoint of that check is timed there.

Path excerpts
-------------

Each excerpt keeps the clock edges, the clock pins and data pins of both ends, the adjustments and the sums, and counts the cells between the first and the last data pin. Columns are the delay and the time, in ns.

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``path delay``, slack 0.594, from timing/func/slow_1p08V_125C/setup.rpt line 321::

    start  rst_core_n (input port clocked by clk_core)
    end    tx0_data[5] (output port clocked by tx_clk)

       0.0000    0.0000 ^ input external delay
       0.0041    0.0041 ^ rst_core_n (in)
                          (21 cells)
       0.0005    2.8057 ^ tx0_data[5] (out)
                 2.8057   data arrival time
       6.6000    6.6000   max_delay
      -3.2000    3.4000   output external delay
                 3.4000   data required time
                 0.5943   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_cfg``, slack 1.871, from timing/func/slow_1p08V_125C/setup.rpt line 532::

    start  scan_lockup_6_0 (negative level-sensitive latch clocked by clk_core)
    end    u_cfg.cfg_rdata[15]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_cfg)

      11.2500   11.2500   clock clk_core (fall edge)
       0.0000   11.2500   clock source latency
       0.0002   13.3595 v scan_lockup_6_0/GATE_N (sg13g2_dllrq_1)
       0.4035   13.7629 ^ scan_lockup_6_0/Q (sg13g2_dllrq_1)
                          (6 cells)
       0.0247   14.2575 ^ u_cfg.cfg_rdata[15]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                14.2575   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0009   16.9211 ^ u_cfg.cfg_rdata[15]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   16.4711   clock uncertainty
       0.0000   16.4711   clock reconvergence pessimism
      -0.3421   16.1289   library setup time
                16.1289   data required time
                 1.8714   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``clk_core``, slack 1.315, from timing/func/slow_1p08V_125C/setup.rpt line 893::

    start  g_egress[3].u_egress.g_host.read_pointer[14]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    end    g_egress[3].u_egress.g_host.read_pointer[17]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0018    2.2936 ^ g_egress[3].u_egress.g_host.read_pointer[14]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.3682    2.6617 v g_egress[3].u_egress.g_host.read_pointer[14]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                          (20 cells)
       0.0004    7.8453 ^ g_egress[3].u_egress.g_host.read_pointer[17]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                 7.8453   data arrival time
       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0011    9.5658 ^ g_egress[3].u_egress.g_host.read_pointer[17]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.3158   clock uncertainty
       0.1953    9.5111   clock reconvergence pessimism
      -0.3510    9.1601   library setup time
                 9.1601   data required time
                 1.3148   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk0``, slack 2.680, from timing/func/slow_1p08V_125C/setup.rpt line 1291::

    start  u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    u_rx_port0.slots[23]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0006    1.4828 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.4280    1.9108 ^ u_rx_port0.u_buffer.u_read_pointer_sync.stage2[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (18 cells)
       0.0003    6.1738 ^ u_rx_port0.slots[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 6.1738   data arrival time
       7.9990    7.9990   clock rx_clk0 (rise edge)
       0.0000    7.9990   clock source latency
       0.0018    9.3009 ^ u_rx_port0.slots[23]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    9.0509   clock uncertainty
       0.1121    9.1630   clock reconvergence pessimism
      -0.3088    8.8542   library setup time
                 8.8542   data required time
                 2.6804   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk1``, slack 3.345, from timing/func/slow_1p08V_125C/setup.rpt line 1636::

    start  rx1_data[2] (input port clocked by rx_clk1)
    end    u_rx_port1.data_q[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk1)

       0.0000    0.0000   clock rx_clk1 (rise edge)
       0.0000    0.0000   clock source latency
       3.2000    4.4217 ^ input external delay
       0.0048    4.4265 ^ rx1_data[2] (in)
                          (1 cells)
       0.0185    4.9114 ^ u_rx_port1.data_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 4.9114   data arrival time
       7.9990    7.9990   clock rx_clk1 (rise edge)
       0.0000    7.9990   clock source latency
       0.0023    8.9845 ^ u_rx_port1.data_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500    8.7345   clock uncertainty
       0.0000    8.7345   clock reconvergence pessimism
      -0.4780    8.2565   library setup time
                 8.2565   data required time
                 3.3451   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``rx_clk2``, slack 3.332, from timing/func/slow_1p08V_125C/setup.rpt line 1897::

    start  u_rx_port2.u_buffer.g_word[0].word[14]$_DFF_P_ (rising edge-triggered flip-flop clocked by rx_clk2)
    end    scan_lockup_7_1 (negative level-sensitive latch clocked by rx_clk2)

       0.0000    0.0000   clock rx_clk2 (rise edge)
       0.0000    0.0000   clock source latency
       0.0036    1.1461 ^ u_rx_port2.u_buffer.g_word[0].word[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.3723    1.5185 v u_rx_port2.u_buffer.g_word[0].word[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.0004    1.5188 v scan_lockup_7_1/D (sg13g2_dllrq_1)
                 1.5188   data arrival time
       3.9995    3.9995   clock rx_clk2 (fall edge)
       0.0000    3.9995   clock source latency
       0.0007    5.0016 v scan_lockup_7_1/GATE_N (sg13g2_dllrq_1)
      -0.2500    4.7516   clock uncertainty
       0.0992    4.8508   clock reconvergence pessimism
       0.0000    4.8508   time borrowed from endpoint
                 4.8508   data required time
                 3.3319   slack (MET)

Setup, mode ``func``, corner ``slow_1p08V_125C``, group ``tx_clk``, slack 2.506, from timing/func/slow_1p08V_125C/setup.rpt line 2174::

    start  g_tx_port[2].u_tx_port.data_q[3]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by tx_clk)
    end    tx2_data[3] (output port clocked by tx_clk)

       0.0000    0.0000   clock tx_clk (rise edge)
       0.0000    0.0000   clock source latency
       0.0019    1.2082 ^ g_tx_port[2].u_tx_port.data_q[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       1.1183    2.3265 ^ g_tx_port[2].u_tx_port.data_q[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (4 cells)
       0.0005    3.2808 ^ tx2_data[3] (out)
                 3.2808   data arrival time
       7.9990    7.9990   clock tx_clk (rise edge)
       0.0000    7.9990   clock source latency
      -0.2500    8.9872   clock uncertainty
       0.0000    8.9872   clock reconvergence pessimism
      -3.2000    5.7872   output external delay
                 5.7872   data required time
                 2.5065   slack (MET)

Hold, mode ``func``, corner ``fast_1p32V_m40C``, group ``clk_core``, slack 0.071, from timing/func/fast_1p32V_m40C/hold.rpt line 558::

    start  host_in_tdata[29] (input port clocked by clk_core)
    end    u_host_rx.data_q[29]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)

       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.9101 v input external delay
       0.0015    0.9116 v host_in_tdata[29] (in)
                          (1 cells)
       0.0073    1.0073 v u_host_rx.data_q[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                 1.0073   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
       0.0000    0.0000   clock source latency
       0.0016    0.9906 ^ u_host_rx.data_q[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0406   clock uncertainty
       0.0000    1.0406   clock reconvergence pessimism
      -0.1039    0.9367   library hold time
                 0.9367   data required time
                 0.0706   slack (MET)

Recovery, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 5.985, from timing/func/fast_1p32V_m40C/setup.rpt line 6::

    start  u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    end    u_cfg.ready_core$_DFF_PP0_ (recovery check against rising-edge clock clk_cfg)

       7.5000    7.5000   clock clk_core (rise edge)
       0.0000    7.5000   clock source latency
       0.0041    8.5069 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1595    8.6665 ^ u_reset_ctrl.u_core_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (8 cells)
       0.0110    9.3317 ^ u_cfg.ready_core$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 9.3317   data arrival time
      15.0000   15.0000   clock clk_cfg (rise edge)
       0.0000   15.0000   clock source latency
       0.0025   15.8490 ^ u_cfg.ready_core$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.4500   15.3990   clock uncertainty
       0.0000   15.3990   clock reconvergence pessimism
      -0.0822   15.3168   library recovery time
                15.3168   data required time
                 5.9851   slack (MET)

Removal, mode ``func``, corner ``fast_1p32V_m40C``, group ``asynchronous``, slack 0.196, from timing/func/fast_1p32V_m40C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0070    0.5550 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.1292    0.6842 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0005    0.7351 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 0.7351   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0078    0.6162 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    0.6662   clock uncertainty
      -0.0603    0.6059   clock reconvergence pessimism
      -0.0662    0.5396   library removal time
                 0.5396   data required time
                 0.1955   slack (MET)

Removal, mode ``func``, corner ``slow_1p08V_125C``, group ``asynchronous``, slack 0.564, from timing/func/slow_1p08V_125C/hold.rpt line 6::

    start  g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk0)
    end    g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_ (removal check against rising-edge clock rx_clk0)

       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0082    1.2644 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.3154    1.5798 ^ g_rx_monitor[0].u_monitor.u_reset_sync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                          (1 cells)
       0.0004    1.7073 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                 1.7073   data arrival time
       0.0000    0.0000   clock rx_clk0 (rise edge)
       0.0000    0.0000   clock source latency
       0.0091    1.4101 ^ g_rx_monitor[0].u_monitor.toggle$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.4601   clock uncertainty
      -0.1447    1.3154   clock reconvergence pessimism
      -0.1717    1.1437   library removal time
                 1.1437   data required time
                 0.5636   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``path delay``, slack 3.562, from timing/shift/slow_1p08V_125C/setup.rpt line 1::

    start  rst_core_n (input port clocked by clk_test)
    end    _08074_/B (internal path endpoint)

       0.0000    2.3138 ^ input external delay
       0.0041    2.3180 ^ rst_core_n (in)
                          (13 cells)
       0.0002    3.9382 ^ _08074_/B (sg13g2_nor2_2)
                 3.9382   data arrival time
       7.5000    7.5000   max_delay
       0.0000    7.5000   output external delay
                 7.5000   data required time
                 3.5618   slack (MET)

Setup, mode ``shift``, corner ``slow_1p08V_125C``, group ``clk_test``, slack 7.304, from timing/shift/slow_1p08V_125C/setup.rpt line 126::

    start  scan_lockup_6_1 (negative level-sensitive latch clocked by clk_test)
    end    u_rx_port0.data_q[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_test)

      10.0000   10.0000   clock clk_test (fall edge)
       0.0000   10.0000   clock source latency
       0.0002   12.2612 v scan_lockup_6_1/GATE_N (sg13g2_dllrq_1)
       0.8663   13.1275 ^ scan_lockup_6_1/Q (sg13g2_dllrq_1)
                          (1 cells)
       0.0261   13.8471 ^ u_rx_port0.data_q[4]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                13.8471   data arrival time
      20.0000   20.0000   clock clk_test (rise edge)
       0.0000   20.0000   clock source latency
       0.0015   21.8805 ^ u_rx_port0.data_q[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.2500   21.6305   clock uncertainty
       0.0000   21.6305   clock reconvergence pessimism
      -0.4794   21.1511   library setup time
                21.1511   data required time
                 7.3041   slack (MET)

Hold, mode ``shift``, corner ``fast_1p32V_m40C``, group ``clk_test``, slack 0.034, from timing/shift/fast_1p32V_m40C/hold.rpt line 1::

    start  scan_in[3] (input port clocked by clk_test)
    end    g_egress[0].u_egress.read_data[4]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_test)

       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0000    0.8925 v input external delay
       0.0017    0.8942 v scan_in[3] (in)
                          (1 cells)
       0.0203    1.0085 v g_egress[0].u_egress.read_data[4]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                 1.0085   data arrival time
       0.0000    0.0000   clock clk_test (rise edge)
       0.0000    0.0000   clock source latency
       0.0030    1.0284 ^ g_egress[0].u_egress.read_data[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0500    1.0784   clock uncertainty
       0.0000    1.0784   clock reconvergence pessimism
      -0.1042    0.9743   library hold time
                 0.9743   data required time
                 0.0342   slack (MET)

Port budgets
------------

The worst slack of the paths that start at each interface's inputs or end at its outputs, from the endpoint lists. An entry reads ``none`` where no path of the port is timed and ``constant`` where every port of the group is held constant in that mode. Clock ports are left out, and recovery and removal are not counted here.

Mode ``func``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        2.811      3.518       3.910      0.847     0.591      0.452
rx1 line         12 in        3.345      3.849       4.117      0.728     0.542      0.436
rx2 line         12 in        3.706      4.035       4.217      0.722     0.544      0.438
tx0 line         12 out       0.594      1.676       2.268      0.981     0.575      0.354
tx1 line         12 out       0.631      1.694       2.282      0.994     0.593      0.366
tx2 line         12 out       0.612      1.691       2.289      1.052     0.609      0.373
host_in stream   39 in        2.425      2.965       3.269      0.321     0.160      0.071
host_in stream   1 out        2.433      2.994       3.318      1.133     0.653      0.396
host_out stream  1 in         1.770      2.591       3.032      0.527     0.295      0.176
host_out stream  39 out       2.007      2.737       3.162      0.912     0.529      0.313
cfg AXI4-Lite    65 in        3.925      5.148       5.839      0.543     0.316      0.174
cfg AXI4-Lite    41 out       5.463      6.115       6.473      0.762     0.434      0.266
cycle_start      1 in         3.895      5.281       6.046       none      none       none
scan             10 in        3.408      4.978       5.868       none      none       none
scan             8 out        5.411      6.235       6.706       none      none       none
resets           2 in         0.594      1.676       2.268       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is host_in_tdata[29] (host_in stream, hold, 0.071 into u_host_rx.data_q[29]$_DFF_P_/D), and the tightest output cfg_rdata[18] (cfg AXI4-Lite, hold, 0.266 from u_cfg.cfg_rdata[18]$_DFFE_PP_/Q).

Mode ``shift``:

===============  ======  ==========  =========  ==========  =========  ========  =========
Interface        Ports   setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
===============  ======  ==========  =========  ==========  =========  ========  =========
rx0 line         12 in        9.819     10.600      11.038      0.603     0.324      0.166
rx1 line         12 in       10.356     10.901      11.204      0.430     0.272      0.169
rx2 line         12 in       10.743     11.106      11.316      0.367     0.237      0.146
tx0 line         12 out      10.267     10.832      11.153      0.839     0.452      0.250
tx1 line         12 out      10.038     10.775      11.167      0.836     0.470      0.262
tx2 line         12 out       9.863     10.666      11.121      0.910     0.486      0.269
host_in stream   39 in       10.357     10.891      11.188      0.292     0.137      0.053
host_in stream   1 out       10.300     10.868      11.198      1.163     0.676      0.414
host_out stream  1 in         9.702     10.517      10.951      0.498     0.272      0.159
host_out stream  39 out       9.875     10.611      11.042      0.941     0.553      0.331
cfg AXI4-Lite    65 in        8.502      9.797      10.518      0.649     0.359      0.190
cfg AXI4-Lite    41 out      10.281     10.863      11.192      0.650     0.387      0.247
cycle_start      1 in         3.928      5.307       6.066       none      none       none
scan             10 in        9.856     10.629      11.072      0.309     0.130      0.034
scan             8 out        9.557     10.410      10.897      0.844     0.489      0.296
resets           2 in         3.562      5.039       5.854       none      none       none
other ports      5 in          none       none        none       none      none       none
===============  ======  ==========  =========  ==========  =========  ========  =========

The tightest input is scan_in[3] (scan, hold, 0.034 into g_egress[0].u_egress.read_data[4]$_DFF_PP0_/SCD), and the tightest output cfg_rdata[18] (cfg AXI4-Lite, hold, 0.247 from u_cfg.cfg_rdata[18]$_DFFE_PP_/Q).
