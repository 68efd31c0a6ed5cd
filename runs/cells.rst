Written by scripts/cell_classes.py from build/flow (run release_1_4, final DEF d5eb72e6 of make signoff on a clean clone of e20ba33).

Standard cells by class
=======================

The layout in build/flow holds 36,458 placed standard cells without fill, against 28,720 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  ==========  =========
Class                                    synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=======================================  =========  ==============  ========  ==========  =========
**logic**                                   19,144          17,818    17,816     166,814       19.5
gates from synthesis                        14,307          14,267    14,255     145,609       17.0
buffers and inverters from synthesis         4,837           3,499     3,498      20,554        2.4
gates rebuilt by timing repair (remap*)          0              52        63         651        0.1
**flops**                                    9,437           9,442     9,442     599,434       70.0
plain flops                                  9,437               0         0           0        0.0
scan flops                                       0           9,437     9,437     599,289       69.9
latches                                          0               5         5         145        0.0
**clock tree**                                 137             137     2,058      24,745        2.9
tree buffers (clkbuf*)                           0               0       724       8,927        1.0
tree inverters (clkbuf*)                         0               0     1,107      10,135        1.2
trunk buffers                                    0               0        10         454        0.1
balance buffers                                  0               0         6          54        0.0
root muxes                                       5               5         5         100        0.0
clock gates                                    132             132       132       4,072        0.5
SRAM clock branch                                0               0        19         428        0.0
SRAM launch leaves                               0               0        42         381        0.0
test-leg chain and delay cells                   0               0        13         194        0.0
**scan enable and reset trees**                  0           2,200     2,200      23,362        2.7
scan enable                                      0           1,366     1,366      10,121        1.2
scan mode                                        0              18        18         165        0.0
resets                                           0             816       816      13,076        1.5
**fanout and repair buffers**                    0           2,972     3,048      25,004        2.9
rebuffer*                                        0             958       958       5,982        0.7
fanout*                                          0             962     1,138       8,404        1.0
load_slew*                                       0           1,014       914      10,273        1.2
max_cap*                                         0              38        38         345        0.0
**hold buffers**                                 0              18       805       9,453        1.1
hold*                                            0              15       692       7,704        0.9
delay cells                                      0               3       113       1,749        0.2
**port buffers**                                 0             272       272       2,003        0.2
input*                                           0             139       139       1,009        0.1
output*                                          0             117       117         849        0.1
scan port buffers                                0              16        16         145        0.0
**tie cells**                                    2             817       817       5,929        0.7
from synthesis                                   2               1         1           7        0.0
at SRAM pins, grouped by the flow                0             270       270       1,960        0.2
at register pins, grouped by the flow            0             541       541       3,926        0.5
scan lockup ties                                 0               5         5          36        0.0
**standard cells**                          28,720          33,676    36,458     856,745      100.0
macros (apart)                                  10              10        10     931,805
fill (apart)                                     0               0   133,215   1,640,782
decap (apart)                                    0               0         0           0
tap (apart)                                      0               0         0           0
spare cells (apart)                              0             368       368       6,009
=======================================  =========  ==============  ========  ==========  =========

No cell was left unclassified.

Tie cells
---------

The layout holds 817 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,041        533                    506
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640         90                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D              low       -     35          7                      5
flop D             high       -     19         12                      3
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      5          5                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 815 of the 817. 270 tie cells hold 2,060 SRAM pins, 7.63 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The other constants come from 1 tie cells (_10645_) through 8 buffers and inverters, which the repair buffer section counts. At a fanout of 8, 515 tie cells would hold these pins with no buffer between. The class is larger than its cause needs: 785 tie cells in groups of up to 8 neighbouring pins would replace the 817 tie cells and the 8 buffers.

Hold buffers
------------

The layout holds 805 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

===========================================================================  ======  =======  =========  =======  ==============================================
Endpoints                                                                    Chains  Buffers  Per chain  Longest                                           Cells
===========================================================================  ======  =======  =========  =======  ==============================================
SRAM A_DIN                                                                      329      461        1.4        3  buf_1 190, dlygate4sd3_1 149, dlygate4sd2_1 81
SRAM A_DIN and register inputs within one clock                                  92      119        1.3        3    dlygate4sd3_1 63, buf_1 34, dlygate4sd2_1 12
scan shift across clock trees                                                    61       64        1.0        3              buf_1 59, dlygate4sd1_1 2, buf_2 2
register inputs across clocks                                                    59       59        1.0        1     dlygate4sd3_1 23, buf_1 17, dlygate4sd2_1 7
SRAM A_ADDR                                                                      28       46        1.6        5      buf_1 22, dlygate4sd1_1 9, dlygate4sd3_1 9
output ports                                                                     17       17        1.0        1              dlygate4sd1_1 10, buf_1 6, buf_2 1
register inputs from ports                                                       14       14        1.0        1                       buf_1 11, dlygate4sd1_1 3
scan shift within one tree                                                       11       13        1.2        3                       buf_1 12, dlygate4sd1_1 1
register inputs within one clock and scan shift within one tree                   6        6        1.0        1                                         buf_1 6
register inputs within one clock                                                  4        4        1.0        1                                         buf_1 4
SRAM A_REN                                                                        1        1        1.0        1                                         buf_1 1
SRAM A_DIN and register inputs within one clock, scan shift within one tree       1        1        1.0        1                                 dlygate4sd3_1 1
===========================================================================  ======  =======  =========  =======  ==============================================

The largest step is 13_final, which adds 787 of the 805. The chains are built of sg13g2_buf_1 (362), sg13g2_dlygate4sd3_1 (245), sg13g2_dlygate4sd2_1 (106), sg13g2_dlygate4sd1_1 (73), sg13g2_buf_4 (10), sg13g2_buf_2 (9). 628 of the 805 serve SRAM inputs.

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

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 689 cells in place of 805. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 17% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[2].u_egress.g_line.read_index[7]$_DFFE_PP0P_`` to ``g_egress[2].u_egress.u_buffer1.u_macro/A_ADDR[7]``
* SRAM A_DIN: ``g_egress[2].u_egress.word[49]$_DFF_PP0_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[49]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[0].u_egress.word[25]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer1.u_macro/A_DIN[25]``
* SRAM A_DIN and register inputs within one clock, scan shift within one tree: ``g_egress[0].u_egress.word[60]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[60]``
* SRAM A_REN: ``u_lookup.way_read[1]$_DFF_PP0_`` to ``u_lookup.u_way1.u_macro/A_REN``
* output ports: ``g_tx_port[0].u_tx_port.error_q$_DFF_PP0_`` to ``PIN/tx0_error``
* register inputs across clocks: ``g_tx_port[2].u_tx_port.u_buffer.read_gray[0]$_DFF_PP0_`` to ``g_tx_port[2].u_tx_port.u_buffer.u_read_pointer_sync.stage1[0]$_DFF_PP0_/D``
* register inputs from ports: ``host_in_tdata[26]`` to ``u_host_rx.data_q[26]$_DFF_P_/D``
* register inputs within one clock: ``u_regs.g_port_counters[0].g_counter[4].ring[21]$_DFF_PP0_`` to ``u_regs.g_port_counters[0].g_counter[4].ring[20]$_DFF_PP0_/D``
* register inputs within one clock and scan shift within one tree: ``u_regs.g_port_counters[0].g_counter[1].ring[15]$_DFF_PP0_`` to ``u_regs.g_port_counters[0].g_counter[1].ring[13]$_DFF_PP0_/SCD``
* scan shift across clock trees: ``g_gate[3].u_gate_sched.list[127]$_DFF_PP0_`` to ``g_gate[3].u_gate_sched.list[149]$_DFF_PP0_/SCD``
* scan shift within one tree: ``u_regs.g_port_counters[1].g_counter[7].ring[22]$_DFF_PP0_`` to ``u_regs.g_port_counters[1].g_counter[6].ring[1]$_DFF_PP0_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,048 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  =======================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                    Names
=============================================  =====  =====  =======  ===========  =======================================
nets under 64 loads spanning 200 um or more    1,224  6,343    2,067          270  load_slew 886, rebuffer 638, fanout 506
nets under 64 loads spanning less than 200 um    769  4,980      936          110   fanout 617, rebuffer 291, load_slew 27
other nets of 64 loads or more                     4    263       44           34                   rebuffer 29, fanout 15
reset nets                                         1      6        1            0                              load_slew 1
=============================================  =====  =====  =======  ===========  =======================================

The nets with the most repair buffers:

==================================================  ========  =====  =======  ===========  =========  ============
Driver                                                  Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
==================================================  ========  =====  =======  ===========  =========  ============
u_crossbar._2003_                                      logic     67       13            9        417   B2 48, A2 9
u_crossbar._2537_                                      logic     68       13            9        424   A1 43, B1 9
_08464_                                                logic     58       12            8        465  A1 39, B2 19
g_egress[1].u_egress.g_line.stage2_valid$_DFF_PP0_  register     49       12            6        804    A1 43, A 3
u_reset_ctrl.port_reset[3]$_DFF_PP1_                register      8       11            0      1,463      D 3, A 3
u_lookup.u_way0.u_macro                             register      8       10            0      1,475           D 8
_08095_                                                logic     42        9            5        571   B2 35, A2 3
_08368_                                                logic     64        9            8        395  A1 50, B2 10
==================================================  ========  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 2,972 of the 3,048. A fanout of 8 alone needs 414 of the 3,048. 3,003 sit on nets of fewer than 64 loads, where the limit needs few, and 936 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,058 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                            Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
clk_core                                                                        1      589          0      5     476        498     12  flops 3367, clock gates 83, other 33, latches 1
u_cfg_clock_mux.u_cell (sg13g2_mux2_2)                                          1        5         26     11      20         14     15                              flops 95, latches 1
u_rx2_clock_mux.u_cell (sg13g2_mux2_2)                                          1       22          5      0      14         10      7                         flops 49, clock gates 16
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1        1         26      0      19         17      3                                        flops 114
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1        1         24      0      21         24      3                                        flops 163
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                                          1       17          5      0      13         10      7              flops 49, clock gates 16, latches 1
u_rx0_clock_mux.u_cell (sg13g2_mux2_2)                                          1       15          6      0      14         10      7                         flops 49, clock gates 16
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1        1         19      0      16         11      3                                         flops 73
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24       23        309      0     221        240      4                                       flops 1680
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24       31        274      0     225        242      4                            flops 1680, latches 2
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        0         15      0       8         10      4                                         flops 64
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        0         15      0       8         10      4                                         flops 64
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        0         14      0       8          7      4                                flops 40, other 3
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         13      0       7          8      4                                         flops 56
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         11      0       8         10      3                                         flops 64
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         11      0       8         10      3                                         flops 64
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1        9          2      0       5          5      6                          flops 29, clock gates 1
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1         10      0       7          8      3                                         flops 56
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1         10      0       7          8      3                                         flops 56
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        2          9      0       8          2      3                                          other 8
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         11      0       7          8      4                                         flops 56
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        1          7      0       5          6      3                                         flops 38
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        1          7      0       5          6      3                                         flops 38
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1        0          7      0       6          5      2                                         flops 34
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          6      0       5          5      2                                         flops 32
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          6      0       5          4      2                                         flops 22
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          6      0       5          5      2                                         flops 32
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                         flops 32
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                         flops 32
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          4      0       3          2      2                                          flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================

The largest step is 13_final, which adds 1,921 of the 2,058. The trees hold 1,847 buffers and inverters, where a fanout of 8 alone would need 1,236 for the same sinks. Their 1,333 leaves are close to the 1,415 clusters of 7, so the surplus lies in the levels above the leaves. 1,107 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
