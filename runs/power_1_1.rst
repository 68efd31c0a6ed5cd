Power and cells of release 1.1
==============================

Release 1.1 of the fabric holds 9,421 flops and 49 clock gates, runs ``clk_core`` at 7.5 ns and signs off at
51.3 mW on the workload. We measured where that power goes and why the layout holds 41,715 cells where synthesis
gave 31,004, as the ground for the power and area work of release 1.2.

Every figure here comes from commit fb682e2, exported by ``make release RELEASE=1.1`` into
``build/release-fb682e2`` and built there by that commit's own ``make layout RELEASE=1.1``. The final files are in its
``build/eco``, the 1.0 layout under the ECO in its ``build/flow``. Sign-off power ran in the export alone::

    signoff run signoff/swf_1_1.toml --only power --out build/power-1.1

    PASS  power        8 of 8 items passed, 163 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=51.332

The workload (``test=workload``, seed 1) runs 52,960 ns, or 7,060 cycles of ``clk_core`` and 3,530 of ``clk_cfg``,
with the port clocks at 7.999 ns. The tables are written by the scripts named in each section, through
``scripts/records.mk`` (section Commands).

Register census
---------------

``scripts/register_census.py`` reads the final netlist and the workload activity of the power run. A flop has an
enable when synthesis named it as one (``$_DFFE_``) or when its D input reaches its own Q within three levels of
logic, buffers and delay cells not counted. Its clock is traced through buffers, root muxes (functional input) and
clock gates to a port. The load share is the rate of Q transitions against the cycles of that port clock, so it
counts cycles in which the flop took a new value. A load of the same value is not seen, so a register that shifts
zeros every cycle reads 0%. The clocked share is the rate of the flop's own clock pin against the same cycles.

=========================  =====  ======  =====  =================  =========  ===========  ============
Unit                       Flops  Enable  Gated  Clock              Loads (%)  Clocked (%)  Held 90% (%)
=========================  =====  ======  =====  =================  =========  ===========  ============
u_regs                     1,395     568      0  clk_core                 0.1        100.0          99.7
g_gate[0..2].u_gate_sched    795     605      0  clk_core                 0.0        100.0         100.0
g_gate[3].u_gate_sched       205     204      0  clk_core                 0.0        100.0         100.0
g_tx_port[0..2].u_tx_port  1,875      55  1,794  clk_core, tx_clk         0.7         11.0          98.1
u_rx_port0..2              2,076     243  1,680  rx_clkN, clk_core        1.3         19.6          97.8
g_egress[0..2].u_egress      828     186      0  clk_core                 1.1        100.0         100.0
g_egress[3].u_egress         314     232      0  clk_core                 1.7        100.0         100.0
u_lookup                     542     190      0  clk_core                 1.2        100.0          99.3
g_parser[0..2].u_parser      327     315      0  clk_core                 0.2        100.0         100.0
g_parser[3].u_parser         116     112      0  clk_core                 1.9        100.0          95.7
u_host_rx                    337     297      0  clk_core                 5.3        100.0          87.8
u_crossbar                   300       8      0  clk_core                 4.0        100.0         100.0
u_cfg                         93      89      0  clk_cfg                  0.2        100.0         100.0
u_host_tx                     79      79      0  clk_core                 3.1        100.0          98.7
u_arbiter                     76      35      0  clk_core                 0.2        100.0         100.0
clock monitors (4)            44      24      0  clk_core, port          35.6        100.0          54.5
u_reset_ctrl                  11       0      0  clk_core, clk_cfg        0.0        100.0         100.0
u_tx_clock_ctrl                8       1      0  tx_clk, clk_core         0.0        100.0         100.0
**total**                  9,421   3,243  3,474  all six                  1.2         64.6          98.3
=========================  =====  ======  =====  =================  =========  ===========  ============

Units of one kind are summed (their rows differ by one or two flops). The 49 gates hold 3,474 flops: the 48 word
gates of the crossing buffers (560 word bits in each receive and each transmit port) and the transmit
clock gate (114 flops of ``tx_clk``). Of the 5,947 flops on free-running clocks, 3,202 have an enable, 5,827 load a
new value in fewer than 10% of the cycles and 3,572 never change in the workload. Synthesis names 2,787 enables,
and the feedback search finds 456 more that it built from the RTL's own hold terms.

The largest groups, summed over units of one kind:

==============================================  =====  ======  =====  ========  =========  ===========
Group                                           Flops  Enable  Gated  Clock     Loads (%)  Clocked (%)
==============================================  =====  ======  =====  ========  =========  ===========
g_tx_port[*].u_tx_port.u_buffer.g_word[*].word  1,680       0  1,680  clk_core        0.2          0.7
u_rx_port*.u_buffer.g_word[*].word              1,680       0  1,680  rx_clkN         0.2          0.7
u_regs.g_port_counters[*].g_counter[*].ring       800       0      0  clk_core        0.0        100.0
g_gate[*].u_gate_sched.list                       704     704      0  clk_core        0.0        100.0
g_egress[*].u_egress.read_data                    512     128      0  clk_core        0.3        100.0
g_egress[*].u_egress.word                         280       0      0  clk_core        4.2        100.0
u_crossbar.out_word                               280       0      0  clk_core        4.2        100.0
g_parser[*].u_parser.head                         256     256      0  clk_core        0.2        100.0
u_regs.counter_low                                224     224      0  clk_core        0.0        100.0
u_host_rx.high_data, low_data                     256     256      0  clk_core        0.6        100.0
u_lookup.way_entry                                128       0      0  clk_core        0.1        100.0
u_lookup.way_write_data                           128     128      0  clk_core        0.2        100.0
==============================================  =====  ======  =====  ========  =========  ===========

Candidates for clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

301 ungated groups (5,829 flops) load in under 10% of the cycles. These are the largest, in the order we would gate
them:

- ``g_gate[*].u_gate_sched.list`` (704 flops, all with an enable) and ``u_regs.port_config`` (92) and
  ``table_wdata`` (64): configuration held behind a write enable, which no flop of them changed in the workload.
- ``u_regs.counter_low`` (224, with an enable): 176 never changed, and the group loads in 0.04% of the cycles.
- ``g_parser[*].u_parser.head`` (256) and ``vid`` (48), ``u_host_rx.high_data`` and ``low_data`` (256) and
  ``u_lookup.way_write_data`` (128): frame and transfer words behind a load condition, changing in 0.2 to 0.6% of
  the cycles.
- ``g_egress[*].u_egress.read_data`` (512): SRAM read registers with no enable in the RTL (128 of them held by a
  feedback term). They load every cycle and change in 0.3% of them, so gating them needs a read-valid term.
- ``u_regs.g_port_counters[*].g_counter[*].ring`` (800): the serial counters shift every cycle by design. They read
  0% only because they hold zeros, so a gate would have to stop the ring while no count is pending.
- ``g_egress[*].u_egress.word`` and ``u_crossbar.out_word`` (280 each): data pipeline words without an enable, which
  change in 4.2% of the cycles. A gate on the pipeline's valid would cover them.

With the clock pin power of section Power on the workload, the 5,829 flops of these groups draw 32.9 mW at their
clock pins, and the sixteen largest groups (3,974 flops) draw 22.7 mW of it:

===========================================  =====  =========  ===============
Group                                        Flops  Loads (%)  Clock pins (mW)
===========================================  =====  =========  ===============
u_regs.g_port_counters[*].g_counter[*].ring    800        0.0             4.57
g_gate[*].u_gate_sched.list                    704        0.0             4.02
g_egress[*].u_egress.read_data                 512        0.3             2.93
g_egress[*].u_egress.word                      280        4.2             1.60
u_crossbar.out_word                            280        4.2             1.60
g_parser[*].u_parser.head                      256        0.2             1.46
u_regs.counter_low                             224        0.0             1.28
u_host_rx.high_data, low_data                  256        0.6             1.46
u_lookup.way_entry, way_write_data             256        0.2             1.46
u_regs.port_config                              92        0.0             0.52
g_gate[*].u_gate_sched.*_threshold            168        0.0             0.96
g_gate[*].u_gate_sched.time_left                80        0.0             0.46
g_egress[*].u_egress.g_line.frame_end           66        0.0             0.38
===========================================  =====  =========  ===============

The full list is printed by ``make records-census`` (one line per flop with ``--tsv``).

Power on the workload
---------------------

``scripts/power_groups.py`` sums ``power/instances.tsv`` of the sign-off run by group, clock and unit. The split of
each register's internal power into its clock pin and the rest comes from ``scripts/power_split.tcl``, which reads the
run's own database, parasitics, port loads and activity into OpenROAD, as sign-off power does, and then sets every
register pin but the clock quiet at its level. What a register still draws then is the cost of its clock edge. The
clock and unit of a logic or repair cell are those of the nearest register or macro that it feeds.

=============================  =============  ==============  ============  ==========  =========
Group                          Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
=============================  =============  ==============  ============  ==========  =========
clock tree cells                        5.82            8.44           0.7       14.26       27.8
clock gates (49)                        0.10            0.00           0.0        0.10        0.2
register clock pins (9,426)            34.31            0.00           0.0       34.31       66.8
registers, data and leakage             0.05            0.34           6.4        0.40        0.8
logic from synthesis                    0.14            0.42           2.3        0.56        1.1
repair buffers                          0.11            0.61           1.0        0.73        1.4
hold buffers and delay cells            0.12            0.04           0.4        0.17        0.3
tie cells                               0.00            0.00           0.1        0.00        0.0
macros (10)                             0.68            0.00           2.0        0.68        1.3
port buffers                            0.03            0.09           0.0        0.12        0.2
**total**                              41.36            9.96          12.9       51.33      100.0
=============================  =============  ==============  ============  ==========  =========

The switching power of the clock nets, wires and register clock pins alike, is booked to the tree cells that drive
them. The total equals sign-off's 51.332 mW, since both read the same table, and the groups match its own figures:
tree cells and gates 14.36 mW (``clock_power_mw`` 14.363), registers 34.71 mW (``sequential_power_mw`` 34.711), logic,
buffers, ties and port buffers 1.58 mW (``combinational_power_mw`` 1.575) and macros 0.68 mW. The split run gave
each register's full internal power back within 0.1%, which the script checks.

=========  =============  ==============  ============  ==========  =========
Clock      Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
=========  =============  ==============  ============  ==========  =========
clk_core           37.43            8.30          10.5       45.74       89.1
tx_clk              0.92            0.53           0.4        1.45        2.8
rx_clk0             0.88            0.40           0.6        1.28        2.5
rx_clk1             0.87            0.30           0.6        1.16        2.3
rx_clk2             0.85            0.25           0.6        1.10        2.1
clk_cfg             0.39            0.17           0.2        0.57        1.1
none                0.02            0.01           0.0        0.03        0.1
=========  =============  ==============  ============  ==========  =========

``none`` holds cells that reach no register, such as the scan output buffers. The transmit word gates hang on
``clk_core`` and are counted there.

===============================  =============  ==============  ============  ==========  =========
Unit                             Internal (mW)  Switching (mW)  Leakage (uW)  Total (mW)  Share (%)
===============================  =============  ==============  ============  ==========  =========
clock network (tree cells)                5.82            8.44           0.7       14.26       27.8
u_regs                                    7.93            0.01           1.3        7.94       15.5
g_egress[0..3].u_egress                   7.08            0.27           3.1        7.36       14.3
g_gate[0..3].u_gate_sched                 5.71            0.00           1.1        5.71       11.1
u_lookup                                  3.22            0.06           1.1        3.28        6.4
u_rx_port0..2                             2.41            0.24           1.7        2.65        5.2
g_parser[0..3].u_parser                   2.47            0.06           0.5        2.53        4.9
u_crossbar                                1.80            0.15           0.4        1.95        3.8
u_host_rx                                 1.72            0.17           0.3        1.88        3.7
g_tx_port[0..2].u_tx_port                 1.56            0.27           1.8        1.83        3.6
u_host_tx                                 0.44            0.08           0.1        0.51        1.0
u_arbiter                                 0.43            0.00           0.1        0.43        0.8
clock monitors (4)                        0.33            0.03           0.1        0.37        0.7
u_cfg                                     0.26            0.00           0.1        0.27        0.5
other units, top logic, ports             0.17            0.18           0.4        0.36        0.7
===============================  =============  ==============  ============  ==========  =========

Two thirds of the power is the clock edge at the registers, and another 28% is the tree that carries it. Data
hardly moves: the flops change in 1.2% of their cycles on average, and logic, buffers and ports together draw
1.6 mW. An ungated ``clk_core`` flop costs 5.71 uW at its clock pin (43 fJ a cycle), and one behind a word gate
0.21 uW. Each of the 49 gates costs about 2 uW.

What a fix should save
~~~~~~~~~~~~~~~~~~~~~~

- Clock gates on the groups of the census that hold their value in most cycles. The 5,829 ungated flops that load in
  under 10% of the cycles draw 32.9 mW at their clock pins. Gated by their load condition, and clocked in at most 5%
  of the cycles, they would draw under 2 mW, with about 0.5 mW for some 250 gates of 16 flops each, so we expect
  about 30 mW less at the pins. The sixteen groups listed above hold 22.7 mW of it. The leaf nets behind each gate
  stop too, which takes part of the tree's 8.4 mW of switching on top, not counted here.
- The ring counters of ``u_regs`` (4.6 mW) shift by design, and need a gate that stops the ring while no count is
  pending. Their figure here holds only because the workload counts no event.
- Fewer tree levels (section Cells by cause) save tree cells, but at 5.82 mW of internal power in 2,483 cells the
  tree's own cells are not where the clock power is.

Cells by cause
--------------

``scripts/cell_causes.py`` follows the classes of the record *Standard cells by class* (it uses that record's own
tracing from ``scripts/cell_classes.py``) and adds the timing that each class keeps. ``scripts/cell_causes.tcl`` reads
the final database and SPEF in the router, with the flow's own platform and functional constraints, once at each
corner. The tree and placement trials below ran the 1.1 flow scripts of the export from a copy of its database,
one stage file changed at a time, in folders under ``build/measure`` that are not kept.

Repair buffers
~~~~~~~~~~~~~~

=============================================  =====  =======  =========  ===========  ================  =============  ================
Original nets                                   Nets  Buffers  rebuffer*  Fewest at 8  Median span (um)  Unconstrained  Slack under 1.5 ns
=============================================  =====  =======  =========  ===========  ================  =============  ================
nets under 64 loads spanning 200 um or more    1,376    3,027      2,641          640               564              0               136
nets under 64 loads spanning less than 200 um  1,001    1,370      1,169          224               104              0                65
scan enable pins (SCE)                             2    1,655      1,595        1,355             3,549          1,655                 0
reset nets                                        11    1,205        948          753               290              0                 0
other nets of 64 loads or more                    22      320        274          210               570              0                41
=============================================  =====  =======  =========  ===========  ================  =============  ================

The slack is the worst setup slack at the slow corner through the buffer's output. No repair buffer lies on a path
with less than 0.5 ns of slack, and 7,335 of the 7,577 are unconstrained or keep 1.5 ns or more. 6,617 of the 6,627
``rebuffer*`` cells were already in the database after detailed placement, and the log of global placement shows
where they come from::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 57193.519 um^2 (+7.31%)
    [INFO GPL-0100] Timing-driven iteration at 177, virtual: false.
    [INFO GPL-1013] Total timing-driven delta area: 55126.92 (+7.05%)

The timing-driven iterations of global placement run repair on the estimated wires of a placement that is still
spreading (overflow 0.15 to 0.19), and they keep what they add. The later repairs run with ``-skip_buffer_removal``,
so nothing takes a buffer out once timing no longer needs it. We ran global placement with its timing-driven
iterations kept virtual (``-keep_resize_below_overflow 0``), which leaves the buffering to repair on the spread
placement:

=================================  ============  ================
After detailed placement           1.1 flow      virtual trial
=================================  ============  ================
rebuffer, fanout, load_slew, cap   7,275         6,004
clk_core setup slack (router)      +1.096 ns     +1.176 ns
clk_cfg setup slack (router)       +1.540 ns     +2.009 ns
=================================  ============  ================

That saves about 1,270 repair buffers (about 9,000 um2 at the 7.2 um2 of a ``rebuffer`` cell on average) and keeps
better slack. Repair then adds 3,199 ``load_slew`` buffers for slew on the real wires, so most of the class is
needed by the slew limits and not by timing. The repair buffers draw 0.73 mW, so the saving in power is under
0.15 mW. The trial was not routed.

Scan enable and reset
~~~~~~~~~~~~~~~~~~~~~

- ``scan_en`` drives all 9,421 SCE pins over 3,851 um. It holds 1,600 buffers (1,576 ``rebuffer``, 24 ``fanout``)
  where a tree at a fanout of 8 needs 1,345, and ``scan_mode`` holds 55 for 74 loads (10 would do). Scan enable is
  under case analysis, so every one of these buffers is unconstrained. They were put in for slew and length by the
  timing-driven placement repair, piece by piece while the cells still moved.
- The core reset (``_08173_``, the output of the core reset synchronizer) drives 5,129 RESET_B pins over 3,824 um and
  holds 1,137 buffers (917 ``rebuffer``, 116 ``fanout``, 104 ``load_slew``) where 733 would do. All of them keep
  1.5 ns or more of recovery slack.

A fanout tree for each net built once at the limit after detailed placement, and kept from later repair, should
save about 255 cells on scan enable, 45 on ``scan_mode`` and 400 on the reset, about 700 cells and 0.1 mW. The
scan enable tree has no timing in the functional mode, so its cells only add area and leakage there.

Clock tree depth
~~~~~~~~~~~~~~~~

Counted from the ``clk_core`` pin, the registers of the final layout sit behind 15 (1,008) or 16 (4,492) buffers and
inverters. The builder's own figures for the stage, from the same placement, with trials that change one stage file
of the 1.1 flow or of commit 2b93ea7 (layout ``route_11``, the last with the shallow tree):

============================================  ===========  =======  ==========  ===========  ============
Placement and tree                            clk_core     Buffers  Path depth  Leaves       Latency (ps)
                                              sinks
============================================  ===========  =======  ==========  ===========  ============
1.1 flow (release layout)                     9,327        2,452    15 to 19    1,730        1,048-1,102
1.1, clk_cfg test leg left on the tree        9,422        2,479    15 to 19                 1,035-1,089
1.1, delay cells barred (tree stage only)     9,327        2,452    15 to 19                 1,048-1,102
1.1, without the register tie cells           9,327        2,417    15 to 19    1,734        1,015-1,083
1.1, delay cells barred in every stage        9,327        2,081    15 to 20    1,440        1,040-1,088
1.1, placement stages of 2b93ea7              9,327        1,997    13 to 18    1,457          909-971
2b93ea7 (route_11 flow)                       9,422        2,028    13 to 17    1,477          916-979
2b93ea7 with the register tie cells           9,422        2,106    15 to 20    1,456        1,040-1,099
============================================  ===========  =======  ==========  ===========  ============

Neither the ``clk_cfg`` test leg nor the cell list of the tree stage changes the tree. Two changes of 1.1 to the
placement stages each add two levels on their own: the register tie cells of global placement, and the kit's delay
cells allowed in repair, which changes what timing-driven global placement keeps (55,127 um2 against 51,705 um2 of
buffers) and so where the registers stand. With the delay cells the builder's leaves mostly drive 5 registers
(``1:8, 2:14, 3:65, 4:135, 5:770, 6:306, 7:410``) where they drove 7 (``7:1079``), so it needs 1,730 leaves and two
more levels above them. With the tie cells the leaves stay full, and the depth grows at the top. The builder is
placement-sensitive here, and 1.1 lost its shallow tree to two unrelated placement changes. We did not find what
in the register spacing makes the leaves drive 5.

A placement with both changes and a 13-level tree (as the 1.1 placement stages of 2b93ea7 give) should save about
450 tree cells and about 0.14 ns of insertion delay. At 2.3 uW of internal power for each tree cell, that is about
1 mW. The route to it that we would try first is to place the register tie cells after detailed placement, where
they no longer move the registers, and to keep delay cells out of the placement stages' repair while hold repair
still has them.

Tie cells
~~~~~~~~~

=========  =====  =====  =========  ===========  ============  ============
Tied pins  Level  Pins   Tie cells  Fewest at 8  Under 8 pins  Pins per tie
=========  =====  =====  =========  ===========  ============  ============
SRAM pins  high     650        170           90           170          3.82
SRAM pins  low    1,410        180          180            20          7.83
cell pins  high   4,092        547          512            63          7.48
cell pins  low       35          7            5             4          5.00
=========  =====  =====  =========  ===========  ============  ============

Grouped by level into neighbours of up to 8 (per macro for the SRAM pins), the 6,187 tied pins need 787 tie cells
where the layout holds 904. The extra 117 come from two places in ``flow/global_place.tcl``:

- 80 at the SRAMs: the 64 ``A_BM`` pins and ``A_DLY`` of each macro (tied high) are grouped in the order of their
  position, and a group closes once a pin lies more than 40 um from its first. The mask pins are spread along the
  macro edge, so each tie holds 3.8 pins on average and none holds 8. The low-tied BIST pins stand close and fill
  their groups.
- 35 at the registers: the pins are taken along bands of 40 um and a group closes at 100 um from its first pin, so
  63 groups end short.

A reach of the macro's width for SRAM pins, or groups cut by count alone per macro, should save 80 cells; the
register grouping is within 7% of its bound. The saving is about 850 um2 and no power to speak of.

Hold buffers at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 1,785 hold buffers, 1,373 serve SRAM inputs (record *Standard cells by class*). At the fast corner
(``fast_1p32V_m40C`` cells, ``fast_1p32V_m55C`` SRAM):

========  ====  ===================  ==============  ======================  ==============  =================
SRAM pin  Pins  Buffers next to pin  Hold time (ps)  SRAM clock later (ps)   Range (ps)      Worst hold slack
========  ====  ===================  ==============  ======================  ==============  =================
A_DIN      640                  844             410                       7  -14 to 39       194 ps
A_ADDR      80                  158             341                      16  -11 to 28       230 ps
A_REN       10                    8             189                                          182 ps
A_WEN       10                    8             177                                          226 ps
A_MEN       10                    2             177                                          181 ps
========  ====  ===================  ==============  ======================  ==============  =================

The SRAM clock pins hang on leaves of the register tree (``flow/clock_tree.tcl``), and arrive 896 to 947 ps after
the pin, within a few picoseconds of the registers that launch into them (median 896 ps). Skew is therefore not the
cause. The cause is the macro's own hold time of 410 ps on ``A_DIN`` and ``A_BM`` and 341 ps on ``A_ADDR`` at the
smallest slews, which a register's clock-to-output delay and a short wire do not cover at the fast corner. The flow
then adds 0.12 ns of hold uncertainty on the SRAM clock pins for the repair, and the chains close with 180 to 230 ps
of slack, well above what the repair aimed for, since the delay cells come in steps of 86, 124 and 249 ps.

The builder first put the SRAMs on a tree of their own, about 0.5 ns ahead of the registers, and the flow moved
them onto register leaves (record *Clock trees: trunks, balance and the SRAM clock pins*). An SRAM clock that leads its launching registers by 0.3 ns would cover most of the hold
time and should save most of the 1,373 cells (about 15,000 um2) and their 0.17 mW, at the price of 0.3 ns on the
SRAM read paths. We did not measure the setup slack of those read paths, so this is not yet known to fit.

Commands
--------

The figures come from ``scripts/records.mk``, run from the project's root on the export (the defaults)::

    make records-census       # register census, with the clock pin power of each group
    make records-power        # power by group, clock and unit
    make records-cells        # repair, tie, depth and hold tables, with timing from the router at both corners
    make records              # all three
    make records-bad-input    # every script on a truncated or broken copy of its input, which must stop it

``RECORDS_ROOT``, ``RECORDS_BUILD``, ``RECORDS_BASE`` and ``RECORDS_POWER`` name another export, layout or power run,
and the tables go to ``RECORDS_OUT`` (``build/measure``). The power split runs in OpenROAD like sign-off power, the
timing tables in the router. ``records-bad-input`` ended with each script stopped on its bad copy::

    register_census: build/measure/bad/13_final.v: no complete module
    register_census: build/measure/bad/activity/activity.tcl:1001: cannot parse 'set "::so::activity(broken'
    power_groups: build/measure/bad/power/instances.tsv:1001: cannot parse {'instance': 'broken', ...}
    cell_causes: build/measure/bad/causes_slow.tsv:18405: cannot parse {'kind': 'repair', ...}
    records-bad-input: every script stopped on its bad input

Not measured
------------

- Glitch power: the workload activity comes from a simulation without cell delays, as in sign-off.
- The savings of clock gating assume that a gated group is clocked in at most 5% of its cycles. The enables of the
  RTL were not simulated as gate conditions, and the leaf tree power behind new gates was not counted.
- The trials of the placement stages ran through the tree stage only. Their trees were not routed, and the virtual
  timing-driven placement was not taken through hold repair, routing or sign-off.
- We did not find what in the register placement makes the builder's leaves drive 5 registers, nor did we try a
  placement with both 1.1 changes and a shallow tree.
- Setup slack of the SRAM read paths with an earlier SRAM clock.
- The load share counts value changes of Q. A load of the same value, and a register that shifts zeros, read as held.
