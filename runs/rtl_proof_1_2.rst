RTL proof of release 1.3 against 1.2
====================================

Release 1.3 changes one thing in the RTL (b89f17a). In the transmit variant of the crossing buffer
(``swf_cross_fifo`` with ``CORE_READS = 0``, instantiated as ``g_tx_port[0..2].u_tx_port.u_buffer``) the write
pointer lost its asynchronous clear by the core reset. A new flop, ``g_write_pointer_held.write_live``, is cleared
by the core reset and loads 1, and the hold clears the pointer only while it is high. During a core reset the
pointer keeps its value, and it is cleared at the second ``clk_core`` edge after the core reset synchronizer
releases. The receive variant is unchanged, and ``swf_tx_port.sv`` changed in its comments alone.

We prove the 1.3 RTL equal to the 1.2 RTL (6fa88db) with the equivalence checker. Both sides are written as a
reference and as gates before any optimization, with registers kept apart so that they pair by name, and each set
of gates is first proved against its own text. ``scan_en`` is held low and every clock gate is read as the enable
of its flops. Only exit 0 passes a claim, and an open answer (exit 2) fails it.

The design is also written as a transmit slice, the part of ``swf_top`` that the change can reach, and as one
transmit port with the reset controller that drives it. The target makes the register claim on the whole design
and the port claim from reset. The slice claims and the earlier round's claim from reset on the whole design can
still be run.

Claims
------

================  ===========================================================  ===================================
Claim             What is compared                                             Held
================  ===========================================================  ===================================
``claim``         every register outside the changed logic, by name, all pins  ``scan_en`` low, the 27 registers
                  (data, clock, clear); every output and macro pin             below cut in both designs
``slice``         every output of the transmit slice and the enables of its    ``scan_en`` and ``scan_mode`` low,
                  24 word gates, from reset, registers free                    ``rst_core_n`` high after the reset,
                                                                               at most two ``tx_clk`` rises in one
                                                                               ``clk_core`` period, the 24 words
                                                                               cut in both designs
``ticks``         as ``slice``, with the slice's clocks as ticks of one clock  as ``slice``
``reset``         every output and macro pin of the whole design, from reset,  as ``slice``, no words cut
                  registers free
``port``          every output of transmit port 0 and the enables of its 8     as ``ticks``, the reset held for 8
                  word gates, on one clock with ticks, from reset, registers   frames in which both clocks tick
                  free                                                         and the transmit clock gate is open
================  ===========================================================  ===================================

``make rtl-proof-1.2`` makes ``claim`` and ``port``. The others run with ``CLAIMS=slice``, ``CLAIMS=ticks`` or
``CLAIMS=reset``.

The registers of the changed logic are cut in the register claim:

===============================================  ====  ====  =============================================
Register (each of the three transmit buffers)    1.2   1.3   Change
===============================================  ====  ====  =============================================
``write_pointer[3:0]``                           4     4     clear by ``write_rst_n`` removed
``write_gray[3:0]``                              4     4     clear by ``write_rst_n`` removed
``g_write_pointer_held.write_live``              0     1     new
**total over three buffers**                     24    27
===============================================  ====  ====  =============================================

Cut points
----------

A cut register is removed from the gates of both designs, and its output net is driven by a new input of the same
name on both sides (an input that 1.2 leaves unread for ``write_live``). Every reader of a cut register, such as
the word gates' enables, ``write_level``, ``write_full`` and the first stage of the transmit pointer synchronizer,
then sees the same free value in both designs. The claim says that, for equal values of the cut registers and of
every paired register, the next state of every paired register and the value of every output and macro pin are
equal. In other words all logic outside the three pointers and ``write_live`` is unchanged, downstream readers
included. It says nothing about the cut registers' own next state, which is the change.

Cut points must be shared. Free inputs of their own on each side would let every reader differ, and the
synchronizer stages downstream would fail for no fault of the design. Without the cut, the same claim on the
plain gates gave no answer (exit 2 after 339 s) with 48 differing points, the data and clear pins of the 24
pointer flops, and ``write_live`` without a partner.

Reset pin held high
-------------------

The checker's reset map is free after the reset, and it refuses an input that is both in the reset map and held
(``rst_core_n`` in both would never leave reset). The hold is therefore built into both sets of gates as a
monitor that forces every output and every macro input low from the moment ``rst_core_n`` falls after
``clk_core`` has sampled it high. A reset that lasts longer than the reset sequence is still allowed. The monitor
flops have no reset. We checked on small designs that the checker passes a design with unreset flops only if
every power-up of either side has a power-up of the other that behaves alike (a flop holding its power-up value
passes against its namesake or its complement and fails against a constant). A power-up that masks at once
therefore matches its like on the other side, and the claim rests on the power-up in which both monitors are
clear.

``scan_mode`` is held low. Test mode bypasses every reset synchronizer, and with it free after reset the
transmit domain could take the held 1.3 pointer at once.

The 1.3 buffer depends on the ratio of the clocks, which the checker leaves free. After the release,
``port_reset[3]`` falls at the third ``clk_core`` edge and the pointer is cleared at the fourth. The transmit
domain needs two edges of its reset synchronizer and three ``request_stages`` before it samples the pointer, and
20 gap cycles before a start. A ``tx_clk`` far faster than ``clk_core`` therefore reads a pointer that 1.3 held
through the reset and 1.2 cleared. We ran this by hand in the simulator on both RTL copies (a bench left in
``build/rtl-proof-1.2/race``, not kept in the project): port 0 held pointer 3 and a first word in slots 0 to 2
when the reset came, ``rst_core_n`` stayed low for four ``clk_core`` periods, and ``tx_clk`` ran at 4 ns.

=================  ==============  ==================
``clk_core`` (ns)  1.2 on ``tx0``  1.3 on ``tx0``
=================  ==============  ==================
8, 80, 84, 88, 92  idle            idle
96                 idle            1 start, 2 bytes
100                idle            1 start, 3 bytes
160                idle            3 starts, 24 bytes
200                idle            3 starts, 24 bytes
=================  ==============  ==================

At the real clocks (7.5 ns and 7.999 ns) ``tx_clk`` rises at most once between two ``clk_core`` rises, against
24 needed here. The monitor therefore also masks from the third ``tx_clk`` rise within one ``clk_core`` period.
Without this bound the claim is false, so it is a stated assumption of the claim and not a setting to drop.

Transmit slice
--------------

The slice holds the instances of ``swf_top`` that the transmit buffers touch, wired as in ``swf_top``:
``u_reset_ctrl``, ``u_tx_clock_mux``, ``u_tx_clock_ctrl`` and ``g_tx_port[0..2].u_tx_port``. The change lies
wholly inside it. Every signal that reaches these instances from the rest of ``swf_top`` is a free input of the
slice, and every signal that leaves them is an output.

==============================================================  =========================================
Slice inputs (all free)                                         Slice outputs (all compared)
==============================================================  =========================================
``clk_core``, ``cfg_clock``, ``tx_clk``                         ``core_rst_n``, ``core_in_reset``,
                                                                ``cfg_rst_n``, ``cycle_start_pulse``
``rst_core_n``, ``rst_cfg_n``, ``scan_mode``, ``scan_en``       ``port_reset[3:0]``
``cycle_start``, ``clock_lost[3:0]``, ``port_reset_bits[3:0]``  ``tx_clock_free``, ``tx_stopped``
``tx_stop``, ``line_busy``                                      ``tx_level``, ``tx_port_down``, ``underrun``
``tx_write[2:0]``, ``tx_word[2:0]``                             ``tx_data``, ``tx_valid``, ``tx_start``,
                                                                ``tx_end``, ``tx_error`` of the three ports
==============================================================  =========================================

``tx_idle`` stays inside the slice, since only the transmit clock stop reads it. The clock stop must therefore be
part of the slice. A core reset at power-up can find ``request_stages`` (which has no reset) at 1, and then the
1.3 transmit synchronizer may take the held pointer in the ``tx_clk`` edges before the domain reset acts. By our
reading of the RTL, ``request_stages[1]`` hides the buffer from the unpacker by then and the clock stop does not
yet sample ``tx_idle``, so no output shows it, but ``tx_idle`` of that port can differ for one ``tx_clk`` period.
No run checked this reading on its own. By the same reading, a claim on one port alone, with ``tx_idle`` as an
output, would not hold.

The 24 stored words of the three buffers are cut in both designs like the registers of the register claim, and the
enables of their 24 clock gates become outputs. A word takes ``tx_word`` at a ``clk_core`` edge when its enable is
high, in both designs alike. Equal enables therefore keep equal words, and the words of the real slice are one of
the sequences that the cut slice takes for free. This shrinks the slice from 1,894 flops in 1.2 and 1,897 in 1.3 to
214 and 217, plus the seven flops of the monitor.

The slice claim and the register claim together give the whole design, with the assumptions of the slice claim:

- Outside the slice the RTL of 1.2 and 1.3 differs only in the name of a generate block of the receive buffers,
  and the register claim checks every register there for the same next state and every output and macro pin for
  the same value. That logic reads the slice only through the slice's outputs.
- The slice claim holds for every sequence of the slice's inputs, so it holds for the sequence that the rest of
  the design feeds it.
- By induction over the frames of a run, equal slice inputs give equal slice outputs and equal words, these give
  the same state and outputs outside the slice, and those give equal slice inputs. Every output and macro pin of
  ``swf_top`` is then the same in 1.2 and 1.3.

The slice needs no assumption on ``tx_write``. The buffer refuses a write while its own ``core_down`` is high, and
in the cycle in which ``port_reset[3]`` has risen and ``core_down`` has not, both designs take the write alike.
The assumptions left are those of the whole-design claim: ``rst_core_n`` stays high after the reset, ``scan_en``
and ``scan_mode`` are low, and ``tx_clk`` rises at most twice in one ``clk_core`` period.

Slice on one clock
------------------

In the ``ticks`` form every flop of the slice moves to one clock (``gclk``) and loads only in a frame in which its
own clock ticks, given by a free input for each of the three clocks. A flop behind the transmit clock gate ticks
with ``tx_clk`` and the gate's enable, and the port clock mux passes ``tx_clk``, which needs ``scan_mode`` low.
Clears and presets are left as they are, and so is the monitor, whose flops move with their clocks. This model is
our own step and the checker does not check it. Two runs bear on it. Without the clock bound the checker finds a
difference at ``tx_data[1]`` in frame 62, which is the fast ``tx_clk`` case of the simulation above. On a 30-flop
model of the change written for this purpose, the two-clock form stayed open and the form with ticks passed in
under a second.

Commands
--------

``tools/rtl_proof_1_2.mk`` holds the targets, and the top Makefile includes it. ``rtl-proof-1.2`` passes only on
exit 0 of the register claim and the port claim. ``rtl-proof-1.2-fails`` makes a bad copy of the design RTL for
each of the five claims, with one line changed, and passes only if the claim named with the copy exits 1.

=========  ======================  =================================================================
Claim      File                    Edit
=========  ======================  =================================================================
``claim``  ``swf_regs.sv``         ``command_finish`` dropped from the enable of the table registers' gate
``reset``  ``swf_tx_port.sv``      ``tx_error <= ~frame_open`` in a port reset
``slice``  ``swf_cross_fifo.sv``   ``write_live <= write_live``, so the held pointer is never cleared
``ticks``  ``swf_cross_fifo.sv``   the same as for ``slice``
``port``   ``swf_cross_fifo.sv``   ``write_level = write_distance``, so the level shows the pointer during the hold
=========  ======================  =================================================================

The slice claims and the whole-design claim each have a budget of 1,200 s, of which the relation search gets
1,000 s. The port claim has 1,800 s, of which the search gets 1,600 s. Work folders are under
``build/rtl-proof-1.2``.

Results
-------

These are the runs of the round before the port claim. All runs took the RTL of b89f17a, which the tree still
holds, on 4 threads while other jobs shared the machine.
The checker's verdict lines are kept with the tool files (``tools/logs/rtl_proof_1_2.txt``).

============================  =========================================  ====  ========  =========================================
Target                        Step                                       Exit  Time (s)  Result
============================  =========================================  ====  ========  =========================================
``make rtl-proof-1.2``        each set of gates against its text (4)     0     11        equal
``make rtl-proof-1.2``        ``claim``, cut gates register by register  0     1         equal
``make rtl-proof-1.2``        ``slice``, held slice from reset           2     661       no answer
``make rtl-proof-1.2-fails``  ``claim`` on the table gate                1     1         differs at ``table_wdata[32]``, frame 1
``make rtl-proof-1.2-fails``  ``reset`` on the transmit error flag       1     5         differs at ``tx0_error``, frame 8
``make rtl-proof-1.2-fails``  ``slice`` on ``write_live`` held low       1     3         differs at port 0 word 3 enable, frame 16
``make rtl-proof-1.2-fails``  ``ticks`` on ``write_live`` held low       1     1         differs at port 2 word 5 enable, frame 16
============================  =========================================  ====  ========  =========================================

``make rtl-proof-1.2`` took 11 min 25 s and failed on the slice claim. ``make rtl-proof-1.2-fails`` passed in 89 s.
In the ``make rtl-proof-1.2`` run the slice claim compared 88 outputs (64 of the slice and 24 word enables) and the
held slice gates hold 221 flops in 1.2 and 224 in 1.3.

No form of the slice claim gave an answer, with up to 35 min of search. The runs by hand took the script of the
target or the same netlist steps, with the budget of the target unless noted.

========================================================================  ====  ========  ===================================
Form tried by hand                                                        Exit  Time (s)  Result
========================================================================  ====  ========  ===================================
slice with its words                                                      2     662       no answer
the same, search share 3,000 s                                            --    --        stopped by us after 17 min
slice, words cut (the target's form)                                      2     657       no answer
slice, words cut, search share 3,400 s of a budget of 3,600 s             2     2,106     no answer
slice, words cut, unreset flops powering up alike in both designs         2     662       no answer
slice, words cut, reset held for three rounds in which every clock ticks  2     622       no answer
one port, words cut, the other ports' idle flags free                     2     597       no answer
slice on one clock with ticks (``ticks``)                                 2     681       no answer
the same without the clock bound                                          1     7         differs at ``tx_data[1]``, frame 62
========================================================================  ====  ========  ===================================

The rows with the reset held in ticking clocks and with one port were run only to see whether the checker would then
answer. The first narrows the claim, since the reset then flushes ``request_stages`` before the release and the
power-up case above cannot arise, and the second is no sound replacement for the slice. The one-port row left 91
flops in each design.

To find where the search fails, we wrote a 30-flop model of the change in RTL: a pointer cleared at once in one copy
and held until a ``write_live`` in the other, a port reset request, a read side with its own reset synchronizer,
three ``request_stages`` and a two-flop synchronizer on the pointer, and the project's monitor. With the read side
on a second clock the checker gave no answer within a minute, also with ``request_stages`` reset and with a bound of
one rise. With the read side on ``clk_core`` it passed in 0.3 s. Written on one clock with a tick input for each
domain and the bound in RTL, it passed in 0.4 s, and it was told apart without the bound (a difference at ``valid``)
and with ``write_live`` held low. A copy of that model with ``request_stages`` unreset, as in the design, differed
at ``valid`` in frame 26. Its trace asserts the reset pin again at frame 24 and shows the model's monitor flag
dropping without cause, so we take it for a fault of the model or of the replay and draw nothing from it. These
models and their jobs stay in ``build/rtl-proof-1.2-trials`` and are not part of the project.

We did not get a hint file through to the checker. Its hint format is not documented on this machine, and of the
statements that it parsed, none could name a register of the designs.

The earlier round's table for the whole-design claim stands as it was.

=====================================================================  ==========  ====  ========  ======================================
Form of the whole-design claim (earlier round)                         Search (s)  Exit  Time (s)  Result
=====================================================================  ==========  ====  ========  ======================================
plain gates, ``rst_core_n`` free after reset                           default     1     217       differs at ``tx0_data[2]``, frame 1507
reset pin monitor, ``scan_mode`` free after reset                      default     2     543       no answer
reset pin monitor, ``scan_mode`` low                                   1,300       2     1,070     no answer
the same, unreset flops powering up alike                              1,400       2     1,017     no answer
reset pin and clock monitors, ``scan_mode`` low                        1,300       2     1,085     no answer
the same, unreset flops powering up alike                              1,400       2     1,002     no answer
reset pin and clock monitors, ``scan_mode`` low (the earlier target)   1,000       2     756       no answer
the same with a budget of 3,600 s                                      3,400       2     2,251     no answer
=====================================================================  ==========  ====  ========  ======================================

The first row is expected, because with ``rst_core_n`` free a later core reset holds the 1.3 pointer where 1.2
clears it. Letting the checker choose the power-up value of unreset flops after the reset was not tried, because
it would choose the held pointer's value, which is the very value in question.

Open items
----------

- No form of the slice claim or of the whole-design claim from reset is decided. The target now rests on the port
  claim instead (next section).
- The search fails on the clock bound across the two clock domains, which even the 30-flop model shows. The
  one-clock model with ticks is the most hopeful lead. It passed on that model and stayed open on the slice, where
  the power-up case of ``request_stages`` and the clock stop come in as well. A hint with the relation would need
  the checker's hint manual.
- The tick model is our own step and is not checked by the checker.
- The power-up case in which ``request_stages`` starts at 1 rests on our reading of the RTL alone.
- The clock bound is an assumption. Nothing in the RTL enforces it, and the simulation above shows the buffer
  reading a held word when ``tx_clk`` is about 24 times faster than ``clk_core``.
- Core resets after the first one are not covered. There 1.3 differs from 1.2 by design.
- The cut registers' own behaviour is compared with 1.2 only through the slice and whole-design claims, which are
  open. The stale-word test (run record *Stale word at a core reset*) exercises it in simulation.
- ``make rtl-proof`` and ``make rtl-proof-fails``, against 1.1, were not run on the 1.3 RTL in this round.

One transmit port on one clock
------------------------------

The port claim takes the smallest unit that holds the change and can be closed by the interface: transmit port 0
(``swf_tx_port`` with its buffer), the reset controller, the transmit clock mux and a copy of the transmit clock
gate. The clock stop stays outside, and the gate's enable becomes an input of the unit. The reset controller has to
be inside. With ``core_rst_n`` and ``port_reset[3]`` free, a core reset without a port reset request would hold the
1.3 pointer where 1.2 clears it, and the claim would fail for no fault of the design. Its configuration reset and
cycle start feed nothing in the unit and are tied off (``cfg_clock`` to ``clk_core``, ``rst_cfg_n`` to
``rst_core_n``, ``cycle_start`` and the receive bits of ``clock_lost`` and ``port_reset_bits`` low).

The unit is held like the slice, its 8 words are cut and their gate enables become outputs, and it is put on one
clock with ticks. It keeps 75 flops in 1.2 and 76 in 1.3, the seven of the monitor included, and 27 output bits
are compared: ``tx_level``, ``tx_data``, ``tx_valid``, ``tx_start``, ``tx_end``, ``tx_error``, ``tx_idle``,
``port_down``, ``underrun`` and the 8 word enables.

=============================  ==============================================  =====================================
Unit input                     Driven in ``swf_top`` by                        In the claim
=============================  ==============================================  =====================================
``tick_core``, ``tick_tx``     rises of ``clk_core`` and ``tx_clk``            1 in the reset frames, then free
``rst_core_n``                 the pin                                         0 in the reset frames, then free
                                                                               under the monitor
``scan_mode``, ``scan_en``     the pins                                        held low
``tx_clock_enable``            ``~clock_stopped`` in ``u_tx_clock_ctrl``       1 in the reset frames, then free
``tx_clock_lost``              ``clock_lost[3]`` from ``u_tx_monitor``         free
``tx_reset_bit``               ``port_reset_bits[3]`` from the registers       free
``tx_write``, ``tx_word``      the line egress                                 free
8 cut words (560 bits)         the buffer's own words                          free, the same in both designs
=============================  ==============================================  =====================================

``tx_clock_free`` ticks with ``tick_tx``, since the mux passes ``tx_clk`` while ``scan_mode`` is low. The gated
``tx_clock`` ticks with ``tick_tx`` and ``tx_clock_enable`` together, so its ticks are a free subset of those of
``tx_clock_free``. The latch gate gives the same with its enable from a flop on ``tx_clock_free``.

Assumptions
~~~~~~~~~~~

- The reset holds ``rst_core_n`` low for 8 frames in which both clocks tick and the gate's enable is high. The
  interface asks for 8 ``clk_core`` cycles of ``rst_core_n`` with at least four ``tx_clk`` edges in them
  (*Saraburi-SWF plan*, section *Minimum reset lengths*, and *Design review*, row V13). The enable is high in that
  time because the reset pin sets ``port_reset[3]`` at once, and the clock stop's reset synchronizer then clears
  ``clock_stopped``.
- ``rst_core_n`` stays high once ``clk_core`` has sampled it high, and ``tx_clk`` rises at most twice in one
  ``clk_core`` period. Both are the monitor of the earlier claims, unchanged. On one clock it counts the ``tx_clk``
  ticks since the last frame with a ``clk_core`` tick.
- ``scan_mode`` and ``scan_en`` are low.

The reset frames fix one order of ticks, and this is no loss. After any reset that meets the interface, every flop
of the unit with a clear or preset is at its reset value, ``request_stages`` holds zeros, the output stage has
taken its reset branch, the 1.3 pointers keep their power-up value and the 1.2 pointers are zero. The checker's
reset gives the same states. Its own list for 1.3 has 61 flops set, among them ``request_stages``, the output stage
and ``gap_count``, and leaves unset only the 8 pointer flops and the 7 monitor flops. Every frame after the reset is
free, so a longer reset and any order of later ticks are covered.

The remark in *Transmit slice* that a claim on one port with ``tx_idle`` as an output would not hold concerns a
reset without ``tx_clk`` edges. Under the interface's reset the power-up case of ``request_stages`` cannot arise.

The tick rewrite is our own step, and the checker does not check it. The port claim rests on it, like ``ticks``.

From one port to the whole design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The three transmit ports are instances of one module, and ``PORT`` is not read inside ``swf_tx_port``. Ports 1 and
  2 are therefore the same logic as port 0, and the claim holds for each of them.
- We change the ports from 1.3 to 1.2 one at a time. In each step the rest of ``swf_top``, with the other two ports
  in whichever release they are, is the environment of the port. It reads the port only through the unit's outputs
  and drives it only through the unit's inputs. The copies of the reset controller, the mux and the gate in the
  unit are unchanged RTL fed by the same pins and the same enable, so they equal the real ones in every run.
- The port claim holds for every input sequence that meets the assumptions, so it holds for the one that the
  environment makes. By induction over the frames, equal environment state and equal outputs of the port for equal
  inputs give the same value on every net of both designs, because a frame of a netlist without combinational
  loops has exactly one solution. After three steps the whole design is 1.2.
- Outside the ports the RTL of the two releases differs only in the name of a generate block of the receive
  buffers, and the register claim checks that logic on the gates.
- The claim compares nothing during the reset frames. In that time the transmit pins are undefined by the
  interface until the fourth ``tx_clk`` edge of the reset, the clock stop does not read ``tx_idle`` because its stop
  synchronizer is held by ``port_reset[3]``, and the core reset holds ``tx_level``, ``port_down``, ``underrun`` and
  the word enables at 0, 1, 0 and 0 in both releases.
- The words are cut as in the slice. Equal enables keep equal words.

Results of the port claim
~~~~~~~~~~~~~~~~~~~~~~~~~

All runs took the RTL of b89f17a on 4 threads. The rows by hand ran the target's script with ``CLAIMS=port`` in
``build/rtl-proof-1.2-trials`` (``port``, ``badport``, ``baderr``, ``badlevel``), or the same checker inputs with
the job changed (``bad4``, ``badA``).

==============================  =========================================  ====  ========  ===============================
Run                             Claim, copy or job                         Exit  Time (s)  Result
==============================  =========================================  ====  ========  ===============================
``make rtl-proof-1.2``          each set of gates against its text (6)     0     13        equal
``make rtl-proof-1.2``          ``claim``                                  0     1         equal
``make rtl-proof-1.2``          ``port``                                   0     630       equal
``make rtl-proof-1.2-fails``    ``claim`` on the table gate                1     3         differs at ``table_wdata[32]``,
                                                                                           frame 1
``make rtl-proof-1.2-fails``    ``reset`` on the transmit error flag       1     7         differs at ``tx0_error``,
                                                                                           frame 8
``make rtl-proof-1.2-fails``    ``slice`` on ``write_live`` held low       1     3         differs at port 0 word 3
                                                                                           enable, frame 16
``make rtl-proof-1.2-fails``    ``ticks`` on ``write_live`` held low       1     1         differs at port 2 word 5
                                                                                           enable, frame 16
``make rtl-proof-1.2-fails``    ``port`` on ``write_level``                1     0         differs at ``tx_level[1]``,
                                                                                           frame 17
by hand, ``port``               ``port``, budget 1,200 s                   0     635       equal
by hand, ``badport``            ``port`` on ``write_live`` held low        2     473       no answer
by hand, ``bad4``               the same with 4 reset frames               2     384       no answer
by hand, ``badA``               the same copy, a reset of 2 frames with    1     1         differs at ``tx_level[0]``,
                                the ticks free (not a sound claim)                             frame 16
by hand, ``baderr``             ``port`` on the transmit error flag        1     1         differs at ``tx_error``,
                                                                                           frame 17
==============================  =========================================  ====  ========  ===============================

``make rtl-proof-1.2`` passed in 10 min 58 s and ``make rtl-proof-1.2-fails`` in 2 min 30 s. The two ran side by
side while a long sign-off job shared the machine. The port claim's search took 630 s of its 1,600 s share and
peaked at 1.35 GB.

The checker appears to count each reset frame twice. On a two-flop model by hand (a flop cleared by the reset
against one that loads only while ``rst_n`` is high, with the same kind of reset of 8 frames), a difference right
after the reset was reported in frame 17. The ``write_level`` copy is therefore told apart in the first frame after
the reset. There the read side's pointer copy is still zero and the hold is on, so only a held pointer that powered
up non-zero can make ``tx_level`` differ. The port claim thus covers the held pointer's power-up values and does not
take them as zero.

The ``write_live`` copy, which the slice claims tell apart, gave no answer on the port claim. The checker found
runs in which paired registers differ, but none that shows it at an output. By our reading of the RTL that copy
shows its power-up pointer at ``tx_level`` once the hold ends, six ``clk_core`` ticks after the release. With a
short reset and free ticks the same copy was told apart at once, so the forced reset frames seem to stop the search
for a trace. The target's bad copy for the port claim is therefore the ``write_level`` edit.

Open items of the port claim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pass rests on the tick rewrite, which the checker does not check. It was tried on bad inputs only: the
  ``write_level`` and transmit error copies of the port and the ``write_live`` copy of the slice.
- The step from one port to the whole design is our argument above. No tool checks it.
- The claim gave no answer on the ``write_live`` copy, a real fault in the changed logic. A pass still stands,
  since the checker checks its certificate, but we do not know which other faults the search would leave open.
- The claim covers only resets that meet the interface. With fewer than four ``tx_clk`` edges in the first reset,
  the power-up case of ``request_stages`` is open, as before.
- The clock bound, the later core resets and the slice and whole-design forms stay as in *Open items* above. The
  slice forms were not run again in this round, apart from their bad copies.
