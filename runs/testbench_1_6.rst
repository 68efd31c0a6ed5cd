Testbench for release 1.6
=========================

Release 1.6 fixes two faults of 1.5 around ``BYTE_TIME``. At a core period of 6.667 ns with ``BYTE_TIME`` still at
its reset value of 273, a host frame that cuts through to a line port is paced at 7.08 ns a byte against the line's
8 ns, overfills the transmit buffer and leaves short without an error. A gate check made after a ``BYTE_TIME`` or
``MAX_FRAME`` write may still use the old threshold. The RTL of 1.6 holds the host
parser's next word while the transmit buffer that it feeds holds four words or more, and stops every gate check of
an enabled list after such a write until the thresholds have been worked out again (interface note, section Core
clock period). We wrote two tests for this and ran the proofs of the two surviving mutants again. The RTL of 1.6 is
that of ``cce2c96`` (merged into this branch at ``e7e6882``), and release 1.5 is exported from ``d4388d8``.

The tests
---------

Both tests are standalone benches on one harness (``tests/fabric_harness.svh``): the clocks, the control port, table
entries written by ``TABLE_COMMAND``, a host driver that keeps ``host_in_tvalid`` high from the first transfer to
``tlast``, a line receive driver, and a monitor of the three transmit ports that counts every ``txN_start`` and
``txN_end``. ``tx_clk`` runs 100 ppm slow, so that a host frame paced too fast gains on the line as much as the
specification allows. Each bench ends on one closing line, and make passes a run only on exit 0 with that line last.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it runs
     - Must show
   * - ``make host-overrun``
     - ``host_overrun_tb`` at 6.667 ns with ``BYTE_TIME`` 273, at 7.5 ns, and at 6.667 ns with 307
     - every frame whole on its port, one start and one end, ``txN_error`` low, ``CUT_THROUGH`` up by one,
       ``STOMPS`` unchanged
   * - ``make host-overrun-smallest``
     - the same at 6.667 ns with ``BYTE_TIME`` 1
     - the same
   * - ``make host-overrun-fails``
     - release 1.5 at the four settings
     - every frame short without an error at 273 and at 1, a pass at 7.5 ns and at 307
   * - ``make gate-rewrite``
     - ``gate_rewrite_tb`` at 6.667 ns
     - every frame whole and inside a window open to its class, with ``F(b + 42) + 11`` cycles left at the new
       setting
   * - ``make gate-rewrite-fails``
     - release 1.5
     - frames that overran their window, and no other failure
   * - ``make gate-rewrite-landing``
     - ``gate_rewrite_tb`` with ``LANDING`` defined, on the RTL
     - the same, judged from the edge at which the new value lands in the design (the fault below)
   * - ``make gate-rewrite-landing-fails``
     - the same on release 1.5
     - frames that overran their window

Host overrun
------------

The largest host frame (2,048 bytes) and a 1,522-byte frame are cut through to tx0, tx1 and tx2 in turn, each to
an idle egress through a unicast table entry. The bench also prints the host pace from byte 64 to the last
transfer and the cycles in which ``host_in_tready`` held the host off.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - Release 1.5
     - Release 1.6
   * - 6.667 ns, ``BYTE_TIME`` 273
     - FAIL: every frame short, ``txN_error`` low, 1,848 of 2,048 and 1,386 of 1,522 bytes, taken at 7.0845 and
       7.0837 ns a byte
     - PASS: 6 of 6 whole, 7.9667 to 7.9701 ns a byte (2,048) and 7.9491 to 7.9583 (1,522)
   * - 7.5 ns, 273
     - PASS: 7.9697 and 7.9688 ns a byte
     - PASS: the same figures
   * - 6.667 ns, 307
     - PASS: 7.9701 and 7.9674 ns a byte
     - PASS: the same figures
   * - 6.667 ns, ``BYTE_TIME`` 1
     - FAIL: 896 of 2,048 and 674 of 1,522 bytes, taken at 3.3335 ns a byte
     - PASS: 6 of 6 whole, 7.9869 to 8.0270 ns a byte

``BYTE_TIME`` 1 is the smallest useful setting: the pace step is ``BYTE_TIME - 1``, so 1 takes the pace off and the
host runs at one transfer a cycle whenever ready is high, while 0 wraps the step to 511. On 1.6 the transmit buffer
alone then holds the frame to the line. On the 1.5 release the first short frame reads::

  SHORT tx0: frame 0 left with 1848 of 2048 bytes, txN_error low
  host-overrun check: period_ns 6.667, BYTE_TIME 273, 6 frames, 0 whole, 6 short without error, 6 failures, failed

Outside make we also ran 1.6 at 7.0 ns with 273 and with 293, and at 6.667 ns with ``tx_clk`` 100 ppm fast. All
three passed.

Gate rewrite
------------

Egress 1 runs a list of three entries: 1,800 cycles open to best effort, 200 closed and 2,400 open. Entry 0 leaves
room for a cut-through frame of ``MAX_FRAME`` = 1,522 by the threshold of 273 (1,685 cycles) and not by that of 307
(1,893). Each trial starts from a core reset, and a 1,522-byte best-effort frame from port 0 to port 1 reaches its
byte 15 a set number of core cycles after the answer to the write. A probe trial of each case measures the time from
the first write's start to that answer. The frame must leave whole, inside one entry open to its class, and with at
least ``F(b + 42) + 11`` cycles of that entry left at byte 15 (cut through) or at its last byte in (stored), with
``F`` at 307 and ``b`` the class's ``MAX_FRAME`` or the frame's length. The list starts between the acceptance and
the answer of the ``GATE_CONTROL`` write, or within the restart bound of a ``cycle_start`` edge, and each edge of a
window is taken at the bound that favours the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Sequence
   * - ``BYTE_TIME`` enable
     - from reset, ``BYTE_TIME`` = 307 and ``GATE_CONTROL.ENABLE`` back to back; byte 15 at 0, 10, 25, 40 and 70
       cycles after the enable's answer
   * - ``MAX_FRAME`` enable
     - the same with ``BYTE_TIME`` already 307 and ``MAX_FRAME`` written from 1,000 to 1,522
   * - running
     - the list restarted by ``cycle_start`` about 60 cycles before, then the write alone; byte 15 at the write's
       answer; the write moves by one core cycle a trial over 24 trials, which meets every phase of the threshold
       passes
   * - running, entry 2
     - the write answered 20 cycles into entry 2 and byte 15 64 cycles later, where the frame must cut through

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.5
     - Release 1.6
   * - ``BYTE_TIME`` and ``MAX_FRAME`` enable, 10 frames
     - all stored, all in entry 2
     - all stored, all in entry 2
   * - running, ``BYTE_TIME``, 24 frames
     - 22 cut through and overran entry 0
     - all stored, all in entry 2
   * - running, ``MAX_FRAME``, 24 frames
     - 14 cut through and overran entry 0
     - all stored, all in entry 2
   * - running, entry 2, 2 frames
     - cut through inside entry 2
     - cut through inside entry 2
   * - closing line
     - 60 frames, 38 cut through, 36 failures
     - 60 frames, 2 cut through, 0 failures, passed

On 1.5 the overruns run from 577 to 737 ns past the close of entry 0::

  OVERRUN BYTE_TIME running, shift 0, byte 15 at 0: the frame left entry 0, its last byte 576.7 ns after the close

The enable case passes on 1.5 as well. 1.5 works a cut-through threshold out again within three passes of 12
cycles, so in our probe the new threshold was in place 17 core cycles after ``BYTE_TIME`` changed in the core and
7 cycles after the list started, earlier than any frame whose byte 15 follows the ``GATE_CONTROL`` answer can be
checked. The interface note of 1.5 allowed 64 cycles of either setting, and 1.5 used far fewer. The fault shows
when the write meets a list that already runs, which the running case covers.

Fault found: one check after the write lands
--------------------------------------------

From the ports, the write reaches the core somewhere between its acceptance and its answer, so the bench above only
judges frames whose byte 15 follows the answer. With ``LANDING`` defined the bench reads two points inside the
design: the edge at which ``byte_time`` or ``max_frame`` takes the new value, and the edge at which port 0's parser
registers the arbiter's answer. It moves byte 15 from 18 to 8 cycles before the write's answer, over four phases,
and judges every frame whose answer is registered after the landing edge. On the first 1.6 RTL six of 88 frames
failed, each decided one cycle after the landing with the old threshold::

  OVERRUN BYTE_TIME running, shift 1, byte 15 at -14, decided 1 cycles after the landing: the frame left entry 0, its last byte 492.6 ns after the close
  gate-rewrite check: period_ns 6.667, 88 frames, 6 cut through, 47 stored, 35 decided before the landing, 6 failures, failed

The overruns were 493 to 510 ns, two with ``BYTE_TIME`` and four with ``MAX_FRAME``. The write's pulse clears
``cut_valid`` at the landing edge, but ``cut_fits`` in the gate scheduler is registered from ``cut_valid``, so the
flag that the arbiter reads in the first cycle after the landing was formed before it, from the old threshold.
``stored_fits`` is formed the same way and probably has the same hole for a stored frame started in that cycle, which
no trial reached. The interface note of 1.6 says that no check is ever made with the old value. The RTL was fixed in
commit 312feb3: the write's pulse also clears ``cut_fits`` and ``stored_fits`` at the landing edge. On that RTL the run
passes and is in CI beside its failing case on 1.5, where the same run fails 52 frames::

  PASS gate-rewrite-landing: gate-rewrite check: period_ns 6.667, 88 frames, 0 cut through, 53 stored, 35 decided before the landing, 0 failures, passed

Surviving mutants 19 and 99
---------------------------

Both survivors of sign-off's draw were proved again with the equivalence checker (``make mutant-proofs``, run record
*Surviving mutants*). Survivor 19 is the 1.1 draw's mutant 16 (``cycle_start_seen`` without its clear) and survivor
99 is its mutant 100 (``read_hold`` left out of ``read_valid`` in receive port 2's buffer), and the patches apply to
both releases unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Claim
     - 1.5 RTL, 2 min 43 s
     - 1.6 RTL, 3 min 27 s
   * - survivor 19 on ``swf_reset_ctrl``
     - equal, 0 s
     - equal, 0 s
   * - survivor 99 on ``swf_top``, every pin and the macro pins
     - equal, 59 s
     - equal, 118 s
   * - bad copy of 19
     - told apart
     - told apart at ``cycle_start_pulse``
   * - bad copy of 99
     - told apart, 67 s
     - told apart at ``cfg_rdata[7]``, 50 s

Survivor 99 is therefore equal to the design at every pin from reset, whatever the inputs do, and no test can fail
it: the parser of port 2 reads ``in_valid`` only with ``!down`` (IDLE, HEADER, DRAIN, and the buffer word of
STREAM), and the read pointer is cleared while the hold is set. The record of 1.5 put it among the bytes left
uncompared after a frame cut by a port reset. Those bytes are the error word, whose data comes from
``memory[read_pointer]`` in both designs, and no sharper comparison there could tell the two apart. For survivor 19
we also give the proof, not a test: its only reader is ``cycle_start_pulse``, which the reset keeps low until the
unreset flop has loaded its reset value, as the run record *Surviving mutants* explains.

Stop-restart, transmit drop and stale word at 7.0 ns
----------------------------------------------------

Run once on the 1.6 RTL at 7.0 ns (tree at ``f04a2f3``):

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Test
     - Result
     - Time
   * - stop-restart, 20 seeds
     - 20 passed, 400 stops, 0 losses, worst recovery 605 ns
     - 35 s
   * - transmit drop, 8 seeds
     - 8 passed, 0 drop failures
     - 5 s
   * - stale-word, 8 seeds
     - 8 passed, 0 stale words
     - 69 s with the skewed run
   * - skewed stale-word, 8 seeds
     - 8 passed, 0 pointer changes (seed 1: 725 of 3,003 resets with a ``clk_core`` edge between the arrivals)
     -

CI
--

CI runs ``host-overrun``, ``host-overrun-smallest``, ``host-overrun-fails``, ``gate-rewrite`` and
``gate-rewrite-fails`` after the pace rounding steps. On this machine they took 1.4, 0.5, 1.7, 2.5 and 2.2 s,
about 8 s in all, with four threads each.

Commands
--------

::

  make host-overrun host-overrun-smallest host-overrun-fails
  make gate-rewrite gate-rewrite-fails
  make gate-rewrite-landing gate-rewrite-landing-fails
  make mutant-proofs
  make stop-restart-rtl STOP_RESTART_PERIOD_NS=7.0
  make tx-drop TX_DROP_PERIOD_NS=7.0
  make stale-word stale-word-skew STALE_WORD_PERIOD_NS=7.0

Not run, and weaknesses
-----------------------

- ``make gate-rewrite-landing`` failed on the first 1.6 RTL (the fault above), and passes on the fixed one.
- The new tests ran on the RTL only, not on a netlist, and the whole bench was not run again on this tree.
- The gate rewrite test judges from the ports only frames whose byte 15 follows the write's answer. Its landing
  variant reads two internal names (``byte_time`` and ``max_frame`` of the top, the parser's ``response_valid``), and
  a change of either name breaks it at compile time.
- The bound within which checks pass again after the write (64 cycles for cut-through, 157 for stored frames) is not
  held tightly: the frame in entry 2 is checked some 80 cycles after the answer.
- The host overrun test does not hold the host pace to a range: at ``BYTE_TIME`` 1 on 1.6 the pace from byte 64 was
  8.0224 to 8.0270 ns a byte for 1,522-byte frames, which the whole bench's host pace check would refuse. The
  frames still left whole, since the transmit buffer, not the host, sets the pace at that setting.
- The transmit drop test still keeps the frame offered right after a core reset to 250 bytes, for the pace of 273
  at 6.667 ns. On 1.6 that limit is no longer needed.
- The mutant proofs were not added to CI (3.5 min).
