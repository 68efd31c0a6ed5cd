Clock trees of release 1.3
==========================

The specification bounds skew at 0.6 ns in each domain and across ``clk_core`` and ``clk_cfg``. A sink is every clock
pin that a tree ends on: the clock pins of the flops, the enables of the five lockup latches and the clock pins of the
ten SRAMs. Release 1.2 measured skew over the registers only and held the SRAMs, which it clocked well ahead on
purpose, to a lead window of their own. Release 1.3 counts every sink.

Release 1.2 over every sink
---------------------------

``scripts/clock_report.tcl`` now puts the SRAM clock pins into the domain rows and lists their lead apart, for
information only. Run on the final DEF of release 1.2 (``make release RELEASE=1.2``), it fails at the slow corner::

  domain           corner   sinks  earliest    latest      skew  result
  clk_core         slow      7181     1.237     2.124     0.886  FAIL skew over 0.6
  clk_core+clk_cfg slow      7277     1.237     2.124     0.886  FAIL skew over 0.6
  SRAM taps        corner   sinks  earliest    latest lead mean lead first
  clk_core         slow        10     1.237     1.350     0.777     0.575

At the fast corner the same layout spreads 0.453 ns (SRAMs from 0.614 ns, registers to 1.067 ns). ``make
clock-report-fails`` runs this case and passes only if the report misses ``clk_core`` at the slow corner.

Cause
-----

The SRAMs need 0.35 to 0.40 ns of hold on their inputs at the fast corner and 0.75 to 0.85 ns at the slow one (the
kit's view, at small slews). In 1.2 they were clocked from the end of the trunk through two buffers, 0.78 ns ahead
of the registers' mean at the slow corner, so that only 158 hold cells reached their 750 inputs. The register tree
below the trunk end is five to six buffer levels deep, and the lead therefore scales with the corner like the tree
itself: 0.36 ns at the fast corner, where the hold is needed, costs 0.78 ns at the slow one, where the bound binds.

Design
------

- The SRAM branch stays, and each macro column gets buffers ahead of its feed until its earliest SRAM leads the
  registers' mean by 0.45 ns at the slow corner. The mean is used because its estimate at the clock tree stage
  followed the extracted tree within 0.03 ns, where the estimate of the latest register ran up to 0.2 ns high.
- The registers that launch the worst hold path into each SRAM input (489 in the trials) are clocked late in the
  domain. Each leaf that clocks them is split, and the launching registers get buffers ahead of them alone, up to
  0.5 ns after their SRAM but never after the latest register. In the release 454 of 488 have room and are moved
  by 113 buffers.
- Hold into the SRAMs is repaired with 0.03 ns over the clocks' own uncertainty (0.07 ns in 1.2), and the hold
  cells there are counted below.
- In the shift mode the test legs of the receive and transmit muxes were a balanced tree of the builder's, as slow
  as its farthest mux. The builder still builds them, and after the tree they are replaced by a chain of three
  ``sg13g2_buf_8`` along the south edge, faster than any leg needs,
  and each leg gets delay cells and small buffers at its mux until the centre of its sinks' arrivals lies within
  0.05 ns of that of ``clk_core``. The centre is used rather than the mean because the ``rx_clk0`` tree spreads
  0.24 ns, and balanced by its mean its earliest registers set the test clock's spread. The eco stage trims legs
  that lead by more than 0.1 ns after routing, by the same measure.
- Setup is repaired with a margin of 0.3 ns at the clock tree and global route stages. Sign-off times the slow
  corner on wires 12% above nominal, and its worst setup slack came out 0.26 ns below the flow's on release 1.2 and
  0.27 to 0.39 ns below on the trials with the old margins.

Trials
------

Each trial is a whole layout from the same placement flow, judged by the clock report (every sink, slow and fast),
the hold cells by what they feed, the placed standard cells with the spares (sign-off's count) and, where run,
``signoff run --only clocks,slack``. The goals of the release are 37,500 placed cells and a ``clock_skew_ns`` of
0.45 ns.

=====  ==========================================================  ===========  =========  ===========  =======  =======  =====
Trial  Change                                                      Spread (ns)  SRAM lead  Hold cells   Placed   Setup    Skew
                                                                   slow / fast  mean (ns)  SRAM/other   cells    (ns)     (ns)
=====  ==========================================================  ===========  =========  ===========  =======  =======  =====
1      builder skew bound 0.15 ns, SRAMs 0.45 ns before the         0.401/0.166  0.241      1,279 all    37,560   -        -
       latest register (estimate)
2      bound back at 0.3 ns, lead 0.40 ns against the mean, test    0.487/0.190  0.353      800/217      37,113   -0.014   0.394
       leg chain, repair buffers taken out at placement
3      placement pass dropped, setup buffers of placement taken     0.493/0.193  0.339      826/353      37,399   -        -
       out after the tree
4      SRAM hold margin 0.08 ns (from 0.12)                         -            -          759/349      37,338   -0.167   0.467
5      setup margin 0.3 ns                                          0.506/0.242  0.338      704/310      37,466   +0.373   0.475
6      launching registers clocked late                             0.494/0.216  0.326      593/268      37,378   +0.405   0.474
7      launch target per SRAM, 0.5 ns                               same layout as trial 6
8      every SRAM trimmed to 0.35 ns ahead of the mean              -            -          766/305      37,560   -        -
9      early leaves buffered below the leaf driver                  0.653 FAIL   0.396      702/384      37,666   -        -
10     early leaves buffered ahead of the driver, SRAMs trimmed     0.573/0.268  0.404      749/230      37,513   -        -
       to 0.38 ns
11     trial 6 with legs balanced by the centre                     0.507/0.223  0.333      698/309      37,528   +0.573   0.409
12     no removal after the tree, lead 0.45 ns                      0.535/0.253  0.364      717/249      37,312   +0.504   0.403
13     test inputs left on during the tree, the builder's legs      0.491/0.234  0.306      447/187      37,118   +0.453   0.372
       swapped for the chain after it
=====  ==========================================================  ===========  =========  ===========  =======  =======  =====

What the trials showed:

- A tighter skew bound in the builder (trial 1) made the tree deeper and the spread wider, so it went back to
  0.3 ns.
- The hold cells at the SRAM inputs are close to one a pin (593 to 826 for 750 inputs). Without them the inputs
  miss hold by about 0.06 ns at the fast corner and 0.1 ns at the slow one, and the repair puts a
  ``sg13g2_dlygate4sd3_1`` on most of them, which leaves 0.26 ns or more. A lead that the bound allows cannot make up
  the difference. Clocking the launching registers late (trial 6) saved about 110, which is all the room that the
  latest register leaves.
- Aligning every SRAM to one arrival (trials 8 and 10) clocked them later on average and cost hold cells.
- Buffering the early leaves below their driver (trial 9) added 0.35 ns, not 0.1 ns, and widened the spread to
  0.653 ns. Ahead of the driver (trial 10) it behaved, but did not narrow the domain.
- Taking out the repair buffers at placement (trial 2: 3,068 out, 3,069 back) or the setup buffers after the tree
  (trial 3: 982 out) saved nothing: repair put back as many, and after the tree more fanout buffers. Neither is in the
  flow.
- Balanced by the mean, the test legs left ``clock_skew_ns`` at 0.47 ns (trials 4 to 6). By the centre it fell to
  0.41 ns (trial 11).
- Hold cells vary by 100 to 150 between layouts that differ in a few clock cells (trials 6 and 11).
- In trials 2 to 12 the test inputs of the port-clock muxes were off while the builder ran. The builder then took
  each mux for a buffer of its port's tree, moved the four muxes 350 to 700 um into the core and put two buffers
  ahead of the receive muxes of ports 0 and 1. The port clock pins of trial 12's views load 37 to 56 fF (3.6 to
  3.8 fF in 1.2), and ``rx_clk0`` arrived 0.6 ns later than in 1.2. In trial 13 the inputs stay on ``clk_core``
  while the tree is built, as in 1.2, and are moved to the chain after it. The seven buffers of the builder's legs
  are deleted. The muxes stand at their pins, the port trees are shallower, and the launching registers found
  more room (454 moved by 113 buffers), so the hold cells fell to 634.

Trial 13 is the flow of the release.
