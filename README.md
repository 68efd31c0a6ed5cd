# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 28,644 synthesized cells in release 1.2 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst` and the hand-off in the
integration notes (`doc/integration.rst`). The programs that run each step are named in
`tools/README.rst`.

![Routed layout of release 1.3](doc/layout.png)

## Status

Release 1.3 is built by `make signoff` on a clean clone of commit 540c323 (final DEF equal to
`build/flow`, md5 4a085964...), recorded with `--record`:

    make signoff: 8 passed, 2 failed (signoff rtl-proof-1.2); SIGNOFF OPEN swf_1_3: 29 passed; open: drc

- Open: `drc` rule TM2.c (global TopMetal2 density), a chip rule on the chip's layer, pending as a
  `tool:` row in `signoff/pending`; every other density rule passes with the fill
  (`runs/fill.rst`). The release run (`--release`) was not run in this session.
- Failed: `rtl-proof-1.2` claim (b), outputs equal while `rst_core_n` stays high, ends open
  (`runs/rtl_proof_1_2.rst`, review row V5). Claim (a) is proved.
- Met: skew over every sink (clk_core 0.491 ns slow, 0.234 ns fast, `runs/clock_1_3.rst`),
  sign-off `clock_skew_ns` 0.372 ns (goal 0.45), stale-word test fails on 1.2 and passes on 1.3
  (`runs/stale_word.rst`), 36,750 placed cells without the 368 spares (goal 37,500), power goal met
  (sign-off `goals`). Findings are in the design review, section Review of release 1.3.
- `make release RELEASE=1.2|1.1|1.0` builds the earlier releases (`runs/release_builds.rst`).

The sections below still describe release 1.2 and have not been updated for 1.3.

## Status of release 1.2

Release 1.2 is the current release: a new layout of the 1.1 function that recovers power and
cells, and drops in for 1.1 at the chip with the same outline, pins, pin shapes and pin order
and new timing models. Against 1.1 it uses 35.5 mW in place of 51.3 mW on the sign-off workload
(goal 46.0 mW) and holds 36,349 placed standard cells without fill and spare cells in place of
41,715 (goal 37,500), with every target of the specification met (skew over the registers, see
Targets and results). The figures below come from `make signoff` on a clean clone of commit
c8b47f4, whose final DEF is byte for byte the one in `build/flow` of the tree at that commit.

    make signoff: 9 passed, 0 failed; SIGNOFF PASS swf_1_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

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

The testbench is the locked one. Releases 1.1 and 1.0 build from their release commit fb682e2
with `make release` (section Building and testing), and the 1.1 database so built equals the
released one (`runs/release_builds.rst`).

## Targets and results

The figures of 1.2 come from the whole sign-off run of `make signoff` on the clean clone of
c8b47f4 (`runs/signoff.rst`, figures in `runs/signoff.csv`, port budgets in `runs/paths.rst`) and
from `make clock-report` on its layout. Those of 1.1 are from its own sign-off run at commit
1491a51. Port budgets give the worst slack of each interface's inputs and outputs over the three
corners of the functional mode, setup at the slow corner and hold at the fast one.

| Target | Specification | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 | +0.809 ns (functional), +3.103 ns (shift) | +0.769, +4.016 | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.086 ns (both modes) | +0.097 | sign-off `slack` |
| Recovery, both corners | slack >= 0 | +2.250 ns slow, +5.262 ns fast | +1.671, +5.026 | sign-off `slack`, `runs/paths.rst` |
| Removal, both corners | slack >= 0 | +0.572 ns slow, +0.199 ns fast | +0.459, +0.175 | sign-off `slack`, `runs/paths.rst` |
| Line port budgets (3.2 ns, 0.3 ns min input) | slack >= 0 | inputs +2.954 setup, +0.537 hold; outputs +2.970 setup, +0.220 hold | +3.005, +0.482; +3.041, +0.250 | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | inputs +1.355 setup (`host_out_tready`), +0.088 hold; outputs +1.973 setup, +0.227 hold | +1.618, +0.098; +2.769, +0.193 | `runs/paths.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +1.772 setup, +0.202 hold; outputs +5.522 setup, +0.277 hold | +1.861, +0.192; +5.698, +0.279 | `runs/paths.rst` |
| Clock skew per domain (registers), slow corner | 0.6 ns | 0.311 ns at most (`clk_core`) | 0.250 | `make clock-report` |
| Skew across `clk_core` and `clk_cfg` (registers) | 0.6 ns | 0.314 ns slow, 0.233 ns fast | 0.364, 0.148 | `make clock-report` |
| Skew of `clk_test` over all roots, shift mode | 0.6 ns | 0.598 ns with derates (0.547 ns without) | 0.324 | sign-off `clock_skew_ns`, `make clock-report` |
| SRAM clock lead over the registers' mean | none; the project's bound: ahead of every register, at most 1.6 ns slow, 0.8 ns fast | 0.777 ns slow, 0.356 ns fast | none (on leaves) | `make clock-report` |
| Clock insertion, slow corner | 3.0 ns | 2.14 ns mean, 2.36 ns latest register | 2.33, 2.46 | sign-off `clock_latency_ns`, `make clock-report` |
| Clock slew at the registers, typical corner | 150 ps (sign-off) | 105 ps | - | sign-off `clocks` |
| Cut-through latency | 190 ns | 140 ns | 140 | bench `latency` |
| Decision per line port | 89 core cycles | 18 cycles or fewer | 18 | bench `workload` |
| Static IR drop per rail | 3% | 0.10% (1.20 mV), fed at the TopMetal1 pins | 0.09% | sign-off `ir` |
| Utilization | 52% | 50.0% in the outline of 1.1 | 51.0% | sign-off `placement` |
| Outline, pins, pin shapes, pin order | those of 1.1 | equal | - | sign-off `frozen` |
| Standard cells | about 31,000 | 28,644 synthesized (27,077 without buffers and ties), 36,349 placed without fill and spares | 31,004; 41,715 | sign-off `size`, `runs/cells.rst` |
| Placed cells, goal of 1.2 | 37,500 | 36,717 with the 368 spare cells | - | sign-off `goals` (`placed_cells`) |
| Power on the workload, goal of 1.2 | 46.0 mW | 35.5 mW over 53 us, typical corner | 51.3 | sign-off `power`, `goals` |
| Stop-restart, every receive clock and `tx_clk` five times | no loss, forwarding within 2 us | 20 seeds on the RTL and 20 on the final netlist, 400 stops each, no loss, worst recovery 616 ns | 616 ns | `make stop-restart` |
| Recovery after a clock stop (goal `bench_max_recovery_ns`) | 2,000 ns | 613 ns | 613 | bench `clock_stop`, sign-off `goals` |
| DRC and LVS | clean | DRC clean (density not included), LVS clean | clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 97.0% lines, 95.3% branches | 96.9%, 95.4% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; both survivors (17, 100) proved invisible at the outputs | 29, 19 | sign-off `mutants`, `make mutant-proofs` |

Skew is measured over the registers of each domain. The SRAM clock pins are tapped ahead of the
registers on purpose and form a group of their own, which the clock report holds ahead of the
earliest register and at most 1.6 ns (slow) and 0.8 ns (fast) ahead of the mean. With the SRAM
pins counted, `clk_core` would spread about 0.9 ns at the slow corner.

## Release 1.1 against release 1.2

Power on the sign-off workload at the typical corner, by group (`make records-power` on each
release's sign-off power run; the 1.1 run is that of `runs/power_1_1.rst`):

| Group | Release 1.1 (mW) | Release 1.2 (mW) |
|---|---|---|
| register clock pins | 34.31 | 21.75 |
| clock tree cells | 14.26 | 9.14 |
| clock gates | 0.10 | 0.28 |
| registers, beyond the clock edge | 0.40 | 1.92 |
| logic from synthesis | 0.56 | 0.90 |
| repair buffers | 0.73 | 0.60 |
| hold buffers and delay cells | 0.17 | 0.06 |
| macros | 0.68 | 0.68 |
| port buffers | 0.12 | 0.15 |
| total (internal, switching, leakage) | 51.33 (41.36, 9.96, 0.013) | 35.49 (27.78, 7.70, 0.012) |

`clk_core` draws 86% of it in 1.2 (89% in 1.1). The spare cells add 67 nW of leakage at the
typical corner, which the workload figure holds.

Placed standard cells by class, without fill (`runs/cells.rst` and `runs/cells_1_1.rst`, both
from `make cell-classes`):

| Class | Release 1.1 | Release 1.2 |
|---|---|---|
| logic | 18,709 | 17,751 |
| flops | 9,426 | 9,426 |
| clock tree | 2,554 | 2,099 |
| scan enable and reset trees (in 1.1 among the repair buffers) | - | 2,182 |
| fanout and repair buffers | 7,450 | 3,311 |
| hold buffers | 1,785 | 482 |
| port buffers | 273 | 272 |
| tie cells | 904 | 826 |
| unclassified in 1.1 (logic renamed or added by its ECO) and one antenna diode | 614 | 0 |
| standard cells | 41,715 | 36,349 |

## Open items

- The block has no metal or active fill, only filler cells. The kit's density rules, run once on
  the final GDS of 1.0 outside the sign-off configuration, fail 13 rules: the global minimum on
  Activ (32.4% against 35%), Metal1 to Metal5 (10.8% to 25.5% against 35%), TopMetal1 (5.7%
  against 25%) and TopMetal2 (the chip's layer), and the window minimum of 25% on Metal1 to
  Metal5 (lowest window 7.1%, Metal2). See `runs/handoff.rst`, section Final layout, route_12.
  The density rules were not run on 1.1 or 1.2.
- Found by reasoning, in 1.0, 1.1 and 1.2 alike: `rst_core_n` clears the core side of a transmit
  buffer at once, and the cleared pointer and the transmit reset request reach the transmit side
  by two paths of different delay. Where `rst_core_n` falls just before a `tx_clk` edge, the
  pointer can be taken one edge ahead of the request, and the unpacker can then read a stale word
  at the edge before it stops reading. Clearing the write side synchronously after `core_down`
  would remove it. Release 1.2 keeps the function of 1.1, so it is not fixed, but the spare cells
  near each transmit port's write side hold the flops and gates that such a metal-only fix needs.
- A reset stomp passes the unpacker's underrun path, so `underrun_toggle` can toggle once before
  the domain reset clears it. The core side masks it with `port_down`.
- The RTL proof against 1.1 makes its register-by-register claim on a held copy whose clock gates
  have no reset window, since the checker compares data pins while a clear is asserted. The design
  itself is proved equal from reset at the outputs and macro pins only (`tools/README.rst`).
- The synchronizer check is structural. It lets a clock-gate latch sample a reset only where every
  register behind the gate is cleared by that reset, it takes a FIFO word as qualified if a second
  stage of its domain is anywhere in the sampling cone, and it reads flat netlists only.
- The skew figures leave out the SRAM clock pins, which lead the registers by design (section
  Targets and results).
- In the shift mode `clk_test` spreads 0.598 ns over all roots by sign-off's measure (with the
  derates), 2 ps under the 0.6 ns bound, where 1.1 spread 0.324 ns. The shallower `clk_core` tree
  now arrives ahead of the port-clock legs, and the flow only delays legs that lead `clk_core`.
- The repairs after placement keep every buffer that they put in (`-skip_buffer_removal`), so
  some of the 3,311 repair buffers may no longer be needed by timing. No pass takes them out.
- The 1.1 testbench (the locked one) pins the stomp edge exactly for `rst_core_n` and a returned
  `tx_clk`. For a register request the sampling edge is inferred from the first stomp, so only
  consistency is checked there.
- Mutant 17 (16 in 1.1) is proved on its unit (`swf_reset_ctrl`) only.
- The registers' power beyond the clock edge rose by about 1.5 mW from 1.1, which we have not
  traced (`runs/recovery_1_2.rst`).
- The timing models cover the functional mode only. No capture mode is constrained.
- The chip's antenna check must use the areas in the abstract, or a deck that does not count a
  driver joined above the block's pin (`doc/integration.rst`, section Antennas).

## Release 1.2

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
Release 1.2 is therefore signed off. The open items above stand beside it.

The enables of the 132 clock gates are timed at the gates' enable pins in both modes at every
corner by sign-off's `slack` check. In the endpoint lists of the clean run their worst setup slack
is +1.244 ns (functional mode, slow corner) and their worst hold slack +0.328 ns (fast corner,
both modes).

At the pins, 1.2 behaves as 1.1 (the RTL is proved equal to 1.1 by `make rtl-proof`, with the
limits given in Open items). `make handoff` writes the views of 1.2 to `build/flow/handoff/`, and
all three timing models were compared with the block at every budgeted port, within 3.4 ps
(`runs/views.rst`). The integration notes say what changed in each view.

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
notes (`doc/integration.rst`) now describe release 1.2.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through detailed placement, the floorplan and scan check and its failing case, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the scan shift simulation,
the four-state reset check and its failing case, the stop-restart simulation on the RTL with its
failing case, and the synchronizer check on the synthesized netlist and on its small failing
case. It ends with a count of passes and failures, and took about 6 minutes on a clean clone of
c8b47f4.

The whole sign-off of the tree's release is:

    make signoff

It builds the layout to its final GDS, each stage only where its inputs changed, builds release
1.1 from its release commit (the start of the frozen check), runs `signoff run
signoff/swf_1_2.toml` (`SIGNOFF_ARGS=--record` writes its figures to `runs/signoff.csv`), then
the scan shift simulation on the final netlist, the four-state reset check, the clock report, the
stop-restart simulation on the RTL and netlist (20 seeds each), the synchronizer check and the RTL
proof against 1.1. It ends with one summary line and fails if any step fails.

| Command | Release | What it does |
|---|---|---|
| `make layout` | tree | the layout in `build/flow`, its clock report and picture |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make gds` | tree | the stages of the layout |
| `make release RELEASE=1.1`, `make release RELEASE=1.0` | 1.1, 1.0 | commit fb682e2 exported into `build/release-fb682e2` and its own `make layout` run there (`RELEASE_RUN=signoff` for its sign-off) |
| `make clock-report` | tree | skew and insertion of every tree, both modes, both corners |
| `make stop-restart` | tree | the stop-restart simulation, 20 seeds on the RTL and on the final netlist |
| `make -f tb/bench.mk bench` | tree | the twelve testbench runs in Verilator |
| `make check-sync-stages`, `check-sync-stages-fails` | tree | the synchronizer check and its failing cases |
| `make check-sync-stages-1.0` | 1.0 | the same check on the 1.0 netlists from `make release RELEASE=1.0`, which must fail on exactly its four sites |
| `make mutant-proofs` | tree | the proofs of the two surviving mutants and their failing copies |
| `make rtl-proof`, `make rtl-proof-fails` | tree | the proof of the RTL against the 1.1 RTL of commit b2b44df, and its bad copies |
| `make fanout`, `make spares` | tree | the scan-enable and reset trees and the spare cells, stages of the layout |
| `make records` | 1.1 (default), tree | the power split, register census and cell causes of `runs/power_1_1.rst`, on any build and power run (`RECORDS_*` variables) |
| `make handoff` | tree | the hand-off views in `$(BUILD)/handoff/` and their checks |
| `make cell-classes RUN=name`, `make worst-paths RUN=name` | tree | the records `runs/cells.rst` and `runs/paths.rst` |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes.

The project needs the installed `signoff` command, which is its sign-off, and the four programs
named in `tools/README.rst`, which says which program runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT`.
