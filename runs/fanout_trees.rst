Fanout trees for scan enable and resets
=======================================

Every scan flop takes the scan enable on its SCE pin and most take a reset on RESET_B, so a handful of nets reach
thousands of pins across the whole die. The kit's Liberty limits every output to a fanout of 8. Until now these nets
were buffered by whatever pass met them first: the repair inside timing-driven global placement, then
``repair_design`` at global placement, detail placement, clock tree and global route. Release 1.1 ends with 1,657
buffers and inverters on the scan nets and 1,242 on the resets (counted from driver to pin, synthesis inverters
included), where trees at a fanout of 8 need about 1,360 and 765.

The new stage ``flow/fanout_trees.tcl`` goes between scan stitching and detail placement. It reads
``7_scan_chains.odb``, takes out every buffer and inverter between the drivers of these nets and their pins, builds
a tree for each net by location and writes ``7_fanout.odb``. The make chain and detail placement do not read that
database yet, so the runs below fed it to detail placement by hand.

The nets
--------

The stage finds the nets by query. The scan nets are those of the ports ``scan_en`` and ``scan_mode``. A reset net is
any net with a logic driver that reaches 8 or more RESET_B pins through buffers and inverters. On the current
netlist that gives twelve nets:

==============  =================================  ============================================================  =====
Tree            Net (driver)                       What it carries                                               Sinks
==============  =================================  ============================================================  =====
scan_en         ``scan_en`` (port)                 SCE of 9,421 flops and of the ``tx_clk`` stop gate            9,422
scan_mode       ``scan_mode`` (port)               SCE of 48 word gates, 22 reset OR gates, 5 mux selects           75
reset_tree_1    ``_05394_`` (``_08138_``)          core reset from ``u_core_reset_sync``, inverted               5,134
reset_tree_2    ``u_cfg._025_`` (``u_cfg._322_``)  configuration reset from ``u_cfg_reset_sync``                    44
reset_tree_3-5  ``u_rx_portN`` resets (OR2)        receive domain resets, 26 RESET_B each                           26
reset_tree_6-8  ``g_tx_port[N]`` resets (NOR2)     transmit domain resets, 20 RESET_B and 5 logic pins              25
reset_tree_9    ``_07526_`` (``_10270_``)          request from ``rst_core_n`` to port resets and monitor syncs     14
reset_tree_10   ``_07666_`` (``_10410_``)          request from ``rst_core_n`` to transmit reset syncs               8
==============  =================================  ============================================================  =====

Each sink keeps the polarity that it had. The core reset reaches its 5,129 RESET_B pins through one inversion and
its four NOR3 inputs without one, and the transmit resets likewise, so each of these trees has one inverter at its
root and buffers below it.

Where the buffers of 1.1 came from
----------------------------------

We counted the buffers and inverters on these nets at every stage of the current flow (run ``fanout_base``) and of
release 1.1. Most of them are placed during global placement, where the timing-driven repair grows the design by
7.5% and builds the scan enable tree of 1,585 cells (the ``rebuffer*`` class of ``runs/cells.rst``). The scan nets
are held constant in both modes, so later repair adds only 35 cells to ``scan_en`` and 38 to ``scan_mode``, most of
them at global route. The resets grow at every stage, because repair also buffers nets ahead of set and reset pins
that its crosstalk estimate finds weakly held (it reported 90 such nets at the clock tree stage of ``fanout_base``
and 18 at global route).

Trees
-----

The sinks of each polarity are cut in two across the longer side of their bounding box, each half taking a share of
the clusters in proportion to its pins, until no cluster holds more than 8. A leaf buffer stands at the centre of
its cluster, and the leaves are clustered the same way for the next level, up to 8 nodes or fewer. Those hang on a
root cell at their centre, which a trunk of buffers every 800 um joins to a last buffer beside the driver, or at the
pin for a port, so that every input port still meets a buffer first. The driver takes its top level directly only
where it lies within 25 um.

No tree cell may stand on a macro, in its 6 um halo, in the channel below it, or in the 10 um strip between a macro
column and the core edge. These areas are widened by 15 um for half the widest buffer and for legalization, and a
cell that falls inside is moved to the nearest edge. This puts the leaves of the 518 flops placed in the channels at
the channel mouths: 144 leaves (71 scan enable, 73 reset) have sinks in a channel, and they lie up to 749 um from
their sinks' centre. Elsewhere a leaf stands a median 2.8 um from its sinks' centre.

Sizes come from the load, pins plus wire of a rectilinear spanning tree at the platform's 0.173 fF/um:

* A reset cell takes one unit of drive per 0.05 pF, which keeps the slow corner's output slew near 0.33 ns
  (sg13g2_buf_1 gives 6.3 ns/pF). It also takes one unit per 50 um of its wire. On the first trees, sized for the
  load alone, the crosstalk estimate flagged reset nets from about 120 um of wire on, and stronger drivers cured
  all but the longest of them.
* A scan cell takes one unit per 0.1 pF, since scan enable switches only between shift and capture.
* After placement estimates, a cell whose net is slower than 0.5 ns (reset) or 1.0 ns (scan) takes the next size.

A tree whose every net holds 8 pins or fewer and uses at most half of the 2.507 ns slew limit and half of its
driver's capacitance limit (0.3 pF per unit of drive) has its cells and nets marked dont_touch. All twelve trees met
this on run ``fanout_trees``. The drivers' own nets are left to repair. In a copy of the stage with 0.6 pF per unit
and no resizing, the check refused the scan enable tree (slew 2.089 ns, 1.10 of its capacitance limit) and the
``scan_mode`` tree, and marked only the 794 reset cells.

===============  ======  ========  =====  ========================  ==============  ==========  ==========
Tree              Sinks   Removed  Cells  Levels (leaves first)     Root and trunk  Slew (ns)   Cap share
===============  ======  ========  =====  ========================  ==============  ==========  ==========
scan_en           9,422     1,585  1,352  1,178 / 148 / 19 / 3      4               0.930       0.48
scan_mode            75        18     15  10 / 2                    3               0.493       0.24
reset_tree_1      5,134     1,016    740  642 / 81 / 11 / 2         4               0.611       0.15
reset_tree_2         44        11     10  6                         4               0.171       0.09
reset_tree_3-5       26     4 - 5      6  4                         2               0.158       0.08
reset_tree_6-8       25         5  6 - 7  3                         3 - 4           0.175       0.09
reset_tree_9         14         6      4  2                         2               0.165       0.04
reset_tree_10         8         6      2  (none)                    2               0.200       0.05
===============  ======  ========  =====  ========================  ==============  ==========  ==========

The slews are the placement estimates at the slow corner from ``reports/fanout_trees.rpt``. The scan trees use
sg13g2_buf_1 to buf_4, and the reset trees buf_2 to buf_16 (70 buf_16 on the core reset, mostly at channel mouths
and on the upper levels), with one inverter at each inverted root.

Runs
----

All runs start from the same ``7_scan_chains.odb`` of ``build/flow`` and use the stage scripts of commit c4b4673.
The counts and the timing per tree were read from each run's databases in separate sessions. Only the figures
named as such come from the flow's own reports.

* ``fanout_base``: the current flow from detail placement to the final stage (``build/fanout-base``).
* ``fanout_trees``: ``flow/fanout_trees.tcl`` as committed, then the same stages (``build/fanout-dev3``, whose
  ``7_scan_chains.odb`` is the stage's ``7_fanout.odb``).
* ``release_1_1``: release 1.1 from its release commit (``build/release-fb682e2``). Up to ``11_eco`` this is the
  1.0 layout that the 1.1 ECO started from, and the final layout is that of the ECO.

Buffers and inverters from driver to pin, scan nets and reset nets:

================  ====================  ====================  ====================
Stage             fanout_base           fanout_trees          release_1_1
================  ====================  ====================  ====================
7_scan_chains     1,603 / 1,068         1,603 / 1,068         1,595 / 1,100
7_fanout          -                     1,367 / 794           -
8_detail_place    1,604 / 972           1,367 / 794           1,595 / 1,157
9_clock_tree      1,613 / 1,108         1,367 / 794           1,598 / 1,189
10_global_route   1,674 / 1,151         1,367 / 794           1,653 / 1,212
11_eco            1,676 / 1,151         1,367 / 794           1,655 / 1,212
13_final          1,676 / 1,151         1,367 / 794           1,657 / 1,242
================  ====================  ====================  ====================

Repair added nothing to the trees of ``fanout_trees`` at any stage, and the ECO stage added no port buffer to the
scan ports. The fanout limit alone needs 1,360 scan and 765 reset cells for these sinks. The 7 and 29 above that are
the roots, trunks and port buffers. The trees take 10,193 um2 (scan) and 12,508 um2 (reset), against 11,445 and
9,096 um2 in ``fanout_base``. The reset trees are larger because of the sizing for crosstalk.

Timing
------

Recovery and removal were timed on every RESET_B pin of each tree, in the functional mode at both corners. The
arrival window runs from the earliest arrival of a removal path to the latest of a recovery path, from the
launching clock edge. These figures are from the final stage with extracted parasitics.

=====================================  ==============  ==============  ==============
Core reset (``reset_tree_1``)          fanout_base     fanout_trees    release_1_1
=====================================  ==============  ==============  ==============
recovery slack, slow / fast (ns)       1.456 / 4.861   4.793 / 6.174   1.775 / 4.987
removal slack, slow / fast (ns)        1.220 / 0.470   1.344 / 0.550   1.080 / 0.416
arrival window, slow (ns)              3.219 - 7.647   3.595 - 4.454   3.085 - 7.450
arrival spread, slow / fast (ns)       4.428 / 1.831   0.859 / 0.409   4.364 / 1.808
=====================================  ==============  ==============  ==============

The core reset now releases every flop 4.5 ns after the edge at the latest, well within the 7.5 ns cycle. The other
synchronized resets (trees 2 to 8) have at least 6.344 ns of recovery slack and 0.872 ns of removal slack at the
slow corner (0.329 ns at the fast one), with spreads of 0.347 ns or less. In ``fanout_base`` the worst of them was
the ``u_rx_port0`` reset, with 0.639 / 0.228 ns of removal and a spread of 1.024 ns. Trees 9 and 10 are set from the
``rst_core_n`` pin, whose hold paths are false, so only their recovery is timed: 3.033 and 5.083 ns at the slow
corner, against 2.400 and 2.655 ns before. No recovery or removal check fails in any run.

The shift constraints hold ``scan_en`` at 1, so no path from it is timed there. We released that constant in a
separate timing session and timed ``scan_en`` as the other shift inputs are timed (8.0 ns late, 0.0 ns early,
against the mean arrival of ``clk_test``) at all 9,422 SCE pins:

===========================  ==============  ==============  ==============
scan_en in shift mode        fanout_base     fanout_trees    release_1_1
===========================  ==============  ==============  ==============
setup slack, slow / fast     3.030 / 8.248   6.392 / 9.567   1.635 / 7.563
hold slack, slow / fast      0.205 / 0.031   2.838 / 1.134   0.519 / 0.153
latest arrival, slow (ns)    18.259          15.030          19.687
===========================  ==============  ==============  ==============

The flow's own reports of the final stage (``final_timing.rpt``, ``final_scenes.rpt``, func_slow):

=====================  ============  ============
                       fanout_base   fanout_trees
=====================  ============  ============
clk_core WNS (ns)      1.111         0.811
asynchronous WNS (ns)  1.456         3.033
setup, shift_slow      4.011         3.798
hold, func_fast        0.105         0.101
design area (um2)      1,819,970     1,825,668
=====================  ============  ============

Neither run has a slew, capacitance or fanout violation in ``final_limits.rpt``, an overflow in the final
congestion report of global route, or a violation in ``detail_route_drc.rpt``. The global route of
``fanout_trees`` asks for 1.9% more tracks (497,739 against 488,578). No tree cell stands in a channel after detail
placement or in the final layout.

What is open
------------

* Setup slack on ``clk_core`` is 0.3 ns lower than in ``fanout_base`` (0.811 against 1.111 ns at the final stage,
  1.061 against 1.228 ns after detail placement), and the worst path moved from an SRAM read to a parser to
  arbiter path. At detail placement the rebuffering step of setup repair was taken back in ``fanout_trees`` and
  kept in ``fanout_base``. With the tree cells left free and only the nets marked, detail placement came to
  1.238 ns, but repair then cut the tree down to 1,984 sg13g2_buf_1 (from 1,277) and undid the sizing. We kept both
  marked. The cause was not followed further.
* The crosstalk estimate still finds 12 reset nets weakly held after detail placement (worst 0.69 of the supply),
  all of them leaves of the core reset at a channel mouth, whose wires run up to 750 um into the channel. After
  global route it finds 14 to 19 (worst 0.83, the root net of ``reset_tree_6``). Buffers in the channels or a wider
  spacing on these nets would cure them. In a trial without the marks, repair buffered 241 of the 794 reset nets
  again, all but one of them long nets driven by sg13g2_buf_4 or larger. The estimate is the router's own. No crosstalk analysis of the routed layout was run, and sign-off does not make
  one.
* Timing-driven global placement still builds its own trees on these nets, and this stage throws 2,671 cells away.
  Keeping the placer from them was not tried.
* The timing of ``scan_en`` in shift mode uses our own input delays, as the shift constraints give none.
* Sign-off was not run on ``fanout_trees``, and nothing was checked beyond the final stage (no GDS, LVS or DRC deck).
  The flow's ``flow/spares.tcl`` also reads ``7_scan_chains.odb``, and the order of the two stages is still to be set.
