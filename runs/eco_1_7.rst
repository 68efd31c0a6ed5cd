Release 1.7 ECO
===============

Release 1.7 gives ``ID[7:0]`` the design's revision, 0x02, so ``ID`` reads 0x5357_4602 where 1.0 to 1.6 read
0x5357_4601. It is the block's first metal-only change. The 1.6 RTL, testbench, constraints and flow stay in the
tree as released at 6a25c67, and make rebuilds the 1.6 database in ``build/flow``. The change is ``eco/rtl.patch``
(the ``BLOCK_ID`` constant of the control slave) and ``eco/tb.patch`` (the testbench's expected ``ID``), applied to a
copy in ``build/eco/src``. The ECO stage (``flow/revision_eco.tcl``) works on the 1.6 routed database and writes the
1.7 layout to ``build/eco``, and every project step and both sign-off configurations read it.

Start
-----

``make eco-base`` stops the ECO unless the rebuilt 1.6 files equal the released ones (finding K1)::

    797110e28ab56fda56167249345001bc  build/flow/13_final.def
    a6579e20d6d79bb4fafc6aebdff5fb25  build/flow/13_filled.gds
    the rebuilt 1.6 final DEF and filled GDS equal the released files

The logic to change
-------------------

``scripts/eco_bits.py`` reads ``BLOCK_ID`` from both control slaves: bit 0 falls from 1 to 0 and bit 1 rises from 0 to
1 on an ``ID`` read, and the other 30 bits keep their value and their logic (finding K2). ``PORT_STATUS`` answers
``!core_ready`` in bit 0 and 0 elsewhere, so synthesis folded both local registers into the D logic of each read
data register. The stage finds, by query:

- the register behind each ``cfg_rdata`` pin, through the port buffer and hold delay cells
  (``u_cfg.cfg_rdata[0]$_DFFE_PP0P_`` and ``[1]``);
- the net that selects an ``ID`` read: among the nets in the fan-in of every bit that only ``ID`` sets (9, 10, 14,
  16, 17, 18, 20, 22, 24, 25, 28 and 30) and in none of the bits that no local read sets, the one nearest the
  registers. This is ``u_cfg._063_``, an OR of ``cfg_araddr[2]`` and the complement of the local read load, so it is
  the select's complement, three gates from the registers. Synthesis made the select itself twice
  (``u_cfg._064_`` and ``u_cfg._075_``, inverters of ``_063_``), so no inverted copy is common to every bit;
- the nearest spare group that holds the gates.

Bit 0 takes an AND of its old data and ``_063_``, and bit 1 an OR of its old data and the select, which a spare
inverter makes from ``_063_`` at the group, so that the select's two copies, which drive the ID's other bits, get no
new load. Every 1.6 gate keeps its loads. The equivalence checker proves the result (below).

Dry run
-------

``make eco-dry-run`` applies the plan to the 1.6 database in memory at each grade's core period and stops the stage
if the estimated slack would be negative. Slacks are at the slow corner from ``cfg_araddr`` to the read data
registers, with the extracted wires of 1.6 and with wires estimated from placement before and after the change
(``build/eco/reports/revision_dry_run_6.667.txt`` and ``_7.5.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - 13.334 ns (150 MHz grade)
     - 15 ns (133.3 MHz grade)
   * - 1.6, extracted, worst of 32 bits
     - 2.311 ns (bit 20)
     - 3.977 ns (bit 20)
   * - 1.6, extracted, bit 0 and bit 1
     - 3.005 and 2.694 ns
     - 4.671 and 4.360 ns
   * - with the change, estimated, bit 0 and bit 1
     - 1.739 and 1.826 ns
     - 3.405 and 3.492 ns
   * - verdict
     - go: 3 cells of ``spare_09``
     - go

The group is ``spare_09``, about 280 um north of the registers. It is the nearest group with an AND, an OR and an
inverter, counted by the distance from each cell to the registers and to the gates that drive them. Each new or
longer connection, as the distance from the net's driver to its farthest input, with the antenna ratio that it
would give if all of it lay on one layer with no diffusion on the net:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Farthest input
     - Ratio on one layer
   * - ``eco_revision_0`` (new)
     - ``spare_09_and/X``
     - 312.8 um
     - 277
   * - ``eco_revision_1`` (new)
     - ``spare_09_or/X``
     - 309.2 um
     - 273
   * - ``eco_revision_select`` (new)
     - ``spare_09_inv1/Y``
     - 28.2 um
     - 31
   * - ``u_cfg._039_`` (bit 0's old data)
     - ``u_cfg._350_/Y``
     - 308.1 um
     - 320
   * - ``u_cfg._041_`` (bit 1's old data)
     - ``u_cfg._352_/Y``
     - 302.5 um
     - 335
   * - ``u_cfg._063_`` (the select's complement)
     - ``u_cfg._374_/X``
     - 357.1 um
     - 78
   * - ``spare_09_low2``, ``spare_09_low3`` (tie nets)
     - ``spare_09_tie2``, ``tie3``
     - 31.1 and 29.9 um
     - 7 and 3

The rule's cumulative ratio without diffusion is 200, so four of these wires are safe only where the route reaches
the driver on the same layer or jumps up near the gate. No diode can be added, so the routed wires decide, and the
stage fails on any antenna violation.

Cells taken
-----------

From ``build/eco/reports/revision_eco.rpt``. Places are cell centres in um, distances from the cell's centre to the
pin that it serves.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Function
     - Serves
   * - ``spare_09_and`` (``sg13g2_and2_1``)
     - 2211.6, 330.8
     - bit 0: old data AND the select's complement
     - ``u_cfg._350_/Y`` 306.1 um, ``u_cfg._374_/X`` 331.2 um, ``u_cfg.cfg_rdata[0]`` D 313.7 um
   * - ``spare_09_or`` (``sg13g2_or2_1``)
     - 2214.0, 330.8
     - bit 1: old data OR the select
     - ``u_cfg._352_/Y`` 302.2 um, ``spare_09_inv1/Y`` 28.0 um, ``u_cfg.cfg_rdata[1]`` D 310.0 um
   * - ``spare_09_inv1`` (``sg13g2_inv_1``)
     - 2189.5, 334.5
     - the select from its complement
     - ``u_cfg._374_/X`` 357.1 um, ``spare_09_or/B`` 28.4 um

Every input of the three cells is used, so none stays on a tie net, and no flop is taken. No cell is added,
removed, moved, resized or turned: the stage compares every instance's master, place and orientation with the start
(170,466 cells with the filler cells) and stops on any difference.

Route
-----

The stage fixes the wires of all 2,131 clock nets, takes the wires off the eight nets whose pins change and has the
router redo them alone, on one thread (finding K3). After each round ``scripts/eco_nets.py`` compares the DEF with
the start: a clock net that changed fails the stage, and a new wire on a track next to a clock wire of the same
layer gets an obstruction there for the next round, since that track was free before the route. Three rounds were
needed:

.. list-table::
   :header-rows: 1

   * - Round
     - New wires beside a clock wire
     - Tracks blocked
   * - 1
     - ``eco_revision_1``, ``spare_09_low2``, ``u_cfg._063_`` on Metal3; ``u_cfg._039_`` on Metal4
     - 4
   * - 2
     - ``eco_revision_1`` on Metal3, one track further
     - 1
   * - 3
     - none
     - none

The obstructions are taken out before the database is written. The router left no marker and no antenna violation.
The largest cumulative antenna ratio of each routed net is 143.4 of 200 on ``u_cfg._041_`` (Metal4), and
``eco_revision_1`` reaches 242.5 on Metal4 where its driver's diffusion is connected, which allows 12,984.

Nets rerouted
-------------

``make eco-nets`` compares the final DEF with the 1.6 start (``build/eco/reports/revision_nets.txt``)::

    nets: 38116 before, 38119 after, 2131 clock nets, 9 changed, 8 on the stage's list
    wire of the changed nets, after less before, um: Metal2 +23.8, Metal3 +158.1, Metal4 +1375.4, Metal5 +34.1
    new wire segments beside a clock wire: 0
    PASS no clock net changed, every other net is named, and no new wire runs beside a clock wire

Sign-off's ``frozen`` check counts 9 nets rerouted. Eight are the stage's list: the three new nets, the two spare tie
nets that lost the taken cells' inputs, and the old data nets of both bits and the select's complement. The ninth,
``g_tx_port[2].u_tx_port._0481_``, is a signal net of transmit port 2 whose Metal2 wire ran over the Y pin of
``spare_09_inv1``. The router moved it to reach that pin. With every net's wires fixed, the router found no access
to the pin at all, so only clock nets are fixed. No clock net is among the nine. ``make eco-nets-fails`` moves one
clock wire by a track, and adds a wire beside a clock wire to ``eco_revision_0``, and the check fails on each.

Wire added per layer, as the length of the changed nets' wires after less before: Metal2 +23.8 um, Metal3 +158.1 um,
Metal4 +1,375.4 um, Metal5 +34.1 um, and none on Metal1 or the top metals.

Clock trees
-----------

``make clock-report`` on the ECO's database, before sign-off, wrote tables equal to those of the 1.6 layout (``make
clock-report BUILD=build/flow``) in both modes at both corners, to the report's 1 ps. ``clk_core`` spreads 0.468 ns
over its 7,211 sinks at the slow corner (7.0% of 6.667 ns, 6.2% of 7.5 ns), the SRAMs lead the registers' mean by
0.281 ns, and ``clk_cfg`` spreads 0.081 ns over its 96 sinks, as in 1.6.

Masks
-----

``scripts/eco_fill.py`` copies 1.6's fill on every layer that stays (6,773 Activ and 14,729 TopMetal1 tiles) into
the merged 1.7 GDS and fills Metal1 to Metal5 anew with the rules of the 1.6 fill, whose density check it runs on
every layer. Refilling 1.6's own merged GDS this way gives 1.6's released file byte for byte. ``make gds-xor``
compares the two filled GDS files layer by layer, flat from ``swf_top``, and their labels
(``build/eco/reports/gds_xor.txt``, 1.7 filled GDS md5 ``d14f9c6a9770c23a66d0024e7e364786``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes 1.6
     - Shapes 1.7
     - XOR (um2)
   * - Metal1 drawing (8/0)
     - 5,749,066
     - 5,749,069
     - 0.000
   * - Metal2 drawing, fill (10/0, 10/22)
     - 2,555,931; 157,170
     - 2,555,945; 157,163
     - 10.224; 38.170
   * - Via1, Via2, Via3, Via4
     - 1,977,914; 1,029,090; 552,188; 264,045
     - 1,977,917; 1,029,095; 552,200; 264,051
     - 0.253; 0.902; 0.433; 0.217
   * - Metal3 drawing, fill
     - 1,112,303; 122,116
     - 1,112,339; 122,119
     - 58.963; 227.914
   * - Metal4 drawing, fill
     - 194,973; 144,181
     - 195,000; 144,236
     - 275.619; 74,511.622
   * - Metal5 drawing, fill
     - 84,475; 160,364
     - 84,484; 160,370
     - 6.998; 97.032
   * - every other layer and datatype (21 of 40), labels
     - equal
     - equal
     - 0.000

The three new Metal1 shapes lie inside shapes that 1.6 had, so the Metal1 mask is the same. The Metal4 fill moves
over a wide area, because a long new wire shifts the tiling of each free area that it crosses. ``make
gds-xor-fails`` moves one Activ fill tile by 1 um in a copy of the 1.6 GDS, and the check fails naming 1/22
Activ.filler. ``gds-xor-fails-small`` does the same on a small layout in CI, where a copy with a Metal2 and a Via1
shape moved passes.

Proofs and tests
----------------

- ``make eco-proof`` proves the ECO's final netlist equal to 1.6's, register by register over 9,651 flops, latches
  and clock gates, 2,820 macro pins and 125 outputs, with the next state of ``cfg_rdata[0]`` and ``[1]`` cut on both
  sides, once with ``scan_en`` low and once with it free. ``make eco-proof-rtl`` proves the netlist equal to the
  patched RTL. ``make eco-proof-fails`` needs each bad copy to fail at its edit, and the copy with nothing cut to
  fail at the two changed registers alone (run record *ECO proof of release 1.7 against 1.6*).
- ``make revision`` reads ``ID`` 42 times, as the first access after each reset of the control port and of the core
  and during a core reset, at 6.667 and 7.5 ns, and passes on the patched RTL. ``make revision-netlist`` passes on
  the ECO's final netlist, and ``make revision-fails`` needs the 1.6 RTL to fail every ``ID`` read at both periods.
- ``make read-slack`` times ``cfg_araddr`` to each read data register on the extracted layouts:

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - 1.6 at 13.334 ns
     - 1.7 at 13.334 ns
     - 1.6 at 15 ns
     - 1.7 at 15 ns
   * - to ``cfg_rdata[0]``
     - 3.005
     - 2.224
     - 4.671
     - 3.890
   * - to ``cfg_rdata[1]``
     - 2.694
     - 2.105
     - 4.360
     - 3.771
   * - worst of 32 bits
     - 2.311 (bit 20)
     - 2.105 (bit 1)
     - 3.977 (bit 20)
     - 3.771 (bit 1)

Sign-off
--------

``make signoff`` on a clean clone of d3ab827 (``--record``) rebuilt the 1.6 database with its released sums and
wrote the ECO's final DEF (md5 ``e9d0d2ae894feae6e0c9a5a1f619de0b``) and filled GDS (md5
``d14f9c6a9770c23a66d0024e7e364786``), the same files as the runs above. Both release configurations ended SIGNOFF
PASS with 30 checks passed, and ``--release`` in that clone with 31 passed (README, section Status). Against 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 at 150 MHz
     - 1.7 at 133.3 MHz
     - 1.6 (150 / 133.3 MHz)
   * - ``setup_slack_ns``
     - 0.524 (``clk_core``)
     - 0.699 (the drop)
     - 0.524 / 0.699
   * - ``hold_slack_ns``
     - 0.085
     - 0.085
     - 0.085 / 0.085
   * - ``clock_skew_ns``, ``clock_latency_ns``, ``clock_slew_ps``
     - 0.448, 2.092, 109
     - the same
     - the same
   * - ``power_mw``, ``ir_drop_pct``
     - 38.8, 0.113
     - 35.1, 0.100
     - 38.8, 0.113 / 35.1, 0.100
   * - ``placed_cells``
     - 37,612
     - 37,612
     - 37,612
   * - ``cells_added``, ``removed``, ``resized``, ``moved``, ``nets_rerouted``
     - 0, 0, 0, 0, 9
     - the same
     - -
   * - setup and hold with the fill (``make fill-timing``)
     - 0.470, 0.091
     - 0.628, 0.091
     - 0.470, 0.091 / 0.628, 0.091

The port budgets, the drop (0.699 ns to spare), recovery and removal move by 1 ps at most (``runs/paths.rst`` and
``runs/paths_133mhz.rst`` against their 1.6 versions). Stop-restart (20 seeds on the patched RTL and 20 on the
ECO's netlist, 400 stops each, worst 598 ns at 6.667 ns and 629 ns at 7.5 ns), the transmit drop and stale-word tests
(8 seeds each on the RTL and the netlist) passed at both periods, as did the hand-off at both grades.

The last step of that ``make signoff``, which compares the md5 sums that each step logged with the ECO's files,
failed: it logged the files of the three build steps before they existed and then could not read the paths of its
own lines. Run by hand on the same log without the lines of files not yet built, it found the 5 files of the ECO that
the steps read (final DEF, database, netlist, filled GDS and synthesized netlist) all read with their final content,
and it fails on a copy of the log with one wrong sum. The step now logs each step's files after the step. ``make
signoff`` on a clean clone of 98f22cf then built the same files, gave the same verdicts and figures, and ended with
23 steps passed, none failed and the density configuration open, its last step finding the same 5 files read with
their final content.

What failed on the way
----------------------

- The first stage fixed every net's wires, and the router found no access point for ``spare_09_inv1/Y``. Only clock
  nets are fixed now, and the one net that the router moved is named above.
- The first parse of the DEF's wires in ``scripts/eco_nets.py`` took the next line's ``NEW`` as a via name and so
  read every other segment alone. The check then saw one wire beside a clock wire where there were four. Its bad
  case, a wire added beside a clock wire, passed and showed the fault.
- Two runs of the stage at the same settings gave different wires when one of them had the core period of 7.5 ns in
  its environment and the other 6.667 ns. Make exports 6.667 ns, and two runs from make repeat exactly.
