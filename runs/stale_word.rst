Stale word at a core reset
==========================

A transmit port's crossing buffer (``swf_cross_fifo`` with ``CORE_READS=0`` in ``swf_tx_port``) is written on
``clk_core`` and read on ``tx_clk``. ``rst_core_n`` reaches it by two paths. Through the core reset synchronizer it
clears the write pointer at once, and the zero Gray pointer crosses to the read side through two flops. Through the
port reset request (``port_reset``, set at once by the pin) and the port's reset synchronizer on the free transmit
clock, it passes three ``request_stages``, and the unpacker stops using the buffer once ``request_stages[1]`` falls.
In release 1.2 both paths take the same number of edges only if both changes land on the same side of a ``tx_clk``
edge. Where the pointer is taken one edge ahead of the request, the read side sees the cleared write pointer minus a
non-zero read pointer as a distance, so the buffer looks full. At that one edge the unpacker reads the word at the
read pointer, which was already sent, dropped by an earlier reset or never written.

The directed test ``tests/stale_word_tb.sv`` shows this at the transmit pins. It runs with ``make stale-word`` (the
design RTL) and ``make stale-word-1.2`` (the release 1.2 RTL, which must fail on stale words).

Testbench
---------

The bench holds ``swf_reset_ctrl`` and the three line transmit ports, wired as in ``swf_top`` with ``tx_clk`` ungated
(``tx_clock`` and ``tx_clock_free`` both on it). ``clk_core`` runs at 7.5 ns. ``tx_clk`` runs within 100 ppm of 8 ns,
at a rate and phase drawn from the seed.

- **Traffic.** Each port has a writer on ``clk_core`` that writes whole frames of 1 to 200 bytes, a third of them
  single words, with gaps of 0 to 300 core cycles between frames. A word is driven only when the buffer has room
  for it (``tx_level``), so the only refused write is one during a port reset. Bytes 0 and 1 of a frame carry its
  number. No frame is written with its error flag, so every end with error on the pins is a stomp.
- **Resets.** 1000 pulses of ``rst_core_n`` per seed, each after 0.1 to 3 us of traffic at a random point of the
  ``tx_clk`` period, held for 60 to 210 ns (the minimum is 60 ns). The writers stop when the pin falls and start
  new frames once ``port_down`` falls.
- **Scoreboard.** The pins are sampled at each falling edge of ``tx_clk``. Every byte must be the next byte of the
  frame being sent, and the frame must end with ``tx_end`` at its last byte or be stomped. A start must be the next
  frame that has a word in the buffer and that no reset has flushed. A frame flushed by a reset may still start
  within the reset tree delay plus six ``tx_clk`` periods of the pin falling. A stomp must fall in the same window
  after a reset. A frame written whole after the last reset must leave whole.
- **Stale words.** A start or a byte that does not fit these rules is reported as ``STALE WORD``, with the pointer
  history of the port, the buffer slot that was read and the frame that last wrote it. Unknown outputs count as
  stale words too, because the buffer words are the only storage in the bench without a reset. Any other
  departure is reported as ``FAIL`` and counts among the other failures.

A seed passes when the run exits with 0 and its last line reads ``stale-word check: ..., 0 stale words, 0 other
failures, passed``.

Synchronizer models
-------------------

The models under ``tests/models`` take the place of the design's ``swf_sync`` and ``swf_reset_sync`` in this test
alone. They keep the names, parameters and ports of the originals, so every instance in the design takes them. With
both settings at 0 they behave as the RTL does.

==================  ====================================================================================
Model               Behaviour added to the RTL's
==================  ====================================================================================
``swf_sync``        A bit that changed less than the window before a clock edge takes its old value at
                    that edge with a probability of one half. Each bit is drawn on its own, so a Gray
                    pointer cleared in several bits at once can be taken as a mix of old and new.
``swf_reset_sync``  Each assertion is delayed by a uniform draw from 0 to the tree delay, and the release
                    that follows keeps the same delay. A release within the window before an edge can
                    leave the first stage low for one more edge.
==================  ====================================================================================

=======================  =======  ==========================================================================
Plusarg                  Default  Meaning
=======================  =======  ==========================================================================
``+reset_tree_ns``       8.0      longest delay of a reset tree, about one ``tx_clk`` period
``+sync_window_ns``      1.0      window before an edge in which a change may be taken one edge late
``+resets``              1000     core resets per seed
=======================  =======  ==========================================================================

The window is far wider than a flop's aperture, because it also stands for the untimed wire of each crossing. Each
model instance seeds its draws from its instance path and the run's seed, so the three ports see different delays
and every seed repeats exactly.

A race, in the closing line, is a port whose reset synchronizer asserted at least one ``tx_clk`` edge after
``core_rst_n`` fell. It is read from the models and only tells how often the stimulus opened the window. A run in
which no race happened fails, since it could not have shown the fault.

Result on release 1.2
---------------------

``make stale-word-1.2`` exports the 1.2 commit (6fa88db) with ``make release-export`` and runs seeds 1 to 8 on its
``rtl/``. Every seed failed on stale words alone. Each seed simulated about 1.7 ms, and the eight seeds took 36 s.

====  =====  =============  =======  ===========  ==============
Seed  Races  Frames sent    Stomped  Stale words  Other failures
====  =====  =============  =======  ===========  ==============
1     503    4,258          1,429    13           0
2     526    4,351          1,390    13           0
3     508    4,181          1,433    10           0
4     515    4,067          1,414    8            0
5     492    4,254          1,423    13           0
6     504    4,201          1,384    9            0
7     503    4,094          1,444    12           0
8     436    4,383          1,418    5            0
====  =====  =============  =======  ===========  ==============

All 60 stale words shown in full (at most three per port and seed) are frame starts. The word read was the first word
of a frame sent whole in 43 of them, of a frame stomped after its start in 5, and of a frame that an earlier reset had
flushed before it started in 12. No stale byte inside an open frame was seen, since the writers never leave a frame
short of words. No unknown output was seen either.

Failing case
~~~~~~~~~~~~

Seed 1, port 0, at 79,807.2 ns (``tx_clk`` period 7.9992 ns). The line was idle with its gap complete and the
buffer empty, with read pointer 8 and write pointer 8.

- ``rst_core_n`` fell at 79,790.1 ns, and ``core_rst_n`` followed at 79,790.6 ns and cleared ``write_gray`` from
  ``1100`` to ``0000``.
- The first stage of the pointer synchronizer sampled it at the edge at 79,791.2 ns, 0.6 ns later. Bit 3 resolved
  late, so the read side saw ``1000`` (binary 15) after the edge at 79,799.2 ns.
- The port's reset synchronizer asserted at 79,792.9 ns, after that edge. ``request_stages[0]`` took it at
  79,799.2 ns and ``request_stages[1]`` at 79,807.2 ns, one edge behind the pointer.
- At the edge at 79,807.2 ns the unpacker saw a distance of 7 (15 minus 8), read slot 0 and started frame 96 again
  from its first word, which had been sent in full before. The next edge stomped it.

================  =============================  ===========================================
Edge (ns)         Seen at the pins               Expected
================  =============================  ===========================================
79,807.2          start, byte ``8'h60``          no start (no frame waiting)
79,815.2          end and error, ``8'h00``       nothing (no frame open)
================  =============================  ===========================================

Byte ``8'h60`` is byte 0 of frame 96. From ``build/stale-word/release-1.2/seed-1.log``::

  STALE WORD port 0 at 79807.2 ns: frame start from a stale word
    seen     valid 1 start 1 end 0 error 0 data 8'h60
    expected no frame start, no frame waiting
    rst_core_n fell at 79790.1 ns, core_rst_n at 79790.6 ns, port request at 79792.9 ns
    after edge 79791.2 ns: read pointer 8, write pointer seen 8, distance 0
    after edge 79799.2 ns: read pointer 8, write pointer seen 15, distance 7  <- read slot 0, word 0 of frame 96 (sent whole)
    after edge 79807.2 ns: read pointer 8, write pointer seen 0, distance 8
    pins at 79815.2 ns: valid 1 start 0 end 1 error 1 data 8'h00
  stale-word check: 3 ports, 1000 resets, 503 races, 4258 frames sent, 1429 stomped, 13 stale words, 0 other failures, failed

The pointer rows give the state after each edge, and the row marked ``read`` is the one the unpacker acted on at the
next edge. Other seeds show a clean zero taken ahead of the request as well (seed 1, port 1, at 180,037.2 ns: read
pointer 1, write pointer seen 0, distance 15).

Checks of the test
------------------

- With ideal synchronizers (``+reset_tree_ns=0 +sync_window_ns=0``) seeds 1 and 2 on the 1.2 RTL showed no stale
  word in 1000 resets each, and failed only because no race had happened. In the unmodelled RTL the two paths
  always take the same edge, so the fault needs the delays.
- With the reset trees held to 2 ns, seeds 1 to 4 on the 1.2 RTL still failed with 2 to 4 stale words each.
- On a trial copy of the 1.2 RTL whose write pointer loses its asynchronous clear and is cleared by ``write_hold``
  at the first ``clk_core`` edge, seeds 1 to 8 failed with 1 to 5 stale words each under the default 8 ns trees,
  and seeds 1 to 4 passed with 2 ns trees. A clear one core edge later is not enough where a port's reset tree can
  be slower than the core tree by more than the time to that edge. A fix must keep the pointer from reaching the read
  side before the request, whatever the two tree delays.
- The same seed gave the same log twice.
- ``make stale-word-1.2`` fails when the simulator cannot run, when every seed passes, and when a seed fails on
  anything other than stale words (each case was tried once).

Result on the fixed RTL
-----------------------

In the fix, a core reset no longer clears the write pointer of a transmit buffer. The pointer holds its value through
the reset, so nothing new reaches the read side while the port's own reset request travels there, and the hold
clears it from the second ``clk_core`` edge after the release, long before the port domain leaves its reset. A lost
clock or a register request still clears it two core edges after the request, as in 1.2.

``make stale-word`` on the RTL of commit b89f17a, with the same models and seeds::

  PASS seed 7: stale-word check: 3 ports, 1000 resets, 503 races, 4148 frames sent, 1439 stomped, 0 stale words, 0 other failures, passed
  PASS seed 8: stale-word check: 3 ports, 1000 resets, 436 races, 4383 frames sent, 1414 stomped, 0 stale words, 0 other failures, passed
  stale-word on the rtl: 8 passed, 0 failed

The locked testbench passed its 12 runs on the same RTL, as did the four-state reset check of the RTL (37 outputs)
and stop-restart on the RTL (20 seeds, 400 stops, no loss).
