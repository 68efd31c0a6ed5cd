Testbench for the core period of release 1.5
=============================================

Release 1.5 must work at any core period ``T`` from 6.667 to 7.5 ns, with ``clk_cfg`` at ``2T`` and the host
setting ``BYTE_TIME`` to ``round(2048 / T)`` (interface note, section *Core clock period*). The top-level testbench
(``tb/swf_tb.sv``) and its model (``tb/swf_model_pkg.sv``) were written for 7.5 ns and held that period in several
places. We changed them so that every run takes its period from ``+period_ns`` and every check is made in ns or
against the bounds of the interface note's *Pipeline bounds* table, never against the depth of the 1.5 pipeline.
This bench is the one that the 150 MHz work is held to.

How the bench takes the period
------------------------------

- ``core_period`` has no default. A run without ``+period_ns`` fails at time 0, and so does a period outside 6.667
  to 7.5 ns. The first two lines of every log give the period, ``clk_cfg``, ``BYTE_TIME`` and the decision bound.
- ``BYTE_TIME`` is written to ``round(2048 / T)`` before the first frame of every run, and again after every core
  reset, which returns it to 273. The registers run first reads the reset value and sets it before its traffic.
  The bench follows its own writes, and a frame offered while the register may hold another value fails the run
  as a fault of the bench. The answer to the write is not judged there, so that a design without the register
  (release 1.4) fails on what it sends. The registers run holds the register itself.
- ``make -f tb/bench.mk`` takes ``BENCH_PERIOD_NS`` (7.5 by default), CI runs ``bench-short`` at 7.5 and 6.667 ns,
  and sign-off adds the first clock's period. ``design.json`` (7.5 ns) and ``designs/swf_150.json`` (6.667 ns) must
  keep identical bench sections, since the period reaches the bench from their clocks alone.

Changed checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Check
     - Release 1.4 bench
     - Release 1.5 bench
   * - Core period
     - 7.5 ns unless ``+period_ns`` was given
     - from ``+period_ns`` only, 6.667 to 7.5 ns, else the run fails
   * - ``BYTE_TIME`` (0x024)
     - listed as an unused address, ``DECERR``
     - reset 273, field [8:0], written with every strobe pattern, set to ``round(2048 / T)`` before traffic and
       read back in the registers run
   * - Decision bound (workload)
     - at most 89 core cycles
     - at most ``floor(672 ns / T)``: 89 at 7.5 ns, 96 at 7.0 ns, 100 at 6.667 ns
   * - Random offsets of resets and stops
     - ``jitter(7.5)``, ``jitter(15.0)``
     - one ``clk_core`` or ``clk_cfg`` period of the run
   * - Transmit drop
     - pins at 0 within 4.0 ns
     - within 3.4 ns, after a fall of ``rst_core_n`` and after the lost decision
   * - Lost decision for ``tx_clk``
     - drops taken up to 4 core cycles after the clock returns, and a stop of over 24 cycles must drop
     - drops taken up to 25 core cycles (the bound) and one more after the last toggle, returned or not, and no
       later. A stop past that time must drop. The drop must still come 16 cycles or more after the last edge
   * - Gate windows
     - a frame fits a window at a restart delay of 0 to 4 cycles, tried per frame
     - one restart delay of 0 to 9 cycles (the bound) for every frame of a restart, so all frames must agree on it
   * - Frames judged after a restart
     - launched 5 core cycles or more after ``cycle_start``
     - launched after the restart and grant bounds and seven ``tx_clk`` periods
   * - Window edge
     - four frames at ±8 cycles of the 1.4 threshold ``wire_cycles(b) + 44``, one edge each side
     - a sweep per line egress, below
   * - Largest host frames
     - 1,518-byte host frames to tx0 only, held off by ``host_in_tready``
     - 1,522 and 2,048 bytes cut through to tx0, tx1 and tx2, must cut through whole and unstomped, and the pace of
       ``host_in_tready`` from byte 64 on must lie between 7.9560 and 7.9992 ns a byte
   * - Cut-through latency
     - 190 ns
     - 190 ns (unchanged, in ns)
   * - Recovery
     - 2 us
     - 2 us (unchanged, in ns)
   * - Frame cut by a receive stop or reset
     - copies of a frame that had not ended may be lost
     - also a frame whose last byte came in less than 24 ns (three ``rx_clk`` periods) before the stop, whose last
       word still needs receive clock edges

The window edge sweep runs on all three line egresses from one ``cycle_start``. Each egress has a window open to one
class and a closed entry of 100 cycles. Egress 0 takes scheduled frames of 512 bytes and egresses 1 and 2 best-effort
frames of 1,522 bytes, with ``MAX_FRAME`` at those sizes. Once a period a frame arrives with a chosen time left at its
byte 15, from 200 cycles below ``F(b + 42) + 11`` to 36 above, two cycles apart near the figure. Every frame that
cuts through must leave its last byte before its window ends. A frame with ``ceil(190 ns / T) + 2`` cycles or more to
spare must cut through, since the check that grants it cannot come later than the cut-through latency. Both outcomes
must be seen on every egress, and a held frame must lie within six cycles below the last one cut through, so that a
frame granted at the very end of a window was tried. The frames carry a bad FCS with ``SAF_LIMIT`` at 0, so a stored
one is discarded and the egress is free for the next period.

Sweeps aimed at one cycle
-------------------------

Each sweep reaches at least five core cycles past the point where 1.5 changes outcome, or past the meeting it aims
at, on both sides. The runs print the offsets reached, measured at the ports. From the 6.667 ns runs:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Sweep
     - Offsets reached (core cycles)
     - Outcome
   * - Window edge, time left at byte 15 over ``F(b + 42) + 11``
     - -200 to +36
     - cut through from +8, +7 and +5 and held up to +3, +4 and +1 on egresses 0, 1 and 2
   * - ``TX_STOP`` after a cut-through grant, from byte 15
     - -4 to +39 (was bytes 4 to 40)
     - left after the restart up to +11, before the stop from +15
   * - Host byte 15 against three line ports (latency)
     - -9 to +13 (was -4 to +7)
     - worst latency 155.0 ns at +3
   * - Rival's byte 15 against the scheduled gate opening
     - -23 to -1 best effort, -16 to -11 scheduled (was 9 points of -8 to +8 planned)
     - always stored behind the scheduled frame, or dropped
   * - Host byte 15 against two line ports on one egress
     - -3 to +9 (was -1 to +4, host every other round)
     - port 1's frame lost to the meeting up to +3
   * - Second learn of one index
     - -6 to +6 (was 0 to +5)
     - both ways written every time
   * - Core reset into a host frame
     - 4 to 14 cycles (was 4 to 8)
     - no frame came back

Results on the 1.5 RTL
----------------------

The RTL is that of ``18e699b`` (one serial multiplier for the gate thresholds), merged at ``294a060``. The whole bench
was run again at 7.5 and 6.667 ns on ``03fd0c9`` (the host output buffer's full flag registered), merged at
``569c6c1``, with the same results. The other tests were not run again on it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - 7.5 ns
     - 6.667 ns
     - 7.0 ns
   * - whole bench, 12 runs
     - 12 passed, 18.4 s
     - 11 passed, 15.4 s
     - 11 passed, 17.6 s
   * - ``test=host_gap``
     - PASS
     - FAIL, stomp
     - FAIL, host pace
   * - figures
     - decision 18, cut-through 134 ns, recovery 613 ns
     - decision 19, cut-through 130 ns, recovery 597 ns
     - decision 17, cut-through 131 ns, recovery 604 ns
   * - stop-restart, 20 seeds
     - 20 passed, 400 stops, 0 losses, worst 614 ns
     - 20 passed, 400 stops, 0 losses, worst 599 ns
     - not run
   * - transmit drop, 8 seeds
     - 8 passed
     - 7 passed, seed 1 failed (host pace)
     - not run
   * - stale-word, 8 seeds
     - 8 passed
     - 8 passed
     - not run
   * - skewed stale-word, 8 seeds
     - 8 passed
     - 8 passed
     - not run

Sign-off's function checks at the bars of 1.4 (``signoff run signoff/swf_1_4.toml --only
lock,design,bench,coverage,mutants``) passed at 7.5 ns on ``294a060``: bench 12 of 12, lines 97.2% and branches
95.6% (90 required), mutants 29 of 30 (26 required) and 19 of 20 in control logic (14 required). Later commits only
change printed text. The two survivors are listed below.

Miss: the host pace of 1.5 was slower than the line
---------------------------------------------------

This miss was fixed in the RTL at ``5c1f361`` and passes since (section Results on the final 1.5 RTL). It stays here
as it was found.

At 6.667 ns and at 7.0 ns the 1.5 RTL takes host words slower than a byte in 7.9992 ns, so a host frame cut through to
a line port runs the transmit buffer dry::

  test=host_gap seed 1, period_ns 6.667:
  BENCH FAIL at 16080.511 ns: egress 0: frame 5 (ingress 3, 1522 bytes, dest 0001, class 0) stomped (769 of 1522 bytes)
  test=host_gap seed 1, period_ns 7.0:
  host_gap: 1522-byte host frame to tx0 cut through, taken at 8.0481 ns a byte
  BENCH FAIL at 23177.500 ns: host_gap: 1522-byte host frame to tx0 taken at 8.0481 ns a byte, outside 7.9560 to 7.9992 ns
  tx-drop seed 1, period_ns 6.667: FAIL at 29223.83 ns: port 0 stomped a frame (and ports 1 and 2)

At 6.667 ns the host took a transfer every 5.0 core cycles (8.33 ns a byte) where ``4 * (BYTE_TIME - 1) / 256`` is
4.78. The packer's ready is registered and held for single cycles, and its balance is floored at 0 with a limit of
1.75 cycles, so a transfer whose cost leaves more than the limit after three cycles of drain waits a fifth cycle and
the fraction is lost. A model of the balance gives a pace slower than 7.9992 ns a byte for ``BYTE_TIME`` 274 to 277,
279 to 287, 291 to 298, 301 to 303, 306 and 307, which takes in 7.0 ns (293) and 6.667 ns (307), but not 7.5 ns (273).
The test stays in the bench and fails both runs. The fix is the RTL's.

Results on the final 1.5 RTL
----------------------------

The host pace balance now holds up to two cycles (128 in 1/64 cycle on the receive side), so it stays above zero
until a paced transfer reaches it and no fraction of a cycle is lost (``5c1f361``). The RTL was changed once more
after that, in ``b1fe391`` (the gate thresholds held in clock-gated registers). We ran the whole bench at three
periods on ``d4388d8``, whose RTL is that of ``b1fe391``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - 7.5 ns
     - 7.0 ns
     - 6.667 ns
   * - whole bench, 12 runs
     - 12 passed
     - 12 passed
     - 12 passed
   * - figures
     - decision 18, cut-through 139 ns, recovery 613 ns
     - decision 17, cut-through 129 ns, recovery 603 ns
     - decision 19, cut-through 125 ns, recovery 595 ns
   * - host pace, 1,522 and 2,048 bytes to tx0, tx1, tx2
     - 7.9688 and 7.9697 ns a byte
     - 7.9856 and 7.9864 ns a byte
     - 7.9674 and 7.9701 ns a byte
   * - window edge, egress 0 (512 bytes)
     - cut through from +4, held up to 0
     - cut through from +8, held up to +3
     - cut through from +8, held up to +3

Every host frame of 1,522 and 2,048 bytes cut through whole to each line port with no stomp at all three periods.
``make -f tb/bench.mk bench-1.4-fails`` passed on the same tree: release 1.4 at 6.667 ns failed the window edge on an
overrun and the host frames on a short frame, as in section Release 1.4 at 6.667 ns.

On the final netlist and in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone of d4388d8 (final DEF md5 322ba6a642e9ce23aeed36fe3111de3c) ran the tests on the
RTL and on the final netlist of that layout at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - 7.5 ns
     - 6.667 ns
   * - stop-restart, 20 seeds on the RTL
     - 20 passed, 400 stops, 0 losses, worst 614 ns
     - 20 passed, 400 stops, 0 losses, worst 598 ns
   * - stop-restart, 20 seeds on the final netlist
     - 20 passed, 400 stops, 0 losses, worst 614 ns
     - 20 passed, 400 stops, 0 losses, worst 598 ns
   * - transmit drop, 8 seeds on the RTL and 8 on the final netlist
     - 8 and 8 passed
     - 8 and 8 passed
   * - skewed stale-word, 8 seeds on the RTL and on the final netlist
     - 8 passed, 0 pointer changes
     - 8 passed, 0 pointer changes
   * - whole bench on the synthesized and the final netlist, four start states each (sign-off's ``gatesim``), with
       the window edge (``gates``) and the largest host frames (``host_gap``)
     - 24 of 24 passed
     - 24 of 24 passed
   * - sign-off's function checks
     - ``swf_1_5`` release run: bench 20 of 20 items, lines 97.2%, branches 95.6%, mutants 28 of 30 and 19 of 20
     - ``swf_150 --only function``: bench 20 of 20 items, lines 97.8%, branches 96.2%, mutants 28 of 30 and 19 of 20

The survivors are the same at both periods: 19 and 22 of all mutants and 99 of the control mutants (below, and
section Pace rounding at the worst period).

Release 1.4 at 6.667 ns
-----------------------

The new tests fail release 1.4 (``9e2e17b``) at 6.667 ns on what it sends, not on the missing register. With the
error limit raised, the window edge failed 8 times: frames of both sizes that cut through overran their windows, for
example::

  BENCH FAIL at 299903.817 ns: gates: frame 98 (ingress 2, 512 bytes, bad, tagged, dest 0001, class 1) from 166015.8 to 170111.4 ns lies in no window open to its class
  BENCH FAIL at 299903.817 ns: gates: frame 82 (ingress 0, 1522 bytes, bad, dest 0010, class 0) from 271461.3 to 283636.1 ns lies in no window open to its class

1.4 cut through every 1,522-byte frame, down to 200 cycles below the figure. The largest host frames left short,
without a stomp, on each line port (1,378, 1,386 and 1,385 of 1,522 bytes), taken at 7.0837 ns a byte::

  BENCH FAIL at 20904.028 ns: egress 0: unexpected 1378-byte frame (025a00000000025a0003003088b54b18bbf100000005b951), 1 copies pending

``make -f tb/bench.mk bench-1.4-fails`` repeats both and passes only on these failures. The whole bench on 1.4 at
6.667 ns failed seven runs: host frames left short in forwarding, host_gap, tx_stop, resets and clock_stop, the window
edge overran in gates, and the registers run read ``DECERR`` from 0x024.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Input
     - Failing checks
   * - release 1.4 at 6.667 ns
     - window overrun (gates), short host frames (host_gap), as above
   * - 1.5 RTL with ``tx_drop_n`` delayed 3.6 ns, 6.667 ns
     - pins not at 0 3.4 ns after ``rst_core_n`` fell (78 in resets), and after the lost decision (18 in
       clock_stop), and 126 drop failures in the transmit drop test
   * - no ``+period_ns``, or ``+period_ns=8.0``
     - no core period, or a period outside 6.667 to 7.5 ns
   * - 1.5 RTL at 6.667 and 7.0 ns
     - stomped host frame, and host pace outside 7.9560 to 7.9992 ns
   * - bench without the first ``BYTE_TIME`` write, 6.667 ns
     - frame offered before ``BYTE_TIME`` was set
   * - bench as first written, 7.5 ns
     - frame lost to a receive stop 4 ns after its last byte (clock_stop, seed 7), which led to the 24 ns rule
   * - 1.5 RTL with ``pace_step = byte_time``, 7.488 ns
     - host pace outside 7.9560 to 7.9992 ns (8.0177 ns a byte)

Pace rounding at the worst period
---------------------------------

The host pace is set by ``pace_step = BYTE_TIME - 1``, so a host byte takes ``(BYTE_TIME - 1) * T / 256``. With
``BYTE_TIME = round(2048 / T)`` the pace is slowest where ``2048 / T`` lies just above a half unit and is rounded up,
and the half unit weighs most at the smallest ``BYTE_TIME`` that can be rounded up. At 7.5 ns ``2048 / T`` is 273.07,
so the smallest is 274, reached for ``T`` just below 2048 / 273.5 = 7.48812 ns. We took 7.488 ns, the largest period
in steps of 1 ps that gives 274 (``2048 / T`` = 273.504). The bench reads ``+period_ns`` as a real, its half period
of 3.744 ns is exact at its 10 fs precision, and it sets ``BYTE_TIME`` to ``floor(2048 / T + 0.5)``, which every log
gives as 274. The next worst periods in 1 ps steps are 7.380 ns (``BYTE_TIME`` 278) and 7.301 ns (281).

The whole bench at 7.488 ns on the RTL of ``b1fe391`` (tree at ``107f21a``) passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - 7.488 ns
   * - whole bench, 12 runs
     - 12 passed, 19.1 s
   * - figures
     - decision 18, cut-through 138 ns, recovery 611 ns

A pace step of ``BYTE_TIME`` is one unit too slow. This mutant passes ``host_gap`` at 7.5 ns but is slower than line
rate at 7.488 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``host_gap``, pace in ns a byte
     - RTL, 7.5 ns
     - RTL, 7.488 ns
     - mutant, 7.5 ns
     - mutant, 7.488 ns
   * - ``BYTE_TIME``
     - 273
     - 274
     - 273
     - 274
   * - ``pace_step * T / 256``
     - 7.9688
     - 7.9853
     - 7.9980
     - 8.0145
   * - measured, 1,522 bytes
     - 7.9688
     - 7.9869
     - 7.9997
     - 8.0177 (tx0)
   * - measured, 2,048 bytes
     - 7.9697
     - 7.9872
     - 8.0000
     - not reached
   * - result
     - PASS
     - PASS
     - PASS
     - FAIL, host pace

The measured pace is taken from byte 64 to the last transfer, and the check allows two core cycles over that span
(0.0103 ns a byte at 1,522 bytes and 0.0076 ns at 2,048 bytes at 7.5 ns). The mutant's 8.0000 ns at 7.5 ns passes
within that allowance, and its pace by the register, 7.998 ns a byte, is inside the specification. At 7.488 ns it
fails on the first of the largest host frames, and the run stops there::

  BENCH FAIL at 23193.328 ns: host_gap: 1522-byte host frame to tx0 taken at 8.0177 ns a byte, outside 7.9560 to 7.9992 ns

Sign-off's mutant check runs the bench at 7.5 ns only. The mutant passes ``host_gap`` there because its pace lies
within the specification at that period, so no check at 7.5 ns can kill it. ``make -f tb/bench.mk
bench-pace-rounding-fails`` builds the mutant from a copy of the RTL changed on the one line, requires the failure
above at 7.488 ns on the pace or a stomp, and requires a pass at 7.5 ns. ``bench-pace-rounding`` runs ``host_gap`` at
7.488 ns on the RTL. CI runs both after ``bench-1.4-fails``. In the release run of ``make signoff`` on a clean clone
of d4388d8, sign-off's mutant check listed this mutant as survivor 22::

  note: survivor 22 (all): rtl/swf_top.sv:303: bit 0 of a constant inverted in 'byte_time - 9'd1', in the logic of g_parser[0].u_parser.pace_step

Stop-restart, the transmit drop and the stale-word tests were not run at 7.488 ns, and the mutant was run in
``host_gap`` only.

Commands
--------

::

  make -f tb/bench.mk bench BENCH_DIR=build/b15 BENCH_PERIOD_NS=7.5     (and 6.667, 7.0)
  make -f tb/bench.mk bench-1.4-fails BENCH_DIR=build/bf
  make -f tb/bench.mk bench BENCH_DIR=build/bp BENCH_PERIOD_NS=7.488
  build/bp/obj/swf_tb +test=host_gap +period_ns=7.5
  make -f tb/bench.mk bench-pace-rounding BENCH_DIR=build/ci-bench-pace
  make -f tb/bench.mk bench-pace-rounding-fails BENCH_DIR=build/ci-bench-pace
  make -f tb/stop_restart.mk stop-restart-rtl STOP_RESTART_PERIOD_NS=7.5     (and 6.667)
  make tx-drop TX_DROP_PERIOD_NS=7.5     (and 6.667)
  make stale-word stale-word-skew STALE_WORD_PERIOD_NS=7.5     (and 6.667)
  signoff run signoff/swf_1_4.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn

Not run, and weaknesses
-----------------------

- Stop-restart, the transmit drop and the stale-word tests were not run at 7.0 ns, nor at 7.488 ns.
- The bench's time in sign-off's check was 46.4 s with the compile, while ``make`` gives 15 to 19 s for the twelve runs
  on this machine, loaded.
- No frame came close enough to a window's end to narrow the restart delay, so every window check allowed the whole
  bound of 9 cycles. The edge frames had 356 to 400 ns to spare, which ``F(b + 42) + 11`` leaves with an idle egress.
- The restart bound and the grant bound are not checked apart: only a frame that leaves its window shows them.
- Mutant 18, ``cycle_start_seen`` without a reset, survived (survivor 19 in the draw of the final RTL). It only
  decides a restart pulse after a core reset, when every list is disabled, so no test can see it at the ports.
- Mutant 99, ``read_hold`` stuck at 0 in ``read_valid`` of receive port 2's buffer, survived. A stale word read while
  the core side is held would end a frame cut by its own port reset, and the scoreboard leaves up to 8 bytes at the
  end of such a frame uncompared. No sharper test was written.
- The simulation has no delays, so the 3.4 ns bound only catches a drop that waits for an edge or a planted delay.
  The bound itself is a timed path.
- The bench checks that ``BYTE_TIME`` was written for the period, not that the host pace or the gate check follow
  a write made during traffic.
