Layout of release 1.6
=====================

Release 1.6 is laid out at the 150 MHz grade's core period, 6.667 ns, with ``clk_cfg`` at 13.334 ns, on the outline,
pins, pin shapes and pin order of 1.5. ``CORE_PERIOD`` in make sets the period for every stage that reads the
constraints, and each stage's timing report gives the period of each clock it timed. Each layout below was built
whole by ``make gds`` from the commit named, with 4 threads and 8 for detailed routing, and timed by
``signoff run signoff/swf_150.toml --only timing`` on its final DEF. The families of paths are those of
``make path-families`` (the worst setup path on ``clk_core`` that starts or ends in each group of cells, at the slow
corner, on sign-off's parasitics). Slacks are in ns, with the path's cell count in brackets.

The 1.5 RTL at 6.667 ns
-----------------------

Built at 6.667 ns, the 1.5 RTL (commit 09b2e74) met the period by 0.004 ns, where the 1.5 layout built at 7.5 ns had
met it by 0.398 ns. The worst path ran from a receive buffer's read pointer through the parser's stream select and
the crossbar's grant to a crossbar output register, and the last 1.63 ns of its 5.21 ns was one wire::

    u_crossbar._1586_           sg13g2_buf_2    1439.76   527.31   5.5092
    rebuffer64187               sg13g2_inv_1    1258.32   527.31   5.7993
    u_crossbar._1839_           sg13g2_o21ai_1  1208.40   565.11   6.2089
    u_crossbar.out_word[255]    sg13g2_sdfrbpq_1  1694.16 595.35   7.8387

Placement had put the output register between its multiplexer and the host egress that reads it, so the 486 um from
the multiplexer lay in the busy cycle, and the grant reached the 70 multiplexers of the output through a
``buf_2``/``inv_1`` select tree that spanned 230 um. The host egress's write pointer to its SRAM enable came next
(0.224 ns, 18 cells), then the lookup (0.479 ns).

Changes and their paths
-----------------------

Each layout adds one change to the one before it. Layout ``h1`` is the RTL with the fixes of finding H1 (the
transmit-room hold and the held gate checks), which touch no path family at the top of the table.

=======  =======  =====================================================================================
Layout   Commit   Change
=======  =======  =====================================================================================
base     09b2e74  release 1.5's RTL, built at 6.667 ns
h1       74caf91  the fixes of finding H1
c2       b1e7d64  each crossbar output register placed on its word multiplexer after global placement
c3       cce2c96  a copy of the crossbar grant per quarter of the word, kept apart in synthesis
c4       (none)   c3 with the host receive side's word-present flag a register from the next pointers
c5       (none)   c4 with each parser's arbiter request a register set from the next state
c6       312feb3  c3 with the write pulse clearing the window flags (the landing fault of finding H1)
c7       435b029  c6 with setup repair allowed to take out buffers that no path needs
=======  =======  =====================================================================================

==============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Family                base          h1          c2          c3          c4          c5          c6          c7
==============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
crossbar        0.004 (23)  0.466 (17)  0.516 (14)  0.712 (25)  0.471 (14)  0.828 (19)  0.636 (21)  0.773 (22)
host_parser     0.682 (23)  0.785 (19)  0.571 (21)  0.752 (16)  0.740 (17)  0.201 (18)  0.537 (18)  0.753 (16)
line_parsers    0.516 (19)  0.719 (19)  0.567 (28)  0.599 (29)  0.540 (21)  0.498 (20)  0.677 (27)  0.833 (28)
arbiter         0.614 (37)  0.742 (32)  0.717 (31)  0.585 (42)  0.590 (29)  0.540 (24)  0.595 (32)  0.721 (29)
lookup          0.479 (13)  0.314 (14)  0.566 (12)  0.505 (11)   0.514 (2)  0.417 (13)  0.528 (19)  0.530 (16)
sram_read        0.605 (2)   0.657 (0)   0.678 (0)   0.703 (0)   0.460 (0)   0.556 (0)   0.613 (2)   0.606 (2)
host_egress     0.224 (18)  0.697 (21)  0.646 (26)   0.726 (0)  0.605 (22)  0.720 (23)  0.219 (19)  0.591 (18)
line_egress      0.657 (0)   0.657 (0)   0.678 (0)   0.703 (0)   0.460 (0)  0.392 (13)   0.679 (0)   0.668 (0)
host_transmit    0.897 (6)  0.357 (10)   1.279 (9)   0.711 (9)   0.633 (6)   0.668 (8)  0.782 (10)   1.152 (8)
window_time     0.737 (26)  0.810 (25)  0.717 (29)  0.895 (23)  0.675 (30)  0.742 (26)  0.622 (25)  0.524 (26)
registers       0.840 (17)  1.031 (18)  1.014 (16)  0.974 (12)  0.587 (15)  0.666 (12)  0.932 (18)  1.105 (15)
worst                0.004       0.314       0.516       0.505       0.460       0.201       0.219       0.524
==============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

==============================  =======  =======  =======  =======  =======  =======  =======  =======
Figure                          base     h1       c2       c3       c4       c5       c6       c7
==============================  =======  =======  =======  =======  =======  =======  =======  =======
setup, slow corner              0.004    0.314    0.516    0.505    0.460    0.201    0.219    0.524
hold, fast corner (both modes)  0.064    0.074    0.028    0.047    0.054    0.049    0.064    0.085
``clock_skew_ns``               0.379    0.449    0.355    0.384    0.583    0.429    0.426    0.448
clock latency                   2.085    2.104    2.075    2.218    2.440    2.321    2.083    2.092
placed cells without spares     37,399   37,652   37,885   37,501   37,538   37,475   38,085   37,228
global route overflow           0        0        0        0        0        0        -        0
tightest area after global (%)  112      111      111      114      110      116      -        111
routing demand (%)              18.65    18.37    18.55    18.93    18.83    18.80    -        18.43
==============================  =======  =======  =======  =======  =======  =======  =======  =======

The routing figures of ``c6`` were not kept: its build folder was laid out again before they were read.

The flow's own final report read 0.259, 0.634, 0.621, 0.636, 0.439, 0.476 and 0.489 ns for ``base`` to ``c6``, 0.13
to 0.28 ns above sign-off, so only sign-off's figures are used to judge a layout.

Change 2 moved the 73 output registers of each crossbar output (70 word bits, the target and the valid) onto the cell
that drives their D pin, right after global placement, where the wires of the next cycle have about 4 ns to spare.
The crossbar family's long wire is gone: its worst path in ``c2`` runs 314 um with 14 cells. A region per output,
found the same way, was tried first. The four outputs' multiplexers share the centre, the regions overlapped, and
detailed placement left one output's 73 registers unplaced (``DPL-0036``), so the registers are moved and legalized
without a region.

Change 3 gave the crossbar family 0.712 ns in ``c3``, from 0.516 ns: the grant is worked out four times, next to each
quarter of the multiplexers, and the request bits fan out to the copies in its place. Synthesis keeps the copies
apart because each is a module of its own.

Changes 4 and 5 were dropped. The host receive flag as a register left the host parser family where it was (0.752
then 0.740 ns): its worst path runs from the read pointer through the buffer's word multiplexer to the parser's
class and VID registers, and not through the flag. The parser's request as a register left the arbiter family at
0.590 then 0.540 ns, inside the spread that layouts of one RTL show. Neither RTL is kept.

Spread between layouts
----------------------

The families move by up to 0.55 ns between layouts whose RTL differs only away from them: the host parser family
went from 0.740 ns in ``c4`` to 0.201 ns in ``c5``, where its read pointer's select tree spanned 315 um, and the
lookup from 0.566 to 0.314 ns between ``c2`` and ``h1``. Changes 2 and 3 take the crossbar out of that spread by
design, and the lookup's path (a way register beside the west or east SRAM column to the decision registers in the
centre, about 1.2 mm) and the host parser's are now the worst families. Neither needed the arbiter's registered grant
or a registered hit per lookup way (changes 6 and 7), since ``c3`` met 6.667 ns by 0.505 ns at the slow corner.

Repair buffers
--------------

The fix of the landing fault (``c6``) touches three gate schedulers, yet the layout came out with 584 more cells than
``c3``, 38,469 with the spares against the goal of 38,000, and 0.219 ns of setup slack. The cells were repair
buffers (``fanout*`` 1,608 against 1,198, ``rebuffer*`` 1,693 against 1,536): setup repair at global routing, which
aims at 0.3 ns because the flow reads wires 12% lighter than sign-off's slow corner, inserted 488 buffers in ``c6``
and none in ``c3``. Every repair ran with buffer removal off, a setting kept from release 1.2, where taking out a
buffer had put two scan inputs straight on a flop's pin. The port buffers are now kept from repair after global
placement and the ECO stage puts back any port buffer that is missing, so the reason no longer holds. With setup
repair free to take out buffers that no path needs (``c7``), the same RTL came out with 37,228 cells without the
spares, 857 fewer, and 0.524 ns of setup slack. Hold repair still keeps every buffer. All 272 port buffers are in
place, and every family is at 0.52 ns or more.

Clock
-----

The clock scripts are those of 1.5. On ``c7`` ``make clock-report`` gives a spread of ``clk_core`` over every sink
of 0.468 ns at the slow corner (1.733 to 2.201 ns, against 0.432 ns in 1.5 and the goal of 0.50 ns), 7.0% of the
6.667 ns period and 6.2% of 7.5 ns (0.216 ns at the fast corner, 3.2% and 2.9%). The SRAMs lead the registers'
mean by 0.281 ns at the slow corner, 4.2% of 6.667 ns and 3.7% of 7.5 ns (0.137 ns at the fast corner), and sign-off's
``clock_skew_ns`` is 0.448 against the goal of 0.45. The spread moved between layouts of one RTL as the paths did
(``clock_skew_ns`` from 0.355 to 0.583 in the table above), and ``c4``, at 0.583, would have failed the goal.

Release layout
--------------

The release layout is ``c7``, which ``make gds`` on commit 435b029 builds. The flow is deterministic at its pinned
thread counts: ``c3`` and ``c7`` each came out with the same final DEF in two build folders (md5 ``04a81cbbe855``
and ``797110e28ab5``).

The picture marks the 20 worst setup paths of ``c7`` at 6.667 ns, numbered by slack, as ``make study-150`` draws
them from the layout's sign-off timing run. The worst (0.524 ns, and number 6) run from a line egress's stored
length into the window time's serial multiplier. Numbers 2 to 5, 8 and 9 run from the parsers' lookup and learn
requests up the centre to the lookup's way address registers below the table ways, 10 and 11 from a table way's
read data at the top of the west column, 7 and 12 to 14 through the host egress's ring pointers, and 15 to 20 are
the SRAM read paths of the east column. No crossbar path is among them.

.. image:: ../doc/paths_1_6.png

Global routing ends with no overflow in every layout above, at 18.4 to 18.9% of the routing resource, and its
tightest area reaches 110 to 116% of what detailed routing can fill at a channel mouth of the west or east column. Detailed routing ends with no
violation and no antenna fault.
