Routing, extraction and the final layout
========================================

Runs ``route_1`` and ``route_2`` took the block from the global routes through detailed routing, fill and the final
views. Both routed with no violation and no antenna fault, in about 8 s of detailed routing on 8 threads.

Timing without parasitics
-------------------------

The first report on the detailed routes showed 375 hold misses into the SRAM data pins, the worst at
``g_egress[0].u_egress.u_buffer1.u_macro/A_DIN[27]`` with -0.69 ns at the slow corner. Its trunk nets showed 0.02 pF
where the global-route estimate had 0.06 pF, so the timer held pin loads alone: the extraction had not been handed
to it. The stages now write the extracted parasitics to a SPEF and read it back before timing.

Hold after routing
------------------

On the extracted routes a single scan path missed hold by 0.011 ns in the shift mode at the fast corner. Hold
buffers placed on estimated wires can come out with less delay once routed, so the detailed routing stage now
repairs hold once on the extracted routes, with the SRAM margin of 0.1 ns, and routes again only the nets that this
touches.

Load at sign-off
----------------

The timing checks of sign-off on ``route_1`` failed electrical on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_egress[2].u_egress.read_data[49]$_DFF_PP0_/Q 303.3 fF (at most 300)

Sign-off reads the slow corner with 12% more capacitance than our nominal extraction, which our own limit report
did not see. The repairs of drive limits at global routing and after detailed routing now keep a margin of 15% on
slew and capacitance. ``route_2`` passed slack, electrical and clocks.

Results
-------

==========================  ============  ============
Figure                      route_1       route_2
==========================  ============  ============
setup WNS, slow (ns)        0.797         0.808
setup TNS, slow (ns)        0.000         0.000
worst hold, all scenes      0.067         0.073
overflow (tracks)           0             0
router violations           0             0
cell area (um2)             924,051       926,531
utilization                 61%           61%
sign-off setup slack (ns)   0.735         0.695
sign-off hold slack (ns)    0.075         0.078
sign-off electrical         1 pin over    pass
==========================  ============  ============

The worst hold is over the functional and shift modes at both corners. Utilization counts the cells and the macros
over the core. The clock trees of ``route_2`` on the extracted routes, without the constraints' derates:

================  ======  =====  ==============  ============  =========
Domain            Corner  Sinks  Earliest (ns)   Latest (ns)   Skew (ns)
================  ======  =====  ==============  ============  =========
clk_core          slow    7181   1.941           2.163         0.223
clk_cfg           slow    95     1.819           1.894         0.075
rx_clk0           slow    674    1.432           1.569         0.137
rx_clk1           slow    674    1.212           1.328         0.116
rx_clk2           slow    674    1.095           1.183         0.089
tx_clk            slow    128    1.103           1.190         0.087
clk_core+clk_cfg  slow    7276   1.819           2.163         0.344
clk_core          fast    7181   0.881           0.989         0.107
clk_cfg           fast    95     0.833           0.860         0.027
clk_core+clk_cfg  fast    7276   0.833           0.989         0.155
================  ======  =====  ==============  ============  =========

The receive and transmit trees at the fast corner have skews of 0.035 to 0.057 ns. The whole sign-off run on
``route_2`` is recorded below once it ends.

Larger core
-----------

While these runs went on, the floorplan was changed to size the core on the placed cell area of ``route_2``
(926,531 um2) at 52%, which gives a die of 2699.04 by 1349.46 um. Run ``route_3`` took that floorplan, with no other
change, through the whole flow in a separate build folder. It routed with no overflow and no violation, and the
clock report passed at both corners.

=========================  ============  ============
Figure                     route_2       route_3
=========================  ============  ============
die (um)                   2494 x 1247   2699 x 1349
setup WNS, slow (ns)       0.808         1.109
worst hold, all scenes     0.073         0.086
clk_core latest, slow      2.163         2.143
clk_core+clk_cfg skew      0.344         0.229
utilization                61%           52%
=========================  ============  ============

Sign-off was not run on ``route_3``.
