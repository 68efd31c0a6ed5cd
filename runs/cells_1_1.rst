Written by scripts/cell_classes.py from build/eco, with stage DEFs from build/flow (run release_1_1).

Standard cells by class
=======================

The layout in build/eco holds 41,715 placed standard cells without fill, against 31,004 in the synthesized netlist. Each cell is classed by its master and by the name that the step which added it gives it, and a cell that fits no class is listed by its name pattern. Fill, decap and tap cells and the macros are counted apart. Areas are those of the final layout.

=======================================  =========  ==============  ========  ==========  =========
Class                                    synthesis  8_detail_place  13_final  Area (um2)  Share (%)
=======================================  =========  ==============  ========  ==========  =========
**logic**                                   21,527          18,954    18,709     174,736       19.5
gates from synthesis                        15,342          15,071    14,820     152,264       17.0
buffers and inverters from synthesis         6,185           3,883     3,845      22,020        2.5
gates rebuilt by timing repair (remap*)          0               0        44         452        0.1
**flops**                                    9,421           9,422     9,426     598,425       66.9
plain flops                                  9,421               0         0           0        0.0
scan flops                                       0           9,417     9,421     598,280       66.9
latches                                          0               5         5         145        0.0
**clock tree**                                  54              54     2,554      30,556        3.4
tree buffers (clkbuf*)                           0               0     1,575      17,230        1.9
tree inverters (clkbuf*)                         0               0       908      11,195        1.3
trunk buffers                                    0               0        10         454        0.1
balance buffers                                  0               0         6          54        0.0
test-leg delay cells (ECO)                       0               0         1          15        0.0
root muxes                                       5               5         5          98        0.0
clock gates                                     49              49        49       1,511        0.2
**fanout and repair buffers**                    0           7,271     7,450      56,136        6.3
rebuffer*                                        0           6,654     6,507      47,018        5.3
fanout*                                          0             402       585       4,427        0.5
load_slew*                                       0             197       340       4,523        0.5
max_cap*                                         0              18        18         167        0.0
**hold buffers**                                 0               7     1,785      20,265        2.3
hold*                                            0               3     1,658      18,249        2.0
delay cells                                      0               4       127       2,016        0.2
**port buffers**                                 0             271       273       2,014        0.2
input*                                           0             138       138       1,002        0.1
output*                                          0             117       117         849        0.1
scan port buffers                                0              16        16         145        0.0
ECO port buffers                                 0               0         2          18        0.0
**tie cells**                                    2             901       904       6,561        0.7
from synthesis                                   2               1         0           0        0.0
at SRAM pins, grouped by the flow                0             350       350       2,540        0.3
at register pins, grouped by the flow            0             545       545       3,955        0.4
added by repair                                  0               0         4          29        0.0
scan lockup ties                                 0               5         5          36        0.0
**antenna diodes**                               0               0         1           5        0.0
diodes                                           0               0         1           5        0.0
**unclassified**                                 0             360       613       5,674        0.6
_N_                                              0              58        58         501        0.1
eco_cell_N                                       0               0       255       2,511        0.3
g_egress[N].u_egress._N_                         0              28        28         230        0.0
g_egress[N].u_egress.u_bufferN._N_               0               2         2          15        0.0
g_gate[N].u_gate_sched._N_                       0              33        33         305        0.0
g_parser[N].u_parser._N_                         0              57        57         517        0.1
g_tx_port[N].u_tx_port._N_                       0              14        12          89        0.0
g_tx_port[N].u_tx_port.u_buffer._N_              0               8         8          56        0.0
u_arbiter._N_                                    0              53        53         463        0.1
u_cfg._N_                                        0               2         2          22        0.0
u_crossbar._N_                                   0              42        42         421        0.0
u_host_tx._N_                                    0              16        16         134        0.0
u_lookup._N_                                     0               2         2          18        0.0
u_regs._N_                                       0              40        40         354        0.0
u_rx_portN._N_                                   0               1         1           5        0.0
u_rx_portN.u_buffer._N_                          0               2         2          18        0.0
u_tx_monitor._N_                                 0               2         2          15        0.0
**standard cells**                          31,004          37,240    41,715     894,372      100.0
macros (apart)                                  10              10        10     931,805
fill (apart)                                     0               0   135,314   1,609,164
decap (apart)                                    0               0         0           0
tap (apart)                                      0               0         0           0
=======================================  =========  ==============  ========  ==========  =========

Unclassified patterns: ``_N_``, ``eco_cell_N``, ``g_egress[N].u_egress._N_``, ``g_egress[N].u_egress.u_bufferN._N_``, ``g_gate[N].u_gate_sched._N_``, ``g_parser[N].u_parser._N_``, ``g_tx_port[N].u_tx_port._N_``, ``g_tx_port[N].u_tx_port.u_buffer._N_``, ``u_arbiter._N_``, ``u_cfg._N_``, ``u_crossbar._N_``, ``u_host_tx._N_``, ``u_lookup._N_``, ``u_regs._N_``, ``u_rx_portN._N_``, ``u_rx_portN.u_buffer._N_``, ``u_tx_monitor._N_``.

Tie cells
---------

The layout holds 904 tie cells. Each is followed through any buffers to the pins that it holds, which are grouped by pin and level. The last column gives the tie cells that a fanout of 8 would need for each group on its own (per macro for the SRAM pins).

================  =====  ======  =====  =========  ========  ===========
Tied pins         Level  Macros   Pins  Tie cells  Buffered  At fanout 8
================  =====  ======  =====  =========  ========  ===========
flop RESET_B       high       -  4,074        539                    510
SRAM A_BIST_BM      low      10    640        170                     80
SRAM A_BIST_DIN     low      10    640        170                     80
SRAM A_BM          high      10    640        170                     80
SRAM A_BIST_ADDR    low      10     80         20                     10
flop D              low       -     35          7                      5
flop D             high       -     13         11                      2
SRAM A_BIST_CLK     low      10     10         10                     10
SRAM A_BIST_EN      low      10     10         10                     10
SRAM A_BIST_MEN     low      10     10         10                     10
SRAM A_BIST_REN     low      10     10         10                     10
SRAM A_BIST_WEN     low      10     10         10                     10
SRAM A_DLY         high      10     10         10                     10
latch RESET_B      high       -      5          5                      1
================  =====  ======  =====  =========  ========  ===========

The largest step is 8_detail_place, which adds 899 of the 904. 350 tie cells hold 2,060 SRAM pins, 5.89 pins each. Shared by all the pins of one level on one macro, up to 8 apiece, 270 would hold them. The class is larger than its cause needs: 788 tie cells in groups of up to 8 neighbouring pins would replace the 904 tie cells and the 0 buffers.

Hold buffers
------------

The layout holds 1,785 hold buffers. Each connected group of them (a chain) is traced back to its starting registers or ports and forward to its endpoints, and is classed by what it serves.

===============================================================  ======  =======  =========  =======  ==============================================
Endpoints                                                        Chains  Buffers  Per chain  Longest                                           Cells
===============================================================  ======  =======  =========  =======  ==============================================
SRAM A_DIN                                                          461      951        2.1        9  dlygate4sd3_1 475, buf_1 411, dlygate4sd2_1 42
SRAM A_DIN and register inputs within one clock                     127      217        1.7        4   dlygate4sd3_1 155, buf_1 47, dlygate4sd2_1 10
SRAM A_ADDR                                                          92      185        2.0        5    buf_1 88, dlygate4sd3_1 70, dlygate4sd2_1 16
register inputs from ports                                           63      156        2.5        5     buf_1 143, dlygate4sd3_1 8, dlygate4sd1_1 5
register inputs across clocks                                        57      126        2.2        4     buf_1 123, dlygate4sd2_1 2, dlygate4sd3_1 1
output ports                                                         50       89        1.8        3              buf_1 83, buf_2 4, dlygate4sd1_1 2
scan shift within one tree                                           11       17        1.5        3                                        buf_1 17
register inputs within one clock                                     12       14        1.2        2                                        buf_1 14
SRAM A_WEN                                                            4        7        1.8        3                        buf_1 6, dlygate4sd3_1 1
SRAM A_REN                                                            5        6        1.2        2                        buf_1 5, dlygate4sd2_1 1
scan shift from scan_in                                               2        4        2.0        3                        buf_1 3, dlygate4sd3_1 1
SRAM A_MEN                                                            3        3        1.0        1       dlygate4sd3_1 1, buf_1 1, dlygate4sd2_1 1
scan shift across clock trees                                         2        2        1.0        1                                         buf_1 2
register inputs across clocks and scan shift across clock trees       1        2        2.0        2                                         buf_1 2
register inputs within one clock and scan shift within one tree       2        2        1.0        1                        dlygate4sd2_1 1, buf_1 1
SRAM A_MEN, A_REN                                                     1        2        2.0        2                        dlygate4sd1_1 1, buf_1 1
SRAM A_MEN, A_WEN                                                     1        1        1.0        1                                         buf_1 1
SRAM A_ADDR, A_MEN, A_WEN                                             1        1        1.0        1                                         buf_1 1
===============================================================  ======  =======  =========  =======  ==============================================

The largest step is 13_final, which adds 1,778 of the 1,785. The chains are built of sg13g2_buf_1 (949), sg13g2_dlygate4sd3_1 (712), sg13g2_dlygate4sd2_1 (73), sg13g2_dlygate4sd1_1 (42), sg13g2_buf_2 (9). 1,373 of the 1,785 serve SRAM inputs.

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

The SRAM asks for hold times at the fast corner of A_DIN 410 ps, A_ADDR 341 ps, A_WEN 177 ps, A_REN 189 ps, A_MEN 177 ps, A_BM 410 ps at the smallest slews, which the registers that feed it must cover on top of the margin of hold repair. One sg13g2_dlygate4sd3_1 delays as much as 5.8 sg13g2_buf_1. Built of sg13g2_dlygate4sd3_1 alone, the longest path of each chain would need about 1,294 cells in place of 1,785. Repair may use the delay cells, and it still takes a buffer where a short delay is enough, so the class is within about 38% of that bound.

Examples of each group:

* SRAM A_ADDR: ``g_egress[2].u_egress.g_line.read_index[7]$_DFFE_PP0P_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_ADDR[7]``
* SRAM A_ADDR, A_MEN, A_WEN: ``g_egress[3].u_egress.g_host.cut[1]$_DFFE_PP0P_`` to ``g_egress[3].u_egress.u_buffer1.u_macro/A_ADDR[3]``
* SRAM A_DIN: ``g_egress[0].u_egress.word[42]$_DFF_PP0_`` to ``g_egress[0].u_egress.u_buffer0.u_macro/A_DIN[42]``
* SRAM A_DIN and register inputs within one clock: ``g_egress[2].u_egress.word[23]$_DFF_PP0_`` to ``g_egress[2].u_egress.u_buffer0.u_macro/A_DIN[23]``
* SRAM A_MEN: ``u_lookup.way_enable[1]$_DFF_PP0_`` to ``u_lookup.u_way1.u_macro/A_MEN``
* SRAM A_MEN, A_REN: ``g_egress[0].u_egress.g_line.buffer_state[0]$_DFFE_PP0P_`` to ``g_egress[0].u_egress.u_buffer1.u_macro/A_MEN``
* SRAM A_MEN, A_WEN: ``g_egress[0].u_egress.g_line.write_index[17]$_DFFE_PP0P_`` to ``g_egress[0].u_egress.u_buffer1.u_macro/A_MEN``
* SRAM A_REN: ``g_egress[3].u_egress.g_host.active$_DFFE_PP0P_`` to ``g_egress[3].u_egress.u_buffer1.u_macro/A_REN``
* SRAM A_WEN: ``u_lookup.way_write[0]$_DFF_PP0_`` to ``u_lookup.u_way0.u_macro/A_WEN``
* output ports: ``g_tx_port[0].u_tx_port.tx_data[7]$_DFF_P_`` to ``PIN/tx0_data[7]``
* register inputs across clocks: ``g_tx_port[0].u_tx_port.u_buffer.read_gray[1]$_DFF_PP0_`` to ``g_tx_port[0].u_tx_port.u_buffer.u_read_pointer_sync.stage1[1]$_DFF_PP0_/D``
* register inputs across clocks and scan shift across clock trees: ``u_rx_port1.u_buffer.read_gray[0]$_DFF_PP0_`` to ``g_tx_port[0].u_tx_port.u_buffer.g_word[0].word[66]$_DFF_P_/SCD``
* register inputs from ports: ``rx1_start`` to ``u_rx_port1.start_q$_DFF_P_/D``
* register inputs within one clock: ``u_crossbar.out_word[104]$_DFF_PP0_`` to ``g_egress[1].u_egress.word[34]$_DFF_PP0_/D``
* register inputs within one clock and scan shift within one tree: ``g_egress[0].u_egress.g_line.stage1_last$_DFF_PP0_`` to ``g_egress[0].u_egress.g_line.stage2_last$_DFF_PP0_/D``
* scan shift across clock trees: ``u_lookup.stage2_key[13]$_DFF_PP0_`` to ``g_tx_port[1].u_tx_port.u_buffer.g_word[2].word[54]$_DFF_P_/SCD``
* scan shift from scan_in: ``scan_in[7]`` to ``u_rx_port1.u_buffer.g_word[7].word[65]$_DFF_P_/SCD``
* scan shift within one tree: ``g_egress[1].u_egress.g_line.frame_end[18]$_DFFE_PP0P_`` to ``g_egress[1].u_egress.g_line.frame_end[15]$_DFFE_PP0P_/SCD``

Fanout and repair buffers
-------------------------

The layout holds 7,450 buffers and inverters added by drive and timing repair. Each is traced up through other repair buffers to the cell or port that drives the original net. The buffers of one net are set against the fewest that a fanout of 8 needs for its loads, and its span is the bounding box of the driver and the loads.

=============================================  =====  =====  =======  ===========  ========================================
Original nets                                   Nets  Loads  Buffers  Fewest at 8                                     Names
=============================================  =====  =====  =======  ===========  ========================================
nets under 64 loads spanning 200 um or more    1,332  9,330    2,892          640  rebuffer 2513, fanout 195, load_slew 166
scan enable pins (SCE)                             2  9,495    1,655        1,355    rebuffer 1595, load_slew 35, fanout 25
nets under 64 loads spanning less than 200 um  1,007  6,896    1,378          224    rebuffer 1177, fanout 194, load_slew 7
reset nets                                        11  5,331    1,205          753   rebuffer 948, load_slew 132, fanout 125
other nets of 64 loads or more                    22  1,578      320          210                   rebuffer 274, fanout 46
=============================================  =====  =====  =======  ===========  ========================================

The nets with the most repair buffers:

======================================  ========  =====  =======  ===========  =========  =================
Driver                                      Kind  Loads  Buffers  Fewest at 8  Span (um)          Load pins
======================================  ========  =====  =======  ===========  =========  =================
scan_en                                     port  9,421    1,600        1,345      3,851           SCE 9421
_08173_                                    logic  5,134    1,137          733      3,824  RESET_B 5129, B 4
scan_mode                                   port     74       55           10      3,248       SCE 48, A 22
u_lookup.u_way0.u_macro                 register     23       23            3        646               D 23
_08238_                                    logic    128       21           18        445       A1 64, B2 63
g_tx_port[1].u_tx_port.u_buffer._0296_     logic     67       19            9      1,211              A2 67
g_egress[3].u_egress._1363_                logic     72       17           10        755       A1 55, B1 16
_10172_                                    logic     14       17            1      1,611         RESET_B 14
======================================  ========  =====  =======  ===========  =========  =================

The largest step is 8_detail_place, which adds 7,271 of the 7,450. A fanout of 8 alone needs 3,182 of the 7,450. 4,270 sit on nets of fewer than 64 loads, where the limit needs few, and 1,378 of these on nets that span less than 200 um, so they were added for slew or delay on the estimated wires rather than for fanout or length. The later timing repairs run with -skip_buffer_removal, so no repair buffer is taken out once it is placed. The class is larger than its fanout needs. A smaller count would need fanout trees for scan enable and reset built at the limit and a repair pass that removes the buffers that timing no longer needs.

Clock trees
-----------

The layout holds 2,554 clock tree cells, with the root muxes and clock gates. Each buffer or inverter of a tree is traced up to the port, mux or gate that the tree hangs on, and the trees of the word gates are summed. Leaves are the tree cells that drive sinks, set against the sinks in clusters of 7.

============================================================  =====  =======  =========  =====  ======  =========  =====  =======================================================================
Root                                                          Trees  Buffers  Inverters  Trunk  Leaves  Sinks / 7  Depth                                                                    Sinks
============================================================  =====  =======  =========  =====  ======  =========  =====  =======================================================================
clk_core                                                          1    1,465         27      5   1,126        790     16  flops 5490, clock gates 24, SRAM clock pins 10, root muxes 4, latches 1
u_cfg_clock_mux.u_cell (sg13g2_mux2_1)                            1        6         25     11      19         14     16                                                      flops 95, latches 1
u_rx0_clock_mux.u_cell (sg13g2_mux2_2)                            1       30          8      0      24         18      9                                                 flops 113, clock gates 8
u_tx_clock_ctrl.u_gate.u_cell (sg13g2_slgcp_1)                    1        3         32      0      21         17      5                                                                flops 114
u_rx2_clock_mux.u_cell (sg13g2_mux2_2)                            1       30          4      0      25         18      5                                      flops 113, clock gates 8, latches 1
u_rx1_clock_mux.u_cell (sg13g2_mux2_2)                            1       24          8      0      22         18      7                                      flops 113, clock gates 8, latches 1
u_rx_port*.u_buffer.g_word[*].u_word_gate.u_cell                 24        0        395      0     247        241      4                                                    flops 1680, latches 1
u_tx_clock_mux.u_cell (sg13g2_mux2_2)                             1       17          2      0      10          4      7                                                  flops 23, clock gates 1
g_tx_port[*].u_tx_port.u_buffer.g_word[*].u_word_gate.u_cell     24        0        407      0     255        240      4                                                               flops 1680
============================================================  =====  =======  =========  =====  ======  =========  =====  =======================================================================

The largest step is 13_final, which adds 2,500 of the 2,554. The trees hold 2,499 buffers and inverters, where a fanout of 8 alone would need 1,304 for the same sinks. Their 1,749 leaves are close to the 1,360 clusters of 7, so the surplus lies in the levels above the leaves. 908 of the cells are inverters, which stand in pairs, so a level built of them costs two cells. The upper levels carry each clock across the core and balance its arrivals, so the class is larger than the fanout limit needs but not larger than its trees need. A smaller count would need fewer levels above the leaves, which only a looser skew bound or sinks placed closer together would allow.

Unclassified
------------

===================================  =========  ==============  ========
Pattern                              synthesis  8_detail_place  13_final
===================================  =========  ==============  ========
_N_                                          0              58        58
eco_cell_N                                   0               0       255
g_egress[N].u_egress._N_                     0              28        28
g_egress[N].u_egress.u_bufferN._N_           0               2         2
g_gate[N].u_gate_sched._N_                   0              33        33
g_parser[N].u_parser._N_                     0              57        57
g_tx_port[N].u_tx_port._N_                   0              14        12
g_tx_port[N].u_tx_port.u_buffer._N_          0               8         8
u_arbiter._N_                                0              53        53
u_cfg._N_                                    0               2         2
u_crossbar._N_                               0              42        42
u_host_tx._N_                                0              16        16
u_lookup._N_                                 0               2         2
u_regs._N_                                   0              40        40
u_rx_portN._N_                               0               1         1
u_rx_portN.u_buffer._N_                      0               2         2
u_tx_monitor._N_                             0               2         2
===================================  =========  ==============  ========
