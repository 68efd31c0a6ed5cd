Clock gating of release 1.2
===========================

Release 1.2 keeps the function of 1.1 and puts 83 new clock gates in front of 2,234 flops that hold their value
in most cycles. Two thirds of the 1.1 workload power is the clock edge at the registers, and 5,947 flops sat on
free-running clocks, so these groups are the main lever towards the 46.0 mW bound. Every gate is an instance of
the existing gate wrapper (``swf_clock_gate``), whose test enable is ``scan_en``, so that scan shift clocks every
flop. The flops keep their names, resets and count (9,421). Where a gate opens on exactly the load condition of
its registers, the registers have no hold path and take their data at every gated edge, which is where most of
the cells of this release come from.

The groups were chosen from the RTL and ranked against the register census of *Power and cells of release 1.1*
(section Register census). The load shares below are that census's figures, from the 1.1 sign-off workload. All
other figures come from the RTL of commit e9f356b unless a row names another commit.

Gated groups
------------

Each enable is either the load condition that the RTL already had or a superset of it built from flops and a few
gates. Where the enable is a superset, the registers keep their own load condition behind the gate.

==================  ==============================================  =====  =====  ===========================================  ====  ==========
Unit                Registers                                       Flops  Gates  Enable                                       Hold  Loads (%)
==================  ==============================================  =====  =====  ===========================================  ====  ==========
``g_gate[0..3]``    ``list``, one gate per entry                      704     32  ``entry_write`` and the entry's index        no    0.0
``u_regs``          ``counter_low``, one gate per port                224      4  any counter event of the port                no    0.04
``u_regs``          configuration (``port_config``, ``max_frame``,    163      1  ``write_start``                              yes   0.0 [1]_
                    ``age_period``, gate control, control bits)
``u_regs``          ``table_wdata``, ``table_index``,                  73      1  ``write_start`` or ``command_finish``        yes   0.0 [1]_
                    ``table_way``
``u_regs``          ``response_rdata``, ``response_code``              34      1  ``start`` or ``counter_capture``             [2]_  not listed
``u_host_rx``       ``low_data``, ``high_data``, ``side``             280      8  the half's write and the write pointer       no    0.6
``g_parser[0..3]``  ``head``                                          256      4  ``in_valid`` in IDLE or with the source due  yes   0.2
``g_parser[0..3]``  ``vid``, ``frame_class``                           52      4  ``state == HEADER``                          yes   0.2 to 0.6
``u_rx_port0..2``   ``slots``, one gate per byte slot                 192     24  a byte to keep, overflow aside, at its slot  yes   not listed
``u_lookup``        ``way_write_data``, one gate per way              128      2  clearing, table write, learn or age step     no    0.2
``g_egress[3]``     ``read_data``, one gate per class                 128      2  ``read_load`` (``move`` on the class)        no    0.3 [3]_
**total**                                                           2,234     83                                                   
==================  ==============================================  =====  =====  ===========================================  ====  ==========

.. [1] The census names ``port_config`` and ``table_wdata``, of which no flop changed in the workload.
.. [2] The upper 25 bits of ``response_rdata`` load on exactly the enable and have no hold path. The low 7 bits and
   ``response_code`` keep theirs.
.. [3] Over the read registers of all four egresses.

Of the 2,234 flops, 1,489 have no hold path. This round took it from 985, the host receive buffer (280) lost it
at 6e866cc, and the counter low parts (224) load the sum in every cycle, which equals the old value when
the port has no event.

Notes on the enables:

- The receive slot gates leave out the overflow term of ``keep_byte``, which comes through the crossing buffer's
  full flag, and the parser's head gate leaves out ``in_read``, which passes the crossbar's grants. Both enables then
  come from flops with a few gates in between.
- The lookup's gate enable is ``clearing`` or ``issue_command && table_write`` or a learn or age step in stage 3, all
  from flops of the lookup, the parsers' request flags and ``table_valid``. Clearing is one of its loads, so the
  gate is open in reset without a term of its own.

Reset window
------------

The 49 gates in front of registers with a reset (all but the host receive buffer, the receive slots and the
lookup) also open on ``core_in_reset``, which is the core reset synchronizer's output inverted (``~core_rst_n``,
in ``swf_reset_ctrl``). The locked testbench starts with ``rst_core_n`` already low, so the simulator sees no
falling edge of ``core_rst_n`` and applies the asynchronous resets only at clock edges. A register behind a gate
that stays shut in reset is then never reset in simulation. With the gates closed in reset, ``saf_limit`` read 0
in place of 4 in the registers run.

Before this round the reset term was ``table_clearing``, which stays high for 256 cycles after the reset. The
gated registers were then clocked after the release without a load, so they had to keep their hold paths. With
``core_in_reset`` the window ends with the reset. The synchronizer releases just after a rising edge of
``clk_core``, the gate latch is transparent while the clock is low, and so the latch passes the inactive value
before the next rising edge. That is an ordinary timed path of one cycle from ``u_core_reset_sync.stage2``, and
the first edge out of reset sees the plain load condition. The reset asserts at any time, and a latch that
samples it then can go metastable and give a runt clock. That pulse reaches only registers that are being cleared
by the same reset, which is harmless.

We weighed a second design, in which a flop set by the core reset and cleared on the falling edge after the
release opens the gates. We did not take it, for these reasons:

- The flop has half a cycle (3.75 ns) from the release to its falling edge. Its preset would have to be taken
  from the synchronizer ahead of the reset tree, whose insertion delay reached 4.43 ns in the 1.1 layout.
- At assertion the latches sample the preset flop, the same hazard as above. The synchronizer check passes it only
  because it does not follow a register reset from a synchronizer's output.
- The proof from reset with registers free, which passes on the chosen design in 60 s, found a difference on the
  flop version at ``host_out_tdata[10]`` in frame 8 (``scan_mode`` is free after reset, and the flop's preset then
  ends at any point in the cycle). With ``scan_mode`` held low it had no answer within its 536 s search budget.
- It adds a flop without a partner in 1.1, which the register-by-register claim cannot pair.

The synchronizer check (``scripts/check_sync_stages.py``) failed all 49 gates, since their latches sample
``u_core_reset_sync.stage2``, which is cleared from ``rst_core_n``. It now passes a clock gate that samples such a
register when every register behind the gate, through buffers and further gates, is cleared by the same sources.
A gate whose clock also reaches a port or a pin other than a clock still fails. The failing case
``tests/cases/sync_reset_gate_unreset.v`` has one gate whose registers include one without a reset, and its twin
``sync_reset_gate_cleared.v`` clears both. ``make check-sync-stages-fails`` needs the first to fail on
``u_gate.u_cell`` and the second to pass. The unchanged check fails the twin as well.

Groups left ungated
-------------------

- ``u_regs`` ring counters (800 flops, 4.6 mW in 1.1). They shift in every cycle, so a gate would change their
  contents from cycle to cycle and the proof at every register would no longer hold.
- ``g_egress[*].u_egress.word`` and ``u_crossbar.out_word`` (280 each). They load zeros when no word moves, and a
  gate holds the old word in their place. The two are equal only by the invariant that a zero valid comes with a zero
  word, which a register-by-register proof does not take.
- ``read_data`` of the three line egresses (384). They load the macro output in every cycle, and the macros are
  compared at their pins only.
- ``u_host_tx`` transfers (76). The load condition of the skid register holds the input ``host_out_tready``, and
  the output register loads whenever the stream is free.
- The gate scheduler's thresholds and ``time_left``, which load new values in most cycles, and groups of fewer than
  8 flops.

Expected power
--------------

This round was not laid out and sign-off power was not run, so the workload figure is still an estimate. The
census gives an ungated ``clk_core`` flop 5.71 uW at its clock pin and a gate about 2 uW. At those figures the
2,042 ``clk_core`` flops behind the new gates draw 11.7 mW in 1.1, and the 192 receive slots another 1.1 mW at a
like rate. Behind gates that open in a few percent of the cycles, that leaves an expected saving of about 12 mW at
the clock pins, less about 0.2 mW for the 83 gates. The gates no longer stay open through the 256 cycles of the
table clear, which cost about 0.4 mW at 6e866cc. We therefore expect about 39 mW on the workload, under
the 46.0 mW bound, before the saving in the tree's switching, which is not counted here.

Synthesis
---------

Synthesis keeps every gate. The netlist of ``make synth`` holds 132 ``sg13g2_slgcp_1`` cells (49 in 1.1) and 9,421
flops, as before this round. The cells of the units that changed most, and the total, are taken from
``build/flow/reports/synth_units.rpt`` of 1.1, of the first 1.2 gating (6e866cc) and of this round (e9f356b).

==================  ===========  =============  =============  ===============  ===============  ===============
Unit                Cells (1.1)  Cells 6e866cc  Cells e9f356b  Area um2 (1.1)   Area 6e866cc     Area e9f356b
==================  ===========  =============  =============  ===============  ===============  ===============
``u_regs``                4,030          4,104          4,101           94,145           94,958           95,026
``g_gate[0]``             1,338          1,364            958           22,611           22,979           19,714
``u_host_rx``             1,080            426            426           23,015           17,509           17,509
``u_lookup``              1,923          1,969          1,802           40,418           40,866           39,265
``g_parser[0]``             487            500            488            8,605            8,789            8,675
``u_rx_port0``            1,039          1,063          1,062           36,977           37,280           37,280
``g_egress[3]``           1,490          1,484          1,152           25,567           25,646           22,928
**total**                31,004         30,790         28,644          659,573          659,523          641,169
==================  ===========  =============  =============  ===============  ===============  ===============

Dropping the hold paths took 2,146 cells and 18,354 um2 out of synthesis. Most of it is in the gate schedulers
(406 in ``g_gate[0]``), the host egress (332) and the lookup (167). The first version without hold
paths (569636c) gave 28,522. The 1.2 layout of 58393d5 placed 38,574 cells against the goal of 37,500. We did not
lay out this round, and if placement and the trees add as many cells as they did there, it would place about
36,400.

The worst path in ``build/flow/reports/synth_timing.rpt`` is -1.60 ns at ``u_arbiter/store_last[4]``, from
``g_parser[0].u_parser/state[0]``. The arbiter did not change, and that path was not examined further. The enables
of the gates were not timed in this round, and the path from ``u_core_reset_sync.stage2`` through ``core_in_reset``
to the 49 gate latches is new.

Checks
------

All checks ran on the RTL of e9f356b, with the synchronizer check of f3d2ef1 and the proof scripts of 7607424.

===============================  ==========================================================  ============================================
Check                            Command                                                     Result
===============================  ==========================================================  ============================================
Testbench                        ``make -f tb/bench.mk bench``                               12 passed, 0 failed
Function checks of sign-off      ``signoff run signoff/swf_1_2.toml --only                   lock, design, bench, coverage and mutants
                                 lock,design,bench,coverage,mutants --out                    pass (SIGNOFF PARTIAL, 5 passed)
                                 build/cg2-function``
Stop-restart on the RTL          ``make stop-restart-rtl``                                   20 passed, 0 failed, 400 stops, worst
                                                                                             recovery 616 ns
Four-state reset on the RTL      ``make xcheck-rtl``                                         37 outputs passed, 0 failed
Synchronizer stages              ``make check-sync-stages-synth``                            79 first stages, 0 failed (49 failed with
                                                                                             the check of 58393d5)
Synchronizer check, bad cases    ``make check-sync-stages-fails``                            both cases failed, both twins passed
Mutant proofs                    ``make mutant-proofs``                                      16 and 100 proved equal, both bad
                                                                                             copies told apart
RTL proof                        ``make rtl-proof``                                          both claims equal
RTL proof, bad copies            ``make rtl-proof-fails``                                    each claim told its bad copy apart
Synthesis                        ``make synth``                                              28,644 cells, 132 gates, 9,421 flops
===============================  ==========================================================  ============================================

Coverage reached 96.97% of lines and 95.31% of branches. The mutants check caught 29 of 30 (3 more judged
equivalent) and 19 of 20 in control logic. Its two survivors are those of 1.1, ``cycle_start_seen`` without its
reset (17) and ``read_hold`` stuck in port 2's ``read_valid`` (100), which ``make mutant-proofs`` proves equal at
the outputs as its mutants 16 and 100. One drawn control mutant sat in the new enables: ``core_in_reset``
inverted in a counter gate (99), which the check judged equivalent, because the counter low parts load their own
value when the port has no event. The reset controller and the egress changed, so ``make mutant-proofs`` ran
again. Both patches still apply, mutant 16 was proved in 1 s and mutant 100 in 68 s, and the bad copies were told
apart in 0 s and 97 s.

Equivalence with 1.1
--------------------

``make rtl-proof`` (``tools/rtl_proof.mk``) exports ``rtl/`` of b2b44df from git into the work folder and copies the
tree's RTL beside it twice. In the second copy, the held copy, one line of ``swf_reset_ctrl.sv`` ties
``core_in_reset`` to 0, which shuts the reset window of all 49 gates, and the script stops unless exactly one line
changed. Every text is written as an equivalence reference and as gates before any optimization, with registers
that are equal from reset kept apart, so that all 9,421 pair by name, and each set of gates is proved against its
own text. Two claims follow, with ``scan_en`` held low and each clock gate read as the enable of its flops.

- The held copy is proved against 1.1 register by register, as at 6e866cc. This claim compares the data
  pins of the flops also while their clear is asserted. In the design itself a register behind a gate that is open
  in reset takes its data there and the 1.1 register holds, so the same claim on the design fails at 857 data
  pins (the gate list entries, the host read data and the upper response bits), whose gates differ from the held
  copy only by ``core_in_reset``. Those pins differ only while the clear is asserted, which overrides them.
- The design as it is, reset window included, is proved against 1.1 from reset, at the 125 outputs and the 2,820
  macro pins, with registers free. The claim takes an edge at the moment a clear ends as settled (``race: hold``),
  which holds because every core clear ends just after a clock edge. This is also the claim that failed on the
  flop design of section Reset window.

Only exit 0 passes, so an open answer fails the target. The verdicts are kept with the tool files
(``tools/logs/rtl_proof.txt``):

==============================  ===========================================  ====  ========  ==================================
Target                          Step                                         Exit  Time (s)  Result
==============================  ===========================================  ====  ========  ==================================
``make rtl-proof``              each set of gates against its text (3)          0         7  equal
``make rtl-proof``              held copy against 1.1, register by register     0         2  equal
``make rtl-proof``              design against 1.1 from reset, outputs          0        60  equal
``make rtl-proof-fails-claim``  table gate without ``command_finish``           1         2  differs at ``table_wdata[32]``
``make rtl-proof-fails-reset``  host read gate open after reset                 1        22  differs at ``host_out_tdata[10]``
(run by hand)                   design against 1.1, register by register        1         2  differs at 857 data pins
==============================  ===========================================  ====  ========  ==================================

Both claims compared 125 outputs, the 2,820 pins of the ten macros and 9,470 stores in 1.1 (9,421 flops and 49
gates) against 9,553 in 1.2. The first bad copy cuts ``command_finish`` from the enable of the table gate, so a
table read no longer loads ``table_wdata``, and the register claim found it at ``table_wdata[32]`` and 15 more bits.
The claim from reset gave no answer on that copy within its 562 s search, since a table read lies deep after
reset, so it has a bad copy of its own that keeps the host read gate open after reset (``core_rst_n`` in place of
``core_in_reset``). It found that one in frame 8 at ``host_out_tdata[10]``.

Open items
----------

- The 49 gates are not checked against the reset of their registers in the RTL proof. That rests on the
  synchronizer check, which reads the synthesized netlist.
- The new path from ``u_core_reset_sync.stage2`` through ``core_in_reset`` to the 49 gate latches was not timed,
  and this round was not laid out, so the placed count (about 36,400 expected against the goal of 37,500) and
  the power on the workload are open.
- The claim from reset does not model the simulator's behaviour when ``core_rst_n`` never falls, which is the
  reason for the reset window. The testbench and the four-state check cover it.
- Gate-level simulation, the netlist and placed four-state checks, the scan shift check and the sign-off checks on
  the layout (crossings, equivalence of the netlist, clock trees through the new gates) were not run here.
- ``u_regs`` ring counters and the egress and crossbar words stay ungated (section Groups left ungated). Together
  they drew 7.8 mW at their clock pins in 1.1.
