# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
150 MHz and 133.3 MHz, with 29,034 synthesized cells in release 1.8 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst`, the hand-off in the
integration notes (`doc/integration.rst`) and releases 1.0 to 1.7 in the release history
(`doc/release_history.rst`). The programs that run each step are named in `tools/README.rst`.

![Routed layout of release 1.8](doc/layout.png)

## Status

Release 1.8 is the current release. It mends six faults of the 1.7 RTL (design review, section
Faults of release 1.7): a host broadcast that one line port starts late no longer runs dry on the
others, a write of a much smaller `BYTE_TIME` no longer stomps a host frame in flight, `STOMPS`
counts a stomped frame once, the control slave takes `rst_cfg_n` and `rst_core_n` without reset
crossings that could change a register or lose a response, and it takes no access behind the core
at a `clk_cfg` edge at which `rst_core_n` is low. `ID` reads 0x5357_4603 (interface note, section
Revision). Each fault has a test that fails on the 1.7 RTL and passes on 1.8, and the two reset
crossings a structural check that finds them in the 1.7 netlist (run record
`runs/faults_1_7.rst`).

The mends reach the host parser, the transmit ports, the egress, the top and the control slave, so
1.8 is a new layout of `rtl/`, made by `make layout` in `build/flow` at 6.667 ns with the
floorplan, pins, constraints and flow of 1.6 (run record `runs/layout_1_8.rst`). It drops in for
1.7 at the chip: both release configurations, `signoff/swf_1_8_150.toml` (150 MHz) and
`signoff/swf_1_8.toml` (133.3 MHz), hold its ports, pins, pin order and outline to the 1.7 final
DEF through `[frozen]`, and the layer XOR against 1.7's filled GDS finds TopVia1 and TopMetal1
equal (integration notes, section Changes in release 1.8). Release 1.7 was a metal-only ECO on
the 1.6 layout; its ECO scripts and patches (`eco/`, `flow/revision_*.tcl`, `scripts/eco_*.py`,
`scripts/eco_gds.mk`, `scripts/gds_xor*.py`, `scripts/revision_picture.py`, `tools/eco_proof.*`)
stay in the tree outside the build and CI, and run at its release commit d981cfc, which
`make release RELEASE=1.7` builds (final DEF md5 e9d0d2ae..., filled GDS md5 d14f9c6a..., the
released files).

`SIGNOFF_ARGS=--record make signoff` on a clean clone of commit d94efab built release 1.7 at
d981cfc (final DEF md5 e9d0d2ae..., filled GDS md5 d14f9c6a..., the released files), laid out 1.8
from the committed files (final DEF md5 15763d90e56320736caa3d717a94b38e, filled GDS md5
f54a9331f750005f4473de4b7a01da4a, the same files that `make layout` wrote in this tree), and ran
both release configurations, the density configuration and every project step. It ended:

    make signoff: 27 passed, 1 failed, 1 open (failed: inputs) (open: swf_1_8_density)
    swf_1_8_150: SIGNOFF PASS swf_1_8_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_8: SIGNOFF PASS swf_1_8: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    swf_1_8_density: SIGNOFF OPEN swf_1_8_density (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The failed step was the run's own last one: it took the names that the release 1.7 build's
make names in its export folder for paths of this tree, found them missing and failed. That step
now logs no files (commit 3ba2aa8), and the same check on the run's log without its lines found
the 5 layout files that every other step read with their final content (run record
`runs/signoff.rst`).

The clone lies outside the tree that holds the specification's lock, so its runs compared no lock
and wrote the rows of `runs/signoff.csv`. With those rows committed and the lock in place,
`signoff run signoff/swf_1_8_150.toml --release` and `signoff run signoff/swf_1_8.toml --release`
on the same final DEF and filled GDS (the same md5 sums) in this tree, at commits 8fcf564 and
ca91adf, which differ from d94efab in records alone, ended:

    signoff run signoff/swf_1_8_150.toml --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 426 s
    PASS  lvs          10 of 10 items passed, 875 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_8_150: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/swf_1_8.toml --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 263 s
    PASS  lvs          10 of 10 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_8: 31 passed; not applicable: rebuilt, levels, faults

Setup slack on `clk_core` at the slow corner is +0.532 ns at 150 MHz and +1.365 ns at 133.3 MHz,
hold +0.075 ns (functional) and +0.040 ns (shift, `scan_in[0]`), skew by sign-off's measure
0.358 ns, power on the workload 39.2 mW (bench at 6.667 ns) and 35.3 mW (7.5 ns), and the
transmit drop has 0.930 ns to spare against 3.4 ns at both grades. The density configuration
(`signoff/swf_1_8_density.toml`) runs every check again with the kit's density rules and stays
OPEN on TM2.c alone, the chip's TopMetal2 rule, which stands in `signoff/pending` as a `tool:` row
keyed to it (tried again in this release); the fill script's own check stands in at the block.

## Targets and results

Figures of 1.8 come from the release configurations' runs of `make signoff` on the clean clone of
d94efab (worst paths and port budgets in `runs/paths.rst` and `runs/paths_133mhz.rst`, figures in
`runs/signoff.csv`) and its project steps on the same layout; the fault tests' figures from the
runs in `runs/faults_1_7.rst`. Figures of 1.7 come from the release history (section Release
1.7). Port budgets give the worst slack of each interface over the three corners of the
functional mode.

| Target | Specification | 1.8 at 150 MHz | 1.8 at 133.3 MHz | 1.7 at 150 / 133.3 MHz | Source |
|---|---|---|---|---|---|
| Host broadcast behind a unicast (F1) | every copy whole | 60 of 60 broadcasts, 180 copies whole | 60 of 60, 180 copies whole | 4 and 3 of 60 stomped | `make host-broadcast`, `-fails` |
| `BYTE_TIME` written smaller in flight (F6) | the frame leaves whole | 360 of 360 frames whole after writes of 1 to 3 | - | 36 of 360 stomped | `make host-pace-write`, `-fails` |
| Access behind the core in a core reset (F4) | no handshake at an edge in the reset, one response each | 0 handshake failures in 399 trials | 0 in 450 trials | 237 and 267 handshakes in the reset | `make core-reset-access`, `-fails` |
| `STOMPS` per stomped frame (F5) | one | 241 for 241 | 241 for 241 | 92 and 107 frames counted twice | `make stomp-count`, `-fails` |
| Reset crossings of the control slave (F2, F3) | none | 0 findings on the synthesized and the final netlist | the same | 90 findings | `make check-reset-crossings`, `-fails` |
| `ID` read after each reset and in a core reset | `0x53574603` | 42 of 42 reads, RTL and final netlist | 42 of 42, both | `0x53574602`, every read fails the 1.8 test | `make revision`, `revision-netlist`, `revision-fails` |
| Ports, pins, pin order, outline | those of 1.7 | equal | equal | - | sign-off `frozen` |
| Setup, slow corner, 5% OCV | slack >= 0; 0.20 ns at 150 MHz (goal) | +0.532 ns on `clk_core`, +3.578 ns (shift) | +1.365 ns on `clk_core`, +4.411 ns (shift); +0.930 ns on the drop bound | +0.524, +2.999 / +1.357, +3.832 | sign-off `slack`, `goals` |
| Hold, fast corner | slack >= 0 | +0.075 ns (functional), +0.040 ns (shift) | the same | +0.089, +0.085 | sign-off `slack` |
| Setup and hold with the fill's capacitance | slack >= 0; 0.10 ns at 150 MHz | setup +0.447 ns, hold +0.056 ns (shift), at 6.667 ns | setup +0.848 ns (the drop), hold +0.056 ns, at 7.5 ns | +0.470, +0.091 / +0.628, +0.091 | `make fill-timing` |
| Transmit drop to the pins, slow corner | 3.4 ns | 0.930 ns to spare from `rst_core_n` | the same | 0.699 | sign-off `slack`, `runs/paths.rst` |
| Line port budgets | slack >= 0 | inputs +3.576 setup, +0.391 hold; outputs +0.930 setup, +0.312 hold | the same | inputs +2.459, +0.438; outputs +0.356 hold | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | `host_out_tready` +0.931 setup; inputs +0.102 hold; outputs +1.237 setup, +0.198 hold | +1.764; +0.102; +2.070, +0.198 | +1.267; +0.107; +1.242, +0.265 (150 MHz) | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +2.344 setup, +0.178 hold; outputs +3.791 setup, +0.279 hold | +4.010, +0.178; +5.457, +0.279 | +1.698, +0.158; +3.970, +0.295 (150 MHz) | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| Spread of `clk_core` over every sink, slow corner | 0.6 ns; 0.50 ns aimed | 0.455 ns, 6.8% of the period (fast corner 0.268 ns) | 0.455 ns, 6.1% of the period | 0.468 | `make clock-report` |
| SRAM clock lead over the registers' mean | inside the skew window | 0.291 ns slow (4.4% of the period) | 0.291 ns (3.9%) | 0.281 | `make clock-report` |
| Skew, sign-off's measure (goal 0.45 ns) | 0.6 ns | 0.358 ns | 0.358 ns | 0.448 | sign-off `clock_skew_ns`, `goals` |
| Clock insertion, slow corner | 3.0 ns | 2.083 ns mean | the same | 2.092 | sign-off `clock_latency_ns` |
| Clock slew at the registers | 150 ps | 106 ps | the same | 109 | sign-off `clocks` |
| Cut-through latency | 190 ns | 131 ns | 136 ns | 125 / 139 | bench `latency` |
| Decision per line port | floor(672 ns / T): 100 cycles at 6.667 ns, 89 at 7.5 ns | 19 cycles | 18 cycles | 19 / 18 | bench `workload` |
| Recovery after a clock stop, bench | 2 us | 596 ns | 614 ns | 595 / 614 | bench `clock_stop` |
| Static IR drop per rail | 3% | 0.091% (1.09 mV) | 0.081% (0.97 mV) | 0.113% / 0.100% | sign-off `ir` |
| Utilization | 52% | 50.4% | the same | 50.3% | sign-off `placement` |
| Standard cells | about 31,000 | 29,034 synthesized, 37,777 placed with the 384 spares | the same | 28,830 (patched RTL); 37,612 | sign-off `size`, `goals` |
| Placed cells, goal | 38,000 | 37,777 with the 384 spare cells | the same | 37,612 | sign-off `goals` |
| Power on the workload, goal | 46.0 mW | 39.2 mW, bench at 6.667 ns, typical corner | 35.3 mW, bench at 7.5 ns | 38.8 / 35.1 | sign-off `power`, `goals` |
| Stop-restart, 20 seeds on the RTL and 20 on the final netlist | no loss, forwarding within 2 us | 400 stops each, no loss; worst 598 ns on both | 400 stops each, no loss; worst 620 ns on both | 598 / 629 ns worst | `make stop-restart` |
| Transmit pins in a reset without `tx_clk` | at 0 within 3.4 ns | 8 of 8 seeds on the RTL and the final netlist | 8 of 8 on both | 8 of 8 | `make tx-drop` |
| Stale word, reset skewed up to a core period | none | 0 pointer changes, 8 seeds on the RTL and 8 on the final netlist | the same | none | `make stale-word-skew` |
| Host frame at a wrong `BYTE_TIME` (H1) | whole, or stomped and counted | whole at 273, 307 and 1 | whole at 273 | the same | `make host-overrun`, `host-overrun-smallest` |
| DRC and LVS | clean | clean on the filled GDS; with the density rules every rule passes but TM2.c | the same | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 96.9% lines, 95.4% branches | 97.1%, 95.5% | 97.7%, 96.1% / 97.1%, 95.5% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 28, 18 | 28, 19 | sign-off `mutants` |

## Open items

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It
  is the one open item of the density configuration; it was run again in this release and failed as
  before, and the chip must fill TopMetal2 over the block (`doc/integration.rst`, section Fill).
- Hold slack is +0.040 ns at the fast corner in the shift mode (`scan_in[0]` into the scan input
  of `u_reset_ctrl.tx_lost`), against +0.085 ns in 1.7, and +0.075 ns in the functional mode. It
  is positive at every corner, and the fill's estimate raises it to +0.056 ns.
- A fall of `rst_core_n` inside the setup and hold window of the edge at which an access behind the
  core is taken can leave the master and the slave at odds on whether the handshake was made, as
  any sample of an asynchronous edge can: the slave reads its ready register back through a
  synchronizer, and the master takes the ready pin in its own flop. The interface note lets such an
  edge go either way, and the bench's master samples 50 ps before each rising edge, so it does not
  judge a fall inside those 50 ps.
- The reset crossing check covers the two resets of the control port and the core, each into the
  other's logic. Crossings of the port resets into the core rest on the synchronizer check, the
  stale-word and transmit drop tests and the plan's analysis (section Resets), and sign-off lists
  `rst_core_n` as a crossing with a written reason that it does not verify.
- The host room hold counts four words on their way from the parser to a transmit buffer, the depth
  of that pipeline. A first version that counted three lost words in the host overrun test; a
  change of the pipeline needs the count changed with it.
- An access behind the core takes five `clk_cfg` cycles more than in 1.7 (two synchronizers and a
  wait of two edges). No requirement bounds the control port's latency.
- The tests of the six faults and the receive cut test stand beside the locked bench, so they
  count for neither sign-off's coverage nor its mutants. The gate rewrite test's enable cases would
  not see a list that starts a few cycles late after the write, since their stored frames have
  thousands of cycles in hand.
- Survivors 20 (`cycle_start_seen` without reset) and 100 (`read_hold` of receive port 2) of
  sign-off's mutant draw are proved equal to the design at every pin by the equivalence checker
  (`make mutant-proofs`), so no test can kill them. Survivor 23 (`pace_step = byte_time`) is killed
  at 7.488 ns by `bench-pace-rounding-fails`, and survivor 101 (line port 0's parser with `cut`
  stuck at 0), new in this release's draw, by `make receive-cut-fails`, a test beside the bench.
- The drop bound is timed in the functional mode only. In the shift mode the specification's
  output budget of 8.0 ns on every pin exceeds its longest bound (review row X4). At a `tx_clk`
  edge within the drop bound the MAC can sample any mix of old values and 0 (review row X6).
- The fill is in the GDS only, so sign-off extracts the layout without it; its effect on timing is
  an estimate (`runs/fill_timing_150mhz.rst`, `runs/fill_timing_133mhz.rst`). The timing models
  cover the functional mode only.
- Hold repair keeps every buffer that it inserts, and the synchronizer and reset crossing checks are
  structural (they read flat netlists only).
- `scripts/model_moves.py`, which lists the timing arcs that move between two hand-offs, has no make
  target, and it stops on models whose tables use other index points, as 1.8's and 1.7's do; the
  integration notes read the port timing against 1.7 from both models by hand.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks of `swf_1_8` (lock, design, bench, coverage,
mutants) and the bench of `swf_1_8_150`, the bench at 7.5 and 6.667 ns, the failing cases on
release 1.4 and on the pace rounding, the host overrun and gate rewrite tests with their failing
cases on release 1.5, the flow through detailed placement with the floorplan check, equivalence
of the placed netlist with the RTL and the early sign-off at both grades, the scan shift
simulation, the four-state check, stop-restart on the RTL at both periods, the stale-word and
transmit drop tests at both periods, the revision test, the tests of the six faults of 1.7 with
their failing cases on the 1.7 RTL, the receive cut test with its failing case on a mutant, the
synchronizer check, the reset crossing check with its failing case, and the failing cases of each
check on a bad input or an older release. It ends with a count of passes and failures. It took 21 minutes on a clean clone of commit 89b9a8e with an empty HOME (54 passed, 0 failed), beside
sign-off runs; the later commits change documents, records and the sign-off script only.

The whole sign-off of the tree's release is `make signoff`. It builds release 1.7 at its release
commit (the start of the frozen check and the failing cases' RTL), lays out 1.8 with its fill,
picture and clock report, runs both release configurations, `swf_1_8_150` and `swf_1_8`, each of
which must end SIGNOFF PASS, and the density configuration, which ends OPEN on TM2.c and is
counted as open. It then runs the scan shift simulation, the four-state check, the synchronizer
and reset crossing checks, the revision test, the host overrun and gate rewrite tests, the tests
of the six faults and the receive cut test with their failing cases, the proofs of the two
mutants that no test can kill, the fill's timing at both grades, stop-restart, the stale-word and
transmit drop tests at 6.667 and 7.5 ns on the RTL and the final netlist, and the hand-off at both
grades with its failing cases. Each step logs the md5 sum of every layout file that its commands
name, and the last step fails if any was not the layout's own. `SIGNOFF_ARGS=--record` renews the
rows of each configuration in `runs/signoff.csv`, each under its own name.

| Command | What it does |
|---|---|
| `make layout` | the 1.8 layout in `build/flow` from `rtl/`, its filled GDS, clock report and picture |
| `make synth`, `place`, `cts`, `route`, `gds` | the stages up to synthesis, detailed placement, clock trees, the routed and final database, and the GDS |
| `make release RELEASE=1.7` (or `1.6` to `1.0`) | that release's commit exported into `build/release-COMMIT` and built there without the exported core period (`RELEASE_RUN=signoff` or `handoff` for those); `make rtl-1.7` exports the 1.7 RTL alone |
| `make handoff`, `make handoff-fails` | the hand-off views in `build/flow/handoff/`, one set with a folder for each grade, their checks at both grades, and the checks' failing cases |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=6.667` | the whole testbench at a core period from 6.667 to 7.5 ns; `bench-short`, `bench-1.4-fails`, `bench-pace-rounding`, `bench-pace-rounding-fails` |
| `make host-broadcast`, `host-pace-write`, `core-reset-access`, `stomp-count` | the tests of faults F1, F6, F4 and F5 of 1.7 at both periods, each with a `-fails` target on the 1.7 RTL |
| `make check-reset-crossings`, `-synth`, `-fails` | the reset crossing check of faults F2 and F3 on the synthesized and final netlists, and its failing case cut from the 1.7 netlist |
| `make receive-cut`, `receive-cut-fails` | a receive port reset in a cut-through frame, and the same test on a mutant that no other test kills |
| `make host-overrun`, `host-overrun-smallest`, `gate-rewrite`, `gate-rewrite-landing` | the tests of finding H1, each with a `-fails` target on release 1.5 |
| `make revision`, `revision-netlist`, `revision-fails` | the `ID` test on the RTL, the final netlist, and the 1.7 RTL, which must fail |
| `make tx-drop`, `tx-drop-netlist` (`TX_DROP_PERIOD_NS`) | the transmit drop test on the RTL and the final netlist |
| `make stale-word`, `stale-word-skew`, `stale-word-skew-netlist` (`STALE_WORD_PERIOD_NS`) | the stale-word tests |
| `make stop-restart` (`STOP_RESTART_PERIOD_NS`) | stop-restart on the RTL and the final netlist |
| `make xcheck`, `make xcheck-placed`, `make xcheck-final` | the four-state check of the RTL, the placed and the final netlist |
| `make scan-shift-final`, `make check-sync-stages` | scan shift and the synchronizer check |
| `make fill-timing`, `make reset-paths`, `make worst-paths`, `make cell-classes` | records from whole sign-off runs: the fill's timing at each grade, reset skew and drop paths, worst paths, cells by class |
| `make clock-report`, `make mutant-proofs` | skew, insertion and slew over every sink in both modes with the spread as a share of each grade's period; the proofs of the surviving mutants |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes. The project needs the installed `signoff` command, which is its sign-off,
and the four programs named in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`.
