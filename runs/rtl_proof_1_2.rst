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

Claims
------

================  ===========================================================  ===================================
Claim             What is compared                                             Held
================  ===========================================================  ===================================
``claim``         every register outside the changed logic, by name, all pins  ``scan_en`` low, the 27 registers
                  (data, clock, clear); every output and macro pin             below cut in both designs
``reset``         every output and macro pin, from reset, registers free       ``scan_en`` and ``scan_mode`` low,
                                                                               ``rst_core_n`` high after the reset,
                                                                               at most two ``tx_clk`` rises in one
                                                                               ``clk_core`` period
================  ===========================================================  ===================================

The registers of the changed logic are cut in the first claim:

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

Commands
--------

``tools/rtl_proof_1_2.mk`` holds the targets, and the top Makefile includes it with
``include tools/rtl_proof_1_2.mk``. Until then they run as::

    make -f Makefile -f tools/rtl_proof_1_2.mk rtl-proof-1.2
    make -f Makefile -f tools/rtl_proof_1_2.mk rtl-proof-1.2-fails

``rtl-proof-1.2`` passes only on exit 0 of both claims. ``rtl-proof-1.2-fails`` makes two bad copies of the design
RTL, each with one line changed, and passes only if the claim named with the copy exits 1. The first drops
``command_finish`` from the enable of the table registers' gate in ``swf_regs.sv``. The second inverts the error
flag of the transmit output stage in a port reset (``tx_error <= ~frame_open`` in ``swf_tx_port.sv``). The reset
claim has a budget of 1,200 s, of which the relation search gets 1,000 s. Work folders are under
``build/rtl-proof-1.2``.

Results
-------

All runs took the RTL of b89f17a, which the tree still holds, on 4 threads while other jobs shared the machine.
The checker's verdict lines are kept with the tool files (``tools/logs/rtl_proof_1_2.txt``).

============================  ======================================================  ====  ========  =================================
Target                        Step                                                    Exit  Time (s)  Result
============================  ======================================================  ====  ========  =================================
``make rtl-proof-1.2``        each set of gates against its text (2)                  0     8         equal
``make rtl-proof-1.2``        ``claim``, cut gates register by register               0     1         equal, 9,397 registers paired
``make rtl-proof-1.2``        ``reset``, held gates from reset                        2     756       no answer
``make rtl-proof-1.2-fails``  ``claim`` on the table gate without ``command_finish``  1     2         differs at ``table_wdata[32]``
``make rtl-proof-1.2-fails``  ``reset`` on the inverted transmit error flag           1     6         differs at ``tx0_error``, frame 8
============================  ======================================================  ====  ========  =================================

``make rtl-proof-1.2`` took 12 min 48 s and failed on the reset claim. ``make rtl-proof-1.2-fails`` passed in 43 s.
Both claims compared 125 outputs and the 2,820 pins of the ten macros. The register claim paired 9,397 flops
(9,421 less the 24 cut) and left the 132 clock gates to the enables of their flops. The held gates hold 9,560
stores in 1.2 and 9,563 in 1.3, seven of them the monitor's flops.

The reset claim gave no answer in any form we tried, with up to 37 min of search. In each run the checker found no
trace in which the outputs differ and no relation between the registers of the two designs that it could prove.

============================================================  ==========  ====  ========  ======================================
Form of the reset claim                                       Search (s)  Exit  Time (s)  Result
============================================================  ==========  ====  ========  ======================================
plain gates, ``rst_core_n`` free after reset                  default     1     217       differs at ``tx0_data[2]``, frame 1507
reset pin monitor, ``scan_mode`` free after reset             default     2     543       no answer
reset pin monitor, ``scan_mode`` low                          1,300       2     1,070     no answer
the same with ``unset_registers: coupled``                    1,400       2     1,017     no answer
reset pin and clock monitors, ``scan_mode`` low               1,300       2     1,085     no answer
the same with ``unset_registers: coupled``                    1,400       2     1,002     no answer
reset pin and clock monitors, ``scan_mode`` low (the target)  1,000       2     756       no answer
the same with a budget of 3,600 s                             3,400       2     2,251     no answer
============================================================  ==========  ====  ========  ======================================

The first row is expected, because with ``rst_core_n`` free a later core reset holds the 1.3 pointer where 1.2
clears it. Its trace came back incomplete, so we did not confirm the path it took. The search column gives the
share of the budget asked for the relation search, which stopped earlier in some runs (2,249 s of 3,400 s in the
longest). The runs by hand before the target took an earlier script with the same monitor logic. To pass, the
checker needs a relation in which the 1.3 pointer equals the 1.2 pointer except between the release and the
clearing edge, and in which the transmit domain cannot sample it in that window. That rests on ``port_reset``,
``request_stages`` and the clock monitor's count together. The checker did not find it, and we did not give it
one as a hint. ``unset_registers: chosen_after_reset`` was not tried, because it lets the checker pick the held
pointer's power-up value after the reset, which is the very value in question.

Open items
----------

- The reset claim is undecided, so ``make rtl-proof-1.2`` fails. Release 1.3 is proved equal to 1.2 register by
  register outside the three write pointers and ``write_live``, not yet at its outputs from reset.
- The cut registers' own behaviour is not compared with 1.2 by any claim here. The stale-word test
  (``runs/stale_word.rst``) exercises it in simulation.
- The clock bound is an assumption. Nothing in the RTL enforces it, and the simulation above shows the buffer
  reading a held word when ``tx_clk`` is about 24 times faster than ``clk_core``.
- Core resets after the first one are not covered. There 1.3 differs from 1.2 by design.
- ``make rtl-proof`` and ``make rtl-proof-fails``, against 1.1, were not run on the 1.3 RTL in this round.
