Unknown scan outputs after reset
================================

The four-state check (from an unknown start, both resets held for their minimum lengths with every clock running,
``scan_mode`` and ``scan_en`` at 0 and every other input at 0) passes on the RTL and on the synthesized netlist,
where ``scan_out`` is tied low. On the placed and final netlists of release 1.4 (9,437 flops in chains, five lockup
latches) it failed on two pins::

    FAIL scan_out[4] unknown in 1287 of 1292 samples, from 22.50 ns to 4997.96 ns after the release
    FAIL scan_out[5] unknown in 1287 of 1292 samples, from 22.50 ns to 4997.96 ns after the release
    outputs: 35 passed, 2 failed

The open item in the README named ``scan_out[2]`` and ``scan_out[5]``. On the 1.4 layout the pins were 4 and 5, and
chain 2 was known throughout.

Cause
-----

After stitching, each ``scan_out[k]`` is driven by a buffer from the last flop of chain ``k``, so in the functional
mode the pin shows that flop's functional value. The stitching already kept every flop without a reset off the end
of a chain. Chains 4 and 5 ended on flops with a reset whose D pin is wired straight to an SRAM output
(``A_DOUT``), and which load it at every ``clk_core`` edge. The reset holds them at 0, but the first edge after the
release loads the macro's output register, which holds no known value until a written word is read. After a reset
with no traffic nothing is read, so the flop stays unknown, 22.5 ns (three core cycles) after the release in this
bench.

The other six chains end on flops with a reset. In chains 0, 2 and 6 the data comes from flops with a reset alone.
In chains 1 and 7 the logic in front also takes flops without a reset, but the result stays known in this bench.
Chain 3 also ends on an SRAM read data register, but in the host egress, where the register is clocked through a
gate that is open in reset and closed afterwards until the host reads. It therefore keeps its reset value.

=====  ==============================================================  ====================================  =======
Chain  Last flop on 1.4                                                Data cone                             Result
=====  ==============================================================  ====================================  =======
0      ``u_regs.g_port_counters[3].g_counter[6].ring[1]``              1 flop with a reset                   known
1      ``u_host_rx.word_first``                                        4 flops, 1 without a reset            known
2      ``g_egress[0].u_egress.word[54]``                               1 flop with a reset                   known
3      ``g_egress[3].u_egress.read_data[100]``                         SRAM output, gated clock              known
4      ``g_egress[1].u_egress.read_data[60]``                          SRAM output                           unknown
5      ``u_lookup.way_entry[34]``                                      SRAM output                           unknown
6      ``u_rx_port1.u_buffer.write_pointer[3]``                        10 flops with a reset                 known
7      ``g_tx_port[1].u_tx_port.byte_index[0]``                        58 flops, 40 without a reset          known
=====  ==============================================================  ====================================  =======

To see whether other flops could end a chain unknown, we sampled every flop of the 1.4 placed netlist in the same
bench, every 100 ns from 160 ns to 4.96 us after the release. 4,382 of the 9,483 flops were unknown at one sample or
more, and each of them either has its reset pin tied off (3,870 of 4,087 such flops) or loads SRAM data through
logic (512 of 640, all but the host egress read data registers). No other flop was unknown.

Fix
---

The stitching now also keeps off the end of a chain every flop whose D pin reaches a memory macro output through
combinational logic. The trace stops at flops, latches, clock gates and ties, and the macros are found as block
cells, so the rule follows no register name. As before, a chain whose last flop may not end it takes its last flop
that may and moves that flop to the end. On 1.4 the trace finds the same 640 flops as a direct connection to an
SRAM output pin, so synthesis put no logic between the macros and their read registers. The data cones in the
tables were traced through combinational cells on the rebuilt placed netlist, whose logic is that of 1.4 apart from
the scan wiring.

No cell was added. Three chains take a new last flop, with the same flop and lockup counts:

=====  ===================================================  ==============================================
Chain  Last flop, rebuilt layout                            Data cone
=====  ===================================================  ==============================================
3      ``u_host_tx.out_transfer[1]``                        7 flops, 1 without a reset, and a port
4      ``g_egress[1].u_egress.g_line.stage2_valid``         1 flop with a reset
5      ``u_lookup.way_write_data[48]``                      18 flops with a reset, gated clock
=====  ===================================================  ==============================================

``make signoff`` now runs the check on the final netlist (``make xcheck-final``), and CI runs it on the placed
netlist, where the chains are first stitched.

Runs
----

The layout was rebuilt with ``make layout BASE=build/flow`` on commit ad2aaef (7 minutes). The runs on 1.4 read its
layout in a shared build folder, whose files were replaced by another build shortly after, so they cannot be
repeated from there. A release export of e20ba33 rebuilds them.

=============================================  ===========================  ==================================
Run                                            1.4 layout                   Rebuilt layout
=============================================  ===========================  ==================================
four-state check, placed netlist               35 passed, 2 failed          37 passed, 0 failed
four-state check, final netlist                35 passed, 2 failed          37 passed, 0 failed
``make xcheck`` (RTL, synthesized netlist)     not run                      37 passed, 0 failed in all four
``make xcheck-fails``                          not run                      fails on ``cfg_bvalid`` alone
scan shift, placed and final netlists          not run                      8 of 8 chains on each
``make equivalence`` (placed netlist)          not run                      equivalent
flow's final report, setup / hold (ns)         +0.654 / +0.097              +0.707 / +0.085
sign-off ``slack`` and ``electrical``          (release) +0.411 / +0.053    +0.406 / +0.058, both pass
=============================================  ===========================  ==================================

The 1.4 figures of the last two rows are from the run record "Layouts of release 1.4", section Release layout.
``make xcheck-final`` was first run on the 1.4 final netlist, its bad input, and failed on ``scan_out[4]`` and
``scan_out[5]`` as above.

Not checked
-----------

- The whole ``make signoff`` was not run on the rebuilt layout, so the release figures in the README and the
  sign-off record still describe the 1.4 layout. The timing views, whose largest typical difference is on
  ``scan_out[2]``, were not written again.
- The rule is structural and looks through one register stage. A flop fed by a register that loads memory data, or
  by one without a reset, may still end a chain, and only the four-state check would catch it.
- The check holds every input at 0 after the resets. With live traffic the pins follow the last flop of each chain,
  as the integration notes say.
