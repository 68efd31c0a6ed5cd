RTL proof of release 1.5 against 1.4
====================================

Release 1.5 (18e699b) changes the RTL in four places. A new register, ``BYTE_TIME`` (``u_regs.byte_time``, 9
bits, reset 273, address 0x024), tells the block the core period. The gate check's thresholds, which 1.4 held per
port in ``g_gate[p].u_gate_sched`` (``cut_threshold``, ``stored_threshold``), come from one serial multiplier,
``u_window_time`` with ``u_wire_time``, and the allowance and rounding of the check changed. The host pace in the
host parser (``g_parser[3].u_parser``) and in ``u_host_rx`` counts in fractions of a cycle set by ``BYTE_TIME``. The
host output register and skid of ``u_host_tx`` became a two-entry buffer. The interface note describes each change
(sections *Gate schedule*, *Core clock period*, *Registers*, and *Frames* for Host out).

We prove the 1.5 RTL equal to the 1.4 RTL (9e2e17b) with the equivalence checker, register by register, outside
the changed registers and with the new settings at their reset values. The method is that of the proof of 1.4
against 1.3. The base is exported by git from 9e2e17b, both sides are written as a reference and as gates before
any optimization, with registers kept apart so that they pair by name, and each set of gates is first proved against
its own text. ``scan_en`` is held low and every clock gate is read as the enable of its flops. Only exit 0 passes,
and an open answer (exit 2) fails.

Claim
-----

=========  ============================================================  ==========================================
Claim      What is compared                                              Held
=========  ============================================================  ==========================================
``claim``  every register outside the changed ones, paired by name, all  ``scan_en`` low, ``BYTE_TIME`` at 273, the
           pins (data, clock, clear); every output but ``host_out_t*``   host pace open, the host output buffer and
           and every macro pin                                           1.4's skid empty; 276 registers of 1.4 and
                                                                         288 of 1.5 cut
=========  ============================================================  ==========================================

The claim says that, for equal values of every paired register and of the cut registers, the next state of every
paired register and the value of every compared output and macro pin are the same in both releases. All other
inputs are free, ``rst_core_n``, ``rst_cfg_n``, ``scan_mode`` and ``host_out_tready`` among them, and so are the
cut registers that no hold names (the fit flags, the thresholds, the multiplier and the read answer bits below).

Changed registers
-----------------

A cut register is removed from the gates of both designs, and its output is driven by an input of the same name on
both sides. A register on one side alone becomes an input that the other side leaves unread.

======================================================  ====  ====  ==============================================
Register                                                1.4   1.5   Change
======================================================  ====  ====  ==============================================
``cut_fits[1:0]``, ``stored_fits[1:0]`` (3 ports)       12    12    new allowance and rounding, by design
``cut_threshold``, ``stored_threshold`` (3 ports)       168   0     2 x 14 bits each, moved to ``u_window_time``
``u_window_time``, ``u_wire_time``                      0     158   new serial multiplier (thresholds 28 + 84,
                                                                    ``stored_valid``, ``waiting``, pass state,
                                                                    ``step_left``, ``sum``)
``u_regs.byte_time[8:0]``                               0     9     new register
``u_regs.response_code[1:0]``                           2     2     read answer at 0x024
``u_regs.response_rdata`` bits 0, 4, 8                  3     3     read answer at 0x024
``u_parser.pace_phase[4:0]``, ``pace_credit[1:0]``      7     0     host pace of 1.4 (``g_parser[3]``)
``u_parser.pace_balance[10:0]``, ``pace_over``          0     12    host pace of 1.5 (``g_parser[3]``)
``u_host_rx.pace_balance``                              6     11    6 bits in 1.4, 11 in 1.5
``u_host_tx.out_transfer``, ``skid_transfer``           76    0     output register and skid of 1.4, 38 bits each
``u_host_tx.skid_valid``, ``host_out_tvalid``           2     0     output register and skid of 1.4
``u_host_tx.entry``                                     0     76    two-entry buffer of 1.5, 38 bits an entry
``u_host_tx.full[1:0]``, ``write_blocked``, pointers    0     5     full flags and pointers of 1.5
**total**                                               276   288
======================================================  ====  ====  ==============================================

The fit flags and thresholds are those of the line ports' gate schedulers, ``g_gate[0..2].u_gate_sched``. The host's
scheduler (``g_gate[3]``) has none in either release, and the line ports' parsers never run their pace registers,
so the gates hold none of those. The gates of 1.4 hold 9,437 flops and those of 1.5 hold 9,449, so 9,161 flops are
paired on each side. No flop changed its kind of clear, so none takes its namesake's name (the target needs 0
renamed and 0 aligned).

``BYTE_TIME`` changes the read answer. 1.4 answers a read of 0x024 with DECERR and data 0, and 1.5 with OKAY and
the register's value. With ``BYTE_TIME`` at 273 (0x111) the answers differ only in ``response_code`` and in
``response_rdata`` bits 0, 4 and 8, so only these five flops are cut. Every other bit of the read answer is
compared at every address, 0x024 included. A run with the five flops paired differs at exactly them (below).

Held inputs
-----------

==================================================  =====  ===========================================================
Input                                               Value  Reason
==================================================  =====  ===========================================================
``scan_en``                                         0      shift is not compared, as in every earlier RTL proof
``cut_u_regs_byte_time_N`` (N = 0 to 8)             273    the reset value, bits 0, 4 and 8 set
``cut_g_parser_3_u_parser_pace_credit_0``, ``_1``   1, 1   1.4's credit at 3, so the pace never holds a word
``cut_g_parser_3_u_parser_pace_over``               0      1.5's flag low, so the pace never holds a word
``cut_u_host_rx_pace_balance_N`` (N = 0 to 10)      0      both balances empty, where both releases give one ready
``cut_u_host_tx_skid_valid``                        0      1.4's skid empty, so a word offered is taken
``cut_u_host_tx_full_0``, ``_1``                    0, 0   1.5's buffer empty, so a word offered is taken
``cut_u_host_tx_write_pointer``                     0      1.5's write pointer at the empty entry 0
``cut_u_host_tx_write_blocked``                     0      1.5's flag of the next entry, empty with the buffer
==================================================  =====  ===========================================================

With both host receive balances at 0, 1.4 charges 17 and returns 4 (next balance 13 after a transfer, 0 without),
and 1.5 charges ``BYTE_TIME - 1`` = 272 and returns 64 (208 or 0). Against limits of 7 and 128 both then let the pace
raise ``host_in_tready`` only in a cycle with no transfer in flight. 1.5's balance is 16 times 1.4's at the reset
value, but the two encodings differ, so the balances are cut rather than paired.

The host output buffer's holds make the transfer taken from the egress agree, so ``host_ready`` and
``u_host_tx.high_half``, which both releases hold, are compared. The read pointer and 1.4's ``host_out_tvalid`` flop
stay free.

Host output pins
----------------

``host_out_tdata``, ``host_out_tkeep``, ``host_out_tlast``, ``host_out_tuser`` and ``host_out_tvalid`` (39 bits) come
from cut registers on both sides: 1.4's output register and 1.5's two entries through the read pointer's
multiplexer. The script turns these five outputs into wires in both sets of gates before the claim, so that they are
not compared. ``host_out_tready`` reaches only cut registers in both releases. With the pins kept, the claim differs
at ``host_out_tdata[0]`` and further pins.

Results
-------

The runs took the RTL of 18e699b on 4 threads while other jobs shared the machine. Work folders are under
``build/rtl-proof-1.4``. The verdict lines are kept with the tool files (``tools/logs/rtl_proof_1_4.txt``).

==============================  ===================================  ====  ========  ================================
Target                          Step                                 Exit  Time (s)  Result
==============================  ===================================  ====  ========  ================================
``make rtl-proof-1.4``          1.4 gates against their text         0     5         equal
``make rtl-proof-1.4``          1.5 gates against their text         0     3         equal
``make rtl-proof-1.4``          ``claim``                            0     2         equal
``make rtl-proof-1.4-fails``    ``claim`` on the ``length`` copy     1     2         differs at the count bits of
                                                                                     ``frame_end`` in each line
                                                                                     egress
``make rtl-proof-1.4-fails``    ``claim`` on the ``stream`` copy     1     1         differs at the first flags of
                                                                                     ``u_crossbar.out_word``
``make rtl-proof-1.4-fails``    ``claim`` on the ``read`` copy       1     2         differs at ``response_rdata``
                                                                                     bits 1 to 3, 5 to 7, 9, 10 and
                                                                                     16 up
``make rtl-proof-1.4-fails``    ``claim`` on the ``unpack`` copy     1     1         differs at
                                                                                     ``u_host_tx.high_half``
==============================  ===================================  ====  ========  ================================

``make rtl-proof-1.4`` took 15 s and ``make rtl-proof-1.4-fails`` 63 s on the RTL of 18e699b. The claim compared
86 outputs, 2,820 macro pins and 9,161 paired flops. The clock gate of ``u_wire_time`` has no flop left behind it
once the multiplier is cut, and the checker leaves it unpaired. The other clock gates are read as enables on both
sides. The RTL then gained the registered full flag of the host buffer's next entry (``write_blocked``, held at 0
with the buffer empty) and clock gates on the eight thresholds of ``u_window_time``, which are cut with the
multiplier. On that RTL (commit after b1fe391) the claim passes again with 276 and 288 registers cut, in 2 s. The
bad copies were not run again.

From the target's output (the last line is one line there)::

    build/rtl-proof-1.4/good/text/base.gates.v: 276 registers cut
    build/rtl-proof-1.4/good/text/design.paired.v: 288 registers cut
    build/rtl-proof-1.4/good/text/base.cut.v: 5 outputs taken off
    build/rtl-proof-1.4/good/text/design.cut.v: 5 outputs taken off
    claim: exit 0 after 2 s
    the RTL is proved equal to 9e2e17b register by register outside the changed registers,
      with BYTE_TIME at 273, the host pace open, the host output buffer empty and the host output pins left out

Bad copies
~~~~~~~~~~

Each copy changes one line of unchanged 1.5 RTL beside the changes and must exit 1.

==========  ===================  ======================================================================
Copy        File                 Edit
==========  ===================  ======================================================================
``length``  ``swf_egress.sv``    ``frame_end`` takes ``~word.count``, the stored length that
                                 ``stored_bytes`` is taken from
``stream``  ``swf_parser.sv``    ``xbar_word.first = send_head || send_error``, every error word of the
                                 stream marked first
``read``    ``swf_regs.sv``      the two classes swapped in the ``MAX_FRAME`` read answer, the case
                                 above the new ``BYTE_TIME`` one
``unpack``  ``swf_host_tx.sv``   ``high_half <= word_done``, the unpacker on the wrong half, ahead of
                                 the new buffer
==========  ===================  ======================================================================

The first edits for ``stream`` and ``unpack`` were replaced. Each left a register of the gates constant or unread,
which synthesis then dropped although registers are kept, and the checker answered open rather than 1.

=====================================================  ====  ========  =============================================
First edit                                             Exit  Time (s)  Gates of the copy
=====================================================  ====  ========  =============================================
``stream``, ``state == STREAM && pace_hold``           2     176       6 flops fewer (``remaining``, ``unfinished``)
``stream``, ``(dest & xbar_taken)`` in ``word_done``   2     198       8 flops fewer
``unpack``, ``~host_word.count[1]`` in ``half_last``   2     115       ``g_host.last_count[2]`` of the host egress
                                                                       gone
=====================================================  ====  ========  =============================================

The final copies exit 1 in 1 s each.

Holds, cuts and pins taken back by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the target with one group of holds taken out, with the read answer flops paired, or with the host pins kept
(variables set on the command line, folders under ``build/rtl-proof-1.4/trials``).

=========================================  ====  ========  ======================================================
Run                                        Exit  Time (s)  Result
=========================================  ====  ========  ======================================================
``BYTE_TIME`` free                         1     2         differs at ``u_host_rx.host_in_tready``
parser pace free                           1     3         differs at ``g_parser[3].u_parser.state[2]`` and the
                                                           head words of the line parsers
host receive balance free                  1     1         differs at ``u_host_rx.host_in_tready``
host transmit holds free                   1     2         differs at the host egress buffers' read enables
                                                           (``A_REN``, ``A_MEN``) and ``read_data``
read answer flops paired (271, 282 cut)    1     1         differs at ``response_code[1:0]`` and
                                                           ``response_rdata`` bits 0, 4 and 8, no others
host pins kept                             1     1         differs at ``host_out_tdata[0]`` and further pins
wrong count (``CUT_BASE`` 275)             5     5         276 registers cut, not 275
=========================================  ====  ========  ======================================================

Every hold is therefore needed, and none hides a compared register. With ``BYTE_TIME`` free the checker reported
the host receive ready alone, because the setting reaches the rest of the design only through cut registers.

Two copies were seen to pass, each a one-line edit in logic that reaches only cut registers or dropped pins:

==============================================================  ====  ===============================================
Copy                                                            Exit  Why it passes
==============================================================  ====  ===============================================
``stored_bytes = frame_end + 2 + WIRE_ALLOWANCE_BYTES``         0     ``stored_bytes`` feeds only ``u_window_time``
halves of ``push_transfer.data`` swapped in ``swf_host_tx.sv``  0     the data reach only the buffer and host pins
==============================================================  ====  ===============================================

The proof against 1.3
---------------------

The cut script gained an action that turns outputs into wires (``drop``), and no other action changed.
``make rtl-proof-1.3`` on the 1.4 RTL exported from 9e2e17b passed in 14 s as before (24 and 37 registers cut, 63
flops aligned, claim exit 0 in 1 s). On the 1.5 RTL it ends open after 187 s (exit 2, registers without a
partner), since it does not cut the 1.5 changes. ``make rtl-proof-1.4`` takes its place for 1.5.

Open items
----------

- The cut registers' own next state is not compared. The gate check of 1.5 (the serial multiplier, the thresholds
  and the fit flags, with their new allowance, rounding and later stored start) is left to simulation and to the
  bounds of the interface note.
- The host pace is left to simulation. The claim holds the parser's pace open and both host receive balances at
  0 in every cycle, so neither release's pace ever holds a word or ready back. Nothing is claimed while the pace
  holds, nor for a ``BYTE_TIME`` other than 273.
- The host output pins are not compared, and the claim holds 1.5's output buffer and 1.4's skid empty. The
  buffer's order, its flags under ``host_out_tready`` and the data it presents are left to simulation.
- The read answer differs at 0x024 by design. ``response_code`` and ``response_rdata`` bits 0, 4 and 8 are cut, so
  their next state is not compared at any address, and neither is the write of ``BYTE_TIME`` itself.
- The clock gate of ``u_wire_time`` has no partner and is not compared.
- Shift is not compared, since ``scan_en`` is held low. The scan chain order is not in the RTL.
- No claim from reset was made.
- Logic that reaches only cut registers or dropped pins is not compared, as the two passing copies above show.
- The testbench was not run for this record, nor were ``make rtl-proof-1.2`` and ``make rtl-proof``.
