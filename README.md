# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 28,720 synthesized cells in release 1.4 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst`, the hand-off in the
integration notes (`doc/integration.rst`) and releases 1.0 to 1.3 in the release history
(`doc/release_history.rst`). The programs that run each step are named in `tools/README.rst`.

![Routed layout of release 1.4](doc/layout.png)

## Status

Release 1.4 is the current release and is signed off. It is a new layout on the outline, pins,
pin shapes and pin order of 1.3, and drops in for 1.3 at the chip. It fixes two findings of the
review of 1.3: a fall of `rst_core_n` and a lost `tx_clk` now drop the transmit frame in flight,
with every transmit pin at 0 within 4.0 ns and no `tx_clk` edge (row V13), and the stale-word
hold of each transmit buffer is ordered by `clk_core` edges (row V4). A metal-only change of 1.3
did not fit the spare cells (`runs/eco_study_1_4.rst`).

`make signoff` on a clean clone of commit e20ba33, with `--record`, built the layout from the
committed files (final DEF md5 d5eb72e6..., filled GDS md5 7de183d3...), ran both configurations
of 1.4 and every project step, and ended:

    make signoff: 11 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_4: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_4_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

`signoff run signoff/swf_1_4.toml --release` in that clone, with the lock in place, ended:

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 175 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_4: 31 passed; not applicable: rebuilt, levels, faults

It took 72 minutes for `make signoff` and 10 for the release run (`runs/signoff.rst`, which also
gives the two clean runs before it that did not pass).

The release configuration (`signoff/swf_1_4.toml`) holds what the block owns, its `drc` and `lvs`
reading the filled GDS, and holds ports, pins, pin order and outline to the 1.3 layout that `make
release RELEASE=1.3` builds. The density configuration (`signoff/swf_1_4_density.toml`) runs every
check again with the kit's density rules and stays OPEN on TM2.c alone, the chip's TopMetal2
rule, which stands in `signoff/pending` as a `tool:` row keyed to it. The fill script's own check
(no TopMetal2 shape, every other layer within the kit's densities) stands in at the block.

The three new tests fail on the 1.3 RTL and pass on the 1.4 RTL and final netlist
(`runs/transmit_reset_tests.rst`), the testbench changed only where the specification did
(`runs/testbench_1_4.rst`), and the RTL is proved equal to 1.3 register by register outside the
37 changed registers while no reset is asserted (`runs/rtl_proof_1_3.rst`). Releases 1.0 to 1.3
build from their release commits with `make release RELEASE=...`.

## Targets and results

Figures of 1.4 come from the release configuration's run of that `make signoff` (worst paths and
port budgets in `runs/paths.rst`, figures in `runs/signoff.csv`), its clock report, `make
reset-paths` and `make fill-timing` on the same run. Figures of 1.3 come from the release history
(section Release 1.3). Port budgets give the worst slack of each interface over the three corners
of the functional mode.

| Target | Specification | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 | +0.411 ns (functional), +3.981 ns (shift) | +0.453, +3.646 | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.071 ns (functional), +0.053 ns (shift) | +0.079, +0.066 | sign-off `slack` |
| Setup and hold with the fill's capacitance | slack >= 0 | setup +0.313 ns (functional, slow), hold +0.064 ns (shift, fast) | setup +0.347, hold +0.080 | `make fill-timing` |
| Transmit drop to the pins, slow corner | 4.0 ns (interface note) | 1.423 ns to spare from `rst_core_n`, 1.899 ns from `tx_lost` | no bound (pins held until four `tx_clk` edges) | sign-off `slack`, `make reset-paths` |
| Recovery, both corners | slack >= 0 | +3.829 ns slow, +6.024 ns fast | +3.263, +5.667 | `runs/paths.rst` |
| Removal, both corners | slack >= 0 | +0.587 ns slow, +0.202 ns fast | +0.565, +0.196 | `runs/paths.rst` |
| Line port budgets (3.2 ns, 0.3 ns min input) | slack >= 0 | inputs +2.805 setup, +0.410 hold; outputs +2.018 setup (data), +0.347 hold | +3.213, +0.482; +3.058, +0.183 | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | inputs +0.451 setup (`host_out_tready`), +0.071 hold; outputs +2.011 setup, +0.261 hold | +1.263, +0.220; +2.101, +0.264 | `runs/paths.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +2.392 setup, +0.178 hold; outputs +5.552 setup, +0.266 hold | +2.761, +0.286; +5.529, +0.257 | `runs/paths.rst` |
| Clock skew per domain, every sink | 0.6 ns | 0.571 ns slow, 0.249 ns fast (`clk_core`, the widest) | 0.491, 0.234 | `make clock-report` |
| Skew across `clk_core` and `clk_cfg`, every sink | 0.6 ns | 0.571 ns slow, 0.249 ns fast | 0.491, 0.234 | `make clock-report` |
| Skew of `clk_test`, shift mode, goal of 1.3 | 0.6 ns; goal 0.45 ns | 0.421 ns (sign-off's measure); 0.571 ns over every sink | 0.372; 0.491 | sign-off `clock_skew_ns`, `make clock-report` |
| SRAM clock lead over the registers' mean | inside the skew window | 0.414 ns slow, 0.183 ns fast | 0.306, 0.153 | `make clock-report` |
| Clock insertion, slow corner | 3.0 ns | 2.12 ns mean, 2.20 ns latest sink | 2.12, 2.20 | sign-off `clock_latency_ns`, `make clock-report` |
| Clock slew at the registers, typical corner | 150 ps (sign-off) | 108 ps | 108 | sign-off `clocks` |
| Cut-through latency | 190 ns | 140 ns | 140 | bench `latency` |
| Decision per line port | 89 core cycles | 18 cycles or fewer | 18 | bench `workload` |
| Static IR drop per rail | 3% | 0.16% (1.89 mV) | 0.14% | sign-off `ir` |
| Utilization | 52% | 50.1% in the outline of 1.1 | 50.2% | sign-off `placement` |
| Outline, pins, pin shapes, pin order | those of 1.3 | equal | equal to 1.2 | sign-off `frozen` |
| Standard cells | about 31,000 | 28,720 synthesized, 36,458 placed without fill and spares | 28,569; 36,750 | sign-off `size`, `runs/cells.rst` |
| Placed cells, goal of 1.2 | 37,500 | 36,826 with the 368 spare cells | 37,118 | sign-off `goals` |
| Power on the workload, goal of 1.2 | 46.0 mW | 35.4 mW over 53 us, typical corner | 35.6 | sign-off `power`, `goals` |
| Stop-restart, every receive clock and `tx_clk` five times | no loss, forwarding within 2 us | 20 seeds on the RTL and 20 on the final netlist, 400 stops each, no loss, worst recovery 616 ns | 20 and 20 seeds, no loss, 616 ns | `make stop-restart` |
| Transmit pins in a reset without `tx_clk` | at 0 within 4.0 ns | 8 of 8 seeds on the RTL and on the final netlist; 1.3 fails 8 of 8 | fails | `make tx-drop`, `make tx-drop-1.3` |
| Stale word, reset skewed up to a `clk_core` period | none | 0 pointer changes in 8 seeds on the RTL and 8 on the final netlist; 1.3 fails 8 of 8 | 4,747 changes, 8 stale words | `make stale-word-skew`, `make stale-word-skew-1.3` |
| DRC and LVS | clean | clean on the filled GDS; with the density rules every rule passes but TM2.c | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 97.0% lines, 95.4% branches | 97.0%, 95.3% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; survivors 17 and 100, proved invisible at the outputs | 29, 19 | sign-off `mutants`, `make mutant-proofs` |

Hold is the tightest margin, 0.053 ns in shift and 0.071 ns in the functional mode at the fast
corner, both on the host stream input `host_in_tdata[17]`. Over every sink, `clk_core` spreads
0.571 ns at the slow corner, 29 ps under the bound, with the SRAM branch leading the registers'
mean by 0.414 ns.

## Open items

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It is
  the one open item of the density configuration; it was run again in this release and failed as
  before, and the chip must fill TopMetal2 over the block (`doc/integration.rst`, section Fill).
- The drop bound is timed in the functional mode only. In the shift mode the specification's
  output budget of 8.0 ns on every pin exceeds its longest bound of 7.5 ns, so `rst_core_n` is
  blocked there and the lost decision's path has the shift budget (review row X4).
- At a `tx_clk` edge within the drop bound the MAC can sample any mix of old values and 0
  (review row X6). A dropped frame ends without `txN_end`, and the MAC must discard it.
- The RTL proof against 1.3 holds `rst_core_n` high, `tx_lost` low and the drop synchronizers
  released, cuts the 37 changed registers and makes no claim from reset. The renaming of 99 flops
  to their 1.3 names is our own step (`runs/rtl_proof_1_3.rst`).
- The skew tests model the skew at reset assertion only, and for `core_down` and `write_live`
  only; the netlist runs carry no delays, so the 4.0 ns bound rests on timing sign-off. The
  netlist skew run holds the late flop's output net, which is stricter than the design for
  `core_down` (`runs/transmit_reset_tests.rst`).
- On the release 1.4 layout the four-state check leaves `scan_out[4]` and `scan_out[5]` unknown
  after reset, since those chains end on SRAM read data registers. The flow now ends no chain on
  such a register, and the rebuilt layout passes the check, which `make signoff` runs on the final
  netlist. That layout has had no whole sign-off run (`runs/four_state_scan_out.rst`).
- A reset stomp passes the unpacker's underrun path, so `underrun_toggle` can toggle once before
  the domain reset clears it. The core side masks it with `port_down`.
- The synchronizer check is structural. It lets a clock-gate latch sample a reset only where every
  register behind the gate is cleared by that reset, it takes a FIFO word as qualified if a second
  stage of its domain is anywhere in the sampling cone, and it reads flat netlists only.
- The repairs keep every buffer that they insert (review row V8). The registers' power beyond the
  clock edge is about 1.5 mW above 1.1 (`runs/register_power.rst`); its fix is not made.
- The fill is in the GDS only, so sign-off extracts the layout without it, and the timing models
  hold no fill. Its effect on timing is an estimate from the extraction rules' tables on every
  routed signal net, not on via landing pads or cell pins (`runs/fill_timing.rst`).
- Mutant 17 is proved on its unit (`swf_reset_ctrl`) only. The timing models cover the functional
  mode only. The chip's antenna check must use the areas in the abstract (`doc/integration.rst`,
  section Antennas).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through detailed placement with the floorplan check, equivalence of the placed netlist with the
RTL and the early sign-off, the scan shift simulation, the four-state check (also on the placed
netlist), stop-restart on the RTL, the stale-word tests with and without reset skew, the transmit
drop test, the failing cases of each check on a bad input or on the 1.2 or 1.3 RTL, and the
synchronizer check. It ends with a count of passes and failures, and took 500 s on a clean clone
of commit aa1a495 with an empty HOME (21 passed).

The whole sign-off of the tree's release is `make signoff`. It builds the layout to its final
filled GDS, builds release 1.3 from its release commit (the start of the frozen check), runs the
release configuration, which must end SIGNOFF PASS, and the density configuration, which ends OPEN
on TM2.c and is counted as open, then the scan shift simulation, the four-state check (also on the
final netlist), the clock report, stop-restart (20 seeds on the RTL and 20 on the final netlist),
the synchronizer check, the stale-word tests, the transmit drop test on the final netlist and the
RTL proof against 1.3. `SIGNOFF_ARGS=--record` writes the figures of both configurations to
`runs/signoff.csv`.

| Command | What it does |
|---|---|
| `make layout` | the layout in `build/flow`, its clock report and picture |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the stages of the layout, `make gds` with the fill |
| `make release RELEASE=1.3` (or `1.2`, `1.1`, `1.0`) | that release's commit exported into `build/release-COMMIT` and its own `make layout` run there (`RELEASE_RUN=signoff` or `handoff` for those) |
| `make handoff`, `make handoff-fails` | the hand-off views in `build/flow/handoff/`, their checks, and the checks' failing cases |
| `make tx-drop`, `tx-drop-netlist`, `tx-drop-1.3` | the transmit drop test on the RTL, the final netlist and the 1.3 RTL |
| `make stale-word`, `stale-word-skew`, `stale-word-skew-netlist`, `stale-word-skew-1.3`, `stale-word-1.2` | the stale-word tests and their failing cases |
| `make xcheck`, `xcheck-stopped-1.3` | the four-state check, with `tx_clk` running and stopped, and its failing case on 1.3 |
| `make xcheck-placed`, `make xcheck-final` | the four-state check of the placed and the final netlist |
| `make stop-restart`, `make scan-shift-final`, `make check-sync-stages` | stop-restart, scan shift and the synchronizer check |
| `make rtl-proof-1.4`, `rtl-proof-1.4-fails` | the proof of the RTL against 1.4 and its bad copies (`runs/rtl_proof_1_4.rst`; earlier rounds: `rtl-proof-1.3`, `rtl-proof-1.2`, `rtl-proof`) |
| `make eco-study` | the spare-cell study of 1.4 on the 1.3 layout |
| `make study-150`, `study-150-fails` | the 150 MHz timing study of a run of `signoff/swf_150.toml --only timing` (default `build/signoff/swf_150-study`), and its failing cases |
| `make reset-paths`, `make fill-timing`, `make worst-paths`, `make cell-classes` | records from a whole sign-off run: reset skew and drop paths, the fill's timing, worst paths, cells by class |
| `make clock-report`, `make mutant-proofs` | skew over every sink in both modes; the proofs of the surviving mutants |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes. The project needs the installed `signoff` command, which is its sign-off,
and the four programs named in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
