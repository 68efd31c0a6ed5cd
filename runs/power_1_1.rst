Power and cells of release 1.1
==============================

Release 1.1 of the fabric holds 9,421 flops and 49 clock gates, runs ``clk_core`` at 7.5 ns and signs off at
51.3 mW on the workload. We measured where that power goes and why the layout holds 41,715 cells where synthesis
gave 31,004, as the ground for the power and area work of release 1.2.

Every figure here comes from commit fb682e2, exported by ``make release RELEASE=1.1`` into
``build/release-fb682e2`` and built there by that commit's own ``make layout RELEASE=1.1``. The final files are in its
``build/eco``, the 1.0 layout under the ECO in its ``build/flow``. Sign-off power ran in the export alone::

    signoff run signoff/swf_1_1.toml --only power --out build/power-1.1

    PASS  power        8 of 8 items passed, 163 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=51.332

The workload (``test=workload``, seed 1) runs 52,960 ns, or 7,060 cycles of ``clk_core`` and 3,530 of ``clk_cfg``,
with the port clocks at 7.999 ns. The tables are written by the scripts named in each section, through
``scripts/records.mk`` (section Commands).

Register census
---------------

``scripts/register_census.py`` reads the final netlist and the workload activity of the power run. A flop has an
enable when synthesis named it as one (``$_DFFE_``) or when its D input reaches its own Q within three levels of
logic, buffers and delay cells not counted. Its clock is traced through buffers, root muxes (functional input) and
clock gates to a port. The load share is the rate of Q transitions against the cycles of that port clock, so it
counts cycles in which the flop took a new value. A load of the same value is not seen, so a register that shifts
zeros every cycle reads 0%. The clocked share is the rate of the flop's own clock pin against the same cycles.

==========================  =====  ======  =====  ==================  =========  ===========  ============
Unit                        Flops  Enable  Gated  Clock               Loads (%)  Clocked (%)  Held 90% (%)
==========================  =====  ======  =====  ==================  =========  ===========  ============
u_regs                      1,395     568      0  clk_core                  0.1        100.0          99.7
g_gate[0..2].u_gate_sched     795     605      0  clk_core                  0.0        100.0         100.0
g_gate[3].u_gate_sched        205     204      0  clk_core                  0.0        100.0         100.0
g_tx_port[0..2].u_tx_port   1,875      55  1,794  clk_core, tx_clk          0.7         11.0          98.1
u_rx_port0..2               2,076     243  1,680  rx_clkN, clk_core         1.3         19.6          97.8
g_egress[0..2].u_egress       828     186      0  clk_core                  1.1        100.0         100.0
g_egress[3].u_egress          314     232      0  clk_core                  1.7        100.0         100.0
u_lookup                      542     190      0  clk_core                  1.2        100.0          99.3
g_parser[0..2].u_parser       327     315      0  clk_core                  0.2        100.0         100.0
g_parser[3].u_parser          116     112      0  clk_core                  1.9        100.0          95.7
u_host_rx                     337     297      0  clk_core                  5.3        100.0          87.8
u_crossbar                    300       8      0  clk_core                  4.0        100.0         100.0
u_cfg                          93      89      0  clk_cfg                   0.2        100.0         100.0
u_host_tx                      79      79      0  clk_core                  3.1        100.0          98.7
u_arbiter                      76      35      0  clk_core                  0.2        100.0         100.0
clock monitors (4)             44      24      0  clk_core, port             35.6        100.0          54.5
u_reset_ctrl                   11       0      0  clk_core, clk_cfg          0.0        100.0         100.0
u_tx_clock_ctrl                 8       1      0  tx_clk, clk_core           0.0        100.0         100.0
**total**                   9,421   3,243  3,474  all six                   1.2         64.6          98.3
==========================  =====  ======  =====  ==================  =========  ===========  ============

Units of one kind are summed (their rows differ by one or two flops). The 49 gates hold 3,474 flops: the 48 word
gates of the crossing buffers (560 word bits in each receive and each transmit port) and the transmit
clock gate (114 flops of ``tx_clk``). Of the 5,947 flops on free-running clocks, 3,202 have an enable, 5,827 load a
new value in fewer than 10% of the cycles and 3,572 never change in the workload. Synthesis names 2,787 enables,
and the feedback search finds 456 more that it built from the RTL's own hold terms.

The largest groups, summed over units of one kind:

==============================================  =====  ======  =====  ========  =========  ===========
Group                                           Flops  Enable  Gated  Clock     Loads (%)  Clocked (%)
==============================================  =====  ======  =====  ========  =========  ===========
g_tx_port[*].u_tx_port.u_buffer.g_word[*].word  1,680       0  1,680  clk_core        0.2          0.7
u_rx_port*.u_buffer.g_word[*].word              1,680       0  1,680  rx_clkN         0.2          0.7
u_regs.g_port_counters[*].g_counter[*].ring       800       0      0  clk_core        0.0        100.0
g_gate[*].u_gate_sched.list                       704     704      0  clk_core        0.0        100.0
g_egress[*].u_egress.read_data                    512     128      0  clk_core        0.3        100.0
g_egress[*].u_egress.word                         280       0      0  clk_core        4.2        100.0
u_crossbar.out_word                               280       0      0  clk_core        4.2        100.0
g_parser[*].u_parser.head                         256     256      0  clk_core        0.2        100.0
u_regs.counter_low                                224     224      0  clk_core        0.0        100.0
u_host_rx.high_data, low_data                     256     256      0  clk_core        0.6        100.0
u_lookup.way_entry                                128       0      0  clk_core        0.1        100.0
u_lookup.way_write_data                           128     128      0  clk_core        0.2        100.0
==============================================  =====  ======  =====  ========  =========  ===========

Candidates for clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

301 ungated groups (5,829 flops) load in under 10% of the cycles. These are the largest, in the order we would gate
them:

- ``g_gate[*].u_gate_sched.list`` (704 flops, all with an enable) and ``u_regs.port_config`` (92) and
  ``table_wdata`` (64): configuration held behind a write enable, which no flop of them changed in the workload.
- ``u_regs.counter_low`` (224, with an enable): 176 never changed, and the group loads in 0.04% of the cycles.
- ``g_parser[*].u_parser.head`` (256) and ``vid`` (48), ``u_host_rx.high_data`` and ``low_data`` (256) and
  ``u_lookup.way_write_data`` (128): frame and transfer words behind a load condition, changing in 0.2 to 0.6% of
  the cycles.
- ``g_egress[*].u_egress.read_data`` (512): SRAM read registers with no enable in the RTL (128 of them held by a
  feedback term). They load every cycle and change in 0.3% of them, so gating them needs a read-valid term.
- ``u_regs.g_port_counters[*].g_counter[*].ring`` (800): the serial counters shift every cycle by design. They read
  0% only because they hold zeros, so a gate would have to stop the ring while no count is pending.
- ``g_egress[*].u_egress.word`` and ``u_crossbar.out_word`` (280 each): data pipeline words without an enable, which
  change in 4.2% of the cycles. A gate on the pipeline's valid would cover them.

The full list is printed by ``make records-census`` (one line per flop with ``--tsv``).
