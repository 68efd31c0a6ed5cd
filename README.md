# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
150 MHz and 133.3 MHz, with 29,116 synthesized cells in release 1.6 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst`, the hand-off in the
integration notes (`doc/integration.rst`) and releases 1.0 to 1.5 in the release history
(`doc/release_history.rst`). The programs that run each step are named in `tools/README.rst`.

![Routed layout of release 1.6](doc/layout.png)

## Status

Release 1.6 is the current release. It is the 150 MHz grade: one layout, built, repaired and closed
at a core period of 6.667 ns, and signed off at 150 MHz (`signoff/swf_150.toml`) and at 133.3 MHz
(`signoff/swf_1_6.toml`) from the same final DEF and filled GDS. It drops in for 1.5 at the chip:
both configurations hold ports, pins, pin order and outline to the 1.5 layout that
`make release RELEASE=1.5` builds. Its margin at 6.667 ns comes from two changes of the design
(plan, section The 150 MHz grade): each crossbar output register is placed on its word multiplexer,
and each quarter of a crossbar output word has its own copy of the grant. A host frame that cuts
through now waits while its transmit buffer holds four words or more, and a `MAX_FRAME` or
`BYTE_TIME` write holds the gate checks until the new thresholds are ready (finding H1 of the
review; interface note, section Core clock period). No cycle is added at any port.

`make signoff` on a clean clone of commit 6a25c67, with `--record`, built the layout from the
committed files (final DEF md5 797110e2..., filled GDS md5 a6579e20...), ran both release configurations,
the density configuration and every project step, and ended:

    make signoff: 20 passed, 1 failed, 1 open (failed: handoff) (open: swf_1_6_density)
    swf_150: SIGNOFF PASS swf_150: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_6: SIGNOFF PASS swf_1_6: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_6_density: SIGNOFF OPEN swf_1_6_density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The failed step is the hand-off's own view check, 0.1 ps over its bound (see Open items).
`signoff run signoff/swf_150.toml --release` in that clone, with the lock in place, ended:

    PASS  frozen       4 of 4 items passed, 222 s
    PASS  lvs          10 of 10 items passed, 763 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_150: 31 passed; not applicable: rebuilt, levels, faults

and `signoff run signoff/swf_1_6.toml --release` there ended:

    PASS  frozen       4 of 4 items passed, 245 s
    PASS  lvs          10 of 10 items passed, 783 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_6: 31 passed; not applicable: rebuilt, levels, faults

The density configuration (`signoff/swf_1_6_density.toml`) runs every check again with the kit's
density rules and stays OPEN on TM2.c alone, the chip's TopMetal2 rule, which stands in
`signoff/pending` as a `tool:` row keyed to it; the fill script's own check stands in at the block.
Power and IR drop at 150 MHz are the `swf_150` run's figures, with the bench at 6.667 ns.

The tests of finding H1 fail on release 1.5 and pass on 1.6 (`make host-overrun`,
`host-overrun-smallest`, `gate-rewrite`, `gate-rewrite-landing`, each with its `-fails` case, in
CI; `runs/testbench_1_6.rst`). The landing test found one check of the first 1.6 RTL made with the
old threshold, in the cycle after the write landed, and the RTL was fixed (commit 312feb3). The RTL
is proved equal to 1.5 register by register outside the registers of the two fixes, with the room
hold off and the cut-through thresholds valid, and the crossbar change is proved to change no
register and no port (`runs/rtl_proof_1_6.rst`). Stop-restart, the transmit drop and the
stale-word tests pass at 6.667 and 7.5 ns on the RTL and the final netlist, and once on the RTL at
7.0 ns. Releases 1.5 to 1.1 build from their release commits by `make release`.

## Targets and results

Figures come from the two release configurations' runs of that `make signoff` (worst paths and port
budgets in `runs/paths.rst` and `runs/paths_133mhz.rst`, figures in `runs/signoff.csv`) and the
project steps on the same layout. Figures of 1.5 come from the release history (section Release
1.5), where 1.5 was built at 7.5 ns and timed at 150 MHz as a study. Port budgets give the worst
slack of each interface over the three corners of the functional mode.

| Target | Specification | 1.6 at 150 MHz | 1.6 at 133.3 MHz | 1.5 at 133.3 MHz | Source |
|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV | slack >= 0; 0.20 ns at 150 MHz (goal) | +0.524 ns on `clk_core`, +2.999 ns (shift) | +1.357 ns on `clk_core`, +3.832 ns (shift) | +1.231, +3.730 | sign-off `slack`, `goals` |
| Hold, fast corner | slack >= 0 | +0.089 ns (functional), +0.085 ns (shift) | the same | +0.086, +0.075 | sign-off `slack` |
| Setup and hold with the fill's capacitance | slack >= 0; 0.10 ns at 150 MHz | setup +0.470 ns, hold +0.091 ns, at 6.667 ns | setup +0.628 ns (the drop), hold +0.091 ns, at 7.5 ns | +1.174, +0.078 (at 7.5 ns) | `make fill-timing` |
| Transmit drop to the pins, slow corner | 3.4 ns | 0.699 ns to spare from `rst_core_n` | the same | 1.653 | sign-off `slack`, `runs/paths.rst` |
| Recovery, removal | slack >= 0 | recovery +3.039 slow, +5.174 fast; removal +0.558 slow, +0.194 fast | recovery +3.872 slow, +6.007 fast; removal the same | +3.988, +6.055; +0.569, +0.197 | `runs/paths.rst` |
| Line port budgets | slack >= 0 | inputs +2.459 setup, +0.438 hold; outputs +0.356 hold | the same | +2.926, +0.450; +0.251 | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | `host_out_tready` +1.267 setup; inputs +0.107 hold; outputs +1.242 setup, +0.265 hold | +2.100; +0.107; +2.075, +0.265 | +1.580; +0.176; +1.942, +0.320 | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +1.698 setup, +0.158 hold; outputs +3.970 setup, +0.295 hold | +3.364, +0.158; +5.636, +0.295 | +3.252, +0.234; +5.705, +0.227 | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| Spread of `clk_core` over every sink, slow corner | 0.6 ns; 0.50 ns aimed | 0.468 ns, 7.0% of the period (fast corner 0.216 ns) | 0.468 ns, 6.2% of the period | 0.432 | `make clock-report` |
| SRAM clock lead over the registers' mean | inside the skew window | 0.281 ns slow (4.2% of the period), 0.137 ns fast | 0.281 ns (3.7%) | 0.277 | `make clock-report` |
| Skew, sign-off's measure (goal 0.45 ns) | 0.6 ns | 0.448 ns | 0.448 ns | 0.367 | sign-off `clock_skew_ns`, `goals` |
| Clock insertion, slow corner | 3.0 ns | 2.092 ns mean | the same | 2.159 | sign-off `clock_latency_ns` |
| Clock slew at the registers | 150 ps | 109 ps | the same | 106 | sign-off `clocks` |
| Cut-through latency | 190 ns | 125 ns | 139 ns | 139 (7.5 ns), 125 (6.667 ns) | bench `latency` |
| Decision per line port | floor(672 ns / T): 100 cycles at 6.667 ns, 89 at 7.5 ns | 19 cycles | 18 cycles | 18, 19 | bench `workload` |
| Recovery after a clock stop, bench | 2 us | 595 ns | 614 ns | 613, 595 | bench `clock_stop` |
| Static IR drop per rail | 3% | 0.113% (1.36 mV) | 0.100% (1.20 mV) | 0.068% | sign-off `ir` |
| Utilization | 52% | 50.3% | the same | 50.3% | sign-off `placement` |
| Outline, pins, pin shapes, pin order | those of 1.5 | equal | equal | equal to 1.4 | sign-off `frozen` |
| Standard cells | about 31,000 | 29,116 synthesized, 37,228 placed without fill and spares | the same | 28,901; 37,004 | sign-off `size`, `runs/cells.rst` |
| Placed cells, goal | 38,000 (37,500 in 1.5) | 37,612 with the 384 spare cells | the same | 37,388 | sign-off `goals` |
| Power on the workload, goal | 46.0 mW | 38.8 mW, bench at 6.667 ns, typical corner | 35.1 mW, bench at 7.5 ns | 35.0 | sign-off `power`, `goals` |
| Stop-restart, 20 seeds on the RTL and 20 on the final netlist | no loss, forwarding within 2 us | 400 stops each, no loss; worst 598 ns on both | 400 stops each, no loss; worst 629 ns on both | 614 ns, 598 ns | `make stop-restart` |
| Transmit pins in a reset without `tx_clk` | at 0 within 3.4 ns | 8 of 8 seeds on the RTL and the final netlist | 8 of 8 on both | 8 of 8 at both | `make tx-drop` |
| Stale word, reset skewed up to a core period | none | 0 pointer changes, 8 seeds on the RTL and 8 on the final netlist | the same | none | `make stale-word-skew` |
| Host frame at a wrong `BYTE_TIME` (H1) | whole, or stomped and counted | whole at 273 and at 1 (1.5: short, no error) | whole at 273 | short, no error, at 6.667 ns | `make host-overrun`, `host-overrun-smallest` |
| Gate checks after a `BYTE_TIME` or `MAX_FRAME` write (H1) | no check with the old value | 0 frames outside their window of 88 and 60 (1.5: 52 and 36) | not run at 7.5 ns | overruns of 0.58 to 0.74 us | `make gate-rewrite`, `gate-rewrite-landing` |
| DRC and LVS | clean | clean on the filled GDS; with the density rules every rule passes but TM2.c | the same | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 97.7% lines, 96.1% branches | 97.1%, 95.5% | 97.2%, 95.6% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | the same | 28, 19 | sign-off `mutants` |

## Open items

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It
  is the one open item of the density configuration; it was run again in this release and failed as
  before, and the chip must fill TopMetal2 over the block (`doc/integration.rst`, section Fill).
- The hand-off's own view check misses its 5 ps bound by 0.1 ps at `cfg_awaddr[10]` and `[11]`
  (setup at the slow corner, at both grades), so the `handoff` step of `make signoff` fails. The
  model is the pessimistic side. The cause was not traced and the bound stays
  (`runs/handoff_1_6.rst`).
- Sign-off's `clock_skew_ns` is 0.448 ns against the goal of 0.45 ns, and the spread moved by up to
  0.23 ns between layouts of one RTL (`runs/layout_1_6.rst`). The placed-cell goal has 388 cells to
  spare.
- The transmit drop has 0.699 ns to spare against 3.4 ns at both grades (1.653 ns in 1.5): the path
  from the `rst_core_n` pin crosses the core through eight slew buffers, and three hold buffers
  stand before a transmit pin.
- The RTL proof against 1.5 holds the room hold off and the cut-through thresholds valid, and cuts
  the window flags and the stored clients' flags: the hold, the refused checks after a write and
  the write's decode rest on the tests. The tests of finding H1 ran on the RTL only, and the gate
  rewrite tests at 6.667 ns only. The bounds of 64 and 157 cycles after a write are not tested
  tightly.
- Survivors 20 (`cycle_start_seen` without reset) and 99 (`read_hold` of receive port 2) of
  sign-off's mutant draw are proved equal to the design at every pin by the equivalence checker
  (`make mutant-proofs`), so no test can kill them. Survivor 23 (`pace_step = byte_time`) is killed
  at 7.488 ns by `bench-pace-rounding-fails`.
- The drop bound is timed in the functional mode only. In the shift mode the specification's
  output budget of 8.0 ns on every pin exceeds its longest bound (review row X4). At a `tx_clk`
  edge within the drop bound the MAC can sample any mix of old values and 0 (review row X6).
- The fill is in the GDS only, so sign-off extracts the layout without it; its effect on timing is
  an estimate (`runs/fill_timing_150mhz.rst`, `runs/fill_timing_133mhz.rst`). The timing models
  cover the functional mode only.
- Hold repair keeps every buffer that it inserts, and the synchronizer check is structural (it reads
  flat netlists only).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks of `swf_1_6` (lock, design, bench, coverage,
mutants), a short bench at 7.5 and 6.667 ns, the failing cases on release 1.4 at 6.667 ns and on
the pace rounding, the host overrun and gate rewrite tests with their failing cases on release 1.5,
the flow through detailed placement with the floorplan check, equivalence of the placed netlist with
the RTL and the early sign-off at both grades, the scan shift simulation, the four-state check,
stop-restart on the RTL at both periods, the stale-word and transmit drop tests at both periods, the
failing cases of each check on a bad input or an older release, and the synchronizer check. It ends
with a count of passes and failures. It took 1,008 s on a clean clone of commit b407780 with an empty
HOME (38 passed, 808 s on 6a25c67); the commits after it change documents only.

The whole sign-off of the tree's release is `make signoff`. It builds the layout to its final
filled GDS, builds release 1.5 from its release commit (the start of the frozen check), runs both
release configurations, `swf_150` and `swf_1_6`, each of which must end SIGNOFF PASS, and the
density configuration, which ends OPEN on TM2.c and is counted as open. It then runs the scan shift
simulation, the four-state check, the clock report, the synchronizer check, the RTL proofs of 1.6,
the host overrun and gate rewrite tests, the fill's timing at both grades, stop-restart, the
stale-word and transmit drop tests at 6.667 and 7.5 ns on the RTL and the final netlist, and the
hand-off at both grades with its failing cases. `SIGNOFF_ARGS=--record` renews the rows of each
configuration in `runs/signoff.csv`, each under its own name.

| Command | What it does |
|---|---|
| `make layout` | the layout in `build/flow` at `CORE_PERIOD` (6.667 ns), its clock report and picture |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the stages of the layout, `make gds` with the fill |
| `make release RELEASE=1.5` (or `1.4` to `1.0`) | that release's commit exported into `build/release-COMMIT` and built there without the exported core period (`RELEASE_RUN=signoff` or `handoff` for those) |
| `make handoff`, `make handoff-fails` | the hand-off views in `build/flow/handoff/`, one set with a folder for each grade, their checks at both grades, and the checks' failing cases |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=6.667` | the whole testbench at a core period from 6.667 to 7.5 ns; `bench-short`, `bench-1.4-fails`, `bench-pace-rounding`, `bench-pace-rounding-fails` |
| `make host-overrun`, `host-overrun-smallest`, `gate-rewrite`, `gate-rewrite-landing` | the tests of finding H1, each with a `-fails` target on release 1.5 |
| `make rtl-proof-1.5`, `make rtl-proof-crossbar` | the RTL proofs of 1.6 and their `-fails` bad copies (`runs/rtl_proof_1_6.rst`) |
| `make tx-drop`, `tx-drop-netlist` (`TX_DROP_PERIOD_NS`) | the transmit drop test on the RTL and the final netlist |
| `make stale-word`, `stale-word-skew`, `stale-word-skew-netlist` (`STALE_WORD_PERIOD_NS`) | the stale-word tests |
| `make stop-restart` (`STOP_RESTART_PERIOD_NS`) | stop-restart on the RTL and the final netlist |
| `make xcheck`, `make xcheck-placed`, `make xcheck-final` | the four-state check of the RTL, the placed and the final netlist |
| `make scan-shift-final`, `make check-sync-stages` | scan shift and the synchronizer check |
| `make path-families` (`FAMILY_RUN`), `make study-150` (`STUDY_RUN`) | the worst path of each family, and the 20 worst paths with a picture, from a sign-off run at 6.667 ns |
| `make fill-timing`, `make reset-paths`, `make worst-paths`, `make cell-classes` | records from whole sign-off runs: the fill's timing at each grade, reset skew and drop paths, worst paths, cells by class |
| `make clock-report`, `make mutant-proofs` | skew, insertion and slew over every sink in both modes with the spread as a share of each grade's period; the proofs of the surviving mutants |
| `make grade-design`, `make check-grade-design` | `designs/swf_150.json` written from `design.json`, and its check |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes. The project needs the installed `signoff` command, which is its sign-off,
and the four programs named in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
