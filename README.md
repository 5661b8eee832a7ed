# Channel-estimation array

The channel-estimation array of a 64-antenna massive-MIMO radio unit tracks, for each of 32 subbands, the rank-8
eigenbasis of the channel by projection approximation subspace tracking. Pilot estimates come in from the FFT block
and updated basis rows go out to the beamforming-weight block. It is built in ASAP7 at 1.0625 GHz (941 ps) from one
hardened node (`ce_node`: 16 antennas, two complex MAC lanes, six SRAMs) placed four times around a spine that is the
top level's own logic (`ce_array`: gain engine, slot scheduler, pilot input, basis merge, AHB-Lite register file and
the 256x256 SRAM for the inverse-correlation matrices).

<img src="runs/images/release_1_2_array_route.png" alt="routed top" height="300"> <img src="runs/images/release_1_1_node_route.png" alt="routed node" height="300"> <img src="runs/images/release_1_1_node_eco_route.png" alt="routed ECO node" height="300">

The routed top of release 1.2 (left), and the frozen node (middle) and the ECO node (right), whose layouts release 1.2 keeps from 1.1.

## Status

**Release 1.3 is in progress.** It clocks each SRAM ahead of the registers that launch into it, so that the SRAMs'
inputs meet hold without buffers (plan, *SRAM clock arrival*; the review's findings C1 to C10 in *Design review*).
The layouts of the build of commit 3f25612, with the late change of commit e293718, meet every goal of 1.3 that the
own checks hold, and the record runs of the frozen node and the frozen top gave SIGNOFF PASS. The ECO node's first record run missed its setup
goal (+28.2 ps against +30 ps); the late change was run again with a larger repair margin, and that run's sign-off
gave SIGNOFF PASS at +37.7 ps. The records of the ECO node and the reassembled top, and the release run, are still to
come. `runs/signoff.csv` holds the 1.3 records of
the frozen node and the frozen top and, until their 1.3 record runs, the 1.2 records of the ECO configurations.
*Release 1.3* in `runs/` gives the runs.

| Figure | 1.2 (86e1405) | 1.3 build (3f25612, ECO e293718) |
|---|---|---|
| SRAM offset at SS, basis banks / pilot buffers / P memory, routed | +0.7 to +12.6 / +10.4 to +10.9 / +16.8 ps | -39.7 to -46.0 / -21.8 to -23.6 / -53.1 ps |
| Hold buffers, node (before SRAM inputs) | 888 (844) | 74 (2) |
| Hold buffers, top's own (before the P memory) | 1,900 (771) | 1,210 (0) |
| Cells as placed, array | 158,076 | 153,499 |
| Setup at SS, node (sign-off) | +40.4 ps | +48.1 ps |
| Hold at FF, node (sign-off) | +3.1 ps | +5.0 ps |
| Setup at SS / hold at FF, top (sign-off) | +20.6 / +6.6 ps | +39.8 / +6.1 ps |
| Setup at SS, ECO node (sign-off) | +39.4 ps | +37.7 ps (second run, not yet recorded) |
| Flat setup at SS / hold at FF, both assemblies | +16.7 / +3.5 and +5.2 ps | +29.2 / +7.5 ps |
| Setup into the P memory at SS, routed | +108.6 ps | +172.7 ps |
| Clock, flat at SS: insertion / skew / top's share | 452.1 / 40.0 / 205.6 ps | 452.6 / 93.1 / 203.8 ps |
| Spine-to-node offset, flat, SS / FF | +5.0 / +0.1 ps | +15.8 / +9.6 ps |
| Node insertion / skew at SS (SRAMs counted) | 232.1 / 28.9 ps | 221.1 / 66.4 ps |
| Views against flat timing, most kinder / harsher | 0.9 / 8.2 ps | 2.9 / 13.2 ps (with a 5 ps setup guard band) |
| Node cell area / power | 4,854.2 um2 / 48.12 mW | 4,787.2 um2 / 47.95 mW |
| Top's own cell area / power, frozen | 6,378.2 um2 / 218.96 mW | 6,270.2 um2 / 218.06 mW |
| ECO node cell area / power | 4,904.8 um2 / 48.15 mW | 4,837.4 um2 / 47.97 mW |
| Chain hop into the SE node, reassembled, flat setup at SS | +80.9 ps | +108.1 ps |

**Release 1.2 is commit 86e1405.** `make signoff` on a clean clone of it, with an empty build folder and the
release bars, gave SIGNOFF PASS in all four configurations, and `make handoff` after it built the hand-off views,
whose pins equal release 1.1's (*Release 1.2* in `runs/`). The record runs of each configuration, one at a time,
wrote `runs/signoff.csv` from the build of commit 88ee6f8, and the release run's layouts are byte-identical to that
build's. Release 1.1 (commit 923284e) still builds from its commit.

| Configuration | Record run of 1.2 (88ee6f8) | Release run (86e1405) |
|---|---|---|
| frozen node (`signoff/ce_node.toml`) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| frozen top (`signoff/ce_array.toml`) | 28 of 29 groups passed in the full run, which found the node's own report emptied (levels failed, power counted no node); a run of power, ir and levels alone then passed them | SIGNOFF PASS, 30 checks |
| ECO node (`signoff/ce_node_eco.toml`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| reassembled top with the ECO node (`signoff/ce_array_eco.toml`) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The release run adds the record check (each figure against `runs/signoff.csv`) to each configuration.

Release 1.2 makes the node's timing views agree with flat timing at every node pin and restores the flat setup
margin. The worst flat path of 1.1 ran from the array's `basis_ready` port, and flat timing differed from the views
there because it counted the array's port budgets from the mean of all registers, the nodes' included, where the
sign-off and the hand-off constraints count from the top's own; flat timing now counts as they do. The views hold each
input as lumped capacitance, which made hold up to 6.5 ps too kind at the broadcast slot inputs, so they carry a 7 ps
hold guard band at the data inputs. A new own check, `make ce_array-view_correlation` and
`make eco-array-view_correlation`, compares views and flat timing pin by pin and fails where a view is more than
5 ps kinder. The top's clock offset between spine and nodes now balances the hold slack of the paths that cross
between them, and the top's repair after the tree takes out the placement's timing buffers that the tree left with
ample slack. *Node views against flat timing* in `runs/` gives the causes. The node's and the ECO node's layouts are
byte-identical to 1.1's, so the late change was not run again; their views differ from 1.1's by the guard band only.
`signoff/pending` holds no rows.

**Release 1.0** is `make signoff` on a clean checkout of commit 8111d9e (its documents end at 8326b66). Its figures
stay in `runs/` (*Release 1.0*, *Node ECO*).

Closed: specification, reference model, RTL at `LANES` = 2, the testbench with coverage and mutants at both levels
for both designs, the bench assertions (`make bench_checks`), the proof that each lane loads from its own bank
(`make lane_banks`), constraints by mode, the flow from RTL to GDS at both levels, the node ECO as scripted stages,
sign-off of all four configurations for release 1.2, flat timing with its setup goal, flat clock insertion and the
node input arrival over both levels for both assemblies, the view correlation of both assemblies, the four-state reset
check, the scan shift checks, the SLVT share, generated power feed points checked in both top configurations, the cell
count as placed with its goals, the hand-off views (`make handoff`), the pin comparisons of the ECO node and of
release 1.0's and 1.1's nodes, and the release run of 1.2.

Open, none of which fails a check:

- one mutant survives at the node (29 of 30) and three of the control set (17 of 20), and two at the top (28 of
  30); *Verification* in `doc/` gives why each survives;
- finding T2 is settled in the specification: a deeply faded subband does not recover by itself, and software issues
  an init when its power returns;
- the sign-off's routing check holds non-default-rule nets to the LEF's spacing only (its own note); DRC passes;
- the SRAM macros have a typical timing view only, so every SRAM path, the power and the IR figures are estimates
  (see *Integration notes*);
- the hold buffers before the SRAM inputs (844 a node, 771 at the top), behind the array's pilot inputs, whose
  minimum delay is the chip's, and on the top's scan links stay, as *Hold buffers and repair cells* in `runs/` says;
  the top has 1,900 hold buffers against 1,683 in 1.1, 932 of them from logic to registers against 684;
- the views' hold guard band makes them up to 8.2 ps harsher than flat timing at the node inputs, by design;
- the flat hold is +3.5 ps inside a node, at an SRAM input, as in 1.1;
- flat timing had the spine's worst multiplier path of 1.2 at +16.7 ps, where the top's sign-off has +31.2 ps: 10 to
  11 ps come from the flow's extraction, which puts more capacitance on short nets than the sign-off's, and 3.5 to
  4.3 ps from the layout tool timing two inputs of a gate on one net together; flat timing stays the more
  pessimistic, and which extraction is closer to the wires is not known (*Spine multiplier path* in `runs/`);
- release 1.3 (in progress): the node views' setup constraints at the chain inputs read up to 8.4 ps short of the
  node's own timing on the new tree, and a 5 ps setup guard band stands in; the cause in the view writer was not
  found. The skew across both levels is 93.1 ps against the limit of 100 ps, the thinnest margin of the build;
- the late change's first run on the 1.1 frozen node missed three of its goals, which were set before it (plan,
  *Late change*); the run that met them followed two fixes to the flow, and 1.0's nets-rerouted goal had been raised
  after its run;
- the lane bank proof runs on the RTL of a named commit and is not part of `make ci`;
- the late change's saturating adder took 108.8 ps of the flat chain hop into the southeast node, more than the
  80 ps reserve of the budget; the hop meets setup by 80.9 ps, and the ECO node meets its 335 ps `chain_in` budget
  by 39.4 ps;
- the sign-off's DRC runs on a drawn sample of windows (49 of the node's 242, 252 of the top's 1,260), and its RTL
  comparison rests 393 of the node's and 714 of the top's compare points, in the multipliers, on random cycles.

## Targets and results

Every 1.2 figure comes from the release run of release 1.2, `make signoff` at commit 86e1405, its sign-off reports
and its own checks (*Release 1.2* in `runs/`; the frozen chain hop from `scripts/flat_chain_hops.tcl` on the record
build of 88ee6f8, whose layouts the release run's equal byte for byte), and every 1.1 figure from the release run at
923284e (the frozen chain hop from the same build after the run). Slack is the sign-off's worst in the functional mode, setup at SS (0.63 V,
100 C) and hold at FF. The top's sign-off times the nodes by their timing views. Flat figures time the top with the
node's own netlist and SPEF in all four copies; in 1.2 they count the array's port budgets from the top's own
registers, as the sign-off does, and on the 1.1 layouts that definition gives +18.5 ps of flat setup in both
assemblies where 1.1's own flat timing found +1.4 and +0.6 ps.

| Target | Limit | 1.1 frozen | 1.2 frozen | 1.1 ECO | 1.2 ECO | Check |
|---|---|---|---|---|---|---|
| Core clock at SS, node | 941 ps | +40.4 ps | +40.4 ps | +39.4 ps | +39.4 ps | slack |
| Core clock at SS, top | 941 ps | +23.1 ps | +20.6 ps | +23.1 ps | +20.6 ps | slack |
| Core clock at SS, flat | goal +10 ps in 1.2 | +1.4 ps | +16.7 ps | +0.6 ps | +16.7 ps | flat timing |
| Hold at FF, node | >= 0 | +3.1 ps | +3.1 ps | +6.2 ps | +6.2 ps | slack |
| Hold at FF, top | >= 0 | +7.1 ps | +6.6 ps | +7.1 ps | +6.6 ps | slack |
| Hold at FF, flat | >= 0 | +3.5 ps | +3.5 ps | +6.1 ps | +5.2 ps | flat timing |
| Views against flat timing, most kinder / harsher at any pin | 5 ps kinder; goal 20 ps harsher | 17.2 / 32.1 ps | 0.9 / 8.2 ps | 18.0 / 28.9 ps | 0.8 / 8.2 ps | view correlation |
| Spine-to-node clock offset, SS and FF | set by the crossing paths | -18.3, -12.8 ps | +5.0, +0.1 ps | the same | the same | flat clock check |
| Worst crossing hold at FF, into and out of the nodes | >= 0 | +33.1, +57.4 ps | +38.8, +51.5 ps | - | - | view correlation |
| Chain hop into a node, flat setup at SS | 80 ps reserve | 185.1 ps | 188.5 ps | 76.3 ps | 80.9 ps, the reserve given to the saturating adder | chain hops |
| Earliest node input, flat at FF | 30 ps | 44.5 ps | 54.9 ps | 44.4 ps | 54.8 ps | input arrival |
| Clock insertion, flat | <= 595 ps | 446.0 ps | 452.1 ps | 446.0 ps | 452.1 ps | flat clock check |
| Top's share, pin to node clock pin | 230 ps | at most 204.7 ps | at most 205.6 ps | at most 204.7 ps | at most 205.6 ps | flat clock check |
| Skew across both levels | <= 100 ps | 61.2 ps | 40.0 ps | 61.2 ps | 39.9 ps | flat clock check |
| Node insertion, skew at SS | 290, 100 ps | 232.1, 28.9 ps | 232.1, 28.9 ps | 232.1, 29.0 ps | 232.1, 29.0 ps | node clock check |
| Static IR drop, node | 1.0% | 0.313% | 0.313% | 0.313% | 0.313% | ir |
| Static IR drop, top | 2.0% | 1.530% | 1.563% | 1.530% | 1.563% | ir |
| Power on the workload, TT, node and top | goals: node no more than 1.1, top 1.1 plus 1% | 48.12, 218.95 mW | 48.12, 218.96 mW | 48.15, 219.06 mW | 48.15, 219.07 mW | goals |
| Cell area, node and top's own | goals: node no more than 1.1, top 6,462 um2 | 4,854.2, 6,397.7 um2 | 4,854.2, 6,378.2 um2 | 4,904.8, 6,397.7 um2 | 4,904.8, 6,378.2 um2 | goals |
| Die area, node and top | goals 23,100 and 124,500 um2 | 23,093, 124,429 um2 | the same | the same | the same | goals |
| Hold buffers, each node | goal 2,000 | 888 | 888 | - | - | cell count |
| Cells as placed, taps and fill apart | goal 170,000 in 1.1, 162,000 in 1.2 | 159,103 | 158,076 | - | - | cell count |
| ECO cells added, removed, resized, nets rerouted | goals 2,450, 1,900, 55, 6,000 | - | - | 2,192, 1,660, 6, 5,342 | the same: the ECO node is 1.1's | frozen |
| Top's own layout changed by the ECO | goal 0 | - | - | 0 cells, 0 nets | 0 cells, 0 nets | frozen |
| Throughput (`subband_cycles`) | <= 208 | 208 | 208 | 208 | 208 | bench |
| Coverage, lines and branches | 90% | node 99.50 / 99.45%, top 99.85 / 99.84% | the same | the same | the same | coverage |
| Mutants, all and control | 85%, 70% | node 96.7 / 85%, top 93.3 / 100% | the same | the same | the same | mutants |
| SLVT share | <= 28% | 0% | 0% | 0% | 0% | SLVT check |

The views against flat timing at every node pin, by pin group: the largest difference each way at SS (setup,
functional mode) and at FF (hold, functional and shift modes), over both assemblies. "Kinder" means that the view's
slack is larger than flat timing's. The 1.1 figures are the check of 1.2 run on the 1.1 build as it was (views
without the guard band, flat timing counting from the nodes' registers too); the pin groups' files are in
`runs/correlation/`.

<!-- Generated by scripts/correlation_table.py from 1.1=runs/correlation/release_1_1_groups.tsv, 1.2=runs/correlation/release_1_2_groups.tsv -->
| Pin group | 1.1 SS kinder / harsher | 1.1 FF kinder / harsher | 1.2 SS kinder / harsher | 1.2 FF kinder / harsher |
|---|---|---|---|---|
| `basis_data` | 0.7 / 1.4 | 0.6 / 1.2 | 0.9 / 1.3 | 0.6 / 1.2 |
| `basis_index` | 0.0 / 1.3 | 0.4 / 0.9 | 0.0 / 1.2 | 0.4 / 0.8 |
| `basis_ready` | 0.0 / 0.4 | 0.3 / 0.0 | 0.0 / 0.5 | 0.0 / 7.0 |
| `basis_valid` | 0.0 / 1.2 | 0.4 / 0.0 | 0.0 / 1.2 | 0.4 / 0.1 |
| `bcast_data` | 0.2 / 0.6 | 0.6 / 0.2 | 0.2 / 0.6 | 0.0 / 7.2 |
| `bcast_subband` | - | - | - | - |
| `bcast_valid` | 0.3 / 2.3 | 2.2 / 0.4 | 0.0 / 2.6 | 0.0 / 5.6 |
| `chain_in_data` | 0.0 / 1.8 | 0.6 / 0.7 | 0.0 / 2.1 | 0.0 / 8.2 |
| `chain_in_valid` | 0.0 / 0.7 | 0.2 / 0.0 | 0.0 / 0.9 | 0.0 / 7.0 |
| `chain_out_data` | 0.0 / 1.8 | 0.6 / 0.7 | 0.0 / 2.1 | 0.1 / 8.2 |
| `chain_out_valid` | 0.0 / 0.7 | 0.2 / 0.0 | 0.0 / 0.9 | 0.0 / 7.0 |
| `clk` | 0.0 / 15.2 | 0.4 / 0.0 | 0.1 / 0.9 | 0.0 / 7.0 |
| `node_index` | - | - | - | - |
| `pilot_data` | 0.2 / 0.1 | 0.1 / 0.1 | 0.2 / 0.1 | 0.0 / 7.1 |
| `pilot_ready` | 0.0 / 1.3 | 0.1 / 0.3 | 0.0 / 1.1 | 0.0 / 0.2 |
| `pilot_sof` | 0.0 / 0.6 | 0.5 / 0.0 | 0.0 / 0.4 | 0.0 / 7.1 |
| `pilot_valid` | 0.1 / 0.2 | 0.2 / 0.0 | 0.0 / 0.2 | 0.0 / 7.0 |
| `rst_n` | 0.0 / 0.4 | 0.4 / 0.0 | 0.0 / 0.4 | 0.0 / 6.7 |
| `scan_en` | - | - | - | - |
| `scan_in` | 18.0 / 0.0 | 0.0 / 10.4 | 0.1 / 0.0 | 0.0 / 7.0 |
| `scan_out` | 0.0 / 32.1 | 12.7 / 0.0 | 0.1 / 0.5 | 0.3 / 0.1 |
| `slot_init` | 0.0 / 6.9 | 5.6 / 0.0 | 0.0 / 6.5 | 0.0 / 4.5 |
| `slot_parity` | 0.0 / 7.3 | 5.0 / 0.0 | 0.0 / 7.0 | 0.0 / 6.8 |
| `slot_project` | 0.0 / 4.9 | 4.8 / 0.0 | 0.0 / 5.1 | 0.0 / 6.6 |
| `slot_start` | 0.0 / 0.4 | 0.4 / 0.0 | 0.0 / 0.3 | 0.0 / 6.9 |
| `slot_subband` | 0.0 / 7.6 | 6.5 / 0.0 | 0.0 / 7.7 | 0.0 / 6.7 |
| `slot_update` | 0.0 / 4.0 | 3.4 / 0.0 | 0.0 / 3.9 | 0.0 / 6.0 |

Cells as placed by class, from `make LEVEL-count_cells` (each node counts four times in the array):

| Cells | Node 1.1 and 1.2 | Top's own 1.1 | Top's own 1.2 |
|---|---|---|---|
| logic from synthesis | 16,369 | 26,084 | 26,084 |
| scan flops | 7,238 | 6,786 | 6,786 |
| clock tree buffers | 321 | 273 | 274 |
| hold buffers | 888 | 1,683 | 1,900 |
| other repair cells | 1,264 | 9,793 | 8,544 |
| port buffers | 1,695 | 636 | 639 |
| spare cells and their ties | 664 | 0 | 0 |
| cells as placed | 28,460 | 45,263 | 44,236 |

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
| `make ce_array-view_correlation`, `make eco-array-view_correlation` | the node's timing views against flat timing at every node pin, in both assemblies (fails where a view is more than 5 ps kinder) |
| `make ce_array-view_correlation_paths` | the paths that the correlation record quotes, with the views and flat |
| `make ce_array-flat_worst_paths`, `make eco-array-flat_worst_paths` | the worst flat setup path at SS and hold path at FF in full, for the run record |
| `make lane_banks` | the proof that each lane loads rows from its own bank, on the RTL of a named commit |
| `make LEVEL-probe PROBE=SCRIPT` | a script of questions on a level's checkpoints, such as `scripts/hold_causes.tcl`, or `scripts/macro_clock.tcl` for each SRAM's clock arrival against its registers |
| `make pin_compare_release RELEASE_VIEWS=DIR` | the node's LEF and timing models against those of an earlier release's build |
| `make xcheck scan_check` | the four-state reset check and the node's scan shift check |
| `make eco-node`, `make eco-array` | the node ECO on the frozen node's routed database, and the reassembled top's GDS |
| `make signoff` | both assemblies to GDS, the own checks, then the sign-off of all four configurations with the release bars |
| `make signoff-record` | the same with `--record`, which writes `runs/signoff.csv`: the four configurations one at a time, each a full run, the nodes before the tops, so that no run empties a folder that another run reads |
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
