Clock gating of release 1.2
===========================

Release 1.2 keeps the function of 1.1 and puts 83 new clock gates in front of 2,234 flops that hold their value
in most cycles. Two thirds of the 1.1 workload power is the clock edge at the registers, and 5,947 flops sat on
free-running clocks, so these groups are the main lever towards the 46.0 mW bound. Every gate is an instance of
the existing gate wrapper (``swf_clock_gate``), whose test enable is ``scan_en``, so that scan shift clocks every
flop. The flops keep their names, resets and count (9,421), and the 1.2 RTL is proved equal to the 1.1 RTL at
every register and output.

The groups were chosen from the RTL and ranked against the register census of *Power and cells of release 1.1*
(section Register census). The load shares below are that census's figures, from the 1.1 sign-off workload. All
other figures come from the RTL of commit 6e866cc.

Gated groups
------------

Each enable is either the load condition that the RTL already had or a superset of it built from flops and a few
gates. Where the enable is a superset, the registers keep their own load condition behind the gate.

==================  ==============================================  =====  =====  ===========================================  ==========
Unit                Registers                                       Flops  Gates  Enable                                       Loads (%)
==================  ==============================================  =====  =====  ===========================================  ==========
``g_gate[0..3]``    ``list``, one gate per entry                      704     32  ``entry_write`` and the entry's index        0.0
``u_regs``          ``counter_low``, one gate per port                224      4  any counter event of the port                0.04
``u_regs``          configuration (``port_config``, ``max_frame``,    163      1  ``write_start``                              0.0 [1]_
                    ``age_period``, gate control, control bits)
``u_regs``          ``table_wdata``, ``table_index``,                  73      1  ``write_start`` or ``command_finish``        0.0 [1]_
                    ``table_way``
``u_regs``          ``response_rdata``, ``response_code``              34      1  ``start`` or ``counter_capture``             not listed
``u_host_rx``       ``low_data``, ``high_data``, ``side``             280      8  the half's write and the write pointer       0.6
``g_parser[0..3]``  ``head``                                          256      4  ``in_valid`` in IDLE or with the source due  0.2
``g_parser[0..3]``  ``vid``, ``frame_class``                           52      4  ``state == HEADER``                          0.2 to 0.6
``u_rx_port0..2``   ``slots``, one gate per byte slot                 192     24  a byte to keep, overflow aside, at its slot  not listed
``u_lookup``        ``way_write_data``, one gate per way              128      2  clearing, table write, learn or age step     0.2
``g_egress[3]``     ``read_data``, one gate per class                 128      2  ``read_load`` (``move`` on the class)        0.3 [2]_
**total**                                                           2,234     83
==================  ==============================================  =====  =====  ===========================================  ==========

.. [1] The census names ``port_config`` and ``table_wdata``, of which no flop changed in the workload.
.. [2] Over the read registers of all four egresses.

Notes on the enables:

- The receive slot gates leave out the overflow term of ``keep_byte``, which comes through the crossing buffer's
  full flag, and the parser's head gate leaves out ``in_read``, which passes the crossbar's grants. Both enables then
  come from flops with a few gates in between.
- Every gate in front of registers with a reset (all but the host receive buffer and the receive slots) is also open
  while the address table clears (``table_clearing``, the lookup's ``clearing``, set in reset and low 256 cycles
  after it). The bench starts with ``rst_core_n`` low, so a simulator sees no falling edge of ``core_rst_n`` and
  applies those resets only at clock edges. With the gates closed in reset, ``saf_limit`` read 0 in place of 4 in
  the registers run. A first version put ``!core_rst_n`` into the enables, and the synchronizer check failed on all
  49 such gates, because their latches sample a reset that falls at any time.
- The hold path was dropped where the gate's enable is the exact load condition and the registers have no reset (the
  host receive buffer). The gate list entries and the host read data keep it, since their gates are open through
  the table clear, longer than the reset.
- The lookup's gate enable is ``clearing`` or ``issue_command && table_write`` or a learn or age step in stage 3, all
  from flops of the lookup, the parsers' request flags and ``table_valid``.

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

We did not lay out 1.2 or run sign-off power, so the workload figure is still open. The census gives an ungated
``clk_core`` flop 5.71 uW at its clock pin and a gate about 2 uW. At those figures the 2,042 ``clk_core`` flops
behind the new gates draw 11.7 mW in 1.1, and the 192 receive slots another 1.1 mW at a like rate. Behind gates
that open in a few percent of the cycles, that leaves an expected saving of about 12 mW at the clock pins, less
about 0.2 mW for the 83 gates and about 0.4 mW for the gates held open through the 256 cycles of the table clear
after the workload's reset. We therefore expect about 39 mW on the workload, under the 46.0 mW bound, before the
saving in the tree's switching, which is not counted here.

Synthesis
---------

Synthesis keeps every gate. The netlist of ``make synth`` holds 132 ``sg13g2_slgcp_1`` cells (49 in 1.1) and 9,421
flops, of which 5,708 sit behind a gate (3,474 in 1.1). The cells of the units that changed most, and the total, are
taken from ``build/flow/reports/synth_units.rpt`` of both releases.

========================  ============  ============  ==============  ==============
Unit                      Cells (1.1)   Cells (1.2)   Area um2 (1.1)  Area um2 (1.2)
========================  ============  ============  ==============  ==============
``u_regs``                       4,030         4,104          94,145          94,958
``g_gate[0]``                    1,338         1,364          22,611          22,979
``u_host_rx``                    1,080           426          23,015          17,509
``u_lookup``                     1,923         1,969          40,418          40,866
``g_parser[0]``                    487           500           8,605           8,789
``u_rx_port0``                   1,039         1,063          36,977          37,280
``g_egress[3]``                  1,490         1,484          25,567          25,646
**total**                       31,004        30,790         659,573         659,523
========================  ============  ============  ==============  ==============

The area is unchanged. The host receive buffer lost its hold multiplexers, and the gates and enables take about as
much back elsewhere.

Timing was read from the synthesized netlist in an OpenSTA session of our own (no make target), at the slow corner
with the functional constraints and ideal clocks. The worst enable of a new gate (the host read gate, from
``u_host_tx.high_half``) arrives at 1.98 ns and has 5.06 ns of slack. The receive slot gates have 6.49 ns or more.
The worst path of synthesis is -1.20 ns at ``g_egress[3]``'s ``read_pointer``, which starts at ``read_ring`` and runs
through the chain of inverters that synthesis built for its fanout. The worst of 1.1 was -1.03 ns, in the arbiter,
and the layout closed it.

Checks
------

All checks ran on the RTL of 6e866cc, the mutant proofs at ffe841c with the same RTL.

===============================  ==========================================================  ============================================
Check                            Command                                                     Result
===============================  ==========================================================  ============================================
Testbench                        ``make -f tb/bench.mk bench``                               12 passed, 0 failed
Function checks of sign-off      ``signoff run signoff/swf_1_2.toml --only                   lock, design, bench, coverage and mutants
                                 lock,design,bench,coverage,mutants --out                    pass (SIGNOFF PARTIAL, 5 passed)
                                 build/cg-function``
Stop-restart on the RTL          ``make stop-restart-rtl``                                   20 passed, 0 failed, 400 stops, worst
                                                                                             recovery 616 ns
Four-state reset on the RTL      ``make xcheck-rtl``                                         37 outputs passed, 0 failed
Synchronizer stages              ``make check-sync-stages-synth``                            79 first stages, 0 failed
Mutant proofs                    ``make mutant-proofs``                                      16 and 100 proved equal, both bad
                                                                                             copies told apart
RTL proof                        ``make rtl-proof``                                          equal, register by register
RTL proof, bad copy              ``make rtl-proof-fails``                                    told apart at ``table_wdata``
===============================  ==========================================================  ============================================

Coverage reached 96.96% of lines and 95.16% of branches. The mutants check caught 29 of 30 (3 more proved
equivalent) and 19 of 20 in control logic. Its two survivors are those of 1.1, ``cycle_start_seen`` without its
reset and port 2's ``read_valid`` without its hold term, now numbered 17 and 99. The receive port and the top
changed, so ``make mutant-proofs`` ran again. Both patches still apply, mutant 100 was proved equal at the block's
outputs in 121 s, and its bad copy was told apart in 85 s. Two drawn mutants sat in the new enables (an index
constant of a gate list entry and a receive slot's index compare), and the bench caught both.

Equivalence with 1.1
--------------------

``make rtl-proof`` (``tools/rtl_proof.mk``) exports ``rtl/`` of b2b44df from git into the work folder and copies the
tree's RTL beside it. Both texts are written as equivalence references and as gates before any optimization, with
registers that are equal from reset kept apart, so that all 9,421 pair by name. Each set of gates is first proved
against its own text. The 1.2 gates are then proved against the 1.1 gates register by register, with every clock
listed, ``scan_en`` held low and each clock gate read as the enable of its flops. Only exit 0 passes, so an open
answer fails the target. The equivalence checker proved the claim from any pair of equal states, which covers the
states after reset, and its certificate was checked. The verdicts are kept with the tool files
(``tools/logs/rtl_proof.txt``):

=========================  ==========================================  ====  ========  =============================
Target                     Step                                        Exit  Time (s)  Result
=========================  ==========================================  ====  ========  =============================
``make rtl-proof``         1.1 gates against 1.1 text                     0        10  equal
``make rtl-proof``         1.2 gates against 1.2 text                     0         6  equal
``make rtl-proof``         1.2 against 1.1, register by register          0         2  equal
``make rtl-proof-fails``   bad copy against 1.1, register by register     1         2  differs at ``table_wdata``
=========================  ==========================================  ====  ========  =============================

The claim compared 125 outputs, the 2,820 pins of the ten macros and the next state of 9,470 stores in 1.1 (9,421
flops and 49 gates) against 9,553 in 1.2, under three assumptions: ``scan_en`` low, a clock gate taken as the
enable of its flops, and the macros compared at their pins. ``make rtl-proof-fails`` copies the tree's RTL, cuts
``command_finish`` from the enable of the table gate in the copy of ``swf_regs.sv`` (exactly one line, which the
target checks) and passes only if the proof exits 1. It found the difference at the next state of
``table_wdata[32]`` and 15 more bits, which a table read no longer loads.

The first proof failed on two counts, both fixed before the runs above. Without registers kept apart, the gates of
the two releases named the merged pairs differently (``write_pointer[3]`` against ``write_gray[3]`` of the receive
buffers). With ``!core_rst_n`` in the enables and the hold path dropped from the gate list and host read data, the
next state of those 832 flops differed while their reset was asserted, which the register-by-register claim
compares.

Open items
----------

- Power on the workload is an estimate. It needs the 1.2 layout and sign-off power.
- Gate-level simulation, the netlist and placed four-state checks, the scan shift check and the sign-off checks on
  the layout (crossings, equivalence of the netlist, clock trees through the new gates) were not run here.
- ``u_regs`` ring counters and the egress and crossbar words stay ungated (section Groups left ungated). Together
  they drew 7.8 mW at their clock pins in 1.1.
