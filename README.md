# Saraburi-SWF

Saraburi-SWF is the switch fabric of a motion-control Ethernet switch. It has four ports (two
1 Gb/s ring ports, a branch port and a 32-bit AXI4-Stream host port), a two-way hashed address
table with learning and aging, 802.1Qbv gate lists per egress port and class, and a 4x4 crossbar
that cuts a frame through as soon as its header is looked up, or stores it when the egress is
busy or the gate is shut. It is one flat block, `swf` (top `swf_top`), on IHP SG13G2 at
133.3 MHz, with 30,918 synthesized cells and ten 256x64 SRAM macros. The design is described in
`doc/plan.rst`, its ports and registers in `doc/interface.rst`, the review findings in
`doc/design_review.rst` and the hand-off in `doc/integration.rst`.

![Routed layout of run route_4](doc/layout.png)

## Status

The whole sign-off run on the routed layout gave SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record having nothing to judge (`runs/signoff.rst`). The project's
own checks (`make ci`, `make clock-report`) pass. One target that the command does not judge, the
spread of the test clock in the shift mode, is open and listed below.

The RTL is frozen at commit f9fc695. The figures below come from the layout that commit
765676c builds (run `route_4` in `runs/`), with the whole sign-off run recorded in
`runs/signoff.csv`.

Open items:

- The receive and transmit clock trees were planned to stay in the south band, and in the layout
  they reach up to about 1,000 um from the south edge, next to the logic they clock
  (`runs/south_band.rst`). Their skew is under 0.14 ns.
- The specification's 31,000 cells is met by the synthesized netlist. The routed layout holds
  about 46,800 standard cells without fill, because of clock trees, hold and port buffers and
  the macros' tie cells (`doc/plan.rst`, section Sizing).
- The testbench runs take about 25 to 45 s together in sign-off, depending on the load of the
  machine, against a budget of 40 s.
- In the shift mode the single test clock reaches every root through the test-clock muxes, and
  its sinks spread over 0.617 ns at the slow corner (sign-off's `clock_skew_ns`), against 0.6 ns
  per domain. The functional domains spread at most 0.214 ns. The item stands in
  `signoff/pending`.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, all modes | slack >= 0 | +0.868 ns | sign-off `slack` |
| Hold, fast corner | slack >= 0 | +0.079 ns | sign-off `slack` |
| Recovery and removal, both corners | slack >= 0 | met | sign-off `slack` |
| Clock skew per domain and clk_core with clk_cfg | 0.6 ns | 0.214 ns (slow), 0.132 ns (fast) | `make clock-report` |
| Clock insertion, slow corner | 3.0 ns | 2.126 ns | `make clock-report` |
| Port budgets (line 3.2 ns, host 3.4 ns, AXI4-Lite 7.5 ns) | at the mean clock arrival | met | sign-off `sdc`, `slack`, `clocks` |
| Cut-through latency | 190 ns | 140 ns | bench `latency` |
| Decision per line port | 89 core cycles | 18 cycles or fewer | bench `workload` |
| Static IR drop per rail | 3% | 0.08% (1.0 mV), fed at the TopMetal1 pins | sign-off `ir` |
| Utilization | 52% | 52% as routed | `route_4` final area report |
| Stop-restart of every port clock, five times | no loss, forwarding within 2 us | 20 stops, nothing lost | bench `clock_stop` |
| DRC and LVS | clean | DRC clean (862 rules), LVS clean | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 96.8% lines, 95.2% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Power on the workload | | 51.8 mW over 53 us of the workload, typical corner | sign-off `power` |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through detailed placement, the floorplan and scan check and its failing case, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the scan shift simulation
and the four-state reset check, and ends with a count of passes and failures. On a clean clone it
takes about seven minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis, with a cell count by unit in `build/flow/reports/synth_units.rpt` |
| `make place` | floorplan, pins, scan swap, power grid, placement and scan stitching |
| `make cts`, `make route`, `make gds` | clock trees, routing and the merged GDS |
| `make layout` | the GDS, the clock report and the layout picture |
| `make handoff` | the hand-off views in `build/flow/handoff/` |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator |

Every build goes to `build/`, which is never committed. A stage runs again only when the content
of its inputs changes. The whole sign-off run is `signoff run signoff/swf.toml` after
`make layout`.

The project needs the installed `signoff` command, which is its sign-off, and the four programs
named in `tools/README.rst`, which says which program runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT`.
