Faults of release 1.9
=====================

Release 1.10 mends one fault of the 1.9 RTL (design review, section Faults of release 1.9, row F8) and is laid out
anew. The 1.9 RTL is that of its release commit 7f7fae2, which ``make rtl-1.9`` exports. The 1.10 RTL is that of
commit b65ec76. The testbench runs below were built with Verilator and made once each.

Cause
-----

The slave raises its ready for an access behind the core one ``clk_cfg`` edge after it sees the valid signals, and
in 1.9 it took the next edge as the handshake without looking at them again. In ``ACCEPT_WRITE`` and ``ACCEPT_READ``
it loaded the request lines from the pins and went on to ``TAKEN``, and ``TAKEN_SEEN`` checked only that its own
ready had been high. Outside a reset the AXI protocol keeps the valid signals high until the handshake, but a master
in reset drops them, and its address and data, at any time.

When ``rst_cfg_n`` falls at the same moment, the slave's clear at the third ``clk_cfg`` edge after ``reset_request``
takes the fall lands on the edge at which ``TAKEN_SEEN`` raises ``request_valid``, and the clear wins. Inside the
block, though, the pin reaches ``reset_request`` about 2 ns later at the slow corner (the path that the integration
notes time at 3.37 to 3.42 ns to ``cfg_bvalid`` and ``cfg_rvalid``). A master whose reset falls less than that before
the ready edge drops its valid signals before the edge, while ``reset_request`` takes the fall only at the next one.
``request_valid`` then rises one edge before the clear, and the core carries out a write of the lines as they stood at
the ready edge, data 0 included. A read started the same way is carried out too. It changes no register.

The mend takes an access only if the valid signals are high at the ready edge. For an access behind the core one flop,
``handshake_made``, records them at that edge, and ``TAKEN_SEEN`` passes the access to the core only if it is set. A
local access raises its answer only if they are high, and ``RESPOND`` with no answer goes back to ``IDLE`` at the
next edge. The request lines now load in ``IDLE``, at the edge that first sees the valid signals, where the AXI
protocol holds the lines until the handshake. A first version of the mend (commit 15bde52) loaded them at the ready
edge, where a valid signal and the data that fall together inside that edge's setup window could give an access with
some of the master's new zeros. No zero-delay run can show that, and the lines moved for that reason alone.

Test
----

The testbench's ``cfg_handshake`` run presents 300 accesses at the control port: writes to ``PORT_CONFIG`` of port 2,
``SAF_LIMIT``, ``AGE_PERIOD`` and ``TABLE_DATA_LOW``, each holding a value that is not 0, reads of the same, and
reads of ``ID`` and ``PORT_STATUS``. The master's reset drops the valid signals (and ``cfg_wdata`` to 0) 0.05 to
2 ns before the ready edge in 70% of the trials and after it in the rest, and ``rst_cfg_n`` falls 0 to 2 ns after the
master's reset. The reset lasts 4 to 6 ``clk_cfg`` cycles. A dropped write must leave its register as it was, a
dropped access must raise no response at the pins, a write made at the ready edge must land whole, and the first
access after the reset is served. The trials draw from a random generator of their own, so both periods draw the
same ones. Sign-off allows the bench 12 runs, so the same 300 trials also end the ``resets`` run (seed 4 draws them
as ``cfg_handshake`` does with seed 6), where sign-off's bench, coverage and mutants take them.

==========  ==========================================================  ==========================================
Period      1.9                                                         1.10
==========  ==========================================================  ==========================================
6.667 ns    75 of 300 trials failed: 60 of 129 dropped writes reached   0 of 300 failed (128 dropped writes, 66 with
            the core (every one with ``rst_cfg_n`` at or after the      ``rst_cfg_n`` at or after the ready edge);
            ready edge), 15 of 34 dropped local reads raised            62 of 62 writes made at the edge whole
            ``cfg_rvalid``; 46 of 46 writes made at the edge whole
7.5 ns      the same 75 of 300                                          the same, 0 of 300
==========  ==========================================================  ==========================================

The first failure on 1.9: ``0x038 reads 0x00000000, held 0x002f4138: the core took a write that the master never made
(valid signals low at edge 1 -1.09 ns, rst_cfg_n at edge 1 +0.84 ns, low 69.2 ns)``. ``make bench-1.9-fails`` builds
the testbench on the 1.9 RTL and needs, at both periods, ``cfg_handshake`` to fail with at least one such write and
no failure of another kind, and ``resets`` to fail with at least one such write. Both failed 75 trials at each
period. Checked against ``rtl/`` in place of the 1.9 RTL, the target fails as it should.

A read behind the core changes no register, so the run cannot see one that 1.9 carried out. A copy of the testbench
with a probe on ``request_valid`` counted every dropped read with the late ``rst_cfg_n`` reaching the core on 1.9 (36
of 36 at 6.667 ns, 30 of 30 at 7.5 ns, with the draws that the trials had before their own generator) and none on the
mended RTL. The probe stays out of the testbench, which is also built on the final netlist.

Margin
------

Release 1.9's README listed the slave's margin as open: a copy of its slave with one more reset synchronizer stage
sent requests to the core that no master made. The probe was made again on the mended RTL, with copies that move the
clear one and two edges later, and counters at ``TAKEN_SEEN`` in a scratch copy of the control port reset test:

.. list-table::
   :header-rows: 1

   * - Copy
     - Control port reset test, both periods
     - Accesses dropped by ``handshake_made``
     - ``cfg_handshake``, seeds 1 to 6
   * - 1.10 as built
     - passed
     - 0 and 0
     - passed (seeds 1 to 12)
   * - 1.10, clear one edge later
     - passed
     - 80 and 88
     - passed
   * - 1.10, clear two edges later
     - passed
     - 80 and 88
     - passed
   * - 1.10 without ``handshake_made``
     - passed
     - 0 and 0
     - failed, 381 and 373
   * - 1.10 without it, clear one edge later
     - failed, 120 and 132
     - 80 and 88
     - failed, 742 and 719

The counts are at 6.667 and 7.5 ns, and the ``cfg_handshake`` failures are writes never made, summed over the seeds.
These runs were made before the trials had a generator of their own, so each seed drew other trials than now.
The requests of the copies with a later clear are the ones that ``handshake_made`` drops, so the slave no longer rests
on the clear landing on the edge at which a request would load. The copy without the flop shows that the control port
reset test cannot see it at the built timing: only ``cfg_handshake`` fails when it is taken out. Of 1.9's 132
failures with one more stage at 7.5 ns, 88 were requests with no access (44 reads and 44 writes) and 44 the wrong
read-backs after those writes. Release 1.9's record of that probe counted all 132 as core reads.

Other checks on the mended slave
--------------------------------

- The whole testbench passes at 6.667 and 7.5 ns (12 runs each). ``resets`` takes 1 to 2 s more than before.
- ``make control-reset`` passes on 1.10 (1,320 and 1,480 trials, 0 failures). It passes on 1.9 as well: its master
  drops the valid signals at the fall of ``rst_cfg_n``, so it never draws the late fall that F8 needs.
- ``make core-reset-access`` passes on 1.10 (399 and 450 trials, 0 failures).
- The revision test and the testbench's model expect ``ID`` 0x5357_4605. ``make revision-fails`` and
  ``revision-netlist-fails`` fail the 1.9 RTL and netlist on ``ID`` 0x5357_4604 alone (42 of 42 reads).
