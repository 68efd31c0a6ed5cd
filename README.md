# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 31,004 synthesized cells in release 1.1 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst` and the hand-off in the
integration notes (`doc/integration.rst`).

![Routed layout of release 1.1](doc/layout.png)

## Status

The tree now holds the 1.1 function in `rtl/` and `tb/`, and release 1.2 is being built from it
as a new layout (a power and area recovery release with the 1.1 outline and pins). Releases 1.0
and 1.1 build from commit fb682e2, which holds them as released (`make release`, section
Building and testing). Until 1.2 is signed off, the figures below are those of 1.1.

Release 1.1 is signed off. It is the routed layout of release 1.0 with a functional ECO applied
to its database, and it changes two places where a flop that samples an asynchronous signal fed
more than the next flop:

- The transmit port held a frame start off with `request_stages[0]`, the first flop behind the
  asynchronous reset request. It now has three request stages. The second holds off frame starts
  and hides the buffer from the unpacker, and the third resets the domain.
- The control slave cleared its request lines from `reset_seen`, the first flop behind
  `cfg_rst_n`. A second flop (`reset_request`) now stands ahead of it. The project's own
  synchronizer check found this site when it was run on the whole design.

`make signoff` on a clean clone of commit 1491a51 (a fresh build folder, no shared folder beside
it, so the lock check had nothing to compare) built release 1.0 from the committed files, then the
ECO of 1.1 on its routed database, and ended:

    make signoff: 9 passed, 0 failed; SIGNOFF PASS swf_1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It took 86 minutes, 70 of them in the sign-off command while other runs shared the machine. The
project's steps of that run all passed: the frozen list of removed cells, the scan shift on the
final netlist (8 of 8 chains), the four-state reset check, the clock report, the stop-restart
simulation (20 seeds on the 1.1 RTL and 20 on the 1.1 netlist, 400 stops each, no loss, worst
recovery 616 ns), and the synchronizer check on 1.1 (79 first stages, none failed) and on 1.0
(exactly its four sites failed). Its figures are recorded in `runs/signoff.csv` under `swf_1_1`.
The release run is in section Release 1.1. The pending list (`signoff/pending`) is empty.

Release 1.0 built from commit fb682e2 with `make layout RELEASE=1.0` gave a synthesized netlist,
final netlist, final DEF and routed database equal byte for byte to those of the release.

Closed in this round:

- The first-stage fault of the transmit port, an open item of 1.0, is fixed in the RTL and
  applied as an ECO (`runs/eco_1_1.rst`). The sign-off frozen check held ports, pin shapes, pin
  order, outline and placement against 1.0, with 376 cells added, 290 removed, none resized or
  moved and 1,177 nets rerouted. The `equiv` and `rtl` checks prove the patched layout equal to the
  1.1 netlist and RTL.
- A check of our own (`scripts/check_sync_stages.py`) finds every register that samples an
  asynchronous signal by query and requires that it drives only the next stage's data pin. It fails
  on the 1.0 netlists and on a small case cut from them (`tests/cases`), and passes on 1.1.
- The size bound of 62,000 cells is a ceiling at twice the planned count, because synthesis
  settings alone move the count by about half. The planned size, about 31,000, is met by the
  synthesized count (plan, section Sizing).
- The two surviving mutants are proved equal to the design at the outputs from reset by
  `make mutant-proofs`, which also needs a difference on a deliberately different copy of each
  (`runs/mutants.rst`).
- All three timing models are compared with the block at their own corner at every budgeted port
  inside `make handoff`, within 5 ps; the largest difference on 1.1 is 2.6 ps (`runs/views.rst`).

## Targets and results

The figures come from the layout of release 1.1 (`build/eco`) and from the whole sign-off run of
`make signoff` on a clean clone of commit 1491a51 (`runs/signoff.rst`, figures in
`runs/signoff.csv`, port budgets in `runs/paths.rst`). Port budgets give the worst slack of each
interface's inputs and outputs over the three corners of the functional mode, setup at the slow
corner and hold at the fast one.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, all modes | slack >= 0 | +0.769 ns (functional), +4.016 ns (shift) | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.097 ns (both modes) | sign-off `slack` |
| Recovery, both corners | slack >= 0 | +1.671 ns slow, +5.026 ns fast | sign-off `slack` |
| Removal, both corners | slack >= 0 | +0.459 ns slow, +0.175 ns fast | sign-off `slack` |
| Line port budgets (3.2 ns, 0.3 ns min input) | slack >= 0 | inputs +3.005 setup, +0.482 hold; outputs +3.041 setup, +0.250 hold | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | inputs +1.618 setup (`host_out_tready`), +0.098 hold; outputs +2.769 setup, +0.193 hold | `runs/paths.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +1.861 setup, +0.192 hold; outputs +5.698 setup, +0.279 hold | `runs/paths.rst` |
| Clock skew per domain, slow corner | 0.6 ns | 0.250 ns at most (`clk_core`) | `make clock-report` |
| Skew across `clk_core` and `clk_cfg` | 0.6 ns | 0.364 ns slow, 0.148 ns fast | `make clock-report` |
| Skew of `clk_test` over all roots, shift mode | 0.6 ns | 0.324 ns | sign-off `clock_skew_ns` |
| Clock insertion, slow corner | 3.0 ns | 2.33 ns mean, 2.46 ns latest register | sign-off `clock_latency_ns`, `make clock-report` |
| Cut-through latency | 190 ns | 140 ns | bench `latency` |
| Decision per line port | 89 core cycles | 18 cycles or fewer | bench `workload` |
| Static IR drop per rail | 3% | 0.09% (1.09 mV), fed at the TopMetal1 pins | sign-off `ir` |
| Utilization | 52% | 51.0% in the outline of 1.0 | sign-off `placement` |
| Standard cells | about 31,000 | 31,004 synthesized (29,024 without buffers and ties), 41,715 placed without fill | sign-off `size`, `runs/cells.rst` |
| Stop-restart, every receive clock and `tx_clk` five times | no loss, forwarding within 2 us | 20 seeds on the RTL and 20 on the final netlist, 400 stops each, no loss, worst recovery 616 ns | `make stop-restart-1.1` |
| Recovery after a clock stop (goal `bench_max_recovery_ns`) | 2,000 ns | 613 ns | bench `clock_stop`, sign-off `goals` |
| DRC and LVS | clean | DRC clean (862 rules, density not included), LVS clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 96.9% lines, 95.4% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; both survivors proved invisible at the outputs | sign-off `mutants`, `make mutant-proofs` |
| Power on the workload |  | 51.3 mW over 53 us of the workload, typical corner | sign-off `power` |

## Open items

- The block has no metal or active fill, only filler cells. The kit's density rules, run once on
  the final GDS of 1.0 outside the sign-off configuration, fail 13 rules: the global minimum on
  Activ (32.4% against 35%), Metal1 to Metal5 (10.8% to 25.5% against 35%), TopMetal1 (5.7%
  against 25%) and TopMetal2 (the chip's layer), and the window minimum of 25% on Metal1 to
  Metal5 (lowest window 7.1%, Metal2). See `runs/handoff.rst`, section Final layout, route_12. A
  trial with the router's fill step and the platform's rules still failed 11 of them and filled
  TopMetal2, so it was not adopted (same record, section Fill trial). The ECO of 1.1 did not
  change this, and the density rules were not run on 1.1.
- Found by reasoning, in 1.0 and 1.1 alike: `rst_core_n` clears the core side of a transmit buffer
  at once, and the cleared pointer and the transmit reset request reach the transmit side by two
  paths of different delay. Where `rst_core_n` falls just before a `tx_clk` edge, the pointer can
  be taken one edge ahead of the request, and the unpacker can then read a stale word at the edge
  before it stops reading. A scratch copy with 0.1 ns added to the request path showed it. No
  simulation without delays shows it, and its rate was not computed. Clearing the write side
  synchronously after `core_down`, as a register reset already does, would remove it.
- A reset stomp now passes the unpacker's underrun path, so `underrun_toggle` can toggle once
  before the domain reset clears it. The core side masks it with `port_down`, and the counters
  pass in the bench.
- The ECO finds changed register pins by comparing cone values under random words. That is no
  proof, and the patch rests on the sign-off `equiv` and `rtl` checks (`runs/eco_1_1.rst`).
- The synchronizer check is structural. It does not see a register reset from a synchronizer's
  output and sampled elsewhere, it takes a FIFO word as qualified if a second stage of its domain is
  anywhere in the sampling cone, and it reads flat netlists only.
- The 1.1 testbench pins the stomp edge exactly for `rst_core_n` and a returned `tx_clk`. For a
  register request the sampling edge is inferred from the first stomp, so only consistency is
  checked there. Only 2 of the 24 request phases start a frame at the last allowed edge.
- Mutant 16 is proved on its unit (`swf_reset_ctrl`) only, as the whole block gave no answer
  within budget. The record argues why the unit's outputs are enough.
- The `clk_core` tree is 16 levels deep where `route_4`'s was 13, and holds about 400 more cells.
  We did not find why. It meets its skew and insertion bounds.
- The repair buffers on scan enable (1,653) and the reset (1,209) stay above what a fanout of 8
  needs (1,355 and 755), because no repair pass removes a buffer that timing no longer needs.
- The timing models cover the functional mode only. No capture mode is constrained.
- The chip's antenna check must use the areas in the abstract, or a deck that does not count a
  driver joined above the block's pin (`doc/integration.rst`, section Antennas).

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

`signoff run signoff/swf_1_1.toml --release` applies the release bars, under which nothing may
be open. Run in the main checkout at commit 4819db9, whose layout is equal to that of the
clean run (same final DEF), it ended:

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 960 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_1: 31 passed; not applicable: rebuilt, levels, faults

The record check found the run's 18 figures within 2% of the clean run's in `runs/signoff.csv`.
Release 1.1 is therefore signed off. The open items above stand beside it.

At the pins, 1.1 differs from 1.0 in two ways. A frame may still start at the edge after the one
that samples a transmit reset request, where 1.0 let it start only at the sampling edge, while the
stomp comes at the same edge as in 1.0. The transmit domain and the control port's request lines
leave or enter reset one edge later. Pins, pin order, the SDC files and the abstract are equal to
those of 1.0. `make handoff` writes the views of 1.1 to `build/eco/handoff/`, and the integration
notes list which of them changed.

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
Release 1.0 is therefore signed off. The open items above stand beside it, and the density rules
in particular are not part of that verdict.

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
notes (`doc/integration.rst`) now describe release 1.1.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through detailed placement, the floorplan and scan check and its failing case, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the scan shift simulation,
the four-state reset check and its failing case, the stop-restart simulation on the RTL with its
failing case, and the synchronizer check on the synthesized netlist and on its small failing
case. It ends with a count of passes and failures.

The whole sign-off of the tree's release is:

    make signoff

It builds the layout to its final GDS, each stage only where its inputs changed, runs
`signoff run signoff/swf_1_2.toml` (`SIGNOFF_ARGS=--record` writes its figures to
`runs/signoff.csv`), then the scan shift simulation on the final netlist, the four-state reset
check, the clock report, the stop-restart simulation on the RTL and netlist, and the synchronizer
check. It ends with one summary line and fails if any step fails.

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
| `make handoff` | tree | the hand-off views in `$(BUILD)/handoff/` and their checks |
| `make cell-classes RUN=name`, `make worst-paths RUN=name` | tree | the records `runs/cells.rst` and `runs/paths.rst` |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes.

The project needs the installed `signoff` command, which is its sign-off, and the four programs
named in `tools/README.rst`, which says which program runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT`.
