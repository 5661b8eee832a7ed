Release 1.2
===========

Release 1.2 makes the node's timing views agree with flat timing at every node pin and restores the flat setup
margin (*Node views against flat timing* gives the causes). The function, the targets, the node's outline, pins and
layout, the top's floorplan and the nodes' places are those of release 1.1. The node's and the ECO node's layouts
did not change: their DEF, GDS, netlist, SPEF and database of the 1.2 build are byte-identical to those of the 1.1
release run, so the late change was not run again on a new database and keeps its 1.1 figures. Their timing views
differ from 1.1's only by the hold guard band. The top was laid out again from its clock tree on.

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

Sign-off
--------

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

The release run, ``make signoff`` with the release bars on a clean checkout and then ``make handoff`` and
``make pin_compare_release`` against 1.1's views, has not been run.

Pictures
--------

``runs/images/release_1_2_array_route.png`` is the routed top from ``make ce_array-picture_route`` on the record
build, scaled to 1,200 pixels with ImageMagick. The node's and the ECO node's layouts are 1.1's, whose pictures stay.
