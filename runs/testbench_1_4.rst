Testbench for the transmit drop of release 1.4
==============================================

In release 1.4 a fall of ``rst_core_n`` and the lost decision for ``tx_clk`` no longer stomp the frame in flight on a
line port. Every transmit pin goes to 0 without a ``tx_clk`` edge and stays 0 until the transmit domain leaves reset,
so the frame ends with ``txN_valid`` low and no ``txN_end`` (interface note, section *Resets and lost clocks*). A
``TX_RESET`` request while ``tx_clk`` runs still stomps the frame at edge 2 after the sampling edge, as in 1.3. We
changed the top-level testbench (``tb/swf_tb.sv``) and its reference model (``tb/swf_model_pkg.sv``) only where they
pinned the stomp of a core reset or a lost clock.

How the bench sees a drop
-------------------------

The bench holds no reference into the design, because the same bench runs on the flattened netlist. It follows the
five pins of each port and stamps every change with the last rising edges of ``tx_clk`` and ``clk_core``. A change
that does not fall on a ``tx_clk`` edge is a drop. It must take every pin to 0, and it is accepted only while
``rst_core_n`` is low or while the bench has stopped ``tx_clk``.

- **Core reset.** At each fall of ``rst_core_n`` (with the monitors on and outside scan mode) every pin of the three
  ports must be 0 after 4.0 ns and must not have reached 0 at a ``tx_clk`` edge after the fall. The pins must then
  stay 0 until ``rst_core_n`` is high and five ``tx_clk`` edges have passed, the least time the domain needs to leave
  reset.
- **Lost clock.** At each stop of ``tx_clk`` the first change of the pins is the drop. It must come at least 16 core
  cycles after the last ``tx_clk`` edge and at most 4.0 ns after a ``clk_core`` edge, and every pin must be 0 by 4.0 ns
  after that edge. The pins then stay 0 until the clock runs again and has given five edges. The lost decision comes
  19 to 20 core cycles after the last edge, so a stop of more than 24 core cycles with a pin not at 0 must show the
  drop before the clock returns. The watch runs on until four core cycles after the clock returns, because the
  decision can still be registered before the returning toggle reaches the clock monitor.
- **Dropped frame.** The monitor closes an open frame at the first ``tx_clk`` edge after a drop, with the bytes read
  before it. The scoreboard matches them against the start of a pending copy and settles that copy as lost to the
  reset. A dropped frame is never counted as delivered or stomped, and a copy that had to arrive counts as a loss.

Changed checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Release 1.3
     - Release 1.4
   * - Transmit monitor, ``txN_valid`` low inside a frame
     - always a failure (*valid dropped inside a frame*)
     - a failure unless a drop came since the last edge. Then the frame is handed to the scoreboard as dropped, and
       the 20 idle cycles count from it
   * - Scoreboard, frame cut by ``rst_core_n`` or a lost ``tx_clk``
     - arrives stomped (end and error), matched as a delivered copy with error
     - ``frame_dropped``: the bytes sent must start a pending copy (in full, or up to the last 8 bytes for a
       disturbed frame). The copy is lost to the reset, and a loss if it had to arrive
   * - Watch at a fall of ``rst_core_n``
     - ``watch_tx_reset``, started by ``pulse_core_reset``: starts up to edge 1, stomp at edge 2, ``txN_valid`` low
       from edge 3
     - ``watch_core_drop`` at every fall: pins at 0 after 4.0 ns with no ``tx_clk`` edge, and at 0 until 5 edges
       after ``rst_core_n`` rises
   * - Watch at a lost ``tx_clk``
     - ``watch_tx_reset`` after a stop of over 160 ns: stomp at edge 2 after the first edge back
     - ``watch_lost_drop`` at every stop: drop at least 16 core cycles after the last edge and within 4.0 ns of a
       ``clk_core`` edge, pins at 0 until 5 edges after the return. A stop of over 24 core cycles must show it
   * - Pin change off a ``tx_clk`` edge
     - not checked
     - only a fall to 0, and only at a drop
   * - ``rst_core_n`` at byte 200
     - ``stomp_at_byte_200(1)``: stomp seen, 204 bytes with error
     - ``reset_at_byte_200(1)``: dropped after 200 bytes, no end. Byte 201 is cleared 1 ns after its launch, before
       the edge that reads it
   * - ``tx_clk`` stopped for 1000 ns at byte 200
     - ``stomp_at_byte_200(2)``: stomp at edge 2 after the first edge back, 204 bytes with error
     - ``reset_at_byte_200(2)``: dropped after 201 bytes while the clock is stopped
   * - ``rst_core_n`` at 24 phases of ``tx_clk``
     - ``stomp_at_every_phase``: at least 48 stomps, and a frame started at edge 1 after the sampling edge
     - ``drop_at_every_phase``: at least 48 drops, and a frame on tx0 dropped after its first byte

Every other check is the same as in 1.3. This includes the ``TX_RESET`` watch (``watch_tx_reset`` and ``first_stomp``
with the table of edges 0 to 3), which now serves only the two ``TX_RESET`` cases of the resets test. It lost the form
for a core reset and a returned clock, and with it the counts of late starts and of frames that ended whole after the
sampling edge, which only the core-reset sweep and the clock-stop test printed. The older-copy rule of ``frame_out``
moved into ``take``, which ``frame_dropped`` shares, without a change. The closing lines of the clock-stop test now
give the stops that dropped the ports and the frames dropped, and the line that the stop-restart target reads is
unchanged.

Results
-------

All 12 runs of the bench passed on the 1.4 RTL (at ``c6ef5f7``, whose RTL differs from ``9b4adbc`` only in that
shift mode blocks the pin). On the 1.3 RTL (``c47e65b``) the same bench failed the three runs that cut frames on the
line ports. A run ends at its first failure, so the table gives the first line.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - 1.4 RTL
     - 1.3 RTL
   * - nine other runs
     - PASS
     - PASS (no frame on a line port at their core resets)
   * - ``test=errors``
     - PASS
     - FAIL, ``BENCH FAIL at 185718.862 ns: tx0: pins not at 0 4.0 ns after rst_core_n fell``
   * - ``test=resets,seed=4``
     - PASS
     - FAIL, ``BENCH FAIL at 33721.684 ns: tx0: pins not at 0 4.0 ns after rst_core_n fell``
   * - ``test=clock_stop,seed=7``
     - PASS
     - FAIL, ``BENCH FAIL at 32341.250 ns: tx_clk stopped for 1479.1 ns and the open frames were not dropped``

The bench first held the pins to 5.0 ns, the bound of the first draft of the note, and was then set to the note's
4.0 ns. The table above is of the 4.0 ns bench. The counts of failures below, and the planted faults, were taken
with the 5.0 ns bench and were not run again.

Run on 1.3 with ``+verilator+error+limit+100000``, the resets test failed 475 times: 222 bytes outside a frame (the
stomp after the drop), 175 pins off 0 before the domain left reset, 74 pins not at 0 after 5.0 ns, one stop without a
drop, and both byte-200 cases. There the frame cut by the core reset went on to byte 201 and the frame cut by the
stopped clock was not dropped. The errors test failed 18 times and the clock-stop test 5 times (every ``tx_clk``
stop).

The 1.4 runs print::

  resets: 67 frames dropped over 24 phases of tx_clk
  resets: 3 frames on tx0 dropped after their first byte
  clock_stop: 5 tx_clk stops dropped the transmit ports, 11 frames dropped

Stop-restart on the RTL passed all 20 seeds::

  stop-restart on the rtl: 20 passed, 0 failed, 400 stops, 0 losses, worst recovery 616 ns

99 of its 100 ``tx_clk`` stops showed the drop at the pins. The other stopped with every pin at 0, where the drop
cannot be seen and only the hold after the return is checked.

Checks seen to fail
-------------------

Each new check failed at least once, on a copy of the 1.4 RTL with one fault planted (``rtl/`` untouched) or, for
the two sweep counts, on a copy of the bench whose sweep misses the fall. We ran the resets test (seed 4) and the
clock-stop test (seed 7) with the error limit raised.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failing checks
   * - output stage cleared at a ``tx_clk`` edge, pins not gated
     - pins at 0 at a ``tx_clk`` edge after the fall (48), pins not at 0 after 5.0 ns (26), stop without a drop (6),
       valid low inside a frame (12), both byte-200 cases
   * - clock monitor at 12 cycles in place of 16
     - drop before the clock could count as lost (6)
   * - ``tx_drop_n`` 6 ns late
     - pins not at 0 after the fall (74) and after the lost decision (13), drop 6.000 ns after a ``clk_core`` edge
       (6), pins off 0 before the domain left reset (5), byte-200 count
   * - ``txN_end`` high during a drop
     - pin change without a ``tx_clk`` edge (99), fall to 0 without a cause (93), pins not at 0 after the fall (81)
   * - ``TX_RESET`` also drops the pins
     - fall to 0 without a cause (4), open frame not stomped at edge 2 (4), both ``TX_RESET`` byte-200 checks
   * - bit 0 of every eighth byte of a frame inverted
     - unexpected frame dropped (14), among the delivered-frame checks
   * - bench with 20-byte broadcast frames and the tx0 frame 2 us earlier
     - 0 drops over 24 phases, no tx0 frame dropped after its first byte

Commands
--------

::

  make -f tb/bench.mk bench BENCH_DIR=build/tb14
  mkdir -p build/tb14-rtl13 && git archive c47e65b rtl | tar -x -C build/tb14-rtl13
  R=build/tb14-rtl13/rtl
  make -f tb/bench.mk bench BENCH_DIR=build/tb14-13 BENCH_RTL="$R/swf_pkg.sv $(echo $(ls $R/*.sv | grep -v swf_pkg))"
  make -f tb/stop_restart.mk stop-restart-rtl STOP_RESTART_DIR=build/stop-restart-14

The planted faults were built the same way, with ``BENCH_RTL`` on the edited copy, and run as
``obj/swf_tb +test=resets +seed=4 +period_ns=7.5 +verilator+error+limit+100000`` (and ``+test=clock_stop +seed=7``).

Not run, and weaknesses
-----------------------

- Stop-restart on the final netlist was not run, since no 1.4 layout exists yet. As a check that the bench needs no
  name inside the design, we ran four seeds of stop-restart on a synthesized 1.4 netlist from the build folder (not
  the sign-off netlist). All four passed, each with five ``tx_clk`` stops that dropped the ports.
- The simulation has no delays, so the 4.0 ns bound only catches a drop that waits for an edge or comes a cycle late.
  The bound itself is a timed path, and the worst-path record gives its slack.
- The lost decision is known only from the pins. A drop on idle pins is not seen, and 24 core cycles is a margin of
  the bench, not a number of the interface note.
- The pins are held at 0 up to the fifth ``tx_clk`` edge after ``rst_core_n`` rises or the clock returns, which is
  the earliest the domain can leave reset. After that the monitor checks starts and bytes, but not ``txN_end``,
  ``txN_error`` or data while ``txN_valid`` is low.
- No drop is checked in scan mode, where the bench follows ``clk_core`` and no frame is sent.
- A ``TX_RESET`` set while ``tx_clk`` is stopped outside the block has no check of its own in 1.3 or in 1.4.
