Spread of clk_core over every sink
==================================

Release 1.4 spreads ``clk_core`` over every sink by 0.571 ns at the slow corner, against 0.491 ns in 1.3, and its
SRAMs lead the registers' mean by 0.414 ns (1.3: 0.306 ns). We traced the lead to the step rule of the SRAM clock
columns and changed that rule at the clock tree stage. The goal is a spread of 0.50 ns or less, 0.1 ns inside the
specification's bound.

Runs
----

- ``release_1_4``: the release layout (final DEF d5eb72e6, copied to ``build/base14`` from the release export of
  9e2e17b). Its synthesized netlist and placement are the same files as in ``c15a`` (equal md5 sums of
  ``1_synth.v`` and ``8_detail_place.def``).
- ``release_1_3``: the 1.3 release layout from ``make release RELEASE=1.3``, used for the branch trace and the
  ``host_out_tready`` paths only.
- ``c15a``: ``make layout BASE=build/c15a`` with the changed flow, then ``make clock-report`` (part of the layout
  target), the cell classes and ``signoff run signoff/swf_1_4.toml -D flow=build/c15a --only
  slack,clocks,electrical``.

Cause
-----

Each SRAM column is clocked from the end of the ``clk_core`` trunk through a chain of ``sg13g2_buf_4`` stages, a
``sg13g2_buf_16`` feed on the inner side of the column and one ``sg13g2_buf_8`` beside each SRAM. Traced on the
extracted release layout at the slow corner, without derates, the two columns differ by one stage:

=======  ======  ================  ==================  ===================
Column   Stages  Feed input (ns)   SRAM pins (ns)      Lead of the first
=======  ======  ================  ==================  ===================
west     3       1.241             1.626 to 1.718      0.414
east     4       1.377             1.751 to 1.809      0.289
=======  ======  ================  ==================  ===================

The registers' mean is 2.040 ns and the latest register 2.197 ns, so the west column alone sets the spread. The
column loop added a stage (0.13 ns at the slow corner) until the earliest SRAM led the mean by 0.45 ns or less on
the placement estimate, and so could stop anywhere in the 0.13 ns below that bound. Its log for the release layout::

  west column: SRAMs from 1.671 ns, registers 2.062 to 2.342 ns, mean 2.238 ns at the slow corner
  west column: SRAMs from 1.799 ns, registers 2.060 to 2.339 ns, mean 2.236 ns at the slow corner
  east column: SRAMs from 1.907 ns, registers 2.056 to 2.336 ns, mean 2.230 ns at the slow corner

After three stages the west lead read 0.437 ns and the loop stopped. In 1.3 the same point read 0.463 ns, so both
columns took a fourth stage and ended near 0.33 ns. A change of 26 ps in the tree thus moved the west column by a
whole stage. The bound itself was also too loose: the latest register trails the mean by 0.16 to 0.19 ns on the
extracted tree (1.4 and 1.3), so a lead at the bound gives a spread of about 0.6 ns.

The ``sg13g2_buf_8`` launch buffers are not the cause. No launch buffer of the release layout is a
``sg13g2_buf_8`` (all 42 are ``sg13g2_buf_2``, so none of the leaves that were split spreads over 150 um), and
the registers that they delay move the mean by 4 ps (10 ps in 1.3). The column loop runs before them.

Fix
---

The column loop now aims at a lead instead of stopping under a bound. It adds ``sg13g2_buf_4`` stages while the
lead stays more than half a stage above ``sram_lead``, and then sizes the stage next to the feed, which drives the
feed's large input, to the buffer that leaves the lead nearest ``sram_lead``. Measured on the release's clock tree
stage, that stage as ``sg13g2_buf_8``, ``_4``, ``_2`` or ``_1`` moves the column by -0.041, 0, +0.003 and
+0.058 ns, so the lead lands within about 0.03 ns of the aim. ``sram_lead`` is 0.30 ns: the estimate reads about
0.03 ns above the extracted lead, and with the latest register up to 0.19 ns after the mean the spread stays under
0.50 ns. In ``c15a`` both columns took four stages with a ``sg13g2_buf_2`` at the feed::

  west column: 4 stages, a sg13g2_buf_2 at the feed, SRAMs from 1.930 ns, 0.306 ns ahead of the mean
  east column: 4 stages, a sg13g2_buf_2 at the feed, SRAMs from 1.910 ns, 0.320 ns ahead of the mean

Results
-------

Spread and lead are from ``make clock-report``, the flow's setup and hold from its final report (worst of the
scenes), and the sign-off figures from ``signoff run --only slack,clocks,electrical``. The release's sign-off
figures are those of its release run.

=============================================  ===============  ===============
Figure                                         release_1_4      c15a
=============================================  ===============  ===============
clk_core spread, slow corner (ns)              0.571            0.434
clk_core spread, fast corner (ns)              0.249            0.205
clk_test spread, shift mode, slow corner (ns)  0.571            0.434
SRAM lead over the mean, slow / fast (ns)      0.414 / 0.183    0.287 / 0.142
Sign-off ``clock_slew_ps`` (limit 150)         108.2            106.9
Sign-off ``clock_skew_ns``                     0.421            0.419
Flow setup, functional slow (ns)               +0.654           +0.526
Flow hold, functional / shift fast (ns)        +0.098 / +0.097  +0.099 / +0.099
Sign-off setup (ns)                            +0.411           +0.280
Sign-off setup between registers (ns)          +0.411           +0.390
Sign-off hold (ns)                             +0.053           +0.055
Placed cells without spares                    36,458           36,544
Hold cells (on SRAM inputs)                    805 (628)        844 (566)
=============================================  ===============  ===============

Setup between registers moved by 0.02 ns, and the 0.13 ns of the flow's worst path is the ``host_out_tready``
path below, which the clock branch does not touch. Its mux net around the east macro rerouted from 0.13 to
0.14 pF, and its ``sg13g2_a22oi_1`` driver took 1.51 ns in place of 1.37 ns. At sign-off that input now has
+0.280 ns against +0.451 ns in the release.

host_out_tready
---------------

The input setup margin of ``host_out_tready`` fell from 1.263 ns in 1.3 to 0.451 ns in 1.4 because of where the
placer put the output stage of ``u_host_tx``, not because of its RTL, which is the same in both releases. The pin
is on the south edge at x = 2,186 um, under the east macro column. In 1.3 all 76 ``out_transfer`` and
``skid_transfer`` flops and the gates that the ready steers sat in one channel, between ``g_egress[2]``'s two
SRAMs (y = 546 to 624 um), and the long wire from the pin was driven by ``sg13g2_inv_8`` cells. In 1.4 the stage is
split around ``g_egress[2].u_egress.u_buffer1`` (y = 427 to 546 um): the load-enable gates (``remap56346``,
``remap56348``) and the ``sg13g2_a22oi_1`` muxes in the channel below the macro, and 55 of the flops above it, 12
beside its west end and 9 below. The worst path on the release layout::

  host_out_tready (in)                        5.545
  input49952/X (sg13g2_buf_1)                 5.673
  rebuffer55486/Y (sg13g2_inv_4)              5.784
  remap56346/X (sg13g2_and2_2, fanout 4)      6.257
  remap56348/Y (sg13g2_nor2b_2, fanout 7)     6.499
  remap56214/Y (sg13g2_a22oi_1, 0.130 pF)     7.862
  remap56355/Y (sg13g2_o21ai_1)               8.161
  u_host_tx.out_transfer[32]/D                slack 0.661 (flow extraction; sign-off 0.451)

``remap56214`` at (2,126, 418) um feeds ``remap56355`` at (2,160, 573) um, 189 um apart, but the macro lies
between them, so the net runs round its west end on about 700 um of wire (0.127 pF) and the 1x gate takes
1.36 ns of the 2.62 ns from the pin. The same path in 1.3 took 1.67 ns. With the ready reaching three flops in the
next release, the cone will be small enough to sit in one channel, so nothing was changed here.

Not checked
-----------

- Only ``slack``, ``clocks`` and ``electrical`` of sign-off were run on ``c15a``. DRC, LVS, antennas, the frozen
  pins, equivalence, the benches and the hand-off views were not.
- One layout of the fix was built. How far the lead and the hold cells vary between layouts of the same flow
  was not measured again here (1.3's trials saw 100 to 150 hold cells).
- The release's figures come from its final DEF, extracted anew with the clock report's settings. The 1.3 layout
  was read only for the branch trace and the ``host_out_tready`` paths.

Arrivals within an SRAM column
==============================

The 1.5 layouts came out at 37,500 to 37,950 placed cells with the spares, over the goal of 37,500. Against
``c15a`` (the 1.4 RTL with the same clock scripts) the largest growth of ``flow15i`` was in hold cells at the SRAM
data inputs, 715 in place of 407, spread over every macro. Its ten SRAM clock pins arrived over 1.805 to 2.007 ns
at the slow corner, so that the later SRAMs of each column led the registers by much less than ``sram_lead``.

Runs
----

- ``flow15i``: ``make layout`` on the parent of this change, the layout before.
- ``c2a``: the leaves moved to the column edge (below), ``sram_lead`` at 0.30 ns, restarted from the clock tree
  stage on the placement of ``flow15i``.
- ``c2b``: as ``c2a`` with ``sram_lead`` at 0.28 ns, also from the placement of ``flow15i``.

Each ran ``make layout`` and ``make clock-report``, and the cell classes were written apart from
``runs/cells.rst``. Sign-off ran ``--only clocks,electrical`` on ``c2a`` and ``c2b``, and both groups passed on both.

Cause
-----

Each leaf buffer of the branch stood below its SRAM's clock pin, which lies half way along the bottom edge of the
785 um wide macro. The feed at the inner side of the column thus drove five leaves about 400 um away, and the
tree of that net had its upright run near the pins' x, across the macros. The macros block Metal1 to Metal4, so
the router took each blocked run round them, in some rows by the inner edge and in others by the outer edge of
the core. In the east column of ``flow15i`` the feed's wire went over the macros on Metal5 to the outer edge, down
that edge on Metal4 from y = 367 to 1,208 um and back over the macros to three of the leaves. The slow corner
traced on the extracted layout::

  SRAM                              feed out   leaf in  leaf slew   A_CLK
  g_egress[3].u_egress.u_buffer1       1.610     1.719      0.264   1.913
  g_egress[2].u_egress.u_buffer0       1.610     1.674      0.194   1.845
  g_egress[2].u_egress.u_buffer1       1.610     1.777      0.358   1.999
  u_lookup.u_way1                      1.610     1.783      0.368   2.007

The placement estimate follows the Steiner tree and none of the detour. At the clock tree stage it put the SRAMs
of ``flow15i`` within 0.058 ns of each other (1.986 to 2.044 ns), so the column loop aimed the earliest SRAM at
``sram_lead`` and the others then lost up to 0.16 ns of lead after routing.

Fix
---

Each leaf now stands at the inner edge of its column, level with its SRAM's clock pin, and drives a straight wire
along the channel under the SRAM to the pin. That wire is the same length in every row, and the feed reaches the
five leaves over one upright run beside the column, with nothing to go round. The leaf inputs now see 0.08 ns of
slew at the slow corner, against 0.18 to 0.37 ns before.

With straight wires the estimate of the lead follows the extracted one. In ``c2a`` the west column read
0.313 ns at the clock tree stage and 0.314 ns extracted, so the spread of ``clk_core`` came out at 0.469 ns, at the
bound of 0.47 ns. ``sram_lead`` was 0.30 ns because the estimate used to read 0.03 ns high. It is now 0.28 ns,
which with the latest register 0.16 to 0.19 ns behind the mean keeps the spread near 0.45 ns.

Results
-------

Arrivals and spread are from ``make clock-report`` and its extracted wires. Setup and hold are from the flow's
final report (functional and shift modes, worst of the two corners).

=============================================  ================  ================  ================
Figure                                         flow15i           c2a               c2b
=============================================  ================  ================  ================
West SRAMs, slow corner (ns)                   1.805 to 1.914    1.756 to 1.768    1.803 to 1.816
East SRAMs, slow corner (ns)                   1.845 to 2.007    1.795 to 1.804    1.805 to 1.824
West SRAMs, fast corner (ns)                   0.844 to 0.945    0.818 to 0.832    0.839 to 0.852
East SRAMs, fast corner (ns)                   0.897 to 1.029    0.845 to 0.855    0.852 to 0.870
clk_core spread, slow / fast (ns)              0.424 / 0.224     0.469 / 0.250     0.432 / 0.243
SRAM lead over the mean, slow / fast (ns)      0.267 / 0.135     0.314 / 0.157     0.277 / 0.145
SRAM A_DIN hold cells                          715               404               473
All hold cells                                 1,060             704               809
Repair buffers                                 3,635             3,763             3,306
Placed cells with the 384 spares               37,953            37,739            37,388
Flow setup, functional / shift (ns)            +1.136 / +3.867   +1.320 / +3.860   +1.369 / +3.870
Flow hold, functional / shift (ns)             +0.084 / +0.084   +0.083 / +0.083   +0.083 / +0.083
Sign-off ``clock_slew_ps`` (limit 150)         not run           107.1             106.1
Sign-off ``clock_skew_ns``                     not run           0.362             0.367
=============================================  ================  ================  ================

``c15a`` had its SRAMs over 1.760 to 1.887 ns at the slow corner and 0.827 to 0.951 ns at the fast corner, and 407
SRAM A_DIN hold cells. Global routing of all three layouts ended without overflow, and the flow's final report
found no slew, capacitance or fanout violator.

``c2b`` meets the goal of 37,500 cells with 112 to spare. Part of that is not the clock: the repair buffers of the
two runs of this change differ by 457, far more than their hold cells (105). The hold cells at the SRAM data
inputs are the steady gain, and they came back to the ``c15a`` count at a lead of 0.30 ns. How far the repair
buffers vary between layouts of one flow was not measured.

Not checked
-----------

- Sign-off ran only ``clocks`` and ``electrical``. Slack, DRC, LVS, antennas, equivalence and the benches were not
  run on these layouts.
- One layout of each setting was built, both from the placement of ``flow15i``.
