Release history
===============

This history holds releases 1.0 to 1.3 of the block ``swf`` (top ``swf_top``). A comparison of releases 1.1, 1.2
and 1.3 comes first, followed by one section for each release, newest first.

Releases 1.1, 1.2 and 1.3 compared
----------------------------------

Power on the sign-off workload at the typical corner, by group (``make records-power`` on each release's sign-off
power run: for 1.1 that of ``runs/power_1_1.rst``, for 1.2 its release run, for 1.3 the clean clone of 540c323).
All three were split with the grouping script of this commit, which counts the SRAM clock branch, the SRAM launch
leaves and the test-leg chain as clock tree cells. Against the figures of 1.2 in its own record, 0.30 mW of the SRAM
branch moves from the logic to the clock tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - register clock pins
     - 34.31
     - 21.75
     - 21.77
   * - clock tree cells
     - 14.26
     - 9.44
     - 9.46
   * - clock gates
     - 0.10
     - 0.28
     - 0.28
   * - registers, beyond the clock edge
     - 0.40
     - 1.92
     - 1.89
   * - logic from synthesis
     - 0.56
     - 0.60
     - 0.59
   * - repair buffers
     - 0.73
     - 0.60
     - 0.61
   * - hold buffers and delay cells
     - 0.17
     - 0.06
     - 0.11
   * - macros
     - 0.68
     - 0.68
     - 0.68
   * - port buffers
     - 0.12
     - 0.15
     - 0.17
   * - total (internal, switching, leakage)
     - 51.33 (41.36, 9.96, 0.013)
     - 35.49 (27.78, 7.70, 0.012)
     - 35.56 (27.84, 7.70, 0.012)

``clk_core`` draws 88% of it in 1.3 and 1.2 (89% in 1.1). The SRAM launch leaves, 113 buffers that clock the
registers feeding the SRAM inputs late, draw 0.53 mW of the clock tree's figure in 1.3. The spare cells add 67 nW
of leakage at the typical corner, which the workload figure holds.

Placed standard cells by class, without fill (``runs/cells_1_1.rst``, ``runs/cells_1_2.rst`` and
``runs/cells.rst``, all from ``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - logic
     - 18,709
     - 17,751
     - 17,820
   * - flops
     - 9,426
     - 9,426
     - 9,429
   * - clock tree
     - 2,554
     - 2,099
     - 2,286
   * - scan enable and reset trees (in 1.1 among the repair buffers)
     - \-
     - 2,182
     - 2,178
   * - fanout and repair buffers
     - 7,450
     - 3,311
     - 3,245
   * - hold buffers
     - 1,785
     - 482
     - 689
   * - port buffers
     - 273
     - 272
     - 273
   * - tie cells
     - 904
     - 826
     - 830
   * - unclassified in 1.1 (logic renamed or added by its ECO) and one antenna diode
     - 614
     - 0
     - 0
   * - standard cells
     - 41,715
     - 36,349
     - 36,750

The three new flops are the ``write_live`` flops of the transmit buffers. The clock tree grew by the SRAM launch
leaves (113 cells) and the test-leg chain (13). Of the 634 hold buffers, 447 are on chains that end at SRAM inputs,
and 55 delay cells come on top.

Release 1.3
-----------

Release 1.3 has two configurations, which both include the specification's limits and
``signoff/swf_1_3_base.toml`` (files, modes, crossings, allowances and power workload of the layout):

- ``signoff/swf_1_3.toml``, the release configuration, holds ports, pins, pin order and outline to the 1.2 final
  layout (the start of its ``[frozen]`` table, built from the 1.2 release commit by ``make release RELEASE=1.2``),
  keeps the two goals of 1.2 (power and placed cells) and adds a goal of 0.45 ns on ``clock_skew_ns`` for the
  shift mode. Its ``drc`` and ``lvs`` read the filled GDS without the density rules.
- ``signoff/swf_1_3_density.toml`` runs the kit's density rules (``[decks] density = true``, without the extra
  rules, which the release configuration runs outside a release run) on the same final DEF and filled GDS, with
  every other check again. TM2.c is pending there alone.

``make signoff`` runs both and prints both verdicts. It fails unless the release configuration ends SIGNOFF PASS
and the density configuration SIGNOFF OPEN, and it counts the density run as open, never as passed.

The changes against 1.2, each in the plan and the review (section Review of release 1.3):

- The write pointer of each transmit buffer is held through a core reset and cleared from the second ``clk_core``
  edge after the release, so the transmit side can no longer take a cleared pointer ahead of its reset request,
  but for a window as wide as the reset tree's skew between two flops (review row V4, fixed in 1.4). See
  ``rtl/swf_cross_fifo.sv`` and the plan, section RTL freeze. The stale-word test (``tests/stale_word_tb.sv``,
  ``runs/stale_word.rst``) fails 8 of 8 seeds on the 1.2 RTL and passes 8 of 8 on 1.3. The locked testbench is
  unchanged and passes.
- The clock report counts every sink. The SRAM branch leads the registers' mean by about 0.3 ns inside the window,
  the registers that launch the SRAM inputs' worst hold paths are clocked late on leaves of their own, and the
  rest of the hold is repaired on the SRAM inputs (``runs/clock_1_3.rst``, thirteen trials).
- The test inputs of the port-clock muxes stay on ``clk_core`` while the tree is built and move to a chain of
  buffers along the south edge afterwards, and each leg is delayed until the centre of its sinks' arrivals meets
  that of ``clk_core``, so the legs are balanced in both directions.
- The GDS is filled on Activ, Metal1 to Metal5 and TopMetal1 by ``scripts/fill_gds.py`` (``runs/fill.rst``).
  TopMetal2 is left empty for the chip.
- The scan shift check fails a netlist in which a spare flop stands in a chain, and ``make handoff`` compares the
  abstract's antenna figures with the layout (``runs/check_failures.rst``).

``signoff run signoff/swf_1_3.toml --release`` applies the release bars, under which nothing may be open. Run in
the clean clone of c47e65b right after its ``make signoff``, on the layout that it built, with the lock in place
and with its own output folder, it took 12 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  lvs          10 of 10 items passed, 696 s
    PASS  drc          3 of 3 items passed, 737 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_3: 31 passed; not applicable: rebuilt, levels, faults

Lock, the frozen check against the 1.2 final layout, DRC and LVS on the filled GDS, the goals (8 items) and the
record (18 figures within 2% of ``runs/signoff.csv``) all passed. Release 1.3 is therefore signed off. The density
rules are not part of that verdict: they run in the density configuration, which passes every rule but TM2.c, the
chip's (the README of release 1.3, section Status).

At the pins, 1.3 behaves as 1.2 while ``rst_core_n`` stays high. That is proved register by register outside the
27 changed flops, and at the outputs from reset on one transmit port with the assumptions given in the README of release 1.3,
section Open items. After a core reset the transmit side no longer reads a stale word (interface note, section
Resets and lost clocks). ``make handoff`` writes the views of 1.3 to ``build/flow/handoff/``, and all three timing
models were compared with the block at every budgeted port, within 3.3 ps (``runs/views.rst``). The integration
notes say what changed in each view.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Against 1.2
   * - ``swf_top.gds``
     - the flow's GDS merge of the routed layout, filled by ``scripts/fill_gds.py``, copied
     - new, with fill
   * - ``swf_top.lef``
     - the router's abstract, with the antenna areas written by ``scripts/antenna_pins.py``
     - outline, pins, pin shapes and obstructions equal; antenna figures new on 86 pins
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - ``flow/handoff.tcl``, one session a corner
     - same pins and arcs, new values
   * - ``swf_top_slow.spef``, ``swf_top_typ.spef``, ``swf_top_fast.spef``
     - ``flow/handoff.tcl``, one session a corner
     - new
   * - ``swf_top.v``
     - the routed netlist, copied
     - new
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - ``scripts/resolve_sdc.tcl``, every value resolved
     - equal values, other reference registers
   * - ``swf_pins.txt``
     - the pin order of ``flow/swf_pins.txt``, copied
     - equal

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function that recovers power and cells, and drops in for 1.1 at the chip
with the same outline, pins, pin shapes and pin order and new timing models. Against 1.1 it uses 35.5 mW in place
of 51.3 mW on the sign-off workload (goal 46.0 mW) and holds 36,349 placed standard cells without fill and spare
cells in place of 41,715 (goal 37,500). Its figures come from ``make signoff`` on a clean clone of commit
c8b47f4::

    make signoff: 9 passed, 0 failed; SIGNOFF PASS swf_1_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its skew was measured over the registers alone. Counted over every sink, ``clk_core`` spreads 0.886 ns at the slow
corner, which the 1.3 clock report fails (review row V1). Its GDS has no fill.

The changes, each at its cause in the run record *Power and cells of release 1.1* (``runs/power_1_1.rst``), are
given in the plan (section Power and area) and the run record of the 1.2 layouts (``runs/recovery_1_2.rst``):

- Clock gates in the RTL in front of the register groups that hold their value (132 gates where 1.1 had 49, 2,234
  more flops behind them), with ``scan_en`` as test enable so that scan shift clocks every flop. A gate in front
  of registers with a reset also opens while the core is in reset, so the registers behind it need no hold path.
  ``make rtl-proof`` proves the RTL equal to the 1.1 RTL register by register on a copy without that reset window,
  and the design itself at every output and macro pin from reset (``runs/clock_gating_1_2.rst``).
- Timing-driven placement no longer keeps its trial repair, which left 6,600 buffers in 1.1.
- The scan enable and the resets have buffer trees at a fanout of 8 built by location
  (``runs/fanout_trees.rst``).
- The SRAMs are clocked from a branch of their own at the end of the ``clk_core`` trunk, 0.36 ns ahead of the
  registers at the fast corner, so their inputs need little hold repair (482 hold cells where 1.1 had 1,785).
- The tree builder aims its leaves at 80 ps, which takes ``clk_core`` from 15 to 23 levels to 11 to 14, and SRAM
  tie cells take pins within 100 um.
- 368 spare cells in 23 groups (``spare_*``: scan flops with reset, two-input gates, a mux, an XOR, inverters and
  buffers) wait for metal-only fixes, with groups in reach of each transmit port's write side
  (``doc/spares.png``). They are counted apart: 6,009 um2 and 67 nW of leakage at the typical corner.

Release 1.2 is signed off with its own configuration, ``signoff/swf_1_2.toml``, which includes the specification's
limits, holds ports, pins, pin order and outline to the 1.1 final layout (the start of its ``[frozen]`` table,
built from the release commit by ``make release RELEASE=1.1``), and carries the two goals of the release (power and
placed cells). The spare cells need no entry in it: the structure, equivalence and crossing checks passed with
them.

``signoff run signoff/swf_1_2.toml --release`` applies the release bars, under which nothing may be open. Run in
the main checkout at commit 0590707, whose final DEF equals that of the clean run, with the lock in place, it
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 187 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_2: 31 passed; not applicable: rebuilt, levels, faults

The record check found the run's 18 figures within 2% of the clean run's in ``runs/signoff.csv``. Release 1.2 is
therefore signed off, with skew counted over the registers and no fill.

The enables of the 132 clock gates are timed at the gates' enable pins in both modes at every corner by sign-off's
``slack`` check. In the endpoint lists of the clean run their worst setup slack is +1.244 ns (functional mode, slow
corner) and their worst hold slack +0.328 ns (fast corner, both modes).

At the pins, 1.2 behaves as 1.1 (the RTL is proved equal to 1.1 by ``make rtl-proof``, with the limits given in
the README of release 1.2, section Open items). That commit's ``make handoff`` writes the views of 1.2 to ``build/flow/handoff/``
of its export, and all three timing models were compared with the block at every budgeted port, within 3.4 ps
(``runs/views_1_2.rst``). The integration notes say what changed in each view.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Against 1.1
   * - ``swf_top.gds``
     - the flow's GDS merge of the routed, filled layout, copied
     - new
   * - ``swf_top.lef``
     - the router's abstract, with the antenna areas written by ``scripts/antenna_pins.py``
     - outline, pins, pin shapes and obstructions equal; antenna figures new
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - ``flow/handoff.tcl``, one session a corner
     - same pins and arcs, new values
   * - ``swf_top_slow.spef``, ``swf_top_typ.spef``, ``swf_top_fast.spef``
     - ``flow/handoff.tcl``, one session a corner
     - new
   * - ``swf_top.v``
     - the routed netlist, copied
     - new
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - ``scripts/resolve_sdc.tcl``, every value resolved
     - equal values, other reference registers
   * - ``swf_pins.txt``
     - the pin order of ``flow/swf_pins.txt``, copied
     - equal

Release 1.1
-----------

Release 1.1 is signed off with its own configuration, ``signoff/swf_1_1.toml`` of commit fb682e2, which includes
the specification's limits and a frozen table (``signoff/swf_1_1_frozen.toml``, written by ``make frozen-except``
from the ECO stage's report). In that commit its RTL and testbench are the patches in ``eco/`` applied by make to a
copy in ``build/eco/src``, and its layout is release 1.0 in ``build/flow`` followed by the ECO stage
(``flow/rtl_eco.tcl``), fill, final views and GDS in ``build/eco``. The tree now holds those patched files in
``rtl/`` and ``tb/``. ``make release`` exports commit fb682e2 whole into ``build/release-fb682e2`` and runs its own
``make layout`` there, and ``make release RELEASE_RUN=signoff`` its own ``make signoff``.

.. image:: eco_cells.png
   :alt: Cells added (red) and removed (blue) by the ECO of 1.1

The picture was drawn by ``scripts/eco_picture.py`` through that commit's ``make eco-picture``.

``signoff run signoff/swf_1_1.toml --release`` applies the release bars, under which nothing may be open. Run in
the main checkout at commit 4819db9, whose layout is equal to that of the clean run (same final DEF), it ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 960 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_1: 31 passed; not applicable: rebuilt, levels, faults

The record check found the run's 18 figures within 2% of the clean run's in ``runs/signoff.csv``. Release 1.1 is
therefore signed off.

At the pins, 1.1 differs from 1.0 in two ways. A frame may still start at the edge after the one that samples a
transmit reset request, where 1.0 let it start only at the sampling edge, while the stomp comes at the same edge as
in 1.0. The transmit domain and the control port's request lines leave or enter reset one edge later. Pins, pin
order, the SDC files and the abstract are equal to those of 1.0. That commit's ``make handoff`` writes the views of
1.1 to ``build/eco/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Against 1.0
   * - ``swf_top.gds``
     - the flow's GDS merge of the routed, filled layout, copied
     - new
   * - ``swf_top.lef``
     - the router's abstract, with the antenna areas written by ``scripts/antenna_pins.py``
     - equal
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - ``flow/handoff.tcl``, one session a corner
     - new
   * - ``swf_top_slow.spef``, ``swf_top_typ.spef``, ``swf_top_fast.spef``
     - ``flow/handoff.tcl``, one session a corner
     - new
   * - ``swf_top.v``
     - the routed netlist, copied
     - new
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - ``scripts/resolve_sdc.tcl``, every value resolved
     - equal
   * - ``swf_pins.txt``
     - the pin order of ``flow/swf_pins.txt``, copied
     - equal

Release 1.0
-----------

Release 1.0 is the layout ``route_12``. Its design files are those of commit 65217af, and its sign-off record that
of commit b73f61d, which is the state that the release run read.

``signoff run signoff/swf.toml --release`` applies the release bars, under which nothing may be open. It ended::

    PASS  drc          3 of 3 items passed, 1139 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 18 figures with ``runs/signoff.csv`` and found them within 2%. Release 1.0 is
therefore signed off. The density rules are not part of that verdict.

Its configuration is ``signoff/swf.toml`` of commit fb682e2. ``make release RELEASE=1.0`` exports that commit and
builds the 1.0 layout in ``build/release-fb682e2/build/flow``, where that commit's ``make handoff RELEASE=1.0``
writes its views to ``build/flow/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Built by
   * - ``swf_top.gds``
     - the flow's GDS merge of the routed, filled layout, copied
   * - ``swf_top.lef``
     - the router's abstract, with the antenna areas written by ``scripts/antenna_pins.py``
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - ``flow/handoff.tcl``, one session a corner
   * - ``swf_top_slow.spef``, ``swf_top_typ.spef``, ``swf_top_fast.spef``
     - ``flow/handoff.tcl``, one session a corner
   * - ``swf_top.v``
     - the routed netlist, copied
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - ``scripts/resolve_sdc.tcl``, every value resolved
   * - ``swf_pins.txt``
     - the pin order of ``flow/swf_pins.txt``, copied

At the time of 1.0, ``make handoff`` compared the slow model alone with the block. The integration notes
(``doc/integration.rst``) now describe release 1.3.
