Release 1.2: power and area recovery
====================================

Release 1.2 is a new layout of the 1.1 function with the outline, pins, pin shapes and pin order of 1.1. The run
record *Power and cells of release 1.1* found that two thirds of 1.1's 51.3 mW was the clock edge at registers that
hold their value, and that 10,700 of its 41,715 placed cells were repair, hold and tie cells added by the layout. This
record follows the layouts that led to 1.2, each judged at global route or at the final stage, and the three attempts
on the cell goal. Every layout here was built by ``make gds`` with ``BASE`` set to its own folder, or in a worktree of
its own, and the runs table (``runs/runs.csv``) holds their figures.

Layouts
-------

========================  ============================================================  ======  =====  =====  ========
Run                       Change against the row above                                  Cells   Setup  Hold   Overflow
========================  ============================================================  ======  =====  =====  ========
``new_1_2_base``          the 1.1 RTL through the 1.0 flow, a new layout                41,302  1.111  0.105  0
``sram_taps``             SRAM clock pins on ``clk_core`` tree nets 0.4 ns ahead        39,959  1.202  0.099  0
``stages_1_2``            placement keeps no trial repair, fanout trees, spares,        39,189  1.026  0.063  0
                          Metal2 adjustment 0.20
``gated_taps``            the clock-gated RTL, leaves of 8, one repair round at         39,050  0.810  0.049  0
                          global route
``tree_slew_taps``        leaves aimed at 80 ps: too few tree nets ahead of the         -       -      -      -
                          registers for the taps, the stage stopped
``sram_branch``           SRAM branch from the trunk end in place of the taps           38,574  1.124  0.098  0
``release_1_2``           gates opened by the core reset, no hold paths behind them;    36,349  1.072  0.084  0
                          SRAM tie cells reaching 100 um
========================  ============================================================  ======  =====  =====  ========

Cells are placed standard cells without fill and without the spare cells (400, and 368 in ``release_1_2``), counted by
``make cell-classes`` for ``sram_branch`` and ``release_1_2`` and by a count of instance names in the router for the
trial runs (which reads 10 more on ``sram_branch``). Setup is the functional mode at the slow corner and hold the worst of both modes at the fast corner,
from the final stage's reports (ns).

- **Trial repair kept by placement.** Timing-driven global placement kept the buffers of its trial repair, 6,617 of
  the 6,627 ``rebuffer`` cells of 1.1, none on a path under 0.5 ns of slack. With
  ``-keep_resize_below_overflow 0`` it judges with them and keeps none, and the repairs after placement put in what
  the limits ask. The repair buffers of 1.1 (7,450, scan enable and resets included) became 3,594 repair buffers
  and 2,177 cells in the scan-enable and reset trees of their own stage (run record *Fanout trees for scan enable and resets*).
- **SRAM hold.** The SRAMs ask for 0.41 ns of hold on ``A_DIN`` and 0.34 ns on ``A_ADDR`` at the fast corner, and were
  clocked 7 ps after their launching registers on average. The first fix hung each SRAM on a tree net that arrived
  about 0.4 ns ahead of the registers. That took the hold cells from 1,765 to 471, but the taps were far (up to 800
  um), loading a tap moved the leads of the SRAMs already on it, and a shallower tree left too few nets high enough:
  ``tree_slew_taps`` stopped at the stage's own lead check. The SRAMs now hang on a branch of their own from the end of
  the ``clk_core`` trunk, a ``sg13g2_buf_16`` on the inner side of each macro column and a ``sg13g2_buf_8`` beside each
  clock pin. Their lead is 0.33 to 0.39 ns at the fast corner and 0.8 to 1.1 ns at the slow corner, and 96 of the 469
  hold cells of ``release_1_2`` stand on SRAM inputs.
- **Skew group.** With the SRAM pins counted, ``clk_core`` would spread over 1 ns at the slow corner. The clock report
  therefore measures skew over the registers and holds the SRAM taps to a lead window of their own (ahead of the
  earliest register, at most 1.6 ns ahead of the mean at the slow corner and 0.8 ns at the fast corner, which the
  input paths' setup slack allows). This is listed as a weakness in the design review.
- **Tree depth.** The builder aimed its leaves at 40 ps, the libraries' pace, which gave ``clk_core`` 15 to 23 levels
  with leaves of 7 sinks (kept for the SRAMs that 1.1 hung on leaves). At 80 ps and 8 sinks it has 11 to 14 levels and
  1,884 tree cells where ``gated_taps`` had 2,249.
- **Global route.** A second whole route after the first repair, as in 1.1, overflowed by one track at gcells that a
  macro edge half covers (``gated_taps``, east column, Metal4), in a die under 25% full. Giving the router 100 rounds
  did not remove it, and a region adjustment of 0 on Metal2 in the strips beside the macro columns made 315 tracks of
  overflow elsewhere, so the stage now repairs once, on the first whole route, and holds the incremental update to
  the tracks.

Power
-----

The whole sign-off run of ``sram_branch`` (``signoff run signoff/swf_1_2.toml``, folder ``build/signoff-main1``) gave
35.72 mW on the workload at the typical corner, against 51.33 mW for 1.1 and the goal of 46.0 mW. Every check but
``record`` passed in that run, and ``record`` failed only because ``runs/signoff.csv`` had no row for the new
configuration yet. The groups come from ``make records-power`` on that run, with the scripts of the 1.1 record::

    total 35.723 mW against sign-off's 35.723 mW (-0.00%)

============================  ========  ========  ==========
Group                         1.1 (mW)  1.2 (mW)  Difference
============================  ========  ========  ==========
register clock pins              34.31     22.05      -12.26
clock tree cells                 14.26      8.99       -5.27
clock gates                       0.10      0.29       +0.19
registers, data and leakage       0.40      1.92       +1.52
logic from synthesis              0.56      0.94       +0.38
repair buffers                    0.73      0.62       -0.11
hold buffers and delay cells      0.17      0.05       -0.12
macros                            0.68      0.68        0.00
port buffers                      0.12      0.17       +0.05
**total**                        51.33     35.72      -15.61
============================  ========  ========  ==========

The whole sign-off run of ``release_1_2`` on a clean clone of c8b47f4 gave 35.49 mW (record *Whole sign-off on the
routed layout*, section Release 1.2): register clock pins 21.75 mW, tree cells 9.14 mW, registers beyond the clock
edge 1.92 mW, and the rest as in the table. The gates that now open in reset have no hold paths behind them, which
took cells but left the power where it was.

The 83 new gates took 12.3 mW off the register clock pins, and the tree, with fewer leaves to drive on free-running
nets and fewer levels, 5.3 mW. The registers' power beyond the clock edge rose by 1.5 mW, which we have not traced.
``clk_core`` still draws 86% (30.9 mW). ``u_regs`` (5.3 mW) and the egress read registers are
the largest ungated groups left, as the gating record lists.

The cell goal
-------------

The goal is at most 37,500 placed standard cells without fill and spares, 10% below 1.1. ``sram_branch`` had 38,574,
7.5% below 1.1, and three attempts followed:

========================  =============================================================  ======  =====  ========
Run                       Attempt                                                        Cells   Setup  Overflow
========================  =============================================================  ======  =====  ========
``sram_branch``           the fixes at their causes (table above)                        38,574  1.124  0
``synth_buffers_out``     synthesis's 1,914 buffers taken out before placement, so that  -       0.860  5
                          repair buffers the nets by location
``synth_buffers_ties``    the same, with SRAM tie cells reaching 100 um and a placement  38,779  1.207  0
                          density of 0.70
``ties_density_60``       SRAM tie cells reaching 100 um alone                           38,838  1.177  0
``ties_density_65``       the same at a placement density of 0.65                        38,473  0.830  0
``ties_density_70``       the same at 0.70                                               -       -      1
``release_1_2``           gated registers without hold paths (RTL), with SRAM tie cells  36,349  1.072  0
                          reaching 100 um
========================  =============================================================  ======  =====  ========

- Taking out the synthesis buffers let repair put back more than it saved (load and fanout buffers rose by about 800),
  and at the stock density a channel mouth of the east column overflowed.
- A reach of 100 um halves the tie cells at the SRAM mask pins (170 to 90), but each change of placement moves the
  repair and hold counts by about 300 cells, so the flow alone came no nearer than 38,473.
- The cause that remained was in the RTL. The gated registers kept their own load condition behind the gate,
  because the gates stayed open while the address table cleared after a core reset. They now open while the core is
  in reset and close from the first edge after it, so 985 more gated flops take their data at every gated edge
  (record *Clock gating of release 1.2*). Synthesis fell from 30,790 to 28,644 cells and the layout to 36,349,
  12.9% below 1.1, which meets the goal. Sign-off's own count, spare cells included, is 36,717 (goal ``placed_cells``).

Not run here: the sign-off command on the trial layouts, and power on any layout but ``sram_branch`` and
``release_1_2``.
