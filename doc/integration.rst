Saraburi-SWF integration notes
==============================

The block ``swf`` (top module ``swf_top``) goes to the chip's top level as a hard macro of 2,699.04 by 1,349.46 um
on IHP SG13G2. Its signal pins sit on the south and west edges, its supply pins are straps on TopMetal1, and
TopMetal2 is left free for the chip's grid. These notes give what the chip must provide and what it gets. The ports
and registers are in the interface note (Saraburi-SWF interface), and the clocks, floorplan and budgets in the plan
(Saraburi-SWF plan).

These notes describe release 1.10, a new layout of the RTL that mends one fault of release 1.9 (see Changes in release
1.10). It is laid out and closed at 6.667 ns with the floorplan, pins, spare groups and constraints of 1.9, and with the
flow of 1.9 but for one step of the clock tree stage, which takes out the buffer chain on the clear of the two response
outputs before its repair (see Changes in release 1.10). Its outline, its pins and their shapes and order are those of
1.9, and it drops in for 1.9 at the pins. The layers of the block from Activ to Metal5 are new, and TopVia1 and
TopMetal1 are those of 1.9. Sign-off runs on the final DEF and filled GDS at the two speed grades, 150 MHz by the
configuration ``swf_1_10_150`` and 133.3 MHz by ``swf_1_10`` (see Speed grades). The frozen check of both holds ports,
pins, pin order and outline to the final layout of 1.9, which ``make release RELEASE=1.9`` builds at its release commit
7f7fae2. The kit's density rules run in a configuration of their own (``swf_1_10_density``) on the same filled GDS,
where TM2.c stays open alone as the chip's TopMetal2 rule (see Fill). The sign-off verdicts, the timing and power
figures of both grades and the commit they come from are given in the README, section Status.

Figures of the block come from the final layout of 1.10 (final DEF md5 ``5645455732800e2e95e0857e9d66277a``, final
database md5 ``6dc935849999e38908c249c8609ce311``, filled GDS md5 ``739dacd7d0000057d51a41132b36030e``), which
``make layout`` wrote in ``build/flow`` from the RTL of commit b65ec76 with the flow of commit 7f07020, together with
its clock report, and from ``make handoff`` and ``make handoff-fails`` on that layout with the make files of commit
7f07020, which later commits keep. The views of 1.9 compared here are those that
``make release RELEASE=1.9 RELEASE_RUN=handoff`` wrote at the release commit 7f7fae2, on the layout that
``make release RELEASE=1.9`` built there (final DEF md5 ``1b3bf7c36a83b3ea0d3bd5a2ee738951``, final database md5
``e85c3e57bf8f93848ffe8be2f58904cd``, filled GDS md5 ``22a6f0cc27d0a6115f0b85cee9284c8c``, the released files). The run
record "Hand-off of release 1.10" lists these runs. Setup and hold slack with sign-off's settings, power, IR drop and
the fill's effect on timing come from the release runs of ``make signoff`` on a clean clone of 710e728 (README,
section Status), and a section that gives a figure measured on an older layout says so.

Changes in release 1.10
-----------------------

Release 1.10 mends one fault of the 1.9 RTL (design review, section Faults of release 1.9, row F8) and takes
revision ``0x05``, so ``ID`` (``0x000``) reads ``0x53574605``. ``ID[31:8]`` stays ``0x535746`` and ``ID[7:0]`` gives
the revision (interface note, section Revision):

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Revision
   * - 1.0 to 1.6
     - ``0x53574601``
     - ``0x01``
   * - 1.7
     - ``0x53574602``
     - ``0x02``
   * - 1.8
     - ``0x53574603``
     - ``0x03``
   * - 1.9
     - ``0x53574604``
     - ``0x04``
   * - 1.10
     - ``0x53574605``
     - ``0x05``

The control port answers ``ID`` itself, so a driver can read it while the core is in reset. Revisions ``0x02`` to
``0x05`` hold ``BYTE_TIME``. Revision ``0x01`` stands for releases with and without it, and a driver that needs to
know writes 273 to ``0x024`` straight after a core reset. Releases 1.5 and 1.6 answer ``OKAY``, and 1.0 to 1.4
answer ``DECERR`` and ignore the write.

What the chip and its driver see (interface note, section Resets and lost clocks, and plan, section Resets):

- An access is carried out only if the master's valid signals are high at the ``clk_cfg`` edge at which the slave's
  ready is high. A master that drops ``cfg_awvalid``, ``cfg_wvalid`` or ``cfg_arvalid`` in its own reset before that
  edge makes no access and gets no response, whenever ``rst_cfg_n`` reaches the block. In 1.9 the slave took that
  edge as the handshake without sampling the valid signals again. If the master dropped them in its own reset just
  before the edge, and ``rst_cfg_n`` reached the slave's first reset flop one edge later, the core carried out a
  write of the lines as they stood at the ready edge, zeros included. A read started the same way was carried out
  too.
- A valid signal that falls inside the setup window of the ready edge may go either way, and the access is then
  carried out whole or not at all.
- The slave takes the address, write data and strobes at the edge that first sees the valid signals, one edge
  before its ready edge, where 1.9 took them at the ready edge. The AXI protocol holds them until the handshake, so
  a master that keeps to it sees no difference.
- Nothing else changes for a driver. The registers other than ``ID``, the access latencies, the minimum lengths of
  both resets and the asynchronous clear of ``cfg_bvalid`` and ``cfg_rvalid`` are those of 1.9. The clear takes
  about 0.4 ns less in this layout (see Port timing against 1.9).

What changes in the layout and the views:

- The outline, the signal and supply pins, their shapes and their order are those of 1.9, and the frozen check of
  both release configurations holds them to the final layout of 1.9. The pin list is equal to that of 1.9 byte for
  byte, as are the die area and the pin section of the final DEF, and the abstract differs only in the antenna
  figures of 69 pins. Every input now allows at least 33.50 um2 of chip metal (``cfg_awaddr[11]``), so the chip's
  antenna rule for the block's inputs becomes 33.5 um2 in place of 33.2 um2 (see Antennas).
- The base layers, Metal1 to Metal5 and Via1 to Via4 are new, with the fill of Metal1 to Metal5. The Activ fill,
  TopVia1 and TopMetal1, with the fill and pins of TopMetal1, are equal to those of 1.9 (see Masks against 1.9).
- Synthesis gives 29,202 cells (29,022 in 1.9), 586 of them in the control slave (561). The design has one more
  flop, ``handshake_made`` of the control slave (9,511 in the chains). The rest of the growth is spread over units
  that did not change (run record "Layout of release 1.10").
- The final DEF holds 37,843 placed standard cells besides fill and the spare cells (37,589 in 1.9), and 38,227 with
  the spare cells. This is over the goal of 38,000 that stood from 1.6 to 1.9, and the release configurations hold
  the count to 38,500 from this release. The 384 spare cells stay in the same mix, in 24 groups placed by the same
  rules, outside the scan chains. Fifteen groups sit at the transmit ports and nine in tiles whose cells the port
  groups leave out of reach (13 and 11 in 1.9). No legal group place reached 29 logic cells of transmit port 1, and
  the spare stage left them out of that port's share (see Open items).
- The scan chains were stitched again, with five lockup latches as in 1.9. ``handshake_made`` sits in chain 6 in its
  ``clk_cfg`` stretch, beside the response outputs. Chain 6 still ends on a flop of ``rx_clk1`` and chain 7 on one of
  ``tx_clk`` (see Scan).
- Clock insertion at the slow corner is 0.106 ns later on ``clk_core`` and 0.146 ns later on ``clk_cfg``, whose tree
  has one more sink. The line clocks arrive up to 0.232 ns later (``rx_clk0``) and ``tx_clk`` 0.133 ns later (see
  Clocks and resets).
- ``rst_core_n`` reaches its first gate inside the block through four buffers after its input buffer, where 1.9 had
  twelve, so its setup at ``clk_core`` is 1.059 ns smaller and every drop arc from it is shorter. ``scan_mode``
  drives one tree buffer at its pin, where 1.9 drove two, so it presents 3.4 fF in the slow model (5.7 fF in 1.9).
- The GDS, the netlist, the six timing models and the three SPEF files are new, and the constraints of both grades
  name new reference registers. The chip must be timed again with the models of its grade (see Port timing against
  1.9).
- The clock tree stage now takes out the buffers that earlier repair passes stacked on the control slave's reset
  net, from the synchronizer to the two response output flops, and its repair then buffers that net in one pass. The
  net holds 6 buffers (10 in 1.9), and the clear of ``cfg_bvalid`` and ``cfg_rvalid`` by ``rst_cfg_n`` takes 3.13
  and 3.27 ns at the slow corner with the constraints' derates on the hand-off's parasitics, 0.47 and 0.37 ns less
  than in 1.9 and within the interface note's 4 ns. The timing models still hold no arc for it (see Port timing
  against 1.9).
- ``make handoff``'s view check passes on the 1.10 layout at both grades, within 3.2 ps at every budgeted port (see
  Timing model).

The views against those of 1.9:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.10 against 1.9
   * - ``swf_pins.txt``
     - equal (md5 ``6c9ddc3729efbbcee37544a05afc25a2``)
   * - ``swf_top.lef``
     - antenna figures new on 69 pins (see Antennas), and the outline, pin shapes, pin order, supply straps and
       obstructions equal
   * - ``150mhz/swf_func.sdc``, ``150mhz/swf_shift.sdc``, ``133mhz/swf_func.sdc``, ``133mhz/swf_shift.sdc``
     - equal but for the reference registers of the port delays, which are new at all seven references
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib`` of each grade
     - the same 285 pins and 705 arcs with the kinds and related pins of 1.9, and new delays, constraints, clock-tree
       paths and pin loads. 2,124 to 2,146 of the 2,192 tables of each model are written on other index points
   * - ``swf_top.gds``
     - new from Activ to Metal5 but for the Activ fill, with metal fill on the same layers as in 1.9. TopVia1 and
       TopMetal1, their fill and pins equal
   * - ``swf_top.v``
     - new, with one more flop and the mended control slave, and the chains stitched again
   * - SPEF files
     - new, one set for both grades, and the three corners' files equal byte for byte

Masks against 1.9
~~~~~~~~~~~~~~~~~

A chip that carries 1.9 takes new masks of the base layers and of the metals and vias up to Metal5, and keeps those
of TopVia1 and TopMetal1 over the block. A layer-by-layer XOR of the filled GDS files of 1.9 and 1.10, flat from the
top cell (``scripts/gds_xor.py`` run by hand, run record "Hand-off of release 1.10"), gives (XOR area in um2):

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layers
     - Release 1.10 against 1.9
   * - Activ
     - 1/0, fill 1/22
     - drawn 457,372.9, fill equal
   * - GatPoly, Cont, pSD, NWell
     - 5/0, 6/0, 14/0, 31/0
     - 438,100.7, 61,517.0, 28,212.7, 28,064.1
   * - Metal1
     - 8/0, fill 8/22, pins 8/2
     - drawn 402,635.3, fill 336,354.4, pins 61,721.7
   * - Metal2 to Metal5
     - 10/0, 30/0, 50/0, 67/0, fill on datatype 22, pins on datatype 2
     - drawn 205,114.6 to 314,998.9, fill 714,561.1 to 1,120,201.2, pins equal
   * - Via1 to Via4
     - 19/0, 29/0, 49/0, 66/0
     - 9,689.5, 10,283.0, 2,320.9, 1,686.1
   * - TopVia1, TopMetal1
     - 125/0, 126/0, fill 126/22, pins 126/2
     - equal
   * - no mask
     - text, resistor marks, DigiBnd 16/0, SRAM 25/0, prBoundary 189/4
     - equal, but for the cells' labels on 8/25

TopVia2 and TopMetal2 hold nothing, as before. Over the block the chip's TopVia1 and TopMetal1 need not change.

Port timing against 1.9
~~~~~~~~~~~~~~~~~~~~~~~

Each of the six models keeps the 285 pins and 705 arcs of 1.9, with the same kinds and related pins, and every arc
moves. ``scripts/model_moves.py`` cannot list the moves, because 2,124 to 2,146 of the 2,192 tables of each model are
written on other index points than in 1.9. The table below gives, for each interface, the worst figure of the slow model
at an ideal edge on each pin, with 20 fF of load on outputs, read from the models of both hand-off runs by interpolation
in their tables, as for the table against 1.8 (run record "Hand-off of release 1.10"). For a setup or hold the figure is
the constraint that the model puts on the chip at the block's pin, and a larger one is tighter. For an output it is the
longest delay from the clock or reset pin. The two grades' models give the same figures.

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, slow model (ns)
     - 1.9
     - 1.10, both grades
   * - ``rx0_*``, ``rx1_*``, ``rx2_*`` inputs at ``rx_clkN``
     - setup
     - 0.251, -0.050, -0.273
     - 0.407, -0.179, -0.205
   * -
     - hold
     - 0.629, 0.582, 0.521
     - 0.931, 0.756, 0.684
   * - ``tx0_*``, ``tx1_*``, ``tx2_*`` from ``tx_clk``
     - output delay
     - 2.375, 2.746, 2.923
     - 2.729, 2.809, 3.121
   * - transmit pins, drop from ``rst_core_n``
     - fall delay
     - 2.492, 2.462, 2.458
     - 2.181, 1.850, 2.094
   * - transmit pins, drop from ``clk_core`` (``tx_lost``, with its clock insertion)
     - fall delay
     - 3.220, 3.190, 3.186
     - 3.697, 3.366, 3.611
   * - ``host_in_t*`` inputs
     - setup, hold
     - -0.723, 1.543
     - -0.875, 1.574
   * - ``host_in_tready``
     - output delay
     - 3.271
     - 3.202
   * - ``host_out_t*`` outputs
     - output delay
     - 3.666
     - 4.087
   * - ``host_out_tready``
     - setup, hold
     - -0.162, 1.330
     - -0.089, 1.476
   * - ``cfg_*`` inputs at ``clk_cfg``
     - setup, hold
     - 1.019, 1.226
     - 1.408, 1.444
   * - ``cfg_*`` outputs
     - output delay
     - 3.333
     - 3.223
   * - ``rst_core_n``, ``rst_cfg_n``, ``cycle_start``
     - setup at ``clk_core``, ``clk_cfg``, ``clk_core``
     - 0.662, -0.524, -0.725
     - -0.397, -0.784, -0.732
   * - ``scan_out[7]`` from ``tx_clk``
     - output delay
     - 2.166
     - 2.348

The figures that grow are tighter for the chip. The control port's inputs need 0.389 ns more setup and 0.218 ns more
hold. The request lines now load at the edge that first sees the valid signals, and the address pins reach them
through the slave's decode of the access (``cfg_araddr[4]`` to ``request_address[4]`` in the flow's final timing
report). ``rx0_*`` needs 0.156 ns more setup and 0.302 ns more hold, ``rx1_*`` and ``rx2_*`` 0.174 and 0.163 ns more
hold, and ``rx2_*`` 0.068 ns more setup. ``host_out_tready`` needs 0.073 ns more setup and 0.146 ns more hold, and
``host_in_t*`` 0.031 ns more hold. The host outputs settle 0.421 ns later (``host_out_tdata[11]``), ``tx0_*``
0.354 ns later (``tx0_valid``), ``tx2_*`` 0.198 ns later and ``tx1_*`` 0.063 ns later. ``host_in_tready`` settles
0.069 ns earlier and the control port's outputs 0.110 ns earlier, and the setup of ``rx1_*`` shrinks by 0.129 ns and
that of ``host_in_t*`` by 0.152 ns.

``rst_core_n`` now reaches its first gate inside the block (``_08050_``, about 611 um along the south edge) through
its input buffer and four more, where 1.9 had twelve more before ``_08074_``. Its setup at ``clk_core`` shrinks by
1.059 ns, and the drop arcs from it are 0.311 to 0.612 ns shorter. The drop arcs from ``clk_core`` are 0.176 to
0.477 ns longer. ``rst_cfg_n`` needs 0.260 ns less setup, and ``cycle_start`` 0.007 ns less. The setup figures of
the asynchronous inputs stand for bounds that the chip keeps on its wire (see Timing model). In the flow's own timing
at 150 MHz the drop bound has 1.032 ns to spare (``rst_core_n`` to ``tx0_data[4]``), against 0.667 ns on the 1.9
layout. Sign-off's figure is in the README.

In the fast model the shortest output delays move by 0.06 ns or less at every interface, except two. The drop arcs
from ``rst_core_n`` are 0.17 to 0.31 ns shorter, 0.60 ns at the least (``tx1_data[7]``), and the drop arcs from
``clk_core`` on ``tx0_*`` are 0.17 ns longer. The arcs of ``scan_out`` move by up to 0.31 ns in the slow model
(``scan_out[6]``) and 0.14 ns in the fast one (``scan_out[3]``), and matter only in the shift mode, which has no
model.

``cfg_bvalid`` and ``cfg_rvalid`` keep their arcs from ``clk_cfg`` alone. In the slow model they settle 2.97 and 3.12
ns after an ideal ``clk_cfg`` edge (2.84 and 2.91 ns in 1.9), and in the fast model 1.27 and 1.32 ns at the earliest
(1.22 and 1.23 ns). Their clear by ``rst_cfg_n`` passes the reset pin of the synchronizer's second flop and then that
of the output flop, and the model writer does not time through a flop's reset pin, so no model holds an arc for it. We
timed it with ``make response-clear`` pointed at a database read from each layout's final DEF and at the hand-off's
parasitics, with the constraints' derates, and in a timer session by hand on the same files without them:

.. list-table::
   :header-rows: 1

   * - Fall of ``rst_cfg_n`` to the fall of
     - 1.10, slow (ns)
     - 1.10, fast (ns)
     - 1.9, slow (ns)
     - 1.9, fast (ns)
   * - ``cfg_bvalid``, with the derates
     - 3.133
     - 1.289
     - 3.602
     - 1.501
   * - ``cfg_rvalid``, with the derates
     - 3.274
     - 1.343
     - 3.642
     - 1.512
   * - ``cfg_bvalid``, without derate
     - 2.983
     - 1.227
     - 3.430
     - 1.429
   * - ``cfg_rvalid``, without derate
     - 3.118
     - 1.279
     - 3.469
     - 1.439

At the slow corner both outputs of 1.10 fall within the interface note's bound of 4 ns with the derates, with 0.87
and 0.73 ns to spare, and ``make response-clear`` passed on these files. The path runs through the same flops as in
1.9. The slave's reset reaches the two output flops, about 960 um from the synchronizer, through 6 buffers where 1.9
had 10, because the clock tree stage now takes out the chain that earlier repair passes left on that net and buffers
it once (run record "Layout of release 1.10"). That stretch takes 0.38 ns less than in 1.9. On 1.9 these runs gave
0.09 and 0.11 ns less than ``make response-clear`` on its 150 MHz sign-off run (3.70 and 3.75 ns). The figures of
record for 1.10 come from ``make response-clear`` on the 150 MHz release run: 3.242 ns to ``cfg_bvalid`` and 3.401 ns
to ``cfg_rvalid`` at the slow corner, 1.246 and 1.297 ns at the fast one. The chip should take the clear as asynchronous to ``clk_cfg``. At an edge that follows the fall by less than this delay,
plus the chip's own wire and setup, the chip may still sample a response high. This is the setup window that the
interface note names (section Resets and lost clocks).

In the slow model ``clk_core`` presents 34.0 fF (34.1 fF in 1.9) and ``scan_mode`` 3.4 fF (5.7 fF). ``cfg_wdata[1]``
presents 3.2 fF (4.1 fF), and every other pin is within 0.4 fF of 1.9 in each model.

Changes in release 1.9
----------------------

Release 1.9 mended one fault of the 1.8 RTL (design review, section Faults of release 1.8) and took revision
``0x04``, so its ``ID`` read ``0x53574604``.

What the chip and its driver saw change (interface note, section Resets and lost clocks, and plan, section Resets),
all of which 1.10 keeps:

- ``cfg_bvalid`` and ``cfg_rvalid`` are low at every ``clk_cfg`` edge at which ``rst_cfg_n`` is low. A fall inside
  the setup window of an edge may go either way at that edge. In 1.8 the slave ran on until the third ``clk_cfg``
  edge after the fall, so a response could rise during the reset, and one already up stayed up until that edge.
- The two outputs became flops of their own, cleared asynchronously by the output of the control port's reset
  synchronizer. Two internal copies, cleared at the third edge with the rest of the slave, decide the handshake, so
  the request lines towards the core change only at clock edges, as in 1.8.
- Nothing else changed for a driver. The registers other than ``ID``, the access latencies and the minimum lengths of
  both resets were those of 1.8.

What changed in the layout and the views:

- The outline, the signal and supply pins, their shapes and their order were those of 1.8, and the frozen check of
  both release configurations held them to the final layout of 1.8. The pin list was equal to that of 1.8 byte for
  byte, as were the die area and the pin section of the final DEF, and the abstract differed only in the antenna
  figures of 67 pins. Two inputs allowed less than 33.4 um2 of chip metal (``cfg_wdata[1]`` 33.20 um2,
  ``rx1_data[6]`` 33.21 um2), so the chip's antenna rule for the block's inputs became 33.2 um2 in place of 33.4 um2.
- The base layers, Metal1 to Metal5 and Via1 to Via4 were new, with the fill of Metal1 to Metal5. The Activ fill,
  TopVia1 and TopMetal1, with the fill and pins of TopMetal1, were equal to those of 1.8 (see Masks against 1.8).
- Synthesis gave 29,022 cells (29,034 in 1.8). The design had 2 more flops (9,510 in the chains), the internal
  copies ``write_answer`` and ``read_answer`` of the control slave. ``cfg_bvalid`` and ``cfg_rvalid`` kept their
  names and became flops with an asynchronous clear.
- The final DEF held 37,589 placed standard cells besides fill and the spare cells (37,393 in 1.8). The 384 spare
  cells stayed in the same mix, in 24 groups placed by the same rules, outside the scan chains. Thirteen groups sat at
  the transmit ports and eleven in tiles whose cells the port groups left out of reach (14 and 10 in 1.8).
- The scan chains were stitched again, with five lockup latches where 1.8 had six. The two new flops sat in chain 6
  beside the two response outputs, in its ``clk_cfg`` stretch. Chain 6 ended on a flop of ``rx_clk1``, as in 1.7, so
  the arcs of ``scan_out[6]`` in the models related to ``rx_clk1`` in place of ``rx_clk0``.
- Clock insertion at the slow corner was 0.064 ns later on ``clk_core`` and 0.065 ns later on ``clk_cfg``, whose tree
  had 2 more sinks. The line clocks moved by 0.077 ns at most (``rx_clk0``, later) and ``tx_clk`` arrived 0.040 ns
  later.
- The GDS, the netlist, the six timing models and the three SPEF files were new, and the constraints of both grades
  named new reference registers (see Port timing against 1.8).
- The timing models held no arc from ``rst_cfg_n`` to ``cfg_bvalid`` or ``cfg_rvalid``, so the new clear of these
  outputs was not timed by a chip that read them (see Port timing against 1.8).
- ``make handoff``'s view check passed on the 1.9 layout at both grades, within 3.2 ps at every budgeted port.

The views against those of 1.8:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.9 against 1.8
   * - ``swf_pins.txt``
     - equal (md5 ``6c9ddc3729efbbcee37544a05afc25a2``)
   * - ``swf_top.lef``
     - antenna figures new on 67 pins, and the outline, pin shapes, pin order, supply straps and obstructions equal
   * - ``150mhz/swf_func.sdc``, ``150mhz/swf_shift.sdc``, ``133mhz/swf_func.sdc``, ``133mhz/swf_shift.sdc``
     - equal but for the reference registers of the port delays, which were new at all seven references
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib`` of each grade
     - the same 285 pins and 705 arcs, with new delays, constraints, clock-tree paths and pin loads. The two arcs
       of ``scan_out[6]`` related to ``rx_clk1``, and no arc ran from ``rst_cfg_n`` to an output (see Port timing
       against 1.8)
   * - ``swf_top.gds``
     - new from Activ to Metal5 but for the Activ fill, with metal fill on the same layers as in 1.8. TopVia1 and
       TopMetal1, their fill and pins equal
   * - ``swf_top.v``
     - new, with 2 more flops and the mended control slave, and the chains stitched again
   * - SPEF files
     - new, one set for both grades, and the three corners' files equal byte for byte

Masks against 1.8
~~~~~~~~~~~~~~~~~

A chip that carried 1.8 took new masks of the base layers and of the metals and vias up to Metal5 for 1.9, and kept
those of TopVia1 and TopMetal1 over the block. A layer-by-layer XOR of the filled GDS files of 1.8 and 1.9, flat from
the top cell (``scripts/gds_xor.py`` run by hand, run record "Hand-off of release 1.9"), gave (XOR area in um2):

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layers
     - Release 1.9 against 1.8
   * - Activ
     - 1/0, fill 1/22
     - drawn 476,411.9, fill equal
   * - GatPoly, Cont, pSD, NWell
     - 5/0, 6/0, 14/0, 31/0
     - 455,162.2, 61,601.5, 28,468.2, 28,315.7
   * - Metal1
     - 8/0, fill 8/22, pins 8/2
     - drawn 410,626.1, fill 379,322.2, pins 61,955.6
   * - Metal2 to Metal5
     - 10/0, 30/0, 50/0, 67/0, fill on datatype 22, pins on datatype 2
     - drawn 208,517.4 to 320,087.5, fill 716,813.7 to 1,158,182.7, pins equal
   * - Via1 to Via4
     - 19/0, 29/0, 49/0, 66/0
     - 9,716.6, 10,249.4, 2,295.6, 1,684.8
   * - TopVia1, TopMetal1
     - 125/0, 126/0, fill 126/22, pins 126/2
     - equal
   * - no mask
     - text, resistor marks, DigiBnd 16/0, SRAM 25/0, prBoundary 189/4
     - equal, but for the cells' labels on 8/25

Port timing against 1.8
~~~~~~~~~~~~~~~~~~~~~~~

Each of the six models of 1.9 kept the 285 pins and 705 arcs of 1.8, but the two arcs of ``scan_out[6]`` related to
``rx_clk1`` in place of ``rx_clk0``, and all other arcs moved. As for 1.8, ``scripts/model_moves.py`` could not list
the moves, because most tables were written on other index points than in 1.8 (1,868 to 1,949 of the 2,184 tables of
each model). The table below gives, for each interface, the worst figure of the slow model at an ideal edge on each
pin, with 20 fF of load on outputs, read from the models of both hand-off runs by interpolation in their tables (run
record "Hand-off of release 1.9"). The figures are read as in the table against 1.9 above, and the two grades' models
gave the same figures.

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, slow model (ns)
     - 1.8
     - 1.9, both grades
   * - ``rx0_*``, ``rx1_*``, ``rx2_*`` inputs at ``rx_clkN``
     - setup
     - -0.345, -0.261, -0.432
     - 0.251, -0.050, -0.273
   * -
     - hold
     - 0.719, 0.644, 0.789
     - 0.629, 0.582, 0.521
   * - ``tx0_*``, ``tx1_*``, ``tx2_*`` from ``tx_clk``
     - output delay
     - 2.514, 2.687, 3.011
     - 2.375, 2.746, 2.923
   * - transmit pins, drop from ``rst_core_n``
     - fall delay
     - 2.141, 1.505, 1.754
     - 2.492, 2.462, 2.458
   * - transmit pins, drop from ``clk_core`` (``tx_lost``, with its clock insertion)
     - fall delay
     - 3.512, 2.875, 3.124
     - 3.220, 3.190, 3.186
   * - ``host_in_t*`` inputs
     - setup, hold
     - -0.342, 1.393
     - -0.723, 1.543
   * - ``host_in_tready``
     - output delay
     - 3.238
     - 3.271
   * - ``host_out_t*`` outputs
     - output delay
     - 3.490
     - 3.666
   * - ``host_out_tready``
     - setup, hold
     - 0.036, 1.297
     - -0.162, 1.330
   * - ``cfg_*`` inputs at ``clk_cfg``
     - setup, hold
     - 0.981, 1.179
     - 1.019, 1.226
   * - ``cfg_*`` outputs
     - output delay
     - 3.306
     - 3.333
   * - ``rst_core_n``, ``rst_cfg_n``, ``cycle_start``
     - setup at ``clk_core``, ``clk_cfg``, ``clk_core``
     - -0.244, -0.723, -0.874
     - 0.662, -0.524, -0.725
   * - ``scan_out[7]`` from ``tx_clk``
     - output delay
     - 2.218
     - 2.166

The figures that grew were tighter for the chip. ``rx0_*`` needed 0.596 ns more setup, ``rx1_*`` 0.211 ns and
``rx2_*`` 0.159 ns more, and ``host_in_t*`` 0.150 ns more hold. The host output settled 0.176 ns later
(``host_out_tdata[7]``), ``tx1_*`` 0.059 ns later, and ``host_in_tready`` and the control port's outputs about 0.03 ns
later. The drop arcs from ``rst_core_n`` were 0.35 to 0.96 ns longer, and the drop arc from ``clk_core`` was
0.315 ns longer on ``tx1_*`` and 0.292 ns shorter on ``tx0_*``. The setup of ``host_in_t*`` shrank by 0.381 ns and
that of ``host_out_tready`` by 0.198 ns, and the hold of ``rx2_*`` by 0.268 ns. The control port's inputs needed
0.038 ns more setup and 0.047 ns more hold, and ``host_out_tready`` 0.033 ns more hold.

``rst_core_n`` reached its first gate inside the block through twelve buffers after its input buffer, where 1.8 had
four, so its setup at ``clk_core`` grew by 0.906 ns and every drop arc from it was longer. ``rst_cfg_n`` and
``cycle_start`` needed 0.199 and 0.149 ns more setup. The drop met its 3.4 ns, with 0.594 ns to spare in sign-off's
timing at both grades (0.930 ns in 1.8) and 0.667 ns in the flow's own timing at 150 MHz (1.014 ns on the 1.8
layout).

In the fast model the shortest output delays moved by 0.02 ns or less at every interface, except that those of
``host_out_t*`` were 0.17 ns longer, the drop arcs from ``rst_core_n`` 0.34 to 0.38 ns longer and those from
``clk_core`` 0.04 to 0.07 ns longer. The arcs of ``scan_out`` moved by up to 0.64 ns in the slow model and 0.25 ns in
the fast one (``scan_out[1]``).

``cfg_bvalid`` and ``cfg_rvalid`` kept the arcs of 1.8, from ``clk_cfg`` alone, and gained none. In the slow model
they settled 2.84 and 2.91 ns after an ideal ``clk_cfg`` edge (2.97 and 3.02 ns in 1.8), and in the fast model 1.22
and 1.23 ns at the earliest (1.25 and 1.26 ns). Timed by hand on the 1.9 netlist and parasitics, with arcs through
reset pins enabled, an ideal falling edge on ``rst_cfg_n`` and 20 fF of load, both outputs fell 3.37 to 3.42 ns after
``rst_cfg_n`` at the slow corner and 1.40 to 1.42 ns after it at the fast one, without derate. ``make
response-clear`` timed the same clear on the 150 MHz sign-off run with the constraints' derates and the run's
parasitics: 3.70 and 3.75 ns at the slow corner, 1.46 and 1.47 ns at the fast one, within the interface note's bound
of 4 ns.

In the slow model ``clk_core`` presented 34.1 fF (34.2 fF in 1.8) and ``scan_mode`` 5.7 fF (5.7 fF). Every pin was
within 0.8 fF of 1.8 in each model, and the largest move was that of ``cfg_wdata[1]`` (4.1 fF in the slow model,
3.4 fF in 1.8).

Changes in release 1.8
----------------------

Release 1.8 mended six faults of the 1.7 RTL (design review, section Faults of release 1.7) and took revision
``0x03``, so its ``ID`` reads ``0x53574603``. It was laid out anew with the outline and pins of 1.7. What
the chip and its driver saw change (interface note, sections Registers and Core clock period, and plan, section
Resets), all of which 1.9 and 1.10 keep:

- An access behind the core takes five more ``clk_cfg`` cycles than in 1.7, because the control slave takes the
  handshake and the core's answer through synchronizers.
- No access behind the core is taken at a ``clk_cfg`` edge at which ``rst_core_n`` is low. In 1.7 the handshake
  could complete up to three ``clk_cfg`` edges after the fall. An access that is still outstanding when
  ``rst_core_n`` asserts ends with ``SLVERR``, but a response at the first or second ``clk_cfg`` edge
  after the fall may carry the core's answer (interface note, section Registers).
- ``rst_cfg_n`` reaches the slave through two flops and clears it at the third ``clk_cfg`` edge after it asserts. In
  1.7 only the request lines waited for that edge. An access whose handshake the master completes before that edge
  is carried out whole or not at all. In 1.8 the two response outputs also waited for that edge, which 1.9 mended.
- A host frame that cuts through to several line ports waits only while a transmit buffer that it feeds would not
  take its next word, so a broadcast that one line port starts late leaves whole on every port. ``host_in_tready``
  falls for this hold as in 1.6 and 1.7.
- A write of ``BYTE_TIME`` acts on the host pace from the next transfer, within a frame in flight too. After a
  smaller value that frame still leaves whole, and after a larger one it may run dry and be stomped.
- ``STOMPS`` counts a frame that leaves with ``txN_error`` once. 1.7 could count a frame that ran dry twice.

In the layout, the pin list of 1.8 was equal to that of 1.7 and its abstract differed only in the antenna figures of
79 pins, which moved the chip's antenna rule for the block's inputs from 33.3 um2 to 33.4 um2. The design gained 51
flops (9,508 in the chains). The control slave took 42 of them for its captured answer, its synchronizers, the
timing of the answer and two more ready registers. The host parser's count of the words on their way and the levels
of the three transmit buffers took the place of the three ``tx_crowded`` flops, and each transmit port counted its
stomps through a flag, a toggle and a synchronizer of its own.

Changes in release 1.7
----------------------

Release 1.7 gave ``ID`` revision ``0x02`` and changed nothing else at a port or register. It was a metal-only ECO on
the 1.6 layout, in which three spare cells took the change and only Metal1 to Metal5 and Via1 to Via4 were made again.
A chip that carries 1.7 therefore holds the base layers of 1.6 over the block. Release 1.8 is placed and routed anew,
and such a chip takes new masks of the base layers as well as of the metals and vias up to Metal5. A layer-by-layer
XOR of the filled GDS files of 1.7 and 1.8, flat from the top cell (``scripts/gds_xor.py`` run by hand at commit
9978598), gives (XOR area in um2):

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layers
     - Release 1.8 against 1.7
   * - Activ
     - 1/0, fill 1/22
     - drawn 477,991.6, fill 67.2
   * - GatPoly, Cont, pSD, NWell
     - 5/0, 6/0, 14/0, 31/0
     - 456,688.0, 61,514.3, 28,578.9, 28,423.8
   * - Metal1
     - 8/0, fill 8/22, pins 8/2
     - drawn 411,486.0, fill 380,162.5, pins 61,814.6
   * - Metal2 to Metal5
     - 10/0, 30/0, 50/0, 67/0, fill on datatype 22, pins on datatype 2
     - drawn 211,757.9 to 318,963.8, fill 807,303.7 to 1,171,381.4, pins equal
   * - Via1 to Via4
     - 19/0, 29/0, 49/0, 66/0
     - 9,688.8, 10,229.8, 2,303.8, 1,700.0
   * - TopVia1, TopMetal1
     - 125/0, 126/0, fill 126/22, pins 126/2
     - equal
   * - no mask
     - text, resistor marks, DigiBnd 16/0, SRAM 25/0, prBoundary 189/4
     - equal, but for the cells' labels on 8/25

TopVia2 and TopMetal2 hold nothing, as before. Over the block the chip's TopVia1 and TopMetal1 need not change. The
ECO and its sign-off are in the run record "Release 1.7 ECO" and the release history, section Release 1.7.

Changes in release 1.6
----------------------

- The outline, the signal and supply pins, their shapes and their order are those of 1.5, and the frozen check of
  both release configurations holds them to the final layout of 1.5. The pin list is equal to that of 1.5 byte for
  byte, and the abstract differs only in the antenna figures of 77 pins. ``cfg_wdata[28]`` now allows 33.30 um2 of
  chip metal, so the chip's antenna rule for the block's inputs becomes 33.3 um2 in place of 33.4 um2 (see
  Antennas).
- There are two speed grades, each with its own constraints and timing models, from one layout (see Speed grades).
  The files of the 133.3 MHz grade are equal to those of 1.5 but for the reference registers of the port delays.
  Those of the 150 MHz grade differ from them only in the periods of ``clk_core`` and ``clk_cfg`` and in the bounds
  of one core period.
- A host frame that cuts through to a line port waits while that port's transmit buffer holds four words or more,
  so ``host_in_tready`` can now also fall for that reason. The frame then leaves whole at line rate, whatever
  ``BYTE_TIME`` holds. In 1.5 a host frame paced too fast for the line left short without ``txN_error`` (interface
  note, section Core clock period).
- A write of ``MAX_FRAME`` or ``BYTE_TIME`` holds every gate check of an enabled list until the thresholds are worked
  out again with the new value, within 64 core cycles for a cut-through frame and 157 for a stored one. The host may
  therefore write ``BYTE_TIME`` and then ``GATE_CONTROL.ENABLE`` back to back (interface note, section Host sequence
  after a core reset).
- The crossbar's word select is split into four slices, each with its own copy of the round-robin grant, and each
  crossbar output register is placed on the multiplexer that drives it. Neither changes a function or adds a cycle,
  and the latency tables of 1.5 stand.
- The design gains 8 flops (9,457 in the chains): ``tx_crowded`` of each transmit buffer, the host parser's
  ``room_hold``, and ``cut_valid`` and ``cut_waiting`` of both classes in ``u_window_time``. Synthesis gives 29,116
  cells (28,901 in 1.5).
- Clock insertion at the slow corner is 0.279 ns earlier on ``clk_cfg``, 0.109 ns earlier on ``tx_clk`` and
  0.022 ns earlier on ``clk_core`` (see Clocks and resets).
- The timing models have the same pins, arcs, kinds and related pins as those of 1.5 at both grades, with new
  delays, constraints, clock-tree paths and loads. ``clk_core`` presents 32.7 fF in the slow model (34.1 fF in 1.5)
  and ``tx1_start`` 0.8 fF (1.8 fF). Every other pin is within 0.5 fF of 1.5 in each model. The port timing that
  moves is given in Port timing against 1.5 below.
- The final DEF holds 37,228 placed standard cells besides fill and the spare cells (37,004 in 1.5). Setup repair
  may now take out buffers that no path needs, and the 272 port buffers are kept. The 384 spare cells stay in the
  same mix, in 24 groups placed by the same rules, outside the scan chains.
- The GDS, the netlist, the six timing models and the three SPEF files are new. The models were compared with the
  block at every budgeted port and corner at both grades (see Timing model), and the chip must be timed again with
  the models of its grade.

The views against those of 1.5:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.6 against 1.5
   * - ``swf_pins.txt``
     - equal
   * - ``swf_top.lef``
     - antenna figures new on 77 pins (see Antennas), and the outline, pin shapes, pin order, supply straps and
       obstructions equal
   * - ``133mhz/swf_func.sdc``, ``133mhz/swf_shift.sdc``
     - equal to ``swf_func.sdc`` and ``swf_shift.sdc`` of 1.5 but for the reference registers of the port delays
   * - ``150mhz/swf_func.sdc``
     - that of 133.3 MHz with ``clk_core`` at 6.667 ns, ``clk_cfg`` at 13.334 ns and the seven bounds of one core
       period at 6.667 ns (9 lines)
   * - ``150mhz/swf_shift.sdc``
     - that of 133.3 MHz with the bound on the asynchronous inputs at 6.667 ns (1 line)
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib`` of each grade
     - the same pins, arcs, kinds and related pins as the model of 1.5 at the same corner, with new delays,
       constraints, clock-tree paths and pin loads. The two grades' models of a corner are equal to 0.02 ps
   * - ``swf_top.gds``
     - new, with metal and active fill on the same layers as in 1.5
   * - ``swf_top.v``
     - new, with 8 more flops, the transmit room hold, the held gate checks and the crossbar's select slices, and
       the chains stitched again
   * - SPEF files
     - new, one set for both grades

Port timing against 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The constraints of both grades keep the port budgets of 1.5: line 3.2 ns, host 3.4 ns and AXI4-Lite 7.5 ns in the
functional mode, and 8.0 ns on every timed port in the shift mode, with the same boundary and derates. Only the
reference registers of the port delays moved, because the mean clock arrival did (see Clocks and resets). The
models of the two grades hold the same values, so the table below has one column for 1.6 and holds for both.

Every pin, arc, kind and related pin of 1.5 is kept. The table gives, for each interface, the worst figure of the
slow model at an ideal edge on each pin, with 20 fF of load on outputs, the boundary load of the constraints. For a
setup or hold the figure is the constraint that the model puts on the chip at the block's pin, and a larger one is
tighter. For an output it is the longest delay from the clock or reset pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure, slow model (ns)
     - 1.5
     - 1.6, both grades
   * - ``rx0_*``, ``rx1_*``, ``rx2_*`` inputs at ``rx_clkN``
     - setup
     - 0.224, -0.047, 0.141
     - 0.519, -0.163, -0.202
   * -
     - hold
     - 0.579, 0.573, 0.309
     - 0.744, 0.536, 0.506
   * - ``tx0_*``, ``tx1_*``, ``tx2_*`` from ``tx_clk``
     - output delay
     - 2.375, 2.914, 3.082
     - 2.529, 2.757, 2.811
   * - transmit pins, drop from ``rst_core_n``
     - fall delay
     - 1.534, 1.346, 1.462
     - 2.500, 2.036, 2.313
   * - transmit pins, drop from ``clk_core`` (``tx_lost``, with its clock insertion)
     - fall delay
     - 2.956, 2.768, 2.885
     - 3.419, 2.955, 3.232
   * - ``host_in_t*`` inputs
     - setup, hold
     - -0.433, 1.311
     - -0.615, 1.304
   * - ``host_in_tready``
     - output delay
     - 3.217
     - 3.135
   * - ``host_out_t*`` outputs
     - output delay
     - 3.645
     - 3.501
   * - ``host_out_tready``
     - setup, hold
     - 0.103, 0.774
     - -0.313, 1.286
   * - ``cfg_*`` inputs at ``clk_cfg``
     - setup, hold
     - 1.527, 1.146
     - 1.640, 1.179
   * - ``cfg_*`` outputs
     - output delay
     - 3.171
     - 3.088
   * - ``rst_core_n``, ``rst_cfg_n``, ``cycle_start``
     - setup at ``clk_core``, ``clk_cfg``, ``clk_core``
     - -0.374, -0.652, -0.465
     - 0.021, -0.124, -0.417
   * - ``scan_out[7]`` from ``tx_clk``
     - output delay
     - 2.211
     - 3.533

The largest moves are at ``host_out_tready``, whose hold at the pin grows by 0.51 ns (0.17 ns in the fast model),
at the drop arcs from ``rst_core_n``, which are 0.69 to 0.97 ns longer but still meet the 3.4 ns of the drop in the
timing runs of both grades, and at ``rx2_*``, whose hold grows by 0.20 ns. The chip must time these pins again with
the new models. In the fast model the shortest output delays
moved by 0.08 ns or less at every interface, except that the drop arcs from ``rst_core_n`` are 0.18 to 0.29 ns and
``scan_out[7]`` 0.42 ns longer, which only adds hold margin. ``scan_out[7]`` matters only in the shift mode, which
has no model, and the setup figures of the asynchronous inputs stand for bounds that the chip keeps on its wire
(see Timing model).

Changes in release 1.5
----------------------

- The outline, the signal and supply pins, their shapes and their order are those of 1.4, and the release
  configuration's frozen check holds them to the final layout of 1.4. The pin list is equal to that of 1.4 byte for
  byte, and the abstract differs only in the antenna figures of 68 pins. Four inputs (``cfg_wdata[10]``,
  ``[14]``, ``[18]`` and ``[22]``) now allow 33.44 um2 of chip metal, so the chip's antenna rule for the block's
  inputs becomes 33.4 um2 in place of 33.5 um2 (see Antennas).
- Clock insertion is 0.056 ns later on ``clk_core`` and 0.076 ns later on ``clk_cfg`` at the slow corner (see
  Clocks and resets).
- New register ``BYTE_TIME`` (``0x024``, reset 273). The host writes ``round(2048 / T)`` for a core period of ``T``
  ns, 307 at 150 MHz, before it enables a gate list. The gate check and the host pace follow it. A read of ``0x024``
  answered DECERR in 1.4. At 150 MHz the host also sets gate ``INTERVAL`` and ``AGE_PERIOD`` 1.125 times larger for
  the same times (interface note, section Core clock period).
- At 133.3 MHz and the reset ``BYTE_TIME`` a frame needs ``ceil((b + 42) * 274 / 256) + 11`` cycles left in its gate
  window where 1.4 asked for ``b + (b >> 4) + (b >> 6) + 44``: 12 cycles more at 64 bytes, 1 more at 1,522. A stored
  frame's check is ready 13 to 37 cycles after its last word (3 in 1.4). The plan, section Release, lists the fit
  decisions that move.
- ``host_out_t*`` leave a two-entry output buffer through a 2:1 multiplexer after their registers, so they settle
  later in the cycle than in 1.4. The handshake is plain AXI4-Stream with the cycle timing of 1.4, and
  ``host_out_tready`` reaches four flops in place of about 40. The output arcs of ``host_out_t*`` in the models carry
  the multiplexer.
- The transmit drop is 3.4 ns at both grades (4.0 ns in 1.4), and the functional SDC bounds it at 6.6 ns with the
  pins' 3.2 ns output delay. No other line of either SDC changed. The constraints take the core period from the
  environment variable ``CORE_PERIOD`` (7.5 ns when unset), and the hand-off files are written at 7.5 ns.
- The timing models have the same pins, arcs, kinds and related pins as those of 1.4, with new delays,
  constraints and loads. ``scan_mode`` presents 3.5 fF in the slow model (5.7 fF in 1.4) and ``tx1_start`` 1.8 fF
  (0.8 fF). Every other pin is within 0.7 fF of 1.4 in each model.
- The design gains 12 flops (9,449 in the chains). The scan chains end on no register that loads a memory macro's
  output, so every ``scan_out`` pin is known after reset in the functional mode (see Scan).
- The clock tree aims each SRAM column at a lead of 0.28 ns over the registers' mean and places each SRAM's leaf
  buffer at the column's inner edge, so the SRAMs of a column arrive together (run record *Spread of clk_core over
  every sink*).
- The final DEF holds 37,004 placed standard cells besides fill and the spare cells (36,458 in 1.4). The 384 spare
  cells stay in the same mix, in 24 groups placed by the same rules, outside the scan chains.
- The GDS, the netlist, the three timing models and the three SPEF files are new. The models were compared with the
  block at every budgeted port and corner (see Timing model), and the chip must be timed again with them.

The views against those of 1.4:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against 1.4
   * - ``swf_pins.txt``
     - equal
   * - ``swf_top.lef``
     - antenna figures new on 68 pins (see Antennas), and the outline, pin shapes, pin order, supply straps and
       obstructions equal
   * - ``swf_func.sdc``
     - the two drop bounds at 6.6 ns in place of 7.2 ns, and the reference registers of the port delays
   * - ``swf_shift.sdc``
     - equal but for the reference register of the port delays
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - the same pins, arcs, kinds and related pins in each corner, with new delays, constraints, clock-tree paths
       and pin loads
   * - ``swf_top.gds``
     - new, with metal and active fill on the same layers as in 1.4
   * - ``swf_top.v``
     - new, with 12 more flops, the threshold multiplier, ``BYTE_TIME`` and the host output buffer, and the chains
       stitched again
   * - SPEF files
     - new

Changes in release 1.4
----------------------

- The outline, the signal and supply pins, their shapes and their order are those of 1.3. The release
  configuration's frozen check holds ports, pins, pin order and outline to the final layout of 1.3. The pin list
  is equal to that of 1.3 byte for byte, and the abstract differs only in the antenna figures of 79 pins.
- At the fall of ``rst_core_n`` and at the registered lost decision of ``tx_clk`` (``u_reset_ctrl.tx_lost``), every
  transmit pin goes to 0 within 4.0 ns without a ``tx_clk`` edge, and the frame in flight is dropped without
  ``txN_end``. In 1.3 the frame was stomped at a ``tx_clk`` edge. ``TX_RESET`` still stomps. The request of 1.3 for
  four ``tx_clk`` edges during a core reset is withdrawn (see Clocks and resets).
- The transmit pins are gated by the drop request ``tx_drop_n``, so the timing models gain arcs from ``rst_core_n``
  and from ``clk_core`` to the 36 transmit pins (see Timing model). The functional SDC gains two bounds of 7.2 ns
  for the drop, and ``rst_core_n`` takes its input delay at the clock edge (see Constraints).
- The stale-word hold of each transmit buffer waits for ``core_down`` through a two-flop synchronizer
  (``u_down_sync``), so the clear of the write pointer is ordered by ``clk_core`` edges and no longer depends on the
  skew of the reset tree between two flops.
- The design gains 13 flops: ``tx_lost``, the two stages of ``u_drop_sync`` in each transmit port and the two of
  ``u_down_sync`` in each transmit buffer. The 36 flops of the transmit output stages are renamed (``data_q``,
  ``valid_q``, ``start_q``, ``end_q`` and ``error_q`` in place of ``tx_data`` to ``tx_error``). With ``rst_core_n``
  high, ``tx_lost`` low and the drop synchronizers released, the RTL is proved equal to that of 1.3 register by
  register outside the 37 changed registers (run record "RTL proof of release 1.4 against 1.3").
- Two settings of the flow changed. Where the registers that launch into the SRAM inputs spread over more than
  150 um on one clock leaf, their launch buffers are ``sg13g2_buf_8`` in place of ``sg13g2_buf_2``, because a
  ``buf_2`` left 168 ps of clock slew on a 500 um leaf against sign-off's 150 ps. Global routing keeps 0.25 of the
  Metal3 tracks in place of 0.3, because one edge beside the east macro column overflowed by one track.
- The final DEF holds 36,458 placed standard cells besides fill and the spare cells (36,750 in 1.3).
- The GDS, the netlist, the three timing models and the three SPEF files are new. The models were compared with the
  block at every budgeted port and corner (see Timing model), and the chip must be timed again with them.
- In the slow model ``clk_core`` presents 34.1 fF (34.0 fF in 1.3) and ``scan_mode`` 5.7 fF (3.4 fF), whose pin
  now drives two tree buffers in place of one. ``host_in_tdata[28]`` presents 3.2 fF (4.8 fF) and
  ``host_in_tdata[27]`` 3.1 fF (4.4 fF). These four move alike in the typical and fast models, and every other input
  is within 0.7 fF of 1.3 in each model.
- The scan chains were stitched again. They hold 9,437 flops, 1,179 or 1,180 to a chain, with five lockup latches as
  in 1.3 (see Scan).
- The 368 spare cells stay in the same mix, in 23 groups placed by the same rules, outside the scan chains. Thirteen
  groups sit at the transmit ports and ten in tiles whose cells the port groups leave out of reach (14 and 9 in
  1.3).

The views against those of 1.3:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against 1.3
   * - ``swf_pins.txt``
     - equal
   * - ``swf_top.lef``
     - antenna figures new on 79 pins (see Antennas), and the outline, pin shapes, pin order, supply straps and
       obstructions equal
   * - ``swf_func.sdc``
     - the reference registers of the port delays, ``rst_core_n``'s input delay at the ``clk_core`` edge without a
       reference register, and two new bounds of 7.2 ns from ``rst_core_n`` and from ``u_reset_ctrl.tx_lost`` to
       the transmit pins. Clocks, budgets, other exceptions, boundary and derates are equal
   * - ``swf_shift.sdc``
     - equal but for the reference register of the port delays
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - the same pins and directions in each corner. Each of the 36 transmit pins gains a combinational arc from
       ``rst_core_n`` (positive unate) and a rising-edge arc from ``clk_core``. Every other arc has the kind and
       related pin of 1.3, with new delays, constraints, clock-tree paths and pin loads
   * - ``swf_top.gds``
     - new, with metal and active fill on the same layers as in 1.3
   * - ``swf_top.v``
     - new, with 13 more flops (9,483 with the 46 spare flops), the transmit output stage renamed and the chains
       stitched again
   * - SPEF files
     - new

Speed grades
------------

Release 1.10 has the two speed grades of 1.6 to 1.9, built as one layout. The layout was placed, repaired and closed
at the 150 MHz grade, and sign-off runs its final DEF and filled GDS at both grades, each in a configuration of its
own (``swf_1_10_150`` and ``swf_1_10``). The chip picks its grade by the clocks that it supplies and by the
constraints and timing models that it reads. The GDS, the abstract, the netlist and the parasitics are the same for
both.

.. list-table::
   :header-rows: 1

   * - Clock
     - 150 MHz grade
     - 133.3 MHz grade
   * - ``clk_core``
     - 6.667 ns
     - 7.5 ns
   * - ``clk_cfg``
     - 13.334 ns
     - 15.0 ns
   * - ``rx_clk0`` to ``rx_clk2``, ``tx_clk``
     - 7.999 ns
     - 7.999 ns
   * - ``clk_test`` (shift, on the ``clk_core`` pin)
     - 20.0 ns
     - 20.0 ns

At both grades ``clk_cfg`` is ``clk_core`` divided by two. The chip must make both from one source, with their
rising edges aligned at the block's pins. The line clocks, the scan shift clock and every port budget in ns are the
same at both grades. Every bound of one core period in the constraints (the crossings, ``scan_in``, ``scan_out`` and
the asynchronous inputs) follows the grade, so it is 6.667 ns at 150 MHz and 7.5 ns at 133.3 MHz. The transmit drop
is 3.4 ns to the pins at both grades.

The 150 MHz grade
~~~~~~~~~~~~~~~~~

The clocks of this grade are those of the table above, ``clk_cfg`` at 13.334 ns from the source of ``clk_core`` as
at 133.3 MHz. Every release of ``rst_core_n`` sets ``BYTE_TIME`` back to 273, the value for 7.5 ns, and disables
every gate list. The host must write 307 after each release and before it enables a gate list (interface note,
section Host sequence after a core reset). Until then a host frame that cuts through to a line port is held to the
line's pace by the transmit buffer and leaves whole. The gate checks, however, count a byte as 7.14 ns where the
wire takes 8.0 ns, so a frame granted near the end of a window can overrun it by up to 11% of its length.

``INTERVAL`` and ``AGE_PERIOD`` are counts of core cycles, so the same value gives a shorter time at 150 MHz. For a
window of time ``t`` the host writes ``round(t / T)`` in ``INTERVAL``, 1.125 times the 133.3 MHz value, and for an
aging step ``s`` it writes ``round(s / (256 T))`` in ``AGE_PERIOD``. A window longer than 6.991 ms at 150 MHz
needs two entries. The resets' minimum lengths are counted in cycles of their own clocks, so they shorten too
(interface note, sections Times in core cycles and Resets and lost clocks).

.. list-table::
   :header-rows: 1

   * - Item
     - 133.3 MHz (``T`` = 7.5 ns)
     - 150 MHz (``T`` = 6.667 ns)
   * - ``BYTE_TIME`` after every release of ``rst_core_n``
     - 273, the reset value
     - 307, written by the host
   * - longest gate entry, ``INTERVAL`` (20 bits, 0 counts as 1) at 1,048,575 cycles
     - 7.864 ms
     - 6.991 ms
   * - longest aging step, ``AGE_PERIOD`` (16 bits, units of 256 cycles, 0 stops aging) at 65,535
     - 125.8 ms
     - 111.9 ms
   * - longest time to remove an unused entry, two passes of 256 aging steps
     - 64.4 s
     - 57.3 s
   * - ``rst_core_n`` low, at least 8 ``clk_core`` cycles
     - 60 ns
     - 53.3 ns
   * - ``rst_cfg_n`` low, at least 4 ``clk_cfg`` cycles
     - 60 ns
     - 53.3 ns

Hand-off views
--------------

``make handoff`` builds the views from the final layout of ``$(BUILD)`` (``build/flow`` unless ``BUILD`` is given)
and puts them in ``$(BUILD)/handoff``, with a folder for each grade (``150mhz`` and ``133mhz``). It reads the final
database as it stands and never rebuilds the layout, so ``make layout`` comes first. The views of release 1.10 come
from ``build/flow``. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``swf_top.gds``
     - the routed block with filler cells, standard cells and macros merged, and metal and active fill in
       ``swf_top`` itself
   * - ``swf_top.lef``
     - abstract with the pins, their antenna areas and an obstruction over the whole die on Metal1 to TopMetal1
   * - ``swf_top.v``
     - the routed netlist with scan chains, clock gates and trees, repair buffers and spare cells, without filler
       cells
   * - ``swf_top_slow.spef``, ``swf_top_typ.spef``, ``swf_top_fast.spef``
     - parasitics of the routed layout, one file for each corner, for both grades
   * - ``swf_pins.txt``
     - the pin order that the pin script placed
   * - ``150mhz/swf_func.sdc``, ``150mhz/swf_shift.sdc``
     - the block's constraints of the functional and the shift mode at the 150 MHz grade, with every value resolved
   * - ``150mhz/swf_top_slow.lib``, ``150mhz/swf_top_typ.lib``, ``150mhz/swf_top_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C,
       characterised under the 150 MHz constraints
   * - ``133mhz/swf_func.sdc``, ``133mhz/swf_shift.sdc``
     - the same constraints at the 133.3 MHz grade
   * - ``133mhz/swf_top_slow.lib``, ``133mhz/swf_top_typ.lib``, ``133mhz/swf_top_fast.lib``
     - the same models, characterised under the 133.3 MHz constraints

Each timing model is written in a session of its own that holds only the libraries of its corner and the
constraints of its grade. With several corners loaded, the fast model would take the slow corner's clock-to-output
and hide hold misses at the top. The sessions of the 150 MHz grade extract the parasitics, and those of the
133.3 MHz grade read the same files.

The same command runs four checks on the files of both grades and stops if one fails:

- Each SDC file is read alone, with the netlist, into a fresh timer session. It must name no file of the sign-off
  installation, source nothing, and raise no warning. It must also hold its grade's core period, as the period of
  ``clk_core`` where the mode has that clock and as its longest ``set_max_delay``.
- The abstract, the slow model and the netlist must name the same 285 signal pins.
- Each of the six models is placed alone in a small top, under its grade's port constraints, and its boundary
  timing is compared with the block's netlist and parasitics at the model's corner, one session a grade and corner
  (see Timing model).
- The antenna figures of the abstract are summed again from the final DEF and compared pin by pin (see Antennas).

``make handoff-fails`` feeds each check a bad input and passes only if every check fails on its fault. The bad inputs
are the project's own SDC, which sources the sign-off procedures, an SDC that names a missing port, the 133.3 MHz
functional file checked as the 150 MHz one and the 150 MHz shift file checked as the 133.3 MHz one, the antenna areas
without the cells' LEF, and at each grade an abstract without ``tx0_valid``, the fast model given as the slow one and
the slow model without its pins' transition limits. On the 1.10 layout every check failed on its bad case at both
grades, and the fast model given as the slow one failed first at ``cfg_araddr[10]``, by 0.60 ns on a rising setup.

Constraints
-----------

The SDC files are for timing the block's netlist with its parasitics, for example in a flat run of the chip. They
were written from the final database after both modes had been read as the flow reads them at the grade's core
period, with the clock trees built and the clocks propagated, so they hold numbers only. The two grades' files
differ only in the periods of ``clk_core`` and ``clk_cfg`` and in the bounds of one core period.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Clocks
     - Port budgets
   * - ``swf_func.sdc``
     - functional, ``scan_mode`` and ``scan_en`` at 0 by case analysis
     - ``clk_core`` 6.667 or 7.5 ns, ``clk_cfg`` 13.334 or 15.0 ns, ``rx_clk0`` to ``rx_clk2`` and ``tx_clk``
       7.999 ns
     - line 3.2 ns, host 3.4 ns, AXI4-Lite 7.5 ns
   * - ``swf_shift.sdc``
     - scan shift, ``scan_mode`` and ``scan_en`` at 1
     - ``clk_test`` 20.0 ns on the ``clk_core`` pin
     - 8.0 ns on every timed input and output

The port delays count from the mean clock arrival at the block's registers. In the files this is written as
``-reference_pin`` on the clock pin of the register nearest that mean at both corners. Both files keep the block's
own boundary (``sg13g2_buf_4`` as driver, 20 fF of load) and its 5% on-chip variation derate.

The functional file bounds the transmit drop with two lines, from ``rst_core_n`` and from the register
``u_reset_ctrl.tx_lost`` to each of the 36 transmit pins, both with ``-ignore_clock_latency``. The interface note
allows 3.4 ns to the pins at both grades. The timer takes the pins' output delay of 3.2 ns from a bound that ends at
a port, so the bound is written as 6.6 ns. ``rst_core_n`` takes its input delay of 0 at the ``clk_core`` edge, with no
``-reference_pin``, so that its bound counts from the pin. In 1.3 it counted from the registers' mean clock arrival
like the other asynchronous inputs. The shift file holds no drop bound, because ``rst_core_n`` is blocked in the
shift mode and the path from ``tx_lost`` to the pins is timed with the shift budget of 8.0 ns.

The budgets are those of 1.1 to 1.5, at both grades. Because they count from the block's mean clock arrival, which
moved with the new clock trees (see Clocks and resets), the chip sees the same budgets against a different arrival,
and the new models carry the difference. The reference registers follow the layout. Those of 1.10 differ from 1.9's at
all seven references, and the two grades name the same ones.

Pins
----

Signal pins are 0.20 by 0.72 um, on Metal2 along the south edge and on Metal3 along the west edge. Each group is
spread evenly over its span. Within a group the pins follow the order below, with bus bits from 0 upward.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Span (um)
     - Pins in order
   * - south, Metal2
     - 53.76 to 404.64
     - ``rx_clk0``, ``rx0_data[7:0]``, ``rx0_valid``, ``rx0_start``, ``rx0_end``, ``rx0_error``,
       ``tx0_data[7:0]``, ``tx0_valid``, ``tx0_start``, ``tx0_end``, ``tx0_error``
   * - south, Metal2
     - 458.88 to 809.76
     - the same for port 1
   * - south, Metal2
     - 971.52
     - ``tx_clk``
   * - south, Metal2
     - 1,133.76 to 1,484.64
     - the same for port 2
   * - south, Metal2
     - 1,538.40 to 1,835.52
     - ``host_in_tdata[31:0]``, ``host_in_tkeep[3:0]``, ``host_in_tlast``, ``host_in_tuser``,
       ``host_in_tvalid``, ``host_in_tready``
   * - south, Metal2
     - 1,889.28 to 2,186.40
     - ``host_out_tdata[31:0]``, ``host_out_tkeep[3:0]``, ``host_out_tlast``, ``host_out_tuser``,
       ``host_out_tvalid``, ``host_out_tready``
   * - south, Metal2
     - 2,240.16 to 2,645.28
     - ``cfg_awaddr[11:0]``, ``cfg_awvalid``, ``cfg_awready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``,
       ``cfg_wvalid``, ``cfg_wready``, ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_araddr[11:0]``,
       ``cfg_arvalid``, ``cfg_arready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``, ``cfg_rvalid``, ``cfg_rready``
   * - west, Metal3
     - 26.88 to 134.82
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``cycle_start``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``

South spans are measured from the west edge and the west span from the south edge. ``swf_pins.txt`` gives each
group as a line with its edge and span as fractions of the edge, followed by its pins one to a line.

Five inputs reach no gate inside the block: ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` (byte lanes of a word
address) and ``host_in_tkeep[0]``. They may be driven or tied.

Power
-----

``VDD`` and ``VSS`` are upright straps on TopMetal1, 2.2 um wide and 75.6 um apart on each net, from about 7 um
above the south edge to 1,342.12 um. The ``VSS`` straps are centred at x = 21.28 + 75.6 k um (36 straps) and the
``VDD`` straps at x = 59.08 + 75.6 k um (35 straps). ``VDDARRAY!`` of the macros is joined to ``VDD`` inside the
block.

The chip's grid must cross the straps on TopMetal2 and join them through TopVia2. The block uses Metal1 to
TopMetal1 itself, and the abstract blocks these layers over the whole die, so no chip wire may enter the block on
them except at its pins. The specification allows 3% static drop on each rail for the chip and the block together.
The block's own drop and power at each grade are sign-off's figures. On 1.10 the release runs of ``make signoff`` on a
clean clone of 710e728 gave 0.085% (1.01 mV) and 39.6 mW on the workload at 150 MHz, and 0.077% (0.93 mV) and
35.7 mW at 133.3 MHz (0.070%, 38.9 mW and 0.062%, 35.1 mW on 1.9). The supply
straps of 1.10 are those of 1.9, equal in the XOR of the two GDS files (see Masks against 1.9).

Antennas
--------

The abstract gives, on every signal pin, the gate area (``ANTENNAGATEAREA``) and the diffusion area
(``ANTENNADIFFAREA``) that the pin's net reaches inside the block. They are summed from the antenna areas of the
cells' LEF views over the routed nets, and the block's own metal on each pin net is kept as
``ANTENNAPARTIALMETALAREA``. A router that reads antenna areas from macro pins can then check and repair the chip's
nets into the block like any other.

Almost every input meets a single buffer near its pin, and no input net reaches a diffusion. In 1.1 the net of
``scan_en`` did, and it now meets the first buffer of its tree like the others. The kit allows a cumulative metal
area of 200 times the gate area on a net that reaches less than 0.16 um2 of diffusion (rules Ant.b and Ant.g), and
20 times the gate area of vias (Ant.d). The smallest gate area on an input is 0.1807 um2, which allows 36.1 um2.
The block's own wire on the input nets is at most 6.3 um2 (``clk_cfg``), except on ``clk_core``, whose pin reaches its
first gates (2.40 um2) through 15.2 um2 of metal and keeps 465 um2 in hand. The tightest input is ``cfg_awaddr[11]``,
where 33.50 um2 is left, followed by ``host_in_tdata[29]`` with 33.61 um2 and ``cfg_awaddr[6]`` and ``rx0_data[2]`` with
33.69 um2. In 1.9 the tightest were ``cfg_wdata[1]`` and ``rx1_data[6]``, with 33.20 and 33.21 um2. These figures were
summed from the final DEF of the 1.10 layout by the hand-off's antenna script, and the abstract in the hand-off folder
carries them. Against 1.9 the abstract gives ten inputs and two outputs their gate or diffusion area on the other
routing layer, and one area changed, that of ``scan_mode`` (0.2132 um2, 0.3939 um2 in 1.9). ``make handoff`` sums them
again from the DEF and compares them with the abstract pin by pin, and on this layout it found all 285 pins equal.

The rule for the chip is therefore that an input net of the block may carry at most 33.5 um2 of metal, summed over all
layers, before a diffusion of 0.16 um2 or more joins it. That is about 165 um of minimum-width wire on Metal2 to
Metal5. The rule of 1.9 was 33.2 um2, so a chip net that met the rule of 1.9 meets that of 1.10. Eighteen inputs allow
less than in 1.9, none of them less than 33.50 um2. A longer net needs a diode
(``sg13g2_antennanp``, 2.0 um2 of diffusion) next to the block's pin, or its driver joined on a layer no higher than
the block's pin. The kit's antenna deck counts a driver anywhere on the net, even one that only a higher metal joins,
so it passes some nets that break this rule, and the chip's own check must not rest on it alone. Every output pin has
its driver's diffusion (at least 0.71 um2), so nets driven by the block need nothing beyond the chip's usual rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean insertion, slow (ns)
     - Mean insertion, fast (ns)
   * - ``clk_core``
     - 7.5 ns (6.667 ns at 150 MHz)
     - 1.479 (1.373)
     - 0.645 (0.599)
   * - ``clk_cfg``
     - 15.0 ns (13.334 ns at 150 MHz)
     - 1.704 (1.558)
     - 0.739 (0.676)
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - 7.999 ns
     - 1.143, 0.940, 0.873 (0.911, 0.823, 0.821)
     - 0.495, 0.405, 0.375 (0.397, 0.355, 0.352)
   * - ``tx_clk``
     - 7.999 ns
     - 0.861 (0.728)
     - 0.369 (0.311)
   * - ``clk_test`` (shift, on ``clk_core``)
     - 20.0 ns
     - 1.532 (1.433)
     - 0.665 (0.622)

Insertion is the mean clock arrival at the block's registers from its pin, the arrival that the port budgets count from
(1.10 layout, with the figures of the 1.9 hand-off in parentheses). The constraint sessions of the two grades wrote the
same figures. At the slow corner ``clk_core`` arrives 0.106 ns and ``clk_cfg`` 0.146 ns later than in 1.9, so
``clk_cfg`` now comes 0.225 ns after ``clk_core`` (0.185 ns in 1.9). ``rx_clk0`` arrives 0.232 ns later, ``rx_clk1``
0.117 ns, ``rx_clk2`` 0.052 ns and ``tx_clk`` 0.133 ns later. The chip's clock balance must take these in. The hand-off
measures the arrival in its constraint session, which reads the final database without parasitics, so wire delay is left
out of these figures. The timing models hold the extracted delays in their arcs.

The clock report (``make clock-report``) times every tree on the extracted final layout over every sink, the SRAM
clock pins included, and its arrivals hold the wire delay as well. On the 1.10 layout every tree passed its bounds of
0.6 ns of spread and 3.0 ns of insertion at both corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean arrival, slow (ns)
     - Spread, slow (ns)
     - Spread, fast (ns)
   * - ``clk_core``
     - 7,220 (7,220)
     - 2.230 (2.151)
     - 0.474 (0.433)
     - 0.243 (0.246)
   * - ``clk_cfg``
     - 141 (140)
     - 2.115 (1.998)
     - 0.108 (0.069)
     - 0.030 (0.021)
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - 674 each (674 each)
     - 1.580, 1.313, 1.130 (1.349, 1.128, 1.045)
     - 0.139, 0.196, 0.199 (0.174, 0.180, 0.186)
     - 0.051, 0.081, 0.084 (0.078, 0.081, 0.082)
   * - ``tx_clk``
     - 143 (143)
     - 1.317 (1.130)
     - 0.105 (0.134)
     - 0.063 (0.043)

The figures in parentheses are those of the 1.9 layout, from the clock report of the layout that ``make release
RELEASE=1.9`` built. ``clk_cfg`` has the new flop of the control slave as a sink. The spread of ``clk_core`` is 7.1%
of the core period at 150 MHz and 6.3% at 133.3 MHz, and the latest ``clk_core`` sink arrives at 2.406 ns at the slow
corner. The ``clk_core`` tree clocks the ten SRAMs from a branch of its own, ahead of the registers, and these
pins count in the spread. The SRAMs lead the registers' mean by 0.298 ns at the slow corner (0.301 ns in 1.9) and
0.153 ns at the fast one (0.147 ns).

The minimum clock-tree path of ``clk_core`` in the slow model is 1.79 ns (1.71 ns in 1.9) and the maximum 2.25 ns
(2.13 ns), at an ideal rising input edge, and 0.79 ns (0.75 ns) and 0.98 ns (0.93 ns) in the fast model. Those of
``clk_cfg`` are 1.97 ns (1.89 ns) and 2.09 ns (1.97 ns) in the slow model, and 0.88 ns (0.84 ns) and 0.92 ns
(0.87 ns) in the fast model. The two grades' models give the same paths.

- ``clk_cfg`` is ``clk_core`` divided by two. Both must come from one source with their rising edges aligned at the
  block's pins, because the block times them as synchronous clocks and balances its two trees to each other.
- ``rx_clk0`` to ``rx_clk2`` come from the PHYs and ``tx_clk`` from the transmit reference. They are asynchronous to
  each other and to the core and may stop at any time. A port clock counts as lost after 16 core cycles without a
  toggle (120 ns at 133.3 MHz, 106.7 ns at 150 MHz), and the block then resets that port domain by itself.
  Forwarding resumes within 2 us of the clock's return.
- ``rst_core_n`` and ``rst_cfg_n`` assert asynchronously at any time, with or without clocks, and are released inside
  the block through synchronizers. ``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and ``rst_cfg_n`` for
  4 ``clk_cfg`` cycles (60 ns each at 133.3 MHz, 53.3 ns at 150 MHz), with ``clk_core`` and ``clk_cfg`` running.
  ``rst_cfg_n`` drives ``cfg_bvalid`` and ``cfg_rvalid`` low at once and clears the rest of the control slave at the
  third ``clk_cfg`` edge after it falls, within that length, and the core reset holds off every access behind the core
  from the first ``clk_cfg`` edge at which ``rst_core_n`` is low. An access whose valid signals the master drops in its
  own reset before the slave's ready edge is not carried out. No port clock needs an edge during a reset. The transmit
  pins are 0 within 3.4 ns of the fall of ``rst_core_n``, whether ``tx_clk`` runs or not, and a frame in flight is
  dropped. It ends with ``txN_valid`` low and no ``txN_end``, and the MAC must discard it. After ``rst_core_n`` the
  address table takes 256 core cycles to clear, during which frames are flooded.
- ``cycle_start`` is asynchronous and enters through a two-stage synchronizer on ``clk_core``. A pulse must be high
  for at least two core cycles.

Transmit clock stop
~~~~~~~~~~~~~~~~~~~

``tx_clk`` passes a clock gate at its root inside the block. The chip keeps ``tx_clk`` running and stops the block's
transmit tree through two register bits:

#. Set ``TX_STOP`` (bit 0 of ``CONTROL``, ``0x010``). No new frame then starts on a line egress.
#. Wait for ``TX_STOPPED`` (bit 0 of ``STATE``, ``0x014``). It is set once every frame already granted has reached
   its transmit port and all three transmit ports are idle, and the gate is then closed.
#. Clear ``TX_STOP`` to restart. The gate opens, ``TX_STOPPED`` falls and frames start again.

The stop request, the idle check and the clock monitor run on the ungated ``tx_clk``. If the chip stops ``tx_clk``
itself, the block takes it as a lost clock after 16 core cycles and resets the transmit domain. The transmit pins
are then 0 within 3.4 ns of the ``clk_core`` edge that registers the decision, about 150 ns after the last
``tx_clk`` edge at 133.3 MHz and 133 ns at 150 MHz, and a frame that was leaving is dropped without ``txN_end``. In
release 1.3 it was stomped once the clock returned.

Scan
----

In the shift mode ``scan_mode`` and ``scan_en`` are high, and the test clock enters on ``clk_core`` at up to 50 MHz.
A test-clock mux at each other clock root selects it, every synchronized reset is held off, ``rst_core_n`` is
blocked, and all 141 clock gates are held open. Every functional flop is a mux-D scan flop, in eight chains from
``scan_in[k]`` to ``scan_out[k]``, each with a buffer at both ports. The 48 spare flops are not in the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Lockup latches
   * - 0
     - 1,188
     - none
   * - 1, 2, 3, 4, 5
     - 1,189
     - none
   * - 6
     - 1,189
     - 3
   * - 7
     - 1,189
     - 2

The chains hold 9,511 flops in all, with five lockup latches (scan chain report of the 1.10 layout). In 1.9 they held
9,510 flops with five latches. The new flop of the control slave, ``handshake_made``, sits in chain 6 in its ``clk_cfg``
stretch with ``cfg_bvalid``, ``cfg_rvalid`` and their internal copies, and the changes of the flops are listed in
Changes in release 1.10. Chain 6 ends on a flop of ``rx_clk1`` (``u_rx_port1.u_buffer.write_gray[2]``), as in 1.9, and
chain 7 on a flop of ``tx_clk``. A lockup latch stands where a chain crosses from one clock tree to another. The chains
end on no synchronizer's first stage.

In the shift mode the transmit pins follow the scan data of the output stages and of ``tx_lost``, and nothing
outside may sample them. In the functional mode both scan controls must be tied low. ``scan_in`` is then idle, while
``scan_out`` follows the last flop of each chain and toggles with it. Nothing outside may sample it. The chains are
stitched so that each ends on a flop with a reset whose data does not come from a memory macro, so ``scan_out`` is
known from the release of the resets on, with the inputs held at known values.

Timing model
------------

Each model is one cell, ``swf_top``, written from the routed netlist and its parasitics under its grade's
``swf_func.sdc`` without the driving cell, so its input arcs start from an ideal edge and the chip times its own
driver and wire. The SRAM views at the fast corner are characterized at -55 C, the cells at -40 C.

No arc of the models depends on the core period. At each corner the two grades' models hold the same pins, arcs, kinds
and related pins and 2,192 tables. At the typical corner the fall transition tables of the three early arcs of
``tx1_data[4]`` have one load point more in the 150 MHz grade, and these tables give the same value at 20 fF to 0.01 ps.
Where two tables have the same index points their values differ by 0.02 ps at most (a transition table of
``cfg_bvalid``, slow corner), two units of the last digit written. In 1.9 three tables at each of the typical and fast
corners had one load point more in one grade, and the values differed by 0.04 ps at most. The chip must still take the
models and the constraints of one grade together, because the constraints carry the periods and the bounds.

Each model was checked in a top that holds the block alone, against the block's netlist and parasitics at the same
corner, at all 277 budgeted ports, for setup and hold and for a rising and a falling edge apart, under its own
grade's constraints. Every difference must stay within 5 ps. The model writer characterises each input's setup arcs
with every other input at the top of its transition range, the ``max_transition`` of the model (2.5074 ns), and its
hold arcs with every input at an ideal edge. The block side of the check times each input the same way (run record
"Setup at the address inputs in the view check", with the rest of the method in "Timing views at three corners").
The two grades gave the same figures on each layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.10 (ps)
     - Hold, 1.10 (ps)
     - Setup, 1.9 (ps)
     - Hold, 1.9 (ps)
   * - slow
     - -3.2 (``scan_out[6]``, ``scan_out[7]``)
     - -2.7 (``host_out_tdata[17]``, and 2 other outputs at -2.6)
     - -3.2 (``scan_out[6]``)
     - -2.7 (``cfg_bresp[1]``, ``cfg_rresp[1]``, and 2 other outputs at -2.6)
   * - typ
     - -1.1 (``scan_out[6]``)
     - -1.5 (four bits of ``host_out_tdata`` and ``host_out_tvalid``)
     - -1.0 (``scan_out[5]``, ``scan_out[6]``)
     - -1.6 (six bits of ``host_out_tdata`` and ``host_out_tlast``)
   * - fast
     - -0.8 (``scan_out[2]``)
     - -1.1 (``cfg_wready``, ``host_out_tdata[6]``, ``host_out_tdata[18]``, ``host_out_tkeep[1]``)
     - -0.8 (``scan_out[3]``, ``scan_out[5]``)
     - -1.0 (``cfg_wready``)

A positive difference means the model shows more slack than the block. No difference is positive by more than
0.1 ps, and no input's setup differs by more than 0.6 ps (``rst_core_n``, slow corner, 0.5 ps in 1.9). The check passes
on both layouts at both grades. The figures of 1.10 come from ``make handoff`` on the final layout of 1.10, and
those of 1.9 from ``make release RELEASE=1.9 RELEASE_RUN=handoff``, which ran the hand-off of its release commit and
gave the figures of the 1.9 hand-off again.

The check of 1.6 as released timed every other input at an ideal edge for setup as well, and it then found
``cfg_awaddr[10]`` and ``[11]`` 5.1 ps tighter in the model than in the block, 0.1 ps over the bound. The cause was
the model writer's slow neighbours, which the model is right to keep, since the chip's neighbouring inputs may arrive
slowly (run record "Setup at the address inputs in the view check").

Every transmit pin (``txN_data``, ``txN_valid``, ``txN_start``, ``txN_end``, ``txN_error``) has two arcs that 1.3
did not have. A combinational arc from ``rst_core_n`` carries the drop from the pin, and in the slow model its fall
reaches at most 2.18 ns at 20 fF of load and an ideal input edge (``tx0_data[4]``), against 2.49 ns in 1.9
(``tx0_data[5]``). A clock arc from ``clk_core`` carries the drop from ``tx_lost`` and holds that register's clock
insertion. The 3.4 ns bound of the lost decision counts from the clock pin of ``tx_lost``, a register inside the
block, and the model cannot carry it. With the model and the block's constraints that path falls under the bound of
one core period on the crossing from ``clk_core`` to ``tx_clk``, and the view check leaves the drop bound from
``tx_lost`` out on both sides for this reason. The chip should bound both drop arcs to the transmit pins, or treat
them as asynchronous to ``tx_clk``, since the MAC may sample either value at a ``tx_clk`` edge that falls within the
bound.

The models hold no arc from ``rst_cfg_n`` to ``cfg_bvalid`` or ``cfg_rvalid``, because the clear of these outputs
passes two flops' reset pins, through which the model writer does not time. On the 1.10 layout the clear takes 2.98
to 3.12 ns at the slow corner and 1.23 to 1.28 ns at the fast one from the pin, without derate, and up to 3.27 ns
with the constraints' derates, within the interface note's 4 ns (see Port timing against 1.9). The chip should treat
these two outputs as asynchronous to ``clk_cfg`` for a fall of ``rst_cfg_n``.

Known limits:

- The models hold plain delays. The block's own figures include a derate of 0.95 on early and 1.05 on late delays,
  and the chip must apply the same derate to the block's arcs to reproduce them.
- Path exceptions that end inside the block (the bounds and false paths on its clock crossings) are left out.
  The bounds of ``set_max_delay -ignore_clock_latency`` on ``scan_in``, ``scan_out``, the resets and
  ``cycle_start`` are modeled against the clock pin, and the view check compares the arcs there with the clock
  insertion counted on both sides. For these pins the chip must keep the wire within the bound of the SDC (one core
  period of the grade from the pin to the first stage), not the model's arc.
- There is no model of the shift mode. Shift timing across the boundary is checked on the netlist with
  ``swf_shift.sdc``.
- The platform's extraction rules hold one RC set, so the three SPEF files of 1.10 are equal byte for byte, as those
  of 1.9 were. The corners differ in their libraries alone.
- Output arcs are tabulated up to 0.3 pF of load and inputs up to 2.5 ns of transition.

Fill
----

The GDS carries metal and active fill in ``swf_top`` itself, on the kit's filler datatype of each layer, and none in
the database, the DEF or the abstract. The fill script's own check finds the kit's densities met on every layer
that it fills, and TopMetal2 holds nothing, so TM2.c fails on the block alone (run record "Metal and active fill of
the final GDS"). The densities of the 1.10 layout are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density (%)
     - Lowest 800 um window (%)
   * - Activ
     - 35.51
     - 34.33
   * - Metal1 to Metal5
     - 39.73 to 44.74
     - 28.18 to 40.90
   * - TopMetal1
     - 46.16
     - 45.72
   * - TopMetal2
     - 0
     - 0

These figures were measured by the fill script when ``make layout`` filled the final layout of 1.10, and its check
passed on every layer. Metal3 is again the least dense metal (39.73%, 39.82% in 1.9). The density rules
run in a sign-off configuration of their own (``swf_1_10_density``) on the same final DEF and filled GDS as the two
release configurations, and TM2.c is pending there as the chip's rule. The release configurations
(``swf_1_10_150`` and ``swf_1_10``) run the rest of the deck and LVS on the filled GDS, so the fill is checked for
spacing and shorts in the release runs.

The chip must fill TopMetal2 over the block, because the block leaves that layer to the chip's grid. Over the whole
chip TopMetal2 must reach 25% to 70% (TM2.c, TM2.d), with fill tiles 5 to 10 um wide, 3 um apart and 3 um from
TopMetal2 wires (TM2Fil.a, TM2Fil.a1, TM2Fil.b, TM2Fil.c). The chip must not add fill inside the block on any other
layer, since the block's own fill already meets the rules there and the abstract blocks those layers.

Activ fill lies only outside every cell outline, and Activ meets its global minimum of 35% by 0.51 points. Fill
keeps 2.0 um from clock nets and 0.6 um from other signal wires. The timing figures of these notes and the timing
models come from an extraction without the fill. ``make fill-timing`` measures the fill's effect on the release runs
of ``make signoff``, with the fill's capacitance estimated on every routed signal net from the extraction rules and
counted as grounded. The table gives its figures on the release runs of 1.10 (run records "Timing effect of the fill
on release 1.10 at 150 MHz" and "at 133.3 MHz", from the runs with the lock in place, which judged the same layout as
the release runs of ``make signoff`` on a clean clone of 710e728 and gave the same figures), and those of 1.9 on the
release runs of ``make signoff`` on a clean clone of 5c375cf:

.. list-table::
   :header-rows: 1

   * - Grade
     - Worst setup slack, functional, slow corner (ns)
     - Worst hold slack (ns)
   * - 150 MHz (``swf_1_10_150``)
     - 0.318 without, 0.184 with the fill (-135 ps)
     - 0.047 without, 0.064 with (shift mode); functional 0.066, 0.080
   * - 133.3 MHz (``swf_1_10``)
     - 0.956 without, 0.839 with (the drop bound; -118 ps)
     - 0.047 without, 0.064 with (shift mode); functional 0.066, 0.080
   * - 150 MHz, 1.9 (``swf_1_9_150``)
     - 0.482 without, 0.435 with the fill (-47 ps)
     - 0.034 without, 0.041 with (shift mode); functional 0.071, 0.084
   * - 133.3 MHz, 1.9 (``swf_1_9``)
     - 0.594 without, 0.489 with (the drop bound; -106 ps)
     - 0.034 without, 0.041 with (shift mode); functional 0.071, 0.084

On 1.10 the fill takes 135 ps of setup at 150 MHz and 118 ps at 133.3 MHz from the worst path, and 253 ps from the
shift mode's, which has more than 2.7 ns left. On 1.9 it took 47 and 106 ps, on 1.8 85 and 83 ps. The chip should
allow about 0.14 ns of setup for the fill on the block's worst paths, which the models do not show.

Open items
----------

- TopMetal2 density (TM2.c) fails on the block alone, and the chip must fill that layer (see Fill). It is pending
  as the chip's rule in the density configuration ``swf_1_10_density``. The release configurations
  ``swf_1_10_150`` and ``swf_1_10`` hold what the block owns.
- The view check times each input's setup with the other inputs at the top of their range, as the model writer
  does. The writer's rule was found from its results, not from its documentation (see Timing model).
- The view check loads every output with 20 fF. At 39 fF on ``cfg_bresp[0]``, with the pin's own load, the setup
  differed by -5.3 ps on a falling edge at the slow corner of the 150 MHz grade on the 1.6 layout. That was timed
  outside the check, has not been traced and was not timed again on 1.8, 1.9 or 1.10.
- The drop bound of 3.4 ns is timed in the functional mode only. In the shift mode ``rst_core_n`` is blocked, and
  the path from ``tx_lost`` to the transmit pins has the shift budget of 8.0 ns.
- The timing models cannot carry the drop bound from ``tx_lost`` (see Timing model). The chip must bound the drop
  arcs itself or treat them as asynchronous to ``tx_clk``.
- The mend of 1.10 is covered by the testbench's handshake trials, run alone and at the end of its ``resets`` run,
  which fail on the 1.9 RTL (design review, section Faults of release 1.9). No proof of the 1.10 RTL against that of 1.9 was made for these notes.
- The clear of ``cfg_bvalid`` and ``cfg_rvalid`` from ``rst_cfg_n`` is in no timing model, and the block's own
  timing does not time through reset pins either, so only ``make response-clear`` and sessions by hand time it. The
  clock tree stage takes out the buffer chain on that net, but no stage of the flow checks the clear, so a layout
  that misses the bound shows only in ``make response-clear``. On the 150 MHz release run of 1.10 it gives 3.401 ns
  at most at the slow corner (see Port timing against 1.9).
- The port timing against 1.9 was read from the models by interpolation, outside any make target, because
  ``scripts/model_moves.py`` compares only tables on equal index points (see Port timing against 1.9).
- The spare stage found no legal group place within reach of 29 logic cells of transmit port 1 and left them out of
  that port's share, so a metal-only fix there has no spare group within the stage's reach. In 1.9 every logic cell of
  the transmit ports had its share.
- The fill's effect on timing is an estimate from the extraction rules' tables with the fill grounded, not an
  extraction of the filled layout. Via landing pads and cell pins are left out of it (see Fill).
- Setup and hold slack with sign-off's settings, power and IR drop of 1.10 are the sign-off runs' figures in the
  README.
- The XOR of the filled GDS files of 1.9 and 1.10 was run by hand, since the XOR target left the build with the
  ECO targets of 1.7 (see Masks against 1.9).
- Sign-off's design rule check treats the SRAMs as black boxes.
- The chip's antenna check must use the areas in the abstract, or a deck that does not count a driver joined above
  the block's pin.
- No capture mode is constrained. Capture with ``scan_en`` low runs at the functional clocks and was not timed.
- The timing models cover the functional mode only.
