# Channel-estimation array

The channel-estimation array of a 64-antenna massive-MIMO radio unit tracks, for each of 32 subbands, the rank-8
eigenbasis of the channel by projection approximation subspace tracking. Pilot estimates come in from the FFT block
and updated basis rows go out to the beamforming-weight block. It is built in ASAP7 at 1.0625 GHz (941 ps) from one
hardened node (`ce_node`: 16 antennas, two complex MAC lanes, six SRAMs) placed four times around a spine that is the
top level's own logic (`ce_array`: gain engine, slot scheduler, pilot input, basis merge, AHB-Lite register file and
the 256x256 SRAM for the inverse-correlation matrices).

<img src="runs/images/ce_array_route.png" alt="routed top" height="300"> <img src="runs/images/ce_node_route.png" alt="routed node" height="300">

The routed top (left) and node (right), from `make signoff` at commit 4e28663.

## Status

Both levels are signed off. `make signoff` on a clean checkout of commit 4e28663 rebuilt both levels to GDS, passed
the project's own checks (the bench assertions, reset, scan, flat timing, flat clock and SLVT checks and the power
feed points), and gave **SIGNOFF PASS** for the node (28 checks passed) and for the top (29 checks passed), with the
outline goals met at both levels and the figures in `runs/signoff.csv`. The node's GDS is byte-identical to that of
7e9241b. The top was laid out again for the register-file change of design-review finding T1 (the configuration
now survives `hresetn` until the copy is safe), with the test controls bounded by the shift period in the flow's
constraints and the AHB-Lite pins at the west channel's mouth. The RTL is frozen at ababbf0, with the T1 change to
`rtl/ce_ahb_regs.sv` as the one named exception (see "RTL freeze" in the plan).

Closed: specification, reference model, RTL at `LANES` = 2, the testbench with coverage and mutants at both levels,
assertions that every clock gate is open in its reset and that the configuration copy is never cut (`make
bench_checks`), constraints by mode, the flow from RTL to GDS at both levels, sign-off of both levels, flat timing and
flat clock insertion over both levels, the four-state reset check, the scan shift checks, the SLVT share, generated
power feed points and the cell count as placed. The late change's RTL, model and testbench patches in `eco/` pass the
bench, coverage and mutant checks on the patched sources (CI runs them).

Open:

- the late change's layout ECO on the node database, its sign-off (`signoff/ce_node_eco.toml`), the reassembled top's
  sign-off (`signoff/ce_array_eco.toml`, not yet complete) and `make handoff` are not finished, so release 1.0 is not
  made; `make signoff` covers the frozen design only;
- three mutants survive at the top and four at the node; *Verification* in `doc/` gives why each survives;
- finding T2 is settled in the specification: a deeply faded subband does not recover by itself, and software issues
  an init when its power returns;
- the sign-off's routing check holds non-default-rule nets to the LEF's spacing only (its own note); DRC passes.

## Targets and results

Rows that name commit 7e9241b were measured on the previous layout of the top and were not measured again.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps | node setup +30.8 ps; top setup +51.0 ps (sign-off, node by its Liberty), flat +25.6 ps | make signoff; flat timing | 4e28663 |
| Hold at FF | >= 0 | node +5.75 ps; top +11.2 ps, flat +6.4 ps | as above | 4e28663 |
| Shift mode, 100 MHz | >= 0 | top flat setup +7.3 ns, hold +6.4 ps | flat timing in make signoff | 4e28663 |
| Uncertainty setup / hold | 28 (hclk 60) / 8 ps | in the SDCs, judged by the sdc check | make signoff | 7e9241b |
| Pilot / basis / AHB port budgets | 376 / 518 / 1000 ps | met, from the mean clock arrival | top sign-off sdc and slack in make signoff | 7e9241b |
| Clock insertion, flat | <= 595 ps | 433.1 ps at SS | flat clock check in make signoff | 4e28663 |
| Top's share, pin to node clock pin, before derate | 230 ps | at most 205.9 ps at SS, the port's driver included | flat clock check in make signoff | 4e28663 |
| Skew across both levels | <= 100 ps | 44.8 ps at SS | flat clock check in make signoff | 4e28663 |
| SLVT share | <= 28% | node 0.00% of 32,606 cells; top 0.00% of 179,829 cells, the nodes' included | SLVT check in make signoff | 7e9241b |
| Node starting utilization | 53% | 52.99% | node placement | dfc9bdd |
| Channel between nodes | <= 10 um | 7.56 um | top floorplan check | c99a53f |
| Static IR drop | node 1.0%, top 2.0% | node 0.348%; top 1.57% (VDD), 1.47% (VSS) | make signoff | 7e9241b |
| Throughput (`subband_cycles`) | <= 208 | 208 | bench workload run in make signoff | 7e9241b |
| Node cells (estimate 25,000) | - | 23,878 at two lanes (32,477 at three) | first synthesis | 53a26f7 |
| Spine cells (estimate 18,000) | - | about 30,300 at synthesis | spine synthesis | 8ac4db1 |
| Cells as placed (estimate about 118,000) | - | 179,829: 4 x 32,606 in the nodes and 49,405 in the spine, taps and fill apart | cell count on the layouts of make signoff (`make ce_array-count_cells`) | 7e9241b |
| Coverage, lines and branches | 90% | top 99.85% / 99.83%, node 99.50% / 99.45% | coverage in make signoff | 7e9241b |
| Mutants | 26 of 30, 14 of 20 | top 27 / 20, node 29 / 17 | mutants in make signoff | 7e9241b |
| Power on the workload, TT | - | top 219.8 mW, node 48.2 mW | power in make signoff | 4e28663 |

The spine is larger than its estimate, mostly in the gain engine's four pipelined multipliers; nothing was cut or
padded to move the count.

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
| `make signoff` | every level to GDS, the own checks, then the node's and the top's whole sign-off, which record their figures in `runs/signoff.csv` |
| `make handoff` | the hand-off views of both assemblies, SDCs with numeric port delays and the pin comparison, in `build/handoff/` |
| `signoff run signoff/ce_node.toml` | the node's sign-off (then the same for `signoff/ce_array.toml`) |

`make help` lists every stage. Each level's results are under `build/flow/LEVEL/results/` (GDS, DEF, netlist, SPEF,
and `views/` for the node's LEF and Liberty). `make handoff`, after `make signoff`, collects the views of the frozen
and the ECO assemblies into `build/handoff/` with a manifest, as *Integration notes* describes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), interface, slot schedule, node port budgets, design review, verification, integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the testbench, the reset and scan checks, behavioural macro models |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per layout stage, and the settings of each level |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `tools/` | every call of the team's tools |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded figures |
