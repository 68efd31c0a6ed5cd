Hand-off of release 1.8
=======================

Release 1.8 is a new layout of the mended RTL, so every view of the hand-off is new. We built the layout and its
views at commit 9978598, built the hand-off of release 1.7 at its release commit, and compared the two for the
integration notes. Sign-off was not part of these runs.

Runs
----

The runs in the table used the make targets of their commit, with four threads for the layout sessions and eight
for detailed routing, one run at a time. Two scripts were also run by hand, as the last sections say.

.. list-table::
   :header-rows: 1

   * - Commit
     - Target
     - Result
     - Time
   * - 9978598
     - ``make layout``
     - final layout in ``build/flow``
     - 8 min 50 s
   * - 9978598
     - ``make handoff``
     - passed at both grades
     - 95 s
   * - 9978598
     - ``make handoff-fails``
     - every check failed on its bad case
     - 8 s
   * - 9978598
     - ``make clock-report``
     - every tree passed at both corners
     - 3 min 48 s
   * - d981cfc
     - ``make release RELEASE=1.7``
     - the 1.6 database and the 1.7 ECO in ``build/release-d981cfc``
     - 11 min 17 s
   * - d981cfc
     - ``make release RELEASE=1.7 RELEASE_RUN=handoff``
     - passed at both grades
     - 97 s

A layout of the same commit built earlier in another checkout has the same final DEF, database, filled GDS and
netlist, so the flow repeats itself at these thread counts. The md5 sums of both releases:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.8
     - Release 1.7
   * - final DEF
     - ``15763d90e56320736caa3d717a94b38e``
     - ``e9d0d2ae894feae6e0c9a5a1f619de0b``
   * - final database
     - ``58bc9b908964d227ab67814fc95c9803``
     - ``08a436a837833829f08d17e3c2848aeb``
   * - filled GDS
     - ``f54a9331f750005f4473de4b7a01da4a``
     - ``d14f9c6a9770c23a66d0024e7e364786``
   * - final netlist
     - ``64a84dc7b6dd54512b06b49fffa80b22``
     - ``533066f1d515311766b895d14114b175``

The final DEF, database and filled GDS of 1.7 have the sums of its release. The 1.6 base that the release build laid
out first has the released sums (final DEF ``797110e28ab56fda56167249345001bc``, filled GDS
``a6579e20d6d79bb4fafc6aebdff5fb25``).

Hand-off
--------

The four SDC files passed their stand-alone read at their grade's period, and the antenna comparison found every
pin of the abstract equal to the DEF::

    150mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 6.667 ns
    133mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 7.5 ns
    PASS antenna: 285 signal pins of build/flow/handoff/swf_top.lef carry the figures of build/flow/13_final.def, 280 of them with a gate or diffusion area

The antenna script summed::

    pins: 285 signal pins, 155 inputs without a diode, 5 inputs that reach no gate
    gate: smallest 0.1807 um2 on cfg_araddr[10], largest block wire on a bare input 15.20 um2
    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.44 um2 (cfg_wdata[27])

The view check's largest differences over the 277 budgeted ports, model less block, in ps. The two grades gave the
same figures on each layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.8
     - Hold, 1.8
     - Setup, 1.7
     - Hold, 1.7
   * - slow
     - -2.4 (``scan_out[6]``)
     - -2.6 (``cfg_bresp[0]``, ``cfg_rresp[0]``)
     - -3.2 (``scan_out[7]``)
     - -2.5 (``cfg_rresp[0]``)
   * - typ
     - -1.0 (``scan_out[5]``)
     - -1.5 (``host_out_tdata[3]``, ``[4]``, ``[6]``)
     - -1.0 (``scan_out[2]``)
     - -1.6 (``host_out_tdata[0]``, ``host_out_tuser``)
   * - fast
     - -0.8 (``scan_out[5]``)
     - -1.0 (``cfg_wready`` and four ``host_out_tdata`` bits)
     - -0.8 (``scan_out[5]``)
     - -0.9 (``cfg_awready`` and 9 other outputs)

``make handoff-fails`` failed each check on its bad case. The fast model given as the slow one now fails first at
``cfg_araddr[10]`` by +0.5290 ns on a rising setup, and the abstract without ``tx0_valid`` also fails the pin
comparison against the netlist::

    150mhz: FAIL pins: tx0_valid is not in both the abstract and the model
    150mhz: FAIL pins: tx0_valid is not in both the abstract and the netlist
    150mhz: FAIL timing: cfg_araddr[10] setup rise differs by +0.5290 ns, over the bound of 0.005
    150mhz: FAIL block: build/flow/handoff-work/bad/150mhz/limits/models/swf_top_slow.lib gives the input cfg_araddr[0] no max_transition

The two grades' SDC files differ from those of 1.7 only in the reference pins of the port delays, which name other
registers at all seven references. The pin list is equal to that of 1.7, and the abstract differs only in the
antenna figures of 79 pins. The three SPEF files of 1.8 are equal to one another byte for byte.

Models against 1.7
------------------

``scripts/model_moves.py`` was run by hand on the two hand-off folders and exited with 1::

    python3 scripts/model_moves.py build/release-d981cfc/build/eco/handoff build/flow/handoff --report ...
    pins 285 -> 285, arcs 705 -> 705, tables 2184, values 4562
    STRUCTURE arc scan_out[6] from rx_clk0 rising_edge (early) only in after
    STRUCTURE arc scan_out[6] from rx_clk1 rising_edge (early) only in before
    arcs that move: 703, tables: 2182

Each model fails on the four arcs of ``scan_out[6]``, whose chain now ends on a flop of ``rx_clk0``, and on the
tables written on other index points, 2,063 of 2,184 at the slow corner and 2,026 and 2,028 at the typical and fast
ones. The script compares values only where the index points are equal, so its table of largest moves covers the
rest alone and cannot stand for the port timing.

For the notes' table of port timing we therefore read each slow and fast model of both releases at an ideal input
edge and 20 fF of load, by linear interpolation in the tables, with a few lines of Python on the script's parser that
were not kept. On the 1.7 models this gives every figure of the 1.6 column of the notes' table against 1.5, so the
reading matches the earlier one. The models of the two grades gave the same figures to 1 ps. With the same parser the
150 MHz and 133.3 MHz models of 1.8 hold the same 2,192 tables at each corner, all on the same index points, and
differ by 0.01 ps at most.

Clock report
------------

``make clock-report`` on the 1.8 layout, against the clock report that ``make release RELEASE=1.7`` printed on
the ECO's layout::

    clk_core         slow      7220     1.717     2.172     2.008     0.455     0.153  pass
    clk_core spread 0.455 ns at the slow corner: 6.8% of a 6.667 ns period
    clk_core         slow        10     1.717     1.740     0.291     0.115

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - ``clk_core`` sinks
     - 7,211
     - 7,220
   * - ``clk_cfg`` sinks
     - 96
     - 138
   * - ``clk_core`` spread, slow and fast (ns)
     - 0.468, 0.216
     - 0.455, 0.268
   * - ``clk_core`` mean arrival, slow and fast (ns)
     - 2.014, 0.942
     - 2.008, 0.965
   * - SRAM lead over the registers' mean, slow and fast (ns)
     - 0.281, 0.137
     - 0.291, 0.176
   * - Largest spread of another clock, slow (ns)
     - 0.200 (``rx_clk0``)
     - 0.203 (``rx_clk1``)

The fill script's own check passed on every layer when ``make layout`` filled the 1.8 layout::

    fill: 700751 tiles into swf_top, 7 layers, 91 s; density met on every filled layer

GDS against 1.7
---------------

The XOR target left the build with the ECO's targets, so ``scripts/gds_xor.py`` was run by hand on the two filled
GDS files with four jobs, in 4 min 19 s::

    python3 scripts/gds_xor.py build/release-d981cfc/build/eco/13_filled.gds build/flow/13_filled.gds --top swf_top \
      --names $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp --jobs 4
    125/0    TopVia1.drawing             20346      20346         0         0          0        0.000  same
    126/0    TopMetal1.drawing           10315      10315         0         0          0        0.000  same
    126/22   TopMetal1.filler            14729      14729         0         0          0        0.000  same
    40 layers compared in 258 s

It exits with 1 and lists 22 layers that differ: Activ and its fill, GatPoly, Cont, pSD, NWell, Metal1 to Metal5 with
their fill, the Metal1 pins and labels, and Via1 to Via4. TopVia1, TopMetal1 with its fill, pins and labels, the
pins of Metal2 to Metal4, the resistor marks, DigiBnd, SRAM and prBoundary are equal. The base layers and the lower
metals change because the cells are placed again. TopMetal1 and TopVia1 hold only the supply straps of the 1.6
floorplan, their vias and the TopMetal1 fill, and all three came out the same.

Not run
-------

- Sign-off at either grade, the density configuration, ``make signoff`` and ``make fill-timing``. Setup and hold
  slack, power, IR drop and the fill's timing on 1.8 come from those runs and are not in this record.
- ``make handoff-antenna-fails``, which needs the hand-off of release 1.1.
- The port timing table was read from the models by hand and not by a target. No make target was added for
  ``scripts/model_moves.py``, since it fails on every pair of layouts whose tables are written on other index
  points.
