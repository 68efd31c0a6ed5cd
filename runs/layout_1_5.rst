Layout of release 1.5
=====================

Release 1.5 is laid out on the outline, pins, pin shapes and pin order of 1.4, at 7.5 ns. Its goal of at most
37,500 placed standard cells, spare cells included, was the figure that took the most runs. Release 1.4 had 36,826.
The layouts below were each built whole by ``make layout`` from the commit named, and the counts come from
``scripts/cell_classes.py`` on their final DEF, with the spare cells added.

First layouts
-------------

The first RTL of 1.5 worked out each gate-check threshold with a serial multiplier of its own, eight in all. That
took synthesis from 28,730 to 30,077 cells and the layout (``flow15a``) to 38,147 placed cells. One multiplier
serving every threshold in passes of 12 cycles (``swf_window_time``) took synthesis to 28,864 (review row Y4), and
the layout to 37,973 (``flow15c``).

A later layout (``flow15e``, and ``flow15f`` beside it, the same RTL without the multiplier's clock gate) stopped at
global routing with Metal4 two tracks over, at both inner corners of the channel under the second macro from the top
of each column (x 800 and 1,897 um, y 817 um)::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (820.8, 820.8) (849.6, 849.6) um: 115% of what detailed routing can fill

The vertical wires that pass a column's inner edge meet the cells of the channel mouth there, and on the east side
the host output buffer, which sits between the host egress's macros and the south pins. Each channel's partial
blockage (30% of cells) now reaches 30 um past the macros' inner edge, and no later layout overflowed.

Hold cells at the SRAM inputs
-----------------------------

The layouts of the 1.5 RTL came out between 37,341 and 37,953 placed cells, where the 1.4 RTL with the same clock
scripts gave about 36,900. The largest growth was in hold cells at the SRAM data inputs: 715 in ``flow15i`` against
407 in a layout of the 1.4 RTL. The cause, found in the clock paths, was the spread of the SRAMs' clock arrivals
within a column, up to 0.16 ns, which the tree script's estimate did not see (run record *Spread of clk_core over
every sink*, section Arrivals within an SRAM column). With each SRAM's leaf buffer at the column's inner edge the
SRAMs of a column arrive within 0.02 ns, and the hold cells at the SRAM inputs fell to 473.

One attempt did not help. Hold repair with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, so that it would take delay
cells in place of chains of small buffers, gave 1,043 hold cells in place of 952 (``flow15j``), 469 of them
``sg13g2_dlygate4sd3_1`` and 172 ``sg13g2_buf_4``, and it was taken back.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed cells with spares
     - Hold cells
     - Flow setup, functional slow (ns)
   * - ``flow15a``
     - a multiplier per threshold
     - 38,147
     - not counted
     - +1.146
   * - ``flow15c``
     - one shared multiplier
     - 37,973
     - not counted
     - +0.276
   * - ``flow15d``
     - SRAM columns aimed at 0.30 ns
     - 37,736
     - 1,167
     - +0.222
   * - ``flow15g``
     - channel blockages past the inner corners
     - 37,341
     - 994
     - +1.124
   * - ``flow15h``
     - drop bound 6.6 ns
     - 37,531
     - 856
     - +1.274
   * - ``flow15i``
     - clock-gated thresholds
     - 37,953
     - 915
     - +1.136
   * - ``flow15j``
     - hold repair without the small buffers (taken back)
     - 37,883
     - 1,043
     - +1.138
   * - release candidate
     - SRAM leaves at the column edge, lead 0.28 ns
     - 37,388
     - 756
     - +1.369

The counts move by up to 600 cells between layouts whose inputs differ in one small way, mostly in repair buffers
and the clock tree. The release candidate meets the goal by 112 cells, and the margin rests partly on that spread.
We did not measure how the count varies between layouts of one set of inputs, since the flow gives the same layout
each time.
