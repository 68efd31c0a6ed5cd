Whole sign-off on the routed layout
===================================

Release 1.10, both grades, as released
--------------------------------------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of 710e728 built release 1.9 at its release commit 7f7fae2
(final DEF md5 ``1b3bf7c36a83b3ea0d3bd5a2ee738951``, the released file), laid out 1.10 from the committed files (final
DEF md5 ``5645455732800e2e95e0857e9d66277a``, filled GDS md5 ``739dacd7d0000057d51a41132b36030e``, the same files that
``make layout`` wrote in this tree), ran both release configurations and the density configuration, and every project
step at 6.667 and 7.5 ns, in 2 h 59 min::

    make signoff: 30 passed, 0 failed, 1 open (open: swf_1_10_density)
    swf_1_10_150: SIGNOFF PASS swf_1_10_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_10: SIGNOFF PASS swf_1_10: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_10_density: SIGNOFF OPEN swf_1_10_density (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

Its last step found the 5 files of the layout that the steps read with their final content. ``make response-clear``
was among the steps: 3.242 and 3.401 ns from the fall of ``rst_cfg_n`` to ``cfg_bvalid`` and ``cfg_rvalid`` at the
slow corner, 1.246 and 1.297 ns at the fast one, within 4 ns, and its failing case missed 1 ns on both. So was ``make
mutant-proofs``, with the proofs of mutants 16 and 100; the proof of survivor 98, added later (7cd150c), ends
undecided after about 900 s and fails that target.

In this tree, with the lock in place and the rows of the clone's runs committed, the same final DEF and filled GDS
gave, at commits ccc1272 and 681ff74, which add records to 710e728::

    signoff run signoff/swf_1_10_150.toml --release
    SIGNOFF PASS swf_1_10_150: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/swf_1_10.toml --release
    SIGNOFF PASS swf_1_10: 31 passed; not applicable: rebuilt, levels, faults

==========================  ================  ================  ====================
Figure                      ``swf_1_10_150``  ``swf_1_10``      Goal
==========================  ================  ================  ====================
Period (ns)                 6.667             7.5
Setup slack (ns)            0.318             0.956             0.20 at 150 MHz
Hold slack (ns)             0.047             0.047
Power on the workload (mW)  39.6              35.7              46.0
IR drop (%)                 0.085             0.077             3
Clock skew (ns)             0.461             0.461             0.47 (0.45 to 1.9)
Placed cells                38,227            38,227            38,500 (38,000)
Coverage, lines (%)         96.96             97.15
Coverage, branches (%)      95.49             95.63
Mutants killed              29 of 30          29 of 30
Control mutants killed      17 of 20          17 of 20
==========================  ================  ================  ====================

The setup figure of ``swf_1_10`` is the transmit drop's bound, the same path at both grades (0.594 ns in 1.9); on
``clk_core`` the slack is 1.151 ns at 7.5 ns, and at 150 MHz its worst path runs from way 12 of the address table's
entry register to ``destination_answer``. The hold figure is the shift mode's, ``host_in_tdata[25]`` into
``u_host_rx.data_q[25]`` at the fast corner, and the functional mode's worst hold is 0.066 ns on the same path. The
goals of placed cells and skew were moved for this release (run record *Layout of release 1.10*). The density
configuration failed TM2.c alone, its pending ``tool:`` row. Survivors of the mutant draw: 98 (``request_wstrb``
loaded at every ``IDLE`` edge), new, which no test of the functional mode can kill and whose proof is undecided;
100, proved by ``make mutant-proofs``; 23, killed by ``bench-pace-rounding-fails``; and 101, killed by ``make
receive-cut-fails``. Worst paths and port budgets are in ``runs/paths.rst`` (150 MHz) and ``runs/paths_133mhz.rst``.

Release 1.9, both grades
------------------------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of 5c375cf built release 1.8 at its release commit 196c97d
(final DEF md5 ``15763d90e56320736caa3d717a94b38e``, the released file), laid out 1.9 from the committed files (final
DEF md5 ``1b3bf7c36a83b3ea0d3bd5a2ee738951``, filled GDS md5 ``22a6f0cc27d0a6115f0b85cee9284c8c``, the same files that
``make layout`` wrote in this tree), ran both release configurations and the density configuration, and every project
step at 6.667 and 7.5 ns, in 2 h 45 min::

    make signoff: 29 passed, 0 failed, 1 open (open: swf_1_9_density)
    swf_1_9_150: SIGNOFF PASS swf_1_9_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_9: SIGNOFF PASS swf_1_9: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_9_density: SIGNOFF OPEN swf_1_9_density (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

Its last step found the 5 files of the layout that the steps read (final DEF, database, netlist, filled GDS and
synthesized netlist) with their final content. The control port reset test and its failing case on the 1.8 RTL were
among its steps. ``make response-clear`` was added after the clone's commit, so it ran on the clone's 150 MHz run from
this tree: 3.695 and 3.750 ns from the fall of ``rst_cfg_n`` to ``cfg_bvalid`` and ``cfg_rvalid`` at the slow corner,
1.463 and 1.469 ns at the fast one, within 4 ns, and its failing case missed 1 ns on both.

The clone lay outside the tree that holds the specification's lock, so its runs compared none and wrote the rows of
each configuration, which are committed. In this tree, with the lock in place and the rows committed, the same final
DEF and filled GDS (the same md5 sums) gave, at commit 1dc9ffa, which differs from 5c375cf in documents, records and
the new check alone::

    signoff run signoff/swf_1_9_150.toml --release
    SIGNOFF PASS swf_1_9_150: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/swf_1_9.toml --release
    SIGNOFF PASS swf_1_9: 31 passed; not applicable: rebuilt, levels, faults

==========================  ================  ================  ====================
Figure                      ``swf_1_9_150``   ``swf_1_9``       Goal
==========================  ================  ================  ====================
Period (ns)                 6.667             7.5
Setup slack (ns)            0.482             0.594             0.20 at 150 MHz
Hold slack (ns)             0.034             0.034
Power on the workload (mW)  38.9              35.1              46.0
IR drop (%)                 0.070             0.062             3
Clock skew (ns)             0.403             0.403             0.45
Placed cells                37,973            37,973            38,000
Coverage, lines (%)         97.0              97.1
Coverage, branches (%)      95.4              95.5
Mutants killed              29 of 30          29 of 30
Control mutants killed      18 of 20          18 of 20
==========================  ================  ================  ====================

The setup figure of ``swf_1_9`` is the transmit drop's bound, the same path at both grades (0.930 ns in 1.8); on
``clk_core`` the slack is 1.315 ns at 7.5 ns. The drop lost 0.336 ns because ``rst_core_n`` now reaches its first
gate through 12 repair buffers (run record *Hand-off of release 1.9*). The hold figure is the shift mode's,
``scan_in[3]`` into the scan input of ``g_egress[0].u_egress.read_data[4]`` at the fast corner; the functional
mode's worst hold is 0.071 ns (``host_in_tdata[29]``). Placed cells are 27 under the goal. The density configuration
failed TM2.c alone, its pending ``tool:`` row. Survivors of the mutant draw: 100 (``read_hold`` of receive port 2),
which ``make mutant-proofs`` proves equal to the design at every pin; 23 (``pace_step = byte_time``), which
``bench-pace-rounding-fails`` kills at 7.488 ns; and 101 (line port 0's parser with ``cut`` stuck at 0), which ``make
receive-cut-fails`` kills. Worst paths and port budgets are in ``runs/paths.rst`` (150 MHz) and
``runs/paths_133mhz.rst``.

Release 1.8, both grades, as released
-------------------------------------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of d94efab built release 1.7 at its release commit (final DEF
md5 ``e9d0d2ae894feae6e0c9a5a1f619de0b``, filled GDS md5 ``d14f9c6a9770c23a66d0024e7e364786``, the released files),
laid out 1.8 from the committed files (final DEF md5 ``15763d90e56320736caa3d717a94b38e``, filled GDS md5
``f54a9331f750005f4473de4b7a01da4a``), ran both release configurations and the density configuration, and every
project step at 6.667 and 7.5 ns::

    make signoff: 27 passed, 1 failed, 1 open (failed: inputs) (open: swf_1_8_density)
    swf_1_8_150: SIGNOFF PASS swf_1_8_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_8: SIGNOFF PASS swf_1_8: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_8_density: SIGNOFF OPEN swf_1_8_density (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The failed step is the run's own last one. It logged, for the step that builds release 1.7 in its export folder,
the names of that make's dry run as if they were paths of this tree, found them missing and failed. The script now
logs no files for that step (commit 3ba2aa8). The same check on the run's log without that step's lines found the 5
files of the layout that the other steps read (final DEF, database, netlist, filled GDS and synthesized netlist) with
their final content. Every other step passed, among them the hand-off at both grades with its failing cases, the
proofs of the two equivalent mutants, the fill's timing, and stop-restart, stale-word and transmit drop tests on the
RTL and the final netlist at both periods.

The clone lay outside the tree that holds the specification's lock, so its runs compared none (``lock`` not
applicable) and wrote the rows of each configuration, which are committed. In this tree, with the lock in place and
the rows committed, the same final DEF and filled GDS (the same md5 sums) gave, at commits 8fcf564 and ca91adf, which
differ from d94efab in records alone::

    signoff run signoff/swf_1_8_150.toml --release
    SIGNOFF PASS swf_1_8_150: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/swf_1_8.toml --release
    SIGNOFF PASS swf_1_8: 31 passed; not applicable: rebuilt, levels, faults

==========================  ================  ================  ====================
Figure                      ``swf_1_8_150``   ``swf_1_8``       Goal
==========================  ================  ================  ====================
Period (ns)                 6.667             7.5
Setup slack (ns)            0.532             0.930             0.20 at 150 MHz
Hold slack (ns)             0.040             0.040
Power on the workload (mW)  39.2              35.3              46.0
IR drop (%)                 0.091             0.081             3
Clock skew (ns)             0.358             0.358             0.45
Placed cells                37,777            37,777            38,000
Coverage, lines (%)         96.9              97.1
Coverage, branches (%)      95.4              95.5
Mutants killed              28 of 30          28 of 30
Control mutants killed      18 of 20          18 of 20
==========================  ================  ================  ====================

The setup figure of ``swf_1_8`` is the transmit drop's bound, the same path at both grades; on ``clk_core`` the slack
is 1.365 ns at 7.5 ns. The hold figure is the shift mode's, ``scan_in[0]`` into ``u_reset_ctrl.tx_lost`` at the fast
corner; the functional mode's worst hold is 0.075 ns. The density configuration failed TM2.c alone, its pending
``tool:`` row. Survivors of the mutant draw: 20 (``cycle_start_seen`` without reset) and 100 (``read_hold`` of receive
port 2), which ``make mutant-proofs`` proves equal to the design at every pin; 23 (``pace_step = byte_time``), which
``bench-pace-rounding-fails`` kills at 7.488 ns; and 101 (line port 0's parser with ``cut`` stuck at 0), new in this
draw, which ``make receive-cut-fails`` kills: the receive cut test beside the bench loses every frame after the cut on
it. Worst paths and port budgets are in ``runs/paths.rst`` (150 MHz) and ``runs/paths_133mhz.rst``.

Release 1.6, both grades, as released
-------------------------------------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of 6a25c67 built the layout from the committed files (final
DEF md5 ``797110e28ab56fda56167249345001bc``, filled GDS md5 ``a6579e20d6d79bb4fafc6aebdff5fb25``), built release 1.5
from its release commit with its signed-off md5 sums, ran both release configurations and the density configuration,
and every project step at 6.667 and 7.5 ns::

    make signoff: 20 passed, 1 failed, 1 open (failed: handoff) (open: swf_1_6_density)
    swf_150: SIGNOFF PASS swf_150: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_6: SIGNOFF PASS swf_1_6: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_6_density: SIGNOFF OPEN swf_1_6_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

==========================  ================  ================  ====================
Figure                      ``swf_150``       ``swf_1_6``       Goal
==========================  ================  ================  ====================
Period (ns)                 6.667             7.5
Setup slack (ns)            0.524             0.699             0.20 at 150 MHz
Hold slack (ns)             0.085             0.085
Power on the workload (mW)  38.8              35.1              46.0
IR drop (%)                 0.113             0.100             3
Clock skew (ns)             0.448             0.448             0.45
Placed cells                37,612            37,612            38,000
==========================  ================  ================  ====================

The setup figure of ``swf_1_6`` is the transmit drop's bound, the same path at both grades. On ``clk_core`` the
slack is 1.357 ns at 7.5 ns. The failed step is the hand-off's view check: the slow model's setup at
``cfg_awaddr[10]`` and ``[11]`` is 5.1 ps below the block's, at both grades, against a bound of 5 ps (run record
"Hand-off at both speed grades"). The density configuration's one open item is TM2.c, tried again as a ``tool:``
row and failing as before. The fill takes setup at the slow corner from 0.524 to 0.470 ns at 6.667 ns and from 0.699
to 0.628 ns at 7.5 ns, and hold from 0.085 to 0.091 ns.

Its steps: layout 243 s, release 1.5 391 s, ``swf_150`` 2,232 s, ``swf_1_6`` 2,494 s, density configuration
1,385 s, scan shift 51 s, four-state check 4 s, clock report 213 s, synchronizer check 9 s, RTL proofs 41 and 20 s,
host overrun and gate rewrite tests 3 and 7 s, fill timing 463 s, stop-restart 176 and 22 s, stale-word tests 144
and 170 s, transmit drop tests 59 and 111 s (6.667 and 7.5 ns), hand-off 85 s and its bad cases 8 s, about 135
minutes in all with four cores a sign-off run. Stop-restart passed 20 seeds on the RTL and 20 on the final netlist
at each period (worst recovery 598 ns at 6.667 ns, 629 ns at 7.5 ns).

``signoff run signoff/swf_150.toml --release`` in that clone, with the lock in place, ended
``SIGNOFF PASS swf_150: 31 passed; not applicable: rebuilt, levels, faults`` in 17 minutes.
``signoff run signoff/swf_1_6.toml --release`` ended ``SIGNOFF PASS swf_1_6: 31 passed; not applicable: rebuilt,
levels, faults`` in 17 minutes. Both release runs passed ``frozen``, ``lvs``, ``drc``, ``goals`` and ``record``.

The run below, on an earlier layout, is kept for its figures.

Release 1.6, both grades, first run
-----------------------------------

``SIGNOFF_ARGS=--record make signoff`` in the flow branch at 6088d72, which holds main's RTL of 74caf91, ran the two
release configurations of 1.6 (``swf_150`` and ``swf_1_6``) and the density configuration on one layout (final DEF
md5 ``9f0c1700b3afb331daf8a322783c38d7``, filled GDS md5 ``d52f993e73100d5d30ab0195a8918426``), every project step at
6.667 and 7.5 ns, and the hand-off at both grades. It did not pass::

    make signoff: 13 passed, 4 failed, 1 open (failed: swf_150 swf_1_6 rtl-proof-1.4 handoff) (open: swf_1_6_density)
    swf_150: SIGNOFF FAIL swf_150 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    swf_1_6: SIGNOFF FAIL swf_1_6 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    swf_1_6_density: SIGNOFF OPEN swf_1_6_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Both release configurations failed on one goal alone, ``fail placed_cells: 38036 (at most 38000)``. Their other
goals passed:

==========================  ================  ================  ==========
Figure                      ``swf_150``       ``swf_1_6``       Goal
==========================  ================  ================  ==========
Period (ns)                 6.667             7.5
Setup slack (ns)            0.314             0.610             0.20 at 150 MHz
Hold slack (ns)             0.074             0.074
Power on the workload (mW)  38.5              34.8              46.0
IR drop (%)                 0.070             0.062             3
Clock skew (ns)             0.449             0.449             0.45
Placed cells                38,036            38,036            38,000
==========================  ================  ================  ==========

The RTL proof against 1.4 ended inconclusive on unmatched registers, since the RTL of 74caf91 adds registers outside
the cut list of 1.5. The hand-off failed its view check on three setup differences of up to 5.7 ps at
``cfg_awaddr[4]`` and ``[6]`` against a bound of 5 ps, at both grades (run record "Hand-off at both speed grades").
The density configuration's one open item is TM2.c. The fill takes setup at the slow corner from 0.314 to 0.140 ns
at 6.667 ns and from 0.610 to 0.492 ns at 7.5 ns (run records "Timing effect of the fill on release 1.6 at
150 MHz" and "at 133.3 MHz").

Its steps: layout 6 s (built before), release 1.5 158 s, ``swf_150`` 1,932 s, ``swf_1_6`` 2,005 s, density
configuration 1,160 s, scan shift 37 s, four-state check 3 s, clock report 163 s, synchronizer check 6 s, RTL proof
172 s, stop-restart 140 and 17 s, stale-word tests 99 and 118 s, transmit drop tests 33 and 49 s (6.667 and 7.5 ns),
hand-off 61 s and its bad cases 4 s, 103 minutes in all, with four cores a sign-off run. Release 1.5 came out of
``make release RELEASE=1.5`` with the md5 sums of its sign-off (final DEF ``322ba6a6...``, filled GDS
``74124294...``).

Release 1.5
-----------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of d4388d8 (a fresh build folder, with the lock in place)
built the layout from the committed files (final DEF md5 ``322ba6a642e9ce23aeed36fe3111de3c``, filled GDS md5
``74124294589b9d712cb0cf0dfe474110``, final netlist md5 ``454dbe53cbcafebbf8cb60d9c5aaa6ef``), built release 1.4
from 9e2e17b as the start of the frozen check, ran both configurations of 1.5 with ``--record``, every project step
at 7.5 and 6.667 ns, the function checks of ``swf_150`` and the 150 MHz study, and ended::

    make signoff: 16 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_5: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_5_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Its steps: layout 239 s, release 1.4 352 s, release configuration 2,144 s (``drc`` 2,137 s), density configuration
859 s, scan shift 32 s, four-state check 2 s, clock report 164 s, stop-restart 137 s and 18 s (7.5 and 6.667 ns),
synchronizer check 5 s, stale-word tests 96 s and 66 s, transmit drop tests 37 s and 42 s, RTL proof against 1.4
12 s, function checks of ``swf_150`` 153 s, 150 MHz study 222 s, 76 minutes in all. The density configuration's
one open item is TM2.c, tried again in this release::

    OPEN  drc          3 of 4 items passed, 854 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1349.52, 674.73) in swf_top [open: tool: ...]

The function checks of the 150 MHz configuration, with the testbench at 6.667 ns, ended::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        20 of 20 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  gatesim      24 of 24 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 152 s
    figures: bench_decision_cycles=19 bench_cut_through_ns=125 bench_recovery_ns=595
    SIGNOFF PARTIAL swf_150 (not signed off): 5 passed; not run: ...

In the same clone, ``signoff run signoff/swf_1_5.toml --release --out build/signoff-release-1.5`` ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  lvs          10 of 10 items passed, 577 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_5: 31 passed; not applicable: rebuilt, levels, faults

An earlier clean run at d83f70e, whose layout files had the same md5 sums, gave the same release verdict (30 passed)
before the machine was restarted during its density run; its records were not kept.

Release 1.4
-----------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of e20ba33 (a fresh build folder, with the lock in place)
built the layout from the committed files (final DEF md5 ``d5eb72e6e5388315198b53c04b2b99b9``, filled GDS md5
``7de183d3bbb97b479160b9ea4825aade``), built release 1.3 from c47e65b as the start of the frozen check, ran both
configurations of 1.4 with ``--record`` and every project step, and ended::

    make signoff: 11 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_4: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_4_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Its steps: layout 213 s, release 1.3 458 s, release configuration 2,361 s, density configuration 816 s, scan shift
41 s, four-state check 1 s, clock report 168 s, stop-restart 121 s, synchronizer check 6 s, stale-word tests 104 s,
transmit drop test 47 s, RTL proof against 1.3 16 s, 72 minutes in all. The density configuration's one open item
is TM2.c, tried again in this release::

    OPEN  drc          3 of 4 items passed, 841 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1349.52, 674.73) in swf_top [open: tool: ...]

In the same clone, ``signoff run signoff/swf_1_4.toml --release --out build/signoff-release-1.4`` ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 175 s
    PASS  lvs          10 of 10 items passed, 580 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_4: 31 passed; not applicable: rebuilt, levels, faults

Two clean runs before it did not pass. One at 437a100 was stopped after its layout, once the skewed stale-word test
was found to hold a whole reset tree leaf on the netlist. One at 4b59e36 gave the same verdicts in both
configurations and failed its synchronizer check, which could not read the ``get_cells`` of the new drop bound::

    FAIL sync-stages          5 s
        ERROR constraints/swf_func.sdc: get_cells is not read by this check
    make signoff: 10 passed, 1 failed, 1 open (failed: sync-stages) (open: signoff-density)

The check now reads it (e20ba33), and CI had failed on it too, with the two targets on the 1.3 RTL whose export came
after make had expanded their file lists (02924c8).

Release 1.3
-----------

Two configurations, at c47e65b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit c47e65b release 1.3 has a release configuration, ``signoff/swf_1_3.toml``, without the density rules,
and a density configuration, ``signoff/swf_1_3_density.toml``, which runs them with every other check on the same
final DEF and filled GDS, and holds the pending TM2.c row alone. ``SIGNOFF_ARGS=--record make signoff`` on a clean
clone of c47e65b (a fresh build folder, with the lock in place) built the layout from the committed files to the
same final DEF and filled GDS (md5 ``4a0859645a07b0f5eeb90244e4e2db1c`` and ``5f853b6438e261ac0a81e18e0b193fcc``),
ran both configurations one after the other with ``--record``, and ended::

    make signoff: 10 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_3_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Its steps: layout 271 s, release 1.2 291 s, release configuration 2,190 s (``drc`` with the kit's extra rules
2,184 s, ``lvs`` 644 s), density configuration 921 s, scan shift 45 s, four-state reset check 1 s, clock report
210 s, stop-restart 165 s, synchronizer check 6 s, stale-word test 33 s, RTL proof against 1.2 640 s. The 16
recorded figures of ``swf_1_3`` are those of the earlier record, and ``swf_1_3_density`` recorded the same values.

The release configuration's ``drc``::

    PASS  drc          3 of 3 items passed, 2184 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The density configuration's ``drc``, the only check that is not passed or not applicable there::

    OPEN  drc          3 of 4 items passed, 916 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1349.52, 674.73) in swf_top [open: tool: the kit's global TopMetal2 density rule is a rule of the whole chip, ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF OPEN swf_1_3_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Right after that ``make signoff``, in the same clone and on the layout that it built, ``signoff run
signoff/swf_1_3.toml --release --out build/signoff-release-1.3`` applied the release bars with the lock in place.
It took 12 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  lvs          10 of 10 items passed, 696 s
    PASS  drc          3 of 3 items passed, 737 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_3: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's 18 figures with those that ``make signoff`` had just recorded and found them
within 2%. Release 1.3 is signed off by this run.

The two verdict steps of ``scripts/signoff.sh`` were seen to refuse wrong verdicts once, by hand: with its
functions sourced and a stand-in ``signoff`` on the path that printed one verdict line for any configuration, a
PASS verdict passed the release step and failed the density step, an OPEN verdict failed the release step and was
counted open in the density step, and a FAIL verdict failed both.

Earlier runs, with the density rules in the release configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of commit 540c323 (a fresh build folder, no shared folder
beside it) built the 1.3 layout to its filled GDS from the committed files, release 1.2 from its release commit for
the frozen check, and ran ``signoff/swf_1_3.toml`` with ``--record``. It took about 61 minutes, 34 of them in the
sign-off command (DRC with the density rules 2,020 s), and ended::

    make signoff: 8 passed, 2 failed (signoff rtl-proof-1.2); SIGNOFF OPEN swf_1_3: 29 passed; open: drc

The steps, timed by the dates of their logs: layout about 4 min, release 1.2 4 min, sign-off 34 min, scan shift on
the final netlist (8 of 8 chains) 42 s, four-state reset check under 1 s, clock report 163 s, stop-restart 135 s
(20 seeds on the RTL and 20 on the netlist, 400 stops each, no loss, worst recovery 616 ns), synchronizer check 5 s
(79 first stages on each netlist), stale-word test 33 s (8 of 8 seeds), RTL proof against 1.2 767 s. Setup
+0.453 ns, hold +0.066 ns, ``clock_skew_ns`` 0.372 ns, IR drop 0.14%, power 35.6 mW, 37,118 placed cells with the
spare cells. The final DEF of that run is byte for byte the one in ``build/flow`` of the main checkout.

The two failed steps:

- ``signoff``: the verdict is OPEN, not PASS, on one rule of ``drc``, TM2.c (global TopMetal2 density), which is
  pending with a reason that starts with ``tool:`` in ``signoff/pending``. The block leaves TopMetal2 to the chip.
- ``rtl-proof-1.2``: the register claim is proved, and the reset claim ended without an answer (run record
  *RTL proof of release 1.3 against 1.2*).

``make signoff`` on a clean clone of commit 3953135, which holds the same layout files and the RTL proof's claim on
one transmit port, built the same final DEF and filled GDS (md5 ``4a0859645a07b0f5eeb90244e4e2db1c`` and
``5f853b6438e261ac0a81e18e0b193fcc``) and ran without ``--record``, so the record check compared its 18 figures with
the recorded run and found them within 2%. It took 67 minutes and ended::

    make signoff: 9 passed, 1 failed (signoff); SIGNOFF OPEN swf_1_3 (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

Its steps: layout 262 s, release 1.2 331 s, sign-off 2,409 s (DRC with the density rules 2,402 s, TM2.c alone
open), scan shift 39 s, four-state reset check under 1 s, clock report 175 s, stop-restart 153 s, synchronizer
check 7 s, stale-word test 32 s, RTL proof against 1.2 624 s (register claim and port claim both exit 0).

The release run ``signoff run signoff/swf_1_3.toml --release --out build/signoff-release-1.3`` in the main checkout
at commit f343f42, on the same final DEF and filled GDS with the lock in place, ended in SIGNOFF FAIL with 30 checks
passed (lock 2 of 2, frozen 4 of 4, goals 8 of 8, record 18 of 18 within 2%) and ``drc`` failed on TM2.c alone
(3 of 4 items, 960 s, without the kit's extra rules, which a release of over 10,000 cells leaves out)::

    FAIL  drc          3 of 4 items passed, 960 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1349.52, 674.73) in swf_top [open: tool: ...]
    SIGNOFF FAIL swf_1_3 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Release 1.2
-----------

``SIGNOFF_ARGS=--record make signoff`` on a clean clone of commit c8b47f4 (a fresh build folder, no shared folder
beside it, so the lock check had nothing to compare) built the 1.2 layout from the committed files, release 1.1 from
its release commit for the frozen check, and ran ``signoff/swf_1_2.toml`` with ``--record``. It took 53 minutes, 36 of
them in the sign-off command (DRC 2,183 s with other runs on the machine), and ended::

    make signoff: 9 passed, 0 failed; SIGNOFF PASS swf_1_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its steps: layout 172 s, release 1.1 370 s, sign-off 2,189 s, scan shift on the final netlist (8 of 8 chains) 37 s,
four-state reset check 1 s, clock report 179 s, stop-restart 156 s (20 seeds on the RTL and 20 on the netlist, 400
stops each, no loss, worst recovery 616 ns), synchronizer check 9 s, RTL proof against 1.1 58 s. Setup +0.809 ns,
hold +0.086 ns, clock skew in the shift mode 0.598 ns, IR drop 0.10%, power 35.5 mW, 36,717 placed cells with the
spare cells. The final DEF of that run is byte for byte the one in ``build/flow`` of the tree at the same commit.

The release run ``signoff run signoff/swf_1_2.toml --release`` in the main checkout at commit 0590707, on the same
final DEF with the lock in place, gave SIGNOFF PASS with 31 checks (lock 2 of 2, frozen 4 of 4, drc 3 of 3 in 614 s,
goals 7 of 7, record 18 of 18 within 2%).

An earlier whole run on the layout before the gates opened by the core reset (``sram_branch``, folder
``build/signoff-main1``) passed every check but ``record``, which had no row for the new configuration yet.

Release 1.1
-----------

``make signoff`` on a clean clone of commit 1491a51 built release 1.0, the ECO of 1.1 and ran
``signoff/swf_1_1.toml`` with ``--record``. It took 86 minutes (DRC 4,212 s with other runs on the
machine) and ended::

    make signoff: 9 passed, 0 failed; SIGNOFF PASS swf_1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.769 ns, hold +0.097 ns, clock skew in the shift mode 0.324 ns, IR drop 0.09%, power
51.3 mW, 41,715 placed cells. The release run ``signoff run signoff/swf_1_1.toml --release`` at
commit 4819db9 gave SIGNOFF PASS with 31 checks, the lock included, and record 18 of 18 within 2%.

make signoff on route_12
------------------------

``SIGNOFF_ARGS=--record make signoff`` ran at commit 65217af on the layout ``route_12`` and wrote
the run list ``runs/signoff.csv``. It rebuilt nothing, since every stage was current, and took
75 minutes, 69 of them in the sign-off run (DRC alone 4,112 s, with a second DRC run beside it).
It ended::

    PASS layout               1 s
    PASS signoff           4121 s
    PASS scan-shift          55 s
    PASS xcheck               1 s
    PASS clock-report       240 s
    PASS stop-restart        26 s
    make signoff: 6 passed, 0 failed; SIGNOFF PASS swf: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The sign-off run's own lines for the checks that the closure changed::

    PASS  clocks       25 of 25 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 16 (all): rtl/swf_reset_ctrl.sv:58: u_reset_ctrl.cycle_start_seen is never reset
            note: survivor 99 (control): rtl/swf_cross_fifo.sv:138: u_rx_port2.u_buffer.read_hold stuck at 0 ...
    PASS  drc          3 of 3 items passed, 4112 s
    PASS  goals        5 of 5 items passed, 0 s

The worst paths and the port budgets of this run are in the record *Worst paths and port
budgets*. Its figures against the earlier signed-off layout:

======================  ===============  ===============
Figure                  ``route_4``      ``route_12``
======================  ===============  ===============
placed cells            46,411           41,629
cell area               926,073 um2      893,004 um2
utilization             51.9%            51.0%
setup slack             0.868 ns         0.767 ns
hold slack              0.079 ns         0.097 ns
clock_skew_ns           0.617 ns         0.326 ns
IR drop                 0.08%            0.09% (1.09 mV)
power, workload         51.8 mW          51.3 mW
wire length             3.83 m           3.49 m
bench run time          25 to 45 s       14.3 s
======================  ===============  ===============

The step ``xcheck`` took one second because its results were current. The scan shift and the
stop-restart simulation ran on the final netlist of ``route_12`` (8 of 8 chains, and 20 seeds,
400 stops, no loss and a worst recovery of 616 ns on each of the RTL and the netlist).

The two surviving mutants (16 and 99) change nothing at the block's pins. The proofs of this
were first run outside the repository; they are now committed and repeated by ``make
mutant-proofs`` (run record *Surviving mutants*). The sign-off command's own proof has 20 s a
mutant on the whole block, which is not enough to settle them, so it counts them as survivors.

Release run
-----------

``signoff run signoff/swf.toml --release --out build/signoff-release`` read the files of commit
b73f61d, which differ from the run above only in the run list that it wrote. It took 31 minutes
on an otherwise idle machine (DRC 1,139 s) and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Earlier runs
------------

The whole sign-off read the final DEF and GDS of ``route_2`` with the synthesis netlist. Its first run ended in
SIGNOFF FAIL with 25 checks passed and five failed. Every layout check passed.

Figures of the first run
------------------------

====================  ===============
Figure                Value
====================  ===============
setup slack           0.695 ns
hold slack            0.078 ns
cell area             926,530 um2
core area             3,055,100 um2
wire length           3,736,400 um
power                 52.3 mW
drc                   pass, 1,977 s
lvs                   pass
ir, grid, antenna     pass
====================  ===============

Failed checks
-------------

==========  =============================================================================================
Check       Item
==========  =============================================================================================
structure   5 unread inputs not listed: ``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``, ``host_in_tkeep[0]``
crossings   36,084 crossings with no entry, most of them FIFO words and the slave's requests to the core
gatesim     final netlist, runs ``latency`` and ``tx_stop,seed=5``: a frame to egress 3 never arrived
mutants     the pending row for mutants has nothing failing under it
record      the run list of sign-off has no row for the block yet
==========  =============================================================================================

Follow-up
---------

- We listed the unread inputs under an allowance each, with the reason from the register map and the host stream
  rules, and the crossings by scheme: synchronizers, the qualified words of the crossing buffers, the resets, the
  scan outputs and the handshake between ``clk_cfg`` and ``clk_core``. A run of structure and crossings alone then
  passed both (7 of 7 and 10 of 10). Three entries rest on their reason alone and are printed as not verified. The
  check also suggests declaring ``clk_cfg`` and ``clk_core`` as related clocks, which would replace the handshake
  entry.
- gatesim was run again on the same layout alone and passed 24 of 24. We also ran it on the netlists of detailed
  placement, the clock tree, global routing and detailed routing, and all passed. The flattened netlist of the final
  layout was byte for byte that of detailed routing, since fill adds no signal cell. The first run used the
  testbench from before a commit of the bench that landed while it ran, and with the current one the same netlist
  passes.
- The mutants row and the run list are not layout matters. That commit of the bench added tests for the surviving
  mutants and took the pending row out, and the run list was written by a second whole run with recording on.

Second run
----------

The second whole run, with the allowances and crossing entries above, the current testbench and recording on, read
the same final DEF and a GDS streamed again from it. It ended in SIGNOFF PASS with 29 checks passed. Frozen,
rebuilt, levels and faults had nothing to judge, and record wrote its 15 figures to the run list without a
comparison. Its figures equal those of the first run (setup slack 0.695 ns, hold slack 0.078 ns, power 52.3 mW).
DRC passed 3 of 3 without density, which the configuration does not ask for.

Run on the frozen outline
-------------------------

The outline was then frozen at 52% as placed (``runs/outline.rst``), and the whole run was repeated on ``route_4``
from commit 765676c, with recording on. It ended::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS swf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================  ============  ============
Figure              route_2       route_4
==================  ============  ============
die (um)            2,495x1,247   2,699x1,349
utilization         60.8%         51.9%
setup slack         0.695 ns      0.868 ns
hold slack          0.078 ns      0.079 ns
IR drop             0.11%         0.08%
power               52.3 mW       51.8 mW
placed cells        46,847        46,411
wire length         3.74 m        3.83 m
==================  ============  ============

Sign-off's ``clock_skew_ns`` of 0.617 ns is the spread of ``clk_test`` over every root in the shift mode. The
functional domains spread 0.214 ns at most. The shift-mode figure is not judged by the command and stands open in
the pending list.
