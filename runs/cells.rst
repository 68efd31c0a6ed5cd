Written by scripts/cell_classes.py from build/flow (run release_1_3).

Standard cells by class
=======================

The layout in build/flow holds 36,750 placed standard cells without fill, against 28,569 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  ==========  =========
Class                                    synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=======================================  =========  ==============  ========  ==========  =========
**logic**                                   19,006          17,820    17,820     167,603       19.5
gates from synthesis                        14,245          14,184    14,184     145,569       16.9
buffers and inverters from synthesis         4,761           3,560     3,560      21,283        2.5
gates rebuilt by timing repair (remap*)          0              76        76         751        0.1
**flops**                                    9,424           9,429     9,429     598,612       69.6
plain flops                                  9,424               0         0           0        0.0
scan flops                                       0           9,424     9,424     598,467       69.6
latches                                          0               5         5         145        0.0
**clock tree**                                 137             137     2,286      27,240        3.2
tree buffers (clkbuf*)                           0               0     1,426      15,666        1.8
tree inverters (clkbuf*)                         0               0       563       5,255        0.6
trunk buffers                                    0               0        10         454        0.1
balance buffers                                  0               0         4          36        0.0
root muxes                                       5               5         5          96        0.0
clock gates                                    132             132       132       4,072        0.5
SRAM clock branch                                0               0        20         443        0.1
SRAM launch leaves                               0               0       113       1,025        0.1
test-leg chain and delay cells                   0               0        13         194        0.0
**scan enable and reset trees**                  0           2,178     2,178      22,918        2.7
scan enable                                      0           1,364     1,364      10,092        1.2
scan mode                                        0              15        15         132        0.0
resets                                           0             799       799      12,694        1.5
**fanout and repair buffers**                    0           3,068     3,245      27,194        3.2
rebuffer*                                        0             982       995       6,635        0.8
fanout*                                          0           1,014     1,220       9,125        1.1
load_slew*                                       0           1,014       972      10,854        1.3
max_cap*                                         0              58        58         581        0.1
**hold buffers**                                 0              21       689       8,121        0.9
hold*                                            0              21       634       7,265        0.8
delay cells                                      0               0        55         856        0.1
**port buffers**                                 0             272       273       2,012        0.2
input*                                           0             139       139       1,009        0.1
output*                                          0             117       117         849        0.1
scan port buffers                                0              16        16         145        0.0
ECO port buffers                                 0               0         1           9        0.0
**tie cells**                                    2             830       830       6,024        0.7
from synthesis                                   2               1         1           7        0.0
at SRAM pins, grouped by the flow                0             270       270       1,960        0.2
at register pins, grouped by the flow            0             554       554       4,021        0.5
scan lockup ties                                 0               5         5          36        0.0
**standard cells**                          28,569          33,755    36,750     859,724      100.0
macros (apart)                                  10              10        10     931,805
fill (apart)                                     0               0   133,319   1,637,803
decap (apart)                                    0               0         0           0
tap (apart)                                      0               0         0           0
spare cells (apart)                              0             368       368       6,009
=======================================  =========  ==============  ========  ==========  =========

No cell was left unclassified.

Tie cells
---------

The layout holds 830 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,098        545                    513
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640         90                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D              low       -     35          7                      5
flop D             high       -     16         13                      2
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      5          5                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 828 of the 830. 270 tie cells hold 2,060 SRAM pins, 7.63 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The other constants come from 1 tie cells (_10531_) through 8 buffers and inverters, which the repair buffer section counts. At a fanout of 8, 521 tie cells would hold these pins with no buffer between. The class is larger than its cause needs: 791 tie cells in groups of up to 8 neighbouring pins would replace the 830 tie cells and the 8 buffers.

Hold buffers
------------

The layout holds 689 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

===========================================================================  ======  =======  =========  =======  ==============================================
Endpoints                                                                    Chains  Buffers  Per chain  Longest                                           Cells
===========================================================================  ======  =======  =========  =======  ==============================================
SRAM A_DIN                                                                      272      364        1.3        5  buf_1 164, dlygate4sd3_1 128, dlygate4sd2_1 51
register inputs from ports                                                       67      104        1.6        4     buf_1 57, dlygate4sd3_1 41, dlygate4sd2_1 5
SRAM A_DIN and register inputs within one clock                                  75       91        1.2        3    dlygate4sd3_1 58, buf_1 17, dlygate4sd2_1 11
register inputs across clocks                                                    40       44        1.1        2     buf_1 20, dlygate4sd1_1 15, dlygate4sd2_1 5
SRAM A_ADDR                                                                      23       39        1.7        5      buf_1 31, dlygate4sd2_1 6, dlygate4sd3_1 1
output ports                                                                     17       17        1.0        1              dlygate4sd1_1 14, buf_1 1, buf_2 1
scan shift from scan_in                                                           5        9        1.8        3                        buf_1 8, dlygate4sd2_1 1
register inputs within one clock                                                  5        5        1.0        1                                         buf_1 5
SRAM A_MEN                                                                        2        3        1.5        2                        dlygate4sd3_1 2, buf_1 1
SRAM A_REN                                                                        2        3        1.5        2                        dlygate4sd3_1 2, buf_1 1
scan shift across clock trees                                                     3        3        1.0        1                                         buf_1 3
scan shift within one tree                                                        2        2        1.0        1                                         buf_1 2
register inputs within one clock and scan shift within one tree                   2        2        1.0        1                                         buf_1 2
SRAM A_WEN                                                                        2        2        1.0        1                                 dlygate4sd3_1 2
SRAM A_DIN and register inputs within one clock, scan shift within one tree       1        1        1.0        1                                         buf_1 1
===========================================================================  ======  =======  =========  =======  ==============================================

The largest step is 13_final, which adds 668 of the 689. The chains are built of sg13g2_buf_1 (313), sg13g2_dlygate4sd3_1 (234), sg13g2_dlygate4sd2_1 (80), sg13g2_dlygate4sd1_1 (55), sg13g2_buf_2 (6), sg13g2_buf_4 (1). 503 of the 689 serve SRAM inputs.

Cell delays at the fast corner (rise, smallest input slew, 0.005 pF load):

====================  ==========
Cell                  Delay (ps)
====================  ==========
sg13g2_buf_1                  43
sg13g2_buf_2                  45
sg13g2_buf_4                  53
sg13g2_dlygate4sd1_1          86
sg13g2_dlygate4sd2_1         124
sg13g2_dlygate4sd3_1         249
====================  ==========

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 550 cells in place of 689. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 25% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[0].u_egress.g_line.read_index[2]$_DFFE_PP0P_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_ADDR[2]``
* SRAM A_DIN: ``u_lookup.way_write_data[60]$_DFF_PP0_`` to ``u_lookup.u_way0.u_macro/A_DIN[60]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[0].u_egress.word[56]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[56]``
* SRAM A_DIN and register inputs within one clock, scan shift within one tree: ``g_egress[2].u_egress.word[49]$_DFF_PP0_`` to ``g_egress[2].u_egress.read_data[48]$_DFF_PP0_/SCD``
* SRAM A_MEN: ``u_lookup.way_enable[1]$_DFF_PP0_`` to ``u_lookup.u_way1.u_macro/A_MEN``
* SRAM A_REN: ``u_lookup.way_read[0]$_DFF_PP0_`` to ``u_lookup.u_way0.u_macro/A_REN``
* SRAM A_WEN: ``u_lookup.way_write[0]$_DFF_PP0_`` to ``u_lookup.u_way0.u_macro/A_WEN``
* output ports: ``g_tx_port[1].u_tx_port.tx_data[7]$_DFF_P_`` to ``PIN/tx1_data[7]``
* register inputs across clocks: ``g_tx_port[2].u_tx_port.u_buffer.read_gray[1]$_DFF_PP0_`` to ``g_tx_port[2].u_tx_port.u_buffer.u_read_pointer_sync.stage1[1]$_DFF_PP0_/D``
* register inputs from ports: ``rx2_data[1]`` to ``u_rx_port2.data_q[1]$_DFF_P_/D``
* register inputs within one clock: ``u_crossbar.out_word[244]$_DFF_PP0_`` to ``g_egress[3].u_egress.word[34]$_DFF_PP0_/D``
* register inputs within one clock and scan shift within one tree: ``u_regs.g_port_counters[3].g_counter[6].ring[23]$_DFF_PP0_`` to ``u_regs.g_port_counters[3].g_counter[6].ring[22]$_DFF_PP0_/D``
* scan shift across clock trees: ``u_regs.counter_low[150]$_DFF_PP0_`` to ``g_egress[2].u_egress.g_line.write_index[17]$_DFFE_PP0P_/SCD``
* scan shift from scan_in: ``scan_in[0]`` to ``u_host_rx.keep_q[1]$_DFF_P_/SCD``
* scan shift within one tree: ``g_egress[3].u_egress.g_host.read_pointer[11]$_DFFE_PP0P_`` to ``g_egress[3].u_egress.g_host.header_value[21]$_DFFE_PP0P_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,245 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  =======================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                    Names
=============================================  =====  =====  =======  ===========  =======================================
nets under 64 loads spanning 200 um or more    1,204  6,531    2,187          275  load_slew 922, rebuffer 646, fanout 561
nets under 64 loads spanning less than 200 um    838  5,105    1,030          107   fanout 657, rebuffer 326, load_slew 47
other nets of 64 loads or more                     2    141       25           19                    rebuffer 23, fanout 2
reset nets                                         1      2        3            0                              load_slew 3
=============================================  =====  =====  =======  ===========  =======================================

The nets with the most repair buffers:

======================================  ========  =====  =======  ===========  =========  ============
Driver                                      Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
======================================  ========  =====  =======  ===========  =========  ============
u_reset_ctrl.port_reset[3]$_DFF_PP1_    register      7       16            0      1,535      D 3, A 3
g_egress[2].u_egress.u_buffer0.u_macro  register     15       15            1        766          D 15
_08291_                                    logic     58       14            8        639  B2 37, A2 10
_07844_                                    logic     61       13            8        810   A1 53, B1 3
u_crossbar._1409_                          logic     76       13           10        466  A1 40, B2 23
_07990_                                    logic     58       12            8        631    A1 56, A 2
u_crossbar._2029_                          logic     65       12            9        501  B2 39, A2 14
u_lookup.u_way0.u_macro                 register      7       11            0      1,408           D 7
======================================  ========  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 3,068 of the 3,245. A fanout of 8 alone needs 401 of the 3,245. 3,217 sit on nets of fewer than 64 loads, where the limit needs few, and 1,030 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,286 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                            Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
clk_core                                                                        1      715         26      5     521        473     12  flops 3125, other 96, clock gates 83, latches 1
u_cfg_clock_mux.u_cell (sg13g2_mux2_2)                                          1       11         20      9      13         14     14                              flops 95, latches 1
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1       10         22      0      21         17      5                                        flops 114
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1        5         23      0      21         24      4                                        flops 163
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                                          1       26          2      0      17         10      7                         flops 49, clock gates 16
u_rx0_clock_mux.u_cell (sg13g2_mux2_1)                                          1       25          2      0      19         10      8                         flops 49, clock gates 16
u_rx2_clock_mux.u_cell (sg13g2_mux2_1)                                          1       20          4      0      15         10      6                         flops 49, clock gates 16
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24      233         84      0     235        243      4                            flops 1680, latches 3
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1        1         15      0      13         11      3                                         flops 73
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1       15          0      0       5          4      6                                         flops 23
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        5          9      0       8         10      4                                         flops 64
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24      133        161      0     219        240      3                                       flops 1680
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        2         11      0      10          2      3                                         other 10
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        9          4      0       9          2      3                                          other 9
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        9          3      0       9          8      3                                         flops 56
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        2          9      0       8         10      3                                         flops 64
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        2          9      0       8          6      3                                         flops 38
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        2          9      0       8         10      3                                         flops 64
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        2          9      0       8         10      3                                         flops 64
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1       11          0      0       8          6      3                                         flops 38
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        8          3      0       8          8      3                                         flops 56
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        8          3      0       8         10      3                                         flops 64
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        2          9      0       8         10      3                                         flops 64
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1       10          0      0       7          5      3                                         flops 34
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        2          8      0       7          5      3                                         flops 32
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        2          7      0       6          6      3                                         flops 38
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        8          0      0       7          8      2                                         flops 56
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        8          0      0       5          6      3                                         flops 38
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        8          0      0       7          8      2                                         flops 56
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        8          0      0       5          5      3                                         flops 32
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        7          0      0       6          5      2                                         flops 32
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        3          3      0       3          4      3                                         flops 22
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        1          5      0       4          4      3                                         flops 22
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        2          4      0       3          4      3                                         flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        1          5      0       4          5      3                                         flops 32
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        2          4      0       3          4      3                                         flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        1          4      0       3          4      3                                         flops 22
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        1          4      0       3          4      3                                         flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          2      2                                         flops 13
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        1          4      0       3          4      3                                         flops 22
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          4      0       3          2      2                                         flops 13
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================

The largest step is 13_final, which adds 2,149 of the 2,286. The trees hold 2,003 buffers and inverters, where a fanout of 8 alone would need 1,205 for the same sinks. Their 1,406 leaves are close to the 1,385 clusters of 7, so the surplus lies in the levels above the leaves. 563 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
