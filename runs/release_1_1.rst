Release 1.1
===========

Release 1.1 removes the hold repair and repair cells of release 1.0 whose cause could be found (*Hold buffers and
repair cells of release 1.0*), takes the node control without the lanes' unused row selects (*Lane row selects at two
lanes*), lays out both assemblies again and signs off all four configurations. The function, the targets, the node's
outline, pins and pin order, the top's floorplan, the nodes' places and the clock structure of both levels are those
of release 1.0. The late change is the scripted ECO of release 1.0, run on the 1.1 frozen node's routed database.

Runs
----

The runs table in ``runs/`` lists every layout run of this release, the failed ones included. Five changes came out
of them besides the fixes of the cause record:

- The top's first layout with the 30 ps input budget delivered the southwest node's ``rst_n`` 29.1 ps after that
  node's mean register clock arrival. The views' hold checks passed it, because they allow for the slack inside the
  node. Holding the node pins to the budget with minimum delays in the top's layout constraints did not serve: on a
  pin with a hold check the delay shifted the check's clock edge, and repair then chased 186 ps of false hold misses
  (setup -45 ps, hold -186 ps). The node's views now carry its mean register arrival behind the clock pin, and the
  top's ECO stage buffers each node input that comes less than 2 ps over the budget.
- The late change's first run on the 1.1 frozen node missed three of its goals, set before the run (3,059 cells added
  against 2,450, 176 resized against 55, 7,192 nets rerouted against 6,000; 1,659 removed against 1,900 met). Its hold
  repair had put 871 buffers on 4 ends, as the node's repair had before. With the same option as the node flow, the
  second run met every goal.
- The top's balance loop, which delays the spine or the node branches at the centre until their mean arrivals meet,
  overshot: its first stage moved the difference from -27 ps to +36 ps, because it also unloaded the trunk's centre
  buffer, and the second stage then delayed the spine. The top's share of the insertion came to 261 ps, over its
  230 ps. The tolerance is now 30 ps, and no stage goes in.
- Repair on the top's global routes now changes only the cells of failing paths, as at the node. The top's setup at
  its final stage is +24.2 ps, against +45.1 ps in release 1.0, and its cell area is lower.
- The floorplan sized the node's core from its synthesized area, so the node without the lanes' bank flops came out
  4 sites narrower, which moved its pins and the top's floorplan. The core now keeps release 1.0's 1,930 sites, and
  the die, the macro places and the pin tracks equal 1.0's.
- On that database the late change's repair sized the port buffer ``input715`` up, and the wider cell was legalized
  0.7 um away, which the frozen placement check failed in the record run. The late change now leaves the node's port
  buffers alone, and no cell of the frozen node moves.
- The scan chains of the node are ordered by clock leaf, so the scan check reads the chain order from
  ``4_1_scan_chains.txt``.

Sign-off
--------

Each configuration's sign-off ran once on its own with ``--record`` at commit 04bc7a6 (the frozen layouts were built
at 6a03ab6, whose layout files 04bc7a6 leaves unchanged, and the late change at 04bc7a6), and wrote its figures to
``runs/signoff.csv``. The release run at 923284e follows under *Release run*; its figures equal these.

.. code-block:: text

  ce_node       PASS  slack 36 of 36, power 3 of 3, ir 2 of 2, drc 3 of 3, goals 3 of 3
                SIGNOFF PASS ce_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ce_node_eco   PASS  frozen 7 of 7 (frozen.except allows 1660 changes), slack 36 of 36, goals 7 of 7
                SIGNOFF PASS ce_node_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ce_array      PASS  slack 42 of 42, power 4 of 4, ir 2 of 2, drc 3 of 3, goals 4 of 4
                SIGNOFF PASS ce_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ce_array_eco  PASS  levels 1 of 1, goals 7 of 7 (0 cells added, removed or nets rerouted at the top)
                SIGNOFF PASS ce_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Node
     - ECO node
     - Top
   * - setup at SS, hold at FF
     - +40.4, +3.1 ps
     - +39.4, +6.2 ps
     - +23.1, +7.1 ps
   * - power on the workload, TT (goal)
     - 48.12 mW (48.24)
     - 48.15 mW (48.26)
     - 218.95 mW (219.77)
   * - cell area (goal)
     - 4,854.2 um2 (5,233)
     - 4,904.8 um2 (5,242.5)
     - 6,397.7 um2 (6,745.66)
   * - static IR drop
     - 0.313%
     - 0.313%
     - 1.530%
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 2,192, 1,660, 6, 0; 5,342
     - -

The own checks of ``make signoff`` on the same layouts:

.. code-block:: text

  Flat timing: func slow setup worst slack 1.4 ps at u_spine.u_basis.basis_subband[2]$_DFFE_PP_/D
  Flat timing: func fast hold worst slack 3.5 ps at u_node_se/u_memory.g_bank[1].u_low.u_macro/addr_in[3]
  Flat timing, reassembled: func slow setup 0.6 ps at the same register, func fast hold 6.1 ps
  PASS: 4112 input pins at or after the budget of 30 ps (earliest u_node_nw/chain_in_valid at 44.5 ps)
  PASS: the top's share of the insertion at slow, at most 204.7 ps; insertion 446.0 ps, skew 61.2 ps
  Chain hops, setup at SS: frozen 185.1 ps at u_node_se, reassembled 76.3 ps (the adder takes the reserve)
  Goal: 888 hold buffers of this level, at most 2000
  Goal: 159103 cells as placed, at most 170000
  PASS: scan shift through 4 chains of 1809 to 1810 flops; through 20 chains of 149 to 2213 flops

The worst flat setup path runs from a node's basis outputs into the spine's basis merge, 24 ps worse than the top's
own sign-off, which times the node by its view. It is the thinnest margin of the release.

Release run
-----------

Release 1.1 is ``make signoff`` on a clean clone of commit 923284e, with an empty build folder and the release bars
(``--release``), which compare every figure with ``runs/signoff.csv``. Commit 923284e changes only documents after
04bc7a6. The run built both assemblies from synthesis and the late change on the frozen node, and the node's, the
top's and the ECO node's DEF and GDS came out byte-identical to those of the record runs' build. The own checks
passed, then the four sign-off runs, the nodes side by side and then the tops side by side:

.. code-block:: text

  SIGNOFF PASS ce_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ce_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ce_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ce_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

  ce_node       PASS  record 17 of 17, goals 3 of 3, slack 36 of 36
                figures: cell_area_um2=4854.2 power_mw=48.123 setup_slack_ns=0.040351 hold_slack_ns=0.003135
  ce_node_eco   PASS  frozen 7 of 7 (frozen.except allows 1660 changes), record 17 of 17, goals 7 of 7
                figures: cell_area_um2=4904.8 power_mw=48.149 setup_slack_ns=0.039434 hold_slack_ns=0.006212
  ce_array      PASS  levels 1 of 1, record 18 of 18, goals 4 of 4, slack 42 of 42, drc 3 of 3 (4291 s)
                figures: cell_area_um2=6397.7 power_mw=218.95 setup_slack_ns=0.023121 hold_slack_ns=0.007104
  ce_array_eco  PASS  frozen 7 of 7, levels 1 of 1, record 18 of 18, goals 7 of 7
                figures: cell_area_um2=6397.7 power_mw=219.06 setup_slack_ns=0.023121 hold_slack_ns=0.007104

The build and the own checks took 18 minutes, the node pair 32 and the top pair 76, the top's drc most of it. Three
of the sign-off's notes bound what it judged. Its DRC deck ran on 49 of the node's 242 windows and 252 of the top's
1,260, as the command draws them. Its RTL comparison is not a full proof: 393 of the node's 23,008 compare points
(in the lanes' multipliers) and 714 of the top's 25,456 (in the gain engine's multipliers) rest on 20,000 random
cycles. The SRAM paths, the power and the IR drop are estimates, since the SRAMs have a typical timing view only.

The worst paths of the sign-off's functional mode, from ``scripts/path_excerpt.py`` on its setup report at SS and
hold report at FF (the last three stages of each path):

.. code-block:: text

  ce_node, setup at SS: g_lane[0].u_lane.operand_b_im[9] to g_lane[0].u_lane.u_mult.im_im_high[13]
       1    1.4420    0.0225    0.0266    1.0272 ^ _36205_/Y (AO21x1_ASAP7_75t_L)
       1    0.5271    0.0209    0.0312    1.0584 ^ _36209_/Y (XOR2x1_ASAP7_75t_R)
                      0.0209    0.0000    1.0584 ^ g_lane[0].u_lane.u_mult.im_im_high[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  +40.4 ps slack (MET)

  ce_node, hold at FF: g_lane[1].u_lane.update_row[75] to u_memory.g_bank[1].u_low.u_macro
       2    1.7084    0.0157    0.0121    0.1664 v _25935_/Y (INVx1_ASAP7_75t_R)
       1    5.6087    0.0184    0.0216    0.1881 v _25936_/Y (AND2x2_ASAP7_75t_R)
                      0.0139    0.0010    0.1890 v u_memory.g_bank[1].u_low.u_macro/wd_in[75] (fakeram_256x128)
  +3.1 ps slack (MET)

  ce_node_eco, setup at SS: chain_in_data[20] (input port) to u_chain.chain_out_data[29]
      14   18.5088    0.0900    0.0686    0.9840 v eco_28046/Y (OR2x2_ASAP7_75t_L)
       1    2.0006    0.0534    0.0395    1.0235 ^ eco_28065/Y (OAI21x1_ASAP7_75t_R)
                      0.0535    0.0004    1.0239 ^ u_chain.chain_out_data[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  +39.4 ps slack (MET)

  ce_node_eco, hold at FF: u_memory.pilot_write_data[14] to u_memory.g_pilot[1].u_buffer.u_macro
       2    2.9801    0.0269    0.0442    0.1534 ^ u_memory.pilot_write_data[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       2   20.1897    0.0466    0.0159    0.1693 v _26321_/Y (INVx3_ASAP7_75t_R)
                      0.0488    0.0149    0.1842 v u_memory.g_pilot[1].u_buffer.u_macro/wd_in[14] (fakeram_256x64)
  +6.2 ps slack (MET)

  ce_array and ce_array_eco, setup at SS: basis_ready (input port) to u_spine.u_basis.basis_data[244]
       1    0.5937    0.0232    0.0611    1.1893 v _60557_/Y (OA332x1_ASAP7_75t_R)
       1    0.5382    0.0153    0.0155    1.2048 ^ _60558_/Y (INVx1_ASAP7_75t_R)
                      0.0153    0.0000    1.2048 ^ u_spine.u_basis.basis_data[244]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  +23.1 ps slack (MET)

  ce_array and ce_array_eco, hold at FF: u_spine.u_pilot.blind[2][2] to u_spine.u_gain.u_reciprocal.denominator_three[19]
                      0.0144    0.0007    0.2207 ^ u_spine.u_pilot.blind[2][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       2    1.5077    0.0179    0.0378    0.2586 v u_spine.u_pilot.blind[2][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                      0.0179    0.0002    0.2588 v u_spine.u_gain.u_reciprocal.denominator_three[19]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
  +7.1 ps slack (MET)

The node's worst hold paths end at SRAM data and address pins, whose class of hold buffers stays (*Hold buffers and
repair cells of release 1.0*). The top's worst hold path is a scan link between two spine flops, which the
functional mode times as well, and its worst setup path runs from the basis input into the basis merge. The own
checks of the release run gave the figures of the record runs' build to the last digit, the flat timing included:

.. code-block:: text

  Flat timing: func slow setup worst slack 1.4 ps at u_spine.u_basis.basis_subband[2]$_DFFE_PP_/D
  Flat timing: func fast hold worst slack 3.5 ps at u_node_se/u_memory.g_bank[1].u_low.u_macro/addr_in[3]
  Flat timing: func slow setup worst slack 0.6 ps at u_spine.u_basis.basis_subband[2]$_DFFE_PP_/D   (reassembled)
  Flat timing: func fast hold worst slack 6.1 ps at u_spine.u_gain.u_reciprocal.denominator_three[19]$_DFFE_PP_/SI   (reassembled)
  Goal: 888 hold buffers of this level, at most 2000
  Goal: 159103 cells as placed, at most 170000

``make signoff`` measures the chain hops of the reassembled array only. The frozen array's were measured on the
release build after the run, with the same target pointed at the frozen node (``make LEVEL=ce_array
ECO_STAGES=flow/ce_array_eco.mk eco_chain_hops``):

.. code-block:: text

  Chain hops (frozen):      u_node_se, slow, 185.1, 80.4   (setup and hold slack in ps)
  Chain hops (reassembled): u_node_se, slow, 76.3, 103.7

The saturating adder took 108.8 ps of the hop into the southeast node, more than the 80 ps reserve of the budget
(69 ps in release 1.0), and the hop still meets setup by 76.3 ps. The ECO node meets its own 335 ps ``chain_in``
budget by 39.4 ps. On the ECO node's worst path an OR gate of the patch, ``eco_28046``, drives 14 loads with 90 ps of
slew; the ECO's repair keeps to failing paths, so it leaves a path that meets as it is.

Hand-off
--------

``make handoff`` then ran on the release build in under four minutes. It wrote the hand-off SDCs of both levels,
frozen and ECO, for both modes at every corner, and each gave the same slack at every port as the constraints with
reference pins. It ran the flat timing again and compared the frozen and the ECO node's views (7,131 changed loads
and limits, no pin moved), and collected 61 files into ``build/handoff`` with a ``MANIFEST`` that names commit
923284e and both top sign-off runs as PASS. The frozen and the ECO node's abstracts have the same SHA-256 there.
*Integration notes* in ``doc/`` gives the hand-off's figures.

Pin comparison with release 1.0
-------------------------------

``make pin_compare_release`` compared the frozen and ECO node views of the release build with those of a clean
build of 8326b66 (release 1.0's commit with its last documents), which gave the same counts as on the record runs'
build:

.. code-block:: text

  Pin comparison: 1711 LEF pins, 0 differences
  PASS: pins, shapes, places and directions are the same; 29091 changed loads and limits are listed
  PASS: pins, shapes, places and directions are the same; 29085 changed loads and limits are listed

The changed figures are pin capacitances and limits of the timing models, which follow the new logic behind the
pins. No pin moved.

Pictures
--------

``runs/images/release_1_1_*.png`` are the routed top, node and ECO node from ``make LEVEL-picture_route`` (the ECO
node's from ``flow/picture.tcl`` on its DEF), scaled to 1,200 pixels with ImageMagick, drawn from the record runs' build, whose layouts the release run rebuilt byte for byte.
