# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 28,901 synthesized cells in release 1.5 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst`, the hand-off in the
integration notes (`doc/integration.rst`) and releases 1.0 to 1.4 in the release history
(`doc/release_history.rst`). The programs that run each step are named in `tools/README.rst`.

![Routed layout of release 1.5](doc/layout.png)

## Status

Release 1.5 is the current release and is signed off at 133.3 MHz. Its function holds at any core
clock period from 6.667 to 7.5 ns once the host writes `BYTE_TIME` (0x024) for its period: the
gate check knows a byte's time on the wire, the host port is paced to the line at every period,
and `host_out_tready` reaches four flops (interface note, section Core clock period). It is a new
layout on the outline, pins, pin shapes and pin order of 1.4, and drops in for 1.4 at the chip.
The 150 MHz grade is timed on the same layout as a study, not signed off.

`make signoff` on a clean clone of commit d4388d8, with `--record`, built the layout from the
committed files (final DEF md5 322ba6a6..., filled GDS md5 74124294...), ran both configurations
of 1.5 and every project step, and ended:

    make signoff: 16 passed, 0 failed, 1 open (open: signoff-density)
    release: SIGNOFF PASS swf_1_5: 30 passed; not applicable: rebuilt, levels, faults, record
    density: SIGNOFF OPEN swf_1_5_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

`signoff run signoff/swf_1_5.toml --release` in that clone, with the lock in place, ended:

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 190 s
    PASS  lvs          10 of 10 items passed, 577 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_5: 31 passed; not applicable: rebuilt, levels, faults

The release configuration (`signoff/swf_1_5.toml`) holds ports, pins, pin order and outline to
the 1.4 layout that `make release RELEASE=1.4` builds, and keeps the goals of 1.4. The density
configuration (`signoff/swf_1_5_density.toml`) runs every check again with the kit's density
rules and stays OPEN on TM2.c alone, the chip's TopMetal2 rule, which stands in `signoff/pending`
as a `tool:` row keyed to it; the fill script's own check stands in at the block.
`signoff run signoff/swf_150.toml --only function` passes with the testbench at 6.667 ns.

The new tests fail on release 1.4 at 6.667 ns and pass on 1.5 at 6.667, 7.0 and 7.5 ns
(`runs/testbench_1_5.rst`); stop-restart, the transmit drop and the stale-word tests pass at both
grades on the RTL and the final netlist. The RTL is proved equal to 1.4 register by register
outside the 288 changed registers, with `BYTE_TIME` at its reset value (`runs/rtl_proof_1_4.rst`).
Releases 1.4, 1.3, 1.2 and 1.1 (which is also 1.0's commit) were built again from their release
commits by `make release` on d4388d8.

## Targets and results

Figures of 1.5 come from the release configuration's run of that `make signoff` (worst paths and
port budgets in `runs/paths.rst`, figures in `runs/signoff.csv`) and the project steps on the same
layout. Figures of 1.4 come from the release history (section Release 1.4). Port budgets give the
worst slack of each interface over the three corners of the functional mode.

| Target | Specification | Release 1.5 | Release 1.4 | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0 | +1.231 ns (functional), +3.730 ns (shift) | +0.411, +3.981 | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.086 ns (functional), +0.075 ns (shift) | +0.071, +0.053 | sign-off `slack` |
| Setup and hold with the fill's capacitance | slack >= 0 | setup +1.174 ns, hold +0.078 ns | +0.313, +0.064 | `make fill-timing` |
| Transmit drop to the pins, slow corner | 3.4 ns (4.0 ns in 1.4) | 1.653 ns to spare from `rst_core_n`, 2.001 ns from `tx_lost` | 1.423, 1.899 against 4.0 ns | sign-off `slack`, `runs/study_150.rst` |
| Recovery, removal | slack >= 0 | recovery +3.988 slow, +6.055 fast; removal +0.569 slow, +0.197 fast | +3.829, +6.024; +0.587, +0.202 | `runs/paths.rst` |
| Line port budgets | slack >= 0 | inputs +2.926 setup, +0.450 hold; outputs +2.480 setup (data), +0.251 hold | +2.805, +0.410; +2.018, +0.347 | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | `host_out_tready` +1.580 setup; inputs +0.176 hold; outputs +1.942 setup, +0.320 hold | +0.451; +0.071; +2.011, +0.261 | `runs/paths.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +3.252 setup, +0.234 hold; outputs +5.705 setup, +0.227 hold | +2.392, +0.178; +5.552, +0.266 | `runs/paths.rst` |
| Spread of `clk_core` over every sink, slow corner | 0.6 ns; 0.50 ns aimed | 0.432 ns (fast corner 0.243 ns) | 0.571 | `make clock-report` |
| SRAM clock lead over the registers' mean | inside the skew window | 0.277 ns slow, 0.145 ns fast | 0.414 | `make clock-report` |
| Skew, sign-off's measure (goal 0.45 ns) | 0.6 ns | 0.367 ns | 0.421 | sign-off `clock_skew_ns`, `goals` |
| Clock insertion, slow corner | 3.0 ns | 2.159 ns mean | 2.121 | sign-off `clock_latency_ns` |
| Clock slew at the registers | 150 ps | 106 ps | 108 | sign-off `clocks` |
| Cut-through latency | 190 ns | 139 ns at 7.5 ns, 125 ns at 6.667 ns | 140 | bench `latency` |
| Decision per line port | floor(672 ns / T): 89 cycles at 7.5 ns, 100 at 6.667 ns | 18 cycles at 7.5 ns, 19 at 6.667 ns | 18 | bench `workload` |
| Recovery after a clock stop, bench | 2 us | 613 ns at 7.5 ns, 595 ns at 6.667 ns | 613 | bench `clock_stop` |
| Static IR drop per rail | 3% | 0.068% (0.82 mV) | 0.16% | sign-off `ir` |
| Utilization | 52% | 50.3% | 50.1% | sign-off `placement` |
| Outline, pins, pin shapes, pin order | those of 1.4 | equal | equal to 1.3 | sign-off `frozen` |
| Standard cells | about 31,000 | 28,901 synthesized, 37,004 placed without fill and spares | 28,720; 36,458 | sign-off `size`, `runs/cells.rst` |
| Placed cells, goal | 37,500 | 37,388 with the 384 spare cells | 36,826 | sign-off `goals` |
| Power on the workload, goal | 46.0 mW | 35.0 mW over 53 us, typical corner | 35.4 | sign-off `power`, `goals` |
| Stop-restart, 20 seeds on the RTL and 20 on the final netlist | no loss, forwarding within 2 us | 400 stops each, no loss; worst 614 ns at 7.5 ns, 598 ns at 6.667 ns | 616 ns at 7.5 ns | `make stop-restart` |
| Transmit pins in a reset without `tx_clk` | at 0 within 3.4 ns | 8 of 8 seeds on the RTL and the final netlist at 7.5 and 6.667 ns | 8 of 8 at 4.0 ns | `make tx-drop` |
| Stale word, reset skewed up to a core period | none | 0 pointer changes, 8 seeds on the RTL and 8 on the final netlist, at both periods | none | `make stale-word-skew` |
| DRC and LVS | clean | clean on the filled GDS; with the density rules every rule passes but TM2.c | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 97.2% lines, 95.6% branches | 97.0%, 95.4% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 29, 19 | sign-off `mutants` |

## The 150 MHz study

This is a study, not a sign-off. `signoff run signoff/swf_150.toml --only timing` on the final 1.5
layout (the same DEF as above) passed its 8 timing checks: setup +0.398 ns at the slow corner with
no failing endpoint, hold +0.075 ns, `host_out_tready` +0.747 ns, the drops +1.653 and +2.001 ns
against 3.4 ns at the pins, every crossing and asynchronous input 2.0 ns or more under 6.667 ns.
The 1.4 layout missed by 0.422 ns on 8 endpoints. The worst paths run from the host port's ingress
to the crossbar's output registers and to the arbiter's store bookkeeping; the run record
(`runs/study_150.rst`) lists them with a picture and the changes proposed for the next release.
The layout was built and repaired at 7.5 ns, and a new layout can move these paths.

## Open items

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It
  is the one open item of the density configuration; it was run again in this release and failed as
  before, and the chip must fill TopMetal2 over the block (`doc/integration.rst`, section Fill).
- The drop bound is timed in the functional mode only. In the shift mode the specification's
  output budget of 8.0 ns on every pin exceeds its longest bound, so `rst_core_n` is blocked there
  and the lost decision's path has the shift budget (review row X4).
- The placed-cell goal has 112 cells to spare (37,388 of 37,500); part of that margin moves from
  one layout to the next (`runs/layout_1_5.rst`).
- The RTL proof against 1.4 cuts 288 registers and holds `BYTE_TIME` at 273, the host pace open and
  the host output buffer empty; the gate check, the pace and the buffer rest on simulation.
- Sign-off's mutant check runs the bench at one period, 7.5 ns in the release configuration and
  6.667 ns in `swf_150`. Survivor 22 (`pace_step = byte_time`) paces the host within the
  specification at both and is killed at 7.488 ns by `bench-pace-rounding-fails`. Survivor 19
  (`cycle_start_seen` without reset) cannot be seen at the ports, and survivor 99 (`read_hold` of
  receive port 2) hides in the bytes that the scoreboard leaves uncompared at the end of a frame cut
  by a port reset; no sharper test was written for it (`runs/testbench_1_5.rst`).
- On the 1.4 layout the four-state check left `scan_out[4]` and `scan_out[5]` unknown after reset,
  not `scan_out[2]` and `scan_out[5]`; no chain of 1.5 ends on a flop fed by an SRAM, and the check
  passes on the final netlist (`runs/four_state_scan_out.rst`).
- At a `tx_clk` edge within the drop bound the MAC can sample any mix of old values and 0 (review
  row X6). A dropped frame ends without `txN_end`, and the MAC must discard it.
- The fill is in the GDS only, so sign-off extracts the layout without it; its effect on timing is
  an estimate (`runs/fill_timing.rst`). The timing models cover the functional mode only, at
  133.3 MHz.
- The repairs keep every buffer that they insert (review row V8), and the synchronizer check is
  structural (it reads flat netlists only).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), a short
bench at 7.5 and 6.667 ns, the failing cases on release 1.4 at 6.667 ns and on the pace rounding,
the flow through detailed placement with the floorplan check, equivalence of the placed netlist
with the RTL and the early sign-off, the scan shift simulation, the four-state check, stop-restart
on the RTL at both periods, the stale-word and transmit drop tests at both periods, the failing
cases of each check on a bad input or an older release, and the synchronizer check. It ends with a
count of passes and failures. It took 655 s on a clean clone of commit 7c1e6f6 with an empty HOME
(30 passed); the commits after it change documents only.

The whole sign-off of the tree's release is `make signoff`. It builds the layout to its final
filled GDS, builds release 1.4 from its release commit (the start of the frozen check), runs the
release configuration, which must end SIGNOFF PASS, and the density configuration, which ends OPEN
on TM2.c and is counted as open, then the scan shift simulation, the four-state check (also on the
final netlist), the clock report, stop-restart, the stale-word and transmit drop tests at 7.5 and
6.667 ns on the RTL and the final netlist, the synchronizer check, the RTL proof against 1.4, the
function checks of `signoff/swf_150.toml` and the 150 MHz timing study. `SIGNOFF_ARGS=--record`
writes the figures of both configurations to `runs/signoff.csv`.

| Command | What it does |
|---|---|
| `make layout` | the layout in `build/flow`, its clock report and picture |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the stages of the layout, `make gds` with the fill |
| `make release RELEASE=1.4` (or `1.3` to `1.0`) | that release's commit exported into `build/release-COMMIT` and its own `make layout` run there (`RELEASE_RUN=signoff` or `handoff` for those) |
| `make handoff`, `make handoff-fails` | the hand-off views in `build/flow/handoff/`, their checks, and the checks' failing cases |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=6.667` | the whole testbench at a core period from 6.667 to 7.5 ns; `bench-short`, `bench-1.4-fails`, `bench-pace-rounding`, `bench-pace-rounding-fails` |
| `make grade-design`, `make check-grade-design` | `designs/swf_150.json` written from `design.json`, and its check |
| `make tx-drop`, `tx-drop-netlist` (`TX_DROP_PERIOD_NS=6.667`) | the transmit drop test on the RTL and the final netlist |
| `make stale-word`, `stale-word-skew`, `stale-word-skew-netlist` (`STALE_WORD_PERIOD_NS`) | the stale-word tests |
| `make stop-restart` (`STOP_RESTART_PERIOD_NS`) | stop-restart on the RTL and the final netlist |
| `make xcheck`, `make xcheck-placed`, `make xcheck-final` | the four-state check of the RTL, the placed and the final netlist |
| `make scan-shift-final`, `make check-sync-stages` | scan shift and the synchronizer check |
| `make rtl-proof-1.4`, `rtl-proof-1.4-fails` | the proof of the RTL against 1.4 and its bad copies (`runs/rtl_proof_1_4.rst`) |
| `make study-150`, `study-150-fails` | the 150 MHz study of a run of `signoff/swf_150.toml --only timing` (default `build/signoff/swf_150-study`), and its failing cases |
| `make reset-paths`, `make fill-timing`, `make worst-paths`, `make cell-classes` | records from a whole sign-off run: reset skew and drop paths, the fill's timing, worst paths, cells by class |
| `make clock-report`, `make mutant-proofs` | skew over every sink in both modes; the proofs of the surviving mutants of earlier releases |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes. The project needs the installed `signoff` command, which is its sign-off,
and the four programs named in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
