RTL proof of release 1.6 against 1.5
====================================

Release 1.6 changes the RTL in two commits. The fix in 74caf91 changes function in two places.

- Transmit room. ``swf_top`` registers ``tx_crowded[n]``, set while transmit buffer ``n`` holds four words or
  more. The host parser (``g_parser[3].u_parser``) registers ``room_hold`` from it and holds its next stream word
  (``pace_hold``) while a line port that its frame cuts through to is crowded.
- Gate check writes. ``swf_regs`` gives a pulse, ``check_write``, in the cycle of a write to ``MAX_FRAME`` or
  ``BYTE_TIME``. On it ``u_window_time`` sets every stored client waiting, clears ``stored_valid`` and clears the
  new ``cut_valid[1:0]``, which turns valid again only after a cut-through pass that started after the write
  (``cut_waiting[1:0]``). A cut-through fit flag in ``swf_gate_sched`` now also needs ``cut_valid``.

The timing change in cce2c96 is meant to change no function. The crossbar's word select is split into four
slices of the output word, each with its own copy of the round-robin grant (``swf_crossbar_slice``), and the
registers are those of before. b1e7d64, between the two, moves registers in the layout only, so the RTL of 1.6 is
that of cce2c96.

We make two proofs with the equivalence checker, by the method of the record *RTL proof of release 1.5 against
1.4*. The base RTL is exported by git from its commit. Both sides are written as a reference and as gates before
any optimization, with registers kept apart so that they pair by name, and each set of gates is first proved
against its own text. The claims are register by register (mode ``strict``), with ``scan_en`` held low and every
clock gate read as the enable of its flops. Every job runs on 4 threads with a wall budget of 300 s. Only exit 0
passes, and an open answer (exit 2) fails like a difference.

Claims
------

===========================  =============  =========  =========  ==================================================
Target                       Base           Claim      Cut        Held
===========================  =============  =========  =========  ==================================================
``make rtl-proof-1.5``       d4388d8 (1.5)  ``claim``  12 and 20  ``scan_en`` low, ``room_hold`` 0, both
                                                                  ``cut_valid`` 1
``make rtl-proof-1.5``       d4388d8 (1.5)  ``held``   0 and 8    as above, and ``check_write`` tied low in the copy
                                                                  of 1.6
``make rtl-proof-crossbar``  74caf91        ``claim``  none       ``scan_en`` low
===========================  =============  =========  =========  ==================================================

A claim says that, for equal values of every paired register and of the cut registers, the next state of every
paired register and the value of every output and macro pin are the same on both sides. No output is left out.
``rtl-proof-1.5`` passes only if both of its claims pass.

Changed registers
-----------------

A cut register is removed from the gates of both sides and its output is driven by an input of the same name on
both. A register of 1.6 alone becomes an input that 1.5 leaves unread.

====================================  ===  ===  =========  =========  =========================================
Register                              1.5  1.6  claim      held       Change
====================================  ===  ===  =========  =========  =========================================
``tx_crowded[2:0]``                   0    3    cut        cut        new transmit room flags
``g_parser[3].u_parser.room_hold``    0    1    cut, 0     cut, 0     new room hold of the host parser
``u_window_time.cut_waiting[1:0]``    0    2    cut        cut        new, a write waits for the next pass
``u_window_time.cut_valid[1:0]``      0    2    cut, 1     cut, 1     new, cut-through thresholds valid
``u_window_time.waiting[5:0]``        6    6    cut        paired     also set by ``check_write``
``u_window_time.stored_valid`` (6)    6    6    cut        paired     also cleared by ``check_write``
cut in ``claim``                      12   20
cut in ``held``                       0    8
====================================  ===  ===  =========  =========  =========================================

The gates of 1.5 hold 9,449 flops and those of 1.6 hold 9,457. ``claim`` pairs 9,437 flops, ``held`` pairs every
flop of 1.5 (9,449) and the crossbar claim every flop on both sides (9,457). No flop changed its kind of clear, so
none takes its namesake's name.

Held inputs
-----------

================================  =====  ===================================================================
Input                             Value  Reason
================================  =====  ===================================================================
``scan_en``                       0      shift is not compared, as in every earlier RTL proof
``room_hold`` (its cut input)     0      1.5 has no room hold, so ``pace_hold`` is ``paced && pace_over`` as
                                         in 1.5
``cut_valid[0]``, ``[1]``         1, 1   1.5's cut-through fit flag reads only the gate and the threshold,
                                         from reset on
``check_write`` (``held`` only)   0      the stored clients' flags then behave as in 1.5
================================  =====  ===================================================================

``check_write`` is a net, not a register, and the checker holds only inputs. The ``held`` claim therefore runs on
a copy of the 1.6 RTL whose ``swf_regs.sv`` has ``assign check_write = 1'b0;``, an edit that the script requires to
change exactly one line and that the checker does not see. The pulse reaches only the four flag groups of
``u_window_time``, so the tie removes the pulse's effect and nothing else. Writes to ``MAX_FRAME`` and
``BYTE_TIME`` themselves are still made and compared, since those registers are paired.

``BYTE_TIME`` is paired and free in both claims, so they hold at every value, the reset value 273 and 307 (the
150 MHz grade, interface note section *Core clock period*) included. We also ran the target with the register cut
and held at each of these values (below).

Results
-------

The runs took the RTL of cce2c96. Two targets ran side by side, each on 4 threads. Work folders are under
``build/rtl-proof-1.5`` and ``build/rtl-proof-crossbar``. The verdict lines are kept with the tool files, as the
page *Tools* lists them under *Files*.

===========================  =========  =======================  ====  =========  ============
Target                       Claim      Gates against text       Exit  Claim (s)  Compared
===========================  =========  =======================  ====  =========  ============
``make rtl-proof-1.5``       ``claim``  exit 0 and 0, 4 and 5 s  0     2          9,437 flops
``make rtl-proof-1.5``       ``held``   exit 0 and 0, 5 and 3 s  0     2          9,449 flops
``make rtl-proof-crossbar``  ``claim``  exit 0 and 0, 4 and 5 s  0     2          9,457 flops
===========================  =========  =======================  ====  =========  ============

Every claim compared 125 outputs and 2,820 macro pins, and read the 141 clock gates of each side as enables.
``make rtl-proof-1.5`` took 34 s, ``make rtl-proof-1.5-fails`` 88 s, ``make rtl-proof-crossbar`` 18 s and ``make
rtl-proof-crossbar-fails`` 49 s.

From the output of ``make rtl-proof-1.5`` (the last line is one line there)::

    build/rtl-proof-1.5/claim/text/base.gates.v: 12 registers cut
    build/rtl-proof-1.5/claim/text/design.paired.v: 20 registers cut
    claim: exit 0 after 2 s
    swf_regs.sv held: assign check_write = 1'b0;
    build/rtl-proof-1.5/held/text/base.gates.v: 0 registers cut
    build/rtl-proof-1.5/held/text/design.paired.v: 8 registers cut
    held: exit 0 after 2 s
    the RTL is proved equal to d4388d8 register by register outside the transmit room and gate check write
      registers, with the room hold off and the cut-through thresholds valid, and with check_write low in the
      held copy

The crossbar claim pairs every register by name with the same next state and every output with the same value,
so the sliced select adds no cycle and changes no register or port. Both sides hold the same 9,457 flops.

Bad copies
~~~~~~~~~~

Each copy changes one line of unchanged logic beside the changes and must exit 1 from the claim named with it,
where crossbar stands for the claim of ``make rtl-proof-crossbar``. The copies against 1.5 edit the 1.6 RTL, and
``held`` then applies its own edit on top.

==========  ======================  =========  ========================================  ====  ======================
Copy        File                    Claim      Edit                                      Exit  Differs at
==========  ======================  =========  ========================================  ====  ======================
``pace``    ``swf_parser.sv``       ``claim``  ``pace_drained`` takes 31 off the         1     ``pace_balance``,
                                               balance in place of 32, three lines             ``pace_over``
                                               below the room hold
``stored``  ``swf_gate_sched.sv``   ``claim``  the stored fit flag without               1     ``stored_fits`` of the
                                               ``!stored_new[c]``, on the line under           three ports
                                               the new ``cut_valid`` term
``write``   ``swf_regs.sv``         ``claim``  ``byte_time[8]`` written under strobe 0,  1     ``byte_time[8]``
                                               above the new pulse
``egress``  ``swf_top.sv``          ``claim``  the line egresses' down flag from port    1     the egress SRAMs' read
                                               0's reset, above the new room flags             enables,
                                                                                               ``read_index``
``pass``    ``swf_window_time.sv``  ``held``   a waiting flag cleared whenever the       1     ``waiting[3:0]``
                                               round robin points at it, without
                                               ``start``
``target``  ``swf_crossbar.sv``     crossbar   the two buffer classes swapped in         1     ``out_target``
                                               ``selected_target``
``taken``   ``swf_crossbar.sv``     crossbar   ``xbar_taken`` from the requests in       1     ``state`` and ``head``
                                               place of the grant                              of the parsers
``last``    ``swf_crossbar.sv``     crossbar   the last winner encoded from the          1     ``last`` of every
                                               requests                                        output
==========  ======================  =========  ========================================  ====  ======================

Every copy exits 1 in 1 or 2 s. Three first edits were replaced. Two changed which registers synthesis drops as
constant or unread, in spite of the kept registers, and the claim ended open. The third edited a register that
neither side's gates hold.

==============================================================  ====  ========  ===================================
First edit                                                      Exit  Time (s)  Why
==============================================================  ====  ========  ===================================
``pass``, ``!waiting[k]`` dropped from the valid update         2     43        ``waiting[4]`` and ``[5]`` gone from
                                                                                the copy's gates
crossbar, ``out_ingress`` encoded from the requests             0     1         ``out_ingress`` has no reader, and
                                                                                neither side's gates hold it
crossbar, ``(i != d)`` dropped from ``request``                 2     157       the copy keeps four ``bypass`` flops
                                                                                of the parsers that the base drops
==============================================================  ====  ========  ===================================

Runs by hand
~~~~~~~~~~~~

We took back one hold or cut at a time, held ``BYTE_TIME``, and gave the script wrong settings (variables set on
the command line, folders under ``build/rtl-proof-1.5/trials``). The time is that of the claim, of the whole
target for the two ``BYTE_TIME`` runs, which ran side by side, and of the script where it stopped early.

==============================================  ====  ========  =================================================
Run                                             Exit  Time (s)  Result
==============================================  ====  ========  =================================================
``BYTE_TIME`` cut and held at 273               0     35        both claims pass (21 and 29, 9 and 17 cut)
``BYTE_TIME`` cut and held at 307               0     33        both claims pass
``room_hold`` free, ``claim``                   1     3         differs at ``u_crossbar.out_word[141]`` and the
                                                                head words of ``g_parser[1]``
``cut_valid`` free, ``claim``                   1     2         differs at ``cut_fits`` of the three ports
stored flags paired without the tie             1     2         differs at ``waiting[5:0]`` and
                                                                ``stored_valid`` (6), no others
``pass`` copy under ``claim``                   0     1         passes, since ``claim`` cuts ``waiting``
``CUT_BASE=1`` for the 8 registers of ``held``  5     5         "0 registers cut, not 1"
a tie that matches no line                      5     0         "the edit changes 0 lines of swf_regs.sv, not
                                                                one"
crossbar, first-found test dropped in a slice   1     1         differs at ``out_word[210]`` and further bits
==============================================  ====  ========  =================================================

Each hold is therefore needed, and the stored flags differ only where the write pulse reaches them. The last run
edits the new ``swf_crossbar_slice.sv`` and shows that the crossbar claim sees into the slices.

After the landing fix
---------------------

Commit 312feb3 makes the write pulse also clear ``cut_fits`` and ``stored_fits`` of every gate scheduler at the edge
where the new value lands (run record *Testbench for release 1.6*, section Fault found). The claims above then
failed, as they must, on those 12 flops of the line egresses (synthesis leaves the host egress's four out on both
sides). Both proofs now cut them on both sides:

- ``claim`` of ``make rtl-proof-1.5`` cuts 24 registers of 1.5 and 32 of 1.6, and ``held`` is unchanged, since
  with ``check_write`` tied low the fix does nothing. Both pass (34 s with the checks of the gates).
- ``make rtl-proof-crossbar`` cuts the 12 window flags on both sides and pairs every other register of the 9,457.
  It passes, so the sliced select is still proved to add no cycle and to change nothing else.

The window flags under ``claim`` are free inputs, so the arbiter's use of them is compared and their own next state
is not. In ``held`` they are paired and compared, with the pulse tied low.

Open items
----------

- The room hold is not compared. ``room_hold`` is held at 0 in every cycle, so nothing is claimed while a crowded
  line buffer holds a host frame, and ``tx_crowded``'s own next state (a level of four words or more) is not
  compared. Both are left to the testbench.
- ``cut_valid`` and ``cut_waiting`` are cut, so 1.6's refusal of cut-through checks from reset, and after a write
  until the next pass, is not compared. ``cut_valid`` is held at 1.
- The decode of ``check_write`` (``write_start``, the two selects and the strobes) reaches only cut registers in
  ``claim`` and is tied off in ``held``, so it is not compared. Its effect on the stored clients' flags is compared
  only in ``held``, on an edited copy that the checker does not check.
- Logic that reaches only cut registers is not compared, as the ``pass`` copy under ``claim`` shows.
- Shift is not compared, since ``scan_en`` is held low. No claim from reset was made.
- The testbench was not run for this record, nor were the earlier RTL proofs. The layout's register moves
  (b1e7d64) are outside the RTL and are left to the netlist equivalence check of the layout.
