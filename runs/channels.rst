Congestion in the macro channels
================================

Runs ``gr_first``, ``gr_channels_kept`` and ``gr_channels`` took the clock tree database through global routing.
The block has two columns of five SRAMs whose pins face down into 80 um channels, and every wire to a macro leaves
through the mouth of its channel toward the centre.

Failing report lines
--------------------

The first route had 9,177 tracks of overflow against the adjusted capacity and 58 gcell edges with more wires than
free tracks. Its tightest gcell, from (748.8, 705.6) to (777.6, 734.4) um in the mouth of a west channel, asked for
145% of what detailed routing can fill, and 2.4% of the die was above 100%. The router's own lines are kept with the
tool's log excerpts.

Summed by 100 um square, the congestion report put 1,145, 1,065 and 821 tracks of overflow in the west channel under
``g_egress[1].u_egress.u_buffer1`` and 829 in the east channel under ``g_egress[2].u_egress.u_buffer0``. The nets
listed there belong to ``g_tx_port[1]`` and ``g_egress[1]``, whose cells the placer had packed into the channel
beside the macro pins. Lower layer adjustments (0.2 on Metal2 and Metal3) left the same gcell at 143%, so the cause
lay in the placement.

Fix
---

Global placement now puts a blockage with a density limit of 30% over each channel between two macros of a column.
The first try kept the blockages in the database, and the legalizer took them as hard: it moved cells by 38.7 um on
average and up to 802 um, the global route grew from about 4.8 to 8.2 m of wire, and setup failed by 1.47 ns. The
blockages are now removed right after global placement, so that the cells stay where the placer spread them.

With the channels eased, the overflow left was below the adjusted capacity of Metal2 alone (295 tracks at 0.65,
then 17 and 2 at 0.45 and 0.35, all with free tracks). The layer adjustments are now 0.25 on Metal2, 0.3 on Metal3
and 0.1 above, and the stage routes the whole block again after each repair and stops on any overflow in the final
congestion table.

Results
-------

=================  ===================  ==================  ===========  =============
Run                overflow (tracks)    tightest gcell      WNS (ns)     wire (um)
=================  ===================  ==================  ===========  =============
gr_first           9,177                145%                0.689        5,048,442
gr_channels_kept   23,429               134%                -1.470       8,201,412
gr_channels        295                  97%                 0.955        4,721,467
route_2            0                    114%                0.808        4,803,158
=================  ===================  ==================  ===========  =============

The wire lengths are the global router's. The detailed route of ``route_2`` came to 3,736,429 um with no violation.
