Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it. Each
finding below was shown with a concrete failing case and is fixed in the plan and the interface
note. The last column names the testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A broadcast from port 0 cuts through to ports 1 to 3 while the host holds
       ``host_out_tready`` low for 1 us. Port 0's buffer stops draining, ports 1 and 2 run dry and
       stomp, and the next frame overflows the buffer.
     - high
     - No destination holds back an ingress word. The host egress takes every frame through its
       class buffer at crossbar rate and reads it out under ``host_out_tready``. An egress that is
       reset or stopped takes and discards its words.
     - ``host_stall``
   * - R2
     - A 1,518-byte host frame cuts through to port 0 and ``host_in_tvalid`` drops for 1 us after
       200 bytes. The transmit side holds 64 bytes and runs dry.
     - high
     - The interface requires ``host_in_tvalid`` to stay high within a frame. A frame that breaks
       the rule is stomped by the underrun rule and counted in ``RULE_BREAKS``.
     - ``host_gap``
   * - R3
     - A port reset clears only the receive side of a crossing buffer. The write pointer drops from
       13 to 0 with three Gray bits changing, and the core can read about 20 stale words as a
       phantom frame.
     - high
     - Both sides of every crossing buffer are reset by the port's reset request, and the core side
       leaves reset only when its synchronized copy of the far pointer reads zero.
     - ``resets``, ``clock_stop``
   * - R4
     - ``rx_clk0`` stops during a cut-through frame to port 1. The stomp reaches ``tx1`` about 40 ns
       after its next byte was due.
     - high
     - The transmit side stomps on underrun, in the cycle in which the missing byte was due.
     - ``clock_stop``
   * - R5
     - A stop request closes the ``tx_clk`` gate when the transmit buffer reads empty, before the
       last bytes of a frame have left. A stored frame can also start after the buffers were seen
       empty.
     - high
     - The stop blocks cut-through grants and stored starts on the line egresses. The gate closes
       only when every line port reports idle on the ungated clock, and ``TX_STOPPED`` is set from
       that.
     - ``tx_stop``
   * - R6
     - Headers finish on all four ports in the same cycle. With plain round robin over three table
       operations per frame, the last port waits nine cycles and the latency reaches 221 ns.
     - high
     - Destination reads go before every other table operation, round robin among ports, so a
       read waits at most three cycles. The latency table carries that wait and a crossbar slot,
       168.5 ns in all.
     - ``latency`` (``FIGURE cut_through_ns``)
   * - R7
     - A stored frame and a cut-through frame start on one idle egress in the same cycle. A
       stored frame also starts 10 byte times after the previous one, where the MAC needs 20.
     - medium
     - A stored start is a request to the arbiter, judged in the same one-cycle check. The transmit
       port keeps 20 byte times between frames.
     - ``contention``, gap check in every run
   * - R8
     - A table read is accepted, then ``rst_core_n`` clears the pending request and ``RVALID`` never
       rises. A gate-list write during the core reset gets OKAY and is lost.
     - medium
     - The core reset clears the slave's ready register for addresses behind the core at once, so no
       such access is taken at a ``clk_cfg`` edge in the reset, and the slave reads it, the core
       reset and the core's answer only through synchronizers on ``clk_cfg``. The answer counts only
       if the core is still up two edges after its capture, and an outstanding access ends with
       SLVERR unless its response comes at the first or second edge after the fall.
     - ``registers``, ``resets``; ``make core-reset-access`` (fails on 1.7); rule B of ``make
       check-reset-crossings`` (fails on the 1.7 netlist)
   * - R9
     - A 1,522-byte frame is granted with exactly its frame time left in the window. The path from
       grant to wire adds about 80 ns, so the frame runs into the next window.
     - medium
     - The time left is compared with the class's largest frame time plus an allowance of 44 core
       cycles for the path to the wire and the gap after the previous frame. A stored frame is
       judged with its own length.
     - ``gates``

Second review
-------------

The cases were found by reading the plan. Each held for the plan as first written, so each is
fixed in the plan and the interface note.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port 0 sends 1,522-byte frames to port 1 at line rate. The egress turns idle 20 byte times
       after the last byte has left, which is after the next request, so every second frame is
       stored and every third dropped.
     - high
     - The egress is idle once the frame's last word is in the transmit buffer and that buffer
       holds at most one word. The transmit port itself keeps the 20 byte times between frames.
     - ``forwarding``
   * - S2
     - The host sends three 1,518-byte frames back to back to an idle port. The second is stored,
       the third finds the buffer occupied and is dropped, although the host has back-pressure.
     - high
     - A host request waits, with ``host_in_tready`` low, until every destination that is up can
       cut the frame through or store it. Only line ingress ports drop.
     - ``host_gap``
   * - S3
     - A transmit reset asserts while port 1 sends byte 200. ``txN_valid`` falls at once and the
       frame has no end.
     - high
     - Three ``tx_clk`` stages pass the request on. From the second, the unpacker no longer reads
       the buffer, so an open frame ends at the second ``tx_clk`` edge after the edge that samples
       the request with one byte that carries ``txN_end`` and ``txN_error``, whatever set the
       request and also after a lost clock returns. The third resets the domain, and the output
       stage and its frame-open flag are reset synchronously (interface note).
     - ``resets`` (the request on 24 phases of ``tx_clk``, four of them within 50 ps of an edge),
       ``clock_stop``, the 20-seed stop-restart run
   * - S4
     - A frame is granted in the cycle before ``TX_STOP`` takes effect. The stop reaches the
       ``tx_clk`` domain before the head word, every port reads idle, and the gate closes on the
       frame.
     - high
     - The stop is passed to the ``tx_clk`` domain only when the arbiter has no line frame granted
       and not yet handed over.
     - ``tx_stop``
   * - S5
     - ``rst_cfg_n`` asserts alone just before a ``clk_core`` edge. Configuration that the core reads
       as synchronous changes inside its setup window.
     - medium
     - Every register that the core uses lives in the core domain, behind a four-phase handshake.
       Every register of the slave but the two response outputs, the request lines and those that
       decide when they load among them, is cleared synchronously at the third ``clk_cfg`` edge
       after ``rst_cfg_n``, so the core sees the lines change only at clock edges and all
       together. ``cfg_bvalid`` and ``cfg_rvalid`` clear at once (row F7).
     - ``registers`` (forwarding runs on through ``rst_cfg_n``); rule A of ``make
       check-reset-crossings`` (fails on the 1.7 netlist)
   * - S6
     - A frame whose source address was flipped by a link error is learned on the wrong port, and
       another station's traffic is misdirected until it transmits again.
     - medium
     - Learning is issued only when the frame ends without an error.
     - ``errors``

Review of release 1.0
---------------------

The released layout and its records were read against the requirements once more. Each finding
is cleared in release 1.1, and the last column names the check or record that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 20

   * - ID
     - Finding
     - Fix
     - Covered by
   * - V1
     - The frame-start hold-off of the transmit port read ``request_stages[0]``, the first flop
       that samples the asynchronous reset request. A request in its setup window can leave
       ``tx_start`` and ``tx_valid`` set and ``frame_open`` clear, and the line then sees a start
       and never an end.
     - The hold-off reads the second of three request stages, which also hides the buffer from
       the unpacker, and the third resets the domain. A check of our own requires that every
       first stage of a synchronizer feeds only the next stage. It found the same fault at
       ``reset_seen`` in the control slave, which now has a second flop.
     - ``make check-sync-stages`` (1.1 passes), ``make check-sync-stages-1.0`` (1.0 fails on
       exactly its four sites), ``make check-sync-stages-fails``
   * - V2
     - The size bound of 62,000 cells was listed as an open item.
     - The bound is a ceiling at twice the planned count, because synthesis settings alone move
       the count by about half. The planned size, about 31,000, is met by the synthesized count
       (plan, section Sizing).
     - sign-off ``size``
   * - V3
     - The two surviving mutants were said to be equal to the design at every pin by proofs that
       the repository did not hold.
     - The proofs and a deliberately different copy for each are committed and run by a make
       target (run record *Mutant proofs*).
     - ``make mutant-proofs``
   * - V4
     - The typical and fast timing models were compared with the block at two ports only, on an
       older layout.
     - All three models are compared with the block at their own corner at every budgeted port,
       within 5 ps, inside the hand-off (run record *Timing views at three corners*).
     - ``make handoff``, ``make handoff-fails``
   * - V5
     - A release must sign off from a clean checkout.
     - ``make signoff`` builds 1.0 and then the ECO of 1.1 from the committed files alone.
     - ``make signoff`` on a clean clone (release history, section Release 1.1)

Review of release 1.2
---------------------

Release 1.2 was laid out again to recover power and cells. The findings below come from that work. Each row gives
the fix made in 1.2, or the reason that none was made, and the run or check that shows it. Layout figures of 1.2
are those of ``release_1_2``, the final layout of commit c8b47f4, and sign-off figures those of the whole sign-off
run of that layout in a clean clone of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Timing-driven global placement kept the buffers of its trial repair. The 1.1 layout held 6,507
       ``rebuffer`` cells (6,654 after detailed placement), and none of them sat on a path with less than 0.5 ns
       of slack.
     - medium
     - Placement judges with the repair but keeps none of it, and the repairs after placement buffer what the
       limits and timing need. ``release_1_2`` holds 1,153 ``rebuffer`` cells.
     - ``make cell-classes`` (run record *Standard cells by class*), sign-off ``slack``
   * - W2
     - The SRAMs, clocked with the registers, need 0.34 to 0.41 ns of input hold at the fast corner. Hold repair
       put 1,373 delay cells on their inputs in 1.1.
     - medium
     - The SRAMs are clocked from a branch of their own at the end of the ``clk_core`` trunk, up to 0.36 ns ahead
       of the registers' mean arrival at the fast corner and 0.78 ns at the slow corner. ``release_1_2`` holds 482
       hold buffers in all, 170 of them on chains that end at SRAM inputs. The clock report now measures skew over
       the registers alone and holds the SRAM taps to a lead window of their own. This is a weakness of the check.
       With the SRAM clock pins counted, ``clk_core`` spreads 0.89 ns at the slow corner (1.24 to 2.12 ns) and
       0.45 ns at the fast corner (0.61 to 1.07 ns), against the 0.6 ns bound, and the lead is paid from the setup
       slack of the SRAM input paths.
     - ``make clock-report`` (SRAM lead at most 1.6 ns slow and 0.8 ns fast), sign-off ``slack`` and ``clocks``
   * - W3
     - The bench starts with ``rst_core_n`` already low. The simulator sees no falling edge of the core reset and
       applies the asynchronous resets only at clock edges, so registers behind a gate that was closed in reset
       were never cleared, and ``saf_limit`` read 0 in place of 4. A first fix put the reset into the gate
       enables, and the synchronizer check failed on all 49 such gates. A second fix opened the gates while the
       address table cleared (``table_clearing``, 256 cycles after the reset), so the registers behind them were
       clocked without a load after the release and had to keep their hold paths. Synthesis then gave 30,790
       cells.
     - medium
     - The 49 gates in front of registers with a reset open on ``core_in_reset``, the core reset synchronizer's
       output inverted, so the window ends with the reset and each gate closes from the first edge after the
       release. 985 more gated flops lost their hold paths (1,489 of the 2,234), and synthesis gives 28,644
       cells. A gate latch now samples a reset that asserts at any time. The synchronizer check passes such a
       latch only when every register behind the gate is cleared by the same reset, and its failing case
       (a gate that also clocks a register without a reset) must fail while its twin passes. ``make rtl-proof``
       makes two claims against 1.1: register by register on a held copy whose ``core_in_reset`` is tied to 0,
       and the design as it is from reset at the 125 outputs and the 2,820 macro pins. This is a weakness of the
       proof. The register-by-register claim is made on the held copy, not on the design, which differs from 1.1
       at 857 data pins while their clear is asserted. The claim on the design sees only its outputs and macro
       pins, and whether each gate's registers share its reset rests on the synchronizer check of the netlist.
     - ``registers`` run, ``make rtl-proof`` and ``make rtl-proof-fails``, ``make check-sync-stages`` and
       ``make check-sync-stages-fails`` (run record *Clock gating of release 1.2*), ``sync-stages`` and
       ``rtl-proof`` steps of the clean sign-off run
   * - W4
     - After the repair on the first whole global route, a second whole route overflowed by one track at gcells
       that a macro edge half covers.
     - medium
     - The repair runs once, on the first whole route. Its incremental update is checked against the tracks, and
       any overflow stops the stage. Metal2 keeps an adjustment of 0.20, since the strips beside the macro
       columns overflowed by one track at 0.25.
     - global route stage of ``release_1_2`` (no overflow), sign-off ``routing``
   * - W5
     - The project's goal of at most 37,500 placed standard cells without fill and spare cells was missed by the
       earlier 1.2 layout, which held 38,574 (41,715 in 1.1).
     - low
     - Met. The flow fixes of W1, W2 and the fanout trees gave 38,574, and three attempts on the flow came no
       nearer than 38,473 (synthesis buffers taken out, SRAM tie cells reaching 100 um, placement densities of
       0.60 to 0.70), within the run-to-run spread of about 300 cells. The cause that remained was the hold paths
       of W3. With the gates opened by the core reset and the SRAM tie cells reaching 100 um, ``release_1_2``
       holds 36,349 standard cells without spares, 12.9% below 1.1, and 368 spare cells in 23 groups.
     - ``make cell-classes`` (run record *Standard cells by class*), sign-off ``goals`` (36,717 placed cells
       with the spares, clean sign-off run)
   * - W6
     - The floorplan check and the scan shift check counted every flop outside the chains as unchained. The spare
       flops, which wait off the chains for a metal-only fix, were reported as unchained, and a spare flop
       stitched into a chain would have passed unnoticed.
     - low
     - Both checks leave the ``spare_*`` flops out of the unchained count and fail when a spare flop stands in a
       chain. The floorplan check was seen to fail on a copy of the placed DEF in which a chained flop was
       renamed as a spare. No such bad copy was run through the scan shift check.
     - floorplan check, ``make scan-shift-final`` (eight chains passed in the clean sign-off run)
   * - W7
     - ``make handoff`` on ``release_1_2`` left in the hand-off folder the abstract of the earlier 1.2 layout. The
       abstract is written by the slow model's session beside the model, under a rule without a recipe, so make
       kept its old time and did not run the antenna step again. 67 pins carry antenna figures of the earlier
       layout, although outline, pins and obstructions are the same.
     - medium
     - The abstract's rule now touches the abstract after the slow model, so its antenna step follows. ``make
       handoff`` then wrote the abstract of the final layout, equal to that of 1.1 but for its antenna lines. No
       check compares the abstract's antenna figures with the layout it is handed off with.
     - ``make handoff`` on ``release_1_2``

Review of release 1.3
---------------------

Release 1.3 is a new layout of the 1.2 design with the stale word fixed, the GDS filled and skew counted over every
clock sink. The findings below come from that work. Layout figures are those of ``release_1_3``, the final layout of
commit 540c323 (the same files as its trial 13, run record *Clock trees of release 1.3*), and sign-off figures those
of the whole sign-off run of that commit in a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Counted over every sink, the SRAM clock pins included, ``clk_core`` of 1.2 spreads 0.886 ns at the slow corner
       (SRAMs from 1.237 ns, registers to 2.124 ns), against the 0.6 ns bound (row W2).
     - high
     - The SRAM branch leads the registers' mean by about 0.31 ns at the slow corner, the registers that launch the
       SRAM inputs' worst hold paths are clocked late on split leaves, and the rest of the hold is repaired on the
       SRAM inputs: 447 hold cells on chains that end at SRAM inputs (170 in 1.2, 1,373 in 1.1). ``clk_core``
       spreads 0.491 ns at the slow corner and 0.234 ns at the fast corner over every sink. The clock report fails
       the 1.2 layout.
     - ``make clock-report``, ``make clock-report-fails``, sign-off ``clocks`` and ``slack``
   * - V2
     - In the shift mode ``clk_test`` spread 0.598 ns by sign-off's measure in 1.2. The builder's tree to the
       port-clock muxes was as slow as its farthest mux, and the flow only delayed legs that led.
     - medium
     - The legs are a chain of strong buffers, faster than any needs, and each gets delay at its mux until the
       centre of its sinks' arrivals meets that of ``clk_core``. Balanced by the mean, the receive tree of port 0,
       which spreads 0.25 ns, set the spread at 0.47 ns. Sign-off's ``clock_skew_ns`` is a goal of the release.
     - sign-off ``goals`` (``clock_skew_ns``), ``make clock-report`` (shift rows)
   * - V3
     - With the test inputs of the port-clock muxes off while the tree was built, the builder took each mux for a
       buffer of its port tree, moved the four muxes 350 to 700 um into the core and loaded the port clock pins
       with 37 to 56 fF (3.6 to 3.8 fF in 1.2). Sign-off passed it.
     - medium
     - The inputs stay on ``clk_core`` during the tree and are moved to the chain after it, and the builder's leg
       buffers are deleted. The muxes stand at their pins.
     - ``release_1_3`` DEF, timing views (pin loads), integration notes
   * - V4
     - The stale word: found by reasoning in 1.0 and open since. With synchronizer models that resolve a changing
       bit one edge late and reset trees of up to 8 ns, the 1.2 RTL sends a frame start from a word it has already
       sent, 83 times in 8 seeds of 1,000 core resets (first case: seed 1, port 0, 79,807.2 ns).
     - high
     - A core reset holds the transmit buffers' write pointer, which is cleared from the second ``clk_core`` edge
       after the release. The same test passes 8 of 8 seeds, and the locked testbench, coverage, mutants, the
       four-state check, stop-restart and the synchronizer check pass. The hold rested on two registers cleared by the
       same reset, ``core_down`` and ``write_live``, so a reset tree whose skew between them spans a ``clk_core`` edge
       left a window as wide as that skew. Fixed in 1.4 (row X2): the clear also waits for ``core_down`` through a
       synchronizer without reset, so the order is held by ``clk_core`` edges.
     - ``make stale-word``, ``make stale-word-1.2``; the skew in 1.4 by ``make stale-word-skew`` and
       ``make stale-word-skew-1.3`` (row X2)
   * - V5
     - The RTL proof against 1.2 at every output while ``rst_core_n`` stays high (claim b) got no answer, and is
       false without a bound on the clocks. The checker takes the clocks as unrelated. With ``tx_clk`` 24 or more
       times faster than ``clk_core``, the transmit domain leaves reset before the 1.3 pointer is cleared, and the
       simulator showed 1.3 sending stale frames where 1.2 stayed idle. At the chip's clocks (7.5 ns and 8.0 ns)
       that cannot happen.
     - medium
     - Proved with stated assumptions. Claim (a), every register outside the 27 changed ones and every output and
       macro pin, with the changed registers' outputs shared by both sides, is proved. Claim (b) ended open on the
       whole design (2,251 s), on a transmit slice of 217 flops (2,106 s) and on that slice rewritten onto one clock
       with a tick for each domain. It is proved on one transmit port with the reset controller, on one clock with
       ticks (630 s), from a reset in which both clocks tick, with at most two ``tx_clk`` rises in a ``clk_core``
       period. The step from one port to the whole design and the tick rewrite are our own and no tool checks
       them. The port claim tells a bad copy of the write level apart, and leaves a bad copy of ``write_live``
       open.
     - ``make rtl-proof-1.2``, ``make rtl-proof-1.2-fails`` (run record *RTL proof of release 1.3 against 1.2*)
   * - V6
     - The block had no metal or active fill. The density rules failed 13 rules on the 1.2 GDS.
     - medium
     - ``scripts/fill_gds.py`` fills ``swf_top`` on Activ, Metal1 to Metal5 and TopMetal1. Every density rule
       passes but TM2.c, the global minimum of TopMetal2, the chip's layer, which the block leaves empty. That rule
       stays pending with a reason of its own, and the fill script fails if the block holds any TopMetal2 shape.
     - sign-off ``drc`` and ``lvs``, the density rules in ``signoff/swf_1_3_density.toml`` (run record *Metal and
       active fill of the final GDS*)
   * - V7
     - The flow's worst setup slack at the slow corner read 0.26 to 0.39 ns above sign-off's, which times the slow
       corner on wires 12% above nominal. A trial layout missed setup at sign-off by 0.167 ns while the flow saw
       +0.101 ns.
     - medium
     - Setup is repaired with a margin of 0.3 ns at the clock tree and global route stages.
     - sign-off ``slack``
   * - V8
     - The repairs keep every buffer that they insert.
     - low
     - Two attempts took out what the stage that added them had put in and repaired again: every repair buffer at
       placement (3,068 out, 3,069 back), and the setup buffers of placement after the tree (982 out, 1,069 back and
       about 200 more fanout buffers). Neither saved a cell, since the fanout limit of 8 and the slews need them,
       and neither is in the flow. The trials are in the run record *Clock trees of release 1.3*.
     - ``make cell-classes``
   * - V9
     - The registers' power beyond the clock edge rose by 1.5 mW from 1.1 to 1.2.
     - low
     - Traced: 0.61 mW is the host receive buffer's 280 flops, whose D pins follow ``data_q`` since their hold path
       went, with the bench driving random data between beats; 0.83 mW is how the project's split weighs the flops'
       clock tables, with no change in the total; 0.08 mW the Q nets. A load condition on ``data_q`` would save
       about 0.8 mW for 35 muxes. It is not made, because it changes registers outside the transmit buffers and
       the release is 9.8 mW under its power goal.
     - run record *Register power beyond the clock edge, 1.1 against 1.2*
   * - V10
     - The scan shift check passed a netlist in which a spare flop took the place of a chained flop with the chain
       order unchanged (row W6), and no check compared the hand-off abstract's antenna figures with its layout
       (row W7).
     - medium
     - The scan shift check follows each spare flop's output through buffers and fails if it reaches a scan input,
       a lockup latch or ``scan_out``, and fails on both bad copies. ``make handoff`` recomputes the antenna
       figures from the final DEF and compares them pin by pin, and fails on the 1.1 abstract. This is a weakness:
       it compares gate and diffusion areas only, so it found 4 of the 56 pins where the 1.1 abstract differs.
     - ``make scan-shift-spare-fails``, ``make handoff-antenna-fails`` (run record *Two checks seen to fail on bad inputs*)
   * - V11
     - The record of worst paths stopped on the clean sign-off run of 1.3: the worst recovery at the slow corner
       (3.263 ns, from ``rst_core_n``) was in the endpoint list but not in the path report. Recovery from a reset
       input falls in the max delay group, whose five reported paths were all data paths with less slack.
     - low
     - Recovery and removal rows now come from the endpoint list, with an excerpt where the report holds that path.
       The script still fails where the report holds a worse path than the list, as it did on a copy of the run
       whose slow-corner endpoint list had lost its recovery entries under 4.6 ns, or where setup and hold disagree.
     - ``make worst-paths`` (record *Worst paths and port budgets*)
   * - V12
     - Under the release bars the pending TM2.c failed: the release run of 1.3 with the density rules ended in
       SIGNOFF FAIL on ``drc`` alone. The statement of work gives TopMetal2 to the chip's grid, and the kit's rule
       asks 25% of it over the block.
     - high
     - Decided: the block draws nothing on TopMetal2, and the release configuration of 1.3 holds what the block
       owns. ``signoff/swf_1_3.toml`` runs ``drc`` and ``lvs`` on the filled GDS, so the fill is checked for
       spacing and shorts, without the density rules. ``signoff/swf_1_3_density.toml`` runs every check again on
       the same final DEF and filled GDS with the density rules; TM2.c is its one pending row, keyed to that
       configuration alone, and every other density rule passes there. The fill script's own check (no TopMetal2
       shape in the block, the densities of every other layer) stands in for TM2.c at the block, and the
       integration notes give the chip TM2.c, TM2.d and the TopMetal2 filler rules.
     - ``make signoff`` (both verdicts), ``signoff run signoff/swf_1_3.toml --release`` (release history, section Release
       1.3)
   * - V13
     - Found by reading the RTL during the proof work, in every release: ``request_stages`` of a transmit port
       (two stages in 1.0 and 1.1, three since 1.2) and its output stage have no reset. This departs from the
       statement of work, which asks every domain to assert its reset asynchronously and a port whose clock stops
       to be reset without that clock: the transmit pins are undefined until four ``tx_clk`` edges, three to flush
       ``request_stages`` and one for the output stage to take its reset branch.
     - medium
     - Not fixed in 1.3, whose layout stays as it is. The plan, the interface note and the integration notes of
       1.3 asked for four ``tx_clk`` edges while ``rst_core_n`` is low, a work-around. Fixed in 1.4 (row X1): the
       pins are dropped without a ``tx_clk`` edge, and the request is withdrawn.
     - 1.4: ``make tx-drop`` and ``make tx-drop-1.3`` (row X1)

Review of release 1.4
---------------------

Release 1.4 fixes rows V13 and V4 of the review of 1.3 in the RTL, and is a new layout of the fixed RTL on the 1.3
outline, pins, pin shapes and pin order. The findings below come from that work. Layout and sign-off figures are
those of ``make signoff`` on a clean clone of e20ba33.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Row V13: with ``tx_clk`` stopped through a core reset, the transmit pins of 1.3 keep whatever they held, and a
       frame cut by a lost ``tx_clk`` is stomped only once the clock returns. On the 1.3 RTL the directed test and
       the four-state check fail, and the testbench's resets, errors and clock-stop runs fail on the first core
       reset or clock stop with a frame in flight.
     - high
     - ``rst_core_n`` and the registered lost decision (``tx_lost``) give ``tx_drop_n``, which gates the twelve
       transmit pins of each port and clears its ``request_stages`` and output stage through a reset synchronizer
       of its own. The pins are 0 within 4.0 ns with no ``tx_clk`` edge, and the frame in flight is dropped. A
       ``TX_RESET`` still stomps. The bound is timed in the functional mode: 1.423 ns of slack from ``rst_core_n``
       (sign-off) and 1.899 ns from ``tx_lost`` (``make reset-paths``) at the slow corner. The request for four ``tx_clk`` edges is withdrawn.
     - ``make tx-drop``, ``make tx-drop-1.3``, ``make xcheck``, the testbench (run record *Testbench for the
       transmit drop of release 1.4*), ``make reset-paths``, sign-off ``slack``
   * - X2
     - Row V4: a reset tree that reaches ``core_down`` before ``write_live`` lets a ``clk_core`` edge in between
       clear the held write pointer during the core reset. With the reset reaching the two registers up to one
       ``clk_core`` period apart, the stale-word test finds the window on the 1.3 RTL.
     - high
     - The clear also needs ``core_down`` through a synchronizer without reset (``u_down_sync``), so the order is
       held by ``clk_core`` edges while the reset reaches ``write_live`` within two periods of ``core_down`` and three
       of the pin. A first version with one flop (``down_clocked``) failed one seed of eight, with a model reset tree
       of 7.9 ns and 7.4 ns of skew, since the port request sets ``core_down`` at the first edge after the pin falls. In the layout the reset reaches
       ``write_live`` at most 0.511 ns after ``core_down`` at the slow corner (0.241 ns fast), with the 5% derates.
     - ``make stale-word-skew``, ``make stale-word-skew-1.3``, ``make stale-word``, ``make reset-paths``
   * - X3
     - The metal-only change that a release of 1.3 would prefer does not fit: each transmit port needs 12 pin gates
       at its output buffers, where the spare cells give 3, and spare cells taken at any distance miss the drop
       bound by up to 4.755 ns.
     - decision
     - 1.4 is a new layout of the fixed RTL, held by the frozen check to the 1.3 outline, ports, pins and pin order,
       with the clock, fill and spare-cell design of 1.3.
     - ``make eco-study`` (run record *ECO study of release 1.4 on the 1.3 layout*), sign-off ``frozen``
   * - X4
     - The drop bound cannot be written in the shift mode. There the specification gives every pin an output budget
       of 8.0 ns, over its longest bound of 7.5 ns, so no bound to the pins could be met. The first constraints of
       1.4 (5.0 ns, written as 8.2 ns in the functional mode and 13.0 ns in shift) failed sign-off's ``sdc`` check.
     - low
     - The bound is 4.0 ns, written as 7.2 ns with the pins' 3.2 ns output delay, in the functional mode. In the
       shift mode ``rst_core_n`` is blocked as every reset is, and the lost decision's path has the shift budget.
       ``rst_core_n`` takes its input delay at the clock edge, so that the bound counts from the pin.
     - sign-off ``sdc``, ``exceptions``, ``slack``
   * - X5
     - The first 1.4 layout failed sign-off's clock slew at the typical corner: a ``sg13g2_buf_2`` of the SRAM launch
       leaves drove six sinks spread over 497 um with 168 ps (limit 150 ps).
     - medium
     - A launch buffer whose loads spread over 150 um is a ``sg13g2_buf_8``.
     - sign-off ``clocks``
   * - X6
     - The drop is asynchronous to ``tx_clk``. At a ``tx_clk`` edge within the bound the MAC can sample any mix of
       the old values and 0, for example ``txN_start`` high with ``txN_valid`` already low.
     - low
     - The interface note says so, and that a frame whose ``txN_valid`` falls without ``txN_end`` must be
       discarded.
     - interface note, section Resets and lost clocks
   * - X7
     - For a port reset request, ``u_down_sync`` delays the clear of the held write pointer by two ``clk_core``
       edges against 1.3, and the RTL proof against 1.3 cuts the pointers, so it does not show that delay harmless.
     - low
     - The hold lasts at least three edges after the request, so the clear, at the third, still falls inside it,
       and the later zero can only reach the read side later. The testbench, stop-restart and the stale-word test pass.
     - the testbench, ``make stop-restart``, ``make stale-word``
   * - X8
     - If ``tx_clk`` returns just as the lost decision is registered, the pins can be dropped for about one core
       cycle after the clock has returned.
     - low
     - Allowed by the interface note, since the decision stands. The testbench accepts a drop up to four core
       cycles after the return. No run showed the case.
     - the testbench (``watch_lost_drop``)

Review of release 1.5
---------------------

Release 1.5 makes the function right at any core period from 6.667 to 7.5 ns, makes the changes that the ports and
registers will show at 150 MHz, and is a new layout on the 1.4 outline, pins, pin shapes and pin order. Rows Y1 to Y3
are the faults of 1.4 at 6.667 ns, the rest come from the work on 1.5. Testbench runs are those of the run record
*Testbench for the core period of release 1.5*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The gate check of 1.4 counts a byte as 16/15 core cycles with an allowance of 44 cycles. At 6.667 ns a byte
       takes 1.2 cycles, so a 1,522-byte frame is on the wire for 1,826 cycles where the check counts 1,640, and a
       frame granted at the end of a window overruns it. On the 1.4 RTL at 6.667 ns the window-edge sweep finds
       1,522-byte and 512-byte frames outside their windows.
     - high
     - ``BYTE_TIME`` (0x024, reset 273) gives a byte's time in 1/256 core cycle. The check is
       ``F(b + 42) + 11`` with ``F(n) = ceil(n * (BYTE_TIME + 1) / 256)``: 42 bytes of residue, gap, preamble and
       transmit stages, and the 11-cycle grant bound, which holds five cycles of headroom.
     - the testbench's window-edge sweep at 6.667, 7.0 and 7.5 ns, ``make -f tb/bench.mk bench-1.4-fails``
   * - Y2
     - The host port of 1.4 is paced in core cycles, two words in 17. At 6.667 ns that is 13% above the line, so a
       host frame of more than about 300 bytes cut through to a line port overfills the 8-word transmit buffer,
       whose bypass write does not look at the level, and leaves short with no stomp (1,378 to 1,386 of 1,522 bytes
       on the 1.4 RTL).
     - high
     - The parser and the host packer pace a byte at ``(BYTE_TIME - 1) / 256`` cycles, never slower than the line at
       ``tx_clk`` + 100 ppm and at most 0.56% faster at - 100 ppm. A first version held ``host_in_tready`` to a
       limit of 1.75 cycles, which lost part of a cycle at each transfer and paced below the line at most settings
       between 274 and 307; the testbench found it (a transfer every 5.0 cycles at 6.667 ns, a stomped frame), and
       the limit is two cycles.
     - the testbench's host frames of 1,522 and 2,048 bytes to each line port at 6.667, 7.0 and 7.5 ns
   * - Y3
     - ``host_out_tready`` steers about 40 output flops. Its input setup margin is 0.451 ns at 7.5 ns and -0.382 ns
       at 6.667 ns on the 1.4 layout.
     - medium
     - A two-entry output buffer whose outputs pass a 2:1 multiplexer. ``host_out_tready`` reaches the read pointer
       and three full flags. The handshake stays AXI4-Stream, and the outputs settle later in the cycle.
     - the testbench's host runs, sign-off ``slack``, the 150 MHz study's port budgets
   * - Y4
     - One serial multiplier per class buffer and class (eight) took synthesis from 28,730 to 30,077 cells, and the
       first layout to 38,147 placed cells, over the goal of 37,500.
     - medium
     - One multiplier serves every threshold in passes of 12 cycles (``swf_window_time``). A stored frame's check is
       ready 13 to 37 cycles after its last word, at most 157 when all six buffers wait, and a write to
       ``MAX_FRAME`` or ``BYTE_TIME`` applies to cut-through checks 64 cycles later.
     - the testbench's gates and contention runs, sign-off goal ``placed_cells``
   * - Y5
     - The spread of ``clk_core`` over every sink rose from 0.491 to 0.571 ns at the slow corner in 1.4. The cause is
       not the ``sg13g2_buf_8`` launch buffers of row X5, of which the release layout has none (its 42 are
       ``sg13g2_buf_2``): the tree script added 0.13 ns stages to each SRAM column until its lead was under 0.45 ns,
       and the west column stopped at 0.437 ns, one stage short of the east one.
     - medium
     - Each column is aimed at a lead of 0.30 ns, with the stage at its feed sized to land nearest it.
     - ``make clock-report`` (run record *Spread of clk_core over every sink*)
   * - Y6
     - The input margin of ``host_out_tready`` fell from 1.263 ns in 1.3 to 0.451 ns in 1.4 with the same RTL. In 1.4
       the output stage was split around an east SRAM, and a 1x multiplexer drove a net of about 700 um round the
       macro's end.
     - low
     - Y3 removes the path. The cause is in the run record *Spread of clk_core over every sink*.
     - sign-off ``slack``
   * - Y7
     - The four-state check of the placed and final netlists of 1.4 leaves two scan outputs unknown after reset. On
       the 1.4 files they are ``scan_out[4]`` and ``scan_out[5]``, whose chains end on SRAM read-data registers that
       load the macros' unknown outputs at every edge.
     - low
     - No chain ends on a flop whose data comes from a macro output through logic.
     - ``make xcheck-final`` (in ``make signoff``), ``make scan-shift`` (run record *Unknown scan outputs after reset*)
   * - Y8
     - The 4.0 ns transmit drop of 1.4 does not fit one 6.667 ns core period with the pins' 3.2 ns output delay.
     - medium
     - The drop is 3.4 ns at both grades, bounded as 6.6 ns in the functional constraints.
     - ``make tx-drop``, the testbench, sign-off ``slack``

Release 1.6 is the 150 MHz grade: one layout built and closed at 6.667 ns and signed off at both grades. The review
of its plan found rows H1 to H5. Test runs are those of the run record *Testbench for release 1.6*, and the layout
runs those of the run record *Layout of release 1.6*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - After any release of ``rst_core_n`` at 150 MHz, ``BYTE_TIME`` is 273 again. A host frame that cuts through
       to a line port before the host writes 307 is paced at 7.08 ns a byte against the line's 8 ns. The 8-word
       transmit buffer fills, its full flag unused, and its buffer drops the write, so the frame leaves short
       with no ``txN_error`` (1.5 at 6.667 ns: 1,848 of 2,048 and 1,386 of 1,522 bytes). A write of ``BYTE_TIME``
       followed by ``GATE_CONTROL.ENABLE`` also lets the checks of up to 64 core cycles use the old value.
     - high
     - While a host frame cuts through to a line port whose transmit buffer holds four words or more, the host
       parser holds its next word, so ``host_in_tready`` falls and the frame leaves whole at line rate at any
       setting. The flag is registered at the buffer and again in the parser, so no path crosses the core in one
       cycle. A write of ``MAX_FRAME`` or ``BYTE_TIME`` clears the window flags and every threshold's valid flag,
       and no check passes until each threshold is worked out again (64 core cycles for cut-through, 157 for a
       stored frame). The interface note gives the host's sequence after a core reset. A first version cleared
       only the valid flags, and the landing test found one check made with the old threshold in the cycle after
       the write landed.
     - ``make host-overrun``, ``host-overrun-smallest``, ``gate-rewrite``, ``gate-rewrite-landing``, each with its
       ``-fails`` case on 1.5, in CI
   * - H2
     - Moving the arbiter's store bookkeeping a cycle later without registering the grant lets a second store into
       a one-frame class buffer one cycle later, or a cut-through ahead of a stored frame of its class.
     - high
     - Change 6 of the release plan was not made. Setup at 6.667 ns was met by 0.5 ns without it, so the arbiter
       keeps the 1.5 bookkeeping, which the testbench's contention and gates runs cover.
     - not applicable: no change to the arbiter (``git diff d4388d8 -- rtl/swf_arbiter.sv`` is empty)
   * - H3
     - A registered hit per lookup way adds a core cycle to the decision and to cut-through, 176.0 ns by the latency
       table at 7.5 ns.
     - medium
     - Change 7 was not made, so no cycle is added at any port and the latency tables of 1.5 stand. The bench reads
       139 ns of cut-through latency at 7.5 ns and 125 ns at 6.667 ns.
     - the testbench's latency run at both periods, sign-off ``bench`` with both grades' configurations
   * - H4
     - A row of the locked testbench in ``tb/pending`` leaves both release runs open until a corrected bench is
       locked.
     - medium
     - The locked bench passes at both periods on the 1.6 RTL, so ``tb/pending`` holds no row. Tests the bench lacks
       stand beside it in ``tests/``.
     - ``signoff lock``, the release runs' ``lock`` and ``bench`` items
   * - H5
     - ``INTERVAL`` (20 bits) and ``AGE_PERIOD`` (16 bits) give shorter times at 150 MHz: 6.99 ms for the longest
       gate entry against 7.86 ms.
     - low
     - The integration notes give the longest entry and aging step at each grade, and the cycles that the host
       writes for the same time.
     - integration notes, section The 150 MHz grade

Release 1.7 gives ``ID[7:0]`` the design's revision as a metal-only ECO on the 1.6 layout. The review of its plan
found rows K1 to K4. The runs are those of the run record *Release 1.7 ECO*, and the targets named below run at the
1.7 release commit, d981cfc, which ``make release RELEASE=1.7`` builds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The fill exists only in the GDS, and the fill script would fill a merged 1.7 GDS again on every layer, Activ
       and TopMetal1 included, while sign-off's frozen check compares DEFs and passes whatever the GDS carries. The
       rebuilt 1.6 start was not compared with the released files.
     - high
     - The ECO starts only when the rebuilt 1.6 final DEF and filled GDS have the released md5 sums
       (``797110e28ab56fda56167249345001bc``, ``a6579e20d6d79bb4fafc6aebdff5fb25``). The 1.7 fill copies every fill
       shape of 1.6 on the layers that stay and fills Metal1 to Metal5 anew.
     - ``make eco-base``; ``make gds-xor`` (a layer-by-layer XOR of both filled GDS files, empty outside Metal1 to
       Metal5 and Via1 to Via4) as a step of ``make signoff``; ``gds-xor-fails`` (one Activ fill shape moved) and
       ``gds-xor-fails-small`` in CI
   * - K2
     - ``ID[7:1]`` and ``PORT_STATUS[7:1]`` are one constant folded into the read data logic, so a movable revision
       of eight bits needs about eleven cells, more than one spare group holds, and far groups would drive long
       wires with drive-1 cells.
     - medium
     - Only bits 0 and 1, whose values change, get logic: an AND with the complement of the ID read select for bit
       0, an OR with the select for bit 1, and a spare inverter for the select, all from the nearest group
       (``spare_09``, about 300 um from the registers). A revision field in tie cells is left to the next new base
       layers.
     - the ECO's dry run at 13.334 and 15 ns; sign-off ``slack`` at both grades; the slack from ``cfg_araddr`` to
       ``cfg_rdata[1:0]`` in the run record
   * - K3
     - ``clock_skew_ns`` had 2 ps in hand, and an incremental route can move a clock wire or run beside a
       ``clk_cfg`` leaf, with no cell left to repair it.
     - medium
     - Every clock net's wires are fixed for the route. A new wire on a track next to a clock wire is blocked there
       and its net routed again. ``[frozen]`` keeps ``clock_tree``.
     - ``make eco-nets`` and ``eco-nets-fails``; ``make clock-report`` on the ECO's database before sign-off; sign-off
       ``frozen`` and ``clocks``
   * - K4
     - With the 1.7 RTL in ``rtl/``, ``make`` would lay out a new design, the project's steps would check a layout
       that does not ship, and the proof against 1.5 would fail on ``cfg_rdata``.
     - medium
     - ``rtl/``, ``tb/``, the constraints and the flow stay at 1.6. The changes are patches in ``eco/``, the ECO
       writes ``build/eco``, and every project step and both configurations read it. The proof against 1.6
       (``make eco-proof``) replaces the proof against 1.5.
     - ``make signoff`` logs the md5 sum of every layout file that each step's commands name and fails a step that
       reads the 1.6 layout where it should read the ECO's

Faults of release 1.7
---------------------

Six faults were found in the 1.7 RTL after its release. Release 1.8 mends each in the RTL and lays the block out
anew. Each row names the test that fails on the 1.7 RTL and passes on 1.8; the two reset crossings, which a
zero-delay simulation cannot show, are found in the 1.7 netlist by a structural check. Rows S5 and R8 above are
corrected to match.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A host broadcast granted while one line port still sends the previous frame's tail or its gap: that port
       fills to four words first and holds the frame for all, and the ports that started first run dry and stomp
       it after 57 bytes.
     - high
     - The host parser holds the next word only while a transmit buffer that it feeds would not take it, from the
       buffer's level and the words on their way.
     - ``make host-broadcast`` (``-fails`` on 1.7)
   * - F2
     - ``rst_cfg_n`` asserts before the ``clk_cfg`` edge that ends the slave's accept cycle: the request lines load
       from a decision that the reset changes at once, so the core can perform a mixed request.
     - high
     - The slave is cleared synchronously at the third ``clk_cfg`` edge (row S5).
     - rule A of ``make check-reset-crossings`` (``-fails`` on the 1.7 netlist)
   * - F3
     - ``rst_core_n`` asserts as the slave samples the core's answer: the slave's state can land in any mix of its
       two next values, leaving an access unanswered or answering one that was never made.
     - high
     - The answer enters through a synchronizer and counts only if the core is still up two edges after its
       capture (row R8).
     - rule B of ``make check-reset-crossings`` (``-fails`` on the 1.7 netlist)
   * - F4
     - ``rst_core_n`` falls just before an access behind the core is taken: the handshake completes up to three
       ``clk_cfg`` edges later, in the reset.
     - medium
     - The core reset clears the ready register for addresses behind the core at once (row R8).
     - ``make core-reset-access`` (``-fails`` on 1.7)
   * - F5
     - A cut-through frame runs dry before its error word arrives: the transmit port counts the underrun and the
       egress the error word, so ``STOMPS`` rises by 2.
     - medium
     - The transmit port counts each frame that it ends with ``txN_error``, once.
     - ``make stomp-count`` (``-fails`` on 1.7)
   * - F6
     - A write of 1 to 3 to ``BYTE_TIME`` while a host frame cuts through at 307: the old balance holds the next
       word for about 29 cycles and the line runs dry.
     - medium
     - The pace balance is kept within the new limit plus one step.
     - ``make host-pace-write`` (``-fails`` on 1.7)

Faults of release 1.8
---------------------

One fault was found in the 1.8 RTL after its release, brought in by the mend of row F2. Release 1.9 mends it in the
RTL and lays the block out anew.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - ``rst_cfg_n`` falls while an access is outstanding or its response is up: ``cfg_rvalid`` or ``cfg_bvalid``
       rises or stays high until the third ``clk_cfg`` edge after the fall, in the reset, against the AXI
       protocol's reset rule.
     - low
     - ``cfg_bvalid`` and ``cfg_rvalid`` are registers of their own that the control port's reset synchronizer
       clears at once. Internal copies, cleared at the third edge with the rest of the slave, decide the handshake.
     - ``make control-reset`` (``-fails`` on 1.8)

Faults of release 1.9
---------------------

One fault was found in the 1.9 RTL after its release. It is in 1.8 too, where row F2's mend left the slave's clear at
the third ``clk_cfg`` edge as the only thing that kept such a request from the core. Release 1.10 mends it in the
RTL and lays the block out anew.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F8
     - A master in reset drops ``cfg_awvalid`` and ``cfg_wvalid`` just before the edge at which the slave's ready
       for an access behind the core is high, and ``rst_cfg_n`` reaches the slave's first reset flop one edge
       later. The slave takes the edge as a handshake, loads the lines from the pins and sends the core a write
       that the master never made (``PORT_CONFIG`` of port 2 reads 0). A read started the same way is carried out
       too.
     - high
     - An access is taken only if the valid signals are high at the ready edge: ``handshake_made`` holds that
       for an access behind the core, and a local access raises its answer only then. The request lines load at
       the edge before, where the valid signals were first seen.
     - the testbench's ``cfg_handshake`` trials, run alone and at the end of ``resets`` (``make bench-1.9-fails``
       on 1.9)
