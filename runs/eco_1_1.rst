Release 1.1 ECO
===============

Release 1.1 changes two places where a flop that samples an asynchronous signal fed more than the
next flop. In the transmit port the frame-start hold-off read ``request_stages[0]``, and in the
control slave the request lines were cleared from ``reset_seen``, the first flop behind
``cfg_rst_n``. The transmit port now has three request stages, and the second one both holds off
a frame start and hides the buffer from the unpacker. The clear of the request lines passes a
second flop (``reset_request`` ahead of ``reset_seen``).

Release 1.0 is frozen, so ``rtl/`` and ``tb/`` stay as they were released. The changes of 1.1 are
patches in ``eco/`` (``rtl.patch``, ``tb.patch``), which make applies to a copy in
``build/eco/src``. We did not lay the block out again. The patched RTL is synthesized with the 1.0
settings and patched into the routed database of 1.0 (``build/flow/11_eco.odb``) by the stage
``flow/rtl_eco.tcl``, and fill, final views and GDS follow as for 1.0. The sign-off configuration
of 1.1 is ``signoff/swf_1_1.toml``.

How the patch is found
----------------------

Synthesis of the new RTL renames almost every gate, so only register names pair the two netlists.
``scripts/eco_patch.py`` reads the final netlist of 1.0 and the synthesized netlist of 1.1 with the
kit's Liberty. Every input pin of a register or macro and every output port gets the value of its
fan-in cone under random words on the cone's leaves (register and macro outputs, inputs), and a pin
whose value differs, or that only 1.1 has, is a changed pin. Where a cone reads other leaves than
before, its value is compared again on 32 times as many words. The cones of the changed pins are
taken from the 1.1 netlist and stop at any net of the layout that carries the same function, so
unchanged logic (the byte multiplexer of the transmit buffer, for example) is reused.

A register whose kind of flop changed keeps its layout name (``u_cfg.reset_seen`` was a set flop and
is a plain one now). Scan outputs, which the layout adds, are left out of the comparison.

.. list-table::
   :header-rows: 1

   * - Patch (``build/eco/reports/eco_patch.txt``)
     - Count
   * - changed register pins
     - 151 (transmit ports: data, reset and the read side of the buffer; control slave: ``reset_seen``)
   * - new registers
     - 4 (``request_stages[2]`` of each transmit port, ``u_cfg.reset_request``)
   * - gates taken from the 1.1 netlist
     - 256

What the stage does
-------------------

- It creates the new registers as scan flops and the cone gates, connects the changed pins to the
  new nets and gives each constant its own tie cell next to its load.
- It hangs each new register on the leaf net of the clock tree that its sibling uses (the register
  that drives it, or one on the same clock net), after checking that the leaf has room under the
  fanout limit of 8, and stitches it into the scan chain right after that sibling. The chain list
  is written anew to ``build/eco/scan_chains.txt``.
- It removes, in rounds, every gate whose outputs no longer reach a load, and the nets left empty.
- It places each new cell at the centre of the cells it connects to and legalizes with every other
  cell locked.
- It repairs slew and fanout, and then setup to a margin of 0.5 ns, with the 1.0 cells and every
  net that reaches no new cell held, so only new cells and the nets they touch are buffered or
  resized. The new reset net of each transmit port drives about 40 clear pins, and a weak 1.0 gate
  can now drive several new loads.
- It takes the wires off every net whose pins changed and routes those nets again (incremental
  global route, antenna repair, detailed route), and fails on any router marker or antenna
  violation.

The whole 1.1 build on top of 1.0 (synthesis, patch, ECO, fill, final views, GDS) took 5 minutes.

Figures
-------

From the ECO stage's report and from ``signoff run signoff/swf_1_1.toml --only
lock,frozen,equiv,rtl,structure,crossings`` on the 1.1 layout (out folder ``build/signoff-eco4``).
The timing of the released layout is in the sign-off record (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 against 1.0
   * - cells added (sign-off ``frozen``)
     - 376 (255 cone gates, 4 registers, 4 ties, 113 repair buffers)
   * - cells removed
     - 290 (234 gates of the transmit ports and 1 of the register file, 37 repair buffers, 9 load
       buffers and 9 top-level gates of synthesis)
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - 1,177
   * - router markers, antenna violations
     - 0, 0
   * - worst setup slack at the slow corner, router's own extraction
     - +0.834 ns (``clk_core``), ``tx_clk`` +1.611 ns (1.0: +0.833 ns, +1.694 ns)
   * - ``tx_clk`` sinks
     - 137 (1.0: 134)
   * - synchronizer first stages (``make check-sync-stages``)
     - 79 found, 0 failed on the synthesized and the final netlist (1.0: 4 failed)

The frozen check kept ports, pin shapes, pin order, outline and placement against the 1.0 layout
(``build/flow/13_final.def``), with the 290 removed cells listed in ``signoff/swf_1_1_frozen.toml``.
That list is written by ``scripts/frozen_except.py`` from the stage's report, and ``make signoff``
compares it with the cells that the stage removes. ``equiv`` proved the patched layout equal to the
1.1 synthesized netlist register by register, and ``rtl`` equal to the 1.1 RTL.

The 1.0 layout still builds from this tree. ``make layout RELEASE=1.0`` gave a synthesized netlist,
final netlist, final DEF and routed database equal byte for byte to those of the release.

What failed on the way
----------------------

The first patch compared each pin on 8,192 random words only. ``equiv`` then found 18 registers of
the 1.1 layout whose next state differed from the 1.1 netlist: the read pointers and Gray pointers
of transmit port 0, and some of ports 1 and 2. Their cones start a frame only when the gap count is
20, a first word is at the head and no frame is open, which none of the 8,192 words met for port 0,
so the pins were taken as unchanged. A cone that reads other leaves is now compared on 262,144
words, which finds all three ports alike. A comparison by random words is no proof, and the patch
rests on the sign-off ``equiv`` and ``rtl`` checks for that.

The first repair pass also resized and moved a repair inverter of 1.0 (``rebuffer6135``), which the
frozen placement check reported. The 1.0 cells are now held during repair. A later setup repair
over the whole block buffered a net of receive port 2 that the patch never touched, and the
``clk_core`` slack fell from +0.833 to +0.744 ns, so the nets that reach no new cell are held too.

The first 1.1 RTL left the unpacker reading the buffer until the domain reset. The testbench then
showed that ``rst_core_n`` or a lost ``tx_clk``, which clear the core side of the buffer at once,
let the transmit side read the cleared pointer one edge before its own clear. The buffer then read
as empty (an early stomp) or as full of old words, and a scratch test of the port ended a cut
frame clean with a byte of an older frame. The second request stage now hides the buffer from the
unpacker, and a transmit reset stomps an open frame at the second edge after the sampling edge in
every case.
