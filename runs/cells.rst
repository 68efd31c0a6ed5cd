Written by scripts/cell_classes.py from build/flow (run release_1_3).

Standard cells by class
=======================

The layout in build/flow holds 36,944 placed standard cells without fill, against 28,569 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  ==========  =========
Class                                    synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=======================================  =========  ==============  ========  ==========  =========
**logic**                                   19,006          17,820    17,820     167,540       19.3
gates from synthesis                        14,245          14,184    14,184     145,655       16.8
buffers and inverters from synthesis         4,761           3,560     3,560      21,132        2.4
gates rebuilt by timing repair (remap*)          0              76        76         753        0.1
**flops**                                    9,424           9,429     9,429     598,612       69.0
plain flops                                  9,424               0         0           0        0.0
scan flops                                       0           9,424     9,424     598,467       69.0
latches                                          0               5         5         145        0.0
**clock tree**                                 137             137     2,148      33,262        3.8
tree buffers (clkbuf*)                           0               0     1,903      27,396        3.2
trunk buffers                                    0               0        10         454        0.1
balance buffers                                  0               0         8          73        0.0
root muxes                                       5               5         5          93        0.0
clock gates                                    132             132       132       4,072        0.5
SRAM clock branch                                0               0        22         472        0.1
SRAM launch leaves                               0               0        51         463        0.1
test-leg chain and delay cells                   0               0        17         241        0.0
**scan enable and reset trees**                  0           2,178     2,178      22,918        2.6
scan enable                                      0           1,364     1,364      10,092        1.2
scan mode                                        0              15        15         132        0.0
resets                                           0             799       799      12,694        1.5
**fanout and repair buffers**                    0           3,068     3,213      26,568        3.1
rebuffer*                                        0             982       994       6,646        0.8
fanout*                                          0           1,014     1,218       9,110        1.0
load_slew*                                       0           1,014       942      10,299        1.2
max_cap*                                         0              58        59         513        0.1
**hold buffers**                                 0              21     1,051      10,937        1.3
hold*                                            0              21       966       9,615        1.1
delay cells                                      0               0        85       1,323        0.2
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
**antenna diodes**                               0               0         2          11        0.0
diodes                                           0               0         2          11        0.0
**standard cells**                          28,569          33,755    36,944     867,884      100.0
macros (apart)                                  10              10        10     931,805
fill (apart)                                     0               0   132,562   1,629,643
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

The layout holds 1,051 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

===========================================================================  ======  =======  =========  =======  ==============================================
Endpoints                                                                    Chains  Buffers  Per chain  Longest                                           Cells
===========================================================================  ======  =======  =========  =======  ==============================================
SRAM A_DIN                                                                      375      635        1.7        5  buf_1 408, dlygate4sd3_1 165, dlygate4sd2_1 40
SRAM A_DIN and register inputs within one clock                                  76      108        1.4        3     dlygate4sd3_1 53, buf_1 52, dlygate4sd2_1 3
register inputs across clocks                                                    50       58        1.2        3    buf_1 24, dlygate4sd3_1 16, dlygate4sd2_1 14
register inputs from ports                                                       56       57        1.0        2              buf_1 34, dlygate4sd1_1 8, buf_4 6
scan shift across clock trees                                                    43       53        1.2        2                                        buf_1 53
SRAM A_ADDR                                                                      35       51        1.5        3      buf_1 36, dlygate4sd2_1 6, dlygate4sd3_1 5
output ports                                                                     38       40        1.1        3      dlygate4sd3_1 30, buf_1 6, dlygate4sd1_1 2
register inputs within one clock                                                 16       18        1.1        2                                        buf_1 18
scan shift within one tree                                                       15       15        1.0        1                                        buf_1 15
SRAM A_MEN                                                                        2        4        2.0        2                        buf_1 3, dlygate4sd3_1 1
scan shift from scan_in                                                           1        3        3.0        3                                         buf_1 3
register inputs within one clock and scan shift within one tree                   2        2        1.0        1                                         buf_1 2
SRAM A_REN                                                                        1        2        2.0        2                        dlygate4sd3_1 1, buf_1 1
register inputs across clocks and register inputs within one clock                2        2        1.0        1                                         buf_1 2
SRAM A_DIN and scan shift within one tree                                         1        1        1.0        1                                         buf_1 1
SRAM A_DIN and register inputs within one clock, scan shift within one tree       1        1        1.0        1                                 dlygate4sd3_1 1
SRAM A_WEN                                                                        1        1        1.0        1                                 dlygate4sd3_1 1
===========================================================================  ======  =======  =========  =======  ==============================================

The largest step is 13_final, which adds 1,030 of the 1,051. The chains are built of sg13g2_buf_1 (658), sg13g2_dlygate4sd3_1 (276), sg13g2_dlygate4sd2_1 (65), sg13g2_dlygate4sd1_1 (36), sg13g2_buf_4 (8), sg13g2_buf_2 (8). 803 of the 1,051 serve SRAM inputs.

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

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 788 cells in place of 1,051. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 33% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[0].u_egress.g_line.read_index[2]$_DFFE_PP0P_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_ADDR[2]``
* SRAM A_DIN: ``u_lookup.way_write_data[93]$_DFF_PP0_`` to ``u_lookup.u_way1.u_macro/A_DIN[29]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[0].u_egress.word[16]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[16]``
* SRAM A_DIN and register inputs within one clock, scan shift within one tree: ``g_egress[2].u_egress.word[49]$_DFF_PP0_`` to ``g_egress[2].u_egress.read_data[48]$_DFF_PP0_/SCD``
* SRAM A_DIN and scan shift within one tree: ``g_egress[0].u_egress.word[52]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[52]``
* SRAM A_MEN: ``u_lookup.way_enable[0]$_DFF_PP0_`` to ``u_lookup.u_way0.u_macro/A_MEN``
* SRAM A_REN: ``u_lookup.way_read[1]$_DFF_PP0_`` to ``u_lookup.u_way1.u_macro/A_REN``
* SRAM A_WEN: ``u_lookup.way_write[1]$_DFF_PP0_`` to ``u_lookup.u_way1.u_macro/A_WEN``
* output ports: ``g_tx_port[2].u_tx_port.tx_data[1]$_DFF_P_`` to ``PIN/tx2_data[1]``
* register inputs across clocks: ``g_gate[0].u_gate_sched.list[109]$_DFF_PP0_`` to ``u_regs.gate_wdata[21]$_DFF_PP0_/D``
* register inputs across clocks and register inputs within one clock: ``u_cfg.request_wdata[11]$_DFFE_PP_`` to ``u_cfg.request_wdata[11]$_DFFE_PP_/D``
* register inputs from ports: ``host_in_tdata[24]`` to ``u_host_rx.data_q[24]$_DFF_P_/D``
* register inputs within one clock: ``u_crossbar.out_word[106]$_DFF_PP0_`` to ``g_egress[1].u_egress.word[36]$_DFF_PP0_/D``
* register inputs within one clock and scan shift within one tree: ``u_crossbar.out_word[23]$_DFF_PP0_`` to ``g_egress[0].u_egress.word[23]$_DFF_PP0_/D``
* scan shift across clock trees: ``u_rx_port0.ready_last$_DFF_P_`` to ``u_rx_port0.u_buffer.g_word[2].word[15]$_DFF_P_/SCD``
* scan shift from scan_in: ``scan_in[2]`` to ``g_tx_port[0].u_tx_port.u_buffer.g_word[0].word[34]$_DFF_P_/SCD``
* scan shift within one tree: ``g_egress[1].u_egress.read_data[52]$_DFF_PP0_`` to ``g_egress[1].u_egress.read_data[48]$_DFF_PP0_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,213 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  =======================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                    Names
=============================================  =====  =====  =======  ===========  =======================================
nets under 64 loads spanning 200 um or more    1,203  6,524    2,162          273  load_slew 898, rebuffer 646, fanout 559
nets under 64 loads spanning less than 200 um    822  5,079    1,023          109   fanout 657, rebuffer 325, load_slew 41
other nets of 64 loads or more                     2    141       25           19                    rebuffer 23, fanout 2
reset nets                                         1      2        3            0                              load_slew 3
=============================================  =====  =====  =======  ===========  =======================================

The nets with the most repair buffers:

======================================  ========  =====  =======  ===========  =========  ============
Driver                                      Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
======================================  ========  =====  =======  ===========  =========  ============
u_reset_ctrl.port_reset[3]$_DFF_PP1_    register      7       16            0      1,535      D 3, A 3
g_egress[2].u_egress.u_buffer0.u_macro  register     15       15            1        766          D 15
_08291_                                    logic     58       14            8        640  B2 37, A2 10
_07844_                                    logic     61       13            8        810   A1 53, B1 3
u_crossbar._1409_                          logic     76       13           10        466  A1 40, B2 23
u_crossbar._2029_                          logic     65       12            9        501  B2 39, A2 14
_07990_                                    logic     58       12            8        631    A1 56, A 2
u_lookup.u_way0.u_macro                 register      7       11            0      1,408           D 7
======================================  ========  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 3,068 of the 3,213. A fanout of 8 alone needs 401 of the 3,213. 3,185 sit on nets of fewer than 64 loads, where the limit needs few, and 1,023 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,148 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                            Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
clk_core                                                                        1      639          0      5     498        491     15  flops 3311, clock gates 83, other 40, latches 1
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24      373          0      0     277        243      4                            flops 1680, latches 3
u_cfg_clock_mux.u_cell (sg13g2_mux2_1)                                          1       22          0     13      17         14     16                              flops 95, latches 1
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1       33          0      0      21         17      4                                        flops 114
u_rx0_clock_mux.u_cell (sg13g2_mux2_1)                                          1       31          0      0      21         10      6                         flops 49, clock gates 16
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1       30          0      0      25         24      3                                        flops 163
u_rx1_clock_mux.u_cell (sg13g2_mux2_1)                                          1       19          0      0      14         10      5                         flops 49, clock gates 16
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24      315          0      0     217        240      3                                       flops 1680
u_rx2_clock_mux.u_cell (sg13g2_mux2_1)                                          1       16          0      0      13         10      5                         flops 49, clock gates 16
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1       14          0      0       8          8      3                                         flops 56
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1       14          0      0       8         10      3                                         flops 64
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1       14          0      0       8         10      3                                         flops 64
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1       13          0      0      10         11      3                                         flops 73
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1       12          0      0       8         10      3                                         flops 64
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1       11          0      0       8         10      3                                         flops 64
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1       11          0      0       8         10      3                                         flops 64
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1       11          0      0       8         10      3                                         flops 64
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1       11          0      0       8          6      3                                flops 32, other 4
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        9          0      0       8          2      2                                          other 8
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        8          0      0       7          8      2                                         flops 56
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        8          0      0       7          8      2                                         flops 56
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        8          0      0       7          8      2                                         flops 56
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        7          0      0       6          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        7          0      0       6          4      2                                         flops 22
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1        7          0      0       4          4      4                                         flops 23
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        7          0      0       6          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        7          0      0       6          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        7          0      0       6          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        6          0      0       5          6      2                                         flops 38
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        6          0      0       5          5      2                                         flops 32
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        6          0      0       5          5      2                                         flops 32
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        6          0      0       5          6      2                                         flops 38
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        6          0      0       5          6      2                                         flops 38
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1        6          0      0       5          5      2                                         flops 34
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        6          0      0       5          5      2                                         flops 32
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        6          0      0       5          5      2                                         flops 32
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        6          0      0       5          6      2                                         flops 38
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        6          0      0       5          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        5          0      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        4          0      0       3          4      2                                         flops 22
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        2          0      0       2          2      1                                         flops 13
rx_clk0                                                                         1        2          0      0       1          1      2                                     root muxes 1
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        2          0      0       2          2      1                                         flops 13
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        2          0      0       2          2      1                                         flops 13
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        2          0      0       2          2      1                                         flops 13
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
rx_clk1                                                                         1        1          0      0       1          1      1                                     root muxes 1
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        1          0      0       1          2      1                                          flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================

The largest step is 13_final, which adds 2,011 of the 2,148. The trees hold 1,921 buffers and inverters, where a fanout of 8 alone would need 1,229 for the same sinks. Their 1,442 leaves are close to the 1,409 clusters of 7, so the surplus lies in the levels above the leaves. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
