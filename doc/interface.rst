Saraburi-SWF interface
======================

The fabric ``swf_top`` switches Ethernet frames between two ring ports (0 and 1), a branch
port (2) and a host port (3). This note gives everything that is seen at the ports and in the
registers. A testbench should be able to check the block from this note and the latency and
decision bounds in the plan.

Ports
-----

Line port ``N`` is 0, 1 or 2. Every input and output of the line ports, the host port and the
control port is registered inside the block. The host stream's outputs (``host_out_t*``) are the one
exception: they leave a two-entry output buffer through a multiplexer whose select is a register
(section Frames, Host out).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, any period from 6.667 to 7.5 ns (signed off at 7.5 ns); also the test clock in
       scan shift
   * - ``clk_cfg``
     - in
     - 1
     -
     - control clock, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - control-port reset, active low
   * - ``cycle_start``
     - in
     - 1
     - async
     - rising edge restarts every enabled gate list at entry 0
   * - ``rx_clkN``
     - in
     - 1
     -
     - receive clock of line port N, 125 MHz
   * - ``rxN_data``
     - in
     - 8
     - ``rx_clkN``
     - receive byte
   * - ``rxN_valid``
     - in
     - 1
     - ``rx_clkN``
     - byte valid
   * - ``rxN_start``
     - in
     - 1
     - ``rx_clkN``
     - with ``rxN_valid``, first byte of the destination address
   * - ``rxN_end``
     - in
     - 1
     - ``rx_clkN``
     - with ``rxN_valid``, last byte of the frame (last FCS byte)
   * - ``rxN_error``
     - in
     - 1
     - ``rx_clkN``
     - with ``rxN_end``, the frame has a bad FCS
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock of all line ports, 125 MHz
   * - ``txN_data``
     - out
     - 8
     - ``tx_clk``
     - transmit byte
   * - ``txN_valid``
     - out
     - 1
     - ``tx_clk``
     - byte valid
   * - ``txN_start``
     - out
     - 1
     - ``tx_clk``
     - first byte of a frame
   * - ``txN_end``
     - out
     - 1
     - ``tx_clk``
     - last byte of a frame
   * - ``txN_error``
     - out
     - 1
     - ``tx_clk``
     - with ``txN_end``, the frame is stomped
   * - ``host_in_t*``
     - in
     - 32+4+1+1+1
     - ``clk_core``
     - AXI4-Stream slave: ``tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
   * - ``host_in_tready``
     - out
     - 1
     - ``clk_core``
     - AXI4-Stream ready
   * - ``host_out_t*``
     - out
     - 32+4+1+1+1
     - ``clk_core``
     - AXI4-Stream master: ``tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
   * - ``host_out_tready``
     - in
     - 1
     - ``clk_core``
     - AXI4-Stream ready
   * - ``cfg_*``
     - in/out
     -
     - ``clk_cfg``
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``cfg_wstrb[3:0]``, no PROT
   * - ``scan_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - scan chain outputs, low until the chains are stitched

Frames
------

A frame is carried from the first byte of the destination address to the last FCS byte. The
fabric neither checks nor changes the FCS, and it never adds or removes a VLAN tag. Frames of
16 to 2,048 bytes are switched. A frame of fewer than 16 bytes is a runt and is dropped. A frame
longer than 2,048 bytes is discarded where it is stored, and may leave whole where it cuts
through. The usual Ethernet sizes (64 to 1,522 bytes) are what the buffers and gate windows are
sized for.

Line receive
   ``rxN_valid`` marks each byte. ``rxN_start`` and ``rxN_end`` are only read with
   ``rxN_valid``. Bytes of one frame may come in consecutive cycles or with gaps. A byte with
   ``rxN_valid`` outside a frame is ignored, and so is a frame that starts while the port is in
   reset.

Line transmit
   The MAC has no ready. Once ``txN_start`` has been sent, ``txN_valid`` is high in every
   ``tx_clk`` cycle until ``txN_end``. Between the end byte of one frame and the start byte of
   the next there are at least 20 cycles with ``txN_valid`` low (12 of gap and 8 of preamble).
   ``txN_error`` is only high with ``txN_end``. A stomped frame ends with ``txN_error``, and the
   MAC turns it into a frame with a bad FCS. Up to eight bytes before and with its end byte may
   be any value, so it can be up to seven bytes longer than the frame.

Host in
   ``host_in_tdata[7:0]`` is the first byte of a transfer. ``host_in_tkeep`` is ``4'b1111``
   except with ``host_in_tlast``, where it is one of ``0001``, ``0011``, ``0111`` or ``1111``.
   ``host_in_tuser`` with ``host_in_tlast`` marks a bad frame, which is handled like a receive
   FCS error. The host must keep ``host_in_tvalid`` high from the first transfer of a frame up
   to ``tlast``. A frame that breaks this rule is counted (``RULE_BREAKS`` of port 3), and a
   line port that runs dry while sending it stomps it. While a host frame cuts through to a line
   port, ``host_in_tready`` paces it a little faster than the line, and falls while that port's
   transmit buffer is nearly full (section Core clock period).

Host out
   The same format. ``host_out_tuser`` with ``host_out_tlast`` stomps a frame. The block may
   drop ``host_out_tvalid`` inside a frame. The outputs come from a two-entry buffer: a transfer
   is taken from the entry that the read pointer selects, and ``host_out_tready`` reaches only
   that pointer and three full flags (one per entry, and one for the entry that is written
   next). An entry is written only when it was empty at the start of the cycle. The handshake is plain AXI4-Stream, and transfers leave in the same
   cycles as in release 1.4, but the outputs pass a 2:1 multiplexer after their registers, so
   they settle later in the cycle than the other outputs.

Forwarding
----------

The fabric reads the destination address (bytes 0 to 5), the source address (6 to 11) and,
if bytes 12 and 13 are ``0x8100``, the tag control information (14 and 15). A frame's VID is
the tag's VID, or ``DEFAULT_VID`` of its ingress port when the frame is untagged or the tag
carries VID 0. Its PCP is the tag's, or ``DEFAULT_PCP`` when untagged. Bit PCP of
``CLASS_MAP`` of the ingress port gives the class: 1 is the scheduled class and 0 best effort.

The destination address and VID are looked up in the address table.

- A unicast address found in the table goes to the port of its entry. If that is the ingress
  port, the frame is filtered and counted as a drop.
- A multicast or broadcast address (bit 0 of byte 0 set), or an address not in the table, is
  flooded to every port but the ingress port.

For each destination, the frame is forwarded cut-through when the egress is idle, the gate of
the frame's class is open with enough time left, the class buffer of that egress holds no frame,
the transmit clock is not being stopped, and the ingress port is not in store-and-forward mode.
Otherwise it is written into the egress port's buffer for its class when that buffer is free,
and sent once the whole frame is in. A line ingress drops the copy when the buffer is not free.
The host ingress never drops a copy for that reason: it holds ``host_in_tready`` low until every
destination can take the frame. Destinations in reset are left out. A line egress stopped by
``TX_STOP`` still takes a frame into its free class buffer, and a host frame waits for a full one
as for a running port. Frames of one class leave an egress port in the order in which they
arrived.

Every frame to the host port goes through the host's class buffer. Its class buffer takes a new
frame once the last one is written in and the ring has 192 free words (256 less those written
and not yet read, a header word per frame included); a line copy that comes earlier is dropped.
A frame that outgrows the ring's free words while ``host_out_tready`` holds it back is discarded
(``DISCARDS`` of port 3). A frame is read out as soon as its first word is in, at the pace of
``host_out_tready``. A frame stored with a bad FCS is
discarded. A cut-through frame with a bad FCS leaves with ``txN_error`` (line) or
``host_out_tuser`` (host) on its end.

Learning
   When a frame ends without an error and its source address is unicast, the pair of source
   address and VID is learned on the ingress port. A frame with an error, a runt, or a frame cut
   short by a port reset changes nothing in the table.

Store-and-forward mode
   An ingress port enters this mode after ``SAF_LIMIT`` frames in a row have ended with an
   error, and leaves it after ``SAF_LIMIT`` frames in a row without one. In this mode its frames
   are never cut through. ``SAF_LIMIT`` 0 keeps every port out of the mode.

Transmit underrun
   If a line port's transmit buffer is empty when a byte of an open frame is due, the port sends
   ``txN_end`` with ``txN_error`` in that cycle and drops the rest of the frame.

Address table
-------------

The table has two ways of 256 entries. An entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``VALID``
     - entry in use
   * - 62
     - ``RECENT``
     - used since the last aging pass over its index
   * - 61:60
     - ``PORT``
     - port of the station
   * - 59:48
     - ``VID``
     - VLAN
   * - 47:0
     - ``MAC``
     - station address, byte 0 of the frame's field in bits 47:40

Both ways are read at the same index, the XOR of the six address bytes, ``VID[7:0]`` and
``VID[11:8]``. A look-up hits in the way whose valid entry has the same ``MAC`` and ``VID``,
way 0 first. Learning a pair that hits on the same port sets ``RECENT`` if it was clear. A hit on
another port rewrites ``PORT`` and sets ``RECENT``. A miss writes the first invalid way, else the
first way with ``RECENT`` clear, else way 0, with ``RECENT`` set.

The macros keep no reset state, so after a core reset the table clears both ways, one index a
cycle, in 256 core cycles. Until then every look-up answers as a miss, and learning and
``TABLE_COMMAND`` wait.

Aging steps through the indices from 0 upward, one every ``AGE_PERIOD`` times 256 core cycles. At each step
every valid entry of that index with ``RECENT`` set has it cleared, and every valid entry with
``RECENT`` clear is removed. An entry unused for two passes of 256 steps is therefore gone.

Gate schedule
-------------

Each egress port has a gate list of ``GATE_LIST_DEPTH`` entries (8 in this build). While
``GATE_CONTROL.ENABLE`` is 0 both gates of the port are open and a window never ends. While it is
1 the list runs from entry 0 to entry ``LENGTH`` - 1 and wraps. Each entry holds its gates for
``INTERVAL`` core cycles (0 counts as 1). A rising edge on ``cycle_start`` restarts every enabled
list at entry 0 within nine core cycles (the restart bound, section Core clock period). A write
that changes ``ENABLE`` from 0 to 1 starts the list at entry 0; a write that keeps it at 1 does
not.

A frame of class ``c`` may start on a line egress only if the gate of ``c`` is open and the time
left in the current entry, in core cycles, counting the current one (``INTERVAL`` in the entry's
first cycle), is at least ``F(b + 42) + 11``, where

    ``F(n) = ceil(n * (BYTE_TIME + 1) / 256)``

``b`` is the class's ``MAX_FRAME`` for a cut-through frame, and the frame's own length for a stored
frame. ``(BYTE_TIME + 1) / 256`` core cycles is at least the time of one byte on the wire at
``tx_clk`` - 100 ppm, at every core period from 6.667 to 7.5 ns, when ``BYTE_TIME`` is set as the
section Core clock period gives. The 42 bytes are wire time: the residue of the previous frame (at
most 16 bytes), its gap and the preamble (20 bytes) and the six ``tx_clk`` edges of the transmit
stages. The 11 cycles are the grant bound: from the cycle whose time left the check reads to the
first word in the transmit buffer. So a frame that is granted leaves its last byte on the wire
before the window closes. On the host port the gate decides only when a stored frame may start to
be read out.

One serial multiplier works out every threshold in passes of 12 core cycles: the cut-through
thresholds of the two classes in turn, and a stored frame's threshold once its last word is written.
A stored pass is always followed by a cut-through pass. A stored frame's check is therefore ready 13
to 37 core cycles after its last word is written, or at most 157 when all six line buffers wait
together, and a write to ``MAX_FRAME`` or ``BYTE_TIME`` applies to cut-through checks made from 64
core cycles after the write reaches the core.

Note that a stored frame waits for a window long enough for it. A list whose windows for a class
are all shorter than ``F(b + 42) + 11`` for the frame in that class's buffer holds the frame, and
every later frame of the class, until the list is changed or disabled.

Core clock period
-----------------

The core clock may run at any period ``T`` from 6.667 ns (150 MHz) to 7.5 ns (133.3 MHz), with
``clk_cfg`` at ``2T``. The host tells the block the period through ``BYTE_TIME``, one byte's time
at the nominal 125 MHz ``tx_clk`` in units of 1/256 core cycle, rounded to the nearest:

    ``BYTE_TIME = round(2048 / T)`` (T in ns): 273 at 7.5 ns (the reset value), 293 at 7.0 ns,
    307 at 6.667 ns

Two figures follow from it, rounded apart so that a setting that is off by half a unit still
holds:

- The gate check counts a byte as ``(BYTE_TIME + 1) / 256`` core cycles. This is at least
  ``8.0008 ns / T``, a byte at ``tx_clk`` - 100 ppm, because ``0.5 / 256`` cycles is more than
  0.8 ps at every ``T`` in the range.
- While a host frame cuts through to a line port, the host packer takes four bytes in at most
  ``4 * (BYTE_TIME - 1) / 256`` cycles and the parser sends a word in at most
  ``8 * (BYTE_TIME - 1) / 256`` cycles, after three words at the start. A byte is then never
  slower than ``7.9992 ns``, a byte at ``tx_clk`` + 100 ppm, so the line never runs dry. It is
  faster than a byte at ``tx_clk`` - 100 ppm by at most 0.56%, which over the largest frame
  (2,048 bytes) is 12 bytes, less than two words. At the reset value this pace is exactly
  two words in 17 cycles, that of release 1.4.
- The transmit buffer never loses a word of a host frame, whatever ``BYTE_TIME`` holds. While a
  host frame cuts through to line ports, the host parser holds the frame's next word while a
  transmit buffer that it feeds would not take it: the buffer's level, registered twice, and the
  at most four words on their way fill its depth of eight. The host receive buffer then fills and
  ``host_in_tready`` falls until that buffer has drained a word. A copy to several line ports
  thus goes on until the buffer of the port that starts it last is full, while the ports that
  started first still hold words. The frame leaves whole and at line rate on every port, and the
  hold reaches the host only through ``host_in_tready``. We chose the hold over stomping and
  counting the frame, because a setting that is too fast then costs the host some pace and never
  a frame. A buffer that the hold waits on is full, and it takes the next word as soon as it has
  sent one, so the line never runs dry.

A write to ``BYTE_TIME`` or ``MAX_FRAME`` stops the gate checks of every line egress whose list
is enabled until the thresholds have been worked out again with the new value: cut-through
checks pass again within 64 core cycles of the write reaching the core, and a stored frame's
check within 157. A frame that comes in meanwhile is handled as one for which the window is too
short, so no check is ever made with the old value. A write to ``BYTE_TIME`` applies to the host
pace from the next transfer, also within a frame in flight. That frame still leaves whole after a
write of a smaller value, and after a larger one it may run dry and be stomped.

Host sequence after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release of ``rst_core_n`` sets ``BYTE_TIME`` back to 273, the value for 7.5 ns, and disables
every gate list. At any other period the host then writes, in this order:

1. ``BYTE_TIME`` for the period (307 at 6.667 ns, 293 at 7.0 ns), and ``MAX_FRAME`` if it differs
   from 1,522;
2. ``AGE_PERIOD``, the gate list entries with their ``INTERVAL`` in cycles of the period, and
   ``GATE_CONTROL.LENGTH``;
3. ``GATE_CONTROL.ENABLE``, which may follow the last write directly, since the block holds its
   checks until the new thresholds are ready.

Frames may arrive throughout. Until step 1, at 6.667 ns, a host frame that cuts through is held
to the line's pace by the transmit buffer and leaves whole, and the gate checks count a byte as
7.14 ns where the wire takes 8.0 ns, so a frame granted near the end of a window can overrun it
by up to 11% of its length. A frame is only checked against a window once a list is enabled,
so step 3 after step 1 leaves no check made with 273.

Pipeline bounds
~~~~~~~~~~~~~~~

Each count of core cycles that a pipeline stage sets is given as a bound, with five cycles of
headroom over this release. Five cycles is what the 190 ns cut-through latency leaves at 150 MHz
(the plan, section Latency and throughput), so stages added for that grade stay within the
bounds, and a testbench that holds the block to them holds either release.

.. list-table::
   :header-rows: 1

   * - Bound
     - This release
     - Bound
   * - grant: cycle whose time left the gate check reads to the first word in the transmit buffer
     - 6
     - 11
   * - lookup: a destination read issued to the decision
     - 4
     - 9
   * - restart: ``cycle_start`` rising edge to entry 0 of every enabled list
     - 4
     - 9
   * - lost decision: last ``tx_clk`` or ``rx_clkN`` edge to the registered decision
     - 20
     - 25

Times in core cycles
~~~~~~~~~~~~~~~~~~~~

Every other count of core cycles stands for a time, which is shorter at 150 MHz. The host sets
``BYTE_TIME``, ``INTERVAL`` and ``AGE_PERIOD`` for its period. The other counts are fixed, and the
table gives what they come to at both grades.

.. list-table::
   :header-rows: 1

   * - Count
     - Cycles
     - At 7.5 ns
     - At 6.667 ns
     - At 150 MHz the host
   * - gate entry ``INTERVAL``
     - as set
     - 7.5 ns each
     - 6.667 ns each
     - sets ``round(t / T)`` for a window of time ``t``, 1.125 times the 133.3 MHz value
   * - aging step, ``AGE_PERIOD`` units of 256 cycles
     - 256 each
     - 1.92 us each
     - 1.707 us each
     - sets 1.125 times the 133.3 MHz value for the same aging time
   * - ``BYTE_TIME``
     - 1/256 each
     - 273
     - 307
     - sets 307
   * - port clock lost, cycles without a toggle
     - 16
     - 120 ns
     - 106.7 ns
     - nothing; 13 periods of the 8 ns port clock at least
   * - lost decision after the last port clock edge
     - 20, bound 25
     - 150 ns
     - 133.3 ns
     - nothing
   * - ``tx_clk`` stop: ``TX_STOPPED`` back from the ``tx_clk`` domain
     - 2 (the request goes on ``tx_clk``, 3 edges)
     - 15 ns
     - 13.3 ns
     - nothing
   * - ``rst_core_n`` minimum length
     - 8
     - 60 ns
     - 53.3 ns
     - holds the reset 8 cycles of its own clock
   * - ``rst_cfg_n`` minimum length
     - 4 of ``clk_cfg``
     - 60 ns
     - 53.3 ns
     - the same
   * - decision interval, a minimum frame at line rate (672 ns)
     - 89 at 7.5 ns, 100 at 6.667 ns
     - 672 ns
     - 672 ns
     - nothing; the block's decision takes far fewer
   * - cut-through latency, 190 ns
     - 25.3
     - 190 ns
     - 190 ns, 28.5 cycles
     - nothing
   * - recovery after a port clock returns, 2 us
     - 266 at 7.5 ns, 300 at 6.667 ns
     - 2 us
     - 2 us
     - nothing

Registers
---------

Registers are 32 bits wide at word-aligned addresses. Address bits 1:0 are ignored. Fields not
listed read 0 and ignore writes. Writes honour ``cfg_wstrb``. An address that is not listed
answers ``DECERR``. The control port takes one access at a time, and holds its ready signals low
until the previous response has been taken.

The first two registers belong to the control port itself. All others are behind the core.
While the core is in reset, the control port holds ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` low for addresses behind the core: no such access is taken at a ``clk_cfg`` edge
at which ``rst_core_n`` is low (a fall inside the setup window of that edge may go either way).
An access behind the core that is accepted and
still outstanding when ``rst_core_n`` asserts ends with ``SLVERR``, but a response at the first or
second ``clk_cfg`` edge after the fall may carry the core's answer. The first access after the
core leaves reset is served normally.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x53574605``
     - [31:8] block code ``0x535746``, [7:0] revision (section Revision)
   * - ``0x004``
     - ``PORT_STATUS``
     - RO
     - 1 during core reset
     - [0] ``CORE_RESET``: the core is in reset, as seen on ``clk_cfg``
   * - ``0x010``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``TX_STOP``, [3:1] ``RX_RESET`` (bit 1 + N for line port N), [4] ``TX_RESET``
   * - ``0x014``
     - ``STATE``
     - RO
     -
     - [0] ``TX_STOPPED``, [3:1] ``RX_CLOCK_LOST``, [4] ``TX_CLOCK_LOST``, [7:5] ``RX_IN_RESET``,
       [8] ``TX_IN_RESET``, [12:9] ``SAF_MODE`` of ingress ports 0 to 3
   * - ``0x018``
     - ``SAF_LIMIT``
     - RW
     - 4
     - [3:0] frames in a row
   * - ``0x01C``
     - ``AGE_PERIOD``
     - RW
     - 0
     - [15:0] aging step interval in units of 256 core cycles, 0 stops aging
   * - ``0x020``
     - ``MAX_FRAME``
     - RW
     - ``0x05F205F2``
     - [10:0] largest best-effort frame, [26:16] largest scheduled frame, in bytes
   * - ``0x024``
     - ``BYTE_TIME``
     - RW
     - 273
     - [8:0] one byte's time on the wire in 1/256 core cycle, ``round(2048 / T)`` for a core
       period of ``T`` ns (section Core clock period), never 0
   * - ``0x030 + 4p``
     - ``PORT_CONFIG``
     - RW
     - ``0x00C00001``
     - [11:0] ``DEFAULT_VID``, [14:12] ``DEFAULT_PCP``, [23:16] ``CLASS_MAP``
   * - ``0x040``
     - ``TABLE_INDEX``
     - RW
     - 0
     - [7:0] index, [8] way
   * - ``0x044``
     - ``TABLE_DATA_LOW``
     - RW
     - 0
     - entry bits 31:0
   * - ``0x048``
     - ``TABLE_DATA_HIGH``
     - RW
     - 0
     - entry bits 63:32
   * - ``0x04C``
     - ``TABLE_COMMAND``
     - WO
     -
     - [7:0] 1 reads the entry into ``TABLE_DATA``, 2 writes ``TABLE_DATA`` into the entry, other
       values do nothing; reads 0
   * - ``0x080 + 4p``
     - ``GATE_CONTROL``
     - RW
     - ``0x00000100``
     - [0] ``ENABLE``, [12:8] ``LENGTH`` (1 to ``GATE_LIST_DEPTH``)
   * - ``0x100 + 64p + 4e``
     - ``GATE_ENTRY``
     - RW
     - 0
     - [19:0] ``INTERVAL``, [24] best-effort gate open, [25] scheduled gate open
   * - ``0x200 + 32p + 4k``
     - ``COUNTER``
     - RO
     - 0
     - 32-bit counter ``k`` of port ``p``, wrapping

``p`` is the port (0 to 3) and ``e`` the entry. Gate entries at or beyond ``GATE_LIST_DEPTH`` read
0 and ignore writes. A ``LENGTH`` of 0 is taken as 1, and one above the depth as the depth, and
``LENGTH`` reads back as written. The
response to a ``TABLE_COMMAND`` write is returned once the table operation is done, so the data
can be read straight after.

.. list-table:: Counters
   :header-rows: 1

   * - k
     - Name
     - Counts, for port p
   * - 0
     - ``FRAMES_IN``
     - frames that started at ingress p, runts included
   * - 1
     - ``ERRORS_IN``
     - frames at ingress p that ended with ``rxN_error`` or ``host_in_tuser``
   * - 2
     - ``DROPS``
     - copies of frames from ingress p dropped (buffer not free, filtered, runt, port reset),
       one for each destination, and one for a runt. A frame cut by a receive overflow leaves with an error instead
       and is counted in ``ERRORS_IN`` and ``RULE_BREAKS``
   * - 3
     - ``CUT_THROUGH``
     - frames forwarded cut-through to egress p
   * - 4
     - ``STORED``
     - frames written into a class buffer of egress p
   * - 5
     - ``STOMPS``
     - frames that egress p ended with ``txN_error`` or ``host_out_tuser`` because of a bad FCS,
       an ingress port reset or a transmit underrun, one per frame (a stomp caused by a transmit
       reset is not counted, since the counter's event is lost with that reset)
   * - 6
     - ``DISCARDS``
     - stored frames that egress p threw away (bad FCS, too long, egress reset)
   * - 7
     - ``RULE_BREAKS``
     - port 3: frames with a ``host_in_tvalid`` gap. Line ports: receive buffer overflows

Revision
~~~~~~~~

``ID[31:8]`` reads ``0x535746`` in every release, and ``ID[7:0]`` gives the revision of the block.
The control port answers ``ID`` itself, so a driver can read it while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Revision
   * - 1.0 to 1.6
     - ``0x53574601``
     - ``0x01``
   * - 1.7
     - ``0x53574602``
     - ``0x02``
   * - 1.8
     - ``0x53574603``
     - ``0x03``
   * - 1.9
     - ``0x53574604``
     - ``0x04``
   * - 1.10
     - ``0x53574605``
     - ``0x05``

Each later release that changes what a port or register shows takes the next revision. Revision
``0x01`` was kept through release 1.6, so it also covers 1.6's change of when ``host_in_tready``
falls (section Core clock period), which a driver cannot read back.

Revision ``0x01`` covers releases with and without ``BYTE_TIME``, which release 1.5 added. A
driver that must know whether ``BYTE_TIME`` exists writes its reset value (273) to ``0x024``
once the core is out of reset and reads the write response:

- Releases 1.5 and later answer ``OKAY`` (``cfg_bresp`` = ``2'b00``) and take the value.
- Releases 1.0 to 1.4 answer ``DECERR`` (``cfg_bresp`` = ``2'b11``) and ignore the write, because
  the address is not listed there.

The write is made straight after a core reset, before step 1 of the host sequence (section Host
sequence after a core reset). ``BYTE_TIME`` then already holds 273 and every gate list is
disabled, so the write changes nothing.

Control bits
------------

``TX_STOP``
   Set, it stops ``tx_clk`` inside the block once every line port is idle. From then on no new
   frame starts on a line egress (frames may still be stored). The request reaches the
   ``tx_clk`` domain once every frame already granted to a line egress has been handed to its
   transmit port. The gate closes when all three transmit ports are idle (buffer, unpacker and
   output register empty, no frame open, ``txN_valid`` low). ``TX_STOPPED`` is then set.
   Cleared, the clock runs again, ``TX_STOPPED`` falls and frames start again.

``RX_RESET`` and ``TX_RESET``
   Hold a port domain in reset while set, like a lost clock.

Resets and lost clocks
----------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (60 ns)
     - the core, the four port domains, counters and every register behind the core
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles (60 ns)
     - the control port alone, an access in progress is lost
   * - lost receive clock N
     - automatic
     - receive domain N and its side of the core
   * - lost ``tx_clk``
     - automatic
     - the transmit domain and the core side of the three transmit buffers
   * - ``TX_RESET``
     - while set
     - the transmit domain and the core side of the three transmit buffers

``cfg_bvalid`` and ``cfg_rvalid`` are low at every ``clk_cfg`` edge at which ``rst_cfg_n`` is low, so
no response rises or is held during a reset of the control port. The fall clears both outputs
asynchronously, in at most 4 ns at the slow corner, and an edge that follows the fall by less
than that may show either value.

An access is carried out only if its handshake is made, with the valid signals high at the edge at
which the slave's ready is high. A master that drops ``cfg_awvalid``, ``cfg_wvalid`` or
``cfg_arvalid`` in its own reset before that edge makes no access, whenever ``rst_cfg_n`` reaches
the block, and gets no response. A valid signal that falls inside the setup window of that edge
may go either way, and the access is then carried out whole or not at all.

A port clock counts as lost after 16 core cycles without a toggle. A port domain in reset takes no
frame: receive bytes are ignored, and an egress in reset takes and discards every word granted to
it. A frame that was being stored when its port domain reset is dropped.

A frame that had started to leave on a line port ends in one of two ways:

- **Dropped**, at the fall of ``rst_core_n`` and when the block decides that ``tx_clk`` is lost. Every
  transmit pin (``txN_data``, ``txN_valid``, ``txN_start``, ``txN_end``, ``txN_error``) takes the value 0
  without any ``tx_clk`` edge, whether ``tx_clk`` runs or not, and stays 0 until the transmit domain leaves
  reset. The frame in flight ends with ``txN_valid`` low and no ``txN_end``, and the MAC must discard it.
- **Stomped**, at a ``TX_RESET`` request while ``tx_clk`` runs. The frame ends with one byte that carries both
  ``txN_end`` and ``txN_error`` at the edge given below.

.. list-table::
   :header-rows: 1

   * - Drop
     - Pins at 0 at most
   * - ``rst_core_n`` falls
     - 3.4 ns after the fall at the ``rst_core_n`` pin
   * - ``tx_clk`` lost
     - 3.4 ns after the ``clk_core`` edge that registers the lost decision (at that register's clock pin)

Both bounds are timed paths of the functional mode, and the worst-path record gives their slack. In the shift mode
``rst_core_n`` is blocked, as every reset is, and the lost decision is a scan flop whose path to the pins is timed
with the shift mode's output budget. The MAC can sample either value of a pin at a ``tx_clk`` edge that falls within
the bound. The figure is the same at both grades, and fits one 6.667 ns core period with the pins' 3.2 ns output
delay. The lost decision comes about 20 core cycles after the last ``tx_clk`` edge (150 ns at 7.5 ns, 133.3 ns at
6.667 ns, 25 cycles at most), and the pins hold the last values sent until then.

Three stages on the free ``tx_clk`` pass a ``TX_RESET`` request on, so that it clears the transmit buffer just
after an edge and never in the setup window of one. We count the ``tx_clk`` edges from the sampling edge (edge
0), the first edge that takes the request.

.. list-table::
   :header-rows: 1

   * - ``tx_clk`` edge
     - Line transmit ports after ``TX_RESET``
   * - edges 0 and 1
     - send as usual, and a frame may still start
   * - edge 2
     - no frame starts, and a frame that is still open is stomped
   * - edge 3 and every later edge until the domain leaves reset
     - ``txN_valid`` stays low

A frame that is open at edge 0 sends one byte at edge 0 and one at edge 1, and is stomped at edge 2. A frame
whose last byte goes out at edge 0 or 1 ends normally and whole, and a frame that starts at edge 0 or 1 is stomped
at edge 2 like any other. A ``TX_RESET`` set while ``tx_clk`` is stopped outside the block acts from the first edge
after the clock returns, as the table gives, unless the block decides first that the clock is lost, which drops
the frame. A ``TX_RESET`` set while ``TX_STOP`` holds the clock opens the gate, and the request then acts as the
table gives, on idle ports.

A core reset holds the write pointer of each transmit buffer as it stands, and the pointer is cleared from the
second ``clk_core`` edge after the release, while the transmit domain is still in reset. No word that was sent
before the reset is taken again as a new one (run record *Stale word at a core reset*).

A receive port forwards again from the first frame that starts after its clock returns and its
reset is released, and frames that start before that are dropped. Its recovery time runs from
the first rising edge of ``rx_clkN`` after the clock returns to the launch of the first byte of
that frame at its egress (the first transfer on the host port), with minimum-size frames offered
from that edge on. For ``tx_clk`` it runs from the first rising edge after the clock returns to the launch
of the next start byte on a line port, with frames waiting for the line egresses. Both recovery
times are at most 2 us. Once a transmit reset request is released, the transmit domain leaves
reset after five ``tx_clk`` edges, two in the reset synchronizer and three in the stages.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A stored-frame start and a cut-through grant for one egress in one cycle
     - one frame starts per egress and cycle, in this order: scheduled stored, scheduled
       cut-through, best-effort stored, best-effort cut-through. The loser is stored if its
       buffer is free, else dropped (line) or held (host)
   * - Two ingress ports for one egress in one cycle
     - round robin among ingress ports, per egress. The same applies to two copies for one class
       buffer
   * - Host ``TABLE_COMMAND`` write and learning of the same entry
     - the table performs one operation at a time. The one performed last stands, and the order
       is free
   * - Learning and a look-up of the same entry
     - the look-up sees the entry before or after the write. The order is free
   * - Gate entry write while the list runs
     - an entry's gates and interval are taken when the entry starts. A write to the running
       entry takes effect the next time it starts
   * - ``GATE_CONTROL.LENGTH`` write while the list runs
     - taken at the next wrap or ``cycle_start``
   * - ``cycle_start`` in the middle of an entry
     - the list restarts at entry 0. A frame already granted is not affected
   * - ``PORT_CONFIG`` write during traffic
     - applies to frames whose header is parsed after the write. A host frame is parsed when it
       reaches the head of the host receive buffer, which can be long after the host sent it.
   * - ``MAX_FRAME`` or ``BYTE_TIME`` write during traffic
     - no gate check of an enabled list passes until the thresholds are worked out again with
       the new value, within 64 core cycles for cut-through and 157 for stored frames.
       ``BYTE_TIME`` applies to the host pace from the next transfer, also within a frame in
       flight. That frame still leaves whole after a write of a smaller value, and after a larger
       one it may run dry and be stomped
   * - Read and write requests waiting on the control port together
     - the write is served first
   * - ``TX_STOP`` cleared before ``TX_STOPPED`` is set
     - the stop is abandoned and frames start again
