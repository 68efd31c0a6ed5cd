Written by scripts/cell_classes.py from build/flow (run release_1_5).

Standard cells by class
=======================

The layout in build/flow holds 37,004 placed standard cells without fill, against 28,901 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells, the spare cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  ==========  =========
Class                                    synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=======================================  =========  ==============  ========  ==========  =========
**logic**                                   19,304          17,927    17,928     168,910       19.6
gates from synthesis                        14,198          13,983    13,942     143,617       16.7
buffers and inverters from synthesis         5,106           3,633     3,628      21,847        2.5
gates rebuilt by timing repair (remap*)          0             311       358       3,446        0.4
**flops**                                    9,449           9,454     9,454     600,194       69.6
plain flops                                  9,449               0         0           0        0.0
scan flops                                       0           9,449     9,449     600,049       69.6
latches                                          0               5         5         145        0.0
**clock tree**                                 146             146     2,217      25,409        2.9
tree buffers (clkbuf*)                           0               0       792       8,950        1.0
tree inverters (clkbuf*)                         0               0     1,154      10,132        1.2
trunk buffers                                    0               0        10         454        0.1
balance buffers                                  0               0         6          54        0.0
root muxes                                       5               5         5          98        0.0
clock gates                                    141             141       141       4,349        0.5
SRAM clock branch                                0               0        22         481        0.1
SRAM launch leaves                               0               0        72         668        0.1
test-leg chain and delay cells                   0               0        15         223        0.0
**scan enable and reset trees**                  0           2,208     2,208      23,471        2.7
scan enable                                      0           1,369     1,369      10,128        1.2
scan mode                                        0              15        15         136        0.0
resets                                           0             824       824      13,207        1.5
**fanout and repair buffers**                    0           3,173     3,306      27,581        3.2
rebuffer*                                        0           1,155     1,150       7,862        0.9
fanout*                                          0             958     1,145       8,595        1.0
load_slew*                                       0           1,018       969      10,799        1.3
max_cap*                                         0              42        42         325        0.0
**hold buffers**                                 0              26       809       8,686        1.0
hold*                                            0              24       756       7,893        0.9
delay cells                                      0               2        53         793        0.1
**port buffers**                                 0             272       272       2,003        0.2
input*                                           0             139       139       1,009        0.1
output*                                          0             117       117         849        0.1
scan port buffers                                0              16        16         145        0.0
**tie cells**                                    2             810       810       5,879        0.7
from synthesis                                   2               1         1           7        0.0
at SRAM pins, grouped by the flow                0             270       270       1,960        0.2
at register pins, grouped by the flow            0             534       534       3,876        0.4
scan lockup ties                                 0               5         5          36        0.0
**standard cells**                          28,901          34,016    37,004     862,132      100.0
macros (apart)                                  10              10        10     931,805
fill (apart)                                     0               0   132,822   1,635,134
decap (apart)                                    0               0         0           0
tap (apart)                                      0               0         0           0
spare cells (apart)                              0             384       384       6,271
=======================================  =========  ==============  ========  ==========  =========

No cell was left unclassified.

Tie cells
---------

The layout holds 810 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,003        527                    501
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640         90                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D             high       -     19         13                      3
flop D              low       -     11          5                      2
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      5          5                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 808 of the 810. 270 tie cells hold 2,060 SRAM pins, 7.63 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The other constants come from 1 tie cells (_10796_) through 8 buffers and inverters, which the repair buffer section counts. At a fanout of 8, 507 tie cells would hold these pins with no buffer between. The class is larger than its cause needs: 777 tie cells in groups of up to 8 neighbouring pins would replace the 810 tie cells and the 8 buffers.

Hold buffers
------------

The layout holds 809 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

===============================================================  ======  =======  =========  =======  ==============================================
Endpoints                                                        Chains  Buffers  Per chain  Longest                                           Cells
===============================================================  ======  =======  =========  =======  ==============================================
SRAM A_DIN                                                          324      473        1.5        5  buf_1 277, dlygate4sd3_1 116, dlygate4sd2_1 52
SRAM A_DIN and register inputs within one clock                      67       91        1.4        2     dlygate4sd3_1 45, buf_1 31, dlygate4sd1_1 7
register inputs from ports                                           55       60        1.1        3     dlygate4sd3_1 31, buf_1 21, dlygate4sd2_1 7
SRAM A_ADDR                                                          28       50        1.8        4      buf_1 38, dlygate4sd2_1 6, dlygate4sd1_1 6
scan shift across clock trees                                        39       46        1.2        2                                        buf_1 46
register inputs across clocks                                        39       43        1.1        3    dlygate4sd3_1 13, buf_1 12, dlygate4sd1_1 11
register inputs within one clock                                     23       24        1.0        2                                        buf_1 24
scan shift within one tree                                           15       16        1.1        2                                        buf_1 16
register inputs within one clock and scan shift within one tree       4        4        1.0        1                                         buf_1 4
scan shift from scan_in                                               2        2        1.0        1                                         buf_1 2
===============================================================  ======  =======  =========  =======  ==============================================

The largest step is 13_final, which adds 783 of the 809. The chains are built of sg13g2_buf_1 (471), sg13g2_dlygate4sd3_1 (205), sg13g2_dlygate4sd2_1 (79), sg13g2_dlygate4sd1_1 (51), sg13g2_buf_2 (2), sg13g2_buf_4 (1). 614 of the 809 serve SRAM inputs.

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

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 652 cells in place of 809. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 24% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[0].u_egress.g_line.read_index[0]$_DFFE_PP0P_`` to ``g_egress[0].u_egress.u_buffer1.u_macro/A_ADDR[0]``
* SRAM A_DIN: ``g_egress[3].u_egress.g_host.header_pending[1]$_DFF_PP0_`` to ``g_egress[3].u_egress.u_buffer1.u_macro/A_DIN[6]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[2].u_egress.word[26]$_DFF_PP0_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[26]``
* register inputs across clocks: ``u_rx_port2.u_buffer.write_gray[3]$_DFF_PP0_`` to ``u_rx_port2.u_buffer.u_write_pointer_sync.stage1[3]$_DFF_PP0_/D``
* register inputs from ports: ``host_in_tdata[18]`` to ``u_host_rx.data_q[18]$_DFF_P_/D``
* register inputs within one clock: ``u_crossbar.out_word[159]$_DFF_PP0_`` to ``g_egress[2].u_egress.word[19]$_DFF_PP0_/D``
* register inputs within one clock and scan shift within one tree: ``u_regs.g_port_counters[2].g_counter[4].ring[14]$_DFF_PP0_`` to ``u_regs.g_port_counters[2].g_counter[0].ring[14]$_DFF_PP0_/SCD``
* scan shift across clock trees: ``g_tx_port[0].u_tx_port.u_buffer.u_read_pointer_sync.stage1[0]$_DFF_PP0_`` to ``g_tx_port[0].u_tx_port.u_buffer.g_word[4].word[65]$_DFF_P_/SCD``
* scan shift from scan_in: ``scan_in[7]`` to ``u_rx_port1.u_buffer.g_word[1].word[2]$_DFF_P_/SCD``
* scan shift within one tree: ``u_regs.g_port_counters[3].g_counter[0].ring[24]$_DFF_PP0_`` to ``u_regs.g_port_counters[3].g_counter[5].carry_pending$_DFF_PP0_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 3,306 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  =======================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                    Names
=============================================  =====  =====  =======  ===========  =======================================
nets under 64 loads spanning 200 um or more    1,242  6,650    2,196          310  load_slew 944, rebuffer 694, fanout 516
nets under 64 loads spanning less than 200 um    879  5,803    1,097          156   fanout 628, rebuffer 446, load_slew 23
other nets of 64 loads or more                     1     65       11            9                    rebuffer 10, fanout 1
reset nets                                         1      2        2            0                              load_slew 2
=============================================  =====  =====  =======  ===========  =======================================

The nets with the most repair buffers:

====================================  ========  =====  =======  ===========  =========  ============
Driver                                    Kind  Loads  Buffers  Fewest at 8  Span (um)     Load pins
====================================  ========  =====  =======  ===========  =========  ============
_08260_                                  logic     50       16            6        601   A1 39, B2 8
_08674_                                  logic     50       14            6        642    A1 41, A 4
_08839_                                  logic     53       12            7        527         B2 53
u_reset_ctrl.port_reset[3]$_DFF_PP1_  register      7       12            0      1,484      A 3, D 3
_08676_                                  logic     50       12            6        594   B2 44, A1 3
u_crossbar._1422_                        logic     65       11            9        326  A1 30, B2 27
_08441_                                  logic     47       10            6        532    A1 35, A 8
_10328_                                  logic     37       10            5        402   A1 22, A2 6
====================================  ========  =====  =======  ===========  =========  ============

The largest step is 8_detail_place, which adds 3,173 of the 3,306. A fanout of 8 alone needs 475 of the 3,306. 3,293 sit on nets of fewer than 64 loads, where the limit needs few, and 1,097 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,217 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
Root                                                                        Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                            Sinks
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================
clk_core                                                                        1      649          0      5     469        471     13  flops 3143, clock gates 92, other 57, latches 1
u_cfg_clock_mux.u_cell (sg13g2_mux2_1)                                          1        5         31     11      26         14     15                              flops 95, latches 1
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                                  1        1         33      0      21         17      5                                        flops 114
u_regs.u_write_gate.u_cell (sg13g2_slgcp_1)                                     1        1         26      0      22         25      3                                        flops 172
u_rx0_clock_mux.u_cell (sg13g2_mux2_2)                                          1       19          5      0      13         10      7                         flops 49, clock gates 16
u_regs.u_table_gate.u_cell (sg13g2_slgcp_1)                                     1        0         23      0      16         11      4                                         flops 73
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                                          1       14          5      0      13         10      7                         flops 49, clock gates 16
u_rx2_clock_mux.u_cell (sg13g2_mux2_2)                                          1       12          5      0      13         10      6                         flops 49, clock gates 16
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell                   24       29        315      0     225        240      4                                       flops 1680
g_parser[2].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        0         15      0       8         10      4                                         flops 64
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                               24       40        273      0     225        243      4                            flops 1680, latches 3
g_parser[3].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        0         14      0       8         10      4                                         flops 64
u_lookup.g_pins[0].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        1         13      0       8          2      3                                          other 8
u_lookup.g_pins[1].u_write_data_gate.u_cell (sg13g2_slgcp_1)                    1        1         12      0       8          2      3                                          other 8
g_parser[1].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
g_parser[0].u_parser.u_head_gate.u_cell (sg13g2_slgcp_1)                        1        1         12      0       8         10      3                                         flops 64
u_regs.g_port_counters[3].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1         11      0       7          8      3                                         flops 56
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                                           1       10          2      0       5          5      7                          flops 29, clock gates 1
g_egress[3].u_egress.g_pins[0].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         11      0       8         10      3                                         flops 64
u_regs.g_port_counters[2].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         11      0       7          8      4                                         flops 56
g_egress[3].u_egress.g_pins[1].g_gated.u_read_gate.u_cell (sg13g2_slgcp_1)      1        1         10      0       8         10      3                                         flops 64
u_regs.g_port_counters[1].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        0         11      0       7          8      4                                         flops 56
u_host_rx.g_entry[0].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        1          8      0       6          5      3                                         flops 32
u_regs.g_port_counters[0].u_count_gate.u_cell (sg13g2_slgcp_1)                  1        1          8      0       7          8      3                                         flops 56
u_regs.u_response_gate.u_cell (sg13g2_slgcp_1)                                  1        1          8      0       6          5      3                                         flops 34
u_host_rx.g_entry[1].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        1          7      0       5          5      3                                         flops 32
u_window_time.u_wire_time.u_gate.u_cell (sg13g2_slgcp_1)                        1        1          6      0       5          4      3                                         flops 25
u_host_rx.g_entry[3].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          6      0       5          5      2                                         flops 32
u_host_rx.g_entry[0].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
u_host_rx.g_entry[3].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
u_host_rx.g_entry[2].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
u_host_rx.g_entry[1].u_high_gate.u_cell (sg13g2_slgcp_1)                        1        0          6      0       5          6      2                                         flops 38
g_gate[2].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          5      0       4          4      2                                         flops 22
u_host_rx.g_entry[2].u_low_gate.u_cell (sg13g2_slgcp_1)                         1        0          5      0       4          5      2                                         flops 32
g_gate[2].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[3].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[4].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[2].u_gate_sched.g_entry[1].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[0].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[3].u_gate_sched.g_entry[2].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[7].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[0].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[6].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
g_gate[1].u_gate_sched.g_entry[5].u_entry_gate.u_cell (sg13g2_slgcp_1)          1        0          4      0       3          4      2                                         flops 22
u_rx_port0.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port0.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[2].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port2.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[1].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_window_time.g_threshold[5].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port0.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[0].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port1.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[0].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port1.g_slot[4].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[3].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_window_time.g_threshold[4].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port2.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port2.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
g_parser[1].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_rx_port0.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_rx_port1.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[6].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
g_parser[3].u_parser.u_tag_gate.u_cell (sg13g2_slgcp_1)                         1        0          3      0       2          2      2                                         flops 13
u_window_time.g_threshold[2].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port2.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          3      0       2          2      2                                          flops 8
u_window_time.g_threshold[7].u_threshold_gate.u_cell (sg13g2_slgcp_1)           1        0          3      0       2          2      2                                         flops 14
u_rx_port1.g_slot[6].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[0].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[1].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[3].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port0.g_slot[2].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port1.g_slot[7].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
u_rx_port2.g_slot[5].u_slot_gate.u_cell (sg13g2_slgcp_1)                        1        0          2      0       1          2      2                                          flops 8
==========================================================================  =====  =======  =========  =====  ======  =========  =====  ===============================================

The largest step is 13_final, which adds 2,071 of the 2,217. The trees hold 1,962 buffers and inverters, where a fanout of 8 alone would need 1,217 for the same sinks. Their 1,355 leaves are close to the 1,405 clusters of 7, so the surplus lies in the levels above the leaves. 1,154 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.
