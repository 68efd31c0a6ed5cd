# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
150 MHz and 133.3 MHz, with 29,116 synthesized cells in release 1.6 and ten 256x64 SRAM macros. The design is
described in the plan (`doc/plan.rst`), its ports and registers in the interface note
(`doc/interface.rst`), the review findings in `doc/design_review.rst`, the hand-off in the
integration notes (`doc/integration.rst`) and releases 1.0 to 1.6 in the release history
(`doc/release_history.rst`). The programs that run each step are named in `tools/README.rst`.

![Routed layout of release 1.7](doc/layout.png)

## Status

Release 1.7 is the current release. It gives `ID[7:0]` the design's revision, so `ID` reads
0x5357_4602 (interface note, section Revision), and nothing else changes at any port or register.
It is a metal-only ECO on the 1.6 layout: `rtl/`, `tb/`, the constraints and the flow stay as 1.6
was released, make rebuilds the 1.6 database in `build/flow` and stops unless its final DEF and
filled GDS equal the released files, and the change is a patch in `eco/` that a script of its own
makes on that database in `build/eco` with three spare cells (run record `runs/eco_1_7.rst`, picture
`doc/eco_1_7.png`). No cell is added, removed, moved or resized, the clock trees are those of 1.6,
and the filled GDS differs from 1.6's on Metal2 to Metal5 and Via1 to Via4 alone, so a chip that
carries 1.6 takes new masks of those layers. The same final DEF and filled GDS are signed off at
150 MHz (`signoff/swf_1_7_150.toml`) and 133.3 MHz (`signoff/swf_1_7.toml`), each with `[frozen]`
from the 1.6 final DEF.

`make signoff` on a clean clone of commit 98f22cf, with `--record`, rebuilt the 1.6 database from the
committed files (final DEF md5 797110e2..., filled GDS md5 a6579e20..., equal to the released files),
ran the ECO (final DEF md5 e9d0d2ae..., filled GDS md5 d14f9c6a...), both release configurations,
the density configuration and every project step, and ended:

    make signoff: 23 passed, 0 failed, 1 open (open: swf_1_7_density)
    swf_1_7_150: SIGNOFF PASS swf_1_7_150: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_7: SIGNOFF PASS swf_1_7: 30 passed; not applicable: rebuilt, levels, faults, record
    swf_1_7_density: SIGNOFF OPEN swf_1_7_density (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Its last step found the 5 files of the ECO that the steps read (final DEF, database, netlist, filled
GDS and synthesized netlist) read with their final content by every step. The run's records equal
those committed. An earlier `make signoff` on a clean clone of d3ab827 built the same files and gave
the same verdicts of the three configurations, and there, with the lock in place,
`signoff run signoff/swf_1_7_150.toml --release` ended:

    PASS  frozen       10 of 10 items passed, 184 s
    PASS  lvs          10 of 10 items passed, 656 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_7_150: 31 passed; not applicable: rebuilt, levels, faults

and `signoff run signoff/swf_1_7.toml --release` there ended:

    PASS  frozen       10 of 10 items passed, 366 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  lvs          10 of 10 items passed, 1040 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swf_1_7: 31 passed; not applicable: rebuilt, levels, faults

That earlier run's own last step failed: it logged the files of the build steps before they existed
and then could not read its own lines. The step now logs after each step.

Sign-off's `frozen` figures give 0 cells added, removed, moved and resized and 9 nets rerouted at
both grades. The density configuration (`signoff/swf_1_7_density.toml`) runs every check again with
the kit's density rules and stays OPEN on TM2.c alone, the chip's TopMetal2 rule, which stands in
`signoff/pending` as a `tool:` row keyed to it; the fill script's own check stands in at the block.
Power and IR drop at 150 MHz are the `swf_1_7_150` run's figures, with the bench at 6.667 ns.

The ECO's netlist is proved equal to 1.6's outside the next state of `cfg_rdata[0]` and `[1]`, and
equal to the patched RTL (`make eco-proof`, `eco-proof-rtl`). The `ID` test fails on the 1.6 RTL and
passes on the patched RTL and on the ECO's netlist at 6.667 and 7.5 ns. The clock report of the ECO's
database equals that of 1.6. The hand-off's view check, which missed its bound by 0.1 ps in 1.6,
now times each input's setup as the timing model is built, with the other inputs at their slew
limit, and passes at both grades with the bound kept at 5 ps (`runs/views_1_7.rst`). Releases 1.6 and
1.5 build from their release commits by `make release` with their released md5 sums.

## Targets and results

Figures of 1.7 come from the two release configurations' runs of `make signoff` on the clean clone of
d3ab827, whose files and figures the run on 98f22cf repeated, (worst paths and
port budgets in `runs/paths.rst` and `runs/paths_133mhz.rst`, figures in `runs/signoff.csv`) and the
project steps on the same layout. Figures of 1.6 come from the release history (section Release
1.6), from `make signoff` on a clean clone of 6a25c67. Port budgets give the worst slack of each
interface over the three corners of the functional mode.

| Target | Specification | 1.7 at 150 MHz | 1.7 at 133.3 MHz | 1.6 at 150 / 133.3 MHz | Source |
|---|---|---|---|---|---|
| `ID` read after each reset and in a core reset | `0x53574602` | 42 of 42 reads at 6.667 ns, RTL and final netlist | 42 of 42 at 7.5 ns, both | `0x53574601`, every read fails the 1.7 test | `make revision`, `revision-netlist`, `revision-fails` |
| Cells added, removed, moved, resized | 0 (metal-only) | 0, 0, 0, 0; 3 spare cells reconnected | the same | - | sign-off `frozen`, `runs/eco_1_7.rst` |
| Base layers, clock trees, ports, pins, pin order, outline, top metals | those of 1.6 | equal | equal | - | sign-off `frozen` |
| Nets rerouted | the ECO's list | 9: the 8 of the stage's list and one net that the router moved, no clock net | the same | - | sign-off `frozen`, `make eco-nets` |
| Filled GDS against 1.6 | equal outside Metal1 to Metal5 and Via1 to Via4 | Metal2 to Metal5 and Via1 to Via4 differ, 21 other layers and the labels equal | the same | - | `make gds-xor` |
| Netlist against 1.6 | equal outside `cfg_rdata[1:0]` | proved, 9,651 registers and 125 outputs | the same | - | `make eco-proof` |
| Setup, slow corner, 5% OCV | slack >= 0; 0.20 ns at 150 MHz (goal) | +0.524 ns on `clk_core`, +2.999 ns (shift) | +1.357 ns on `clk_core`, +3.832 ns (shift) | +0.524, +2.999 / +1.357, +3.832 | sign-off `slack`, `goals` |
| `cfg_araddr` to the read data registers | slack >= 0 | +2.105 ns (bit 1) | +3.771 ns (bit 1) | +2.311 / +3.977 (bit 20) | `make read-slack` |
| Hold, fast corner | slack >= 0 | +0.089 ns (functional), +0.085 ns (shift) | the same | the same | sign-off `slack` |
| Setup and hold with the fill's capacitance | slack >= 0; 0.10 ns at 150 MHz | setup +0.470 ns, hold +0.091 ns, at 6.667 ns | setup +0.628 ns (the drop), hold +0.091 ns, at 7.5 ns | +0.470, +0.091 / +0.628, +0.091 | `make fill-timing` |
| Transmit drop to the pins, slow corner | 3.4 ns | 0.699 ns to spare from `rst_core_n` | the same | 0.699 / 0.699 | sign-off `slack`, `runs/paths.rst` |
| Recovery, removal | slack >= 0 | recovery +3.038 slow, +5.174 fast; removal +0.558 slow, +0.194 fast | recovery +3.871 slow, +6.007 fast; removal the same | +3.039, +5.174 / +3.872, +6.007 | `runs/paths.rst` |
| Line port budgets | slack >= 0 | inputs +2.459 setup, +0.438 hold; outputs +0.356 hold | the same | the same | `runs/paths.rst` |
| Host stream budgets (3.4 ns) | slack >= 0 | `host_out_tready` +1.267 setup; inputs +0.107 hold; outputs +1.242 setup, +0.265 hold | +2.100; +0.107; +2.075, +0.265 | the same | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| AXI4-Lite budgets (7.5 ns) | slack >= 0 | inputs +1.698 setup, +0.158 hold; outputs +3.970 setup, +0.295 hold | +3.364, +0.158; +5.636, +0.295 | the same | `runs/paths.rst`, `runs/paths_133mhz.rst` |
| Spread of `clk_core` over every sink, slow corner | 0.6 ns; 0.50 ns aimed | 0.468 ns, 7.0% of the period (fast corner 0.216 ns) | 0.468 ns, 6.2% of the period | 0.468 / 0.468 | `make clock-report` |
| SRAM clock lead over the registers' mean | inside the skew window | 0.281 ns slow (4.2% of the period), 0.137 ns fast | 0.281 ns (3.7%) | 0.281 | `make clock-report` |
| Skew, sign-off's measure (goal 0.45 ns) | 0.6 ns | 0.448 ns | 0.448 ns | 0.448 | sign-off `clock_skew_ns`, `goals` |
| Clock insertion, slow corner | 3.0 ns | 2.092 ns mean | the same | 2.092 | sign-off `clock_latency_ns` |
| Clock slew at the registers | 150 ps | 109 ps | the same | 109 | sign-off `clocks` |
| Cut-through latency | 190 ns | 125 ns | 139 ns | 125 / 139 | bench `latency` |
| Decision per line port | floor(672 ns / T): 100 cycles at 6.667 ns, 89 at 7.5 ns | 19 cycles | 18 cycles | 19 / 18 | bench `workload` |
| Recovery after a clock stop, bench | 2 us | 595 ns | 614 ns | 595 / 614 | bench `clock_stop` |
| Static IR drop per rail | 3% | 0.113% (1.36 mV) | 0.100% (1.20 mV) | 0.113% / 0.100% | sign-off `ir` |
| Utilization | 52% | 50.3% | the same | 50.3% | sign-off `placement` |
| Standard cells | about 31,000 | 28,830 synthesized from the patched RTL, 37,228 placed without fill and spares | the same | 29,116; 37,228 | sign-off `size`, `runs/cells.rst` |
| Placed cells, goal | 38,000 | 37,612 with the 384 spare cells | the same | 37,612 | sign-off `goals` |
| Power on the workload, goal | 46.0 mW | 38.8 mW, bench at 6.667 ns, typical corner | 35.1 mW, bench at 7.5 ns | 38.8 / 35.1 | sign-off `power`, `goals` |
| Stop-restart, 20 seeds on the RTL and 20 on the final netlist | no loss, forwarding within 2 us | 400 stops each, no loss; worst 598 ns on both | 400 stops each, no loss; worst 629 ns on both | 598 / 629 ns worst | `make stop-restart` |
| Transmit pins in a reset without `tx_clk` | at 0 within 3.4 ns | 8 of 8 seeds on the RTL and the final netlist | 8 of 8 on both | 8 of 8 | `make tx-drop` |
| Stale word, reset skewed up to a core period | none | 0 pointer changes, 8 seeds on the RTL and 8 on the final netlist | the same | none | `make stale-word-skew` |
| Host frame at a wrong `BYTE_TIME` (H1) | whole, or stomped and counted | whole at 273 and at 1, on the patched RTL | whole at 273 | the same | `make host-overrun`, `host-overrun-smallest` |
| DRC and LVS | clean | clean on the filled GDS; with the density rules every rule passes but TM2.c | the same | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 97.7% lines, 96.1% branches | 97.1%, 95.5% | the same | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | the same | 28, 19 | sign-off `mutants` |

## Open items

- TM2.c, the global TopMetal2 density, fails on the block, which leaves TopMetal2 to the chip. It
  is the one open item of the density configuration; it was run again in this release and failed as
  before, and the chip must fill TopMetal2 over the block (`doc/integration.rst`, section Fill).
- The router moved one net that the ECO did not touch, `g_tx_port[2].u_tx_port._0481_`, whose
  Metal2 wire ran over the output pin of the taken inverter. With every net's wires fixed the router
  found no access to that pin, so only the clock nets are fixed (`runs/eco_1_7.rst`).
- The new metal fill differs from 1.6's well beyond the new wires (74,512 um2 of XOR on the Metal4
  fill), because a long new wire shifts the tiling of each free area that it crosses. Metal1 keeps
  1.6's shapes exactly, so its mask could be kept; the release replaces Metal1 to Metal5 as planned.
- The synthesis of the patched RTL, which sign-off's `equiv` and `size` read, gives 28,830 cells
  against 29,116 for 1.6, with small moves in every unit although only the control slave changed.
  The layout is not made from it, and `equiv` and `rtl` prove the ECO's netlist against it and the
  patched RTL.
- Sign-off's `clock_skew_ns` is 0.448 ns against the goal of 0.45 ns, as in 1.6; the ECO kept it by
  fixing every clock wire.
- The transmit drop has 0.699 ns to spare against 3.4 ns at both grades (1.653 ns in 1.5): the path
  from the `rst_core_n` pin crosses the core through eight slew buffers, and three hold buffers
  stand before a transmit pin.
- The ECO proof cuts the next state of `cfg_rdata[0]` and `[1]`; those two bits rest on the proof
  against the patched RTL and on the revision test. The revision test is a test of its own beside
  the locked bench, so it counts for neither sign-off's coverage nor its mutants.
- Survivors 20 (`cycle_start_seen` without reset) and 99 (`read_hold` of receive port 2) of
  sign-off's mutant draw are proved equal to the design at every pin by the equivalence checker
  (`make mutant-proofs`), so no test can kill them. Survivor 23 (`pace_step = byte_time`) is killed
  at 7.488 ns by `bench-pace-rounding-fails`. No mutant was drawn in the changed `ID` logic.
- The drop bound is timed in the functional mode only. In the shift mode the specification's
  output budget of 8.0 ns on every pin exceeds its longest bound (review row X4). At a `tx_clk`
  edge within the drop bound the MAC can sample any mix of old values and 0 (review row X6).
- The fill is in the GDS only, so sign-off extracts the layout without it; its effect on timing is
  an estimate (`runs/fill_timing_150mhz.rst`, `runs/fill_timing_133mhz.rst`). The timing models
  cover the functional mode only. Output arcs of the models differ from the block by up to 5.3 ps
  at 38 fF loads, beyond the check's 20 fF, which was measured once and not traced
  (`runs/views_1_7.rst`).
- Hold repair keeps every buffer that it inserts, and the synchronizer check is structural (it reads
  flat netlists only).
- `scripts/model_moves.py`, which lists the timing arcs that move between two hand-offs for the
  integration notes, was run by hand with its bad copies, and has no make target.

## Building and testing

The test command, which CI runs, is:

    make ci

It builds the patched sources, runs the sign-off command's function checks of `swf_1_7` (lock,
design, bench, coverage, mutants) and the bench of `swf_1_7_150`, a short bench of the frozen 1.6
design at 7.5 and 6.667 ns, the failing cases on release 1.4 at 6.667 ns and on the pace rounding,
the host overrun and gate rewrite tests with their failing cases on release 1.5, the flow through
detailed placement with the floorplan check, equivalence of the placed netlist with the RTL and the
early sign-off at both grades, the scan shift simulation, the four-state check, stop-restart on the
RTL at both periods, the stale-word and transmit drop tests at both periods, the revision test with
its failing case on the 1.6 RTL, the GDS XOR's failing case on a small layout, the failing cases of
each check on a bad input or an older release, and the synchronizer check. It ends with a count of
passes and failures. It took 913 s on a clean clone of commit 50138a6 with an empty HOME (43 passed); the later
commits change the sign-off script and documents only.

The whole sign-off of the tree's release is `make signoff`. It rebuilds the 1.6 database and checks
its sums, synthesizes the patched RTL, runs the ECO's dry run, stage and net check, the 1.7 fill,
the GDS XOR, the pictures and the clock report, then both release configurations, `swf_1_7_150`
and `swf_1_7`, each of which must end SIGNOFF PASS, and the density configuration, which ends OPEN
on TM2.c and is counted as open. It then runs the scan shift simulation, the four-state check, the
synchronizer check, the ECO proofs, the revision test, the host overrun and gate rewrite tests, the
fill's timing at both grades, stop-restart, the stale-word and transmit drop tests at 6.667 and
7.5 ns on the RTL and the final netlist, and the hand-off at both grades with its failing cases.
Each step logs the md5 sum of every layout file that its commands name, and the last step fails if
any was not the ECO's. `SIGNOFF_ARGS=--record` renews the rows of each configuration in
`runs/signoff.csv`, each under its own name.

| Command | What it does |
|---|---|
| `make layout` | the 1.6 layout in `build/flow`, the ECO in `build/eco`, its clock report and picture |
| `make eco-base`, `make eco-dry-run`, `make revision-eco`, `make gds` | the 1.6 start and its sums, the ECO's dry run at both periods, the stage, and the 1.7 filled GDS |
| `make eco-nets`, `eco-nets-fails`, `make gds-xor`, `gds-xor-fails`, `gds-xor-fails-small` | the nets that the ECO rerouted against its list, and the layer XOR of both filled GDS files, each with its failing cases |
| `make eco-proof`, `eco-proof-rtl`, `eco-proof-fails` | the ECO's netlist against 1.6's and against the patched RTL, and the bad copies |
| `make revision`, `revision-netlist`, `revision-fails` | the `ID` test on the patched RTL, the ECO's netlist, and the 1.6 RTL, which must fail |
| `make read-slack`, `make eco-picture` | the slack from `cfg_araddr` to the read data registers on both layouts at both grades; `doc/eco_1_7.png` |
| `make eco-sources`, `make eco-tb-patch` | the patched copy in `build/eco/src`; the testbench patch written again from an edited copy |
| `make release RELEASE=1.6` (or `1.5` to `1.0`) | that release's commit exported into `build/release-COMMIT` and built there without the exported core period (`RELEASE_RUN=signoff` or `handoff` for those) |
| `make handoff`, `make handoff-fails` | the hand-off views of the ECO's layout in `build/eco/handoff/`, one set with a folder for each grade, their checks at both grades, and the checks' failing cases |
| `make -f tb/bench.mk bench BENCH_PERIOD_NS=6.667` | the whole testbench of the frozen 1.6 design at a core period from 6.667 to 7.5 ns; `bench-short`, `bench-1.4-fails`, `bench-pace-rounding`, `bench-pace-rounding-fails` |
| `make host-overrun`, `host-overrun-smallest`, `gate-rewrite`, `gate-rewrite-landing` | the tests of finding H1, each with a `-fails` target on release 1.5 |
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
