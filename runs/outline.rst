Outline at 52% as placed, and the port buffers
==============================================

Run ``route_2`` had been sized on the synthesized area at 52%, and as routed it filled 60.8% of its core
(sign-off's ``utilisation_pct``). Scan, the clock trees, hold repair, port and fanout buffers and the tie cells of
the macros' BIST and mask pins had added 41% to the standard-cell area, 926,531 um2 against 658,957.

Fix
---

The floorplan now sizes the core on that placed area, kept as a frozen figure in the floorplan script, and the
floorplan check holds the frozen area to 52% and the placed design below it. Run ``route_3`` used it.

The first whole sign-off run on ``route_3`` failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

The placed netlist had a buffer on every scan input, and after the clock tree stage the ports of chains 0 and 1
drove a flop's scan pin directly. Timing repair had taken the two buffers out as a setup move. Repair now keeps
every buffer, and run ``route_4`` has all eight scan input buffers back. The run was stopped during DRC, so its DRC,
LVS, power and gate-level figures were not seen.

Results
-------

==========  ==============  =================  ==============  ============  ===========
Run         die (um)        utilization        WNS slow (ns)   hold (ns)     port check
==========  ==============  =================  ==============  ============  ===========
route_2     2,494 x 1,247   60.8%              0.808           0.073         pass
route_3     2,699 x 1,349   52%                1.109           0.086         2 misses
route_4     2,699 x 1,349   52%                0.997           0.086         pass (netlist)
==========  ==============  =================  ==============  ============  ===========

WNS and hold are the flow's own figures on the extracted routes. The whole sign-off run of ``route_4`` is recorded in
the run list of sign-off and in the README.
