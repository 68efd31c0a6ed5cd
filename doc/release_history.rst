Release history
===============

This history holds releases 1.0 to 1.9 of the block ``swf`` (top ``swf_top``). A comparison of releases 1.1, 1.2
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

Release 1.9
-----------

Release 1.9 mended one fault of the 1.8 RTL (design review, section Faults of release 1.8): ``cfg_bvalid`` and
``cfg_rvalid`` became registers of their own that the control port's reset synchronizer clears at once, so neither
rose or stayed high during a reset of the control port. ``ID`` read 0x5357_4604. ``make control-reset`` fails on the
1.8 RTL and passed on 1.9 (run record *Faults of release 1.8*). It was a new layout of ``rtl/`` at 6.667 ns with the
floorplan, pins, constraints and flow of 1.8 (run record *Layout of release 1.9*), and its ports, pins, pin order and
outline were frozen to the 1.8 layout. Its release commit is 7f7fae2, and ``make release RELEASE=1.9`` builds it
again there (final DEF md5 ``1b3bf7c36a83b3ea0d3bd5a2ee738951``, filled GDS md5
``22a6f0cc27d0a6115f0b85cee9284c8c``).

``make signoff`` on a clean clone of commit 5c375cf, with ``--record``, ended:

    make signoff: 29 passed, 0 failed, 1 open (open: swf_1_9_density)
    swf_1_9_150: SIGNOFF PASS swf_1_9_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_9: SIGNOFF PASS swf_1_9: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_9_density: SIGNOFF OPEN swf_1_9_density (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

With the lock in place, ``signoff run signoff/swf_1_9_150.toml --release`` and ``signoff run signoff/swf_1_9.toml
--release`` on the same files, at commit 1dc9ffa, each ended SIGNOFF PASS with 31 passed. Setup slack on
``clk_core`` at the slow corner was +0.482 ns at 150 MHz and +1.315 ns at 133.3 MHz, hold +0.071 ns (functional)
and +0.034 ns (shift), skew by sign-off's measure 0.403 ns, power on the workload 38.9 mW (bench at 6.667 ns) and
35.1 mW (7.5 ns), static IR drop 0.070% and 0.062%, and the transmit drop had 0.594 ns to spare. The clear of the two
outputs took at most 3.750 ns at the slow corner (``make response-clear``). It placed 37,973 cells with the spares.
One fault of its RTL was found after its release: a master that dropped its valid signals in its own reset just
before the slave's ready edge, with ``rst_cfg_n`` reaching the slave one edge later, could still have a write carried
out by the core. It is in 1.8 too. Release 1.10 mends it (design review, section Faults of release 1.9).

Release 1.8
-----------

Release 1.8 mended six faults of the 1.7 RTL (design review, section Faults of release 1.7): a host broadcast that one
line port started late no longer ran dry on the others, a write of a much smaller ``BYTE_TIME`` no longer stomped a
host frame in flight, ``STOMPS`` counted a stomped frame once, and the control slave took ``rst_cfg_n`` and
``rst_core_n`` without reset crossings and took no access behind the core at a ``clk_cfg`` edge at which
``rst_core_n`` was low. ``ID`` read 0x5357_4603. Each fault has a test that fails on the 1.7 RTL (run record *Faults
of release 1.7*). It was a new layout of ``rtl/`` at 6.667 ns with the floorplan, pins, constraints and flow of 1.6
(run record *Layout of release 1.8*), and its ports, pins, pin order and outline were frozen to the 1.7 layout. Its
release commit is 196c97d, and ``make release RELEASE=1.8`` builds it again there (final DEF md5
``15763d90e56320736caa3d717a94b38e``, filled GDS md5 ``f54a9331f750005f4473de4b7a01da4a``).

``make signoff`` on a clean clone of commit d94efab, with ``--record``, ended:

    make signoff: 27 passed, 1 failed, 1 open (failed: inputs) (open: swf_1_8_density)
    swf_1_8_150: SIGNOFF PASS swf_1_8_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_8: SIGNOFF PASS swf_1_8: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_8_density: SIGNOFF OPEN swf_1_8_density (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The failed step was the script's own last one, which took the 1.7 build's dry-run names for paths of the tree; it was
mended in 3ba2aa8, and the same check on that run's log without those lines found every layout file read with its
final content. With the lock in place, ``signoff run signoff/swf_1_8_150.toml --release`` and ``signoff run
signoff/swf_1_8.toml --release`` on the same files, at commits 8fcf564 and ca91adf, each ended SIGNOFF PASS with 31
passed. Setup slack on ``clk_core`` at the slow corner was +0.532 ns at 150 MHz and +1.365 ns at 133.3 MHz, hold
+0.075 ns (functional) and +0.040 ns (shift), skew by sign-off's measure 0.358 ns, power on the workload 39.2 mW
(bench at 6.667 ns) and 35.3 mW (7.5 ns), static IR drop 0.091% and 0.081%, and the transmit drop had 0.930 ns to
spare. One fault of its RTL was found after its release: ``cfg_bvalid`` and ``cfg_rvalid`` could rise or stay high
during a reset of the control port. Release 1.9 mends it (design review, section Faults of release 1.8).

Release 1.7
-----------

Release 1.7 gave ``ID[7:0]`` the design's revision, so ``ID`` reads 0x5357_4602, and changed nothing else at any
port or register. It was a metal-only ECO on the 1.6 layout, made at its release commit d981cfc: ``rtl/``, ``tb/``,
the constraints and the flow stayed as 1.6 was released, make rebuilt the 1.6 database in ``build/flow`` and stopped
unless its final DEF and filled GDS equalled the released files, and a stage of its own made the change, a patch in
``eco/``, on that database in ``build/eco`` with three spare cells (run record *Release 1.7 ECO*). No cell was added,
removed, moved or resized, the clock trees were those of 1.6, and the filled GDS differed from 1.6's on Metal2 to
Metal5 and Via1 to Via4 alone. ``make release RELEASE=1.7`` builds it again from that commit (final DEF md5
``e9d0d2ae894feae6e0c9a5a1f619de0b``, filled GDS md5 ``d14f9c6a9770c23a66d0024e7e364786``).

``make signoff`` on a clean clone of commit 98f22cf, with ``--record``, ended:

    make signoff: 23 passed, 0 failed, 1 open (open: swf_1_7_density)
    swf_1_7_150: SIGNOFF PASS swf_1_7_150: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_7: SIGNOFF PASS swf_1_7: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_7_density: SIGNOFF OPEN swf_1_7_density (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

On a clean clone of d3ab827, with the same files and the lock in place, ``signoff run signoff/swf_1_7_150.toml
--release`` and ``signoff run signoff/swf_1_7.toml --release`` each ended SIGNOFF PASS with 31 passed. Sign-off's
``frozen`` figures gave 0 cells added, removed, moved and resized and 9 nets rerouted at both grades. Setup slack on
``clk_core`` at the slow corner was +0.524 ns at 150 MHz and +1.357 ns at 133.3 MHz, hold +0.089 ns (functional) and
+0.085 ns (shift), skew by sign-off's measure 0.448 ns, power on the workload 38.8 mW (bench at 6.667 ns) and
35.1 mW (7.5 ns), and static IR drop 0.113% and 0.100%, all within 1 ps or 0.1 mW of 1.6. The slack from
``cfg_araddr`` to the read data registers went from +2.311 to +2.105 ns at 150 MHz. Six faults of its RTL were found
after its release; release 1.8 mends them (design review, section Faults of release 1.7).

Release 1.6
-----------

Release 1.6 is the 150 MHz grade. One layout was built, repaired and closed at a core period of 6.667 ns, and the same
final DEF and filled GDS were signed off at 150 MHz (``signoff/swf_150.toml``) and at 133.3 MHz
(``signoff/swf_1_6.toml``). It drops in for 1.5 at the chip, because both configurations hold ports, pins, pin order
and outline to the 1.5 layout that ``make release RELEASE=1.5`` builds. The margin at 6.667 ns comes from two changes
of the design (plan, section The 150 MHz grade). Each crossbar output register is placed on its word multiplexer, and
each quarter of a crossbar output word has its own copy of the grant. A host frame that cuts through now waits while
its transmit buffer holds four words or more, and a write of ``MAX_FRAME`` or ``BYTE_TIME`` holds the gate checks
until the new thresholds are ready (finding H1 of the review, and the interface note, section Core clock period). No
cycle is added at any port.

``make signoff`` on a clean clone of commit 6a25c67, with ``--record``, built the layout from the committed files
(final DEF md5 797110e2..., filled GDS md5 a6579e20...), ran both release configurations, the density configuration
and every project step, and ended::

    make signoff: 20 passed, 1 failed, 1 open (failed: handoff) (open: swf_1_6_density)
    swf_150: SIGNOFF PASS swf_150: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_6: SIGNOFF PASS swf_1_6: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_6_density: SIGNOFF OPEN swf_1_6_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The failed step is the hand-off's own view check, 0.1 ps over its bound of 5 ps on the setup of ``cfg_awaddr[10]`` and
``[11]`` at the slow corner, at both grades, with the model on the pessimistic side. At the time the cause was not
traced. It was traced for release 1.7 to the way the model writer characterises setup arcs, with every other input at
the top of its transition range. The check's new method times the block the same way, and with it ``make handoff`` and
``make handoff-fails`` pass on the 1.6 layout at both grades. The models are unchanged, and those written by the new
run equal those of the 1.6 hand-off byte for byte (run record "Setup at the address inputs in the view check").

``signoff run signoff/swf_150.toml --release`` in that clone, with the lock in place, ended::

    PASS  frozen       4 of 4 items passed, 222 s
    PASS  lvs          10 of 10 items passed, 763 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_150: 31 passed; not applicable: rebuilt, levels, faults

and ``signoff run signoff/swf_1_6.toml --release`` there ended::

    PASS  frozen       4 of 4 items passed, 245 s
    PASS  lvs          10 of 10 items passed, 783 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_6: 31 passed; not applicable: rebuilt, levels, faults

The density configuration (``signoff/swf_1_6_density.toml``) runs every check again with the kit's density rules
and stays OPEN on TM2.c alone, the chip's TopMetal2 rule, which stands in ``signoff/pending`` as a ``tool:`` row keyed
to it. The fill script's own check stands in at the block. Power and IR drop at 150 MHz are the ``swf_150`` run's
figures, with the bench at 6.667 ns.

The tests of finding H1 fail on release 1.5 and pass on 1.6 (``make host-overrun``, ``host-overrun-smallest``,
``gate-rewrite`` and ``gate-rewrite-landing``, each with its ``-fails`` case, in CI, run record "Testbench for
release 1.6"). The landing test found one check of the first 1.6 RTL made with the old threshold, in the cycle after
the write landed, and the RTL was fixed (commit 312feb3). The RTL is proved equal to 1.5 register by register outside
the registers of the two fixes, with the room hold off and the cut-through thresholds valid, and the crossbar change
is proved to change no register and no port (run record "RTL proof of release 1.6 against 1.5"). Stop-restart, the
transmit drop and the stale-word tests pass at 6.667 and 7.5 ns on the RTL and the final netlist, and once on the
RTL at 7.0 ns. Releases 1.5 to 1.1 build from their release commits by ``make release``.

Figures of 1.6 come from the two release configurations' runs of that ``make signoff`` (worst paths and port budgets
in the run records "Worst paths and port budgets" of both grades, and the figures recorded for sign-off's ``record``
check) and the project steps on the same layout. Figures of 1.5 come from section Release 1.5, where 1.5 was built at
7.5 ns and timed at 150 MHz as a study. Port budgets give the worst slack of each interface over the three corners of
the functional mode.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.6 at 150 MHz
     - 1.6 at 133.3 MHz
     - 1.5 at 133.3 MHz
     - Source
   * - Setup, slow corner, 5% OCV
     - slack >= 0; 0.20 ns at 150 MHz (goal)
     - +0.524 ns on ``clk_core``, +2.999 ns (shift)
     - +1.357 ns on ``clk_core``, +3.832 ns (shift)
     - +1.231, +3.730
     - sign-off ``slack``, ``goals``
   * - Hold, fast corner
     - slack >= 0
     - +0.089 ns (functional), +0.085 ns (shift)
     - the same
     - +0.086, +0.075
     - sign-off ``slack``
   * - Setup and hold with the fill's capacitance
     - slack >= 0; 0.10 ns at 150 MHz
     - setup +0.470 ns, hold +0.091 ns, at 6.667 ns
     - setup +0.628 ns (the drop), hold +0.091 ns, at 7.5 ns
     - +1.174, +0.078 (at 7.5 ns)
     - ``make fill-timing``
   * - Transmit drop to the pins, slow corner
     - 3.4 ns
     - 0.699 ns to spare from ``rst_core_n``
     - the same
     - 1.653
     - sign-off ``slack``, worst paths
   * - Recovery, removal
     - slack >= 0
     - recovery +3.039 slow, +5.174 fast; removal +0.558 slow, +0.194 fast
     - recovery +3.872 slow, +6.007 fast; removal the same
     - +3.988, +6.055; +0.569, +0.197
     - worst paths
   * - Line port budgets
     - slack >= 0
     - inputs +2.459 setup, +0.438 hold; outputs +0.356 hold
     - the same
     - +2.926, +0.450; +0.251
     - worst paths
   * - Host stream budgets (3.4 ns)
     - slack >= 0
     - ``host_out_tready`` +1.267 setup; inputs +0.107 hold; outputs +1.242 setup, +0.265 hold
     - +2.100; +0.107; +2.075, +0.265
     - +1.580; +0.176; +1.942, +0.320
     - worst paths
   * - AXI4-Lite budgets (7.5 ns)
     - slack >= 0
     - inputs +1.698 setup, +0.158 hold; outputs +3.970 setup, +0.295 hold
     - +3.364, +0.158; +5.636, +0.295
     - +3.252, +0.234; +5.705, +0.227
     - worst paths
   * - Spread of ``clk_core`` over every sink, slow corner
     - 0.6 ns; 0.50 ns aimed
     - 0.468 ns, 7.0% of the period (fast corner 0.216 ns)
     - 0.468 ns, 6.2% of the period
     - 0.432
     - ``make clock-report``
   * - SRAM clock lead over the registers' mean
     - inside the skew window
     - 0.281 ns slow (4.2% of the period), 0.137 ns fast
     - 0.281 ns (3.7%)
     - 0.277
     - ``make clock-report``
   * - Skew, sign-off's measure (goal 0.45 ns)
     - 0.6 ns
     - 0.448 ns
     - 0.448 ns
     - 0.367
     - sign-off ``clock_skew_ns``, ``goals``
   * - Clock insertion, slow corner
     - 3.0 ns
     - 2.092 ns mean
     - the same
     - 2.159
     - sign-off ``clock_latency_ns``
   * - Clock slew at the registers
     - 150 ps
     - 109 ps
     - the same
     - 106
     - sign-off ``clocks``
   * - Cut-through latency
     - 190 ns
     - 125 ns
     - 139 ns
     - 139 (7.5 ns), 125 (6.667 ns)
     - bench ``latency``
   * - Decision per line port
     - floor(672 ns / T): 100 cycles at 6.667 ns, 89 at 7.5 ns
     - 19 cycles
     - 18 cycles
     - 18, 19
     - bench ``workload``
   * - Recovery after a clock stop, bench
     - 2 us
     - 595 ns
     - 614 ns
     - 613, 595
     - bench ``clock_stop``
   * - Static IR drop per rail
     - 3%
     - 0.113% (1.36 mV)
     - 0.100% (1.20 mV)
     - 0.068%
     - sign-off ``ir``
   * - Utilization
     - 52%
     - 50.3%
     - the same
     - 50.3%
     - sign-off ``placement``
   * - Outline, pins, pin shapes, pin order
     - those of 1.5
     - equal
     - equal
     - equal to 1.4
     - sign-off ``frozen``
   * - Standard cells
     - about 31,000
     - 29,116 synthesized, 37,228 placed without fill and spares
     - the same
     - 28,901; 37,004
     - sign-off ``size``, cells by class
   * - Placed cells, goal
     - 38,000 (37,500 in 1.5)
     - 37,612 with the 384 spare cells
     - the same
     - 37,388
     - sign-off ``goals``
   * - Power on the workload, goal
     - 46.0 mW
     - 38.8 mW, bench at 6.667 ns, typical corner
     - 35.1 mW, bench at 7.5 ns
     - 35.0
     - sign-off ``power``, ``goals``
   * - Stop-restart, 20 seeds on the RTL and 20 on the final netlist
     - no loss, forwarding within 2 us
     - 400 stops each, no loss; worst 598 ns on both
     - 400 stops each, no loss; worst 629 ns on both
     - 614 ns, 598 ns
     - ``make stop-restart``
   * - Transmit pins in a reset without ``tx_clk``
     - at 0 within 3.4 ns
     - 8 of 8 seeds on the RTL and the final netlist
     - 8 of 8 on both
     - 8 of 8 at both
     - ``make tx-drop``
   * - Stale word, reset skewed up to a core period
     - none
     - 0 pointer changes, 8 seeds on the RTL and 8 on the final netlist
     - the same
     - none
     - ``make stale-word-skew``
   * - Host frame at a wrong ``BYTE_TIME`` (H1)
     - whole, or stomped and counted
     - whole at 273 and at 1 (1.5: short, no error)
     - whole at 273
     - short, no error, at 6.667 ns
     - ``make host-overrun``, ``host-overrun-smallest``
   * - Gate checks after a ``BYTE_TIME`` or ``MAX_FRAME`` write (H1)
     - no check with the old value
     - 0 frames outside their window of 88 and 60 (1.5: 52 and 36)
     - not run at 7.5 ns
     - overruns of 0.58 to 0.74 us
     - ``make gate-rewrite``, ``gate-rewrite-landing``
   * - DRC and LVS
     - clean
     - clean on the filled GDS; with the density rules every rule passes but TM2.c
     - the same
     - the same
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - 97.7% lines, 96.1% branches
     - 97.1%, 95.5%
     - 97.2%, 95.6%
     - sign-off ``coverage``
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 28 of 30, 19 of 20
     - the same
     - 28, 19
     - sign-off ``mutants``


The open items of 1.6 at its release:

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It is the one open
  item of the density configuration. It was run again in this release and failed as before, and the chip must fill
  TopMetal2 over the block (integration notes, section Fill).
- The hand-off's own view check misses its 5 ps bound by 0.1 ps at ``cfg_awaddr[10]`` and ``[11]`` (setup at the
  slow corner, at both grades), so the ``handoff`` step of ``make signoff`` fails. The model is the pessimistic
  side. The cause was not traced and the bound stays (run record "Hand-off at both speed grades"). It was traced
  for release 1.7, and the check passes on this layout with its new method and the models unchanged (see above).
- Sign-off's ``clock_skew_ns`` is 0.448 ns against the goal of 0.45 ns, and the spread moved by up to 0.23 ns
  between layouts of one RTL (run record "Layout of release 1.6"). The placed-cell goal has 388 cells to spare.
- The transmit drop has 0.699 ns to spare against 3.4 ns at both grades (1.653 ns in 1.5). The path from the
  ``rst_core_n`` pin crosses the core through eight slew buffers, and three hold buffers stand before a transmit
  pin.
- The RTL proof against 1.5 holds the room hold off and the cut-through thresholds valid, and cuts the window flags
  and the stored clients' flags. The hold, the refused checks after a write and the write's decode rest on the
  tests. The tests of finding H1 ran on the RTL only, and the gate rewrite tests at 6.667 ns only. The bounds of 64
  and 157 cycles after a write are not tested tightly.
- Survivors 20 (``cycle_start_seen`` without reset) and 99 (``read_hold`` of receive port 2) of sign-off's mutant
  draw are proved equal to the design at every pin by the equivalence checker (``make mutant-proofs``), so no test
  can kill them. Survivor 23 (``pace_step = byte_time``) is killed at 7.488 ns by ``bench-pace-rounding-fails``.
- The drop bound is timed in the functional mode only. In the shift mode the specification's output budget of
  8.0 ns on every pin exceeds its longest bound (review row X4). At a ``tx_clk`` edge within the drop bound the MAC
  can sample any mix of old values and 0 (review row X6).
- The fill is in the GDS only, so sign-off extracts the layout without it, and its effect on timing is an estimate
  (run records "Timing effect of the fill on release 1.6 at 150 MHz" and "at 133.3 MHz"). The timing models cover
  the functional mode only.
- Hold repair keeps every buffer that it inserts, and the synchronizer check is structural (it reads flat netlists
  only).

Release 1.5
-----------

Release 1.5 was signed off at 133.3 MHz. Its function holds at any core
clock period from 6.667 to 7.5 ns once the host writes ``BYTE_TIME`` (0x024) for its period: the
gate check knows a byte's time on the wire, the host port is paced to the line at every period,
and ``host_out_tready`` reaches four flops (interface note, section Core clock period). It is a new
layout on the outline, pins, pin shapes and pin order of 1.4, and drops in for 1.4 at the chip.
The 150 MHz grade is timed on the same layout as a study, not signed off.

``make signoff`` on a clean clone of commit d4388d8, with ``--record``, built the layout from the
committed files (final DEF md5 322ba6a6..., filled GDS md5 74124294...), ran both configurations
of 1.5 and every project step, and ended::

    make signoff: 16 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_5: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_5_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/swf_1_5.toml --release`` in that clone, with the lock in place, ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  lvs          10 of 10 items passed, 577 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_5: 31 passed; not applicable: rebuilt, levels, faults

The release configuration (``signoff/swf_1_5.toml``) holds ports, pins, pin order and outline to
the 1.4 layout that ``make release RELEASE=1.4`` builds, and keeps the goals of 1.4. The density
configuration (``signoff/swf_1_5_density.toml``) runs every check again with the kit's density
rules and stays OPEN on TM2.c alone, the chip's TopMetal2 rule, which stands in ``signoff/pending``
as a ``tool:`` row keyed to it; the fill script's own check stands in at the block.
``signoff run signoff/swf_150.toml --only function`` passes with the testbench at 6.667 ns.

The new tests fail on release 1.4 at 6.667 ns and pass on 1.5 at 6.667, 7.0 and 7.5 ns
(``runs/testbench_1_5.rst``); stop-restart, the transmit drop and the stale-word tests pass at both
grades on the RTL and the final netlist. The RTL is proved equal to 1.4 register by register
outside the 288 changed registers, with ``BYTE_TIME`` at its reset value (``runs/rtl_proof_1_4.rst``).
Releases 1.4, 1.3, 1.2 and 1.1 (which is also 1.0's commit) were built again from their release
commits by ``make release`` on d4388d8.

Figures of 1.5 come from the release configuration's run of that ``make signoff`` (worst paths and
port budgets in the ``runs/paths.rst`` of commit d4388d8, figures in its ``runs/signoff.csv``) and the project
steps on the same layout. Figures of 1.4 come from the release history (section Release 1.4). Port budgets give the
worst slack of each interface over the three corners of the functional mode.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.5
     - Release 1.4
     - Source
   * - Setup, slow corner, 5% OCV
     - slack >= 0
     - +1.231 ns (functional), +3.730 ns (shift)
     - +0.411, +3.981
     - sign-off ``slack``
   * - Hold, fast corner
     - slack >= 0
     - +0.086 ns (functional), +0.075 ns (shift)
     - +0.071, +0.053
     - sign-off ``slack``
   * - Setup and hold with the fill's capacitance
     - slack >= 0
     - setup +1.174 ns, hold +0.078 ns
     - +0.313, +0.064
     - ``make fill-timing``
   * - Transmit drop to the pins, slow corner
     - 3.4 ns (4.0 ns in 1.4)
     - 1.653 ns to spare from ``rst_core_n``, 2.001 ns from ``tx_lost``
     - 1.423, 1.899 against 4.0 ns
     - sign-off ``slack``, ``runs/study_150.rst``
   * - Recovery, removal
     - slack >= 0
     - recovery +3.988 slow, +6.055 fast; removal +0.569 slow, +0.197 fast
     - +3.829, +6.024; +0.587, +0.202
     - ``runs/paths.rst``
   * - Line port budgets
     - slack >= 0
     - inputs +2.926 setup, +0.450 hold; outputs +2.480 setup (data), +0.251 hold
     - +2.805, +0.410; +2.018, +0.347
     - ``runs/paths.rst``
   * - Host stream budgets (3.4 ns)
     - slack >= 0
     - ``host_out_tready`` +1.580 setup; inputs +0.176 hold; outputs +1.942 setup, +0.320 hold
     - +0.451; +0.071; +2.011, +0.261
     - ``runs/paths.rst``
   * - AXI4-Lite budgets (7.5 ns)
     - slack >= 0
     - inputs +3.252 setup, +0.234 hold; outputs +5.705 setup, +0.227 hold
     - +2.392, +0.178; +5.552, +0.266
     - ``runs/paths.rst``
   * - Spread of ``clk_core`` over every sink, slow corner
     - 0.6 ns; 0.50 ns aimed
     - 0.432 ns (fast corner 0.243 ns)
     - 0.571
     - ``make clock-report``
   * - SRAM clock lead over the registers' mean
     - inside the skew window
     - 0.277 ns slow, 0.145 ns fast
     - 0.414
     - ``make clock-report``
   * - Skew, sign-off's measure (goal 0.45 ns)
     - 0.6 ns
     - 0.367 ns
     - 0.421
     - sign-off ``clock_skew_ns``, ``goals``
   * - Clock insertion, slow corner
     - 3.0 ns
     - 2.159 ns mean
     - 2.121
     - sign-off ``clock_latency_ns``
   * - Clock slew at the registers
     - 150 ps
     - 106 ps
     - 108
     - sign-off ``clocks``
   * - Cut-through latency
     - 190 ns
     - 139 ns at 7.5 ns, 125 ns at 6.667 ns
     - 140
     - bench ``latency``
   * - Decision per line port
     - floor(672 ns / T): 89 cycles at 7.5 ns, 100 at 6.667 ns
     - 18 cycles at 7.5 ns, 19 at 6.667 ns
     - 18
     - bench ``workload``
   * - Recovery after a clock stop, bench
     - 2 us
     - 613 ns at 7.5 ns, 595 ns at 6.667 ns
     - 613
     - bench ``clock_stop``
   * - Static IR drop per rail
     - 3%
     - 0.068% (0.82 mV)
     - 0.16%
     - sign-off ``ir``
   * - Utilization
     - 52%
     - 50.3%
     - 50.1%
     - sign-off ``placement``
   * - Outline, pins, pin shapes, pin order
     - those of 1.4
     - equal
     - equal to 1.3
     - sign-off ``frozen``
   * - Standard cells
     - about 31,000
     - 28,901 synthesized, 37,004 placed without fill and spares
     - 28,720; 36,458
     - sign-off ``size``, ``runs/cells.rst``
   * - Placed cells, goal
     - 37,500
     - 37,388 with the 384 spare cells
     - 36,826
     - sign-off ``goals``
   * - Power on the workload, goal
     - 46.0 mW
     - 35.0 mW over 53 us, typical corner
     - 35.4
     - sign-off ``power``, ``goals``
   * - Stop-restart, 20 seeds on the RTL and 20 on the final netlist
     - no loss, forwarding within 2 us
     - 400 stops each, no loss; worst 614 ns at 7.5 ns, 598 ns at 6.667 ns
     - 616 ns at 7.5 ns
     - ``make stop-restart``
   * - Transmit pins in a reset without ``tx_clk``
     - at 0 within 3.4 ns
     - 8 of 8 seeds on the RTL and the final netlist at 7.5 and 6.667 ns
     - 8 of 8 at 4.0 ns
     - ``make tx-drop``
   * - Stale word, reset skewed up to a core period
     - none
     - 0 pointer changes, 8 seeds on the RTL and 8 on the final netlist, at both periods
     - none
     - ``make stale-word-skew``
   * - DRC and LVS
     - clean
     - clean on the filled GDS; with the density rules every rule passes but TM2.c
     - the same
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - 97.2% lines, 95.6% branches
     - 97.0%, 95.4%
     - sign-off ``coverage``
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 28 of 30, 19 of 20
     - 29, 19
     - sign-off ``mutants``

The 150 MHz grade of 1.5 was a study, not a sign-off. ``signoff run signoff/swf_150.toml --only timing`` on the final 1.5
layout (the same DEF as above) passed its 8 timing checks: setup +0.398 ns at the slow corner with
no failing endpoint, hold +0.075 ns, ``host_out_tready`` +0.747 ns, the drops +1.653 and +2.001 ns
against 3.4 ns at the pins, every crossing and asynchronous input 2.0 ns or more under 6.667 ns.
The 1.4 layout missed by 0.422 ns on 8 endpoints. The worst paths run from the host port's ingress
to the crossbar's output registers and to the arbiter's store bookkeeping; the run record
(``runs/study_150.rst`` of commit d4388d8) lists them with a picture and the changes proposed for the next release.
The layout was built and repaired at 7.5 ns, and a new layout can move these paths.

Release 1.4
-----------

Release 1.4 was signed off. It is a new layout on the outline, pins,
pin shapes and pin order of 1.3, and drops in for 1.3 at the chip. It fixes two findings of the
review of 1.3: a fall of ``rst_core_n`` and a lost ``tx_clk`` now drop the transmit frame in flight,
with every transmit pin at 0 within 4.0 ns and no ``tx_clk`` edge (row V13), and the stale-word
hold of each transmit buffer is ordered by ``clk_core`` edges (row V4). A metal-only change of 1.3
did not fit the spare cells (``runs/eco_study_1_4.rst``).

``make signoff`` on a clean clone of commit e20ba33, with ``--record``, built the layout from the
committed files (final DEF md5 d5eb72e6..., filled GDS md5 7de183d3...), ran both configurations
of 1.4 and every project step, and ended::

    make signoff: 11 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_4: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_4_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/swf_1_4.toml --release`` in that clone, with the lock in place, ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 175 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_4: 31 passed; not applicable: rebuilt, levels, faults

It took 72 minutes for ``make signoff`` and 10 for the release run (``runs/signoff.rst``, which also
gives the two clean runs before it that did not pass).

The release configuration (``signoff/swf_1_4.toml``) holds what the block owns, its ``drc`` and ``lvs``
reading the filled GDS, and holds ports, pins, pin order and outline to the 1.3 layout that `make
release RELEASE=1.3`` builds. The density configuration (``signoff/swf_1_4_density.toml`) runs every
check again with the kit's density rules and stays OPEN on TM2.c alone, the chip's TopMetal2
rule, which stands in ``signoff/pending`` as a ``tool:`` row keyed to it. The fill script's own check
(no TopMetal2 shape, every other layer within the kit's densities) stands in at the block.

The three new tests fail on the 1.3 RTL and pass on the 1.4 RTL and final netlist
(``runs/transmit_reset_tests.rst``), the testbench changed only where the specification did
(``runs/testbench_1_4.rst``), and the RTL is proved equal to 1.3 register by register outside the
37 changed registers while no reset is asserted (``runs/rtl_proof_1_3.rst``). Releases 1.0 to 1.3
build from their release commits with ``make release RELEASE=...``.

Figures of 1.4 come from the release configuration's run of that ``make signoff`` (worst paths and
port budgets in ``runs/paths.rst``, figures in ``runs/signoff.csv``), its clock report, ``make
reset-paths`` and ``make fill-timing`` on the same run. Figures of 1.3 come from the release history
(section Release 1.3). Port budgets give the worst slack of each interface over the three corners
of the functional mode.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.4
     - Release 1.3
     - Source
   * - Setup, slow corner, 5% OCV
     - slack >= 0
     - +0.411 ns (functional), +3.981 ns (shift)
     - +0.453, +3.646
     - sign-off ``slack``
   * - Hold, fast corner
     - slack >= 0
     - +0.071 ns (functional), +0.053 ns (shift)
     - +0.079, +0.066
     - sign-off ``slack``
   * - Setup and hold with the fill's capacitance
     - slack >= 0
     - setup +0.313 ns (functional, slow), hold +0.064 ns (shift, fast)
     - setup +0.347, hold +0.080
     - ``make fill-timing``
   * - Transmit drop to the pins, slow corner
     - 4.0 ns (interface note)
     - 1.423 ns to spare from ``rst_core_n``, 1.899 ns from ``tx_lost``
     - no bound (pins held until four ``tx_clk`` edges)
     - sign-off ``slack``, ``make reset-paths``
   * - Recovery, both corners
     - slack >= 0
     - +3.829 ns slow, +6.024 ns fast
     - +3.263, +5.667
     - ``runs/paths.rst``
   * - Removal, both corners
     - slack >= 0
     - +0.587 ns slow, +0.202 ns fast
     - +0.565, +0.196
     - ``runs/paths.rst``
   * - Line port budgets (3.2 ns, 0.3 ns min input)
     - slack >= 0
     - inputs +2.805 setup, +0.410 hold; outputs +2.018 setup (data), +0.347 hold
     - +3.213, +0.482; +3.058, +0.183
     - ``runs/paths.rst``
   * - Host stream budgets (3.4 ns)
     - slack >= 0
     - inputs +0.451 setup (``host_out_tready``), +0.071 hold; outputs +2.011 setup, +0.261 hold
     - +1.263, +0.220; +2.101, +0.264
     - ``runs/paths.rst``
   * - AXI4-Lite budgets (7.5 ns)
     - slack >= 0
     - inputs +2.392 setup, +0.178 hold; outputs +5.552 setup, +0.266 hold
     - +2.761, +0.286; +5.529, +0.257
     - ``runs/paths.rst``
   * - Clock skew per domain, every sink
     - 0.6 ns
     - 0.571 ns slow, 0.249 ns fast (``clk_core``, the widest)
     - 0.491, 0.234
     - ``make clock-report``
   * - Skew across ``clk_core`` and ``clk_cfg``, every sink
     - 0.6 ns
     - 0.571 ns slow, 0.249 ns fast
     - 0.491, 0.234
     - ``make clock-report``
   * - Skew of ``clk_test``, shift mode, goal of 1.3
     - 0.6 ns; goal 0.45 ns
     - 0.421 ns (sign-off's measure); 0.571 ns over every sink
     - 0.372; 0.491
     - sign-off ``clock_skew_ns``, ``make clock-report``
   * - SRAM clock lead over the registers' mean
     - inside the skew window
     - 0.414 ns slow, 0.183 ns fast
     - 0.306, 0.153
     - ``make clock-report``
   * - Clock insertion, slow corner
     - 3.0 ns
     - 2.12 ns mean, 2.20 ns latest sink
     - 2.12, 2.20
     - sign-off ``clock_latency_ns``, ``make clock-report``
   * - Clock slew at the registers, typical corner
     - 150 ps (sign-off)
     - 108 ps
     - 108
     - sign-off ``clocks``
   * - Cut-through latency
     - 190 ns
     - 140 ns
     - 140
     - bench ``latency``
   * - Decision per line port
     - 89 core cycles
     - 18 cycles or fewer
     - 18
     - bench ``workload``
   * - Static IR drop per rail
     - 3%
     - 0.16% (1.89 mV)
     - 0.14%
     - sign-off ``ir``
   * - Utilization
     - 52%
     - 50.1% in the outline of 1.1
     - 50.2%
     - sign-off ``placement``
   * - Outline, pins, pin shapes, pin order
     - those of 1.3
     - equal
     - equal to 1.2
     - sign-off ``frozen``
   * - Standard cells
     - about 31,000
     - 28,720 synthesized, 36,458 placed without fill and spares
     - 28,569; 36,750
     - sign-off ``size``, ``runs/cells.rst``
   * - Placed cells, goal of 1.2
     - 37,500
     - 36,826 with the 368 spare cells
     - 37,118
     - sign-off ``goals``
   * - Power on the workload, goal of 1.2
     - 46.0 mW
     - 35.4 mW over 53 us, typical corner
     - 35.6
     - sign-off ``power``, ``goals``
   * - Stop-restart, every receive clock and ``tx_clk`` five times
     - no loss, forwarding within 2 us
     - 20 seeds on the RTL and 20 on the final netlist, 400 stops each, no loss, worst recovery 616 ns
     - 20 and 20 seeds, no loss, 616 ns
     - ``make stop-restart``
   * - Transmit pins in a reset without ``tx_clk``
     - at 0 within 4.0 ns
     - 8 of 8 seeds on the RTL and on the final netlist; 1.3 fails 8 of 8
     - fails
     - ``make tx-drop``, ``make tx-drop-1.3``
   * - Stale word, reset skewed up to a ``clk_core`` period
     - none
     - 0 pointer changes in 8 seeds on the RTL and 8 on the final netlist; 1.3 fails 8 of 8
     - 4,747 changes, 8 stale words
     - ``make stale-word-skew``, ``make stale-word-skew-1.3``
   * - DRC and LVS
     - clean
     - clean on the filled GDS; with the density rules every rule passes but TM2.c
     - the same
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - 97.0% lines, 95.4% branches
     - 97.0%, 95.3%
     - sign-off ``coverage``
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 19 of 20; survivors 17 and 100, proved invisible at the outputs
     - 29, 19
     - sign-off ``mutants``, ``make mutant-proofs``


Hold is the tightest margin, 0.053 ns in shift and 0.071 ns in the functional mode at the fast
corner, both on the host stream input ``host_in_tdata[17]``. Over every sink, ``clk_core`` spreads
0.571 ns at the slow corner, 29 ps under the bound, with the SRAM branch leading the registers'
mean by 0.414 ns.

Open items of release 1.4:

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It is
  the one open item of the density configuration; it was run again in this release and failed as
  before, and the chip must fill TopMetal2 over the block (``doc/integration.rst``, section Fill).
- The drop bound is timed in the functional mode only. In the shift mode the specification's
  output budget of 8.0 ns on every pin exceeds its longest bound of 7.5 ns, so ``rst_core_n`` is
  blocked there and the lost decision's path has the shift budget (review row X4).
- At a ``tx_clk`` edge within the drop bound the MAC can sample any mix of old values and 0
  (review row X6). A dropped frame ends without ``txN_end``, and the MAC must discard it.
- The RTL proof against 1.3 holds ``rst_core_n`` high, ``tx_lost`` low and the drop synchronizers
  released, cuts the 37 changed registers and makes no claim from reset. The renaming of 99 flops
  to their 1.3 names is our own step (``runs/rtl_proof_1_3.rst``).
- The skew tests model the skew at reset assertion only, and for ``core_down`` and ``write_live``
  only; the netlist runs carry no delays, so the 4.0 ns bound rests on timing sign-off. The
  netlist skew run holds the late flop's output net, which is stricter than the design for
  ``core_down`` (``runs/transmit_reset_tests.rst``).
- On the release 1.4 layout the four-state check leaves ``scan_out[4]`` and ``scan_out[5]`` unknown
  after reset, since those chains end on SRAM read data registers. The flow now ends no chain on
  such a register, and the rebuilt layout passes the check, which ``make signoff`` runs on the final
  netlist. That layout has had no whole sign-off run (``runs/four_state_scan_out.rst``).
- A reset stomp passes the unpacker's underrun path, so ``underrun_toggle`` can toggle once before
  the domain reset clears it. The core side masks it with ``port_down``.
- The synchronizer check is structural. It lets a clock-gate latch sample a reset only where every
  register behind the gate is cleared by that reset, it takes a FIFO word as qualified if a second
  stage of its domain is anywhere in the sampling cone, and it reads flat netlists only.
- The repairs keep every buffer that they insert (review row V8). The registers' power beyond the
  clock edge is about 1.5 mW above 1.1 (``runs/register_power.rst``); its fix is not made.
- The fill is in the GDS only, so sign-off extracts the layout without it, and the timing models
  hold no fill. Its effect on timing is an estimate from the extraction rules' tables on every
  routed signal net, not on via landing pads or cell pins (``runs/fill_timing.rst``).
- Mutant 17 is proved on its unit (``swf_reset_ctrl``) only. The timing models cover the functional
  mode only. The chip's antenna check must use the areas in the abstract (``doc/integration.rst``,
  section Antennas).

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
(``doc/integration.rst``) describe the current release.
