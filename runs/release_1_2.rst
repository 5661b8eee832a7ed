Release 1.2
===========

Release 1.2 makes the node's timing views agree with flat timing at every node pin and restores the flat setup
margin (*Node views against flat timing* gives the causes). The function, the targets, the node's outline, pins and
layout, the top's floorplan and the nodes' places are those of release 1.1. The node's and the ECO node's layouts
did not change: their DEF, GDS, netlist, SPEF and database of the 1.2 build are byte-identical to those of the 1.1
release run, so the late change was not run again on a new database and keeps its 1.1 figures. Their timing views
differ from 1.1's only by the hold guard band. The top was laid out again from its clock tree on.

Release 1.2 is ``make signoff`` on a clean clone of commit 86e1405, which passed in all four configurations with
the release bars, and ``make handoff`` after it (*Release run* below).

Changes
-------

- The node's views add a 7 ps guard band to every hold check of the data inputs (``constraints/ce_node.views.sdc``,
  ``flow/abstract.tcl``).
- Flat timing counts the array's port budgets from the top's own registers, as the sign-off and the hand-off
  constraints do (``scripts/flat_load.tcl``, ``constraints/ce_array.common.sdc``).
- The top's balance loop sets the spine-to-node clock offset from the crossing paths' hold slack (plan, *Clock tree*).
- The top's repair after the clock tree takes out the placement's timing buffers that the tree left with more than
  150 ps of setup slack (``flow/top_cts_repair.tcl``).
- New own checks: the view correlation of both assemblies with its self-test, the flat setup goal with its
  self-test, and ``flat_timing_selftest`` in ``make signoff``.

Runs
----

The runs table in ``runs/`` lists each layout run of this release.

- The first layout (commit 95eb56e, whose layout files 9e4c706 leaves unchanged but for the repair script below)
  balanced the crossing hold slack with one BUFx4 stage before the spine's root. It met every goal but one: the top's
  own cells took 6,470.9 um2, over the goal of 6,462 um2. Setup repair after the tree had taken none of the
  placement's 5,020 timing buffers out, where in release 1.1 it had taken 1,773 out. Its flat setup at SS was
  +18.9 ps, and the view correlation passed.
- Two trials took out the timing buffers that had more setup slack after the tree than a threshold. At 150 ps
  (4,478 buffers out, commit 328d5a7) the top's own cells took 6,369.1 um2 and the final stage ended at +25.2 ps
  setup and +6.8 ps hold (flat +23.2 ps at SS), but the detailed route left four violations and the ECO's three
  rerouting rounds three: shorts on M6 and M7 between the spine's centre and the trunk repeater, where more nets
  than tracks met, which the router gave up on. The record runs that had started on it were stopped. At 100 ps
  (4,813 out) the global route started 148.5 ps short, repair closed it, and the route had no violation: 6,378.2 um2,
  +16.7 ps setup and +5.2 ps hold at the final stage. That is commit 5b54bd8; its rebuild in the project's build came
  out byte-identical to the trial.

Flat figures of the 1.2 build (``make signoff-eco-checks`` at 5b54bd8, frozen and reassembled; the chain hops of
the frozen assembly from ``scripts/flat_chain_hops.tcl`` on the same build):

.. code-block:: text

  flat setup at SS      +16.7 ps frozen, +16.7 ps reassembled (goal +10), at u_spine.u_gain.g_mult[1].u_mult.product[48]
  flat hold at FF       +3.5 ps frozen (a node's SRAM input, as in 1.1), +5.2 ps reassembled (a spine scan input)
  clock, flat at SS     insertion 452.1 ps, skew 40.0 ps, top's share at most 205.6 ps
  spine-to-node offset  +5.0 ps at SS, +0.1 ps at FF (the spine later, mean of early and late arrival)
  chain hop into a node setup at SS +188.5 ps frozen, +80.9 ps reassembled (southeast node)
  node inputs, flat FF  4,112 pins at or after the 30 ps budget; the top's ECO buffered none
  cells as placed       158,076 (goal 162,000)
  view correlation      views at most 0.9 ps kinder and 8.2 ps harsher than flat timing, both assemblies

The crossing paths' worst slack, flat, from the view correlation of the frozen assembly: hold at FF +38.8 ps into a
node (``pilot_data``) and +51.5 ps out of one (``basis_data``), against +33.1 ps and +57.4 ps in release 1.1; setup
at SS +144.8 ps into a node (``bcast_data``) and +151.7 ps out of one (``basis_valid``), against +110.0 ps and
+148.2 ps.

Record runs
-----------

The record runs ran each configuration on its own with ``--record`` from clones of commit 88ee6f8 (5b54bd8 for the
frozen top's full run; 88ee6f8 changes only the node's goals) on the build of 5b54bd8, and wrote
``runs/signoff.csv``. Their course:

- The first record runs, on the 150 ps layout, were stopped when its routing violations were found; the node's were
  stopped with them, since they ran in one process group.
- The frozen node's first record run on the 100 ps layout failed its goals: they held the node to 1.1's figures as the
  record rounds them (48.1229 mW, 4,854.19 um2), and the unchanged node measures 48.122919 mW and 4,854.1923 um2, as in
  1.1's report. The goals now take the report's figures (commit 88ee6f8), and a full run of the node passed. A run of
  the size, power and goals checks alone, in between, could not judge the area goals and emptied the node's folder.
- The frozen top's full run (5b54bd8) passed 28 of its 29 groups. It ran while the node's folder was empty, so its
  ``levels`` check failed (no run of the node's own judged the node's GDS) and its power counted no power of the nodes
  (26.467 mW). After the node's full run had passed, a run of the power, ir and levels checks alone with
  ``--record`` passed all three and renewed the power figure (218.96 mW, the nodes at 48.12 mW each); its goals
  group, run with them, could not judge the area goals without the full run's figures, which had passed 4 of 4.
- The reassembled top's first run found no report of the ECO node, whose record run had not ended, and was stopped;
  it ran again in full after the ECO node's had passed.

.. code-block:: text

  ce_node       SIGNOFF PASS ce_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ce_node_eco   SIGNOFF PASS ce_node_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ce_array      full run: 28 passed; failed: levels (the node's folder emptied); goals 4 of 4; 16 figures written
                power, ir and levels alone: PASS power 4 of 4 (218.96 mW), ir 2 of 2, levels 1 of 1
  ce_array_eco  SIGNOFF PASS ce_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of the record runs: setup +40.4 ps node, +39.4 ps ECO node, +20.6 ps top; hold at FF +3.1, +6.2 and +6.6 ps;
power 48.12, 48.15, 218.96 and 219.07 mW; the top's own cell area 6,378.2 um2; static IR drop 0.313% in the node and
1.563% in the top (the limit is 2%); clock skew 31.4 ps and port skew 6.2 ps at the top, against 34.8 and 10.7 ps in
1.1. The node's and the ECO node's figures equal 1.1's.

``make signoff-eco-checks`` on the same build passed every own check, the view correlation of both assemblies and
its self-test included. ``.ci/run`` on a clean clone of 88ee6f8 passed 14 of 14.

Release run
-----------

Release 1.2 is ``make signoff`` on a clean clone of commit 86e1405, with an empty build folder and the release bars
(``--release``, which compare every figure with ``runs/signoff.csv`` of the record runs), six threads a run. It took
2 h 21 min: 26 min to build both assemblies to GDS and run the own checks, 36 min for the two nodes side by side and
79 min for the two tops, whose DRC group ended last, 4,217 s into the frozen top's run. The own checks passed, the view correlation of both
assemblies and its self-test among them; every ``FAIL`` line in the log is a self-test's expected failure. The
sign-off verdicts (``build/signoff_logs``):

.. code-block:: text

  SIGNOFF PASS ce_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ce_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ce_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ce_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

  ce_array:     PASS  slack 42 of 42   PASS  power 4 of 4   PASS  ir 2 of 2   PASS  drc 3 of 3
                PASS  levels 1 of 1    PASS  goals 4 of 4   PASS  record 18 of 18

The release run's layouts are byte-identical to the record build's (the DEF, GDS and SPEF of both nodes and both
tops, compared with ``cmp``), and its correlation groups (``flat/correlation/groups.tsv`` of both assemblies) equal
those of ``runs/correlation/release_1_2_groups.tsv``. The node's and the ECO node's DEF and GDS equal those of the
1.1 release run byte for byte. Every figure of the four reports equals the record runs': setup +40.4, +39.4 and
+20.6 ps, hold +3.1, +6.2 and +6.6 ps, power 48.12, 48.15, 218.96 and 219.07 mW, the top's own cell area
6,378.2 um2, IR drop 0.313% and 1.563%.

Hand-off and pin comparison
---------------------------

``make handoff`` after the release run (5 min) passed: the flat timing, clock and correlation checks of both
assemblies again, and the hand-off SDCs of every mode and corner, each read back alone with the same slack at every
port. ``make pin_compare_release`` then compared both nodes' views with those of the 1.1 release build:

.. code-block:: text

  Pin comparison: 1711 LEF pins, 0 differences
  Pin comparison: 1722 Liberty pins at slow, 0 differences, 0 changed loads and limits
  Pin comparison: 1722 Liberty pins at typical, 0 differences, 0 changed loads and limits
  Pin comparison: 1722 Liberty pins at fast, 0 differences, 0 changed loads and limits
  PASS: pins, shapes, places and directions are the same; 0 changed loads and limits are listed   (frozen node)
  PASS: pins, shapes, places and directions are the same; 0 changed loads and limits are listed   (ECO node)

No pin moved. The LEF is byte-identical to 1.1's; the Liberty files differ from 1.1's in the hold constraint tables
of the data inputs, which carry the guard band and which the comparison does not read.

The node's and the ECO node's hand-off SDCs are byte-identical to 1.1's. The top's differ, since its clock tree
changed: its largest pessimism credit at an output is now 46.5 ps at ``scan_out[16]`` at SS (1.1: 24.3 ps at SS,
25.6 ps at TT). ``scripts/handoff_crpr.tcl``, run with ``make LEVEL-probe`` on the functional files of this build,
gives the hold of the register-to-register paths with and without clock reconvergence pessimism removal and the
worst signal port slack under the hand-off SDCs:

.. code-block:: text

  Hand-off CRPR: ce_node.func.fast.sdc at fast, register-to-register hold 3.5 ps with pessimism removal
    (u_memory.g_bank[1].u_low.u_macro/addr_in[3]), -5.5 ps without (u_memory.g_pilot[0].u_buffer.u_macro/addr_in[2])
  Hand-off CRPR: worst signal port setup 146.3 ps at chain_out_data[78], hold 11.1 ps at scan_in[1]
  Hand-off CRPR: ce_node.func.slow.sdc at slow, ... worst signal port setup 37.8 ps at chain_out_data[237]
  Hand-off CRPR: ce_array.func.fast.sdc at fast, register-to-register hold 5.2 ps with pessimism removal
    (u_spine.u_gain.u_reciprocal.denominator_three[20]$_DFFE_PP_/SI), -14.1 ps without (u_spine.u_gain.pair[1][23]$_DFF_P_/SI)
  Hand-off CRPR: worst signal port setup 193.8 ps at basis_ready, hold 9.6 ps at ahb_addr[4]
  Hand-off CRPR: ce_array.func.slow.sdc at slow, ... worst signal port setup 17.6 ps at pilot_valid

The probe reads the top's nodes by their views; its +3.5 and +5.2 ps with removal stand against the sign-off's
+3.1 and +6.6 ps, which time the node from the SPEF at each corner and the top with the sign-off's own constraints.
The probe's first run at slow found no register-to-register hold path among the node's 200 worst and failed, as it
should; it takes 5,000 now.

Worst paths
-----------

The sign-off's worst paths in the functional mode (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of
each report), shortened:

.. code-block:: text

  ce_node  setup SS +40.4 ps  g_lane[0].u_lane.operand_b_im[9] -> g_lane[0].u_lane.u_mult.im_im_high[13]
  ce_node  hold FF   +3.1 ps  g_lane[1].u_lane.update_row[75] -> u_memory.g_bank[1].u_low.u_macro/wd_in[75]
  ce_node_eco setup SS +39.4 ps  chain_in_data[20] (input) -> u_chain.chain_out_data[29], through the saturating adder
  ce_array setup SS +20.6 ps  pilot_valid (input) -> u_spine.u_pilot.south_data[195]$_DFFE_PP_/D
     reference register u_spine.u_gain.g_mult[3].u_mult.product[46] clock at 435.8 ps, input external delay 376.0 ps
     pilot_valid (in) 822.9, input311 BUFx6f 847.8, remap78557 NAND2x2 868.5, load_slew73323 BUFx6f (51 loads) 922.8,
     load_slew73321 BUFx3 984.8, load_slew73322 BUFx3 1046.2, _43950_ AO32x1 1101.5,
     hold84655 hold84656 hold85226 hold85227 BUFx4 1238.0  data arrival 1238.1 ps
     capture clock through clk_trunk_entry, _middle, _centre, clk_delay79663, clk_spine_root79662 at 1319.1 ps
  ce_array hold FF   +6.6 ps  u_spine.u_pilot.blind[2][2] -> u_spine.u_gain.u_reciprocal.denominator_three[19]/SI
     launch clock 236.9 ps, clock-to-QN 38.4 ps, arrival 275.5 ps; capture clock 272.4 ps, uncertainty +8.0,
     pessimism removal -18.4, hold time +6.9: required 268.9 ps

The top's worst setup path is a pilot input into the spine's south pilot register; four hold buffers stand on it,
which the pilot inputs' minimum delay (the chip's) calls for (*Hold buffers and repair cells* in ``runs/``). Its worst
hold path is a scan link inside the spine.

Flat timing's worst paths (``make ce_array-flat_worst_paths`` and ``make eco-array-flat_worst_paths`` at commit
d4b972f on the release build; ``build/flow/ce_array/flat/worst_paths_*.log``), shortened:

.. code-block:: text

  frozen and reassembled, setup SS +16.7 ps
  Startpoint: u_spine.u_gain.g_mult[1].u_mult.partial[7][6]$_DFF_P_
  Endpoint: u_spine.u_gain.g_mult[1].u_mult.product[48]$_DFF_P_
                        437.9  437.9   clock network delay (propagated)
       3    3.0   57.1  108.4  546.3 v u_spine.u_gain.g_mult[1].u_mult.partial[7][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    1.6   59.6   50.3  648.9 v _45413_/CON (FAx1_ASAP7_75t_R)
       1    1.9   93.9   62.4  711.3 ^ _45422_/CON (FAx1_ASAP7_75t_R)
       3    3.4  174.7  140.2  923.4 ^ _45425_/SN (FAx1_ASAP7_75t_R)
       4    4.8   38.9   65.9 1141.3 v _45461_/Y (AO331x2_ASAP7_75t_L)
       1    0.7   21.6   26.8 1280.1 ^ _45509_/Y (XOR2x1_ASAP7_75t_L)
                              1280.1   data arrival time
                        379.3 1320.3   clock network delay (propagated)
                        -28.0 1292.3   clock uncertainty
                         38.4 1330.7   clock reconvergence pessimism
                        -33.9 1296.8   library setup time
                                16.7   slack (MET)

  frozen, hold FF +3.5 ps
  Startpoint: u_node_se/u_memory.g_bank[1].address[3]$_DFF_P_
  Endpoint: u_node_se/u_memory.g_bank[1].u_low.u_macro
                        228.2  228.2   clock network delay (propagated)
       2    2.5   24.0   42.7  270.9 ^ u_node_se/u_memory.g_bank[1].address[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       2   19.0   42.4   14.1  285.1 v u_node_se/_25810_/Y (INVx3_ASAP7_75t_R)
                  56.4   20.2  305.2 v u_node_se/u_memory.g_bank[1].u_low.u_macro/addr_in[3] (fakeram_256x128)
                        260.9  260.9   clock network delay (propagated)
                          8.0  268.9   clock uncertainty
                        -17.2  251.7   clock reconvergence pessimism
                         50.0  301.7   library hold time
                                 3.5   slack (MET)

  reassembled, hold FF +5.2 ps at u_spine.u_gain.u_reciprocal.denominator_three[20]$_DFFE_PP_/SI (a spine scan link)

The worst flat setup path lies in one of the gain engine's multipliers, wholly in the spine. The top's sign-off
report does not list it among its five worst endpoints of ``clk``, which reach +26.8 ps, so the sign-off has it
above that; the sign-off extracts the wires itself, and the cause of this difference on a path inside the spine was
not examined. The sign-off's worst endpoint, ``south_data[195]``, is at +18.6 ps in flat timing and
``south_data[171]`` second there at +17.6 ps. The worst flat hold path is inside a node, at an SRAM input, whose
typical-only model makes it an estimate.

Pictures
--------

``runs/images/release_1_2_array_route.png`` is the routed top from ``make ce_array-picture_route`` on the record
build, scaled to 1,200 pixels with ImageMagick; the release run's layout is byte-identical to that build's. The
node's and the ECO node's layouts are 1.1's, whose pictures stay.
