Faults of release 1.8
=====================

Release 1.9 mends one fault of the 1.8 RTL (design review, section Faults of release 1.8, row F7) and is laid out
anew. The 1.8 RTL is that of its release commit 196c97d, which ``make rtl-1.8`` exports. The 1.9 RTL is that of
commit 5930de0. Every run below was made once, with seed 1, on the simulator with four threads.

Cause
-----

The mend of row F2 in 1.8 made every register of the control slave clear at the third ``clk_cfg`` edge after
``rst_cfg_n`` falls, so that the request lines, which the core samples, change only at clock edges. ``cfg_bvalid``
and ``cfg_rvalid`` were cleared the same way, and until that edge the slave ran on. A response could rise at the
second edge after the fall, in the reset, and one already up stayed up until the third edge. The AXI protocol wants
both low during reset.

In 1.9 the two outputs are registers of their own that the output of the control port's reset synchronizer clears at
once. They load the next value of two internal copies at every other edge. The copies clear at the third edge with
the rest of the slave and alone decide the handshake, so no register that decides the request lines changes between
edges.

Test
----

``make control-reset`` (``tests/control_reset_tb.sv``) runs reads and writes of ``SAF_LIMIT`` and of ``PORT_CONFIG``
of port 2, and a read and a write of ``ID``, each with the response taken at once and with the master holding
``rready`` or ``bready`` low. ``rst_cfg_n`` falls in 1.3 ns steps from the edge that starts the access to three
``clk_cfg`` cycles after its response and stays low for 4, 5 or 6 cycles, and the master drops its valid and ready
signals at the fall. Both response outputs are judged at every ``clk_cfg`` edge more than 0.5 ns after the fall while
``rst_cfg_n`` is low. After each reset the first access must be served normally, and a monitor on the request lines
checks that every request reaching the core is an access that the master made, with its address and data. Frames
cut through from line port 0 to line port 1 throughout and must leave whole.

==========  ==========================================================  ====================================
Period      1.8                                                         1.9
==========  ==========================================================  ====================================
6.667 ns    1,320 trials, 6,528 edges judged: 1,238 responses high in   0 failures, 586 frames whole, passed
            the reset (336 rose in it, 902 were up at the fall)
7.5 ns      1,480 trials, 7,351 edges judged: 1,396 responses high in   0 failures, 734 frames whole, passed
            the reset (360 rose in it, 1,036 were up at the fall)
==========  ==========================================================  ====================================

On 1.8 every one of the 12 sweeps fails, and there are no other failures. At 7.5 ns the first failing read has its
fall 75.55 ns after the accepting edge, between edges 5 and 6, and ``cfg_rvalid`` high at edge 8.
``make control-reset-fails`` needs exactly this on the 1.8 RTL: exit 1, response failures alone, and both kinds.

The test was also run on two altered copies of the 1.9 slave, and failed both: one that kept
a core access alive through the reset ("``cfg_rvalid`` high with no read outstanding"), and one with a third reset
synchronizer stage, which failed 132 times at 7.5 ns: 88 requests (44 reads and 44 writes) reached the core with no
access accepted, and 44 read-backs after those writes were wrong (counted again in the run record *Faults of release
1.9*; this record first took all 132 for core reads). The second shows how
little margin the slave has there: a master that drops ``arvalid`` at a fall just after the slave has raised its
ready for the core still takes the slave through the accept phases, and only the clear at the third edge, which lands
on the edge at which the request would load, keeps the request from the core. Every access behind the core that was
accepted before a fall was carried out (232 at 7.5 ns, 200 at 6.667 ns).

Other checks on the mended slave
--------------------------------

- ``make check-reset-crossings-synth`` on the synthesized 1.9 netlist: 0 findings, 38 exempt. The check lists
  ``u_cfg.cfg_bvalid`` and ``u_cfg.cfg_rvalid`` among the elements that the slave reset clears at once and finds no
  path from them into the core.
- ``make xcheck-fails`` still fails its cut copy, now the slave without the asynchronous clear of ``cfg_bvalid``, on
  that output alone (unknown in 9 of 1,292 samples).
- The revision test and the main testbench's model expect ``ID`` 0x5357_4604. ``make revision-fails`` and
  ``revision-netlist-fails`` fail the 1.8 RTL and netlist on ``ID`` 0x5357_4603 alone. The short bench does not read
  ``ID`` and passes on 1.8 as well; its ``registers`` and ``latency`` runs fail on 1.8 at the ``ID`` check.
- The sign-off command's function groups on the 1.9 RTL (``--only lock,design,bench,coverage,mutants``): all passed,
  with the same three survivors as 1.8, 23, 100 and 101 (see the README, section Status).
