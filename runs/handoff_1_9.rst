Hand-off of release 1.9
=======================

Release 1.9 is a new layout of the RTL with the mended control slave, so every view of the hand-off is new. The layout
and its views were built at commit 5c375cf. We built the hand-off of release 1.8 at its release commit and compared
the two for the integration notes. Sign-off was not part of these runs, and the sign-off runs of 1.9 were not finished
when this record was written.

Runs
----

The runs in the table used the make targets of their commit, with four threads for the layout sessions and eight
for detailed routing, one run at a time. The layout and the 1.9 hand-off had been run before the other runs, and
their times were not taken with them. Two scripts of the project, a reading of the models in Python and two timer
sessions were also run by hand, as the later sections say.

.. list-table::
   :header-rows: 1

   * - Commit
     - Target
     - Result
     - Time
   * - 5c375cf
     - ``make layout``
     - final layout in ``build/flow``, with the clock report and the picture
     - about 7 min (run record "Layout of release 1.9")
   * - 5c375cf
     - ``make handoff``
     - passed at both grades
     - about 2 min, from the times of its files
   * - 14740d5
     - ``make handoff-fails``
     - every check failed on its bad case
     - 7 s
   * - 196c97d
     - ``make release RELEASE=1.8``
     - the 1.8 layout in ``build/release-196c97d``, with the released sums
     - not taken
   * - 196c97d
     - ``make release RELEASE=1.8 RELEASE_RUN=handoff``
     - passed at both grades
     - 80 s

Commit 14740d5 adds records alone to 5c375cf, so ``make handoff-fails`` ran the make files and scripts of 5c375cf.
The hand-off of 1.8 was started from the tree at 5c375cf, and its make ran in the export of 196c97d. The md5 sums
of both releases:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.9
     - Release 1.8
   * - final DEF
     - ``1b3bf7c36a83b3ea0d3bd5a2ee738951``
     - ``15763d90e56320736caa3d717a94b38e``
   * - final database
     - ``e85c3e57bf8f93848ffe8be2f58904cd``
     - ``58bc9b908964d227ab67814fc95c9803``
   * - filled GDS
     - ``22a6f0cc27d0a6115f0b85cee9284c8c``
     - ``f54a9331f750005f4473de4b7a01da4a``
   * - final netlist
     - ``4e2bfd5948dacc1f5f9e8da2c6499955``
     - ``64a84dc7b6dd54512b06b49fffa80b22``

The final DEF, database, filled GDS and netlist of 1.8 have the sums of its release. The hand-off of 1.8 gave every
figure of 1.8 that the integration notes quoted before this release again: the view check's table, the antenna
summary, the clock arrivals and the 1.8 column of the port timing against 1.7.

Hand-off
--------

The four SDC files passed their stand-alone read at their grade's period, and the antenna comparison found every
pin of the abstract equal to the DEF::

    150mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 6.667 ns
    133mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 7.5 ns
    PASS antenna: 285 signal pins of build/flow/handoff/swf_top.lef carry the figures of build/flow/13_final.def, 280 of them with a gate or diffusion area

The antenna script summed, on 1.9 and on 1.8::

    pins: 285 signal pins, 155 inputs without a diode, 5 inputs that reach no gate
    gate: smallest 0.1807 um2 on cfg_araddr[10], largest block wire on a bare input 15.20 um2
    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.20 um2 (cfg_wdata[1])

    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.44 um2 (cfg_wdata[27])

The abstracts differ in the antenna figures of 67 pins: their metal areas and ratios, and on nine inputs and one
output the layer on which the gate or diffusion area is given. No gate or diffusion area changed. Two inputs allow
less than 33.4 um2 of chip metal, ``cfg_wdata[1]`` (33.69 um2 in 1.8) and ``rx1_data[6]`` (34.12 um2), and 30 pins
allow less than in 1.8.

The view check's largest differences over the 277 budgeted ports, model less block, in ps. The two grades gave the
same figures on each layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.9
     - Hold, 1.9
     - Setup, 1.8
     - Hold, 1.8
   * - slow
     - -3.2 (``scan_out[6]``)
     - -2.7 (``cfg_bresp[1]``, ``cfg_rresp[1]``)
     - -2.4 (``scan_out[6]``)
     - -2.6 (``cfg_bresp[0]``, ``cfg_rresp[0]``)
   * - typ
     - -1.0 (``scan_out[5]``, ``[6]``)
     - -1.6 (``host_out_tdata[4]``, ``[6]``, ``[8]``, ``[13]``, ``[17]``, ``[31]``, ``host_out_tlast``)
     - -1.0 (``scan_out[5]``)
     - -1.5 (``host_out_tdata[3]``, ``[4]``, ``[6]``)
   * - fast
     - -0.8 (``scan_out[3]``, ``[5]``)
     - -1.0 (``cfg_wready``)
     - -0.8 (``scan_out[5]``)
     - -1.0 (``cfg_wready`` and four ``host_out_tdata`` bits)

``make handoff-fails`` failed each check on its bad case. The fast model given as the slow one now fails first at
``cfg_araddr[10]`` by +0.4391 ns on a rising setup (+0.5290 ns on 1.8)::

    150mhz: FAIL pins: tx0_valid is not in both the abstract and the model
    150mhz: FAIL pins: tx0_valid is not in both the abstract and the netlist
    150mhz: FAIL timing: cfg_araddr[10] setup rise differs by +0.4391 ns, over the bound of 0.005
    150mhz: FAIL block: build/flow/handoff-work/bad/150mhz/limits/models/swf_top_slow.lib gives the input cfg_araddr[0] no max_transition
    every hand-off check failed on its bad case, at both grades

The pin lists of the two releases are equal byte for byte, and so are the die area and the pin section of the two
final DEF files. The abstracts are equal once their antenna lines are taken out. The four SDC files of each grade are
equal to those of 1.8 once the reference pins are taken out, and the reference pins name other registers at all seven
references, the same at both grades. The three SPEF files of 1.9 are equal to one another byte for byte.

Models against 1.8
------------------

``scripts/model_moves.py`` was run by hand on the two hand-off folders and exited with 1 in 3 s. The first model
compared is the slow one of the 150 MHz grade::

    python3 scripts/model_moves.py build/release-196c97d/build/flow/handoff build/flow/handoff --report ...
    pins 285 -> 285, arcs 705 -> 705, tables 2184, values 9513
    STRUCTURE arc scan_out[6] from rx_clk0 rising_edge (early) only in before
    STRUCTURE arc scan_out[6] from rx_clk0 rising_edge (late) only in before
    STRUCTURE arc scan_out[6] from rx_clk1 rising_edge (early) only in after
    STRUCTURE arc scan_out[6] from rx_clk1 rising_edge (late) only in after
    arcs that move: 703, tables: 2163

Each model fails on the four arcs of ``scan_out[6]``, whose chain now ends on a flop of ``rx_clk1``, and on the
tables written on other index points, 1,949 of 2,184 at the slow corner and 1,877 and 1,868 at the typical and fast
ones. The script's table of largest moves covers the rest alone and cannot stand for the port timing, as for 1.8.

For the notes' table of port timing we read each slow and fast model of both releases at an ideal input edge and
20 fF of load, by linear interpolation in the tables, with a few lines of Python on the script's parser that were not
kept. On the 1.8 models this gives every figure of the 1.8 column of the notes' table against 1.7, so the reading
matches the earlier one. The models of the two grades gave the same figures to 1 ps. With the same parser the
150 MHz and 133.3 MHz models of 1.9 hold the same 2,192 tables at each corner. Three tables at the typical corner
(the rise transition of the arcs of ``tx2_valid``) and three at the fast corner (the fall transition of those of
``tx1_error``) have one load point more in one grade, and give the same value at 20 fF. Where the index points are
equal the values differ by 0.02 ps at most at the slow corner, 0.03 ps at the typical and 0.04 ps at the fast one
(``scan_out[7]``). Those of 1.8 were all on equal points and differed by 0.01 ps at most.

The models of both releases hold two arcs on ``cfg_bvalid`` and two on ``cfg_rvalid``, a rising-edge arc from
``clk_cfg`` for the late and the early delay, and ``rst_cfg_n`` has one arc, its setup at ``clk_cfg``. In 1.9 the
two outputs are cleared through the reset pins of the synchronizer's second flop and of their own flops, and a timer
does not time through a reset pin unless told to. We therefore timed the clear in a timer session by hand, on the
hand-off netlist and parasitics of each release, with arcs through reset pins enabled, an ideal falling edge on
``rst_cfg_n``, 20 fF on the outputs and no derate. The same session on 1.9 with those arcs left off found no path,
as the model writer's sessions leave them:

.. list-table::
   :header-rows: 1

   * - Path, fall of ``rst_cfg_n`` to the fall of the output
     - 1.9, slow (ns)
     - 1.9, fast (ns)
     - 1.8
   * - to ``cfg_bvalid``, shortest and longest
     - 3.374, 3.384
     - 1.403, 1.406
     - no path
   * - to ``cfg_rvalid``, shortest and longest
     - 3.413, 3.424
     - 1.414, 1.417
     - no path

The path passes the input buffer, the gate that holds the reset off in the shift mode, three buffers, the clear of
the synchronizer's second flop, the reset buffers of the slave and the clear of the output flop, and leaves through
two hold buffers and the output buffer. In 1.8 the outputs were cleared synchronously, so no such path existed.

``rst_core_n`` needs 0.906 ns more setup at ``clk_core`` in the slow model than in 1.8, and its drop arcs are 0.35
to 0.96 ns longer. A second session by hand on each release's hand-off netlist, parasitics and 150 MHz constraints at
the slow corner shows why. In 1.9 the pin reaches its first gate inside the block (``_08074_``, about 933 um along
the south edge) through the input buffer and twelve repair buffers, at 1.65 ns. In 1.8 it reached its first gate
(``_08044_``, about 767 um along) through the input buffer and four, at 0.70 ns. The gate feeds the core reset tree
and the drop of the transmit pins in both layouts. The flow's own final timing report of each layout gives the drop
bound 0.667 ns to spare on 1.9 (``rst_core_n`` to ``tx0_data[5]``) and 1.014 ns on 1.8 (to ``tx0_data[1]``), at
150 MHz with the derates.

Clock report
------------

``make clock-report`` ran as part of ``make layout``. Against the clock report of the layout that ``make release
RELEASE=1.8`` built::

    clk_core         slow      7220     1.850     2.283     2.151     0.433     0.166  pass
    clk_core spread 0.433 ns at the slow corner: 6.5% of a 6.667 ns period
    clk_core         slow        10     1.850     1.881     0.301     0.105

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - ``clk_core`` sinks
     - 7,220
     - 7,220
   * - ``clk_cfg`` sinks
     - 138
     - 140
   * - ``clk_core`` spread, slow and fast (ns)
     - 0.455, 0.268
     - 0.433, 0.246
   * - ``clk_core`` mean arrival, slow and fast (ns)
     - 2.008, 0.965
     - 2.151, 0.999
   * - SRAM lead over the registers' mean, slow and fast (ns)
     - 0.291, 0.176
     - 0.301, 0.147
   * - Largest spread of another clock, slow (ns)
     - 0.203 (``rx_clk1``)
     - 0.186 (``rx_clk2``)

Every tree passed its bounds at both corners. The shift mode's reports give the same ``clk_core`` figures. The fill
script's own check passed on every layer when ``make layout`` filled the 1.9 layout::

    fill: 699465 tiles into swf_top, 7 layers, 106 s; density met on every filled layer

GDS against 1.8
---------------

The XOR target left the build with the ECO targets of 1.7, so ``scripts/gds_xor.py`` was run by hand on the two
filled GDS files with four jobs, in 3 min 55 s::

    python3 scripts/gds_xor.py build/release-196c97d/build/flow/13_filled.gds build/flow/13_filled.gds --top swf_top \
      --names $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp --jobs 4
    1/22     Activ.filler                 6773       6773         0         0          0        0.000  same
    125/0    TopVia1.drawing             20346      20346         0         0          0        0.000  same
    126/0    TopMetal1.drawing           10315      10315         0         0          0        0.000  same
    126/22   TopMetal1.filler            14729      14729         0         0          0        0.000  same
    40 layers compared in 235 s

It exits with 1 and lists 21 layers that differ: Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5 with their fill,
the Metal1 pins and labels, and Via1 to Via4. The Activ fill, TopVia1, TopMetal1 with its fill, pins and labels, the
pins and labels of Metal2 to Metal4, the resistor marks, DigiBnd, SRAM and prBoundary are equal. The Activ fill lies
outside every cell outline and came out the same, while 1.8 against 1.7 differed in 67.2 um2 of it. TopMetal1 and
TopVia1 hold only the supply straps of the floorplan, their vias and the TopMetal1 fill.

Not run
-------

- Sign-off at either grade, the density configuration, ``make signoff`` and ``make fill-timing``. Setup and hold
  slack with sign-off's settings, power, IR drop and the fill's timing on 1.9 come from those runs and are not in
  this record. The integration notes keep the 1.8 figures of power and fill timing and say so.
- ``make handoff-antenna-fails``, which needs the hand-off of release 1.1.
- ``make scan-shift-final`` on the 1.9 netlist, and a second layout of 1.9 to show that the flow repeats.
- The port timing table and the clear of ``cfg_bvalid`` and ``cfg_rvalid`` were read by hand, not by a target, and
  the scripts were not kept.
- The 39 fF load on ``cfg_bresp[0]`` of the open items was not timed on 1.9.
