Saraburi-SWF integration notes
==============================

The block ``swf`` (top module ``swf_top``) is delivered as a hard macro for the chip's top level.
These notes list what the chip must provide and what it gets. The ports and registers are in the
interface note (Saraburi-SWF interface), and the structure and budgets in the plan (Saraburi-SWF
plan).

Hand-off views
--------------

``make handoff`` collects the views in ``build/flow/handoff/``. They are built from the checkout and
are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``swf_top.gds``
     - the routed block with fill, cells and macros merged
   * - ``swf_top.lef``
     - abstract with signal pins on Metal2 to Metal5 and the supply straps on TopMetal1
   * - ``swf_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, each written in a session of its own with an ideal input edge in place of the
       boundary's driving cell
   * - ``swf_top.v``
     - the routed netlist with scan chains and clock trees
   * - ``swf_top_*.spef``
     - parasitics of the routed layout. The platform's extraction rules have one RC set, so the
       three files are the same
   * - ``swf_func.sdc``, ``swf_shift.sdc``
     - the constraints of the two modes
   * - ``swf_pins.txt``
     - the pin order that the pin script places

The timing views leave out the path exceptions that end inside the block (the bounds on its
crossings and asynchronous inputs), so they can be tighter than the block's own constraints.

Clocks and resets
-----------------

- ``clk_core`` (133.3 MHz) and ``clk_cfg`` (``clk_core`` divided by two) must come from one source
  with their rising edges aligned. The block balances its own trees to each other, and the chip
  balances its clock to the block's registers, since port delays count from the mean clock
  arrival there.
- ``rx_clk0`` to ``rx_clk2`` come from the PHYs and ``tx_clk`` from the transmit reference. They may
  stop at any time. The block detects a stopped clock within 16 core cycles and resets that port
  by itself.
- ``rst_core_n`` and ``rst_cfg_n`` may assert at any time without a clock. They must stay low for at
  least 8 ``clk_core`` cycles and 4 ``clk_cfg`` cycles, with both clocks running, so that the
  synchronizers and the table clear see them. After ``rst_core_n`` the table takes 256 core cycles
  to clear, during which frames are flooded.
- ``cycle_start`` is asynchronous. A pulse must be high for at least two core cycles.

Scan
----

In the shift mode (``scan_mode`` and ``scan_en`` high) every clock root takes ``clk_core`` as the
test clock, at most 50 MHz, and the synchronized resets are held off. The eight chains run from
``scan_in[k]`` to ``scan_out[k]``. In the functional mode both scan controls must be tied low.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on TopMetal1, and ``VDDARRAY!`` of the macros is
joined to ``VDD`` inside the block. TopMetal2 is free for the chip's
grid. The specification allows 3% static drop on each rail for the chip and the block together,
so the chip's grid must leave the block's own share.
