Saraburi-SWF integration notes
==============================

The block ``swf`` (top module ``swf_top``) goes to the chip's top level as a hard macro of 2,699.04 by 1,349.46 um
on IHP SG13G2. Its signal pins sit on the south and west edges, its supply pins are straps on TopMetal1, and
TopMetal2 is left free for the chip's grid. These notes give what the chip must provide and what it gets. The ports
and registers are in the interface note (Saraburi-SWF interface), and the clocks, floorplan and budgets in the plan
(Saraburi-SWF plan).

These notes describe release 1.3, a new layout of the 1.2 design with skew held over every clock sink, the
transmit buffers' stale word fixed and the GDS filled (plan, section Release). It drops in for 1.2 at the chip. It is
signed off: the release run of its release configuration (``swf_1_3``) passed on the layout built in a clean clone
of c47e65b. The kit's density rules run in a configuration of their own (``swf_1_3_density``) on the same filled
GDS, where every rule passes but TM2.c, the chip's TopMetal2 rule (see Fill).
Figures of the block come from the final layout ``release_1_3`` of commit 540c323 (``make handoff`` on
``build/flow``, final database md5 ``67aadc5a910b3b68e90498e07e67966d``, final DEF md5
``4a0859645a07b0f5eeb90244e4e2db1c``), from the whole sign-off run of the same layout in a clean clone of 540c323
(configuration ``swf_1_3``, called the clean sign-off run below), and from the run record "Timing views at three
corners". The clean clone rebuilt the same final DEF. The views of 1.2 compared here are those that ``make
handoff`` writes in the export of its release commit (``make release RELEASE=1.2``). Each figure names its run.

Changes in release 1.3
----------------------

- The outline, the signal and supply pins, their shapes and their order are those of 1.2. The sign-off's frozen
  check holds ports, pins, pin order and outline to the 1.2 layout, and it passed in the clean sign-off run. The
  pin list is equal to that of 1.2 byte for byte, and the abstract differs only in the antenna figures of 86 pins.
- The SDC files hold the same clocks, budgets, exceptions, boundary and derates as in 1.2. Only the registers named
  by ``-reference_pin`` differ, because the layout's mean clock arrival moved (see Constraints).
- The GDS is filled on Activ, Metal1 to Metal5 and TopMetal1, in the block's top cell (see Fill). TopMetal2 holds
  nothing, and the chip must fill it.
- The function at the pins is that of 1.2 while ``rst_core_n`` stays high. After a core reset the transmit
  buffers no longer hand a stale word to the line: the write pointer is held through the reset and cleared from
  the second ``clk_core`` edge after the release (interface note, section Resets and lost clocks). Each transmit
  buffer gains one flop, ``write_live``. The RTL is proved equal to that of 1.2 register by register outside the
  27 changed flops, and at the outputs of a transmit port from reset (see Open items).
- Skew is held within 0.6 ns over every clock sink, the ten SRAM clock pins included (see Clocks and resets). In
  1.2 the SRAMs led the registers by 0.78 ns at the slow corner. The minimum clock-tree path of ``clk_core`` in the
  models rose accordingly.
- The block draws 35.6 mW on the sign-off workload at the typical corner (35.5 mW in 1.2, ``power`` of the clean
  sign-off run). It holds 36,750 placed standard cells without fill and spare cells (36,349 in 1.2), the count of
  ``make cell-classes`` on ``release_1_3``.
- The GDS, the netlist, the three timing models and the three SPEF files are new. The models were compared with
  the block at every budgeted port and corner (see Timing model), and the chip must be timed again with them.
- In the slow model ``clk_core`` presents 34.0 fF (29.7 fF in 1.2) and ``host_in_tdata[28]`` 4.8 fF (3.1 fF).
  Every other input is within 1.1 fF of 1.2 (``release_1_3``).
- The scan chains were stitched again. They hold 9,424 flops (the three ``write_live`` flops are new), 1,178 to a
  chain, with five lockup latches as in 1.2 (see Scan).
- The 368 spare cells stay, in the same mix and in groups placed by the same rules, outside the scan chains.

The views against those of 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against 1.2
   * - ``swf_pins.txt``
     - equal
   * - ``swf_top.lef``
     - antenna figures new on 86 pins (see Antennas), and the outline, pin shapes, pin order, supply straps and
       obstructions equal
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - equal but for the reference registers of the port delays
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - the same pins, directions and kinds of arc in each corner, with the same related pins, and new delays,
       constraints, clock-tree paths and pin loads
   * - ``swf_top.gds``
     - new, with metal and active fill
   * - ``swf_top.v``, SPEF files
     - new

Hand-off views
--------------

``make handoff`` builds the views from the final layout of ``$(BUILD)`` (``build/flow`` unless ``BUILD`` is given)
and puts them in ``$(BUILD)/handoff``. It reads the final database as it stands and never rebuilds the layout, so
``make layout`` comes first. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``swf_top.gds``
     - the routed block with filler cells, standard cells and macros merged, and metal and active fill in
       ``swf_top`` itself
   * - ``swf_top.lef``
     - abstract with the pins, their antenna areas and an obstruction over the whole die on Metal1 to TopMetal1
   * - ``swf_top_slow.lib``, ``swf_top_typ.lib``, ``swf_top_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C
   * - ``swf_top.v``
     - the routed netlist with scan chains, clock gates and trees, repair buffers and spare cells, without filler
       cells
   * - ``swf_top_slow.spef``, ``swf_top_typ.spef``, ``swf_top_fast.spef``
     - parasitics of the routed layout, one file for each model
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - the block's constraints of the functional and the shift mode, with every value resolved
   * - ``swf_pins.txt``
     - the pin order that the pin script placed

Each timing model is written in a session of its own that holds only the libraries of its corner. With several
corners loaded, the fast model would take the slow corner's clock-to-output and hide hold misses at the top.

The same command runs three checks and stops if one fails:

- Each SDC file is read alone, with the netlist, into a fresh timer session. It must name no file of the sign-off
  installation, source nothing, and raise no warning.
- The abstract, the slow model and the netlist must name the same 285 signal pins.
- Each of the three models is placed alone in a small top, under the block's own port constraints, and its
  boundary timing is compared with the block's netlist and parasitics at the model's corner, one session a corner
  (see Timing model).

``make handoff-fails`` feeds each check a bad input (the project's own SDC, which sources the sign-off procedures,
an SDC that names a missing port, the antenna areas without the cells' LEF, an abstract without ``tx0_valid``, and
the fast model given as the slow one) and passes only if every check fails on its fault.

Constraints
-----------

The two SDC files are for timing the block's netlist with its parasitics, for example in a flat run of the chip.
They were written from the final database after both modes had been read as the flow reads them, with the clock
trees built and the clocks propagated, so they hold numbers only.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Clocks
     - Port budgets
   * - ``swf_func.sdc``
     - functional, ``scan_mode`` and ``scan_en`` at 0 by case analysis
     - ``clk_core`` 7.5 ns, ``clk_cfg`` 15.0 ns, ``rx_clk0`` to ``rx_clk2`` and ``tx_clk`` 7.999 ns
     - line 3.2 ns, host 3.4 ns, AXI4-Lite 7.5 ns
   * - ``swf_shift.sdc``
     - scan shift, ``scan_mode`` and ``scan_en`` at 1
     - ``clk_test`` 20.0 ns on the ``clk_core`` pin
     - 8.0 ns on every timed input and output

The port delays count from the mean clock arrival at the block's registers. In the files this is written as
``-reference_pin`` on the clock pin of the register nearest that mean at both corners. Both files keep the block's
own boundary (``sg13g2_buf_4`` as driver, 20 fF of load) and its 5% on-chip variation derate.

The budgets are those of 1.1 and 1.2. Because they count from the block's mean clock arrival, which moved with the new
clock trees (see Clocks and resets), the chip sees the same budgets against a different arrival, and the new models
carry the difference.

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
The block dropped at most 0.14% (1.65 mV on ``VSS``, 1.12 mV on ``VDD``) when fed at every TopMetal1 pin, at the
35.6 mW of the workload (``ir`` of the clean sign-off run), so the chip's grid has almost all of the allowance.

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
The block's own wire on the input nets is at most 6.3 um2 (``clk_cfg``), except on ``clk_core``, whose pin reaches
its first gates (2.40 um2) through 15.2 um2 of metal and keeps 465 um2 in hand. The tightest input is
``host_in_tdata[27]``, where 32.6 um2 are left. In 1.2 it was ``cfg_wdata[22]``, with 33.0 um2. These figures were
summed from the final DEF of ``release_1_3`` by the hand-off's antenna script, and the abstract in the hand-off
folder carries them. ``make handoff`` sums them again from the DEF and compares them with the abstract pin by pin.

The rule for the chip is therefore that an input net of the block may carry at most 32.5 um2 of metal, summed over
all layers, before a diffusion of 0.16 um2 or more joins it. That is about 160 um of minimum-width wire on Metal2 to
Metal5. A longer net needs a diode (``sg13g2_antennanp``, 2.0 um2 of diffusion) next to the block's pin, or its driver
joined on a layer no higher than the block's pin. The kit's antenna deck counts a driver anywhere on the net, even
one that only a higher metal joins, so it passes some nets that break this rule, and the chip's own check must not
rest on it alone. Every output pin has its driver's diffusion (at least 0.71 um2), so nets driven by the block need
nothing beyond the chip's usual rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean insertion, slow (ns)
     - Mean insertion, fast (ns)
   * - ``clk_core``
     - 7.5 ns
     - 1.293 (1.319)
     - 0.566 (0.577)
   * - ``clk_cfg``
     - 15.0 ns
     - 1.547 (1.474)
     - 0.669 (0.637)
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - 7.999 ns
     - 1.064, 0.927, 0.861 (0.899, 0.813, 0.862)
     - 0.459, 0.399, 0.370 (0.394, 0.352, 0.367)
   * - ``tx_clk``
     - 7.999 ns
     - 0.768 (0.801)
     - 0.328 (0.343)
   * - ``clk_test`` (shift, on ``clk_core``)
     - 20.0 ns
     - 1.365 (1.332)
     - 0.594 (0.580)

Insertion is the mean clock arrival at the block's registers from its pin (``release_1_3``, with the figures of the
1.2 hand-off in parentheses). It is the arrival that the port budgets count from. The hand-off measures it in its
constraint session, which reads the final database without parasitics, so wire delay is left out of these figures.
On extracted wires the clock report places every ``clk_core`` sink 1.705 to 2.196 ns after the pin at the slow
corner and 0.793 to 1.027 ns at the fast corner (``release_1_3``), a skew of 0.491 and 0.234 ns. The timing models
hold the extracted delays in their arcs.

The ``clk_core`` tree clocks the ten SRAMs from a branch of its own, slightly ahead of the registers (1.705 to
1.818 ns at the slow corner on extracted wires, 0.793 to 0.897 ns at the fast corner, ``release_1_3``), and these
pins count in the skew above. In 1.2 the branch led by up to 0.89 ns. The minimum clock-tree path of ``clk_core``
in the slow model is 1.57 ns (1.09 ns in 1.2) and the maximum 2.06 ns (1.97 ns), at an ideal input edge, and
0.68 ns (0.50 ns) and 0.90 ns (0.90 ns) in the fast model.

- ``clk_cfg`` is ``clk_core`` divided by two. Both must come from one source with their rising edges aligned at the
  block's pins, because the block times them as synchronous clocks and balances its two trees to each other.
- ``rx_clk0`` to ``rx_clk2`` come from the PHYs and ``tx_clk`` from the transmit reference. They are asynchronous to
  each other and to the core and may stop at any time. A port clock counts as lost after 16 core cycles without a
  toggle, and the block then resets that port domain by itself. Forwarding resumes within 2 us of the clock's
  return.
- ``rst_core_n`` and ``rst_cfg_n`` assert asynchronously at any time, with or without clocks, and are released
  inside the block through synchronizers. ``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and
  ``rst_cfg_n`` for 4 ``clk_cfg`` cycles (60 ns each), with the clocks running. ``tx_clk`` must give at least four
  edges while ``rst_core_n`` is low, because the transmit output stage is cleared through three stages without a
  reset. Without them the transmit pins hold their power-up values until the fourth ``tx_clk`` edge. This request
  is a work-around for a departure from the statement of work, which asks every domain to assert its reset
  asynchronously and a port whose clock stops to be reset without that clock: the transmit output stage and
  ``request_stages`` have no reset (review row V13, not fixed in 1.3). After ``rst_core_n`` the address table takes
  256 core cycles to clear, during which frames are flooded.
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
itself, the block takes it as a lost clock after 16 core cycles and resets the transmit domain. A frame that was
leaving is then ended with ``txN_end`` and ``txN_error`` once the clock returns.

Scan
----

In the shift mode ``scan_mode`` and ``scan_en`` are high, and the test clock enters on ``clk_core`` at up to 50 MHz.
A test-clock mux at each other clock root selects it, every synchronized reset is held off, and all 132 clock gates
are held open. Every functional flop is a mux-D scan flop, in eight chains from ``scan_in[k]`` to ``scan_out[k]``,
each with a buffer at both ports. The 46 spare flops are not in the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Lockup latches
   * - 0 to 5
     - 1,178
     - none
   * - 6
     - 1,178
     - 3
   * - 7
     - 1,178
     - 2

The chains hold 9,424 flops in all, with five lockup latches, as in 1.2 (scan chain report of ``release_1_3``).
Chain 6 ends on a flop of ``rx_clk1`` and chain 7 on one of ``tx_clk``, so each ``scan_out`` pin is timed from the
same clock as in 1.2. A lockup latch stands where a chain crosses from one clock tree to another. The chains end on no synchronizer's first
stage.

In the functional mode both scan controls must be tied low. ``scan_in`` is then idle, while ``scan_out`` follows
the last flop of each chain and toggles with it. Nothing outside may sample it.

Timing model
------------

Each model is one cell, ``swf_top``, written from the routed netlist and its parasitics under ``swf_func.sdc``
without the driving cell, so its input arcs start from an ideal edge and the chip times its own driver and wire. The
SRAM views at the fast corner are characterized at -55 C, the cells at -40 C.

Each model was checked in a top that holds the block alone, against the block's netlist and parasitics at the same
corner, at all 277 budgeted ports, for setup and hold and for a rising and a falling edge apart. Every difference
must stay within 5 ps (run record "Timing views at three corners", ``release_1_3``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, setup (ps)
     - Largest difference, hold (ps)
   * - slow
     - -3.3 (``cfg_awready``)
     - -2.5 (``cfg_rresp[0]``)
   * - typ
     - -1.8 (``cfg_awaddr[5]``)
     - -1.1 (``cfg_rresp[0]``)
   * - fast
     - -1.1 (``cfg_awaddr[4]``)
     - -0.9 (``cfg_rresp[0]``)

A positive difference means the model shows more slack than the block. No difference is positive by more than
0.1 ps. In 1.2 the largest were -3.4 ps (slow), -1.1 ps (typ) and -1.1 ps (fast). ``make handoff-fails`` and
``make handoff-antenna-fails`` were run on the 1.3 views, and every check failed on its bad case. Known limits:

- The models hold plain delays. The block's own figures include a derate of 0.95 on early and 1.05 on late delays,
  and the chip must apply the same derate to the block's arcs to reproduce them.
- Path exceptions that end inside the block (the bounds and false paths on its clock crossings) are left out.
  The bounds of ``set_max_delay -ignore_clock_latency`` on ``scan_in``, ``scan_out``, the resets and
  ``cycle_start`` are modeled against the clock pin, and the view check compares the arcs there with the clock
  insertion counted on both sides. For these pins the chip must keep the wire within the bound of the SDC (7.5 ns
  from the pin to the first stage), not the model's arc.
- There is no model of the shift mode. Shift timing across the boundary is checked on the netlist with
  ``swf_shift.sdc``.
- The platform's extraction rules hold one RC set, so the three SPEF files differ only in the last digit of a few
  coupling values. The corners differ in their libraries alone.
- Output arcs are tabulated up to 0.3 pF of load and inputs up to 2.5 ns of transition.

Fill
----

The GDS carries metal and active fill in ``swf_top`` itself, on the kit's filler datatype of each layer, and none in
the database, the DEF or the abstract. With it every density rule of the kit passes on the block but TM2.c (run
record "Metal and active fill of the final GDS"). The global densities are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density (%)
     - Lowest 800 um window (%)
   * - Activ
     - 35.4
     - 34.4
   * - Metal1 to Metal5
     - 39.8 to 44.8
     - 27.8 to 40.4
   * - TopMetal1
     - 46.2
     - 45.7
   * - TopMetal2
     - 0
     - 0

These figures were measured by the fill script on the 1.2 layout, whose free area is that of 1.3. On 1.3 the
density rules run in a sign-off configuration of their own (``swf_1_3_density``) on the same final DEF and filled GDS
as the release configuration; every rule passes there but TM2.c, which is pending as the chip's rule. The release
configuration (``swf_1_3``) runs the rest of the deck and LVS on the filled GDS, so the fill is checked for spacing
and shorts in the release run.

The chip must fill TopMetal2 over the block, because the block leaves that layer to the chip's grid. Over the whole
chip TopMetal2 must reach 25% to 70% (TM2.c, TM2.d), with fill tiles 5 to 10 um wide, 3 um apart and 3 um from
TopMetal2 wires (TM2Fil.a, TM2Fil.a1, TM2Fil.b, TM2Fil.c). The chip must not add fill inside the block on any other
layer, since the block's own fill already meets the rules there and the abstract blocks those layers.

Activ fill lies only outside every cell outline, and Activ meets its global minimum by 0.43 points. Fill keeps
2.0 um from clock nets and 0.6 um from other signal wires. The timing figures of these notes and the timing
models come from an extraction without the fill. Measured on the 1.3 layout by ``make fill-timing``, with the
fill's capacitance estimated on every routed signal net from the extraction rules and counted as grounded, the
worst setup slack falls from 0.453 to 0.347 ns (functional mode, slow corner) and the worst hold slack is 0.080 ns
in place of 0.066 ns (shift mode, fast corner), so the block keeps positive slack in both modes at every corner
(run records "Metal and active fill of the final GDS", section Timing, and "Timing effect of the fill on release
1.3"). The chip should allow about 0.11 ns of setup for the fill on paths into the SRAMs' enables, which the
models do not show.

Open items
----------

- TopMetal2 density (TM2.c) fails on the block alone, and the chip must fill that layer (see Fill). It is the one
  open item of the density configuration ``swf_1_3_density``. The release configuration ``swf_1_3``, which holds
  what the block owns, passes its release run (README, section Release 1.3).
- The proof that the 1.3 RTL equals the 1.2 RTL at the outputs from reset, while ``rst_core_n`` stays high, is
  made on one transmit port on one clock with ticks and carried to the whole design by an argument that no tool
  checks. It assumes a reset with four ``tx_clk`` edges and at most two ``tx_clk`` rises in a ``clk_core`` period,
  which the chip's clocks meet by far. With ``tx_clk`` about 24 times faster than ``clk_core`` the claim is false.
- The stale-word fix rests on two flops cleared by ``rst_core_n``. If the reset reaches them on either side of a
  ``clk_core`` edge, a window as wide as the reset tree's skew between them remains.
- The fill's effect on timing is an estimate on the 1.3 layout from the extraction rules' tables with the fill
  grounded, not an extraction of the filled layout; via landing pads and cell pins are left out of it.
- The clean sign-off run passed 29 checks, among them ``frozen``, ``antenna``, ``slack`` (0.453 ns of setup and
  0.066 ns of hold slack), ``clocks`` and ``goals`` (37,118 placed cells, spare cells included, and a
  ``clock_skew_ns`` of 0.372 ns). Its design rule check treats the SRAMs as black boxes.
- The chip's antenna check must use the areas in the abstract, or a deck that does not count a driver joined above
  the block's pin.
- No capture mode is constrained. Capture with ``scan_en`` low runs at the functional clocks and was not timed.
- The timing models cover the functional mode only.
