Written by scripts/cell_classes.py from build/flow (run release_1_2).

Standard cells by class
=======================

The layout in build/flow holds 36,349 placed standard cells without fill, against 28,644 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  ==========  =========
Class                                    synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=======================================  =========  ==============  ========  ==========  =========
**logic**                                   19,084          17,751    17,751     165,885       19.5
gates from synthesis                        14,193          14,136    14,136     144,624       17.0
buffers and inverters from synthesis         4,891           3,546     3,546      20,593        2.4
gates rebuilt by timing repair (remap*)          0              69        69         668        0.1
**flops**                                    9,421           9,426     9,426     598,420       70.2
plain flops                                  9,421               0         0           0        0.0
scan flops                                       0           9,421     9,421     598,275       70.2
latches                                          0               5         5         145        0.0
**clock tree**                                 137             137     2,099      25,142        3.0
tree buffers (clkbuf*)                           0               0       839       9,914        1.2
tree inverters (clkbuf*)                         0               0     1,099      10,260        1.2
trunk buffers                                    0               0        10         454        0.1
balance buffers                                  0               0         2          18        0.0
root muxes                                       5               5         5          98        0.0
clock gates                                    132             132       132       4,072        0.5
SRAM clock branch                                0               0        12         327        0.0
**scan enable and reset trees**                  0           2,182     2,182      22,816        2.7
scan enable                                      0           1,364     1,364      10,077        1.2
scan mode                                        0              16        16         145        0.0
resets                                           0             802       802      12,594        1.5
**fanout and repair buffers**                    0           3,165     3,311      27,519        3.2
rebuffer*                                        0           1,153     1,153       7,399        0.9
fanout*                                          0             953     1,088       7,992        0.9
load_slew*                                       0           1,017     1,028      11,745        1.4
max_cap*                                         0              42        42         383        0.0
**hold buffers**                                 0              18       482       4,248        0.5
hold*                                            0              16       471       4,082        0.5
delay cells                                      0               2        11         165        0.0
**port buffers**                                 0             272       272       2,003        0.2
input*                                           0             139       139       1,009        0.1
output*                                          0             117       117         849        0.1
scan port buffers                                0              16        16         145        0.0
**tie cells**                                    2             826       826       5,995        0.7
from synthesis                                   2               1         1           7        0.0
at SRAM pins, grouped by the flow                0             270       270       1,960        0.2
at register pins, grouped by the flow            0             550       550       3,992        0.5
scan lockup ties                                 0               5         5          36        0.0
**standard cells**                          28,644          33,777    36,349     852,028      100.0
macros (apart)                                  10              10        10     931,805
fill (apart)                                     0               0   133,405   1,645,499
decap (apart)                                    0               0         0           0
tap (apart)                                      0               0         0           0
spare cells (apart)                              0             368       368       6,009
=======================================  =========  ==============  ========  ==========  =========

No cell was left unclassified.

Tie cells
---------

The layout holds 826 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,074        539                    510
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640         90                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D              low       -     35          8                      5
flop D             high       -     13          9                      2
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      5          5                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 824 of the 826. 270 tie cells hold 2,060 SRAM pins, 7.63 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The other constants come from 1 tie cells (_10548_) through 8 buffers and inverters, which the repair buffer section counts. At a fanout of 8, 518 tie cells would hold these pins with no buffer between. The class is larger than its cause needs: 788 tie cells in groups of up to 8 neighbouring pins would replace the 826 tie cells and the 8 buffers.

Hold buffers
------------

The layout holds 482 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

=================================================================================================  ======  =======  =========  =======  ============================================
Endpoints                                                                                          Chains  Buffers  Per chain  Longest                                         Cells
=================================================================================================  ======  =======  =========  =======  ============================================
SRAM A_DIN                                                                                            108      145        1.3        4  buf_1 99, dlygate4sd2_1 29, dlygate4sd3_1 10
register inputs across clocks                                                                          80      130        1.6        3  buf_1 106, dlygate4sd2_1 12, dlygate4sd3_1 9
register inputs from ports                                                                             67      104        1.6        4   buf_1 88, dlygate4sd3_1 10, dlygate4sd2_1 3
output ports                                                                                           35       42        1.2        3                                      buf_1 42
scan shift across clock trees                                                                          22       24        1.1        2                                      buf_1 24
SRAM A_DIN and register inputs within one clock                                                        22       23        1.0        2    buf_1 13, dlygate4sd1_1 4, dlygate4sd3_1 4
register inputs across clocks and register inputs within one clock                                      5        5        1.0        1                                       buf_1 5
scan shift within one tree                                                                              5        5        1.0        1                                       buf_1 5
SRAM A_ADDR                                                                                             2        2        1.0        1                      buf_1 1, dlygate4sd1_1 1
register inputs across clocks and register inputs within one clock and scan shift within one tree       1        1        1.0        1                                       buf_2 1
scan shift from scan_in                                                                                 1        1        1.0        1                                       buf_1 1
=================================================================================================  ======  =======  =========  =======  ============================================

The largest step is 13_final, which adds 464 of the 482. The chains are built of sg13g2_buf_1 (384), sg13g2_dlygate4sd2_1 (46), sg13g2_dlygate4sd3_1 (33), sg13g2_dlygate4sd1_1 (15), sg13g2_buf_2 (4). 170 of the 482 serve SRAM inputs.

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

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 353 cells in place of 482. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 37% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[2].u_egress.g_line.read_index[1]$_DFFE_PP0P_`` to ``g_egress[2].u_egress.u_buffer1.u_macro/A_ADDR[1]``
* SRAM A_DIN: ``g_egress[1].u_egress.word[57]$_DFF_PP0_`` to ``g_egress[1].u_egress.u_buffer0.u_macro/A_DIN[57]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[0].u_egress.word[50]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[50]``
* output ports: ``g_tx_port[2].u_tx_port.tx_error$_DFF_P_`` to ``PIN/tx2_error``
* register inputs across clocks: ``u_rx_port1.u_buffer.read_gray[3]$_DFF_PP0_`` to ``u_rx_port1.u_buffer.u_read_pointer_sync.stage1[3]$_DFF_PP0_/D``
* register inputs across clocks and register inputs within one clock: ``u_cfg.request_wdata[1]$_DFFE_PP_`` to ``u_cfg.request_wdata[1]$_DFFE_PP_/D``
* register inputs across clocks and register inputs within one clock and scan shift within one tree: ``u_cfg.request_wstrb[2]$_DFFE_PP_`` to ``u_cfg.request_wdata[7]$_DFFE_PP_/SCD``
* register inputs from ports: ``host_in_tdata[7]`` to ``u_host_rx.data_q[7]$_DFF_P_/D``
* scan shift across clock trees: ``g_gate[0].u_gate_sched.list[117]$_DFF_PP0_`` to ``g_gate[0].u_gate_sched.list[159]$_DFF_PP0_/SCD``
* scan shift from scan_in: ``scan_in[3]`` to ``g_egress[0].u_egress.read_data[29]$_DFF_PP0_/SCD``
* scan shift within one tree: ``g_egress[3].u_egress.g_host.header_value[20]$_DFFE_PP0P_`` to ``g_egress[3].u_egress.g_host.last_address[2]$_DFFE_PP0P_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,311 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  =======================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                    Names
=============================================  =====  =====  =======  ===========  =======================================
nets under 64 loads spanning 200 um or more    1,330  7,254    2,372          325  load_slew 994, rebuffer 753, fanout 584
nets under 64 loads spanning less than 200 um    744  4,530      899           89   fanout 503, rebuffer 363, load_slew 32
other nets of 64 loads or more                     2    208       38           28                    rebuffer 37, fanout 1
reset nets                                         1      1        2            0                              load_slew 2
=============================================  =====  =====  =======  ===========  =======================================

The nets with the most repair buffers:

=================  =====  =====  =======  ===========  =========  ============
Driver              Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
=================  =====  =====  =======  ===========  =========  ============
u_crossbar._1420_  logic    106       20           14        429  B2 51, A1 30
u_lookup._1361_    logic    102       18           14        238    A2 91, B 7
rst_core_n          port      1       15            0      1,360           B 1
u_lookup._1571_    logic     47       13            6        326  B2 28, A2 13
u_host_tx._342_    logic     51       11            7        596  A1 24, B2 14
_08138_            logic     47       10            6        456    A2 36, A 6
u_crossbar._2008_  logic     62       10            8        397  A1 43, B2 10
_09590_            logic     42        9            5        405    A1 39, A 1
=================  =====  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 3,165 of the 3,311. A fanout of 8 alone needs 442 of the 3,311. 3,271 sit on nets of fewer than 64 loads, where the limit needs few, and 899 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,099 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ============================================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                                         Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ============================================================
clk_core                                                                        1      677          0      5     517        506     12  flops 3448, clock gates 83, root muxes 4, other 2, latches 1
u_cfg_clock_mux.u_cell (sg13g2_mux2_1)                                          1       12         24      7      17         14     12                                           flops 95, latches 1
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1        0         28      0      21         24      4                                                     flops 163
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                                          1       21          5      0      15         10      7                                      flops 49, clock gates 16
u_rx0_clock_mux.u_cell (sg13g2_mux2_2)                                          1       19          6      0      14         10      7                                      flops 49, clock gates 16
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1        6         18      0      16         17      4                                                     flops 114
u_rx2_clock_mux.u_cell (sg13g2_mux2_2)                                          1       16          3      0      12         10      6                           flops 49, clock gates 16, latches 1
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1        1         15      0      12         11      3                                                      flops 73
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24       29        309      0     220        240      4                                                    flops 1680
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24       35        282      0     220        242      4                                         flops 1680, latches 2
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                                      flops 64
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         13      0       7          8      4                                                      flops 56
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                                      flops 64
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        1         12      0       8         10      3                                                      flops 64
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        1         12      0       8         10      3                                                      flops 64
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                                      flops 64
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                                      flops 64
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         11      0       8         10      3                                                      flops 64
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1         11      0       7          8      3                                                      flops 56
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1       10          2      0       5          4      7                                       flops 23, clock gates 1
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         10      0       8         10      3                                                      flops 64
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        1         10      0       8          6      3                                                      flops 38
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1          9      0       7          8      3                                                      flops 56
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1          8      0       7          8      3                                                      flops 56
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        1          7      0       5          6      3                                                      flops 38
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          6      0       5          4      2                                                      flops 22
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                                      flops 38
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          6      0       5          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          6      0       5          4      2                                                      flops 22
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1        0          6      0       5          5      2                                                      flops 34
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                                      flops 38
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                                      flops 32
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                                      flops 32
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                                      flops 32
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                                      flops 32
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                                      flops 22
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          4      0       3          2      2                                                       flops 8
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          4      0       3          2      2                                                      flops 13
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                                      flops 13
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                                      flops 13
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                                      flops 13
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                                       flops 8
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                                       flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ============================================================

The largest step is 13_final, which adds 1,962 of the 2,099. The trees hold 1,950 buffers and inverters, where a fanout of 8 alone would need 1,253 for the same sinks. Their 1,363 leaves are close to the 1,433 clusters of 7, so the surplus lies in the levels above the leaves. 1,099 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
