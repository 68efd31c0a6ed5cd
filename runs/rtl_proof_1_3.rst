RTL proof of release 1.4 against 1.3
====================================

Release 1.4 changes the RTL in two places (9b4adbc, and c6ef5f7 for shift mode). A transmit drop now needs no
``tx_clk`` edge. ``u_reset_ctrl`` registers the lost decision of the transmit clock in a new flop, ``tx_lost``, and
gives ``tx_drop_n = request_set_n & ~tx_lost``, where ``request_set_n`` is ``rst_core_n`` unless shift mode blocks
it. Each transmit port (``g_tx_port[0..2].u_tx_port``) feeds ``tx_drop_n`` to a reset synchronizer of its own,
``u_drop_sync``, whose output ``drop_rst_n`` clears ``request_stages`` and the output stage at once. The output
registers are renamed (``data_q``, ``valid_q``, ``start_q``, ``end_q``, ``error_q``), and the pins are these
registers gated by ``tx_drop_n``. In each transmit buffer (``u_tx_port.u_buffer``) a new flop,
``g_write_pointer_held.u_down_sync`` (two flops behind ``swf_sync``), takes ``core_down`` two ``clk_core`` edges late, and the held write pointer is
cleared only while both it and ``write_live`` are high.

We prove the 1.4 RTL equal to the 1.3 RTL (c47e65b) with the equivalence checker, register by register, outside
the changed registers and while no reset is asserted. The base is exported by git from c47e65b, the same tree that
``make release-export RELEASE=1.3`` lays out. Both sides are written as a reference and as gates before any
optimization, with registers kept apart so that they pair by name, and each set of gates is first proved against
its own text. ``scan_en`` is held low and every clock gate is read as the enable of its flops, as in the proof
against 1.2. Only exit 0 passes, and an open answer (exit 2) fails.

Claim
-----

=========  ============================================================  ==========================================
Claim      What is compared                                              Held
=========  ============================================================  ==========================================
``claim``  every register outside the changed ones, paired by name, all  ``scan_en`` low, ``rst_core_n`` high,
           pins (data, clock, clear); every output and macro pin         ``tx_lost`` low, ``u_drop_sync`` of each
                                                                         port released; the 37 registers below cut
=========  ============================================================  ==========================================

The claim says that, for equal values of every paired register and of the cut registers, the next state of every
paired register and the value of every output and macro pin are the same in both releases. All other inputs are
free, ``rst_cfg_n``, ``scan_mode`` and ``clock_lost`` among them. The states of the paired reset synchronizers are
free too, so a core reset that ``u_core_reset_sync`` still holds, a port reset request and a transmit domain reset
through ``request_stages`` are all covered. Only the pin ``rst_core_n`` and the drop path are held.

Changed registers
-----------------

A cut register is removed from the gates of both designs, and its output is driven by an input of the same name on
both sides (an input that 1.3 leaves unread for a register that is new in 1.4).

========================================================  ====  ====  ============================================
Register                                                  1.3   1.4   Change
========================================================  ====  ====  ============================================
``u_reset_ctrl.tx_lost``                                  0     1     new, the registered lost decision
``u_tx_port.u_drop_sync.stage1``, ``stage2`` (3 ports)    0     6     new reset synchronizer of the drop
``u_buffer.write_pointer[3:0]`` (3 buffers)               12    12    clear waits for ``u_down_sync``
``u_buffer.write_gray[3:0]`` (3 buffers)                  12    12    clear waits for ``u_down_sync``
``g_write_pointer_held.u_down_sync.stage1``, ``stage2``    0     6     new, in each of the 3 buffers
**total**                                                 24    37
========================================================  ====  ====  ============================================

The pointers must be cut. Their clear is delayed by two ``clk_core`` edges at the start of every port reset, not only
after a core reset, so they differ from 1.3 with ``rst_core_n`` high as well. ``write_live``, which the proof
against 1.2 cut, is unchanged since 1.3 and is paired here.

Held inputs
-----------

==================================================  =====  ===========================================================
Input                                               Value  Reason
==================================================  =====  ===========================================================
``scan_en``                                         0      shift is not compared, as in every earlier RTL proof
``rst_core_n``                                      1      the claim is made while the reset pin is high
``cut_u_reset_ctrl_tx_lost``                        0      no transmit drop, so ``tx_drop_n`` is 1 whatever
                                                           ``scan_mode`` does
``cut_g_tx_port_N_u_tx_port_u_drop_sync_stage1``    1      the drop synchronizer released, so ``drop_rst_n`` is 1
and ``_stage2`` (N = 0, 1, 2)                              whatever ``scan_mode`` does
==================================================  =====  ===========================================================

While ``tx_drop_n`` is high the drop synchronizer takes 1 in both stages at the second ``tx_clk`` edge and then
keeps it, so holding both stages at 1 is the state of no drop. The two ``tx_clk`` edges after a drop ends are left
out (see *Open items*).

Transmit pins and renamed registers
-----------------------------------

In 1.3 the transmit pins are the outputs of the output stage flops ``tx_data``, ``tx_valid``, ``tx_start``,
``tx_end`` and ``tx_error``. In 1.4 they are ``data_q`` and its siblings ANDed with ``tx_drop_n``, which the holds
fix at 1. We pair the renamed flops with the 1.3 ones explicitly rather than cut them in both designs. Paired, their
next state is compared as well as the pins, and every reader of them (``tx_idle`` reads ``valid_q``) is compared
against the 1.3 register. Cut, their next state would drop out of the claim, and the cut inputs would have to be
shared across two names.

The script renames the 36 flops in the 1.4 gates (``u_tx_port.data_q`` to ``u_tx_port.tx_data`` and so on, 8 + 4
bits in each of 3 ports). Only the flop instance is renamed, because its output net keeps the old name and the pin
name is already a net in 1.4.

A flop that gained a clear gets another cell suffix in the gates (``$_DFF_PP0_`` against ``$_DFF_P_``). This holds
for 21 flops in each port: the 12 output bits, ``frame_open``, ``gap_count[4:0]`` and ``request_stages[2:0]``. The
checker pairs such flops by the stem of their names, but it then reports any difference in them as open (exit 2)
rather than as a difference, because by its report the names do not pair the registers one to one. The script therefore gives each of these 63
flops the full name of its 1.3 namesake, and the target fails unless exactly 63 are renamed. The clear pin is
still compared. Without the hold of the drop synchronizer the claim differs at the clear pins of these flops.

Results
-------

The RTL moved from 9b4adbc to c6ef5f7 during this round, and then to 39660cb, where the held pointer's clear waits
for ``core_down`` through two flops in place of one (``down_clocked``). The table gives the runs on the RTL of
39660cb, the count of cut registers rising from 34 to 37; the runs on c6ef5f7 gave the same verdicts. They ran on 4
threads while other jobs shared the machine. Work folders are under
``build/rtl-proof-1.3``. The verdict lines are kept with the tool files (``tools/logs/rtl_proof_1_3.txt``).

==============================  ====================================  ====  ========  ===================================
Target                          Step                                  Exit  Time (s)  Result
==============================  ====================================  ====  ========  ===================================
``make rtl-proof-1.3``          1.3 gates against their text          0     6         equal
``make rtl-proof-1.3``          1.4 gates against their text          0     6         equal
``make rtl-proof-1.3``          ``claim``                             0     1         equal
``make rtl-proof-1.3-fails``    ``claim`` on the ``error`` copy       1     2         differs at ``tx_error`` data of
                                                                                      ports 0, 1 and 2, frame 1
``make rtl-proof-1.3-fails``    ``claim`` on the ``drop`` copy        1     2         differs at every pin of ``tx0``
                                                                                      and 4 of ``tx1`` (16 reported),
                                                                                      frame 1
==============================  ====================================  ====  ========  ===================================

``make rtl-proof-1.3`` took 19 s and ``make rtl-proof-1.3-fails`` 39 s. The claim compared 125 outputs, 2,820
macro pins and 9,532 stores on each side (9,400 paired flops and 132 clock gates), with no register left without
a partner. The 1.4 side has 63 more register input pins than the 1.3 side, the clears named above.

From the target's output (the last line is one line there)::

    u_tx_port.data_q paired with u_tx_port.tx_data in 24 flops
    63 flops take the name of their namesake in the base
    build/rtl-proof-1.3/good/text/design.paired.v: 37 registers cut
    claim: exit 0 after 1 s
    the RTL is proved equal to c47e65b register by register outside the changed registers,
      with rst_core_n high, tx_lost low and the drop synchronizers released

Bad copies
~~~~~~~~~~

Each copy changes one line of the 1.4 RTL and must exit 1.

==========  =====================  =====================================================================
Copy        File                   Edit
==========  =====================  =====================================================================
``error``   ``swf_tx_port.sv``     ``error_q <= ~frame_open`` in a port reset, a renamed register
``drop``    ``swf_reset_ctrl.sv``  ``tx_drop_n = request_set_n & tx_lost``, so the pins drop while the
                                   claim holds ``tx_lost`` low
==========  =====================  =====================================================================

The first edits a compared register, one of the renamed ones. The second shows that the pin gate is compared under the
holds and not hidden by them.

Before and after the renaming of the 63 flops, with everything else as in the target. The runs before took the
RTL of 9b4adbc, whose ``drop`` copy read ``rst_core_n & tx_lost``.

=================  =======================  ======================
Run                Before (exit, time)      After (exit, time)
=================  =======================  ======================
design             0, 2 s                   0, 1 s
``error`` copy     2, 19 s, open            1, 2 s
``drop`` copy      2, 194 s, open           1, 2 s
=================  =======================  ======================

Before the renaming the checker had named the three ``tx_error`` flops as failing in the ``error`` copy and 16 pins
in the ``drop`` copy, yet it called neither a difference.

Holds dropped by hand
~~~~~~~~~~~~~~~~~~~~~

We ran the target with one hold or the explicit pairing taken out (``RTL_PROOF_1_3_HOLD`` or
``RTL_PROOF_1_3_PAIR`` set on the command line, folders under ``build/rtl-proof-1.3/trials``).

====================================  ====  ========  ===========================================================
Run                                   Exit  Time (s)  Result
====================================  ====  ========  ===========================================================
drop synchronizer stages free         1     2         differs at the clear of ``g_tx_port[0].u_tx_port.tx_data[0]``
                                                      and further output stage clears, frame 1
``tx_lost`` free                      1     2         differs at ``tx0_data[0]`` and further pins, frame 1
``rst_core_n`` free                   1     2         differs at ``tx0_data[0]`` and further pins, frame 1
no explicit pairing                   0     7         equal, the checker paired the 36 renamed flops itself
====================================  ====  ========  ===========================================================

Every hold is therefore needed, and none of them masks the pins. The last row shows that the checker would pair
the output stage in the same way by itself. We keep the explicit pairing so that the pairs do not rest on its guess
and a fault in them is reported as a difference.

On a two-flop model by hand (a flop without clear against one with a clear from a free input), the checker
reported a difference at the output with the clear free and passed with the clear held inactive. This model lies
in ``build/rtl-proof-1.3/trials/clear`` and is not part of the project.

The proof against 1.2
---------------------

``make -n rtl-proof-1.2 rtl-proof-1.2-fails`` prints the same commands with and without the new include. We ran the
target on the 1.3 RTL from git and once on the tree's RTL with the port claim left out, in folders of our own
(``RTL_PROOF_1_2_WORK`` under ``build/rtl-proof-1.3``).

========================================================  ====  ========  ===========================================
Run                                                       Exit  Time (s)  Result
========================================================  ====  ========  ===========================================
``make rtl-proof-1.2`` with ``RTL`` of c47e65b            0     750       passes, ``claim`` in 1 s, ``port`` in 722 s
``CLAIMS=claim make rtl-proof-1.2``, RTL of c6ef5f7       5     13        fails before any claim: 120 words of the
                                                                          slice cut, not 1,680
========================================================  ====  ========  ===========================================

The target keeps working for the release it was written for. On 1.4 its slice wrapper leaves the ports' new
``tx_drop_n`` input undriven, and it would in any case compare 1.4 with 1.2 without cutting the 1.4 changes.
``make rtl-proof-1.3`` takes its place for 1.4.

Open items
----------

- The cut registers' own next state is not compared: ``tx_lost``, the drop synchronizers, the write pointers, their
  Gray copies and ``u_down_sync``. The new order of the pointer clear is exercised by the stale-word tests (run
  record *Transmit reset tests of release 1.4*).
- Nothing is claimed while ``rst_core_n`` is low, while ``tx_lost`` is high, or in the two ``tx_clk`` edges after
  either ends, where ``drop_rst_n`` is still low. There 1.4 differs from 1.3 by design: the pins fall at once and the
  frame in flight ends without its end flag.
- No claim from reset was made. The port claim of the proof against 1.2 (one transmit port from a flushing reset)
  was not written for 1.4, so the outputs from a reset in which ``request_stages`` powers up at 1 are not compared
  with 1.3.
- Shift is not compared, since ``scan_en`` is held low.
- Glitches and races on the new asynchronous clears are not looked for. ``drop_rst_n`` clears the output stage in
  the ``tx_clk`` domain from a pin and a ``clk_core`` register, and the bound on the pins' fall rests on timing
  sign-off.
- The renaming of 63 flops in the 1.4 gates (36 of them by name and suffix, 27 by suffix alone) is our own step,
  and the checker does not check it. The target needs exactly these counts, and every flop has a partner.
- ``make rtl-proof-1.2`` fails on the 1.4 RTL, as above. ``make rtl-proof`` against 1.1 was not run.
