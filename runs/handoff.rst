Hand-off views
==============

Final layout, route_12
----------------------

``make handoff`` built the views from ``build/flow`` after the layout ``route_12`` had been signed
off. Both SDC files passed their stand-alone read, the pins agree between the abstract, the slow
model and the netlist (285), and the model's boundary timing differs from the block's by at most
3 ps on every port with a budget::

    PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk
    PASS swf_shift.sdc: read alone with the netlist, clocks clk_test
    group                       ports  model-own  port
    input hold, budgeted          136      0.001  cfg_awaddr[11]
    input setup, bounded           11      2.084  scan_in[1]
    input setup, budgeted         136     -0.001  cfg_awaddr[9]
    output hold, budgeted         117     -0.003  cfg_rdata[9]
    output setup, bounded           8     -2.232  scan_out[2]
    output setup, budgeted        117     -0.003  tx1_data[6]

The bounded ports (``scan_in``, ``scan_out``, the resets and ``cycle_start``) differ by about the
clock insertion, as explained for route_4 below.

The antenna table of the abstract::

    pins: 285 signal pins, 154 inputs without a diode, 5 inputs that reach no gate
    gate: smallest 0.1807 um2 on cfg_araddr[10], largest block wire on a bare input 31.28 um2
    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.31 um2 (rx2_data[4])

A first hand-off of the layout before ``route_12`` showed 320.68 um2 of block wire on
``scan_in[4]``, whose port buffer setup repair had moved 1.6 mm from the pin. That table gave
the chip a negative allowance (-284.54 um2) on the pin and led to the port buffers being kept
from repair (run record *Cell growth from synthesis to the routed layout*).

The density rules ran once on the final GDS, as for route_4 below, with
``signoff run signoff/swf_density.toml -D build=build/flow --only drc --out
build/signoff-handoff-density``. They took 4,000 s beside the whole sign-off run and failed the
same 13 rules, with the figures of the marker file::

    FAIL  drc          3 of 16 items passed, 4000 s

========  ===============  ==========  =====  ================  ===========================
Rule      Windows failing  Lowest      Limit  Area short (um2)  Lowest window (um)
========  ===============  ==========  =====  ================  ===========================
AFil.g    die              32.44%      35%    93,121
M1.j      die              25.53%      35%    345,110
M2.j      die              13.75%      35%    773,866
M3.j      die              16.82%      35%    662,046
M4.j      die              16.10%      35%    688,543
M5.j      die              10.78%      35%    882,161
TM1.c     die               5.73%      25%    702,023
TM2.c     die               0.00%      25%    910,562
M1Fil.h   4                22.53%      25%    15,828            (0, 0) to (800, 800)
M2Fil.h   18                7.06%      25%    114,832           (800, 549) to (1,600, 1,349)
M3Fil.h   14               10.61%      25%    92,093            (800, 549) to (1,600, 1,349)
M4Fil.h   14                7.49%      25%    112,060           (800, 549) to (1,600, 1,349)
M5Fil.h   18                7.51%      25%    111,960           (800, 549) to (1,600, 1,349)
========  ===============  ==========  =====  ================  ===========================

TM2.c is the chip's layer. The others need metal and active fill, which the block does not have.
We list them as open. No other check beyond the view checks and density was run on the hand-off
files, which are the signed-off files copied.

Fill trial, not adopted
~~~~~~~~~~~~~~~~~~~~~~~

To size the fix, we rebuilt the layout in ``build/filltrial`` with one added step at the end of the
fill stage, ``density_fill -rules $platform/fill.json`` (the router's fill with the platform's
rules: 2 by 5 um shapes, 1.0 um from other metal, on every layer up to TopMetal2). It added
289,565 shapes and moved setup by -0.011 ns (0.822 ns at the router's final report). The density
rules on that GDS then read:

========  ===============  ==========  ================
Rule      Windows failing  Lowest      Area short (um2)
========  ===============  ==========  ================
AFil.g    die              32.44%      93,121
M1.j      die              26.76%      299,990
M2.j      die              26.11%      323,796
M3.j      die              28.35%      242,146
M4.j      die              32.33%      97,383
M5.j      die              33.52%      54,041
M1Fil.h   2                24.05%      6,099
M2Fil.h   8                15.06%      63,606
M3Fil.h   7                19.28%      36,612
M4Fil.h   6                20.43%      29,225
M5Fil.h   1                24.06%      6,023
========  ===============  ==========  ================

TopMetal1 and TopMetal2 passed, but TopMetal2 is the chip's and must stay empty in the block,
and 11 rules still failed, so the step was not adopted and the released layout has no metal fill.
The next attempt needs rules of our own: no TopMetal2, smaller shapes and a smaller distance to
other metal where the kit allows it, and Activ fill, which this step does not draw.

On the filled GDS the kit's main rule decks and five of the six groups of extra rules wrote no
marker. The last group of extra rules had not finished when this record was written, so the
trial is not known to be clean.

First hand-off, route_4
-----------------------

We built the hand-off views from the copy of the signed-off layout ``route_4`` with ``make handoff
BUILD=build/route4``, which took 37 s. The views, their checks and the density rules are recorded here. Every
figure in this section is from that run.

Timing views at one corner each
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier script sourced the platform file, which reads the slow libraries, and then read the typical or fast
ones on top. The typical and fast sessions therefore held two corners::

    [WARNING STA-9719] .../sg13g2_stdcell_typ_1p20V_25C.lib: 84 cell(s) are in an earlier library too, first
    sg13g2_a21o_1 in .../sg13g2_stdcell_slow_1p08V_125C.lib. Pins and functions come from the first one read,
    delays from the last ...

It also read the constraints with their ``set_driving_cell`` lines and then set an ideal input edge, which the timer
refused::

    [WARNING STA-9740] flow/handoff.tcl line 23, set_input_transition: a driving cell holds the port.

Every input arc of the old models thus carried the delay of an ``sg13g2_buf_4``. The script now reads the
platform's paths with ``read_liberty`` held off, loads only its corner's two libraries and stops if the session
holds any other. It makes the model from the resolved functional SDC with the ``set_driving_cell`` lines taken out,
and it stops if it finds none to take out. At the two ports we compared at each corner, the new typical and fast
models give the slack of the block's netlist exactly (``tx0_valid`` setup 2.947 and 3.497 ns, ``rx0_valid`` hold
-0.136 and -0.015 ns, port delays counted from the clock pins).

The old ``build/route4/handoff`` had been written from ``build/flow`` (its log names that folder), so it held views of
another layout. The target now reads the final files of ``BUILD`` alone, through a stamp of their md5 sums, and
never starts the layout stages.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The copies handed over before were the project's own SDC files, which source the sign-off procedures for the port
budgets. The new files are written by ``write_sdc`` after both modes have been read as the flow reads them, with the
tree built and both corners loaded, so the budgets keep the flow's reference pins. The library name that the writer
puts on ``set_driving_cell`` is removed so that a session at any corner can read the file.

=====================================  ===============================================================
Check                                  Result
=====================================  ===============================================================
``swf_func.sdc`` alone with netlist    pass, six clocks, no message
``swf_shift.sdc`` alone with netlist   pass, ``clk_test``, no message
project's ``swf_func.sdc``             fail, ``line 32 names /opt/signoff: source /opt/signoff/sdc.tcl``
copy with ``rx0_ready`` for a port     fail, ``port 'rx0_ready' not found``
=====================================  ===============================================================

Read with the netlist and the slow SPEF, the new files give the flow's final figures at the slow corner to the
picosecond: functional setup 0.997 ns and hold 0.289 ns, shift setup 3.756 ns and hold 0.309 ns.

Antenna areas
~~~~~~~~~~~~~

The router's abstract already carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every pin whose net reaches a
gate or a diffusion. Our own sum over the routed DEF and the cells' LEF agrees with it on all 285 signal pins, and the
script now writes its own figures into the handed-over abstract and reports any pin where the two differ. A first
comparison showed 36 pins off, but it had been made against the stale abstract from ``build/flow``.

::

    pins: 285 signal pins, 154 inputs without a diode, 5 inputs that reach no gate
    gate: smallest 0.1807 um2 on cfg_araddr[2], largest block wire on a bare input 34.38 um2
    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 33.21 um2 (cfg_wdata[25])
    router: 0 pins had another gate area in the written abstract

The same script without the cells' LEF stops with ``FAIL cells: sg13g2_buf_2 pin A on cfg_araddr[10] has no LEF
view``. Our wire area leaves out via pads, and for ``scan_en`` it gives 124.5 um2 against the router's 128.5.

Views against the block
~~~~~~~~~~~~~~~~~~~~~~~

The abstract, the slow model and a top that holds the block alone were read into the timer and timed under the
functional SDC with the port delays counted from the clock pins. The block's netlist with ``swf_top_slow.spef`` was
timed under the same file. The pins agree (285 in the abstract, the model and the netlist). The differences are the
model's slack less the block's:

==========================  =====  =========  ===================
Group                       Ports  Largest    Port
==========================  =====  =========  ===================
input setup, budgeted         136  -0.001 ns  ``cfg_awaddr[9]``
input hold, budgeted          136   0.000 ns
output setup, budgeted        117  -0.003 ns  ``tx2_data[7]``
output hold, budgeted         117  -0.003 ns  ``host_out_tkeep[1]``
input setup, bounded           11  +1.868 ns  ``scan_in[2]``
output setup, bounded           8  -2.062 ns  ``scan_out[1]``
==========================  =====  =========  ===================

The bounded ports are those under ``set_max_delay -ignore_clock_latency`` (``scan_in``, the resets,
``cycle_start`` and ``scan_out``). The model gives their bound against the clock pin, with the block's clock
insertion inside it, so it is optimistic at those inputs and pessimistic at ``scan_out`` by about the insertion
(1.3 to 2.1 ns). The models hold plain delays, and the figures above agree only with the constraints' derate of 0.95
and 1.05 applied to the model's arcs as well (``tx0_valid`` arrives at 2.43 ns without it and 2.55 ns with it). A
copy of the abstract without ``tx0_valid`` fails the check with ``FAIL pins: tx0_valid is not in both the abstract
and the model``.

Density
~~~~~~~

``signoff/swf.toml`` cannot be included with another layout: a configuration that included it and named the
route_4 files was refused with ``SIGNOFF ERROR: ... files.gds is already set, to another value, by an included
file``. The density configuration therefore includes only the limits file and takes the build folder as a variable
(``build/flow`` by default). It ran as::

    signoff run signoff/swf_density.toml -D build=build/route4 --only drc -j 4 --out build/signoff-handoff-density

It ended after 1,692 s with::

    FAIL  drc          3 of 16 items passed, 1692 s
    SIGNOFF FAIL swf_density (not signed off): 0 passed; failed: drc; not run: lock, design, ...

The three items that passed are the hold of the GDS to the database (``gds/wires``, ``gds/cells``) and the main and
extra rules (``deck``), so every marker comes from the density rules. The filler cells are the block's only fill, and
13 density rules fail. The global rules judge the whole die of
3,642,247 um2, and the window rules windows of 800 by 800 um:

========  =======  ==========  =====  ==================  =======================================
Rule      Windows  Found       Limit  Area short (um2)    Lowest window (um)
========  =======  ==========  =====  ==================  =======================================
AFil.g    die      32.68%      35%    84,364
M1.j      die      25.80%      35%    334,951
M2.j      die      13.99%      35%    765,276
M3.j      die      17.26%      35%    646,295
M4.j      die      16.62%      35%    669,312
M5.j      die      11.47%      35%    856,990
TM1.c     die       5.73%      25%    702,023
TM2.c     die       0.00%      25%    910,562
M1Fil.h   4        22.82%      25%    13,951              (0, 0) to (800, 800)
M2Fil.h   18        7.17%      25%    114,139             (800, 549.46) to (1,600, 1,349.46)
M3Fil.h   14       10.72%      25%    91,417              (800, 549.46) to (1,600, 1,349.46)
M4Fil.h   14        8.89%      25%    103,109             (800, 549.46) to (1,600, 1,349.46)
M5Fil.h   18        8.15%      25%    107,868             (800, 549.46) to (1,600, 1,349.46)
========  =======  ==========  =====  ==================  =======================================

The area short is the largest in each rule. GatPoly (24.44% against at least 15%) passes, and no layer is over its
maximum. TM2.c is the chip's layer and is left empty by design. The others need metal and active fill in the block's
GDS.

Not checked
~~~~~~~~~~~

- The views were checked at the slow corner only, and the typical and fast models at two ports each.
- The shift mode has no model, and its SDC was read but not compared with a model.
- No chip-level antenna check was run on the abstract's areas.
- The GDS in the hand-off is the route_4 GDS as it was signed off, and no DRC or LVS beyond the density run was
  repeated on it.
