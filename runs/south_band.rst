Fencing the port units into the south band
==========================================

On the routed ``route_1`` the receive and transmit trees did not keep to the south band. ``rx_clk0`` had tree
buffers up to y = 1017 um, because the placer put the word registers of the receive crossing buffer of port 0 next
to the parsers in the centre, and the gated ``tx_clk`` tree reached y = 665 um. We tried an inclusive region below
the lowest macros (y up to 319 um) for the port units, in a separate build folder, with everything else as in
``route_1``.

Failing report lines
--------------------

In run ``south_band``, with the receive and transmit ports, their clock monitors and the stop logic of ``tx_clk`` in
the region, the first global route stopped with 13,248 tracks of overflow and 11% of the die above capacity. The
router counted 800 nets that had to cross the channel of egress port 2, from (1706.4, 432.0) to (2494.6, 525.6) um,
over 359 tracks. In run ``south_band_rx``, with the receive ports alone in the region, it still had 795 such nets
and 14,847 tracks of overflow.

Diagnosis
---------

The egress units feed their class buffers from the channels between the macros and the transmit buffers from
there. Once the port logic is held in the band, the egress logic of ports 2 and 3 has to reach both the SRAM pins
above the band and the fenced cells below them through one channel mouth, and the lower SRAM of each column covers
the Metal2 to Metal4 tracks between the two.

Result
------

==================  =====================  =============  ===========
Run                 overflow (tracks)      tightest       routed
==================  =====================  =============  ===========
route_1 (no fence)  0                      114%           yes
south_band          13,248                 509%           no
south_band_rx       14,847                 320%           no
==================  =====================  =============  ===========

The fence was taken out again. The line clock trees therefore still leave the south band, which stays open. A fix
would have to move the receive buffers' word registers and the transmit buffers toward the south band without
drawing the egress logic after them, for example by a region for the port-clock side alone together with a wider
channel under the lowest macro of each column. That changes the floorplan and was not tried.
