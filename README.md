# Channel-estimation array

The channel-estimation array of a 64-antenna massive-MIMO radio unit tracks, for each of 32 subbands, the rank-8
eigenbasis of the channel by projection approximation subspace tracking. Pilot estimates come in from the FFT block
and updated basis rows go out to the beamforming-weight block. It is built in ASAP7 at 1.0625 GHz (941 ps) from one
hardened node (`ce_node`: 16 antennas, two complex MAC lanes, six SRAMs) placed four times around a spine that is the
top level's own logic (`ce_array`: gain engine, slot scheduler, pilot input, basis merge, AHB-Lite register file and
the 256x256 SRAM for the inverse-correlation matrices).

<img src="runs/images/ce_array_route.png" alt="routed top" height="300"> <img src="runs/images/ce_node_route.png" alt="routed node" height="300"> <img src="runs/images/ce_node_eco_route.png" alt="routed ECO node" height="300">

The routed top (left), the frozen node (middle) and the ECO node (right).

## Status

**Release 1.0.** `make signoff` on a clean checkout of commit 8111d9e rebuilt both assemblies to GDS, passed the
project's own checks, and gave **SIGNOFF PASS** with the release bars (`--release`, every figure compared with
`runs/signoff.csv` and nothing open) for all four configurations:

| Configuration | Sign-off | Checks passed |
|---|---|---|
| frozen node (`signoff/ce_node.toml`) | SIGNOFF PASS | 29 |
| frozen top (`signoff/ce_array.toml`) | SIGNOFF PASS | 30 |
| ECO node (`signoff/ce_node_eco.toml`) | SIGNOFF PASS | 30 |
| reassembled top with the ECO node (`signoff/ce_array_eco.toml`) | SIGNOFF PASS | 31 |

The frozen design is the RTL frozen at ababbf0 with the register-file change of design-review finding T1 (see "RTL
freeze" in the plan). The late change (the chain add saturates, the residual rounds to nearest) is an ECO on the
frozen node's routed database, with the outline, pins and clock tree unchanged. Its RTL, model and testbench changes
are patches in `eco/` that make applies to a copy of the sources. The reassembled top keeps the frozen top's layout
and takes the ECO node's views and GDS. `signoff/pending` holds no rows.

Closed: specification, reference model, RTL at `LANES` = 2, the testbench with coverage and mutants at both levels
for both designs, the bench assertions (`make bench_checks`), constraints by mode, the flow from RTL to GDS at both
levels, the node ECO as scripted stages, sign-off of all four configurations, flat timing and flat clock insertion
over both levels for both assemblies, the four-state reset check, the scan shift checks, the SLVT share, generated
power feed points, the cell count as placed, the hand-off views (`make handoff`) and the pin comparison of the two
nodes.

Open, none of which fails a check:

- one mutant survives at the node (29 of 30) and three of the control set (17 of 20), and three at the top (27 of
  30); *Verification* in `doc/` gives why each survives;
- finding T2 is settled in the specification: a deeply faded subband does not recover by itself, and software issues
  an init when its power returns;
- the sign-off's routing check holds non-default-rule nets to the LEF's spacing only (its own note); DRC passes;
- the SRAM macros have a typical timing view only, so every SRAM path, the power and the IR figures are estimates
  (see *Integration notes*);
- lane 1's bank-0 row select is never used. The node control of the next node revision takes each lane's bank as a
  constant (finding T3, *Lane row selects at two lanes* in `runs/`), and the released node keeps the frozen RTL.

## Targets and results

Every figure comes from `make signoff` at commit 8111d9e. Slack is the sign-off's worst in the functional mode,
setup at SS (0.63 V, 100 C) and hold at FF. The top's sign-off times the nodes by their timing models. Flat figures
time the top with the node's own netlist and SPEF in all four copies.

| Target | Limit | Frozen design | ECO design | Check |
|---|---|---|---|---|
| Core clock at SS | 941 ps | node +30.8 ps; top +51.0 ps, flat +25.6 ps | node +35.2 ps; top +51.0 ps, flat +25.6 ps | slack; flat timing |
| Hold at FF | >= 0 | node +5.7 ps; top +11.2 ps, flat +6.4 ps | node +10.1 ps; top +11.2 ps, flat +10.2 ps | slack; flat timing |
| Shift mode, 100 MHz, flat | >= 0 | setup +7.34 ns, hold +6.4 ps | setup +7.35 ns, hold +10.2 ps | flat timing |
| Chain hop into a node, flat setup at SS | 80 ps reserve | 167.6 ps | 98.7 ps, the reserve given to the saturating adder | chain hops |
| Clock insertion, flat | <= 595 ps | 433.1 ps | 433.2 ps | flat clock check |
| Top's share, pin to node clock pin | 230 ps | at most 205.9 ps | at most 205.9 ps | flat clock check |
| Skew across both levels | <= 100 ps | 44.8 ps | 44.8 ps | flat clock check |
| Node insertion, skew at SS | 290, 100 ps | 219.4, 22.4 ps | 219.5, 22.5 ps | node clock check |
| Static IR drop, node | 1.0% | 0.348% (VSS) | 0.348% (VSS) | ir |
| Static IR drop, top | 2.0% | 1.606% (VDD), 1.528% (VSS) | 1.606% (VDD), 1.528% (VSS) | ir |
| Die area, node | goal <= 23,100 um2 | 23,093 um2 | 23,093 um2 | goals |
| Die area, top | goal <= 124,500 um2 | 124,429 um2 | 124,429 um2 | goals |
| Throughput (`subband_cycles`) | <= 208 | 208 | 208 | bench |
| Coverage, lines and branches | 90% | node 99.50 / 99.45%, top 99.85 / 99.84% | node 99.50 / 99.45%, top 99.85 / 99.84% | coverage |
| Mutants, all and control | 85%, 70% | node 96.7 / 85%, top 90 / 100% | node 96.7 / 85%, top 90 / 100% | mutants |
| SLVT share | <= 28% | 0% of 178,951 cells | 0% of 179,295 cells | SLVT check |
| ECO cells added, removed, resized | goals 2,700, 2,475, 275 | - | 2,253, 2,167, 9 (none moved) | frozen |
| ECO nets rerouted | goal 6,600 | - | 6,033 | frozen |
| Top's own layout changed by the ECO | goal 0 | - | 0 cells, 0 nets | frozen |
| Power on the workload, TT | - | node 48.2 mW, top 219.8 mW | node 48.3 mW, top 219.9 mW | power |
| Cells as placed (estimate about 118,000) | - | 178,951: 4 x 32,606 in the nodes and 48,527 in the spine, taps and fill apart | nodes 32,692 each | cell count |
| Node cells (estimate 25,000) | - | 23,872 | 24,484 | synthesis |
| Spine cells (estimate 18,000) | - | 34,621 at synthesis | the same | synthesis |

The spine is larger than its estimate, mostly in the gain engine's four pipelined multipliers. The plan's "Cell
count" gives the split, and *Node ECO* in `runs/` the ECO's cells, slack at each corner and pin comparison.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, the team's
tools listed in [tools/README.rst](tools/README.rst) (which tool runs each step, with versions), and the `signoff`
command, which is the project's sign-off and judges every level. Make `build/` a link to a folder of its own (for
example under /var/cache) so that a run begins empty; every stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sources, bench and mutants at both levels, the node through placement with its equivalence proof and floorplan check, and the early constraint runs (`.ci/run` calls it) |
| `make ce_node-gds ce_node-views` | the node to GDS, and its LEF and Liberty views from the routed database |
| `make ce_array-gds` | the top to GDS on the node's views |
| `make ce_array-flat_timing ce_array-flat_clock_check` | flat timing, and clock insertion, skew and the top's share of it, over both levels |
| `make xcheck scan_check` | the four-state reset check and the node's scan shift check |
| `make eco-node`, `make eco-array` | the node ECO on the frozen node's routed database, and the reassembled top's GDS |
| `make signoff` | both assemblies to GDS, the own checks, then the sign-off of all four configurations with the release bars (`make signoff SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` instead) |
| `make handoff` | after `make signoff`, the hand-off views of both assemblies, SDCs with numeric port delays and the pin comparison, in `build/handoff/` |
| `signoff run signoff/ce_node.toml` | the frozen node's sign-off (then `ce_array`, `ce_node_eco` and `ce_array_eco`) |

`make help` lists every stage. Each level's results are under `build/flow/LEVEL/results/` (GDS, DEF, netlist, SPEF,
and `views/` for the node's LEF and Liberty). `make handoff`, after `make signoff`, collects the views of the frozen
and the ECO assemblies into `build/handoff/` with a manifest, as *Integration notes* describes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), interface, slot schedule, node port budgets, design review, verification, integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the late change's patches to the RTL, model and testbench |
| `model/` | the bit-exact reference model |
| `tb/` | the testbench, the reset and scan checks, behavioural macro models |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, and the settings of each level |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `tools/` | every call of the team's tools |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded figures |
