Metal and active fill of the final GDS
======================================

The final GDS of the block (top cell ``swf_top``, 2699.04 by 1349.46 um, 3.642 mm2) holds ten
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs, the standard cells and their filler cells, and the power grid up to
TopMetal1. Without fill it fails the kit's density rules on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2.
``scripts/fill_gds.py`` adds fill tiles to ``swf_top`` itself, on the kit's filler datatype 22 of each layer, and
``scripts/fill.mk`` makes ``$(BUILD)/13_filled.gds`` from ``$(BUILD)/13_final.gds`` with a log in
``$(BUILD)/logs/13_fill.log``. The database and the DEF keep no fill.

Where fill can go
-----------------

The rows cover the whole core, which begins 7.6 um inside the die, and filler cells take about 48% of the die. Each
SRAM outline covers 93,181 um2 and is kept clear by a halo of 5.9 to 10 um. Outside every cell outline there are only
198,954 um2 (5.5% of the die): the margin along the die edge and the SRAM halos.

- Activ. Sign-off takes extra shapes in the block's top cell but no device layer over a cell (its manual, section
  decks), so Activ fill is placed outside every cell outline only. The kit's filler cells already carry Activ and
  GatPoly dummies (``sg13g2_fill_8`` has 5.3 um2 of Activ in 14.5 um2), which is why the block reaches 32.4%
  without fill.
- GatPoly. No fill. GFil.g (15%) is met at 24.8%, no window rule applies to GatPoly, and the rules do not pair
  GatPoly fill with Activ fill; GFil.j only constrains GatPoly fill that crosses Activ fill.
- Metal1. Fill goes over filler cells and outside the cells, never over logic cells, whose pins and inner nodes
  were characterized without it. Between the supply rails of a filler row there is room for tiles 2 um high.
- Metal2 to Metal5. Fill goes everywhere the spacing rules allow.
- SRAMs. The SRAM layout draws Activ, GatPoly and Metal1 to Metal4, and its LEF blocks the same metals. Fill is kept
  off the SRAM outline, grown by 0.6 um, on those layers. Metal5 and TopMetal1 are not drawn in the SRAM and are
  filled over it like the rest of the die.
- TopMetal1. Fill goes between the 2.2 um supply stripes everywhere, SRAMs included.
- TopMetal2 is not filled (see Open points).

Inside its outline the SRAM holds 36.9% Activ, 19.9% GatPoly, 39.1% Metal1, 37.2% Metal2, 40.5% Metal3 and 47.4%
Metal4, all above the 25% window minimum. The 800 um windows at the left and right edges are 58% SRAM, and every
window meets its limits after fill, so no window is held below a limit by the SRAM's own layout.

Rules and tiles
---------------

The values are those of SG13G2 Layout Rules Rev. 0.4, sections 3.1, 5.6, 5.9, 5.18 and 5.23:

=========================  ========  ==================================================
Rule                       Value     Use
=========================  ========  ==================================================
AFil.a, AFil.a1            5, 1 um   largest and smallest Activ tile
AFil.b                     0.42 um   between Activ tiles (0.6 used)
AFil.c                     1.1 um    to Cont and GatPoly, and to the die edge
AFil.c1                    0.42 um   to Activ
AFil.d                     1.0 um    to NWell and nBuLay edges, inside and outside
AFil.e, AFil.i             1.0, 1.5  to TRANS, to PWell:block edges (none drawn)
MFil.a1, MFil.a2           1, 5 um   smallest and largest metal tile
MFil.b                     0.42 um   between metal tiles (0.6 used)
MFil.c                     0.42 um   to drawn metal of the same layer
MFil.d, TM1Fil.d           1.0, 4.9  to TRANS (none drawn)
TM1Fil.a, TM1Fil.a1        5, 10 um  smallest and largest TopMetal1 tile
TM1Fil.b, TM1Fil.c         3 um      between TopMetal1 tiles, and to TopMetal1
grid                       0.005 um  every tile edge
=========================  ========  ==================================================

The density limits are AFil.g and AFil.g1 (global Activ 35 to 55%), AFil.g2 and AFil.g3 (25 to 65% in any
800 by 800 um window), GFil.g (global GatPoly at least 15%), M1.j, M1.k, Mn.j and Mn.k (global Metal1 to Metal5 35
to 60%), MFil.h and MFil.k (25 to 75% in any window), TM1.c and TM1.d (global TopMetal1 25 to 70%) and TM2.c and
TM2.d (the same for TopMetal2).

The table of rule values that the kit's density deck reads holds older values for three of these rules: MFil.a1
2.0 um, MFil.b 0.6 um and AFil.b 1.0 um. No deck checks them; the kit's extra-rules deck checks the values of the
manual (1.0, 0.42 and 0.42 um), and so does this fill. The 0.6 um gap between tiles meets the old MFil.b as well.

Tiles are placed by KLayout's region fill in passes, largest first:

=============  ===========================================  =======  ==========================================
Layer          Tiles (um)                                   Gap      Distance to wires
=============  ===========================================  =======  ==========================================
Activ          5 x 5, 5 x 4, 5 x 3, 5 x 2, 5 x 1, 3 x 3,    0.6 um   the Activ rules above
               2 x 2, 1 x 1 (both orientations)
Metal1 to 5    5 x 2, 5 x 1, 2 x 2, 2 x 1, 1 x 1, long      0.6 um   supply 0.42 um, signal 0.6 um, clock 2.0 um
               side along the routing direction
TopMetal1      10 x 10, 5 x 10, 5 x 5                       3.0 um   3.0 um (supply only)
=============  ===========================================  =======  ==========================================

Each tile claims its box grown by half the gap, and claims never overlap, so that two tiles keep the gap also
across separate pieces of the fill area and across passes. The first version let each piece of the area choose its
own origin, and tiles of neighbouring pieces came as close as 0.35 um (147 markers of M1Fil.b to M5Fil.b in the
first sign-off run).

Signal wires get 0.6 um instead of the 0.42 um of MFil.c. In a trial at 1.0 um (with three tile shapes) the middle
windows of Metal2 and Metal3 fell to about 22 and 23%, below MFil.h; at 0.6 um they stay near 28%. Clock nets (``USE CLOCK`` in the DEF, or a name with clk, clock, trunk, cts or sram_clock; 2143 nets) get
2.0 um, where the extraction rules give almost no coupling left, because the trees were balanced and timed without
fill and the hold slack (0.086 ns) rests on their skew. The reset and scan trunks match the names and get the same
distance. The net classes come from the DEF, read with net names.

Densities
---------

Figures of the fill script on the GDS before and after fill, in percent, with the kit's windows (800 um, step 400 um,
and a last column and row flush with the far edges):

==========  =================  =================  =================  ============
Layer       Global             Lowest window      Highest window     Fill (um2)
==========  =================  =================  =================  ============
Activ       32.36 > 35.43      30.73 > 34.35      35.78 > 37.04           112,033
GatPoly     24.81              21.73              26.65                         0
Metal1      25.25 > 42.55      22.36 > 40.35      28.42 > 44.68           630,212
Metal2      13.53 > 40.43       7.27 > 27.78      22.77 > 48.25           979,648
Metal3      17.00 > 39.81      11.58 > 27.87      27.59 > 46.66           830,919
Metal4      16.75 > 44.75       9.01 > 31.87      28.79 > 51.23         1,020,014
Metal5      11.64 > 44.61       8.88 > 33.16      17.81 > 49.37         1,201,038
TopMetal1    5.73 > 46.16       5.72 > 45.72       5.82 > 46.66         1,472,900
TopMetal2    0.00               0.00               0.00                         0
==========  =================  =================  =================  ============

The lowest windows of Metal2 to Metal4 lie over the logic in the middle of the die (800 to 1600 um by 400 to
1200 um), where the wires leave the least room; that of Metal5 is the one below it, and that of Activ the lower left
corner.

Activ is the tight one: 35.43% against 35%, a margin of 15,700 um2. It can only grow where the die margin or the SRAM
halos grow.

The script writes 695,035 tiles. It runs one worker process per layer, at most ``FILL_JOBS`` (4) at once and each on
one thread, and took 84 s for fill and figures (``make -f Makefile -f scripts/fill.mk filled-gds
BUILD=build/fill-dev/mk``). It fails when its own figures miss a limit or a tile is off the grid; with Mn.j raised to
42% as a test it stopped with ``FAIL Metal2 40.43% against Mn.j 42%; Metal3 39.81% against Mn.j 42%`` and exit 1.

Sign-off
--------

The sign-off command ran on copies of the final GDS and DEF in ``build/fill-dev``, with its own configurations
there that differ from ``signoff/swf_density.toml`` in the GDS alone (``-j 8``, one run at a time):

==============================================  ==========  =====================================================
Run                                             Time        Result
==============================================  ==========  =====================================================
first fill, drc with density and extra rules    2034 s      FAIL: M1Fil.b to M5Fil.b (147 markers), TM2.c
final fill, drc without density, and lvs        1835 s,     drc PASS (3 of 3 items, no marker in any deck),
                                                508 s       lvs PASS (10 of 10 items)
final fill, drc with density, no extra rules    656 s       FAIL: TM2.c alone
unfilled GDS, drc with density, no extra rules  687 s       FAIL: 13 rules
==============================================  ==========  =====================================================

The density deck itself took about 490 s of each run. On the unfilled GDS it failed AFil.g, M1.j to M5.j, TM1.c,
TM2.c and the window minimum on every metal, which shows that the check fails on a bad input::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

On the filled GDS only TopMetal2 is left, and the deck's own table gives the same global figures as the script::

    FAIL  drc          3 of 4 items passed, 656 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    Activ      Density % = 35.43%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 40.43%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 46.16%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The run with the kit's extra rules is the one that checks the fill's own widths and spaces (AFil.a, M1Fil.a1,
M1Fil.b and so on), and it passed along with LVS::

    PASS  lvs          10 of 10 items passed, 508 s
    PASS  drc          3 of 3 items passed, 1835 s
            note: density was not checked

Both checks treat the SRAMs as black boxes: fill next to an SRAM is checked against its pins and metal, and on
Metal1 to Metal4 no fill lies inside one.

Timing
------

Sign-off extracts the DEF, which has no fill, so the fill's effect on timing is estimated apart. It was first bounded
by hand on the 1.2 layout, on its worst paths and clock nets, and then measured on every net of the 1.3 layout by
``make fill-timing``.

On the 1.3 layout
~~~~~~~~~~~~~~~~~

``make fill-timing`` (``scripts/fill_timing.py``, ``scripts/fill_timing.tcl``, rules in ``scripts/fill.mk``) was run
on the final DEF and filled GDS of release 1.3 (md5 ``4a0859645a07b0f5eeb90244e4e2db1c`` and
``5f853b6438e261ac0a81e18e0b193fcc``) with ``FILL_TIMING_RUN`` set to the release configuration's run of ``make
signoff`` on a clean clone of c47e65b, which holds the same layout. The table is in the generated run record
*Timing effect of the fill on release 1.3* (``runs/fill_timing.rst``). The method is that of the 1.2 bound below,
applied to every routed signal net:

- Geometry. The DEF's routed wires are read with their net names in KLayout and held against the fill tiles (the
  filler datatype 22 of each layer) of the filled GDS. Beside a wire, each stretch of edge that faces fill within
  2.52 um counts with its distance, a nearer fill tile shielding the ones behind it; above and below, the area where
  the wire crosses fill of the next layer up or down counts. Other wires between a net and the fill are not taken
  as shields. Via landing pads, which the reader gives without a net name, and cell pins are left out.
- Capacitance. The values are those of the kit's extraction rules that sign-off uses, with fill counted as
  grounded, which bounds the effect of floating fill from above: half the difference between the table's value at
  that distance and at 2.52 um for each facing edge (tables over the substrate), and the difference between the
  tables over or under the next layer and over the substrate, divided by the table's wire width, for each um2
  crossed.
- Timing. Each net's added capacitance goes into a copy of each SPEF of the sign-off run as a grounded capacitor at
  its driver, in the file's unit, so the corner's factor (1.12, 1.0, 0.88) applies to it as to the rest. Each mode
  is timed at each corner twice, with the run's SPEF and with the copy, in OpenSTA on the run's final database, the
  run's Liberty files and its resolved constraints. Every one of the twelve baselines equals the sign-off run's
  slack to 0.1 ps, and the script fails where one differs by over 1 ps.

36,648 nets gain 34.6 pF (11.6 beside their wires, 7.8 from fill below, 15.1 from fill above). Setup slack at the
slow corner falls from 0.453 to 0.347 ns in the functional mode (-106 ps) and from 3.646 to 3.499 ns in shift.
The worst path stays the one that sign-off reports, from ``g_egress[3].u_egress.g_host.read_pointer`` to the
``A_MEN`` pin of an SRAM of egress 3: its data arrives 122 ps later and its SRAM clock 16 ps later. Hold slack
moves by -15 to +14 ps, and its worst, 0.066 ns in shift at the fast corner, becomes 0.080 ns there, which stays the
worst hold with fill. The block keeps positive setup and hold slack with the fill's capacitance
in both modes at every corner. ``make fill-timing-fails`` shows the measurement refusing the unfilled GDS and a
sign-off report whose setup slack was moved by 2 ps.

On the 1.2 layout
~~~~~~~~~~~~~~~~~

We estimated what the fill adds on the 20 worst setup paths and on every clock net, and timed the layout again
with that capacitance added.

- Paths and nets. OpenSTA on the final netlist with the sign-off run's SPEF of the release 1.2 layout and the
  functional constraints reproduces the sign-off slacks (0.8094 ns setup at the slow corner, 0.0862 ns hold at the
  fast corner). The 20 worst setup paths (0.809 to 1.168 ns, 18 of them ending at ``u_crossbar.out_word``) run through 202
  data nets with 21,302 um of wire.
- Geometry. For each net, its wires from the DEF are held against the fill tiles of the filled GDS. Beside the wire
  on the same layer, we take the length of wire facing fill within 2.52 um and the distance to it; above and below,
  the area where the wire crosses fill of the next layer up or down.
- Capacitance. The values are those of the kit's extraction rules (the OpenRCX pattern rules that sign-off uses),
  with fill counted as grounded, which bounds the effect of floating fill from above. Beside the wire, one side adds
  half the difference between the table's capacitance at that distance and at 2.52 um: 0.014 to 0.016 fF/um at
  0.6 um on Metal2 to Metal5, 0.006 to 0.008 at 1.0 um. Fill of the next layer down adds the difference between the
  tables over that layer and over the substrate, 0.047 to 0.090 fF/um2 of crossing, and fill of the next layer up
  0.060 to 0.092 fF/um2. Other wires between a net and the fill are not taken as shields.
- Timing. Each net's added capacitance goes into a copy of the SPEF as a grounded capacitor at its driver, in the
  file's unit (so the slow corner's factor 1.12 applies to it too), and the same OpenSTA run is repeated.

The paths come from ``report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack
-fields {net}``, and hold from the same with ``-path_delay min`` at the fast corner. The measuring scripts were run
by hand in KLayout's Python and are not part of the flow.

=====================================  ==============  ==============  ================
Figure                                 No fill         Data nets       Data and clock
=====================================  ==============  ==============  ================
worst setup slack, slow corner (ns)    0.8094          0.7463          0.7384
change over the 20 paths (ps)          -               -24 to -101     -25 to -102
worst hold slack, fast corner (ns)     0.0862          -               0.0861
change over the 20 worst hold (ps)     -               -               -4.5 to +1.1
=====================================  ==============  ==============  ================

The 202 data nets gain 111 fF by the rules (lateral 32, fill below 20, fill above 59), 1.8% of their load in the
timing report. The largest gain is 5.8 fF on ``u_crossbar._0621_`` (402 um of wire, 84 fF of load, 6.9%). Fill of
the neighbouring layers adds more than fill on the same layer. The 2143 clock nets (317 mm of wire) gain 1.77 pF,
4.9% of their wire capacitance, almost all from fill above and below them. The hold check was run with the clock
nets' capacitance alone, since capacitance on the data nets only delays the data. Setup keeps 0.74 ns and hold
0.086 ns, so the fill needs no change to the layout. The figures are a bound and not an extraction: a sign-off
extraction of the filled layout would need the fill in the DEF.

Open points
-----------

- TopMetal2 is the chip's layer and stays empty in the block, so TM2.c fails on the block alone. The chip must fill
  TopMetal2 over the block to at least 25% and at most 70% of the chip (TM2.c, TM2.d), with tiles 5 to 10 um wide,
  3 um apart and 3 um from TopMetal2 wires (TM2Fil.a, TM2Fil.a1, TM2Fil.b, TM2Fil.c), and must not fill inside the
  block on the other layers. Since release 1.3 the density rules run in a configuration of their own,
  ``signoff/swf_1_3_density.toml``, on the same final DEF and filled GDS as the release configuration, and TM2.c is
  pending there alone; the fill script's own check (no TopMetal2 shape, every other layer's densities) stands in
  for it at the block.
- Activ meets AFil.g by 0.43 points. A floorplan with narrower halos or die margin must be checked again.
- The fill exists in the GDS only. The SPEF of sign-off has none; the measurement on 1.3 counts every routed signal
  net with the fill grounded, but leaves out via landing pads and cell pins, and is an estimate from the extraction
  rules' tables, not an extraction of the filled layout.
- With the default ``BUILD`` the target depends on ``build/flow/13_final.gds``, whose rule rebuilds the layout when
  its inputs change. We ran it with ``BUILD=build/fill-dev/mk`` on copies of the final GDS and DEF.
