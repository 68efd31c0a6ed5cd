# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 30,961 synthesized cells and ten 256x64 SRAM macros. The design is described in
the plan (`doc/plan.rst`), its ports and registers in the interface note (`doc/interface.rst`),
the review findings in `doc/design_review.rst` and the hand-off in the integration notes
(`doc/integration.rst`).

![Routed layout of run route_12](doc/layout.png)

## Status

`make signoff` on the layout `route_12` gave SIGNOFF PASS, with all 29 of the sign-off command's
checks passed and frozen, rebuilt, levels, faults and record having nothing to judge. The
project's own steps of that run passed too: the scan shift simulation on the final netlist (8 of
8 chains), the four-state reset check, the clock report in both modes and at both corners, and the
stop-restart simulation on the RTL and the final netlist (`runs/signoff.rst`). The pending list
(`signoff/pending`) is empty. The release run on the same files also gave SIGNOFF PASS, and the
layout is released as 1.0 (section Release 1.0).

The RTL is that of commit b444b0e. The layout and every figure below come from commit 65217af
(run `route_12` in `runs/runs.csv`). Later commits change records and documents only.

Closed in this round:

- The spread of the test clock in the shift mode, 0.617 ns on `route_4`, is 0.326 ns
  (`runs/clock_skew_shift.rst`). Its cause was the clock builder's tree to the test-clock muxes,
  which delayed the already balanced `clk_cfg` tree.
- A transmit reset in the setup window of a `tx_clk` edge could end a frame without `txN_error`.
  The reset now reaches the transmit domain through two `tx_clk` stages, and the testbench places
  it on 24 phases of `tx_clk`, four of them within 50 ps of an edge.
- The layout holds 41,629 standard cells without fill, against 46,411 on `route_4`
  (`runs/cell_growth.rst`, `runs/cells.rst`).
- The testbench runs take 14.3 s together in sign-off, against 25 to 45 s before.
- The last fixes are a scripted ECO stage on the routed database (`flow/eco.tcl`, `runs/eco.rst`).

## Targets and results

The figures come from the layout `route_12`, built by commit 65217af with the RTL of
commit b444b0e, and from the whole sign-off run of `make signoff` on it (`runs/signoff.rst`,
figures in `runs/signoff.csv`). Port budgets give the worst slack of each interface's inputs and
outputs over the three corners of the functional mode, setup at the slow corner and hold at the fast one.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, all modes | slack >= 0 | +0.767 ns (functional), +4.018 ns (shift) | sign-off `slack`, route_12 |
| Hold, fast corner | slack >= 0 | +0.097 ns (both modes) | sign-off `slack`, route_12 |
| Recovery, both corners | slack >= 0 | +1.655 ns slow, +5.019 ns fast | sign-off `slack`, route_12 |
| Removal, both corners | slack >= 0 | +0.459 ns slow, +0.175 ns fast | sign-off `slack`, route_12 |
| Line port budgets (3.2 ns, 0.3 ns min input) | slack >= 0 | inputs +3.004 setup, +0.483 hold; outputs +3.034 setup, +0.252 hold | `runs/paths.rst`, route_12 |
| Host stream budgets (3.4 ns) | slack >= 0 | inputs +1.634 setup (`host_out_tready`), +0.099 hold; outputs +2.816 setup, +0.197 hold | `runs/paths.rst`, route_12 |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +1.872 setup, +0.187 hold; outputs +5.699 setup, +0.280 hold | `runs/paths.rst`, route_12 |
| Clock skew per domain, slow corner | 0.6 ns | 0.252 ns at most (`clk_core`) | `make clock-report`, route_12 |
| Skew across `clk_core` and `clk_cfg` | 0.6 ns | 0.366 ns slow, 0.150 ns fast | `make clock-report`, route_12 |
| Skew of `clk_test` over all roots, shift mode | 0.6 ns | 0.326 ns | sign-off `clock_skew_ns`, route_12 |
| Clock insertion, slow corner | 3.0 ns | 2.33 ns mean, 2.46 ns latest register | sign-off `clock_latency_ns`, `make clock-report` |
| Cut-through latency | 190 ns | 140 ns | bench `latency` |
| Decision per line port | 89 core cycles | 18 cycles or fewer | bench `workload` |
| Static IR drop per rail | 3% | 0.09% (1.09 mV), fed at the TopMetal1 pins | sign-off `ir`, route_12 |
| Utilization | 52% | 51.0% in the outline frozen at 52% of `route_4` | sign-off `size` and `goals` |
| Standard cells | about 31,000 | 30,961 synthesized, 41,629 placed without fill | sign-off `size`, `runs/cells.rst` |
| Stop-restart, every receive clock and `tx_clk` five times | no loss, forwarding within 2 us | 20 seeds on the RTL and 20 on the final netlist, 400 stops each, no loss, worst recovery 616 ns | `make stop-restart`, route_12 |
| Recovery after a clock stop (goal `bench_max_recovery_ns`) | 2,000 ns | 613 ns | bench `clock_stop`, sign-off `goals` |
| DRC and LVS | clean | DRC clean (862 rules, density not included), LVS clean | sign-off `drc`, `lvs`, route_12 |
| Coverage | 90% of lines and branches | 96.9% lines, 95.4% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Power on the workload |  | 51.3 mW over 53 us of the workload, typical corner | sign-off `power`, route_12 |

## Open items

- The block has no metal or active fill, only filler cells. The kit's density rules, run once on
  the final GDS outside the sign-off configuration, fail 13 rules: the global minimum on Activ
  (32.4% against 35%), Metal1 to Metal5 (10.8% to 25.5% against 35%), TopMetal1 (5.7% against
  25%) and TopMetal2 (the chip's layer), and the window minimum of 25% on Metal1 to Metal5
  (lowest window 7.1%, Metal2). See `runs/handoff.rst`, section Final layout, route_12. A trial
  with the router's fill step and the platform's rules still failed 11 of them and filled
  TopMetal2, so it was not adopted (same record, section Fill trial).
- The specification's limits plan 62,000 cells (sign-off `size`), where the requirements ask for
  about 31,000. The synthesized netlist has 30,961, so the check passes either way.
- Two mutants survive in sign-off (16 and 99). Both were shown equal to the design at every pin
  by proofs run outside the repository, so no test can catch them (`runs/signoff.rst`).
- The transmit port holds a frame start off with the first stage that samples the asynchronous
  reset request (`request_stages[0]`). That stage can go metastable when the request lands in its
  setup window. It then has one `tx_clk` period, less the start logic, to settle before the
  output stage samples it. We did not compute its failure rate.
- The `clk_core` tree of `route_12` is 16 levels deep where `route_4`'s was 13, and holds about
  400 more cells. We did not find why. It meets its skew and insertion bounds.
- The repair buffers on scan enable (1,653) and the reset (1,209) stay above what a fanout of 8
  needs (1,355 and 755), because no repair pass removes a buffer that timing no longer needs.
- The timing models cover the functional mode only. The typical and fast models were compared
  with the block at two ports each, on `route_4`. No capture mode is constrained.
- The chip's antenna check must use the areas in the abstract, or a deck that does not count a
  driver joined above the block's pin (`doc/integration.rst`, section Antennas).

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

The hand-off views are built by `make handoff` from the final database of `build/flow`, which
`make layout` (or `make signoff`) builds from the committed files. It writes them to
`build/flow/handoff/`:

| View | Built by |
|---|---|
| `swf_top.gds` | the flow's GDS merge of the routed, filled layout, copied |
| `swf_top.lef` | the router's abstract, with the antenna areas written by `scripts/antenna_pins.py` |
| `swf_top_slow.lib`, `swf_top_typ.lib`, `swf_top_fast.lib` | `flow/handoff.tcl`, one session a corner |
| `swf_top_slow.spef`, `swf_top_typ.spef`, `swf_top_fast.spef` | `flow/handoff.tcl`, one session a corner |
| `swf_top.v` | the routed netlist, copied |
| `swf_func.sdc`, `swf_shift.sdc` | `scripts/resolve_sdc.tcl`, every value resolved |
| `swf_pins.txt` | the pin order of `flow/swf_pins.txt`, copied |

`make handoff` also reads each SDC alone with the netlist and compares the slow model with the
block. The integration notes (`doc/integration.rst`) describe the views, the pins, the clocks and
resets and the open items that chip integration must know.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through detailed placement, the floorplan and scan check and its failing case, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the scan shift simulation,
the four-state reset check and its failing case, and the stop-restart simulation on the RTL with
its failing case. It ends with a count of passes and failures, and takes about ten minutes on a
clean clone.

The whole sign-off is:

    make signoff

It rebuilds every stage to the final GDS where its inputs changed, the ECO stage included, runs
`signoff run signoff/swf.toml` (`SIGNOFF_ARGS=--record` writes its figures to `runs/signoff.csv`),
then the scan shift simulation on the final netlist, the four-state reset check, the clock report
in both modes and at both corners, and the stop-restart simulation on the RTL and the final
netlist. It ends with one summary line and fails if any step fails. From a clean checkout it takes
about an hour, most of it in the DRC.

| Target | What it does |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, pins, scan swap, power grid, placement and scan stitching |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees, routing, the ECO stage on the routed database and the merged GDS |
| `make layout` | the GDS, the clock report and the layout picture |
| `make clock-report` | skew and insertion of every tree, both modes, both corners |
| `make stop-restart` | the stop-restart simulation, 20 seeds on the RTL and on the final netlist |
| `make handoff` | the hand-off views in `build/flow/handoff/` and their checks |
| `make cell-classes RUN=name` | the final layout's cells by class (`runs/cells.rst`) |
| `make worst-paths` | worst paths and port budgets of the last whole sign-off run (`runs/paths.rst`) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes.

The project needs the installed `signoff` command, which is its sign-off, and the four programs
named in `tools/README.rst`, which says which program runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT`.
