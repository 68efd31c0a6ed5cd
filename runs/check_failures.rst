Two checks seen to fail on bad inputs
=====================================

The final 1.2 layout has 46 spare flops (``spare_*_flop0`` and ``spare_*_flop1``, all
``sg13g2_sdfrbp_1``) that must stay off the eight scan chains, and its hand-off abstract must
carry the antenna figures of the layout it is handed off with. Neither rule had been seen to
fail (design review, W6 and W7). We made a bad input for each, ran the check on it and on the
good input, and kept the runs as make targets that pass only when the check fails for the
expected reason.

Every run read copies of the final files, taken from ``build/flow`` into ``build/checks-dev``:

=========================  ====================================
File                       md5
=========================  ====================================
``13_final.v``             ``433ba20fbce70bdd1ae953dc2569aeae``
``13_final.def``           ``0a33e71ad77a7cb5ba61e878e5d67dde``
``handoff/swf_top.lef``    ``2dce104bb4fee11486dfed18731d11bb``
=========================  ====================================

Spare flops in the scan chains
------------------------------

The scan shift check (``scripts/scan_shift.py``) fails a spare flop that the chain order lists,
and then flushes every chain in Verilator. Reading it, we found a case that it passed. When a
spare flop is wired in place of a chained flop and the chain order is left as it was, the spare
shifts under the name of the flop that it replaced and the chain keeps its length. We built that
case with the two copy makers and ran the check as committed: all eight chains passed.

The check now also follows the outputs of every spare flop through buffers, inverters and delay
cells, and fails a spare whose output reaches the scan input of a chained flop, the data input of
a lockup latch or a ``scan_out`` port. It stops on this before it builds the simulation.

The bad inputs are copies of the final netlist made by ``scripts/spare_in_chain.py``, which
stitches ``spare_13_flop0`` into chain 3 between the chain's flops 599 and 600. The spare takes
the clock, reset, scan enable and scan input of the flop behind it, and that flop's scan input
moves to the spare's output.

=================================  =============  =========================  ======================
Bad input                          chain order    check as committed         check now
=================================  =============  =========================  ======================
spare stitched in                  lists it       fails on the order         fails on the order
spare stitched in                  unchanged      chain 3 back after 1179    fails on the netlist
spare in place of flop 600         unchanged      8 chains passed            fails on the netlist
=================================  =============  =========================  ======================

The third row is the spare stitched in with flop 600 then bypassed by
``scripts/break_scan_chain.py --chain 3 --position 601``. The first and third rows are the target
``scan-shift-spare-fails`` (``tests/scan_spare.mk``), which runs in under 3 s::

    make -f Makefile -f tests/scan_spare.mk scan-shift-spare-fails BUILD=build/checks-dev DFT=build/checks-dev/dft

    FAIL the spare flop spare_13_flop0 stands in a chain
    FAIL the spare flop spare_13_flop0 drives the scan input of g_egress[0].u_egress.read_data[39]$_DFF_PP0_
    the check failed both copies on spare_13_flop0 in chain 3

With the check as committed in place of the current one, the same target failed, as it must::

    chains: 8 passed, 0 failed
    the check passed spare_13_flop0 in place of a listed flop

The good input still passes. ``make scan-shift-final`` on the copies (with ``-o`` on the final
netlist, so that make does not look for its database) gave::

    9467 scan flops in 8 chains, 0 instances renamed apart from their nets
    built in 33.9 s, shifted 2484 cycles in 0.0 s
         chain  flops lockups  result
    PASS     0   1177       0  pattern of 1241 bits back after 1177 cycles
    PASS     1   1178       0  pattern of 1242 bits back after 1178 cycles
    PASS     2   1177       0  pattern of 1241 bits back after 1177 cycles
    PASS     3   1178       0  pattern of 1242 bits back after 1178 cycles
    PASS     4   1178       0  pattern of 1242 bits back after 1178 cycles
    PASS     5   1177       0  pattern of 1241 bits back after 1177 cycles
    PASS     6   1178       3  pattern of 1242 bits back after 1178 cycles
    PASS     7   1178       2  pattern of 1242 bits back after 1178 cycles
    chains: 8 passed, 0 failed

The count of 9467 includes the 46 spare flops. We also ran the check directly on a copy of the
placed netlist ``8_detail_place.v`` (8 chains passed) and on the bad case of ``make
scan-shift-fails`` made from it (chain 3 back after 1177 cycles, 7 passed and 1 failed, as that
target expects). We did not run ``make scan-shift`` or ``make scan-shift-fails`` themselves,
because their inputs in ``build/flow`` are tied to the stage stamps.

Antenna figures of the hand-off abstract
----------------------------------------

``scripts/check_abstract_antenna.py`` runs the hand-off's own antenna step
(``scripts/antenna_pins.py`` with the final DEF and the cells' LEF) again into a work folder,
taking the hand-off abstract as its input. Every signal pin of the abstract must then carry the
gate and diffusion areas that the step computes, and the pins of the abstract and of the DEF must
be the same. The check exits 1 on a difference or on a pin on one side only, and 2 when it cannot
run.

The bad input is the abstract handed off with release 1.1
(``build/release-fb682e2/build/eco/handoff/swf_top.lef``). It has the same 287 pins as the 1.2
abstract, and 56 of its pins differ in some antenna line. A second bad input is the current
abstract without the pin ``tx0_valid``. Both are in the target ``handoff-antenna-fails``
(``scripts/handoff_antenna.mk``)::

    make -f Makefile -f scripts/handoff_antenna.mk handoff-antenna-fails BUILD=build/checks-dev

    FAIL figures: clk_core gate area 3.010800 on Metal3 in the abstract, 1.857700 on Metal3 from the layout
    FAIL figures: rst_core_n gate area 0.725400 on Metal5 in the abstract, 0.180700 on Metal5 from the layout
    FAIL figures: scan_en gate area 0.213200 on Metal3 in the abstract, 0.180700 on Metal3 from the layout
    FAIL figures: scan_en diffusion area 2.015400 on Metal3 in the abstract, none from the layout
    FAIL figures: scan_mode gate area 0.213200 on Metal3 in the abstract, 0.180700 on Metal3 from the layout
    FAIL antenna: 4 of 285 signal pins differ, 0 pins on one side only
    FAIL pins: tx0_valid is in build/checks-dev/13_final.def and not in the abstract
    the check failed the abstract of release 1.1 and the abstract without tx0_valid

The good input passes (``handoff-check-antenna``, under 2 s)::

    make -f Makefile -f scripts/handoff_antenna.mk handoff-check-antenna BUILD=build/checks-dev

    PASS antenna: 285 signal pins of build/checks-dev/handoff/swf_top.lef carry the figures of build/checks-dev/13_final.def, 280 of them with a gate or diffusion area

With the current abstract given as the stale one, ``handoff-antenna-fails`` failed with ``the
check exited with 0``. A missing DEF and a run without the standard cells' LEF both gave exit 2.

Not checked
-----------

- The partial metal areas and the antenna ratios of each pin are written by the router with its
  abstract, and the antenna step only rescales the ratios. The check does not recompute them, so
  it finds 4 of the 56 pins of the 1.1 abstract that differ. A stale abstract whose gate and
  diffusion areas happen to match the layout would pass.
- The layer of each figure comes from the abstract under check, so it is compared only by count.
- The netlist rule for spare flops follows buffers, inverters and delay cells alone. A spare that
  reaches a scan input through other logic is left to the shift, which fails it only when the
  chain length changes.
