Written by scripts/cell_classes.py from build/flow (run signoff-6a25c67).

Standard cells by class
=======================

The layout in build/flow holds 37,228 placed standard cells without fill, against 29,116 in the synthesized netlist, and the final layout of 1.5 37,004. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  =======  ==========  =========
Class                                    synthesis  8_detail_place  13_final      1.5  Area (um2)  Share (%)
=======================================  =========  ==============  ========  =======  ==========  =========
**logic**                                   19,511          17,992    17,818   17,928     168,375       19.5
gates from synthesis                        14,261          14,170    14,137   13,942     146,037       16.9
buffers and inverters from synthesis         5,250           3,699     3,508    3,628      20,677        2.4
gates rebuilt by timing repair (remap*)          0             123       173      358       1,660        0.2
**flops**                                    9,457           9,462     9,462    9,454     600,713       69.6
plain flops                                  9,457               0         0        0           0        0.0
scan flops                                       0           9,457     9,457    9,449     600,568       69.5
latches                                          0               5         5        5         145        0.0
**clock tree**                                 146             146     2,125    2,217      25,051        2.9
tree buffers (clkbuf*)                           0               0       754      792       8,559        1.0
tree inverters (clkbuf*)                         0               0     1,131    1,154      10,440        1.2
trunk buffers                                    0               0        10       10         454        0.1
balance buffers                                  0               0         3        6          27        0.0
test-leg delay cells (ECO)                       0               0         3        0          44        0.0
root muxes                                       5               5         5        5         100        0.0
clock gates                                    141             141       141      141       4,349        0.5
SRAM clock branch                                0               0        22       22         490        0.1
SRAM launch leaves                               0               0        43       72         390        0.0
test-leg chain and delay cells                   0               0        13       15         200        0.0
**scan enable and reset trees**                  0           2,217     2,217    2,208      23,515        2.7
scan enable                                      0           1,370     1,370    1,369      10,137        1.2
scan mode                                        0              15        15       15         145        0.0
resets                                           0             832       832      824      13,232        1.5
**fanout and repair buffers**                    0           3,340     3,675    3,306      29,444        3.4
rebuffer*                                        0           1,202     1,483    1,150      10,177        1.2
fanout*                                          0           1,025     1,143    1,145       8,584        1.0
load_slew*                                       0           1,064     1,001      969      10,315        1.2
max_cap*                                         0              49        48       42         368        0.0
**hold buffers**                                 0              21       855      809       8,684        1.0
hold*                                            0              18       790      756       7,704        0.9
delay cells                                      0               3        65       53         980        0.1
**port buffers**                                 0             272       272      272       2,003        0.2
input*                                           0             139       139      139       1,009        0.1
output*                                          0             117       117      117         849        0.1
scan port buffers                                0              16        16       16         145        0.0
**tie cells**                                    2             804       804      810       5,835        0.7
from synthesis                                   2               1         1        1           7        0.0
at SRAM pins, grouped by the flow                0             270       270      270       1,960        0.2
at register pins, grouped by the flow            0             528       528      534       3,832        0.4
scan lockup ties                                 0               5         5        5          36        0.0
**standard cells**                          29,116          34,254    37,228   37,004     863,620      100.0
macros (apart)                                  10              10        10       10     931,805
fill (apart)                                     0               0   132,844  132,822   1,633,646
decap (apart)                                    0               0         0        0           0
tap (apart)                                      0               0         0        0           0
spare cells (apart)                              0             384       384      384       6,271
=======================================  =========  ==============  ========  =======  ==========  =========

No cell was left unclassified.

Tie cells
---------

The layout holds 804 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,003        524                    501
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640         90                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D             high       -     19         14                      3
flop D              low       -     11          4                      2
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      5          5                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 802 of the 804. 270 tie cells hold 2,060 SRAM pins, 7.63 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The other constants come from 1 tie cells (_10977_) through 8 buffers and inverters, which the repair buffer section counts. At a fanout of 8, 507 tie cells would hold these pins with no buffer between. The class is larger than its cause needs: 777 tie cells in groups of up to 8 neighbouring pins would replace the 804 tie cells and the 8 buffers.

Hold buffers
------------

The layout holds 855 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

===============================================  ======  =======  =========  =======  ==============================================
Endpoints                                        Chains  Buffers  Per chain  Longest                                           Cells
===============================================  ======  =======  =========  =======  ==============================================
SRAM A_DIN                                          287      414        1.4        4  buf_1 218, dlygate4sd3_1 117, dlygate4sd2_1 44
output ports                                         59      140        2.4        4     buf_1 136, dlygate4sd2_1 2, dlygate4sd1_1 2
SRAM A_DIN and register inputs within one clock      58       88        1.5        3     dlygate4sd3_1 44, buf_1 23, dlygate4sd1_1 8
register inputs from ports                           48       66        1.4        2                       buf_1 63, dlygate4sd2_1 3
register inputs across clocks                        43       59        1.4        4     buf_1 38, dlygate4sd3_1 20, dlygate4sd2_1 1
scan shift across clock trees                        52       57        1.1        2                                        buf_1 57
SRAM A_ADDR                                          18       27        1.5        3      buf_1 19, dlygate4sd1_1 4, dlygate4sd2_1 4
scan shift within one tree                            2        2        1.0        1                                         buf_1 2
scan shift from scan_in                               2        2        1.0        1                                         buf_1 2
===============================================  ======  =======  =========  =======  ==============================================

The largest step is 13_final, which adds 834 of the 855. The chains are built of sg13g2_buf_1 (558), sg13g2_dlygate4sd3_1 (181), sg13g2_dlygate4sd2_1 (60), sg13g2_dlygate4sd1_1 (49), sg13g2_buf_4 (6), sg13g2_buf_2 (1). 529 of the 855 serve SRAM inputs.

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

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 632 cells in place of 855. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 35% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[0].u_egress.g_line.read_index[6]$_DFFE_PP0P_`` to ``g_egress[0].u_egress.u_buffer1.u_macro/A_ADDR[6]``
* SRAM A_DIN: ``g_egress[2].u_egress.word[10]$_DFF_PP0_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[10]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[0].u_egress.word[48]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[48]``
* output ports: ``u_cfg.cfg_rdata[5]$_DFFE_PP0P_`` to ``PIN/cfg_rdata[5]``
* register inputs across clocks: ``g_rx_monitor[2].u_monitor.toggle$_DFF_PP0_`` to ``g_rx_monitor[2].u_monitor.u_toggle_sync.stage1$_DFF_PP0_/D``
* register inputs from ports: ``host_in_tdata[24]`` to ``u_host_rx.data_q[24]$_DFF_P_/D``
* scan shift across clock trees: ``u_host_rx.high_data[39]$_DFF_P_`` to ``u_host_rx.low_data[47]$_DFF_P_/SCD``
* scan shift from scan_in: ``scan_in[3]`` to ``g_egress[0].u_egress.word[55]$_DFF_PP0_/SCD``
* scan shift within one tree: ``u_rx_port0.u_buffer.read_gray[1]$_DFF_PP0_`` to ``u_rx_port0.u_buffer.read_gray[0]$_DFF_PP0_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,675 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  =======================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                    Names
=============================================  =====  =====  =======  ===========  =======================================
nets under 64 loads spanning 200 um or more    1,342  7,731    2,458          409  load_slew 968, rebuffer 888, fanout 554
nets under 64 loads spanning less than 200 um    904  5,771    1,125          146   fanout 581, rebuffer 516, load_slew 28
other nets of 64 loads or more                     6    424       87           57                    rebuffer 79, fanout 8
reset nets                                         1      2        5            0                              load_slew 5
=============================================  =====  =====  =======  ===========  =======================================

The nets with the most repair buffers:

======================================  ========  =====  =======  ===========  =========  ============
Driver                                      Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
======================================  ========  =====  =======  ===========  =========  ============
_08611_                                    logic     73       20           10        537    A2 68, B 1
u_reset_ctrl.port_reset[3]$_DFF_PP1_    register      8       19            0      1,502      D 3, A 3
u_cfg._471_                                logic     68       16            9      1,314   A 34, A2 29
_08750_                                    logic     62       15            8        577    B2 53, A 4
g_tx_port[1].u_tx_port.u_buffer._0306_     logic     58       14            8        908    A2 57, A 1
g_parser[3].u_parser._0784_                logic     60       14            8        298  A1 25, B1 17
u_lookup._2061_                            logic     80       14           11        294    A2 72, A 7
g_parser[2].u_parser._0409_                logic     61       14            8        539  A1 23, B1 23
======================================  ========  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 3,340 of the 3,675. A fanout of 8 alone needs 612 of the 3,675. 3,583 sit on nets of fewer than 64 loads, where the limit needs few, and 1,125 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,125 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                            Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
clk_core                                                                        1      612          0      5     475        475     12  flops 3183, clock gates 92, other 45, latches 1
u_cfg_clock_mux.u_cell (sg13g2_mux2_2)                                          1        6         26      8      18         14     12                              flops 95, latches 1
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1        0         29      0      22         25      4                                        flops 172
u_rx0_clock_mux.u_cell (sg13g2_mux2_2)                                          1       22          5      0      14         10      8                         flops 49, clock gates 16
u_rx2_clock_mux.u_cell (sg13g2_mux2_2)                                          1       20          3      0      17         10      6                         flops 49, clock gates 16
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1        1         19      0      16         17      3                                        flops 114
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                                          1       12          5      0      13         10      6                         flops 49, clock gates 16
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1        1         16      0      11         11      3                                         flops 73
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24       31        276      0     221        243      4                            flops 1680, latches 3
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24       23        308      0     229        240      4                                       flops 1680
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        0         16      0       8         10      4                                         flops 64
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         12      0       8         10      3                                         flops 64
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        1         12      0       8         10      3                                         flops 64
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        1         12      0       8         10      3                                         flops 64
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1       11          2      0       7          5      6                          flops 29, clock gates 1
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1         10      0       7          8      3                                         flops 56
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         10      0       8         10      3                                         flops 64
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         11      0       7          8      4                                         flops 56
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1          8      0       7          8      3                                         flops 56
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        1          8      0       6          6      3                                         flops 38
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        1          8      0       6          6      3                                         flops 38
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1          8      0       7          8      3                                         flops 56
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        1          7      0       5          5      3                                         flops 32
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        1          7      0       5          5      3                                         flops 32
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1        1          7      0       5          5      3                                         flops 34
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                         flops 32
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
u_window_time.u_wire_time.u_gate.u_cell (sg13g2_slgcp_1)                        1        0          5      0       4          4      2                                         flops 25
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                         flops 32
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[5].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[2].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[6].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[0].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[3].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_window_time.g_threshold[4].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[7].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_window_time.g_threshold[1].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================

The largest step is 13_final, which adds 1,979 of the 2,125. The trees hold 1,898 buffers and inverters, where a fanout of 8 alone would need 1,235 for the same sinks. Their 1,359 leaves are close to the 1,425 clusters of 7, so the surplus lies in the levels above the leaves. 1,131 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
