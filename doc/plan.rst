Saraburi-SWF plan
=================

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It forwards frames
between two 1 Gb/s ring ports (0 and 1), a branch port (2) and a host CPU port (3). A frame cuts
through as soon as its destination address and VLAN tag have been parsed and looked up. It is
stored and forwarded instead when its egress is busy, when the 802.1Qbv gate of its class is
closed or too short for the class's largest frame, or when its ingress port has seen repeated
FCS errors. The block is one flat level, ``swf``, with the top module ``swf_top``, built on IHP
SG13G2 and signed off at 133.3 MHz. Its function holds at any core period from 6.667 to 7.5 ns,
and a 150 MHz grade is timed as a study (section The 150 MHz grade). What is seen at the ports and registers is specified in the interface note
(Saraburi-SWF interface). This note covers the structure, the clocking, the budgets and the
floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Contents
   * - ``clk_core``
     - 7.5 ns
     - ``clk_core``, west edge
     - parsers, lookup, gate schedulers, arbiter, crossbar, egress, host port, register block,
       core sides of the crossing buffers, clock monitors
   * - ``clk_cfg``
     - 15.0 ns
     - ``clk_cfg``, west edge, ``clk_core`` divided by two, edge-aligned
     - AXI4-Lite slave
   * - ``rx_clk0`` to ``rx_clk2``
     - 7.999 ns (125 MHz + 100 ppm)
     - ``rx_clkN``, south edge
     - input register, packer, write side of the receive buffer
   * - ``tx_clk``
     - 7.999 ns
     - ``tx_clk``, south edge
     - read sides of the transmit buffers, unpackers, output registers

``clk_cfg`` is timed as a clock synchronous to ``clk_core``. Every exchange between the two uses
a four-phase handshake on levels: the slave holds a request until the core answers, and the core
holds its answer until the request falls. A value crossing either way is therefore held for at
least one ``clk_cfg`` cycle, and no phase register is needed. A core reset clears the answer at any
time, so the slave takes it through a synchronizer (section Resets). The receive and transmit clocks are
asynchronous to each other and to the core.

The transmit clock passes a clock gate at its root. The fabric closes the gate on a stop request
once every line egress is idle. The idle report, the stop handshake and the clock monitor run on
the ungated clock.

Modes
~~~~~

- ``func``: ``scan_mode`` and ``scan_en`` at 0.
- ``shift``: ``scan_mode`` and ``scan_en`` at 1. The test clock ``clk_test`` enters on the
  ``clk_core`` pin at 20 ns. A test-clock mux (``swf_clock_mux``) at each other root selects it,
  and every synchronized reset is held deasserted.

Resets
------

Every domain asserts its reset asynchronously and releases it through ``swf_reset_sync`` on its
own clock. ``rst_core_n`` resets the core and, through the port reset requests, the four port
domains (receive 0 to 2 and transmit). ``rst_cfg_n`` resets the AXI4-Lite slave alone.

Each port domain has one reset request in the core domain. It is set by the core reset, by the
port's clock monitor and by the port's bit in ``CONTROL``. The request resets both sides of the
port's crossing buffer together. The port side is reset asynchronously through a reset
synchronizer on the port clock. The core side is held in reset for as long as the request is set,
and then until its synchronized copy of the far pointer reads zero, so that no stale pointer is
ever taken for data.

A clock monitor holds a toggle register on the port clock and a synchronizer on ``clk_core``. It
sets ``clock lost`` once 16 core cycles pass without a toggle, and clears it at the first toggle
seen. The toggle register takes only the chip reset, never the reset that it triggers.

A transmit port has two ways into reset. A ``TX_RESET`` request passes its port reset synchronizer on the free
``tx_clk`` and then three more stages (``request_stages``), so that it acts just after an edge. The first stage may
go metastable and feeds only the second. Once the second is low, the unpacker no longer sees the buffer. No frame
starts then, and a frame that is still open underruns and is stomped with one byte that carries ``txN_end`` and
``txN_error``. The third stage resets the whole transmit domain one edge later, the buffer's read side and the byte
index by their clear pins and the output stage at the next edge. A request that cleared the buffer in the setup
window of an edge could otherwise leave ``txN_end`` set without ``txN_error``, because the output flops would sample
the buffer before and after the clear.

``rst_core_n`` and a lost ``tx_clk`` drop the frame instead, with no ``tx_clk`` edge. The reset controller registers
the tx_clk monitor's lost decision (``tx_lost``) and gives ``tx_drop_n``, the pin ANDed with the inverted decision.
In each transmit port ``tx_drop_n`` does three things:

- it gates the twelve transmit pins, so that they are 0 within the interface note's bound of 3.4 ns, on a path that
  the functional constraints time,
- it clears ``request_stages``, and through them the whole transmit domain, through a reset synchronizer of its own
  (``u_drop_sync``) that asserts at once and releases two free ``tx_clk`` edges after the request ends,
- it clears the output stage through the same synchronizer, so that the pins stay 0 after the gate opens and until
  the domain leaves reset, whether ``tx_clk`` runs or not.

The gate opens when ``rst_core_n`` rises or the decision clears, while the synchronizer still holds the output stage
clear. A drop therefore has to last as long as the synchronizer's clear and the output stage's clear-to-output,
about 2 ns, which every drop far exceeds (at least 60 ns for the pin and several core cycles for a lost clock). In
the shift mode ``rst_core_n`` is blocked, as every reset is, while the transmit pins follow the scan data in
``tx_lost``. Nothing outside samples them then. The bound is not written in that mode: the specification's output
budget of 8.0 ns on every pin there exceeds the longest bound that it allows (7.5 ns), so a bound to the pins could
not be met there by any layout. The path is timed with the shift budget instead.

A core reset holds the write pointer of each transmit buffer as it stands, and the pointer is cleared from the second
``clk_core`` edge after the release, while the transmit domain is still in reset. A zero taken one ``tx_clk`` edge
ahead of the port reset request would let the unpacker read a word that it has already sent. The hold rests on two
registers that the core reset clears, ``core_down`` (set, which holds the pointer) and ``write_live`` (cleared, which
stops the clear). In 1.3 a reset tree that reached ``core_down`` first left a window at the next ``clk_core`` edge,
in which the pointer was cleared during the reset. In 1.4 the clear also needs ``core_down`` through a synchronizer
without reset (``u_down_sync``, two flops on ``clk_core``), so every path from the reset to the clear is ordered by
``clk_core`` edges:

- The reset tree sets ``core_down`` at any time. The synchronizer passes it on at the second edge after that, and
  ``write_live`` must be clear by then: the reset must reach ``write_live`` less than two ``clk_core`` periods
  (15 ns, less the setup time of the pointer flops) after ``core_down``.
- The port reset request, set at once by the pin, sets ``core_down`` at the first edge after the pin falls, and the
  clear could come two edges later: the reset must reach ``write_live`` less than three periods after the pin falls.
- A reset that reaches ``write_live`` first opens no window.

In the final layout the reset's fall reaches ``write_live`` at most 0.51 ns after ``core_down`` at the slow corner,
with the 5% derates, and at most 1.9 ns after the output of the core reset synchronizer, which the pin clears at
once (``make reset-paths``). Both orders hold with more than 10 ns to spare. The first stage of the synchronizer may
go metastable and feeds only the second. For a port reset request the synchronizer delays the clear by two
``clk_core`` edges against 1.3, to the third edge after ``core_down`` rises. The hold lasts at least that long, so the
clear still falls inside it.

The AXI4-Lite slave is cleared synchronously, every register of it but the two response outputs
at the third ``clk_cfg`` edge after ``rst_cfg_n`` asserts. The core samples the request lines as
synchronous signals, so they and every register that decides when they load must change only at
clock edges: a clear at an arbitrary time could load some lines and hold others. The reset
reaches the slave through two flops, because the first can go metastable.

An access is taken only at an edge at which the slave's ready and the master's valid signals
are both high. The slave raises its ready one edge after it sees the valid signals, and a master
in reset drops them at any time, so the slave samples them again at the ready edge. An access
behind the core goes to the core only if they were high then (``handshake_made``), and a local
access is answered only then. Each decision is taken by one flop, so a valid signal that falls at
the edge itself gives the whole access or none of it. Whether a request reaches the core
therefore does not depend on when the clear at the third edge lands.

The AXI protocol wants ``BVALID`` and ``RVALID`` low during a reset, so ``cfg_bvalid`` and
``cfg_rvalid`` are registers of their own that the control port's reset synchronizer clears as
soon as ``rst_cfg_n`` falls. Nothing in the slave reads them. Two internal copies, cleared with
the rest at the third edge, hold a response up for its handshake.

The core reset reaches the slave at any time too, and the slave reads nothing that it clears
except through two-flop synchronizers on ``clk_cfg``: the core reset itself, the core's answer,
and the slave's ready register for addresses behind the core. That register is cleared at once,
so no access behind the core is taken at an edge in a core reset, and the slave issues the
request only once the synchronizer shows that the handshake was made. The answer's data and code
are captured when the synchronizer shows the answer, and count only if the core reset's
synchronizer still shows the core up two edges later: a core reset that fell before the capture
shows by then, and the access ends with ``SLVERR``. The two synchronizers and the wait add five
``clk_cfg`` cycles to every access behind the core, on top of the core's own answer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

- ``rst_core_n``: 8 ``clk_core`` cycles (60 ns). Every register that it clears is cleared asynchronously, the transmit
  pins within 3.4 ns. The length is set by the handshakes that must pass while it is low: two ``clk_core`` cycles
  reach the core through its reset synchronizer and two more the slave through its copy on ``clk_cfg`` (two
  ``clk_cfg`` cycles, four ``clk_core`` cycles), and the port reset requests, set at once by the pin,
  are held by the core reset until its release. No port clock needs an edge during the reset.
- ``rst_cfg_n``: 4 ``clk_cfg`` cycles (60 ns). The slave is cleared at the third edge, within that
  length, and the synchronizer releases it two edges after the reset ends.
- A lost clock and a register request last as long as the clock is lost or the bit is set. A ``TX_RESET`` acts at the
  third free ``tx_clk`` edge after its sampling edge, so a bit that is set for less than four ``tx_clk`` periods may
  end before it acts. The port still resets, because the request is held in the stages, and it leaves reset five
  edges after the request ends.

What a reset of one domain does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_core_n`` alone: all frames in flight are lost, open transmit frames are dropped, the
  table, counters and registers behind the core return to their reset values. The slave holds
  off new accesses behind the core and ends an outstanding one with ``SLVERR``, unless its response
  comes at the first or second ``clk_cfg`` edge after the fall and carries the core's answer
  (interface note, section Registers).
- ``rst_cfg_n`` alone: the slave drops its state at the third ``clk_cfg`` edge. An access in
  progress gets no response, and the master must reset its own side too. An access whose handshake
  the master completes before that edge is carried out whole or not at all, and one whose valid
  signals the master drops before its ready edge is not carried out. Forwarding and the registers
  behind the core are not touched.
- A receive port reset: the frame being received is dropped if it was being stored and ends
  with an error word if it was cutting through, so its copies are stomped or discarded.
- The transmit reset: frames being sent are stomped (``TX_RESET``) or dropped (a lost ``tx_clk``), words granted to
  the line egresses are taken
  and discarded until the reset ends, and stored frames in the line class buffers are discarded.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Storage
   * - ``swf_rx_port``
     - 3
     - ``rx_clkN``, ``clk_core``
     - crossing buffer ``swf_cross_fifo``, 8 words
   * - ``swf_host_rx``
     - 1
     - ``clk_core``
     - input register, 32-to-64 packer, 4-word buffer
   * - ``swf_parser``
     - 4
     - ``clk_core``
     - two header words
   * - ``swf_lookup``
     - 1
     - ``clk_core``
     - two table macros
   * - ``swf_gate_sched``
     - 4
     - ``clk_core``
     - gate list of ``GATE_LIST_DEPTH`` entries
   * - ``swf_arbiter``
     - 1
     - ``clk_core``
     - busy and reservation flags
   * - ``swf_crossbar``
     - 1
     - ``clk_core``
     - output registers
   * - ``swf_egress``
     - 4
     - ``clk_core``
     - two class macros
   * - ``swf_tx_port``
     - 3
     - ``clk_core``, ``tx_clk``
     - crossing buffer, 8 words
   * - ``swf_host_tx``
     - 1
     - ``clk_core``
     - 64-to-32 unpacker, output register
   * - ``swf_cfg``
     - 1
     - ``clk_cfg``
     - AXI4-Lite slave
   * - ``swf_regs``
     - 1
     - ``clk_core``
     - registers and counters
   * - ``swf_reset_ctrl``, ``swf_clock_monitor``, ``swf_tx_clock_ctrl``
     - 1, 4, 1
     - all
     - synchronizers

The wrappers are ``swf_sram_256x64`` (the macro with BIST inputs tied off, ``A_DLY`` at 1 and
``A_BM`` at all ones), ``swf_clock_gate``, ``swf_clock_mux``, ``swf_sync`` and
``swf_reset_sync``. Shared types and sizes are in ``swf_pkg``.

Words
~~~~~

Between units a frame moves as 64-bit words (``word_t``). Byte 0 of a word is ``data[7:0]`` and
goes first on the wire. ``first`` marks a frame's first word, ``last`` its last, and with
``last``, ``count`` gives the valid bytes minus one and ``error`` a bad frame.

Receive
~~~~~~~

The packer gathers bytes into a word and writes it into the crossing buffer. If the buffer is
full when a word is due, the rest of the frame is dropped and an error word ends it as soon as
there is room (``RULE_BREAKS``). The host packer accepts ``host_in_tdata`` into a registered skid
stage, so ``host_in_tready`` is a register. While the parser's frame cuts through to a line port
(``pace``), the host packer takes four bytes in no less than four pace steps of ``BYTE_TIME - 1``
units (1/256 core cycle), which is never slower than the line at ``tx_clk`` + 100 ppm and at most
0.56% faster than it at - 100 ppm (interface note, section Core clock period). At the reset value
this is two words in 17 core cycles, as before. The packer counts a frame whose ``host_in_tvalid`` falls before ``tlast``.

The parser reads the two header words, takes the destination, source and tag, and asks the lookup
for the destinations. It then asks the arbiter for a grant and streams the frame into the
crossbar. It handles one frame at a time. A runt, a frame with no destination left, or a frame
whose port goes down is read out and dropped. If the port goes down while the frame streams, the
parser ends it at once with an error word.

Lookup
~~~~~~

One pipelined engine serves the four ports, one table operation a cycle. The order of service is
destination reads (round robin among ports), then learning, then table commands from the
registers, then aging. The stages are:

#. select the operation, hash, register the table address at the macro pins
#. read both ways (the macros' clock-to-output is 5.2 ns at the slow corner, so the data goes
   straight into registers beside the pins)
#. compare both ways and register the answer

After a core reset the engine first writes empty entries into both ways, one index a cycle,
and answers destination reads as misses without reading the macros. A learning or aging
operation that must change an entry writes it back in a later cycle. The
write takes the table for one cycle, ahead of a new operation. An entry read while its write-back
is pending may be seen before the write, which the interface allows.

Arbiter
~~~~~~~

In one cycle the arbiter takes the requests of the four parsers and the stored-frame starts of
the line egresses, checks each against the gate flags, the busy flag of the egress, the class
buffer reservations and the stop request, and registers its answers together with the new busy
and reservation flags. One frame starts per egress and cycle. The order is scheduled stored,
scheduled cut-through, best-effort stored and best-effort cut-through, with round robin among
ingress ports. A line request that cannot cut through to a destination is stored if the class
buffer is free and dropped otherwise. A host request is answered only when every destination that
is up can take it.

The gate schedulers register three flags per class and egress: gate open, cut-through fits
(``F(MAX_FRAME + 42) + 11`` cycles left) and stored frame fits (``F(stored length + 42) + 11``),
with ``F(n) = ceil(n * (BYTE_TIME + 1) / 256)``. ``F`` is a product, so one serial
multiplier (``swf_window_time``) builds every threshold in passes of 12 cycles, ten of them steps
of one multiplier bit: the cut-through thresholds of the two classes in turn, and a line class
buffer's threshold once its frame's last word is written, round robin among the six buffers and
each followed by a cut-through pass. Four multipliers, one for each egress and one for the
cut-through thresholds, came to 690 cells in synthesis, against 365 for the one. The flags are one cycle old when used, which the allowance covers.

A line egress is busy from its grant until the frame's last word is in the transmit buffer and
that buffer holds at most one word. The transmit port then keeps 20 byte times from the last byte
to the next start by itself. Granting this early lets back-to-back frames at line rate cut
through. The allowance has a wire part and a core part. The wire part, 42 bytes, is the residue
of the previous frame (at most 16 bytes), the gap and preamble (20 bytes) and the six ``tx_clk``
edges of the transmit stages. The core part, 11 cycles, is the grant bound of the interface note:
the flag's age, the grant register and the four cycles to the transmit buffer, six in all, with
the five cycles of headroom that the latency leaves at 150 MHz. The two parts are added, which is
more than the worst case, where the path to the wire runs under the residue and the gap. In
release 1.4 the allowance was 44 cycles with a byte counted as 16/15 cycles, which only holds at
7.5 ns.

Crossbar
~~~~~~~~

Each of the four outputs moves one word per core cycle. An output serves, round robin, the
ingress ports whose current word still has it as a destination, and registers the word with its
ingress port and target (bypass, or the buffer of the frame's class). The parser keeps a word
until every destination has taken it.

Egress
~~~~~~

A line egress writes bypass words straight into the transmit buffer and buffer words into the
macro of their class. A stored frame with a bad end, or one longer than the buffer, is
discarded. A complete good frame is offered to the arbiter and read out once it is granted, at
most as fast as the transmit buffer drains. The host egress uses each class macro as a ring. It
accepts a new frame while the ring has 192 free words, and reads frames out as soon as their first
word is in, scheduled class first, whenever the host port's gate of that class is open. A line
egress whose transmit domain is in reset takes and discards its words.

Transmit
~~~~~~~~

The transmit port unpacks words into bytes. It starts a frame only when its first word is in and
20 byte times have passed since the last byte of the previous frame. If the buffer is empty when a
byte of an open frame is due, it stomps the frame in that cycle and discards the rest.

Internal handshakes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Between
     - Signals
     - Rule
   * - receive buffer to parser
     - ``in_valid``, ``in_word``, ``in_read``
     - show-ahead; ``in_read`` pops the head word
   * - parser to lookup
     - ``lookup_valid``, ``lookup_accept``, then ``lookup_done`` with ``lookup_mask``
     - valid and ready; one request outstanding per port; the mask leaves out the ingress port
   * - parser to lookup
     - ``learn_valid``, ``learn_accept``
     - valid and ready, no answer
   * - parser to arbiter
     - ``request_valid`` with mask and class, then ``response_valid`` with ``response_bypass`` and
       ``response_store``
     - the request is held until the response, which comes a cycle or more later
   * - parser to crossbar
     - ``xbar_valid``, ``xbar_word``, ``xbar_dest``, ``xbar_bypass``, ``xbar_class``, ``xbar_taken``
     - ``xbar_dest`` lists the outputs still to take the word; ``xbar_taken`` is given in the
       cycle an output takes it
   * - crossbar to egress
     - ``out_valid``, ``out_word``, ``out_target``, ``out_ingress``
     - registered, one word a cycle, no back-pressure
   * - egress to arbiter
     - ``egress_done``, ``buffer_release``, ``stored_ready``, ``stored_bytes``, ``host_accept``, and
       ``grant_start`` back
     - ``egress_done`` clears busy; ``buffer_release`` clears a reservation (host: the last word
       of a frame is in the ring)
   * - egress to transmit port
     - ``tx_write``, ``tx_word``, ``tx_level``
     - ``tx_level`` is the fill seen by the core side, 0 to 8
   * - slave to register block
     - ``request_valid``, ``request_write``, address, data, strobes, then ``response_valid`` with
       data and code
     - four-phase; after a core reset a request already high is ignored until it has fallen; the
       slave takes the answer through a synchronizer

Latency and throughput
----------------------

Cut-through latency counts from the ``rx_clk`` edge that captures the last VLAN tag byte (byte
15) to the ``tx_clk`` edge that launches the first byte out, with the egress idle and the gate
open.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
     - ns
   * - packer and buffer write
     - rx
     - 2
     - 16.0
   * - write pointer synchronizer
     - core
     - 3
     - 22.5
   * - buffer read and parse
     - core
     - 1
     - 7.5
   * - wait for the destination reads of three other ports
     - core
     - 3
     - 22.5
   * - hash and table address register
     - core
     - 1
     - 7.5
   * - table read into the pin registers
     - core
     - 1
     - 7.5
   * - way compare and decision
     - core
     - 1
     - 7.5
   * - arbiter grant
     - core
     - 1
     - 7.5
   * - head word, crossbar, egress
     - core
     - 3
     - 22.5
   * - wait for a crossbar slot
     - core
     - 1
     - 7.5
   * - read side synchronizer
     - tx
     - 3
     - 24.0
   * - unpacker and output register
     - tx
     - 2
     - 16.0
   * - Total
     -
     -
     - 168.5

The specification allows 190 ns, which leaves 21.5 ns, or two core cycles, for stages that
placement may call for. The stages through the table read are fixed.

A minimum frame at line rate takes 84 byte times (672 ns), so each line port needs a decision
every 89 core cycles. A destination read waits at most three cycles behind the other ports, and
the decision follows four cycles after the read is issued. The bench cannot see the lookup
request or the decision, so it bounds the decision time from above at the ports: for each frame
that cuts through under the sustained workload it takes the whole latency from byte 15 in to the
first byte out, in core cycles rounded up, and prints the largest as ``FIGURE decision_cycles``.
The true decision time is shorter by the fixed steps before the request and after the decision.

At 6.667 ns the same stages take 15 core cycles (100.0 ns) and 56.0 ns on the line clocks, 156.0 ns
in all, which leaves 34 ns, or five core cycles, under 190 ns. The interface note's pipeline
bounds keep those five cycles as headroom (section Core clock period, Pipeline bounds).

The 150 MHz grade
-----------------

The next grade runs ``clk_core`` at 6.667 ns and ``clk_cfg`` at 13.334 ns, still divided by two
with rising edges aligned. The line clocks, the scan shift clock, every port budget in ns, the
uncertainties, skew and insertion limits, the 190 ns latency, the 2 us recovery, the IR drop, the
outline and the pins stay as they are. The grade's limits stand beside the 133.3 MHz ones as the
specification's limits of the 150 MHz grade. Its longest timing bound is one core period, 6.667 ns,
in every mode, and its decision goal is 100 core cycles (672 ns, a minimum frame with preamble and
gap).

Release 1.5 makes the function right at any core period from 6.667 to 7.5 ns and every change that
the ports and registers will show at 150 MHz:

- ``BYTE_TIME`` tells the gate check and the host pace the core period (interface note, section Core
  clock period). At its reset value the 133.3 MHz function is that of 1.4, apart from the gate
  check's allowance and rounding and the later start of a stored frame (section Release).
- Every count of core cycles that a pipeline stage sets is a bound with five cycles of headroom.
- ``host_out_tready`` reaches four flops, where it reached 40 in 1.4, so its input path closes at
  6.667 ns (interface note, Host out).
- The transmit drop is 3.4 ns at both grades, which fits one 6.667 ns period with the pins' 3.2 ns
  output delay.

The constraints take the core period from one variable (``core_period``, from the environment
variable ``CORE_PERIOD`` when the sign-off configuration sets it, else 7.5 ns), and derive the
``clk_cfg`` waveform and every bound of one core period from it in both modes. The flow reads the
same variable (``CORE_PERIOD`` in make, 6.667 ns from release 1.6), so the layout is built, repaired
and closed at 150 MHz and signed off at both grades from one final DEF and GDS.

Release 1.5's layout, built at 7.5 ns, met 6.667 ns by 0.398 ns, but the same RTL's worst paths had
moved by up to 0.8 ns between the 1.4 and 1.5 layouts. Built at 6.667 ns, the 1.5 RTL met it by
only 0.004 ns, on a crossbar path whose last 390 um ran from the word multiplexer to the output
register. Release 1.6 takes that variance out by design (run record *Layout of release 1.6*):

- each crossbar output register is placed on its word multiplexer after global placement, so the
  long wire lies in the next cycle, which has about 4 ns to spare;
- each quarter of a crossbar output word has its own copy of the round-robin grant, kept apart in
  synthesis, in place of one select tree over the 70 multiplexers.

Two further changes were tried and dropped because their paths showed no gain: the host receive
side's word-present flag as a register, and each parser's arbiter request as a register. Neither
the arbiter's registered grant nor a registered hit per lookup way was needed, so no cycle was
added at any port and the latency tables are those of 1.5.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, sized so that the cells and macros as
placed fill 52% of the core. The first routed layout (run route_2) held 926,531 um2 of standard
cells without fill, 41% more than synthesis gave, after scan, clock trees and repair. With the
macros' 931,805 um2 that asks for a core of 3.574 mm2. On whole sites (0.48 um) and rows (3.78
um), with margins of 7.68 and 7.56 um, the core is 2,683.68 by 1,334.34 um and the die 2,699.04
by 1,349.46 um (3.642 mm2). This outline is frozen in the floorplan script.

The ten macros (784.5 by 118.8 um each) stand R0 in two columns of five, 10 um in from the west
and east core edges, with their pins facing down into channels of about 80 um that open toward the
centre. The 10 um strip holds no row and, with the die margin, carries the vertical wires that pass
a column between its channels.
Egress ports 0 and 1 are in the west column and 2 and 3 in the east, above their own south pins.
The table ways top the columns, next to the lookup in the centre. The centre holds the parsers,
lookup, arbiter, crossbar and gate schedulers, and stays open to the south band, which holds the
receive and transmit ports, the host port and the slave. Metal1 to Metal4 cannot cross a macro,
so every macro keeps an open pin edge.

Pins follow the MAC row's frozen order along the south edge, west to east: port 0 (``rx_clk0``,
``rx0_*``, ``tx0_*``), port 1, ``tx_clk``, port 2, ``host_in_*``, ``host_out_*``, ``cfg_*``. The
clocks, resets, ``cycle_start`` and the scan pins are on the south part of the west edge. The
order is one committed file that the pin script reads.

Power and routing
-----------------

Signals use Metal1 to Metal5. The block's grid is Metal1 rails under TopMetal1 straps over the
whole core, with Metal5 straps over each macro that cross its Metal4 supply pins. ``VDDARRAY!``
joins ``VDD``. The supply pins are on TopMetal1, and TopMetal2 is left to the chip. The chip's
grid shares the 3% IR-drop limit with the block, so the block keeps its own drop well below it.

Clock structure
---------------

``clk_core`` and ``clk_cfg`` enter at the south end of the west edge. Each has a trunk to the
middle of the core and a balanced tree below it, and the two trees are balanced to each other.
Skew is at most 0.6 ns in each domain and between ``clk_core`` and ``clk_cfg``, and insertion at
most 3.0 ns at the slow corner. The test-clock muxes and the ``tx_clk`` stop gate sit next to
their root pins.

A sink is every clock pin that a tree ends on: the flops, the enables of the lockup latches and the
ten SRAM clock pins. Skew counts every sink, at the slow and the fast corner.

The SRAMs need 0.35 to 0.40 ns of hold on their inputs at the fast corner and 0.75 to 0.85 ns at the
slow one. Clocked like the registers, that took 1,373 delay cells in release 1.1. They are clocked
from the end of the ``clk_core`` trunk through a branch of their own, one strong buffer for each
macro column and one beside each SRAM, and the branch is delayed until the SRAMs lead the registers'
mean by about 0.36 ns at the slow corner. That lead is what the skew bound leaves once the registers'
own spread is counted, and the read paths, which bind, gain it. The registers that launch the worst
hold path into each SRAM input are clocked as late as the latest register allows, on leaves split
off for them. What hold remains is repaired on the SRAM inputs, where it takes about one delay cell
an input (run record *Clock trees of release 1.3*).

In the shift mode the test clock reaches the receive and transmit trees through a chain of strong
buffers along the south edge from the ``clk_core`` pin to the test inputs of their muxes. The chain
is faster than any leg needs, and each leg gets delay cells at its mux until the centre of its
sinks' arrivals meets that of ``clk_core``, so that each port tree's spread lies inside the wider
spread of ``clk_core``. The ``clk_cfg`` tree is already balanced to ``clk_core`` in the functional
mode, so its mux takes the test clock straight from the pin. The ECO stage adds a delay cell to any
leg that leads ``clk_core`` by more than 0.1 ns after routing.

The receive and transmit trees were planned to stay in the south band. In the layout the placer
spreads the receive and transmit logic up to about 1,000 um from the south edge, next to the
egress channels it talks to, and the trees follow it. A fence that held the port units in the band
made global routing fail (run south_band), so the trees are left as placed. Their skew is still
under 0.15 ns.

Scan
----

Every flop is a mux-D scan flop. The eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are
declared in the RTL with the outputs tied low, and stitched by location after the first global
placement. A chain keeps to one clock tree or crosses to another through a lockup latch, and no
chain ends on the first stage of a synchronizer. Nor does a chain end on a flop without a reset or
on one whose data comes from a memory macro, so that ``scan_out`` is known after a reset in the
functional mode. Shift runs at 50 MHz.

RTL freeze
----------

The RTL was frozen at the commit "Clear the address table after a core reset". It changed once
since, in "Transmit port: reset the tx_clk domain from two stages after the request", for the
design review's finding that a transmit reset in the setup window of a ``tx_clk`` edge could end
a frame without ``txN_error``. A later change to the RTL needs a reason from a report, a review or
a failing test.

Release 1.1 changed the RTL as an ECO on the released layout, with ``rtl/`` left as released and its
changes kept as a patch that make applied to a copy (commit fb682e2). The reason is the open item
of 1.0 that the first stage sampling the transmit reset request fed the frame-start logic, and
the project's synchronizer check then found the same fault at ``reset_seen`` in the control slave.
The transmit port has a third request stage, and the second one holds off frame starts and hides
the buffer from the unpacker. The control slave clears its request lines through a second flop.
At the pins, a frame may now start one ``tx_clk`` edge later in a transmit reset and the transmit
domain leaves reset one edge later, while the stomp comes at the same edge as in 1.0 (interface
note, section Resets and lost clocks).

Release 1.2 changes the RTL for the power record of release 1.1 (run record *Power and cells of release 1.1*),
without a change of function. Clock gates stand in front of the register groups that hold their value, and each
gate in front of registers with a reset also opens while the core is in reset (``core_in_reset``), so that the
simulator, which sees no falling reset edge when a run starts in reset, applies the reset at the clock edges, and
the registers need no hold path. The 1.1 patches are now part of ``rtl/`` and ``tb/``, and ``make rtl-proof`` proves
the RTL equal to that of 1.1 (record *Clock gating of release 1.2*).

Release 1.3 changes the RTL for an item that has been open since release 1.0, where it was found by reasoning: the
stale word of a transmit buffer after a core reset, which a directed test now shows (run record *Stale word at a core
reset*). A core reset no longer clears the write pointer of a transmit buffer at once. The pointer holds through the
reset and is cleared from the second ``clk_core`` edge after the release. Nothing changes at the pins while
``rst_core_n`` stays high, and in a core reset no stale word goes out (interface note, section Resets and lost
clocks). ``make rtl-proof-1.2`` proves the RTL equal to that of 1.2 register by register outside the transmit
buffers' write pointers, and at the outputs of a transmit port from a reset in which ``tx_clk`` gives four edges,
with ``tx_clk`` at most twice as fast as ``clk_core`` (run record *RTL proof of release 1.3 against 1.2*).

Release 1.4 changes the RTL for two findings of the review of 1.3 (rows V13 and V4). A fall of ``rst_core_n`` and the
lost decision for ``tx_clk`` drop the transmit ports without a ``tx_clk`` edge (section Resets, and the interface
note, section Resets and lost clocks), and the stale-word hold waits for ``core_down`` through a synchronizer. Each
is shown by a directed test that fails on the 1.3 RTL (run record *Transmit reset tests for release 1.4*), and the
testbench changed only where the specification did (run record *Testbench for the transmit drop of release 1.4*).
``make rtl-proof-1.3`` proves the RTL equal to that of 1.3 register by register outside the 37 changed registers,
with ``rst_core_n`` high and ``tx_lost`` low (run record *RTL proof of release 1.4 against 1.3*). The change adds 13
flops and a gate at each of the 36 transmit pins, and synthesis gives 28,720 cells, 151 more than for 1.3.

Release 1.6 changes the RTL for finding H1 of the review of its plan and for the crossbar's select. A host frame
that cuts through waits while its line port's transmit buffer holds four words or more, so the buffer never loses
a word at any ``BYTE_TIME``, and a write to ``MAX_FRAME`` or ``BYTE_TIME`` holds the gate checks until the new
thresholds are ready (interface note, section Core clock period). Each is shown by a test beside the testbench
that fails on the 1.5 RTL (run record *Testbench for release 1.6*). The crossbar change adds no cycle and no change
of function (run record *RTL proof of release 1.6 against 1.5*).

Release 1.7 changed what ``ID`` reads and nothing else: ``ID[31:8]`` stays 0x535746 and ``ID[7:0]`` holds the
design's revision (interface note, section Revision). It was made as a metal-only ECO on the 1.6 layout, with the
change as the patch ``eco/rtl.patch`` on the 1.6 RTL, which its release commit applies. The test ``make revision``
reads ``ID`` as the first access after each reset of the control port and of the core, and during a core reset.

Release 1.8 changes the RTL for six faults of 1.7, and ``ID`` reads revision 0x03. The host parser holds a cut-through
host frame's next word only while a transmit buffer that it feeds would not take it, counting the words on their
way, so a broadcast that one line port starts late no longer runs dry on the others; the host pace balance is kept
within three of the current steps, so a write of a much smaller ``BYTE_TIME`` no longer holds a frame in flight
until its line runs dry; each transmit port counts a stomped frame once, whether it ran dry, ended on an error word,
or both; and the control slave takes the resets of both domains as section Resets gives. Each fault has a test
beside the testbench that fails on the 1.7 RTL, and the two reset crossings a structural check that finds them in
the 1.7 netlist (run record *Faults of release 1.7*).

Release 1.9 mends one fault of 1.8, and ``ID`` reads revision 0x04. ``cfg_bvalid`` and ``cfg_rvalid`` are cleared at
once by a reset of the control port, as section Resets gives, where 1.8 kept them running until the third ``clk_cfg``
edge. The test beside the testbench fails on the 1.8 RTL (run record *Faults of release 1.8*).

Release 1.10 mends one fault of 1.9, and ``ID`` reads revision 0x05. The control slave takes an access only if the
master's valid signals are high at its ready edge, as section Resets gives, where 1.9 took that edge as a handshake
and could send the core a write that a master in reset never made. A run of the testbench fails on the 1.9 RTL (run
record *Faults of release 1.9*).

Sizing
------

``GATE_LIST_DEPTH`` sets the gate-list entries per port, 4 to 16 allowed. The first synthesis at
the default of 8 came to 30,918 cells (make synth, counted by unit below), 82 from the planned
31,000, and a depth of 4 or 12 moves the count by about 900 cells. We keep 8. The count is the
synthesized netlist, which holds 30,961 standard cells since the transmit reset was moved to two
``tx_clk`` stages. The routed layout ``route_12`` holds 41,629 standard cells without fill. Scan
adds no cells, since the flops are swapped for their scan twins, and on top come 7,383 fanout and
repair buffers, 2,554 clock tree cells, 1,786 hold buffers and delay cells, 901 tie cells at the
SRAM test and mask pins and at the registers without a reset, and 271 port buffers, while repair
takes out about 2,200 of the buffers that synthesis placed. No depth from 4 to 16 brings the
routed figure near 31,000. The causes of each class are traced in the run record *Standard cells
by class*.

Release 1.2 synthesizes to 28,644 standard cells, fewer than 1.1 because the gated registers have no hold paths,
and its layout holds 36,349 without fill and spare cells (run record *Standard cells by class*).

The size check of the specification's limits bounds the block at 62,000 cells. That figure is a
ceiling at twice the planned count, because synthesis settings alone move the count by about half.
The planned size, about 31,000, is met by the synthesized count: 30,961 standard cells in release
1.0 and 31,004 in release 1.1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells, all instances
   * - ``swf_gate_sched``
     - 4
     - 4,951
   * - ``swf_tx_port``
     - 3
     - 4,329
   * - ``swf_regs``
     - 1
     - 4,015
   * - ``swf_egress``
     - 4
     - 3,475
   * - ``swf_rx_port``
     - 3
     - 3,122
   * - logic kept at the top level
     -
     - 2,750
   * - ``swf_parser``
     - 4
     - 2,012
   * - ``swf_lookup``
     - 1
     - 1,917
   * - ``swf_crossbar``
     - 1
     - 1,631
   * - ``swf_host_rx``
     - 1
     - 1,078
   * - ``swf_arbiter``
     - 1
     - 696
   * - ``swf_host_tx``
     - 1
     - 410
   * - ``swf_cfg``
     - 1
     - 390
   * - monitors, reset control, stop control, clock muxes
     - 11
     - 142
   * - Total
     -
     - 30,918

Power and area
--------------

Release 1.2 is a new layout of the 1.1 function that drops in for 1.1 at the chip: the same outline, pins, pin
shapes and pin order, with new timing models. Its aim is to recover power and cells. The run record *Power and
cells of release 1.1* measured where they went, and each fix below is made at its cause.

.. list-table::
   :header-rows: 1

   * - Cause in 1.1
     - Fix in 1.2
     - Expected saving
   * - 5,947 flops on free-running clocks, 5,829 of which load a new value in under 10% of the cycles, draw
       32.9 mW at their clock pins (two thirds of the 51.3 mW)
     - clock gates in the RTL on the register groups that hold their value, behind ``swf_clock_gate`` with
       ``scan_en`` as test enable, enables from the load conditions that the RTL already has; a gate in front of
       registers with a reset also opens while the core is in reset, so that its registers need no hold path
     - about 12 mW for the 2,234 flops gated, and about 2,100 cells of hold paths
   * - timing-driven placement kept the buffers of its trial repair, 6,600 ``rebuffer`` cells of which none sat on
       a path with less than 0.5 ns of slack
     - placement judges with the repair but keeps none of it, and the repairs after placement buffer what the
       limits and timing need
     - about 5,000 cells, under 0.2 mW
   * - the SRAMs, clocked with the registers, need 0.34 to 0.41 ns of hold at the fast corner, which took 1,373 delay
       cells on their inputs
     - the SRAMs are clocked from a branch of their own at the end of the ``clk_core`` trunk, about 0.35 ns ahead
       of the registers at the fast corner, which the read paths (the binding ones) gain and the input paths give up
       from their slack
     - about 1,300 cells
   * - the scan enable (1,653 buffers) and the resets (1,209) were buffered by repair passes at several stages
     - buffer trees at a fanout of 8, built by location in a stage of their own after scan stitching and kept from
       later repair
     - about 700 cells
   * - the tree builder aims its leaves at the libraries' pace of 40 ps, which took ``clk_core`` to 16 levels and
       about 2,300 cells, with leaves of 7 sinks to leave room for an SRAM
     - leaves at 80 ps and 8 sinks, since the SRAMs have their own branch
     - about 450 cells and 1 mW
   * - tie cells at the SRAM mask pins reach 40 um, which leaves 3.8 pins to a tie cell
     - a reach of 100 um, so that 8 neighbouring pins of one level share a tie cell
     - about 80 cells

The goals of 1.2 are the project's own, beside the specification's limits: at most 46.0 mW on the sign-off
workload at the typical corner (10% below 1.1), at most 37,500 placed standard cells without fill and spare cells
(10% below 1.1's 41,715), and every target of the specification met as in 1.1. The power goal is a ``[[goal]]`` of
the sign-off configuration, and so is the cell goal, on sign-off's count of placed cells, which takes in the
spare cells. ``make cell-classes`` gives the count without them.

A new set of base layers also carries spare cells for later metal-only fixes: groups of 16 cells (two scan
flops with reset, two-input NAND, NOR, AND, OR, a mux, an XOR, two inverters, two buffers and four tie cells), named
``spare_*``, about 1% of the cells. Groups are placed by query over the core in proportion to the logic, with
groups in reach of every transmit port's write-side registers and pins, so that a synchronous clear of a transmit
buffer's write side can be made in metal alone. Their inputs are tied low, their outputs open, and they are outside
the scan chains.

Release
-------

Release 1.10 mends the control slave's handshake in the RTL, so it is a new layout from ``rtl/``, laid out and
closed at 6.667 ns with the flow, spare groups, floorplan, pins and constraints of 1.9. It drops in for 1.9 at the
chip: ``signoff/swf_1_10_150.toml`` (150 MHz) and ``signoff/swf_1_10.toml`` (133.3 MHz) judge one final DEF and
filled GDS, each with ``[frozen]`` from the 1.9 final DEF, which ``make release RELEASE=1.9`` builds at its release
commit, and ``signoff/swf_1_10_density.toml`` keeps TM2.c as its one pending row. From this release the goal of
placed cells is 38,500 and that of ``clock_skew_ns`` 0.47 ns (run record *Layout of release 1.10*). The clock tree
stage takes out the buffers that earlier repairs left between the control port's reset synchronizer and the two
response output flops, and buffers that net once, because no timing passes the reset pins on the clear of
``cfg_bvalid`` and ``cfg_rvalid``.

Release 1.9 mended the control slave's response outputs in the RTL and was a new layout from ``rtl/`` with the flow,
spare groups, floorplan, pins and constraints of 1.8, frozen to the 1.8 layout in the same way.

Release 1.8 mended faults of the host pace, the stomp count and the control slave's reset crossings in the RTL,
which reach units across the block, so it was a new layout from ``rtl/``, laid out and closed at 6.667 ns as 1.6 was,
with the spare groups, floorplan, pins and constraints of 1.6. It dropped in for 1.7 at the chip: ``signoff/swf_1_8_150.toml``
(150 MHz) and ``signoff/swf_1_8.toml`` (133.3 MHz) judged one final DEF and filled GDS, each with ``[frozen]`` from the
1.7 final DEF, keeping ports, pins, pin order and outline, and ``signoff/swf_1_8_density.toml`` keeps TM2.c as its one
pending row. Release 1.7, a metal-only ECO on the 1.6 database, is built with its ECO stage at its release commit
(``make release RELEASE=1.7``); its scripts and patches stay in the tree outside the build.

Release 1.6 is the 150 MHz grade: a new layout of the 1.6 RTL on the outline, pins, pin shapes and pin order of
1.5, built, repaired and closed at 6.667 ns, with the clock, fill and spare-cell design of 1.5. The crossbar's output
registers are placed on their multiplexers after global placement, and setup repair may take out buffers that no
path needs (run record *Layout of release 1.6*). ``make signoff`` judges the one final DEF and filled GDS with two
release configurations, ``signoff/swf_150.toml`` at 150 MHz and ``signoff/swf_1_6.toml`` at 133.3 MHz, each of
which holds ports, pins, pin order and outline to the 1.5 final layout that ``make release RELEASE=1.5`` builds, and
with ``signoff/swf_1_6_density.toml``, whose one pending row is TM2.c. Both release configurations carry the goals
of power (46.0 mW), placed cells (38,000 with the spares, for the faster clock's repair and the crossbar's grant
copies) and ``clock_skew_ns`` (0.45 ns), and ``swf_150`` a setup slack of at least 0.20 ns at the slow corner. On the
release layout the setup slack at 6.667 ns is 0.524 ns as extracted and 0.470 ns with the fill's capacitance.

Release 1.5 is a new layout of the 1.5 RTL on the outline, pins, pin shapes and pin order of 1.4, with the fill and
spare-cell design of 1.4 and two changes to the clock tree: each SRAM column is aimed at a lead of 0.28 ns over the
registers' mean, and each SRAM's leaf buffer stands at the column's inner edge, so the SRAMs of a column arrive
together (run record *Spread of clk_core over every sink*). Its function holds at any core period from 6.667 to 7.5
ns, and at the reset value of ``BYTE_TIME`` the 133.3 MHz function is that of 1.4 except where section The 150 MHz
grade says. The fit decisions that move at 7.5 ns are these:

- a cut-through or stored frame of ``b`` bytes needs ``ceil((b + 42) * 274 / 256) + 11`` cycles left, where 1.4 asked
  for ``b + (b >> 4) + (b >> 6) + 44``. Frames of up to about 1,500 bytes need more time left than in 1.4 (12 cycles
  more at 64 bytes, 1 more at 1,522), and longer ones slightly less;
- a stored frame's check is ready 13 to 37 cycles after its last word is written, where 1.4 took 3, or up to 157
  when all six line buffers wait together;
- a write to ``MAX_FRAME`` applies to cut-through checks within 64 cycles, where 1.4 took 2.

The host pace keeps its average of two words in 17 cycles, with the words spaced by a balance in place of fixed
phases, and ``host_out`` keeps its cycle timing through the two-entry buffer. ``make signoff`` builds release 1.5
with ``signoff/swf_1_5.toml``, its release configuration, beside ``signoff/swf_1_5_density.toml``, with TM2.c as its
one pending row. The release configuration holds ports, pins, pin order and outline to the 1.4 final layout, which
``make release RELEASE=1.4`` builds from its release commit, and keeps the three goals of 1.3 and 1.4.
``signoff/swf_150.toml`` times the same layout at 150 MHz and runs the testbench at 6.667 ns, as a study.

Release 1.4 is a new layout of the 1.4 RTL on the outline, pins, pin shapes and pin order of 1.3, with the clock,
fill and spare-cell design of 1.3. A metal-only change of 1.3 was studied first and does not fit: each transmit port
needs 12 pin gates at its output buffers, where its spare cells give 3, and spare cells taken at any distance miss
the drop bound by up to 4.755 ns (run record *ECO study of release 1.4 on the 1.3 layout*). ``make signoff`` builds it
with ``signoff/swf_1_4.toml``, its release configuration, beside ``signoff/swf_1_4_density.toml``, which runs the
density rules on the same layout with TM2.c as its one pending row. The release configuration holds ports, pins, pin
order and outline to the 1.3 final layout, which ``make release RELEASE=1.3`` builds from its release commit, and
keeps the three goals of 1.3.

Release 1.3 is a new layout of the 1.2 design with the stale word fixed, skew met over every clock sink and the GDS
filled to the kit's density rules, built by ``make signoff`` with ``signoff/swf_1_3.toml``, its release
configuration, beside ``signoff/swf_1_3_density.toml``, which runs the density rules on the same layout. The block
draws nothing on TopMetal2, the chip's layer, so the density configuration keeps TM2.c open as the chip's rule. It
drops in for 1.2: the release configuration holds outline, pins, pin shapes and pin order to the 1.2 final layout, which ``make release
RELEASE=1.2`` builds from its release commit. It keeps the two goals of 1.2 and adds one of its own, a spread of the
test clock in the shift mode of at most 0.45 ns by sign-off's ``clock_skew_ns`` (1.1 had 0.324 ns, 1.2 0.598 ns).

Release 1.2 is a new layout of the 1.1 function with the clock gates above, built by ``make signoff`` from the
committed files with ``signoff/swf_1_2.toml`` as its configuration. That configuration holds the outline, pins,
pin shapes and pin order to those of the 1.1 final layout, which ``make release RELEASE=1.1`` builds from its release
commit, and carries the goals of this section. The README gives its figures against 1.1.

Release 1.1 is the layout of release 1.0 with the ECO stage ``flow/rtl_eco.tcl`` applied to its
routed database, and that commit's ``make signoff`` builds it from its committed files with
``signoff/swf_1_1.toml`` as its configuration. The README gives its figures and the changes at the
pins, and the run record *Release 1.1 ECO* the patch and its frozen figures.

Release 1.0 is the layout ``route_12``, built from the design files of commit 65217af. Its whole
sign-off run and the release run (``--release``) both ended in SIGNOFF PASS, the latter with 30
checks passed and its figures within 2% of the recorded run list. The README gives the figures,
the open items and the hand-off views of the release.
