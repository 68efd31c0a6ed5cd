Transmit reset tests for release 1.4
====================================

Release 1.4 changes two things in the transmit path. The three transmit ports are dropped without a ``tx_clk``
edge at the fall of ``rst_core_n`` and when the block decides that ``tx_clk`` is lost (review row V13). The
stale-word hold of each transmit crossing buffer no longer rests on ``core_down`` and ``write_live`` alone, and its
clear waits for ``core_down`` through a synchronizer without reset on ``clk_core`` (``u_down_sync``, review row V4). The rules are
in the interface note, section Resets and lost clocks.

We wrote three tests for these changes. Each must fail on the 1.3 RTL (commit c47e65b) and pass on the 1.4 RTL and
on the 1.4 final netlist. The 1.4 RTL is that of commit 39660cb. A first round ran on c6ef5f7, whose clear waited
for one flop (``down_clocked``) in place of the synchronizer, and failed one seed of the skewed stale-word test
(section First round). Every run below used 4 threads.

Transmit drop
-------------

``tests/tx_drop_tb.sv`` holds the whole ``swf_top``. The drop runs from the ``rst_core_n`` pin and the lost
decision in ``swf_reset_ctrl`` through the clock monitor and the clock gate to the three ports, so no smaller unit
carries all of it. The netlist is flat, so only a testbench on ``swf_top`` runs on it unchanged. Frames enter on the
host port, which is the simplest port to drive and floods each frame to the three line ports.

Stimulus:

- ``clk_core`` runs at 7.5 ns and the receive clocks at 7.999 ns. ``tx_clk`` runs within 100 ppm of 8 ns from a
  phase drawn from the seed, and it stops at whichever level it has.
- Frames of 64 to 500 bytes go in back to back, with gaps of up to 200 core cycles. The destination is a multicast
  address that carries the frame number, so every frame names itself on the wire.
- The run starts from the simulator's unknown state with ``tx_clk`` stopped, and ``rst_core_n`` falls 20 to 30 ns
  later. ``tx_clk`` starts again within 30 ns before or 20 ns after the release.
- 20 more drops follow, 6 to 12 us apart, each at a random point of a frame on the pins. Each one is drawn from
  three kinds: ``rst_core_n`` falls while ``tx_clk`` runs, ``tx_clk`` stops and ``rst_core_n`` falls up to 100 ns
  later, or ``tx_clk`` stops until the block decides that it is lost and returns 0.1 to 1.5 us later. A core reset
  is held for 60 to 260 ns.

Checks:

================================  ===========================================================================
Check                             Rule
================================  ===========================================================================
Drop                              every transmit pin is 0 at 4.0 ns after the ``rst_core_n`` fall or the
                                  rise of ``u_reset_ctrl.tx_lost``
No byte after a drop              no pin leaves 0 from then until the fifth ``tx_clk`` edge after both
                                  ``rst_core_n`` and ``tx_clk`` are back
Lost decision                     ``tx_lost`` rises within 24 core cycles (180 ns) of the last ``tx_clk`` edge
Frames                            every frame on the pins is whole and in order, with no stomp, no byte
                                  outside a frame and no unknown pin, and a frame is cut only by a drop
Access after a reset              the frame offered in the first core cycle after each release leaves
                                  whole on all three ports, unless a later drop cuts it
Frames clear of drops             every frame offered more than 1 us after the domain left reset, and
                                  taken 3 us plus its time on the wire before the next drop, leaves whole
                                  on every port
================================  ===========================================================================

The 1.3 RTL has no lost decision register, so on it the lost-clock drop is timed at 180 ns after the last
``tx_clk`` edge (``-DNO_LOST_REGISTER``). The interface note gives about 20 core cycles for the decision, and 1.4
took it 135 to 149 ns after ``tx_clk`` stopped in these runs. The first two rows print ``DROP`` and count as drop
failures. Every other rule prints ``FAIL`` and counts as another failure.

Four-state check with ``tx_clk`` stopped
----------------------------------------

``tests/reset_xcheck_tb.sv`` takes ``+tx_clk_stopped``, and ``tx_clk`` then never toggles. Both resets are held as
before, and no control output may be unknown in the 5 us after the release. ``make xcheck`` runs this case on the
RTL and the synthesized netlist beside the existing ones.

Stale word under reset tree skew
--------------------------------

With ``-DRESET_SKEW``, ``tests/stale_word_tb.sv`` draws for each port and each core reset a skew of up to one
``clk_core`` period (7.5 ns), either way round, between the arrival of the core reset at ``core_down`` and at
``write_live``. The early register takes the reset with ``core_rst_n``. The late one keeps its value until its own
arrival, and it is then forced to its reset value and released. At most one ``clk_core`` edge falls in between, and
that edge sees the late register's old value, as it would in the design. The testbench holds the reset controller
and the transmit ports alone, so ``tests/tx_drop_tb.sv`` carries the same skew for the netlist. There the net on
the late flop's ``Q`` pin, which has no other driver, is held at its value at the fall until the arrival, while the
flop itself takes the reset. A first run held the flop's ``RESET_B`` pin high instead, but the simulator merges that
port with the reset tree leaf outside it, so the whole leaf stayed out of reset and the egress that shares the leaf
of ``core_down`` in port 2 wrote one more word during the reset (seeds 2 and 7 failed on the write pointer).

Both testbenches also check the write pointer directly. It must stand where it was at the fall of the core reset
for as long as that reset is asserted, and each change prints ``POINTER``. The check runs without skew as well. The
1.2 RTL, which clears the pointer at once, shows about 2,400 changes per seed there, and ``stale-word-1.2`` still
judges it on stale words alone.

The stale-word testbench gained three things that the 1.4 RTL needs, and each is kept for every release:

- The ports are connected with ``.*`` beside the named connections, so ``tx_drop_n`` is connected where the design
  has it and the 1.2 and 1.3 RTL still build.
- A frame that ends with ``txN_valid`` low and no end byte is accepted as a drop within the reset window.
- The writers drop ``tx_write`` at the fall of ``core_rst_n``, as the egress that writes these buffers does.

The closing line now also counts dropped frames and pointer changes, so the lines quoted in the run record *Stale
word at a core reset* are two fields shorter than those of a run today.

Results
-------

==========================================  ==================  ==================  ======================
Target                                      1.3 RTL             1.4 RTL             1.4 final netlist
==========================================  ==================  ==================  ======================
``tx-drop`` (8 seeds, 21 drops each)        fails, 8 of 8       passes, 8 of 8      passes, 8 of 8
                                            seeds on drops
                                            alone
Four-state, ``tx_clk`` stopped              fails on 12         passes              see below
                                            transmit outputs
``stale-word`` (no skew)                    not run             passes, 8 of 8      not applicable
``stale-word-1.2``                          fails on stale      not applicable      not applicable
                                            words (1.2 RTL)
``stale-word-skew`` (8 seeds)               fails, 8 of 8       passes, 8 of 8      passes, 8 of 8
                                            seeds on the
                                            write pointer
==========================================  ==================  ==================  ======================

On the 1.3 RTL, ``tx-drop-1.3`` failed every seed on the drop checks, with 0 other failures. Each kind of drop
failed wherever a frame was on the pins:

=====================================  ======  ====================
Drop                                   Drops   Drops that failed
=====================================  ======  ====================
``rst_core_n`` from the unknown start  8       8
``rst_core_n``, ``tx_clk`` running     48      45
``rst_core_n``, ``tx_clk`` stopped     52      48
lost ``tx_clk``                        60      57
=====================================  ======  ====================

The first failing lines of seed 1::

  DROP port 0 at 26.76 ns: pins not 0 4.0 ns after the rst_core_n fall from an unknown start, tx_clk stopped (valid x start x end x error x data 8'hxx)
  DROP port 0 at 10267.06 ns: pins not 0 4.0 ns after the lost tx_clk decision (valid 1 start 0 end 0 error 0 data 8'h88)
  DROP port 0 at 25850.34 ns: pins not 0 4.0 ns after the rst_core_n fall, tx_clk running (valid 1 start 0 end 0 error 0 data 8'h47)
  DROP port 0 at 45420.48 ns: pins not 0 4.0 ns after the rst_core_n fall, tx_clk stopped (valid 1 start 0 end 0 error 0 data 8'had)

The four-state check of the 1.3 RTL with ``tx_clk`` stopped failed on the 12 transmit control outputs and
nothing else (25 passed, 12 failed), first with::

  FAIL tx0_valid unknown in 667 of 667 samples, from 0.00 ns to 4995.00 ns after the release

With skew, the 1.3 RTL cleared the write pointer in a core reset wherever a ``clk_core`` edge fell before
``write_live`` took the reset, and eight of those clears reached the pins as a stale word. Seed 1 shows::

  POINTER port 1 at 4155.0 ns: write pointer 8 -> 0 while core_rst_n is asserted (since 4147.7 ns)

=============================  ==============  ==================  ================  ===========
Run (8 seeds)                  Skewed resets   Edge before         Pointer changes   Stale words
                                               ``write_live``
=============================  ==============  ==================  ================  ===========
1.3 RTL                        24,024          5,887               4,747             8
1.4 RTL of c6ef5f7             24,024          5,887               1                 0
1.4 RTL of 39660cb             24,024          5,887               0                 0
=============================  ==============  ==================  ================  ===========

The final netlist column is from the final netlist of release 1.4 (md5 3211aeaace1b8b4d1cfc80c7441d628b, the same in
the clean clone of e20ba33 whose ``make signoff`` ran these targets again and passed them), with the testbench
holding the ``Q`` nets. Its skew runs gave:

======================  ==============  ==================  ================
Run (8 seeds)           Skewed resets   Edge before         Pointer changes
                                        ``write_live``
======================  ==============  ==================  ================
``RESET_B`` held        360             86                  2 (seeds 2, 7)
``Q`` net held          360             86                  0
======================  ==============  ==================  ================

Each change with ``RESET_B`` held was one word from the egress, in port 2::

  POINTER port 2 at 149902.5 ns: write pointer 2 -> 3 while the core reset is asserted

The bad case of the netlist run (``stale-word-skew-netlist-fails``) drew skews of up to 16 ns, and on the design with
the synchronizer of ``core_down`` it no longer failed: seed 1 passed with either hold, with 33 skewed resets and no
pointer change. The clear waits for ``core_down`` through two flops, and in the netlist ``core_down`` takes the reset
at the pin, because the netlist has no reset tree delay. ``write_live`` must then still be high at the third
``clk_core`` edge after the fall, 15 to 22.5 ns later, and a skew of 16 ns reaches that edge only when the first edge
falls within 1 ns of the pin. The bad case now draws skews of up to 24 ns, over three periods, and fails on the
write pointer alone (seeds 1, 2 and 3 by hand gave 4, 6 and 4 clears to 0, with 0 drop failures)::

  POINTER port 2 at 6757.5 ns: write pointer 14 -> 0 while the core reset is asserted
  the test failed a skew of 24 ns on the write pointer

The final netlist is run by ``make signoff`` (``tx-drop-netlist``, ``stale-word-skew-netlist`` and the four-state
check), and the README gives the run.

First round
-----------

On c6ef5f7 ``make stale-word-skew`` failed at seed 4, with one pointer change in 3,003 skewed port resets and no
stale word::

  POINTER port 1 at 354937.5 ns: write pointer 2 -> 0 while core_rst_n is asserted (since 354926.6 ns)

``rst_core_n`` fell at 354,918.73 ns. The first ``clk_core`` edge came 0.02 ns later, and at it ``core_down`` took
a 1 from the port request, which the pin sets at once. The model's core reset tree was 7.87 ns, and the skew drawn
for ``write_live`` was 7.36 ns, so ``write_live`` took the reset 15.2 ns after the pin. ``down_clocked`` was 1 from
the second edge on, and the third edge at 354,933.75 ns found ``core_down``, ``down_clocked`` and ``write_live``
all high and cleared the pointer.

That hold needed ``write_live`` to take the reset within two ``clk_core`` periods of the ``rst_core_n`` pin,
because ``core_down`` also rises at the first edge through the port request. The stale-word models let the core
reset tree reach 8 ns, and with the skew on top the sum reached 15.5 ns. With the trees held to 7 ns
(``+reset_tree_ns=7``) seeds 1 to 32 passed. In 39660cb the clear waits for ``core_down`` through two flops, which
gives three periods from the pin and two from ``core_down``, and the same eight seeds pass.

Weaknesses and what was not checked
-----------------------------------

- The netlist runs carry no delays (``-nospecify``), so the 4.0 ns bound is checked only for logic. The bound
  itself rests on the timed paths that the interface note names.
- The access check offers a frame in the first core cycle after each release, and we saw it leave whole on every
  port. Nothing in the interface note says that the transmit ports are up by the time the host frame is looked up.
  The frame would be left out if they were still in reset, and the check would then fail.
- The netlist skew runs tried 86 windows, against 5,887 in the RTL runs, since ``tx-drop`` has far fewer core
  resets than the stale-word testbench. The netlist also has no reset tree delay of its own.
- The skew is modelled for the assertion of the reset only, and for ``core_down`` and ``write_live`` only.
- In the netlist a late ``core_down`` keeps its old value until its arrival, although the flop would take a 1 from
  the port request at a ``clk_core`` edge in between. This makes the netlist check stricter than the design needs.
- The four-state check of a trial layout's placed and final netlists failed on ``scan_out[2]`` and ``scan_out[5]``
  whether ``tx_clk`` ran or not, so it is not caused by the stopped clock. Those chains ended in
  ``g_egress[0].u_egress.read_data[118]`` and ``u_lookup.way_entry[42]``. The synthesized netlist, on which
  ``make xcheck`` runs, passes. We did not look further.
- The stale-word testbench was not run on the 1.3 RTL without skew under make. A run of seed 1 by hand passed.

Commands
--------

::

  make tx-drop
  make tx-drop-1.3
  make tx-drop-netlist
  make xcheck-rtl-stopped xcheck-netlist-stopped xcheck-stopped-1.3
  make stale-word stale-word-1.2
  make stale-word-skew
  make stale-word-skew-1.3
  make stale-word-skew-netlist stale-word-skew-netlist-fails

The RTL targets take 6 to 50 s each. The netlist targets take about a minute.
