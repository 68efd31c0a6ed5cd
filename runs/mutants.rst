Surviving mutants
=================

The sign-off mutants check plants one change at a time in the RTL and needs a testbench run to fail on it. Two
of its mutants survive the testbench in release 1.1, as they did in 1.0. We show below that neither changes
anything at the block's outputs, so no test at the pins can catch them, and we keep the proofs as a make target
that anyone can repeat.

Survivors
---------

We ran the function checks of both releases. Since commit c976a97 ``signoff/swf.toml`` judges release 1.0 and
``signoff/swf_1_1.toml`` judges release 1.1, whose RTL and testbench are the patches in ``eco/`` applied to a copy::

    signoff run signoff/swf_1_1.toml --only lock,design,bench,coverage,mutants --out build/mutant-proofs/signoff
    signoff run signoff/swf.toml --only lock,design,bench,coverage,mutants --out build/mutant-proofs/signoff-1.0

The 1.1 run was made at commit 05c2785, with the testbench patch of 5fc15b6 and the RTL patch of 805288b. Both runs
passed every check they ran. Of the 1.1 run's 50 counted mutants, 48 were caught (29 of 30 drawn over all modules
and 19 of 20 in control logic), and 3 were replaced after the command's own proof of equivalence. Its notes::

    PASS  mutants      2 of 2 items passed, 291 s
            note: survivor 16 (all): .../eco/src/rtl/swf_reset_ctrl.sv:58: u_reset_ctrl.cycle_start_seen is never reset
            note: control: set aside by rule, without proof, and redrawn: 108. ...
            note: survivor 100 (control): .../eco/src/rtl/swf_cross_fifo.sv:138: u_rx_port2.u_buffer.read_hold
            stuck at 0 in '~read_hold', in the logic of u_rx_port2.u_buffer.read_valid

======  ======  =======  ===============================  ====================================================
1.1     1.0     Draw     Place                            Change
======  ======  =======  ===============================  ====================================================
16      16      all      ``rtl/swf_reset_ctrl.sv:58``     ``u_reset_ctrl.cycle_start_seen`` is never reset
100     99      control  ``rtl/swf_cross_fifo.sv:138``    ``read_hold`` stuck at 0 in ``~read_hold``, in the
                                                          logic of ``u_rx_port2.u_buffer.read_valid``
======  ======  =======  ===============================  ====================================================

The 1.1 patches touch neither file, so the two survivors are the same change in both releases. Only the number
of the second differs between the draws.

Why they survive
----------------

Mutant 16 takes the clear off ``cycle_start_seen``, the edge detector behind the cycle start synchronizer. Its
only reader is ``cycle_start_pulse = cycle_start_synced & ~cycle_start_seen``. The synchronizer is cleared by the
same core reset, and after the reset its output stays low for two clk_core edges. At the first of them the
unreset flop loads that 0, which is its reset value. Until then the pulse is 0 whatever the flop holds. This also
holds where scan_mode lifts the core reset without an edge.

Mutant 100 drops the hold term from ``read_valid`` in the receive buffer of port 2. ``read_hold`` is the buffer's
``core_down``, which leaves the port as ``port_down``, and the parser of port 2 reads ``in_valid`` only together with
``!down`` (the reads in IDLE, HEADER and DRAIN, and the buffer word of STREAM with its ``xbar_valid``). Inside the
buffer ``read_valid`` also feeds the next read pointer, but while the hold is high the pointer is cleared
instead. No register therefore takes another value.

Patches
-------

Each mutant is written as a patch against a copy of the RTL. The buffer is one module for all six ports, so the
patch of mutant 100 gives it a parameter ``VALID_HOLD`` (1 by default) that the receive port clears for port 2
alone, which changes ``u_rx_port2.u_buffer`` and no other instance.

=============================================  ========  ======================================================
Patch (``tests/mutants/``)                     For       Change in the copy
=============================================  ========  ======================================================
``cycle_start_seen_unreset.patch``             16        ``cycle_start_seen`` clocked without its clear
``rx2_valid_unheld.patch``                     100       ``read_valid`` without ``~read_hold`` in port 2 alone
``cycle_start_seen_stuck.patch``               bad 16    ``cycle_start_seen`` loads 0, so the pulse is a level
``rx2_down_stuck.patch``                       bad 100   ``port_down`` of port 2 held low
=============================================  ========  ======================================================

The proofs
----------

``make mutant-proofs`` (``tools/mutants.mk``) runs every proof and then the two bad copies. For each, the RTL is
copied once and the patch applied to a second copy. Both texts are written as equivalence references and as gates
before any optimization. Each set of gates is first proved against its own text, so that every power-up of the
gates behaves as some power-up of the text. Then the mutant's gates are proved against the design. The design side
is its reference for mutant 16, where the mutant changes a register, and its gates for mutant 100, where the
mutant changes logic alone. The target passes only if every proof exits 0 and every bad copy exits 1, so an open
answer fails it.

Each pass claims the following.

- Both designs start from the same reset, with rst_core_n and rst_cfg_n low and scan_mode low, held for two clock
  ticks. After it every input is free in every cycle, scan_mode and scan_en included, and the listed clocks tick
  in any order (clk_core and cfg_clock for the reset control, all six clocks for the block).
- Every output port of the unit is equal in every cycle after the reset. On the whole block the pins of the ten
  SRAM macros are compared too.
- Registers are matched by behaviour and not one to one, because a mutant may change a register that no output
  shows. The pass names no assumption on the power-up of registers that the reset leaves unset.
- Wherever the design holds an unknown value, the mutant must agree for each value that it can take.

It lets off the following.

- Glitches on clocks and resets are not looked for. That rule is turned off for designs with several clocks, as
  in the netlist equivalence check, and crossings rest on the sign-off check of that name.
- Outputs are not compared while the reset is held, and a reset given in shift mode is not covered, since the
  reset synchronizers are blocked then by design.
- The macros are compared at their pins, and their contents are not part of the proof.
- The link between gates and text holds one way. Every power-up of the gates acts as one of the text.

Mutant 16 on its unit
---------------------

Mutant 16 is proved on ``swf_reset_ctrl``, the smallest unit that holds ``cycle_start_seen`` and its reader. Two
attempts on the whole block gave no answer within the 20-minute budget (see below). The unit's outputs are
enough for the block's pins, for the following reasons.

- The register's only reader is the pulse inside the unit, so the mutant changes nothing outside it.
- The rest of the block is the same text in both designs and sees the unit only through ``core_rst_n``,
  ``cfg_rst_n``, ``port_reset`` and ``cycle_start_pulse``.
- The proof takes every input of the unit as free. These are the ports clk_core, rst_core_n, rst_cfg_n,
  scan_mode and cycle_start, the cfg clock from its mux, and ``clock_lost`` and ``port_reset_bits`` from the
  monitors and the register block. It therefore covers whatever the rest of the block drives into them.
- The unit's reset is the block's reset.

With equal unit outputs in every cycle, the rest of the block receives the same inputs in both designs from the
reset on, so its state and the block's pins stay equal.

Results
-------

``make mutant-proofs`` on the 1.1 RTL at commit 17db330 took 7 min 3 s on 4 threads, on a machine shared with
other runs. The times are those of each job, and the verdict lines are kept in ``tools/logs/mutant_proofs.txt``.

========  ================  =======  ============  ========  ====  ==================================
Case      Unit              Design   Gates checks  Claim     Exit  Result
========  ================  =======  ============  ========  ====  ==================================
16        swf_reset_ctrl    text     1 s, 0 s      0 s       0     equal
100       swf_top           gates    23 s, 21 s    1 s       0     equal
bad 16    swf_reset_ctrl    text     0 s, 0 s      0 s       1     differs at ``cycle_start_pulse``
bad 100   swf_top           gates    21 s, 17 s    317 s     1     differs at ``cfg_rdata[7]``
========  ================  =======  ============  ========  ====  ==================================

Bit 7 of the status word is the port 2 in-reset flag, which the bad copy of mutant 100 reads as 0 after the
reset. Earlier runs told the same copy apart in 246 s at the data input of an egress SRAM, and in 463 s at
``cfg_rdata[7]``, so its time depends on the search and on the load. Both proofs also passed on the 1.0 RTL in
``rtl/`` (mutant 16 in 1 s, mutant 99 in 2 s).

Whole block for mutant 16
-------------------------

We ran the claim for mutant 16 with unit ``swf_top`` and each kind of design side, with a 1,200 s budget. Neither
gave an answer.

==============  ==============================================================================  =======
Design side     Outcome                                                                         Time
==============  ==============================================================================  =======
gates           open, the changed register was tried as a pair with its namesake and differed   660 s
text            open, no relation between the registers was found                               972 s
==============  ==============================================================================  =======

These two runs were made on the 1.1 RTL of commit d47b3ce. The open answer of the second came with the advice
to let registers without a reset power up as chosen after the reset. That would weaken the claim, and we did not
take it. Earlier runs of the same kind, on the RTL of commit 4aa62b4, ended the same way.

What was not proved
-------------------

- Mutant 16 is not proved on the whole block. Its proof on the reset control rests on the unit argument above.
- Mutant 108 of the 1.1 draw (107 in 1.0), which the sign-off command set aside by its RAM rule without proof,
  is not covered here.
- The proofs cover the two survivors of the default draw. Another seed draws other mutants.
- Both survivors are shown invisible at the pins, so no bench test can tell them apart, and none is asked of the
  testbench. They still count as survivors in the sign-off check, which passes with them.
