Faults of release 1.7
=====================

Release 1.8 mends six faults of the 1.7 RTL (design review, section Faults of release 1.7) and is laid out anew. This
record gives, for each fault, the test that shows it, what the test gave on the 1.7 RTL and on the 1.8 RTL, and the
layout run of 1.8. The 1.7 RTL is that of its release commit d981cfc, ``rtl/`` with ``eco/rtl.patch`` applied, which
``make rtl-1.7`` exports; the 1.8 RTL is that of commit 64f167f (``rtl/`` has not changed since). Every run below was
made once, with seed 1, on the simulator with four threads, unless it says otherwise.

Tests
-----

Each test has a target that runs it on ``rtl/`` and a ``-fails`` target that runs it on the 1.7 RTL and passes only
if the run fails on the fault's own kind of failure and on nothing else.

F1, host broadcast behind a unicast (``make host-broadcast``, ``tests/host_broadcast_tb.sv``)
   A 136-byte unicast cuts through from line port 1 to line port 0, and a 1,500-byte host broadcast arrives at one of
   60 times 8 ns apart around its end, with ``BYTE_TIME`` right for the period. Every copy is compared byte by byte
   with what the host sent, with ``txN_error``, the 20-cycle gap and ``STOMPS``.

   ===============  =========================================================  =========================================
   Period           1.7                                                        1.8
   ===============  =========================================================  =========================================
   6.667 ns, 307    4 of 60 broadcasts stomped on tx1 and tx2, ``STOMPS`` +8    0 of 60, 180 copies whole, skew up to 20 byte times
   7.5 ns, 273      3 of 60 stomped, ``STOMPS`` +6                             0 of 60, 180 copies whole, skew up to 19 byte times
   ===============  =========================================================  =========================================

F6, ``BYTE_TIME`` written smaller in flight (``make host-pace-write``, ``tests/host_pace_write_tb.sv``)
   At 6.667 ns with ``BYTE_TIME`` 307, a 1,500-byte host frame cuts through to an idle line port and the host writes
   a smaller value at one of 120 times 97 ns apart; the value goes back to 307 after each frame.

   =================  ==============================  ================
   Values written     1.7                             1.8
   =================  ==============================  ================
   1, 2, 3            36 of 360 frames stomped        0 of 360
   100, 273, 297      0 of 360                        0 of 360
   =================  ==============================  ================

F4, access behind the core in a core reset (``make core-reset-access``, ``tests/core_reset_access_tb.sv``)
   A read and a write of ``PORT_CONFIG`` of port 2 and a read of ``ID`` are presented while ``rst_core_n`` falls, in
   0.5 ns steps, from four ``clk_cfg`` cycles before the acceptance edge to one after it. No handshake behind the core
   may complete at an edge at which ``rst_core_n`` is low (edges less than 0.5 ns after the fall are not judged), and
   every accepted access gets exactly one response: ``OKAY`` with the right data, or ``SLVERR``.

   ==========  ====================================================  ===========================================
   Period      1.7                                                   1.8
   ==========  ====================================================  ===========================================
   6.667 ns    399 trials, 237 handshakes in the reset, up to 39.6 ns  0 handshake failures, 52 ``SLVERR``, passed
               after the fall
   7.5 ns      450 trials, 267 handshakes in the reset, up to 44.8 ns  0 handshake failures, 60 ``SLVERR``, passed
               after the fall
   ==========  ====================================================  ===========================================

F5, stomps counted twice (``make stomp-count``, ``tests/stomp_count_tb.sv``)
   254 frames cut through from line port 0 to line port 1: ``rx_clk0`` stops for 2 to 4 us at eight byte positions
   of twelve frame lengths, and bad and good frames pause 100 to 300 ``rx_clk`` cycles. The rise of ``STOMPS`` of
   port 1 must equal the frames that leave ``tx1`` with ``tx1_error``.

   ==========  =============================================  =========================================
   Period      1.7                                            1.8
   ==========  =============================================  =========================================
   6.667 ns    241 stomped, ``STOMPS`` +333: 92 counted twice   241 stomped, ``STOMPS`` +241, passed
   7.5 ns      241 stomped, ``STOMPS`` +348: 107 counted twice  241 stomped, ``STOMPS`` +241, passed
   ==========  =============================================  =========================================

   On 1.7 whether a clock stop doubles the count depends on the byte of the word at which the clock stops, at every
   length, not only at lengths of 8k + 1 bytes.

F2 and F3, reset crossings of the control slave (``make check-reset-crossings``, ``scripts/check_reset_crossings.py``)
   The check reads a flat netlist. Rule A follows every element that the slave reset clears at once to the elements
   that it does not clear and that the core reads, and rule B every element that the core reset clears at once to
   the ``clk_cfg`` elements that it does not clear. Only listed first stages, each of which must drive its next stage
   alone, and the slave's captured answer, which every reader must qualify with the core reset's synchronizer, are
   exempt.

   ==========================  ========================================================================
   Netlist                     Result
   ==========================  ========================================================================
   1.7, synthesized            90 findings: rule A 48 (every request line, from ``phase``), rule B 42
                               (``phase``, the valid and ready registers, ``cfg_rdata``, ``answer_code``,
                               from ``response_valid``, ``response_rdata``, ``response_code``)
   1.8, synthesized            0 findings, 38 exempt
   1.8, final                  0 findings, 38 exempt
   ==========================  ========================================================================

   ``make check-reset-crossings-fails`` runs the check on a case of 141 cells cut from the 1.7 netlist and needs both
   rules to fail, and on a copy with a second reader of the core reset's first stage, whose exemption the check must
   refuse.

The tests that stood before 1.8 were run on the 1.8 RTL too: ``make host-overrun`` and ``host-overrun-smallest``
(6 of 6 frames whole at each setting, 273, 307 and 1 at 6.667 ns and 273 at 7.5 ns) after the room hold counted the
words on their way. A first version of the hold counted three such words where the egress's register makes four, and
these tests lost words at 273 and 1 (2,048-byte frames left with 1,848 bytes and no error); the layout run begun on
that version was stopped at clock tree synthesis.
