# Channel-estimation array

The channel-estimation array of a 64-antenna massive-MIMO radio unit tracks, for each of 32 subbands, the rank-8
eigenbasis of the channel by projection approximation subspace tracking. Pilot estimates come in from the FFT block
and updated basis rows go out to the beamforming-weight block. It is built in ASAP7 at 1.0625 GHz (941 ps) from one
hardened node (`ce_node`: 16 antennas, two complex MAC lanes, six SRAMs) placed four times around a spine that is the
top level's own logic (`ce_array`: gain engine, slot scheduler, pilot input, basis merge, AHB-Lite register file and
the 256x256 SRAM for the inverse-correlation matrices).

<img src="runs/images/release_1_1_array_route.png" alt="routed top" height="300"> <img src="runs/images/release_1_1_node_route.png" alt="routed node" height="300"> <img src="runs/images/release_1_1_node_eco_route.png" alt="routed ECO node" height="300">

The routed top (left), the frozen node (middle) and the ECO node (right) of release 1.1.

## Status

**Release 1.1 is commit 923284e.** `make signoff` on a clean clone of it, with an empty build folder and the
release bars (`--release`), built both assemblies and the late change, passed the own checks and signed off all four
configurations; `make handoff` then collected the views of both assemblies from the same build:

| Configuration | Release run at 923284e | Checks passed |
|---|---|---|
| frozen node (`signoff/ce_node.toml`) | SIGNOFF PASS | 29 |
| frozen top (`signoff/ce_array.toml`) | SIGNOFF PASS | 30 |
| ECO node (`signoff/ce_node_eco.toml`) | SIGNOFF PASS | 30 |
| reassembled top with the ECO node (`signoff/ce_array_eco.toml`) | SIGNOFF PASS | 31 |

Each count includes the record check, which compares every figure with `runs/signoff.csv`. That file was written
by record runs of each configuration at 04bc7a6, whose layouts the release run rebuilt byte for byte; 923284e
changes only documents after 04bc7a6. *Release 1.1* in `runs/` gives the run, its worst paths and the own checks.

Release 1.1 removes the hold repair and the repair cells of release 1.0 whose cause could be found, and drops the
lanes' unused row selects (finding T3). The node's inputs have a minimum input delay of 30 ps in place of 0, the
node's scan chains are ordered by clock leaf, and repair keeps to failing paths and to the ends that miss the hold
margin. *Hold buffers and repair cells of release 1.0* and *Release 1.1* in `runs/` give the causes, the runs and
the classes that stay. The function, the targets, the node's outline and pins, the top's floorplan and the clock
structure are those of release 1.0, and the pin comparison with 1.0's node views finds no pin moved. The late change
(the chain add saturates, the residual rounds to nearest) is the same scripted ECO on the 1.1 frozen node's routed
database, and the reassembled top takes the ECO node. "Frozen" means the 1.1 database before the late change.
`signoff/pending` holds no rows.

**Release 1.0** is `make signoff` on a clean checkout of commit 8111d9e (its documents end at 8326b66). Its figures
stay in `runs/` (*Release 1.0*, *Node ECO*) and in the table below.

Closed: specification, reference model, RTL at `LANES` = 2, the testbench with coverage and mutants at both levels
for both designs, the bench assertions (`make bench_checks`), the proof that each lane loads from its own bank
(`make lane_banks`), constraints by mode, the flow from RTL to GDS at both levels, the node ECO as scripted stages,
sign-off of all four configurations, flat timing, flat clock insertion and the node input arrival over both levels
for both assemblies, the four-state reset check, the scan shift checks, the SLVT share, generated power feed points
checked in both top configurations, the cell count as placed with its goals, the hand-off views (`make handoff`) and
the pin comparisons of the ECO node and of release 1.0's node.

Open, none of which fails a check:

- one mutant survives at the node (29 of 30) and three of the control set (17 of 20), and two at the top (28 of
  30); *Verification* in `doc/` gives why each survives;
- finding T2 is settled in the specification: a deeply faded subband does not recover by itself, and software issues
  an init when its power returns;
- the sign-off's routing check holds non-default-rule nets to the LEF's spacing only (its own note); DRC passes;
- the SRAM macros have a typical timing view only, so every SRAM path, the power and the IR figures are estimates
  (see *Integration notes*);
- the hold buffers before the SRAM inputs (844 a node, 740 at the top), behind the array's pilot inputs, whose
  minimum delay is the chip's, and on the top's scan links stay, as *Hold buffers and repair cells* in `runs/` says;
- flat setup at SS is +1.4 ps on the frozen assembly and +0.6 ps on the reassembled one, at a spine register that the
  nodes' basis outputs feed, against +25.6 ps in release 1.0; the flat hold is +3.5 ps inside a node;
- the late change's first run on the 1.1 frozen node missed three of its goals, which were set before it (plan,
  *Late change*); the run that met them followed two fixes to the flow, and 1.0's nets-rerouted goal had been raised
  after its run;
- the lane bank proof runs on the RTL of a named commit and is not part of `make ci`;
- the late change's saturating adder took 108.8 ps of the flat chain hop into the southeast node, more than the
  80 ps reserve of the budget (69 ps in release 1.0); the hop meets setup by 76.3 ps, and the ECO node meets its
  335 ps `chain_in` budget by 39.4 ps;
- the sign-off's DRC runs on a drawn sample of windows (49 of the node's 242, 252 of the top's 1,260), and its RTL
  comparison rests 393 of the node's and 714 of the top's compare points, in the multipliers, on random cycles.

## Targets and results

Every 1.1 figure comes from the release run, `make signoff` at commit 923284e, whose figures equal those of the
record runs at 04bc7a6 (the frozen chain hop from the same build after the run), and every 1.0 figure from
`make signoff` at 8111d9e. Slack is the
sign-off's worst in the functional mode, setup at SS (0.63 V, 100 C) and hold at FF. The top's sign-off times the
nodes by their timing models. Flat figures time the top with the node's own netlist and SPEF in all four copies.

| Target | Limit | 1.0 frozen | 1.1 frozen | 1.0 ECO | 1.1 ECO | Check |
|---|---|---|---|---|---|---|
| Core clock at SS, node | 941 ps | +30.8 ps | +40.4 ps | +35.2 ps | +39.4 ps | slack |
| Core clock at SS, top | 941 ps | +51.0 ps | +23.1 ps | +51.0 ps | +23.1 ps | slack |
| Core clock at SS, flat | 941 ps | +25.6 ps | +1.4 ps | +25.6 ps | +0.6 ps | flat timing |
| Hold at FF, node | >= 0 | +5.7 ps | +3.1 ps | +10.1 ps | +6.2 ps | slack |
| Hold at FF, top | >= 0 | +11.2 ps | +7.1 ps | +11.2 ps | +7.1 ps | slack |
| Hold at FF, flat | >= 0 | +6.4 ps | +3.5 ps | +10.2 ps | +6.1 ps | flat timing |
| Chain hop into a node, flat setup at SS | 80 ps reserve | 167.6 ps | 185.1 ps | 98.7 ps | 76.3 ps, the reserve given to the saturating adder | chain hops |
| Earliest node input, flat at FF | 30 ps in 1.1 | 50.2 ps | 44.5 ps | 50.3 ps | 44.4 ps | input arrival |
| Clock insertion, flat | <= 595 ps | 433.1 ps | 446.0 ps | 433.2 ps | 446.0 ps | flat clock check |
| Top's share, pin to node clock pin | 230 ps | at most 205.9 ps | at most 204.7 ps | at most 205.9 ps | at most 204.7 ps | flat clock check |
| Skew across both levels | <= 100 ps | 44.8 ps | 61.2 ps | 44.8 ps | 61.2 ps | flat clock check |
| Node insertion, skew at SS | 290, 100 ps | 219.4, 22.4 ps | 232.1, 28.9 ps | 219.5, 22.5 ps | 232.1, 29.0 ps | node clock check |
| Static IR drop, node | 1.0% | 0.348% | 0.313% | 0.348% | 0.313% | ir |
| Static IR drop, top | 2.0% | 1.606% (VDD) | 1.530% | 1.606% (VDD) | 1.530% | ir |
| Power on the workload, TT | goal: no more than 1.0 | 48.24, 219.77 mW | 48.12, 218.95 mW | 48.26, 219.86 mW | 48.15, 219.06 mW | goals |
| Cell area, node and top's own | goal: no more than 1.0 | 5,233.0, 6,745.7 um2 | 4,854.2, 6,397.7 um2 | 5,242.5, 6,745.7 um2 | 4,904.8, 6,397.7 um2 | goals |
| Die area, node and top | goals 23,100 and 124,500 um2 | 23,093, 124,429 um2 | the same | the same | the same | goals |
| Hold buffers, each node | goal 2,000 in 1.1 | 4,726 | 888 | - | - | cell count |
| Cells as placed, taps and fill apart | goal 170,000 in 1.1 | 178,951 | 159,103 | 179,295 | - | cell count |
| ECO cells added, removed, resized | goals 2,700, 2,475, 275 (1.0); 2,450, 1,900, 55 (1.1) | - | - | 2,253, 2,167, 9 | 2,192, 1,660, 6 (none moved) | frozen |
| ECO nets rerouted | goal 6,600 (1.0, raised after its run); 6,000 (1.1) | - | - | 6,033 | 5,342 | frozen |
| Top's own layout changed by the ECO | goal 0 | - | - | 0 cells, 0 nets | 0 cells, 0 nets | frozen |
| Throughput (`subband_cycles`) | <= 208 | 208 | 208 | 208 | 208 | bench |
| Coverage, lines and branches | 90% | node 99.50 / 99.45%, top 99.85 / 99.84% | the same | the same | the same | coverage |
| Mutants, all and control | 85%, 70% | node 96.7 / 85%, top 90 / 100% | node 96.7 / 85%, top 93.3 / 100% | node 96.7 / 85%, top 90 / 100% | node 96.7 / 85%, top 93.3 / 100% | mutants |
| SLVT share | <= 28% | 0% | 0% | 0% | 0% | SLVT check |
| Node cells at synthesis (estimate 25,000) | - | 23,872 | 23,760 | 24,484 | 24,114 | synthesis |

Cells as placed by class, from `make LEVEL-count_cells` (each node counts four times in the array):

| Cells | Node 1.0 | Node 1.1 | Top's own 1.0 | Top's own 1.1 |
|---|---|---|---|---|
| logic from synthesis | 16,522 | 16,369 | 27,539 | 26,084 |
| scan flops | 7,242 | 7,238 | 6,786 | 6,786 |
| clock tree buffers | 312 | 321 | 270 | 273 |
| hold buffers | 4,726 | 888 | 1,712 | 1,683 |
| other repair cells | 1,419 | 1,264 | 11,592 | 9,793 |
| port buffers | 1,695 | 1,695 | 619 | 636 |
| spare cells and their ties | 669 | 664 | 0 | 0 |
| cells as placed | 32,606 | 28,460 | 48,527 | 45,263 |

The spine is larger than its estimate, mostly in the gain engine's four pipelined multipliers. The plan's "Cell
count" gives the split, and *Node ECO* in `runs/` the late change's cells, slack at each corner and pin comparison.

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
| `make ce_array-flat_input_arrival` | the earliest flat arrival at every node input against the node's 30 ps minimum input delay |
| `make lane_banks` | the proof that each lane loads rows from its own bank, on the RTL of a named commit |
| `make LEVEL-probe PROBE=SCRIPT` | a script of questions on a level's checkpoints, such as `scripts/hold_causes.tcl` |
| `make pin_compare_release RELEASE_VIEWS=DIR` | the node's LEF and timing models against those of an earlier release's build |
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
| `scripts/` | the project's own checks, the probes of the layout and the CI steps |
| `formal/` | the proof that each lane loads from its own bank |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `tools/` | every call of the team's tools |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded figures |
