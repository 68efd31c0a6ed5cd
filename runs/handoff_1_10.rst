Hand-off of release 1.10
========================

Release 1.10 is a new layout of the RTL with the mended handshake of the control slave, so every view of the hand-off
is new. The release layout was built from the RTL of commit b65ec76 with the flow of commit 7f07020, whose clock tree
stage takes out the buffer chain on the clear of the two response outputs before its repair (run record "Layout of
release 1.10"). We compared its hand-off with that of release 1.9, built at its release commit, for the integration
notes. Sign-off was not part of these runs, and the sign-off runs of 1.10 were not finished when this record was
written.

On the release layout the clear of ``cfg_bvalid`` and ``cfg_rvalid`` by ``rst_cfg_n`` takes 3.133 and 3.274 ns at
the slow corner with the constraints' derates, within the interface note's bound of 4 ns, where 1.9 took 3.602 and
3.642 ns in the same runs (see Clear of the response outputs).

Earlier run
-----------

A first hand-off of 1.10 was made on layout b of the run record "Layout of release 1.10", built from the same RTL
with the flow of 1.9 (final DEF md5 ``f6b359c653af9f12ba3785c434c264d9``). The same comparison found that its clear
missed the bound. ``make response-clear`` on its final DEF and hand-off parasitics failed at the slow corner::

    FAIL slow_1p08V_125C  rst_cfg_n fall to cfg_bvalid  4.170 ns, FAIL over the bound of 4.000 ns, 52 points
    FAIL slow_1p08V_125C  rst_cfg_n fall to cfg_rvalid  4.350 ns, FAIL over the bound of 4.000 ns, 52 points

The slave's reset reached the two output flops through 14 slew buffers, which repair had stacked pass after pass on
that net, where 1.9 had 10. No timing of the flow passes a reset pin, so no stage saw the growth. This led to the
flow change of commit 7f07020 and to the release layout. The views of layout b were overwritten by those of the
release layout, and every figure below comes from the release layout. The figures that moved between the two:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout b
     - Release layout
   * - clear to ``cfg_bvalid``, ``cfg_rvalid``, slow, with the derates (ns)
     - 4.170, 4.350
     - 3.133, 3.274
   * - buffers from the slave's reset gate to the output flops
     - 14
     - 6
   * - placed cells with the spare cells
     - 38,330
     - 38,227
   * - ``clk_core`` spread, slow and fast (ns)
     - 0.475, 0.245
     - 0.474, 0.243
   * - drop bound to spare in the flow's timing (ns)
     - 1.103 (``tx0_data[2]``)
     - 1.032 (``tx0_data[4]``)
   * - largest view check difference (ps)
     - -3.3 (``scan_out[6]``)
     - -3.2 (``scan_out[6]``, ``scan_out[7]``)
   * - fast model as the slow one, first failure
     - +0.6058 ns
     - +0.6048 ns
   * - tables on other index points than in 1.9, per model
     - 2,172
     - 2,124 to 2,146

The stages up to detailed placement are shared by both layouts, so synthesis, the scan chains and the spare groups
are the same. The clock insertion that the constraint sessions wrote and the antenna figures of the abstract came out
the same as well.

Runs
----

The runs in the table used the make targets of their commit, with four threads and eight for detailed routing. The
layout, both hand-offs and the 1.9 layout had been run before the other runs, and their times are taken from the
times of their files. Commits after 7f07020 up to b90b471 change the run record of the layout and the sign-off
configurations alone, so the runs made later from the tree at b90b471 used the make files and scripts of 7f07020.

.. list-table::
   :header-rows: 1

   * - Commit
     - Target
     - Result
     - Time
   * - RTL b65ec76, flow 7f07020
     - ``make layout``
     - final layout in ``build/flow``, with the clock report and the picture
     - about 7 min from the clock tree stage on, the clock report and picture included
   * - 7f07020
     - ``make handoff``
     - passed at both grades
     - about 80 s
   * - 7f07020
     - ``make handoff-fails``
     - every check failed on its bad case
     - 7 s
   * - 7f7fae2
     - ``make release RELEASE=1.9``
     - the 1.9 layout in ``build/release-7f7fae2``, with the released sums
     - about 8 min
   * - 7f7fae2
     - ``make release RELEASE=1.9 RELEASE_RUN=handoff``
     - passed at both grades
     - about 75 s
   * - b90b471
     - ``make response-clear`` on the final DEF and hand-off parasitics of 1.10
     - passed at both corners
     - 74 s
   * - b90b471
     - ``make response-clear-fails`` on the same files
     - both outputs failed against a bound of 1 ns
     - 45 s
   * - 67d5a41
     - ``make response-clear`` on the final DEF and hand-off parasitics of 1.9
     - passed at both corners
     - 85 s

Two scripts of the project, a few lines of Python on the models and netlists, and timer sessions by hand were also
run, as the later sections say. They used four threads or fewer and their work files are in ``build/w-integ110b``,
which is not committed. The md5 sums of both releases:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.10
     - Release 1.9
   * - final DEF
     - ``5645455732800e2e95e0857e9d66277a``
     - ``1b3bf7c36a83b3ea0d3bd5a2ee738951``
   * - final database
     - ``6dc935849999e38908c249c8609ce311``
     - ``e85c3e57bf8f93848ffe8be2f58904cd``
   * - filled GDS
     - ``739dacd7d0000057d51a41132b36030e``
     - ``22a6f0cc27d0a6115f0b85cee9284c8c``
   * - final netlist
     - ``3e462f9d74d998b84e573560c72bf84f``
     - ``4e2bfd5948dacc1f5f9e8da2c6499955``

The final DEF and filled GDS of 1.9 have the sums of its release (release history, section Release 1.9), and the
final database and netlist those of the hand-off of 1.9. The hand-off of 1.9 gave every figure of 1.9 that the
integration notes quoted before this release again: the view check's table, the antenna summary, the clock
arrivals, the clock-tree paths and pin loads of the models, and the 1.9 column of the port timing against 1.8.

Hand-off
--------

The four SDC files passed their stand-alone read at their grade's period, and the antenna comparison found every
pin of the abstract equal to the DEF::

    150mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 6.667 ns
    133mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 7.5 ns
    PASS antenna: 285 signal pins of build/flow/handoff/swf_top.lef carry the figures of build/flow/13_final.def, 280 of them with a gate or diffusion area

The antenna script summed, on 1.10 and on 1.9::

    pins: 285 signal pins, 155 inputs without a diode, 5 inputs that reach no gate
    gate: smallest 0.1807 um2 on cfg_araddr[10], largest block wire on a bare input 15.20 um2
    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.50 um2 (cfg_awaddr[11])

    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.20 um2 (cfg_wdata[1])

The abstracts differ in the antenna figures of 69 pins. On ten inputs and two outputs the gate or diffusion area is
given on the other of Metal2 and Metal3, and one area changed, the gate area of ``scan_mode`` (0.2132 um2, 0.3939 um2
on 1.9). ``scan_mode`` now drives one buffer of its tree at the pin, where it drove two in 1.9. Every input allows at
least 33.50 um2 of chip metal, so the chip's rule moves from 33.2 to 33.5 um2, and 18 inputs allow less than in 1.9.

The view check's largest differences over the 277 budgeted ports, model less block, in ps. The two grades gave the
same figures on each layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.10
     - Hold, 1.10
     - Setup, 1.9
     - Hold, 1.9
   * - slow
     - -3.2 (``scan_out[6]``, ``[7]``)
     - -2.7 (``host_out_tdata[17]``)
     - -3.2 (``scan_out[6]``)
     - -2.7 (``cfg_bresp[1]``, ``cfg_rresp[1]``)
   * - typ
     - -1.1 (``scan_out[6]``)
     - -1.5 (``host_out_tdata[3]``, ``[5]``, ``[12]``, ``[14]``, ``host_out_tvalid``)
     - -1.0 (``scan_out[5]``, ``[6]``)
     - -1.6 (``host_out_tdata[4]``, ``[6]``, ``[8]``, ``[13]``, ``[17]``, ``[31]``, ``host_out_tlast``)
   * - fast
     - -0.8 (``scan_out[2]``)
     - -1.1 (``cfg_wready``, ``host_out_tdata[6]``, ``[18]``, ``host_out_tkeep[1]``)
     - -0.8 (``scan_out[3]``, ``[5]``)
     - -1.0 (``cfg_wready``)

We read these from the per-port tables of the check (``view_check_*.txt`` of each grade), since the check's own
summary gives one port an interface. ``make handoff-fails`` failed each check on its bad case. The fast model given as
the slow one now fails first at ``cfg_araddr[10]`` by +0.6048 ns on a rising setup (+0.4391 ns on 1.9)::

    150mhz: FAIL pins: tx0_valid is not in both the abstract and the model
    150mhz: FAIL timing: cfg_araddr[10] setup rise differs by +0.6048 ns, over the bound of 0.005
    150mhz: FAIL block: build/flow/handoff-work/bad/150mhz/limits/models/swf_top_slow.lib gives the input cfg_araddr[0] no max_transition
    every hand-off check failed on its bad case, at both grades

The pin lists of the two releases are equal byte for byte, and so are the die area and the pin section of the two
final DEF files. The abstracts are equal once the antenna lines of their pins are taken out. The four SDC files of
each grade are equal to those of 1.9 once the reference pins are taken out, and the reference pins name other
registers at all seven references, the same at both grades. The three SPEF files of 1.10 are equal to one another
byte for byte. These comparisons were made with a few lines of Python on the two hand-off folders.

Counted from the components of each final DEF, without fill cells and macros, 1.10 places 38,227 cells and 1.9
37,973, of which 384 are spare cells in each. The scan chain report of 1.10 holds 9,511 flops in eight chains with
five lockup latches (9,510 and five on 1.9), and ``u_cfg.handshake_made`` sits in chain 6. The log of the spare stage
of 1.10 holds 29 lines ``transmit port 1: no group fits within reach of the cell at ..., left out of the share``, and
that of 1.9 none. It places 15 groups at the transmit ports and 9 in tiles (13 and 11 on 1.9).

Models against 1.9
------------------

``scripts/model_moves.py`` was run by hand on the two hand-off folders and exited with 1 in 2.4 s. Every model gives
the same counts of pins, arcs and tables as the slow one of the 150 MHz grade::

    python3 scripts/model_moves.py build/release-7f7fae2/build/flow/handoff build/flow/handoff --report ...
    pins 285 -> 285, arcs 705 -> 705, tables 2192, values 483
    arcs that move: 705, tables: 2192
    FAIL 150mhz/swf_top_slow.lib: cfg_araddr[10] from clk_cfg hold_rising (late) fall_constraint on other index points

It finds no change of structure, unlike 1.9 against 1.8, but 2,146 of the 2,192 tables of the slow models, 2,134 of
the typical and 2,124 of the fast are written on other index points, so its table of largest moves covers 46 to 68
tables and cannot stand for the port timing.

For the notes' table of port timing we read each slow and fast model of both releases at an ideal input edge and
20 fF of load, by linear interpolation in the tables, with a few lines of Python on the script's parser. On the 1.9
models this gives every figure of the 1.9 column of the notes' table against 1.8, so the reading matches the earlier
one. The models of the two grades gave the same figures to 0.01 ps. With the same parser the 150 MHz and 133.3 MHz
models of 1.10 hold the same 2,192 tables at each corner. At the typical corner the fall transition tables of the
three early arcs of ``tx1_data[4]`` have one load point more in the 150 MHz grade and give the same value at 20 fF to
0.01 ps. Where the index points are equal the values differ by 0.02 ps at most (a transition table of
``cfg_bvalid`` at the slow corner) and by 0.01 ps at the typical and fast corners.

``rst_core_n`` needs 1.059 ns less setup at ``clk_core`` in the slow model than in 1.9, and its drop arcs are 0.311
to 0.612 ns shorter. A walk of each final netlist from the pin shows why. In 1.10 the pin reaches its first gate
(``_08050_``, placed about 611 um along the south edge) through the input buffer and four repair buffers, and in 1.9
it reached ``_08074_`` (933 um along) through the input buffer and twelve. The flow's final timing report gives the
drop bound 1.032 ns to spare on 1.10 (``rst_core_n`` to ``tx0_data[4]``) and 0.667 ns on 1.9, at 150 MHz with the
derates. The control port's inputs need 0.389 ns more setup. The flow's report shows the path from ``cfg_araddr[4]``
through the slave's decode of the access to ``u_cfg.request_address[4]``, which now loads at the edge that first sees
the valid signals. The host outputs settle 0.421 ns later than in 1.9 in the slow model (``host_out_tdata[11]``).

Clear of the response outputs
-----------------------------

``make response-clear`` reads a whole sign-off run, which 1.10 does not have yet. A sign-off run holds a database
that OpenROAD reads, but OpenROAD cannot read the router's final database (``incompatible database schema revision
0.139 > 0.129``). We therefore wrote a database of the layout with OpenROAD from its final DEF and the kit's LEF
files, placed it and the hand-off's slow and fast SPEF files where the target looks for them in
``build/w-integ110b/clear``, and ran the target there with ``RESPONSE_CLEAR_RUN`` and ``RESPONSE_CLEAR_OUT`` set::

    PASS slow_1p08V_125C  rst_cfg_n fall to cfg_bvalid  3.133 ns, within the bound of 4.000 ns, 34 points
    PASS slow_1p08V_125C  rst_cfg_n fall to cfg_rvalid  3.274 ns, within the bound of 4.000 ns, 34 points
    PASS fast_1p32V_m40C  rst_cfg_n fall to cfg_bvalid  1.289 ns, within the bound of 4.000 ns, 34 points
    PASS fast_1p32V_m40C  rst_cfg_n fall to cfg_rvalid  1.343 ns, within the bound of 4.000 ns, 34 points

``make response-clear-fails`` on the same files failed both outputs against a bound of 1 ns, as it must::

    FAIL slow_1p08V_125C  rst_cfg_n fall to cfg_bvalid  3.133 ns, FAIL over the bound of 1.000 ns, 34 points
    FAIL slow_1p08V_125C  rst_cfg_n fall to cfg_rvalid  3.274 ns, FAIL over the bound of 1.000 ns, 34 points
    the check failed both outputs against a bound of 1 ns

On 1.9 the target passed on the same kind of files with 3.602 and 3.642 ns at the slow corner and 1.501 and 1.512 ns at
the fast one. Its sign-off run had given 3.695 and 3.750 ns, so these parasitics give about 0.1 ns less than sign-off's.
If the same offset holds for 1.10, its sign-off run would give about 3.2 and 3.4 ns. The figures of record come from
``make response-clear`` on the sign-off run of 1.10, which was not finished for this record. A timer session by hand
with the same files reported the whole paths, with the derates and with them taken off:

.. list-table::
   :header-rows: 1

   * - Fall of ``rst_cfg_n`` to the fall of
     - 1.10, slow (ns)
     - 1.10, fast (ns)
     - 1.9, slow (ns)
     - 1.9, fast (ns)
   * - ``cfg_bvalid``, with the derates
     - 3.133
     - 1.289
     - 3.602
     - 1.501
   * - ``cfg_rvalid``, with the derates
     - 3.274
     - 1.343
     - 3.642
     - 1.512
   * - ``cfg_bvalid``, without derate
     - 2.983
     - 1.227
     - 3.430
     - 1.429
   * - ``cfg_rvalid``, without derate
     - 3.118
     - 1.279
     - 3.469
     - 1.439

The figures without derate count from the pin with the constraints' driving cell, where the session of 1.9 by hand
took an ideal edge and gave 3.37 to 3.42 ns. The path to ``cfg_bvalid`` at the slow corner without derate, in
stretches:

.. list-table::
   :header-rows: 1

   * - Stretch
     - 1.10 (ns)
     - 1.9 (ns)
   * - pin to the reset pin of the synchronizer's second flop
     - 0.941
     - 1.035
   * - that flop, reset to output
     - 0.245
     - 0.213
   * - the slave's reset gate and inverter, and buffers to the output flop
     - 0.994, 6 buffers
     - 1.376, 10 buffers
   * - output flop, reset to output
     - 0.372
     - 0.370
   * - hold buffers and output buffer to the pin
     - 0.431, 2 hold buffers
     - 0.436, 2 hold buffers

The synchronizer sits near x = 1,221 um and the two output flops near x = 2,177 and 2,184 um in 1.10 (1,162 and
2,184 to 2,201 um in 1.9), so the distance is about the same. The stretch to the output flops takes 0.38 ns less than
in 1.9 and 0.90 ns less than in layout b, whose 14 buffers took 1.894 ns. ``cfg_rvalid``'s flop takes 0.095 ns longer
from its reset than ``cfg_bvalid``'s, under 65 fF against 38 fF, and its two hold buffers 0.04 ns longer.

Clock report
------------

``make clock-report`` ran as part of ``make layout``. Against the clock report of the layout that ``make release
RELEASE=1.9`` built::

    clk_core         slow      7220     1.932     2.406     2.230     0.474     0.171  pass
    clk_core spread 0.474 ns at the slow corner: 7.1% of a 6.667 ns period
    clk_core         slow        10     1.932     1.969     0.298     0.079

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.10
   * - ``clk_core`` sinks
     - 7,220
     - 7,220
   * - ``clk_cfg`` sinks
     - 140
     - 141
   * - ``clk_core`` spread, slow and fast (ns)
     - 0.433, 0.246
     - 0.474, 0.243
   * - ``clk_core`` mean arrival, slow and fast (ns)
     - 2.151, 0.999
     - 2.230, 1.044
   * - SRAM lead over the registers' mean, slow and fast (ns)
     - 0.301, 0.147
     - 0.298, 0.153
   * - Largest spread of another clock, slow (ns)
     - 0.186 (``rx_clk2``)
     - 0.199 (``rx_clk2``)

Every tree passed its bounds at both corners. The shift mode's reports give the same ``clk_core`` figures. The
constraint sessions of the hand-off wrote the same mean clock arrivals at the registers as on layout b, at both
grades. The fill script's own check passed on every layer when ``make layout`` filled the 1.10 layout::

    fill: 698733 tiles into swf_top, 7 layers, 83 s; density met on every filled layer

GDS against 1.9
---------------

The XOR target left the build with the ECO targets of 1.7, so ``scripts/gds_xor.py`` was run by hand on the two
filled GDS files with three jobs, in 5 min 7 s::

    python3 scripts/gds_xor.py build/release-7f7fae2/build/flow/13_filled.gds build/flow/13_filled.gds --top swf_top \
      --names $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp --jobs 3
    1/0      Activ.drawing             3269087    3270726         0         0          0   457372.893  DIFFERS
    1/22     Activ.filler                 6773       6773         0         0          0        0.000  same
    125/0    TopVia1.drawing             20346      20346         0         0          0        0.000  same
    126/0    TopMetal1.drawing           10315      10315         0         0          0        0.000  same
    126/22   TopMetal1.filler            14729      14729         0         0          0        0.000  same
    40 layers compared in 307 s

It exits with 1 and lists the same 21 layers that differed between 1.8 and 1.9: Activ, GatPoly, Cont, pSD, NWell,
Metal1 to Metal5 with their fill, the Metal1 pins and labels, and Via1 to Via4. The Activ fill, TopVia1, TopMetal1
with its fill, pins and labels, the pins and labels of Metal2 to Metal4, the resistor marks, DigiBnd, SRAM and
prBoundary are equal. TopMetal1 and TopVia1 hold only the supply straps of the floorplan, their vias and the
TopMetal1 fill.

Not run
-------

- Sign-off at either grade, the density configuration, ``make signoff`` and ``make fill-timing``. Setup and hold
  slack with sign-off's settings, power, IR drop and the fill's timing on 1.10 come from those runs and are not in
  this record. The integration notes keep the 1.9 figures of power and fill timing and say so.
- ``make response-clear`` on a sign-off run of 1.10, which gives the figures of record for the clear.
- ``make handoff-antenna-fails``, which needs the hand-off of release 1.1.
- ``make scan-shift-final`` on the 1.10 netlist, and a second layout of 1.10 to show that the flow repeats.
- The response clear of 1.9 was not timed again. Its figures are those of the run at 67d5a41 on the same 1.9 files.
- The port timing table, the clear without derate and the comparisons of the views were made by hand, not by a
  target, and their scripts were not committed.
- The 39 fF load on ``cfg_bresp[0]`` of the open items was not timed on 1.10.
