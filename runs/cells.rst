Written by scripts/cell_classes.py from build/flow (run release_1_2).

Standard cells by class
=======================

The layout in build/flow holds 38,574 placed standard cells without fill, against 30,790 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=====================================  =========  ==============  ========  ==========  =========
Class                                  synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=====================================  =========  ==============  ========  ==========  =========
**logic**                                 21,230          19,680    19,680     182,775       21.0
gates from synthesis                      15,196          15,196    15,196     156,164       17.9
buffers and inverters from synthesis       6,034           4,484     4,484      26,612        3.1
**flops**                                  9,421           9,427     9,427     598,449       68.7
plain flops                                9,421               0         0           0        0.0
scan flops                                     0           9,421     9,421     598,275       68.6
latches                                        0               6         6         174        0.0
**clock tree**                               137             137     2,048      24,516        2.8
tree buffers (clkbuf*)                         0               0     1,241      13,844        1.6
tree inverters (clkbuf*)                       0               0       643       5,677        0.7
trunk buffers                                  0               0        10         454        0.1
balance buffers                                0               0         5          45        0.0
root muxes                                     5               5         5          98        0.0
clock gates                                  132             132       132       4,072        0.5
SRAM clock branch                              0               0        12         327        0.0
**scan enable and reset trees**                0           2,177     2,177      22,961        2.6
scan enable                                    0           1,364     1,364      10,092        1.2
scan mode                                      0              16        16         151        0.0
resets                                         0             797       797      12,719        1.5
**fanout and repair buffers**                  0           3,424     3,594      29,840        3.4
rebuffer*                                      0           1,304     1,304       8,954        1.0
fanout*                                        0             963     1,119       8,397        1.0
load_slew*                                     0           1,081     1,095      11,877        1.4
max_cap*                                       0              76        76         611        0.1
**hold buffers**                               0              11       473       4,485        0.5
hold*                                          0              10       469       4,425        0.5
delay cells                                    0               1         4          60        0.0
**port buffers**                               0             272       272       2,003        0.2
input*                                         0             139       139       1,009        0.1
output*                                        0             117       117         849        0.1
scan port buffers                              0              16        16         145        0.0
**tie cells**                                  2             903       903       6,554        0.8
from synthesis                                 2               1         1           7        0.0
at SRAM pins, grouped by the flow              0             350       350       2,540        0.3
at register pins, grouped by the flow          0             546       546       3,963        0.5
scan lockup ties                               0               6         6          44        0.0
**standard cells**                        30,790          36,031    38,574     871,583      100.0
macros (apart)                                10              10        10     931,805
fill (apart)                                   0               0   133,142   1,625,421
decap (apart)                                  0               0         0           0
tap (apart)                                    0               0         0           0
spare cells (apart)                            0             400       400       6,532
=====================================  =========  ==============  ========  ==========  =========

No cell was left unclassified.

Tie cells
---------

The layout holds 903 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,074        539                    510
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640        170                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D              low       -     35          7                      5
flop D             high       -     13         12                      2
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      6          6                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 901 of the 903. 350 tie cells hold 2,060 SRAM pins, 5.89 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The other constants come from 1 tie cells (_10436_) through 8 buffers and inverters, which the repair buffer section counts. At a fanout of 8, 518 tie cells would hold these pins with no buffer between. The class is larger than its cause needs: 788 tie cells in groups of up to 8 neighbouring pins would replace the 903 tie cells and the 8 buffers.

Hold buffers
------------

The layout holds 473 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

=================================================================================================  ======  =======  =========  =======  ============================================
Endpoints                                                                                          Chains  Buffers  Per chain  Longest                                         Cells
=================================================================================================  ======  =======  =========  =======  ============================================
register inputs across clocks                                                                          86      150        1.7        5  buf_1 127, dlygate4sd3_1 13, dlygate4sd2_1 4
SRAM A_DIN                                                                                             79       98        1.2        4  buf_1 53, dlygate4sd3_1 31, dlygate4sd2_1 13
output ports                                                                                           55       93        1.7        3   buf_1 79, dlygate4sd1_1 12, dlygate4sd2_1 1
SRAM A_DIN and register inputs within one clock                                                        38       44        1.2        2  dlygate4sd3_1 17, buf_1 15, dlygate4sd2_1 10
register inputs from ports                                                                             38       42        1.1        3    buf_1 26, dlygate4sd1_1 8, dlygate4sd2_1 6
scan shift across clock trees                                                                          21       26        1.2        2                                      buf_1 26
register inputs across clocks and register inputs within one clock                                      4        8        2.0        2             buf_1 5, dlygate4sd2_1 1, buf_2 1
SRAM A_ADDR                                                                                             3        4        1.3        2                                       buf_1 4
register inputs across clocks and register inputs within one clock and scan shift within one tree       4        4        1.0        1     dlygate4sd1_1 2, buf_1 1, dlygate4sd3_1 1
register inputs within one clock                                                                        3        3        1.0        1                                       buf_1 3
scan shift within one tree                                                                              1        1        1.0        1                                       buf_1 1
=================================================================================================  ======  =======  =========  =======  ============================================

The largest step is 13_final, which adds 462 of the 473. The chains are built of sg13g2_buf_1 (340), sg13g2_dlygate4sd3_1 (63), sg13g2_dlygate4sd2_1 (35), sg13g2_dlygate4sd1_1 (30), sg13g2_buf_2 (5). 146 of the 473 serve SRAM inputs.

Cell delays at the fast corner (rise, smallest input slew, 0.005 pF load):

====================  ==========
Cell                  Delay (ps)
====================  ==========
sg13g2_buf_1                  43
sg13g2_buf_2                  45
sg13g2_dlygate4sd1_1          86
sg13g2_dlygate4sd2_1         124
sg13g2_dlygate4sd3_1         249
====================  ==========

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 333 cells in place of 473. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 42% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[2].u_egress.g_line.read_index[1]$_DFFE_PP0P_`` to ``g_egress[2].u_egress.u_buffer1.u_macro/A_ADDR[1]``
* SRAM A_DIN: ``g_egress[2].u_egress.word[46]$_DFF_PP0_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[46]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[2].u_egress.word[5]$_DFF_PP0_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[5]``
* output ports: ``u_cfg.cfg_rdata[7]$_DFFE_PP0P_`` to ``PIN/cfg_rdata[7]``
* register inputs across clocks: ``g_parser[0].u_parser.head[39]$_DFFE_PP0P_`` to ``g_parser[0].u_parser.head[39]$_DFFE_PP0P_/D``
* register inputs across clocks and register inputs within one clock: ``u_cfg.request_wdata[17]$_DFFE_PP_`` to ``u_cfg.request_wdata[17]$_DFFE_PP_/D``
* register inputs across clocks and register inputs within one clock and scan shift within one tree: ``u_cfg.request_wdata[0]$_DFFE_PP_`` to ``u_cfg.request_wdata[0]$_DFFE_PP_/D``
* register inputs from ports: ``host_in_tdata[0]`` to ``u_host_rx.data_q[0]$_DFF_P_/D``
* register inputs within one clock: ``u_rx_port0.u_buffer.u_write_pointer_sync.stage1[2]$_DFF_PP0_`` to ``u_rx_port0.u_buffer.u_write_pointer_sync.stage2[2]$_DFF_PP0_/D``
* scan shift across clock trees: ``u_host_rx.low_data[114]$_DFF_P_`` to ``u_host_rx.high_data[54]$_DFF_P_/SCD``
* scan shift within one tree: ``g_egress[0].u_egress.read_data[118]$_DFF_PP0_`` to ``g_tx_port[0].u_tx_port.u_buffer.u_read_pointer_sync.stage1[1]$_DFF_PP0_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,594 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  ========================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                     Names
=============================================  =====  =====  =======  ===========  ========================================
nets under 64 loads spanning 200 um or more    1,348  7,635    2,464          374  load_slew 1052, rebuffer 775, fanout 561
nets under 64 loads spanning less than 200 um    868  5,609    1,101          155    fanout 547, rebuffer 514, load_slew 40
other nets of 64 loads or more                     2    132       26           18                    rebuffer 15, fanout 11
reset nets                                         1      3        3            0                               load_slew 3
=============================================  =====  =====  =======  ===========  ========================================

The nets with the most repair buffers:

============================================  ========  =====  =======  ===========  =========  ============
Driver                                            Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
============================================  ========  =====  =======  ===========  =========  ============
u_crossbar._1859_                                logic     65       13            9        416  B2 28, A1 23
g_tx_port[2].u_tx_port.u_buffer._0300_           logic     67       13            9        657   B2 64, A2 3
u_reset_ctrl.port_reset[3]$_DFF_PP1_          register      7       11            0      1,108      A 3, D 3
u_host_tx._577_                                  logic     44       11            6        606  B2 17, A1 16
g_parser[0].u_parser._0474_                      logic     56       11            7        465  A1 21, B2 16
rst_core_n                                        port      1        9            0      1,081           B 1
u_crossbar._1441_                                logic     45        9            6        510    A1 42, A 3
g_parser[2].u_parser.frame_class$_DFFE_PP0P_  register     27        8            3        458      A 7, B 6
============================================  ========  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 3,424 of the 3,594. A fanout of 8 alone needs 547 of the 3,594. 3,565 sit on nets of fewer than 64 loads, where the limit needs few, and 1,101 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,048 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ============================================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                                         Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ============================================================
clk_core                                                                        1      602          0      5     496        506     13  flops 3448, clock gates 83, root muxes 4, other 2, latches 1
u_rx0_clock_mux.u_cell (sg13g2_mux2_2)                                          1       51          2      0      18         10      9                                      flops 49, clock gates 16
u_rx2_clock_mux.u_cell (sg13g2_mux2_1)                                          1       43          3      0      20         10      8                                      flops 49, clock gates 16
u_cfg_clock_mux.u_cell (sg13g2_mux2_2)                                          1        8         23     10      15         14     15                                           flops 95, latches 1
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1        7         26      0      25         24      4                                                     flops 163
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1       24          3      0      17         17      5                                                     flops 114
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                                          1       22          5      0      16         10      8                           flops 49, clock gates 16, latches 1
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24      135        194      0     232        242      5                                         flops 1680, latches 2
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1       15          2      0       6          4      8                                       flops 23, clock gates 1
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24      218         84      0     220        240      4                                                    flops 1680
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1       13          0      0      10         11      3                                                      flops 73
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         13      0       7          8      4                                                      flops 56
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        3          9      0       8         10      3                                                      flops 64
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        8          3      0       8         10      3                                                      flops 64
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        2          9      0       8         10      3                                                      flops 64
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        2          9      0       8         10      3                                                      flops 64
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1       11          0      0       8         10      3                                                      flops 64
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        2          9      0       8         10      3                                                      flops 64
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1       11          0      0       8         10      3                                                      flops 64
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1       11          0      0       8         10      3                                                      flops 64
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        2          8      0       7          8      3                                                      flops 56
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        2          8      0       7          8      3                                                      flops 56
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1       10          0      0       7          6      3                                                      flops 38
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        2          7      0       6          6      3                                                      flops 38
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        2          7      0       6          5      3                                                      flops 32
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1          8      0       7          8      3                                                      flops 56
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        2          7      0       6          6      3                                                      flops 38
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        2          7      0       6          6      3                                                      flops 38
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        2          7      0       6          5      3                                                      flops 32
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        7          0      0       6          5      2                                                      flops 32
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        7          0      0       6          5      2                                                      flops 32
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          6      0       5          4      2                                                      flops 22
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1        6          0      0       5          5      2                                                      flops 34
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                                      flops 22
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          2      2                                                      flops 13
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          3      0       2          2      3                                            flops 8, latches 1
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                                      flops 13
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                                      flops 13
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                                      flops 13
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                                       flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ============================================================

The largest step is 13_final, which adds 1,911 of the 2,048. The trees hold 1,899 buffers and inverters, where a fanout of 8 alone would need 1,253 for the same sinks. Their 1,359 leaves are close to the 1,433 clusters of 7, so the surplus lies in the levels above the leaves. 643 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
