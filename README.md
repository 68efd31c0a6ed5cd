# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 28,569 synthesized cells in release 1.3 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst` and the hand-off in the
integration notes (`doc/integration.rst`). The programs that run each step are named in
`tools/README.rst`.

![Routed layout of release 1.3](doc/layout.png)

## Status

Release 1.3 is the current release and is signed off. It is a new layout of the 1.2 design that
drops in for 1.2 at the chip with the same outline, pins, pin shapes and pin order. It counts
clock skew over every clock sink (the ten SRAM clock pins and the lockup latches included), fixes
the stale word of a transmit buffer after a core reset, and fills the GDS to the kit's density
rules on every layer that the block owns.

`signoff run signoff/swf_1_3.toml --release`, the release run, ended SIGNOFF PASS on the layout
that `make signoff` built in a clean clone of commit c47e65b, with the lock in place (section
Release 1.3):

    SIGNOFF PASS swf_1_3: 31 passed; not applicable: rebuilt, levels, faults

`make signoff` in that clone, recorded with `--record`, built the layout from the committed files
(final DEF md5 4a085964..., filled GDS 5f853b64..., equal to those in `build/flow`), ran both
configurations of 1.3 and every project step, and ended:

    make signoff: 10 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_3_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Release 1.3 has two sign-off configurations. The release configuration, `signoff/swf_1_3.toml`,
holds what the block owns; its `drc` and `lvs` read the filled GDS, so the fill is checked for
spacing and shorts. The density configuration, `signoff/swf_1_3_density.toml`, runs every check
again on the same final DEF and filled GDS with the kit's density rules. It stays OPEN on one
rule, TM2.c, the global TopMetal2 density of at least 25%. TM2.c is the chip's rule: the
statement of work gives TopMetal2 to the chip's grid, so the block draws nothing on it and the
chip fills it (`doc/integration.rst`, section Fill). Its pending row in `signoff/pending` starts
with `tool:` and is keyed to the density configuration alone. At the block the fill script's own
check stands in for it: the block holds no TopMetal2 shape, and every other layer meets the kit's
densities. Every other density rule passes in the density configuration.

The release meets skew over every sink, the shift-mode goal for `clk_test`, the stale-word test
(fails on 1.2, passes on 1.3), the power and cell goals of 1.2 and every project step of `make
signoff`. The fill's effect on timing was measured on the 1.3 layout (section Targets and
results). The RTL proof against 1.2 passes with assumptions that are listed under Open items,
beside a departure from the statement of work in the transmit reset (review row V13).
Releases 1.2, 1.1 and 1.0 build from their release commits (`runs/release_builds.rst`).

## Targets and results

The figures of 1.3 come from the whole sign-off run of `make signoff` on the clean clone of
540c323 (figures in `runs/signoff.csv`, port budgets and worst paths in `runs/paths.rst`) and
from `make clock-report` in the same run. The recorded run of `make signoff` on the clean clone
of c47e65b, which holds the same layout, gave the same 16 figures in both configurations. The
slack with the fill's capacitance comes from `make fill-timing` on that run
(`runs/fill_timing.rst`). Those of 1.2 come from its own clean run at c8b47f4
(`runs/paths_1_2.rst`) and, for skew over every sink, from the clock report on the 1.2 layout
built by `make release RELEASE=1.2` (`runs/clock_1_3.rst`). Port budgets give the worst slack of
each interface's inputs and outputs over the three corners of the functional mode.

| Target | Specification | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 | +0.453 ns (functional), +3.646 ns (shift) | +0.809, +3.103 | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.079 ns (functional), +0.066 ns (shift) | +0.086, +0.086 | sign-off `slack` |
| Setup and hold with the fill's capacitance, every mode and corner | slack >= 0 | setup +0.347 ns (functional, slow), hold +0.080 ns (shift, fast) | bound on the worst paths: setup +0.738, hold +0.086 | `make fill-timing` |
| Recovery, both corners | slack >= 0 | +3.263 ns slow, +5.667 ns fast | +2.250, +5.262 | `runs/paths.rst` |
| Removal, both corners | slack >= 0 | +0.565 ns slow, +0.196 ns fast | +0.572, +0.199 | `runs/paths.rst` |
| Line port budgets (3.2 ns, 0.3 ns min input) | slack >= 0 | inputs +3.213 setup, +0.482 hold; outputs +3.058 setup, +0.183 hold | +2.954, +0.537; +2.970, +0.220 | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | inputs +1.263 setup (`host_out_tready`), +0.220 hold; outputs +2.101 setup, +0.264 hold | +1.355, +0.088; +1.973, +0.227 | `runs/paths.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +2.761 setup, +0.286 hold; outputs +5.529 setup, +0.257 hold | +1.772, +0.202; +5.522, +0.277 | `runs/paths.rst` |
| Clock skew per domain, every sink | 0.6 ns | 0.491 ns slow, 0.234 ns fast (`clk_core`, the widest) | 0.886 slow, 0.453 fast (fails) | `make clock-report` |
| Skew across `clk_core` and `clk_cfg`, every sink | 0.6 ns | 0.491 ns slow, 0.234 ns fast | 0.886, 0.453 | `make clock-report` |
| Skew of `clk_test`, shift mode, goal of 1.3 | 0.6 ns; goal 0.45 ns | 0.372 ns (sign-off's measure); 0.491 ns over every sink | 0.598 | sign-off `clock_skew_ns`, `make clock-report` |
| SRAM clock lead over the registers' mean | inside the skew window | 0.306 ns slow, 0.153 ns fast | 0.777, 0.356 | `make clock-report` |
| Clock insertion, slow corner | 3.0 ns | 2.12 ns mean, 2.20 ns latest sink | 2.14, 2.36 | sign-off `clock_latency_ns`, `make clock-report` |
| Clock slew at the registers, typical corner | 150 ps (sign-off) | 108 ps | 105 | sign-off `clocks` |
| Cut-through latency | 190 ns | 140 ns | 140 | bench `latency` |
| Decision per line port | 89 core cycles | 18 cycles or fewer | 18 | bench `workload` |
| Static IR drop per rail | 3% | 0.14% (1.65 mV on `VSS`), fed at the TopMetal1 pins | 0.10% | sign-off `ir` |
| Utilization | 52% | 50.2% in the outline of 1.1 | 50.0% | sign-off `placement` |
| Outline, pins, pin shapes, pin order | those of 1.2 | equal | equal to 1.1 | sign-off `frozen` |
| Standard cells | about 31,000 | 28,569 synthesized (27,008 without buffers and ties), 36,750 placed without fill and spares | 28,644; 36,349 | sign-off `size`, `runs/cells.rst` |
| Placed cells, goal of 1.2 | 37,500 | 37,118 with the 368 spare cells | 36,717 | sign-off `goals` (`placed_cells`) |
| Power on the workload, goal of 1.2 | 46.0 mW | 35.6 mW over 53 us, typical corner | 35.5 | sign-off `power`, `goals` |
| Stop-restart, every receive clock and `tx_clk` five times | no loss, forwarding within 2 us | 20 seeds on the RTL and 20 on the final netlist, 400 stops each, no loss, worst recovery 616 ns | 616 ns | `make stop-restart` |
| Recovery after a clock stop (goal `bench_max_recovery_ns`) | 2,000 ns | 613 ns | 613 | bench `clock_stop`, sign-off `goals` |
| Stale word after a core reset | none | 0 in 8 seeds of 1,000 resets | 83 (fails) | `make stale-word`, `make stale-word-1.2` |
| DRC and LVS | clean | DRC and LVS clean on the filled GDS; with the density rules (density configuration) every rule passes but TM2.c, TopMetal2, the chip's layer | DRC clean without density, LVS clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 97.0% lines, 95.3% branches | 97.0%, 95.3% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; both survivors (17, 100) proved invisible at the outputs | 29, 19 | sign-off `mutants`, `make mutant-proofs` |

Skew is counted over every sink of a domain: register clock pins, the enables of the five
lockup latches and the ten SRAM clock pins. The SRAMs are clocked from a branch of their own that
leads the registers' mean by about 0.3 ns at the slow corner, inside the window (plan, section
Clock structure). Their inputs carry 447 hold cells, against 170 in 1.2 and 1,373 in 1.1. Hold
is the tightest margin of 1.3: 0.066 ns in shift and 0.079 ns in the functional mode, both at the
fast corner, where 1.2 had 0.086 ns.

## Releases 1.1, 1.2 and 1.3 compared

Power on the sign-off workload at the typical corner, by group (`make records-power` on each
release's sign-off power run: for 1.1 that of `runs/power_1_1.rst`, for 1.2 its release run, for
1.3 the clean clone of 540c323). All three were split with the grouping script of this commit,
which counts the SRAM clock branch, the SRAM launch leaves and the test-leg chain as clock tree
cells. Against the figures of 1.2 in its own record, 0.30 mW of the SRAM branch moves from the
logic to the clock tree.

| Group | Release 1.1 (mW) | Release 1.2 (mW) | Release 1.3 (mW) |
|---|---|---|---|
| register clock pins | 34.31 | 21.75 | 21.77 |
| clock tree cells | 14.26 | 9.44 | 9.46 |
| clock gates | 0.10 | 0.28 | 0.28 |
| registers, beyond the clock edge | 0.40 | 1.92 | 1.89 |
| logic from synthesis | 0.56 | 0.60 | 0.59 |
| repair buffers | 0.73 | 0.60 | 0.61 |
| hold buffers and delay cells | 0.17 | 0.06 | 0.11 |
| macros | 0.68 | 0.68 | 0.68 |
| port buffers | 0.12 | 0.15 | 0.17 |
| total (internal, switching, leakage) | 51.33 (41.36, 9.96, 0.013) | 35.49 (27.78, 7.70, 0.012) | 35.56 (27.84, 7.70, 0.012) |

`clk_core` draws 88% of it in 1.3 and 1.2 (89% in 1.1). The SRAM launch leaves, 113
buffers that clock the registers feeding the SRAM inputs late, draw 0.53 mW of the clock tree's
figure in 1.3. The spare cells add 67 nW of leakage at the typical corner, which the workload
figure holds.

Placed standard cells by class, without fill (`runs/cells_1_1.rst`, `runs/cells_1_2.rst` and
`runs/cells.rst`, all from `make cell-classes`):

| Class | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| logic | 18,709 | 17,751 | 17,820 |
| flops | 9,426 | 9,426 | 9,429 |
| clock tree | 2,554 | 2,099 | 2,286 |
| scan enable and reset trees (in 1.1 among the repair buffers) | - | 2,182 | 2,178 |
| fanout and repair buffers | 7,450 | 3,311 | 3,245 |
| hold buffers | 1,785 | 482 | 689 |
| port buffers | 273 | 272 | 273 |
| tie cells | 904 | 826 | 830 |
| unclassified in 1.1 (logic renamed or added by its ECO) and one antenna diode | 614 | 0 | 0 |
| standard cells | 41,715 | 36,349 | 36,750 |

The three new flops are the `write_live` flops of the transmit buffers. The clock tree grew by
the SRAM launch leaves (113 cells) and the test-leg chain (13). Of the 634 hold buffers, 447 are on
chains that end at SRAM inputs, and 55 delay cells come on top.

## Open items

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip
  (section Status). It is the one open item of the density configuration, pending as a `tool:`
  row keyed to that configuration alone; the fill script's check stands in for it at the block,
  and the chip must fill TopMetal2 over the block (`doc/integration.rst`, section Fill).
- The transmit output stage and `request_stages` have no reset. This departs from the statement
  of work, which asks every domain to assert its reset asynchronously and a port whose clock
  stops to be reset without that clock: the transmit pins are undefined until four `tx_clk`
  edges (review row V13). The interface note asks for four `tx_clk` edges while `rst_core_n` is
  low, which is a work-around and not the specification. It is not fixed in 1.3, whose layout
  stays as it is; no run shows the case, since the locked testbench runs `tx_clk` in reset.
- The RTL proof against 1.2 at the outputs from reset rests on a claim on one transmit port, on
  one clock with ticks, and on an argument from one port to the whole design. Neither the tick
  rewrite nor that argument is checked by a tool. The claim assumes at most two `tx_clk` rises in
  a `clk_core` period (with `tx_clk` 24 or more times faster than `clk_core`, 1.3 sends stale
  frames where 1.2 stays idle) and a reset with four `tx_clk` edges. It leaves a bad copy of
  `write_live` open, so its power to find faults in the changed logic is not known
  (`runs/rtl_proof_1_2.rst`, review row V5). Later core resets are not covered, since there 1.3
  differs from 1.2 by design.
- The stale-word fix rests on two registers cleared by the same reset, `core_down` and
  `write_live`. A reset tree whose skew between them spans a `clk_core` edge leaves a window as
  wide as that skew (review row V4). The stale-word test models no such skew.
- A reset stomp passes the unpacker's underrun path, so `underrun_toggle` can toggle once before
  the domain reset clears it. The core side masks it with `port_down`.
- The RTL proof against 1.1 makes its register-by-register claim on a held copy whose clock gates
  have no reset window, since the checker compares data pins while a clear is asserted. The design
  itself is proved equal from reset at the outputs and macro pins only (`tools/README.rst`). It was
  not run on the 1.3 RTL.
- The synchronizer check is structural. It lets a clock-gate latch sample a reset only where every
  register behind the gate is cleared by that reset, it takes a FIFO word as qualified if a second
  stage of its domain is anywhere in the sampling cone, and it reads flat netlists only.
- Over every sink, `clk_test` spreads 0.491 ns at the slow corner by the clock report, against the
  goal of 0.45 ns that sign-off's `clock_skew_ns` meets at 0.372 ns. The difference is the SRAM
  branch, which the clock report counts in the shift mode too.
- The repairs keep every buffer that they insert. Two attempts to take out the ones that timing no
  longer needs saved no cell (review row V8), so neither is in the flow.
- The registers' power beyond the clock edge rose by about 1.5 mW from 1.1 to 1.2 and stays in
  1.3. Its cause is traced (`runs/register_power.rst`). The fix, a load condition on the host
  receive buffer, changes registers outside the transmit buffers and is not made.
- The fill is in the GDS only, so sign-off extracts the layout without it, and the timing models
  hold no fill. Its effect on timing is an estimate on the 1.3 layout from the extraction rules'
  tables, with the fill grounded, on every routed signal net but not on via landing pads or cell
  pins: setup falls by up to 106 ps in the functional mode and 148 ps in shift at the slow
  corner, and hold moves by -15 to +14 ps (`runs/fill_timing.rst`, `runs/fill.rst`). It is not an
  extraction of the filled layout. Activ meets its global minimum by 0.43 points.
- The 1.1 testbench (the locked one) pins the stomp edge exactly for `rst_core_n` and a returned
  `tx_clk`. For a register request the sampling edge is inferred from the first stomp, so only
  consistency is checked there.
- Mutant 17 is proved on its unit (`swf_reset_ctrl`) only.
- The timing models cover the functional mode only. No capture mode is constrained.
- The chip's antenna check must use the areas in the abstract, or a deck that does not count a
  driver joined above the block's pin (`doc/integration.rst`, section Antennas).

## Release 1.3

Release 1.3 has two configurations, which both include the specification's limits and
`signoff/swf_1_3_base.toml` (files, modes, crossings, allowances and power workload of the
layout):

- `signoff/swf_1_3.toml`, the release configuration, holds ports, pins, pin order and outline to
  the 1.2 final layout (the start of its `[frozen]` table, built from the 1.2 release commit by
  `make release RELEASE=1.2`), keeps the two goals of 1.2 (power and placed cells) and adds a
  goal of 0.45 ns on `clock_skew_ns` for the shift mode. Its `drc` and `lvs` read the filled GDS
  without the density rules.
- `signoff/swf_1_3_density.toml` runs the kit's density rules (`[decks] density = true`, without
  the extra rules, which the release configuration runs outside a release run) on the same
  final DEF and filled GDS, with every other check again. TM2.c is pending there alone.

`make signoff` runs both and prints both verdicts. It fails unless the release configuration
ends SIGNOFF PASS and the density configuration SIGNOFF OPEN, and it counts the density run as
open, never as passed.

The changes against 1.2, each in the plan and the review (section Review of release 1.3):

- The write pointer of each transmit buffer is held through a core reset and cleared from the
  second `clk_core` edge after the release, so the transmit side can no longer take a cleared
  pointer ahead of its reset request, but for a window as wide as the reset tree's skew between
  two flops (Open items). See `rtl/swf_cross_fifo.sv` and the plan, section RTL freeze. The
  stale-word test (`tests/stale_word_tb.sv`, `runs/stale_word.rst`) fails 8 of 8 seeds on the 1.2
  RTL and passes 8 of 8 on 1.3. The locked testbench is unchanged and passes.
- The clock report counts every sink. The SRAM branch leads the registers' mean by about 0.3 ns
  inside the window, the registers that launch the SRAM inputs' worst hold paths are clocked late
  on leaves of their own, and the rest of the hold is repaired on the SRAM inputs
  (`runs/clock_1_3.rst`, thirteen trials).
- The test inputs of the port-clock muxes stay on `clk_core` while the tree is built and move to
  a chain of buffers along the south edge afterwards, and each leg is delayed until the centre of
  its sinks' arrivals meets that of `clk_core`, so the legs are balanced in both directions.
- The GDS is filled on Activ, Metal1 to Metal5 and TopMetal1 by `scripts/fill_gds.py`
  (`runs/fill.rst`). TopMetal2 is left empty for the chip.
- The scan shift check fails a netlist in which a spare flop stands in a chain, and `make
  handoff` compares the abstract's antenna figures with the layout (`runs/check_failures.rst`).

`signoff run signoff/swf_1_3.toml --release` applies the release bars, under which nothing may
be open. Run in the clean clone of c47e65b right after its `make signoff`, on the layout that it
built, with the lock in place and with its own output folder, it took 12 minutes and ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  lvs          10 of 10 items passed, 696 s
    PASS  drc          3 of 3 items passed, 737 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_3: 31 passed; not applicable: rebuilt, levels, faults

Lock, the frozen check against the 1.2 final layout, DRC and LVS on the filled GDS, the goals
(8 items) and the record (18 figures within 2% of `runs/signoff.csv`) all passed. Release 1.3 is
therefore signed off. The density rules are not part of that verdict: they run in the density
configuration, which passes every rule but TM2.c, the chip's (section Status).

At the pins, 1.3 behaves as 1.2 while `rst_core_n` stays high. That is proved register by
register outside the 27 changed flops, and at the outputs from reset on one transmit port with
the assumptions given in Open items.
After a core reset the transmit side no longer reads a stale word (interface note, section Resets
and lost clocks). `make handoff` writes the views of 1.3 to `build/flow/handoff/`, and all three
timing models were compared with the block at every budgeted port, within 3.3 ps
(`runs/views.rst`). The integration notes say what changed in each view.

| View | Built by | Against 1.2 |
|---|---|---|
| `swf_top.gds` | the flow's GDS merge of the routed layout, filled by `scripts/fill_gds.py`, copied | new, with fill |
| `swf_top.lef` | the router's abstract, with the antenna areas written by `scripts/antenna_pins.py` | outline, pins, pin shapes and obstructions equal; antenna figures new on 86 pins |
| `swf_top_slow.lib`, `swf_top_typ.lib`, `swf_top_fast.lib` | `flow/handoff.tcl`, one session a corner | same pins and arcs, new values |
| `swf_top_slow.spef`, `swf_top_typ.spef`, `swf_top_fast.spef` | `flow/handoff.tcl`, one session a corner | new |
| `swf_top.v` | the routed netlist, copied | new |
| `swf_func.sdc`, `swf_shift.sdc` | `scripts/resolve_sdc.tcl`, every value resolved | equal values, other reference registers |
| `swf_pins.txt` | the pin order of `flow/swf_pins.txt`, copied | equal |

## Release 1.2

Release 1.2 is a new layout of the 1.1 function that recovers power and cells, and drops in for
1.1 at the chip with the same outline, pins, pin shapes and pin order and new timing models.
Against 1.1 it uses 35.5 mW in place of 51.3 mW on the sign-off workload (goal 46.0 mW) and holds
36,349 placed standard cells without fill and spare cells in place of 41,715 (goal 37,500). Its
figures come from `make signoff` on a clean clone of commit c8b47f4:

    make signoff: 9 passed, 0 failed; SIGNOFF PASS swf_1_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its skew was measured over the registers alone. Counted over every sink, `clk_core` spreads
0.886 ns at the slow corner, which the 1.3 clock report fails (review row V1). Its GDS has no fill.

The changes, each at its cause in the run record *Power and cells of release 1.1*
(`runs/power_1_1.rst`), are given in the plan (section Power and area) and the run record of
the 1.2 layouts (`runs/recovery_1_2.rst`):

- Clock gates in the RTL in front of the register groups that hold their value (132 gates where
  1.1 had 49, 2,234 more flops behind them), with `scan_en` as test enable so that scan shift
  clocks every flop. A gate in front of registers with a reset also opens while the core is in
  reset, so the registers behind it need no hold path. `make rtl-proof` proves the RTL equal to
  the 1.1 RTL register by register on a copy without that reset window, and the design itself at
  every output and macro pin from reset (`runs/clock_gating_1_2.rst`).
- Timing-driven placement no longer keeps its trial repair, which left 6,600 buffers in 1.1.
- The scan enable and the resets have buffer trees at a fanout of 8 built by location
  (`runs/fanout_trees.rst`).
- The SRAMs are clocked from a branch of their own at the end of the `clk_core` trunk, 0.36 ns
  ahead of the registers at the fast corner, so their inputs need little hold repair (482 hold
  cells where 1.1 had 1,785).
- The tree builder aims its leaves at 80 ps, which takes `clk_core` from 15 to 23 levels to 11
  to 14, and SRAM tie cells take pins within 100 um.
- 368 spare cells in 23 groups (`spare_*`: scan flops with reset, two-input gates, a mux, an XOR,
  inverters and buffers) wait for metal-only fixes, with groups in reach of each transmit port's
  write side (`doc/spares.png`). They are counted apart: 6,009 um2 and 67 nW of leakage at the
  typical corner.

Release 1.2 is signed off with its own configuration, `signoff/swf_1_2.toml`, which includes the
specification's limits, holds ports, pins, pin order and outline to the 1.1 final layout (the
start of its `[frozen]` table, built from the release commit by `make release RELEASE=1.1`), and
carries the two goals of the release (power and placed cells). The spare cells need no entry in
it: the structure, equivalence and crossing checks passed with them.

`signoff run signoff/swf_1_2.toml --release` applies the release bars, under which nothing may
be open. Run in the main checkout at commit 0590707, whose final DEF equals that of the clean run,
with the lock in place, it ended:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 187 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_2: 31 passed; not applicable: rebuilt, levels, faults

The record check found the run's 18 figures within 2% of the clean run's in `runs/signoff.csv`.
Release 1.2 is therefore signed off, with skew counted over the registers and no fill.

The enables of the 132 clock gates are timed at the gates' enable pins in both modes at every
corner by sign-off's `slack` check. In the endpoint lists of the clean run their worst setup slack
is +1.244 ns (functional mode, slow corner) and their worst hold slack +0.328 ns (fast corner,
both modes).

At the pins, 1.2 behaves as 1.1 (the RTL is proved equal to 1.1 by `make rtl-proof`, with the
limits given in Open items). That commit's `make handoff` writes the views of 1.2 to
`build/flow/handoff/` of its export, and all three timing models were compared with the block at
every budgeted port, within 3.4 ps (`runs/views_1_2.rst`). The integration notes say what changed in each view.

| View | Built by | Against 1.1 |
|---|---|---|
| `swf_top.gds` | the flow's GDS merge of the routed, filled layout, copied | new |
| `swf_top.lef` | the router's abstract, with the antenna areas written by `scripts/antenna_pins.py` | outline, pins, pin shapes and obstructions equal; antenna figures new |
| `swf_top_slow.lib`, `swf_top_typ.lib`, `swf_top_fast.lib` | `flow/handoff.tcl`, one session a corner | same pins and arcs, new values |
| `swf_top_slow.spef`, `swf_top_typ.spef`, `swf_top_fast.spef` | `flow/handoff.tcl`, one session a corner | new |
| `swf_top.v` | the routed netlist, copied | new |
| `swf_func.sdc`, `swf_shift.sdc` | `scripts/resolve_sdc.tcl`, every value resolved | equal values, other reference registers |
| `swf_pins.txt` | the pin order of `flow/swf_pins.txt`, copied | equal |

## Release 1.1

Release 1.1 is signed off with its own configuration, `signoff/swf_1_1.toml` of commit fb682e2,
which includes the specification's limits and a frozen table (`signoff/swf_1_1_frozen.toml`,
written by `make frozen-except` from the ECO stage's report). In that commit its RTL and testbench
are the patches in `eco/` applied by make to a copy in `build/eco/src`, and its layout is release
1.0 in `build/flow` followed by the ECO stage (`flow/rtl_eco.tcl`), fill, final views and GDS in
`build/eco`. The tree now holds those patched files in `rtl/` and `tb/`. `make release` exports
commit fb682e2 whole into `build/release-fb682e2` and runs its own `make layout` there, and
`make release RELEASE_RUN=signoff` its own `make signoff`.

![Cells added (red) and removed (blue) by the ECO of 1.1](doc/eco_cells.png)

The picture was drawn by `scripts/eco_picture.py` through that commit's `make eco-picture`.

`signoff run signoff/swf_1_1.toml --release` applies the release bars, under which nothing may
be open. Run in the main checkout at commit 4819db9, whose layout is equal to that of the
clean run (same final DEF), it ended:

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 960 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_1: 31 passed; not applicable: rebuilt, levels, faults

The record check found the run's 18 figures within 2% of the clean run's in `runs/signoff.csv`.
Release 1.1 is therefore signed off.

At the pins, 1.1 differs from 1.0 in two ways. A frame may still start at the edge after the one
that samples a transmit reset request, where 1.0 let it start only at the sampling edge, while the
stomp comes at the same edge as in 1.0. The transmit domain and the control port's request lines
leave or enter reset one edge later. Pins, pin order, the SDC files and the abstract are equal to
those of 1.0. That commit's `make handoff` writes the views of 1.1 to `build/eco/handoff/`.

| View | Built by | Against 1.0 |
|---|---|---|
| `swf_top.gds` | the flow's GDS merge of the routed, filled layout, copied | new |
| `swf_top.lef` | the router's abstract, with the antenna areas written by `scripts/antenna_pins.py` | equal |
| `swf_top_slow.lib`, `swf_top_typ.lib`, `swf_top_fast.lib` | `flow/handoff.tcl`, one session a corner | new |
| `swf_top_slow.spef`, `swf_top_typ.spef`, `swf_top_fast.spef` | `flow/handoff.tcl`, one session a corner | new |
| `swf_top.v` | the routed netlist, copied | new |
| `swf_func.sdc`, `swf_shift.sdc` | `scripts/resolve_sdc.tcl`, every value resolved | equal |
| `swf_pins.txt` | the pin order of `flow/swf_pins.txt`, copied | equal |

## Release 1.0

Release 1.0 is the layout `route_12`. Its design files are those of commit 65217af, and its
sign-off record that of commit b73f61d, which is the state that the release run read.

`signoff run signoff/swf.toml --release` applies the release bars, under which nothing may be
open. It ended:

    PASS  drc          3 of 3 items passed, 1139 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 18 figures with `runs/signoff.csv` and found them within 2%.
Release 1.0 is therefore signed off. The density rules are not part of that verdict.

Its configuration is `signoff/swf.toml` of commit fb682e2. `make release RELEASE=1.0` exports
that commit and builds the 1.0 layout in `build/release-fb682e2/build/flow`, where that commit's
`make handoff RELEASE=1.0` writes its views to `build/flow/handoff/`:

| View | Built by |
|---|---|
| `swf_top.gds` | the flow's GDS merge of the routed, filled layout, copied |
| `swf_top.lef` | the router's abstract, with the antenna areas written by `scripts/antenna_pins.py` |
| `swf_top_slow.lib`, `swf_top_typ.lib`, `swf_top_fast.lib` | `flow/handoff.tcl`, one session a corner |
| `swf_top_slow.spef`, `swf_top_typ.spef`, `swf_top_fast.spef` | `flow/handoff.tcl`, one session a corner |
| `swf_top.v` | the routed netlist, copied |
| `swf_func.sdc`, `swf_shift.sdc` | `scripts/resolve_sdc.tcl`, every value resolved |
| `swf_pins.txt` | the pin order of `flow/swf_pins.txt`, copied |

At the time of 1.0, `make handoff` compared the slow model alone with the block. The integration
notes (`doc/integration.rst`) now describe release 1.3.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through detailed placement, the floorplan and scan check and its failing case, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the scan shift simulation,
the four-state reset check and its failing case, the stop-restart simulation on the RTL with its
failing case, the stale-word test on the RTL and on the 1.2 RTL, and the synchronizer check on
the synthesized netlist and on its small failing case. It ends with a count of passes and
failures, and took 450 s on a clean clone of commit 72dc8ab with an empty HOME (16 passed).

The whole sign-off of the tree's release is:

    make signoff

It builds the layout to its final filled GDS, each stage only where its inputs changed, builds
release 1.2 from its release commit (the start of the frozen check), runs `signoff run
signoff/swf_1_3.toml`, which must end SIGNOFF PASS, and `signoff run
signoff/swf_1_3_density.toml`, which ends SIGNOFF OPEN on TM2.c and is counted as open
(`SIGNOFF_ARGS=--record` writes the figures of both to `runs/signoff.csv`), then the scan shift
simulation on the final netlist, the four-state reset check, the clock report, the stop-restart
simulation on the RTL and netlist (20 seeds each), the synchronizer check, the stale-word test and
the RTL proof against 1.2. It ends with a summary line and a line for each verdict, and fails if
any step fails. It took 80 minutes on a clean clone of c47e65b: 37 in the release configuration's
run, 15 in the density configuration's and 11 in the RTL proof.

| Command | Release | What it does |
|---|---|---|
| `make layout` | tree (1.3) | the layout in `build/flow`, its clock report and picture |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make gds` | tree | the stages of the layout, `make gds` with the fill |
| `make release RELEASE=1.2` | 1.2 | commit 6fa88db exported into `build/release-6fa88db` and its own `make layout` run there (`RELEASE_RUN=signoff` for its sign-off) |
| `make release RELEASE=1.1`, `make release RELEASE=1.0` | 1.1, 1.0 | commit fb682e2 exported into `build/release-fb682e2` and its own `make layout` run there |
| `make clock-report`, `make clock-report-fails` | tree | skew over every sink of every tree, both modes, both corners; the failing case on the 1.2 layout |
| `make stop-restart` | tree | the stop-restart simulation, 20 seeds on the RTL and on the final netlist |
| `make stale-word`, `make stale-word-1.2` | tree, 1.2 | the stale-word test, 8 seeds on the RTL, and its failing case on the 1.2 RTL |
| `make -f tb/bench.mk bench` | tree | the twelve testbench runs in Verilator |
| `make check-sync-stages`, `check-sync-stages-fails` | tree | the synchronizer check and its failing cases |
| `make check-sync-stages-1.0` | 1.0 | the same check on the 1.0 netlists from `make release RELEASE=1.0`, which must fail on exactly its four sites |
| `make scan-shift-final`, `make scan-shift-spare-fails` | tree | the scan shift simulation on the final netlist, and its failing case with a spare flop in a chain |
| `make mutant-proofs` | tree | the proofs of the two surviving mutants and their failing copies |
| `make rtl-proof-1.2`, `make rtl-proof-1.2-fails` | tree | the proof of the RTL against the 1.2 RTL of commit 6fa88db, and its bad copies |
| `make rtl-proof`, `make rtl-proof-fails` | tree | the proof of the RTL against the 1.1 RTL of commit b2b44df, and its bad copies |
| `make fanout`, `make spares` | tree | the scan-enable and reset trees and the spare cells, stages of the layout |
| `make records` | 1.1 (default), tree | the power split, register census and cell causes of `runs/power_1_1.rst`, on any build and power run (`RECORDS_*` variables) |
| `make handoff`, `make handoff-fails`, `make handoff-antenna-fails` | tree | the hand-off views in `$(BUILD)/handoff/`, their checks, and the checks' failing cases |
| `make cell-classes RUN=name`, `make worst-paths RUN=name` | tree | the records `runs/cells.rst` and `runs/paths.rst` |
| `make fill-timing`, `make fill-timing-fails` | tree | the fill's capacitance on every signal net and the slack of both modes at three corners with and without it (`runs/fill_timing.rst`, `FILL_TIMING_RUN` names a whole sign-off run of the same layout), and the measurement's failing cases |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes.

The project needs the installed `signoff` command, which is its sign-off, and the four programs
named in `tools/README.rst`, which says which program runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT`.
