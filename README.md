# Channel-estimation array

The channel-estimation array of a 64-antenna massive-MIMO radio unit tracks, for each of 32 subbands, the rank-8
eigenbasis of the channel by projection approximation subspace tracking. Pilot estimates come in from the FFT block
and updated basis rows go out to the beamforming-weight block. It is built in ASAP7 at 1.0625 GHz (941 ps) from one
hardened node (`ce_node`: 16 antennas, two complex MAC lanes, six SRAMs) placed four times around a spine that is the
top level's own logic (`ce_array`: gain engine, slot scheduler, pilot input, basis merge, AHB-Lite register file and
the 256x256 SRAM for the inverse-correlation matrices).

<img src="runs/images/area_goal_array_route.png" alt="routed top" height="300"> <img src="runs/images/release_1_3_node_route.png" alt="routed node" height="300"> <img src="runs/images/release_1_3_node_eco_route.png" alt="routed ECO node" height="300">

The routed top of commit 193aff4 (left), and release 1.3's frozen node (middle) and ECO node (right).

## Status

**The top after the spine's mend meets its goals again: all four configurations give SIGNOFF PASS with the release
bars.** Commit 1e7b9c8 mends three faults of the spine's pilot framing and slot choice, and commit ae0cce8 bounds the
register paths from `hclk` to `clk` by one `clk` period, as the plan states (design review F1 to F4). The top's first layout on that RTL missed its cell area goal
(6,444.3 um2 against 6,378.2 um2) and its cell count goal, because synthesis kept its medium-effort build and redrew
the unchanged gain engine with 1,670 more cells. Four commits bring it back under both goals on the same RTL,
constraints, node views and floorplan (*The top's cell area goal* in `runs/`): synthesis builds the top's operators
as release 1.3's own synthesis did, from that run's choices made again from commit d540aac (296e466, 379eca3); the
top's hold repair may take the kit's delay cells (379eca3); the top's timing ECO runs in two rounds that keep the
global route guides of the nets they do not change (27aac61); and a slew ECO swaps the driver of any pin that the
second round's reroute left over its slew limit to the low-threshold cell of the same footprint, after which the
final stage fails on any pin over its limits (193aff4). The nodes' databases and the late change are release 1.3's,
and their sign-off runs on this build match their release 1.3 rows. Every figure of the top below comes from the
build of commit 193aff4: its own checks (`make signoff-checks signoff-eco-checks`), record runs of both top
configurations that wrote the tops' rows of `runs/signoff.csv` (commit 945f6a0, on the layout of 27aac61; the same
runs on the layout of 193aff4 wrote the same rows), and the sign-off of all four configurations with the release
bars. The port checks of `ce_array_port_tb`, added after it, change no RTL, constraint or layout; on the build of
commit c34c7d5, which adds them, all four configurations again give SIGNOFF PASS with the release bars and the same
figures (*Port checks of the testbench* in `runs/`).

| Configuration | Top of commit 193aff4 | Release 1.3 |
|---|---|---|
| frozen node (`signoff/ce_node.toml`) | SIGNOFF PASS, 29 checks (release 1.3's node) | SIGNOFF PASS, 29 checks |
| frozen top (`signoff/ce_array.toml`) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| ECO node (`signoff/ce_node_eco.toml`) | SIGNOFF PASS, 30 checks (release 1.3's ECO node) | SIGNOFF PASS, 30 checks |
| reassembled top with the ECO node (`signoff/ce_array_eco.toml`) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

| Figure of the top | Release 1.3 | Top of commit 193aff4 |
|---|---|---|
| Setup at SS / hold at FF, top's sign-off | +39.8 / +6.1 ps | +30.1 / +7.7 ps |
| Flat setup at SS / hold at FF, both assemblies | +29.2 / +7.5 ps | +21.4 / +5.0 ps |
| Clock, flat at SS: insertion / skew across both levels / top's share | 452.6 / 93.1 / 203.8 ps | 437.5 / 80.9 / 207.0 ps |
| Spine-to-node clock offset, SS / FF | +15.8 / +9.6 ps | +3.6 / +1.2 ps |
| Chain hop into the southeast node, flat setup at SS: frozen / reassembled | +196.9 / +108.1 ps | +192.5 / +103.7 ps |
| Earliest node input, flat at FF: frozen / reassembled | 55.4 / 56.3 ps | 53.2 / 53.1 ps |
| Views against flat timing, most kinder / harsher: frozen / reassembled | 2.9 / 13.2, 0.6 / 13.2 ps | 2.9 / 12.6, 0.7 / 12.6 ps |
| Worst register path from `hclk` to `clk`, top's sign-off at SS, against its bound | bound 2,000 ps | 640.5 ps of 941 ps to spare |
| P memory: clock offset at SS / setup into it at SS / hold into it at FF | -53.1 / +172.7 / +29.9 ps | -61.3 / +97.1 / +30.6 ps |
| Static IR drop: top / reassembled top | 1.384 / 1.385% | 1.384 / 1.384% |
| Power on the workload at TT: top / reassembled top (goals 218.96, 219.07 mW) | 218.06 / 218.16 mW | 218.28 / 218.38 mW |
| Top's own cell area (goal 6,378.2 um2) | 6,270.2 um2 | 6,261.8 um2 |
| Top's own cells as placed / hold buffers of its own (goal 1,250) | 43,123 / 1,210 | 43,280 / 384 |
| Cells as placed in the array (goal 155,000) | 153,499 | 153,656 |
| Synthesized cells of the top, sign-off's count | 33,128 | 33,263 |

The flat clock figures, offsets, hops, input arrival and view correlation come from the own checks and `make
ce_array-chain_hops`; the offset is the mean of the spine's registers' early and late clock arrival less the nodes'
registers', from the flat clock check's sink tables. The P memory figures come from `make ce_array-probe
PROBE=scripts/macro_clock.tcl` (`runs/sram_clock/area_goal_ce_array_6_final.tsv`).

**Release 1.3 is commit d540aac.** `make signoff` on a clean clone of it, with an empty build folder and the release
bars, gave SIGNOFF PASS in all four configurations, and the own checks passed; `make handoff` after it built the
hand-off views. The node's pins are where 1.2 has them: `make pin_compare_release` against the 1.2 release build finds
no pin moved and lists every changed timing arc with its change (*Release 1.3* in `runs/`). The record runs of each
configuration, one at a time (`make signoff-record` order), wrote `runs/signoff.csv` from the build of commit
3f25612 with the late change of commit e293718, and the release run's layouts are byte-identical to that build's.
Releases 1.2 (commit 86e1405), 1.1 (923284e) and 1.0 (8111d9e, its documents ending at 8326b66) still build
from their commits, and their figures stay in `runs/`.

| Configuration | Record run of 1.3 | Release run (d540aac) |
|---|---|---|
| frozen node (`signoff/ce_node.toml`) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| frozen top (`signoff/ce_array.toml`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| ECO node (`signoff/ce_node_eco.toml`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| reassembled top with the ECO node (`signoff/ce_array_eco.toml`) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The release run adds the record check (each figure against `runs/signoff.csv`) to each configuration.

Release 1.3 clocks each SRAM ahead of the registers that launch into it, from the paths into and out of it (plan,
*SRAM clock arrival*; the review's findings C1 to C10 in *Design review*), so that the SRAMs' inputs meet their 50 ps
hold without buffers. The hold buffers before the SRAM inputs fell from 844 to 2 in each node and from 771 to none
at the top, and the array from 158,076 to 153,499 cells as placed. The RTL, the testbench, the outlines, pins and
floorplans are 1.2's. The late change ran again on the new frozen node, with its goals estimated before the run.

Release 1.2 against release 1.3. Slack is the sign-off's worst in the functional mode, setup at SS and hold at FF;
flat figures time the top with the node's own netlist and SPEF in all four copies; SRAM figures come from
`scripts/macro_clock.tcl` and `scripts/basis_read.tcl` on the routed layouts with the flow's extraction (files in
`runs/sram_clock/` and `runs/basis_read/`). The 1.2 figures come from its release build, the 1.3 figures from the
build of its record runs.

| Figure | 1.2 (86e1405) | 1.3 (d540aac) |
|---|---|---|
| SRAM clock offset at SS, routed: basis banks / pilot buffers / P memory | +0.7 to +12.6 / +10.4 to +10.9 / +16.8 ps | -39.7 to -46.0 / -21.8 to -23.6 / -53.1 ps |
| Hold buffers, each node: all / before SRAM inputs (from inside, through logic) / at input ports / on scan links / logic to registers | 888 / 844 (378, 466) / 1 / 36 / 7 | 74 / 2 (2, 0) / 35 / 36 / 1 |
| Hold buffers, top's own: all / before the P memory (from inside, through logic) / at input ports / on scan links / logic to registers / other | 1,900 / 771 (13, 758) / 109 / 81 / 932 / 7 | 1,210 / 0 / 94 / 136 / 935 / 45 |
| Cells as placed, taps and fill apart: node / top's own / array | 28,460 / 44,236 / 158,076 | 27,594 / 43,123 / 153,499 |
| Clock, flat at SS: insertion / skew across both levels, SRAMs counted / top's share | 452.1 / 40.0 / 205.6 ps | 452.6 / 93.1 / 203.8 ps |
| Node clock at SS: insertion / skew, SRAMs counted | 232.1 / 28.9 ps | 221.1 / 66.5 ps |
| Spine-to-node clock offset, flat, SS / FF (the spine later) | +5.0 / +0.1 ps | +15.8 / +9.6 ps |
| Setup at SS: node / ECO node / top / reassembled top | +40.4 / +39.4 / +20.6 / +20.6 ps | +48.1 / +37.7 / +39.8 / +39.8 ps |
| Hold at FF: node / ECO node / top / reassembled top | +3.1 / +6.2 / +6.6 / +6.6 ps | +5.0 / +7.8 / +6.1 / +6.1 ps |
| Flat setup at SS / hold at FF, frozen and reassembled | +16.7 / +3.5 and +5.2 ps | +29.2 / +7.5 ps, both |
| Basis read into the multipliers at SS: bank to row registers / row to operand registers / through the multiplier | +557.1 / +292.2 / +34.2 ps | +615.3 / +269.0 / +38.7 ps |
| Basis banks, worst: setup in / setup out at SS, hold in / hold out at FF | +276.5 / +355.3, +3.5 / +166.0 ps | +182.0 / +443.7, +21.4 / +143.9 ps |
| Pilot buffers, worst: setup in / setup out at SS, hold in / hold out at FF | +629.4 / +494.3, +7.0 / +179.3 ps | +560.5 / +551.8, +10.0 / +171.5 ps |
| P memory: setup in / setup out at SS, hold in / hold out at FF | +108.6 / +533.4, +19.1 / +184.2 ps | +172.7 / +627.2, +29.9 / +130.8 ps |
| Chain hop into the southeast node, flat setup at SS: frozen / reassembled | +188.5 / +80.9 ps | +196.9 / +108.1 ps |
| Static IR drop: node / top / ECO node / reassembled top | 0.313 / 1.563 / 0.313 / 1.563% | 0.310 / 1.384 / 0.311 / 1.385% |
| Cell area: node / top's own / ECO node | 4,854.2 / 6,378.2 / 4,904.8 um2 | 4,787.2 / 6,270.2 / 4,837.4 um2 |
| Power on the workload at TT: node / top / ECO node / reassembled top | 48.12 / 218.96 / 48.15 / 219.07 mW | 47.95 / 218.06 / 47.97 / 218.16 mW |
| Views against flat timing, most kinder / harsher: frozen / reassembled | 0.9 / 8.2, 0.8 / 8.2 ps | 2.9 / 13.2, 0.6 / 13.2 ps (with a 5 ps setup guard band) |
| ECO cells added / removed / resized, nets rerouted | 2,192 / 1,660 / 6, 5,342 (1.1's ECO node) | 2,188 / 1,660 / 7, 5,362 |

The worst paths behind the SRAM rows, and the table of cells by class, are in *Release 1.3* in `runs/`. The basis
reads have ample time; the stage through the multiplier, which the requirements' known risks name with them, is the
node's worst setup path in both releases.

Closed: specification, reference model, RTL at `LANES` = 2, the testbench with coverage and mutants at both levels for
both designs, the port checks of the slot interval and the init command's acknowledge (`ce_array_port_tb`, whose runs
count in the coverage and mutant checks of both tops), the bench assertions (`make bench_checks`), the proof that each lane loads from its own bank (`make
lane_banks`), constraints by mode, the flow from RTL to GDS at both levels with the SRAM clock arrival planned and
built at both, the node ECO as scripted stages, sign-off of all four configurations for release 1.3 and for the top of
commit 193aff4, flat timing with
its setup goal, flat clock insertion and skew and the node input arrival over both levels for both assemblies, the
view correlation of both assemblies, the spine's framing faults F1 to F3 and the crossing bound F4 with the framing
run's cuts, the four-state reset check, the scan shift checks, the SLVT share, generated power feed points checked in
both top configurations, the cell area, cell and hold buffer counts with their goals, the hand-off views (`make
handoff`), the pin comparisons of the ECO node and of the 1.0, 1.1 and 1.2 nodes, and the release runs of 1.2 and 1.3.

Open after the spine's mend and the area goal's layout:

- the spine's clock tree as the global router draws it departs from the tree stage's estimate (in the trials with
  release 1.3's choices the spine's registers spread over 284 to 356 ps at FF, and the tree's upper nets took about
  35% more capacitance than estimated); hold repair pays for the difference, now with 384 buffers of its own, most of
  them delay cells before the pilot input and chain registers. No clock plan for those registers was made;
- each round of the top's timing ECO still moves some wires of nets that it did not change; the second round repairs
  the paths that the first round's moves made late (+7.0 ps after the first round, +21.4 ps after the second, in
  the flow's timing), and the slew ECO mends a pin that the second round's moves left over its slew limit only by
  swapping its driver to the low-threshold cell; a pin whose driver has none fails the final stage;
- the framing run offers no beat while a stop is in progress, and it sees the beat that F2 stalled through wrong or
  missing rows, not through the timing of `pilot_ready`;
- the latencies that *Interface* gives for the status bits, `running`, `core_reset`, `cmd_busy` and the command
  acknowledge are counted from the RTL's register and synchronizer stages and the crossing bound; no simulation
  measures them;
- the first layout of the mended top had a static IR drop of 1.586% (limit 2.0%), and why was not examined; the top
  of commit 193aff4 has 1.384%, as release 1.3 has.

Open, none of which fails a check:

- the port checks of `ce_array_port_tb` bind only outside a release: they run as an extra bench, which the sign-off
  counts in its coverage and mutant checks but not at a release nor in its gate-level runs, because the design's own
  testbench is held by the sign-off's lock check and already has the twelve runs that the sign-off allows. A scheduler
  whose slots last one cycle longer than L, and a run control that acknowledges an init command before its init, pass
  the design's own testbench and fail these runs (*Verification* in `doc/`);
- the skew across both levels is 80.9 ps against the limit of 100 ps (93.1 ps in release 1.3): the basis banks are
  clocked about 40 ps ahead of the node's registers on purpose, and the latest sink is a spine register;
- the node views' setup constraints at the chain inputs read up to 8.4 ps short of the node's own timing on the 1.3
  tree, and a 5 ps setup guard band at the data inputs stands in; the cause in the view writer was not found. With it
  the views are at most 2.9 ps kinder and 13.2 ps harsher than flat timing;
- two hold buffers stay before an SRAM input in each node, in series before `wd_in[13]` of the pilot buffer
  `u_memory.g_pilot[0]`, whose write data register `pilot_write_data[13]` feeds both pilot buffers: as placed the
  pilot buffers were clocked only 6.5 to 9.5 ps ahead of their registers, and a repair stage found that input under
  its 10 ps hold margin at FF. The input ports, scan links and the top's logic keep their hold buffers (*Release 1.3*
  in `runs/`);
- one mutant survives at the node (29 of 30) and three of the control set (17 of 20), and two at the top (28 of
  30); *Verification* in `doc/` gives why each survives;
- finding T2 is settled in the specification: a deeply faded subband does not recover by itself, and software issues
  an init when its power returns;
- the sign-off's routing check holds non-default-rule nets to the LEF's spacing only (its own note); DRC passes;
- the SRAM macros have a typical timing view only, so every SRAM path, the power and the IR figures are estimates
  (see *Integration notes*); the SRAM offsets leave at least 20 ps on every path that they shorten for that reason;
- flat timing has the spine's worst multiplier path of 1.2 at +16.7 ps, where the top's sign-off has +31.2 ps: 10 to
  11 ps come from the flow's extraction, which puts more capacitance on short nets than the sign-off's, and 3.5 to
  4.3 ps from the layout tool timing two inputs of a gate on one net together; flat timing stays the more
  pessimistic, and which extraction is closer to the wires is not known (*Spine multiplier path* in `runs/`);
- in 1.3 the worst flat setup path, in the spine's reciprocal (`u_spine.u_gain.u_reciprocal.remainder[4]`), reads
  +29.2 ps flat and +42.2 ps in the top's sign-off; that path was not read stage by stage;
- the late change's first run on the 1.3 frozen node missed its setup goal (+28.2 ps against +30 ps) and was run
  again with a larger repair margin; on the 1.1 frozen node its first run had missed three goals (plan, *Late change*);
- the lane bank proof runs on the RTL of a named commit and is not part of `make ci`;
- the late change's saturating adder takes part of the flat chain hop into the southeast node: the hop meets setup by
  103.7 ps reassembled against 192.5 ps frozen on the top of commit 193aff4 (1.3: 108.1 and 196.9 ps);
- the sign-off's DRC runs on a drawn sample of windows (49 of the node's 242, 252 of the top's 1,260), and its RTL
  comparison rests 393 of the node's and 714 of the top's compare points, in the multipliers, on random cycles (110
  of the top's in the sign-off of commit 193aff4).

## Targets and results

The table below gives releases 1.2 and 1.3; the figures of the top of commit 193aff4 are in the
second table under *Status*.
Every 1.3 figure comes from the build of the 1.3 record runs (commit 3f25612, the late change at e293718), their
sign-off reports and the own checks, and the release run at d540aac gave SIGNOFF PASS against those records with
byte-identical layouts (*Release 1.3* in `runs/`). Every 1.2 figure comes from the release run of release 1.2,
`make signoff` at commit 86e1405 (*Release 1.2* in `runs/`; the frozen chain hop from `scripts/flat_chain_hops.tcl` on
its record build). Slack is the sign-off's worst in the functional mode, setup at SS (0.63 V, 100 C) and hold at FF.
The top's sign-off times the nodes by their timing views. Flat figures time the top with the node's own netlist and
SPEF in all four copies, and count the array's port budgets from the top's own registers, as the sign-off does.

| Target | Limit | 1.2 frozen | 1.3 frozen | 1.2 ECO | 1.3 ECO | Check |
|---|---|---|---|---|---|---|
| Core clock at SS, node | 941 ps; goal +30 ps in 1.3 | +40.4 ps | +48.1 ps | +39.4 ps | +37.7 ps | slack |
| Core clock at SS, top | 941 ps; goal +15 ps in 1.3 | +20.6 ps | +39.8 ps | +20.6 ps | +39.8 ps | slack |
| Core clock at SS, flat | goal +10 ps | +16.7 ps | +29.2 ps | +16.7 ps | +29.2 ps | flat timing |
| Hold at FF, node | >= 0 | +3.1 ps | +5.0 ps | +6.2 ps | +7.8 ps | slack |
| Hold at FF, top | >= 0 | +6.6 ps | +6.1 ps | +6.6 ps | +6.1 ps | slack |
| Hold at FF, flat | >= 0 | +3.5 ps | +7.5 ps | +5.2 ps | +7.5 ps | flat timing |
| Views against flat timing, most kinder / harsher at any pin | 5 ps kinder; goal 20 ps harsher | 0.9 / 8.2 ps | 2.9 / 13.2 ps | 0.8 / 8.2 ps | 0.6 / 13.2 ps | view correlation |
| Spine-to-node clock offset, SS and FF | set by the crossing paths | +5.0, +0.1 ps | +15.8, +9.6 ps | the same | the same | flat clock check |
| Worst crossing hold at FF, into and out of the nodes | >= 0 | +38.8, +51.5 ps | +46.6, +43.7 ps | - | - | view correlation |
| Chain hop into a node, flat setup at SS | 80 ps reserve | 188.5 ps | 196.9 ps | 80.9 ps | 108.1 ps | chain hops |
| Earliest node input, flat at FF | 30 ps | 54.9 ps | 55.4 ps | 54.8 ps | 56.3 ps | input arrival |
| Clock insertion, flat | <= 595 ps | 452.1 ps | 452.6 ps | 452.1 ps | 452.6 ps | flat clock check |
| Top's share, pin to node clock pin | 230 ps | at most 205.6 ps | at most 203.8 ps | at most 205.6 ps | at most 203.8 ps | flat clock check |
| Skew across both levels, SRAMs counted | <= 100 ps | 40.0 ps | 93.1 ps | 39.9 ps | 93.1 ps | flat clock check |
| Node insertion, skew at SS, SRAMs counted | 290, 100 ps | 232.1, 28.9 ps | 221.1, 66.5 ps | 232.1, 29.0 ps | the frozen tree | node clock check |
| Static IR drop, node | 1.0% | 0.313% | 0.310% | 0.313% | 0.311% | ir |
| Static IR drop, top | 2.0% | 1.563% | 1.384% | 1.563% | 1.385% | ir |
| Power on the workload, TT, node and top | goals in 1.3: 1.2's | 48.12, 218.96 mW | 47.95, 218.06 mW | 48.15, 219.07 mW | 47.97, 218.16 mW | goals |
| Cell area, node and top's own | goals in 1.3: 1.2's | 4,854.2, 6,378.2 um2 | 4,787.2, 6,270.2 um2 | 4,904.8, 6,378.2 um2 | 4,837.4, 6,270.2 um2 | goals |
| Die area, node and top | goals 23,100 and 124,500 um2 | 23,093, 124,429 um2 | the same | the same | the same | goals |
| Hold buffers, each node, and before its SRAM inputs | goals 200 and 50 in 1.3 | 888, 844 | 74, 2 | - | - | cell count |
| Hold buffers, top's own, and before the P memory | goals 1,250 and 100 in 1.3 | 1,900, 771 | 1,210, 0 | - | - | cell count |
| Cells as placed, taps and fill apart | goal 162,000 in 1.2, 155,000 in 1.3 | 158,076 | 153,499 | - | - | cell count |
| ECO cells added, removed, resized, nets rerouted | goals 2,450, 1,900, 55, 6,000 | - | - | 2,192, 1,660, 6, 5,342 | 2,188, 1,660, 7, 5,362 | frozen |
| Top's own layout changed by the ECO | goal 0 | - | - | 0 cells, 0 nets | 0 cells, 0 nets | frozen |
| Throughput (`subband_cycles`) | <= 208 | 208 | 208 | 208 | 208 | bench |
| Coverage, lines and branches | 90% | node 99.50 / 99.45%, top 99.85 / 99.84% | the same | the same | the same | coverage |
| Mutants, all and control | 85%, 70% | node 96.7 / 85%, top 93.3 / 100% | the same | the same | the same | mutants |
| SLVT share | <= 28% | 0% | 0% | 0% | 0% | SLVT check |

The views against flat timing at every node pin, by pin group: the largest difference each way at SS (setup,
functional mode) and at FF (hold, functional and shift modes), over both assemblies. "Kinder" means that the view's
slack is larger than flat timing's. The 1.3 views carry a 5 ps setup guard band and a 7 ps hold guard band at the
data inputs; the pin groups' files are in `runs/correlation/`.

<!-- Generated by scripts/correlation_table.py from 1.2=runs/correlation/release_1_2_groups.tsv, 1.3=runs/correlation/release_1_3_groups.tsv -->
| Pin group | 1.2 SS kinder / harsher | 1.2 FF kinder / harsher | 1.3 SS kinder / harsher | 1.3 FF kinder / harsher |
|---|---|---|---|---|
| `basis_data` | 0.9 / 1.3 | 0.6 / 1.2 | 0.1 / 1.3 | 0.6 / 0.9 |
| `basis_index` | 0.0 / 1.2 | 0.4 / 0.8 | 0.0 / 1.0 | 0.2 / 0.6 |
| `basis_ready` | 0.0 / 0.5 | 0.0 / 7.0 | 0.0 / 5.5 | 0.0 / 7.1 |
| `basis_valid` | 0.0 / 1.2 | 0.4 / 0.1 | 0.0 / 0.8 | 0.2 / 0.0 |
| `bcast_data` | 0.2 / 0.6 | 0.0 / 7.2 | 0.0 / 5.3 | 0.0 / 7.2 |
| `bcast_subband` | - | - | - | - |
| `bcast_valid` | 0.0 / 2.6 | 0.0 / 5.6 | 0.0 / 9.3 | 0.0 / 6.7 |
| `chain_in_data` | 0.0 / 2.1 | 0.0 / 8.2 | 2.9 / 7.1 | 0.0 / 9.2 |
| `chain_in_valid` | 0.0 / 0.9 | 0.0 / 7.0 | 0.0 / 5.6 | 0.0 / 7.0 |
| `chain_out_data` | 0.0 / 2.1 | 0.1 / 8.2 | 2.9 / 7.1 | 0.2 / 9.2 |
| `chain_out_valid` | 0.0 / 0.9 | 0.0 / 7.0 | 0.0 / 5.6 | 0.0 / 7.0 |
| `clk` | 0.1 / 0.9 | 0.0 / 7.0 | 0.0 / 5.4 | 0.2 / 7.0 |
| `node_index` | - | - | - | - |
| `pilot_data` | 0.2 / 0.1 | 0.0 / 7.1 | 0.0 / 5.0 | 0.0 / 7.1 |
| `pilot_ready` | 0.0 / 1.1 | 0.0 / 0.2 | 0.0 / 1.2 | 0.0 / 1.4 |
| `pilot_sof` | 0.0 / 0.4 | 0.0 / 7.1 | 0.0 / 5.4 | 0.0 / 7.0 |
| `pilot_valid` | 0.0 / 0.2 | 0.0 / 7.0 | 0.0 / 5.1 | 0.0 / 7.2 |
| `rst_n` | 0.0 / 0.4 | 0.0 / 6.7 | 0.0 / 5.3 | 0.0 / 6.8 |
| `scan_en` | - | - | - | - |
| `scan_in` | 0.1 / 0.0 | 0.0 / 7.0 | 0.0 / 4.9 | 0.0 / 7.1 |
| `scan_out` | 0.1 / 0.5 | 0.3 / 0.1 | 0.0 / 1.2 | 0.3 / 0.1 |
| `slot_init` | 0.0 / 6.5 | 0.0 / 4.5 | 0.0 / 9.5 | 0.0 / 6.2 |
| `slot_parity` | 0.0 / 7.0 | 0.0 / 6.8 | 0.0 / 10.2 | 0.0 / 6.4 |
| `slot_project` | 0.0 / 5.1 | 0.0 / 6.6 | 0.0 / 10.0 | 0.0 / 6.2 |
| `slot_start` | 0.0 / 0.3 | 0.0 / 6.9 | 0.0 / 5.4 | 0.0 / 7.2 |
| `slot_subband` | 0.0 / 7.7 | 0.0 / 6.7 | 0.0 / 13.2 | 0.0 / 7.0 |
| `slot_update` | 0.0 / 3.9 | 0.0 / 6.0 | 0.0 / 9.7 | 0.0 / 5.0 |

Cells by class, from `make LEVEL-count_cells` on the routed layouts (each node counts four times in the array):

| Cells | Node 1.2 | Node 1.3 | Top's own 1.2 | Top's own 1.3 | Array 1.2 | Array 1.3 |
|---|---|---|---|---|---|---|
| logic from synthesis | 16,369 | 16,440 | 26,084 | 25,622 | 91,560 | 91,382 |
| clock gates | 13 | 13 | 1 | 1 | 53 | 53 |
| scan flops | 7,238 | 7,238 | 6,786 | 6,786 | 35,738 | 35,738 |
| scan port buffers and inverters | 8 | 8 | 8 | 6 | 40 | 38 |
| clock tree buffers | 321 | 323 | 274 | 268 | 1,558 | 1,560 |
| hold buffers | 888 | 74 | 1,900 | 1,210 | 5,452 | 1,506 |
| other repair cells | 1,264 | 1,139 | 8,544 | 8,588 | 13,600 | 13,144 |
| port buffers | 1,695 | 1,695 | 639 | 642 | 7,419 | 7,422 |
| spare cells and their ties | 664 | 664 | 0 | 0 | 2,656 | 2,656 |
| cells as placed, without taps and fill | 28,460 | 27,594 | 44,236 | 43,123 | 158,076 | 153,499 |
| taps and end caps | 3,975 | 3,975 | 4,853 | 4,853 | 20,753 | 20,753 |
| fill | 292,068 | 294,836 | 661,177 | 664,378 | 1,829,449 | 1,843,722 |

The spine is larger than its estimate, mostly in the gain engine's four pipelined multipliers. The plan's "Cell
count" gives the split, and *Release 1.3* in `runs/` the late change's cells and the run records.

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
| `make ce_array-chain_hops`, `make eco-array-chain_hops` | the flat chain hop slack into each node at both corners, in both assemblies |
| `make lane_banks` | the proof that each lane loads rows from its own bank, on the RTL of a named commit |
| `make LEVEL-probe PROBE=SCRIPT` | a script of questions on a level's checkpoints, such as `scripts/hold_causes.tcl`, or `scripts/macro_clock.tcl` for each SRAM's clock arrival against its registers, or `scripts/basis_read.tcl` for the basis reads into the multipliers |
| `make pin_compare_release RELEASE_VIEWS=DIR` | the node's LEF and timing models against those of an earlier release's build: no pin may move, and every changed load, limit and timing arc is listed |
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
