===========================================
Spine framing and the crossing bound
===========================================

Three faults of the spine's pilot input and slot choice gave wrong basis rows for input that *Interface* allows, and
the constraints bounded the register paths from ``hclk`` to ``clk`` by a ``hclk`` period where the plan states a
``clk`` period (design review F1 to F4). The spine RTL was mended at commit 1e7b9c8 and the constraints at ae0cce8,
and the top was laid out again on the unchanged nodes. The nodes' databases and the late change's ECO on the node
are release 1.3's, rebuilt from their commits: the node's and the ECO node's sign-off figures equal their rows of
release 1.3 in ``runs/signoff.csv``. ``runs/images/spine_framing_array_route.png`` is the routed top from
``make ce_array-picture_route``, scaled to 1,200 pixels with ImageMagick.

Tests
=====

The framing run gained frames cut by an early ``pilot_sof`` after each of beats 1 to 16, by a disable, an init
command and ``hresetn`` at the same points, by each of the four 7 beats into subband 13, and one beat short of a full
frame (commit b8a3089). The cases went into the existing run, because the sign-off allows a testbench twelve runs.
Runs of the testbench of b8a3089 in the simulator with the internal assertions, as ``make bench_checks`` makes them,
on the RTL before the mend, on scratch copies of the mended RTL with one fault left in each, and on the mended RTL:

.. code-block:: text

  RTL of d7c0a67     framing  BENCH FAIL: 1473 errors, stopping (0.77 s)
    [15107.755 ns] ERROR basis mismatch frame 10 subband 0 antenna 0: w0 exp (31961,-956) got (32193,-862) ...
  F1 left            framing  BENCH FAIL: 3136 errors, 3136 mismatching rows
                     (first error after "early pilot_sof after 8 beats")
  F2 left            framing  BENCH FAIL: 25 errors, stopping
    [26640.651 ns] ERROR row of subband 1 antenna 0 arrived with no update of that subband outstanding
  F3 left            framing  BENCH FAIL: 40960 errors, 40960 mismatching rows
                     (first error after "early pilot_sof after 7 beats")
  RTL of 1e7b9c8     framing  BENCH PASS (1.21 s); all twelve runs pass, workload subband_cycles 208

Before the cases were merged into the framing run they stood as three runs of their own. Those gave the same
verdicts, and cuts run one at a time (early start, disable, init command and ``hresetn`` at 7, 15 and 111 beats,
early start at 8 to 14 and at 255 beats) failed on the RTL of d7c0a67 and passed on the mended RTL. The runs do not
offer a beat during a stop, and they see the stalled beat of F2 through its wrong or missing rows, not through the
timing of ``pilot_ready``.

Layout
======

The top ran once from synthesis to GDS on the mended RTL and constraints, on the release 1.3 node views. The
register paths from ``hclk`` to ``clk`` meet their new bound of 941 ps by at least 628.3 ps in the flow's timing at
the slow corner (``u_spine.u_regs.inv_beta[7]`` into its ``clk`` copy), and the ``hresetn`` port path keeps its bound
of one ``hclk`` period.

.. code-block:: text

  top routed             980 hold buffers of its own (1.3: 1,210), none before the P memory
  array                  155,630 cells as placed, taps and fill apart (goal 155,000: missed; 1.3: 153,499)
  flat setup at SS       +25.1 ps, frozen and reassembled (goal +10; 1.3: +29.2), at
                         u_spine.u_pilot.south_data[253] from pilot_valid
  flat hold at FF        +5.9 ps, frozen and reassembled (1.3: +7.5), at the scan input of
                         u_spine.u_gain.g_mult[3].u_mult.partial[6][9]
  clock, flat at SS      insertion 458.2 ps, skew 93.5 ps (limit 100), top's share at most 214.2 ps (limit 230)
  spine-to-node offset   +16.0 ps at SS, +5.2 ps at FF (the spine later; mean of the registers' early and late
                         arrival, from the flat clock check's sink tables)
  chain hop into SE      +195.6 ps frozen, +101.1 ps reassembled (reserve 80; 1.3: +196.9, +108.1)
  node inputs, flat FF   4,112 pins at or after the 30 ps budget, earliest 50.7 ps (1.3: 55.4)
  view correlation       at most 2.9 ps kinder (chain pins) and 13.0 ps harsher (slot_subband), frozen assembly;
                         at most 0.9 ps kinder and 13.0 ps harsher, reassembled

Every own check of ``make signoff-checks`` and ``make signoff-eco-checks`` passed but one: the cell count misses
the goal of 155,000 cells as placed in the array by 630.

Why the top grew
================

Synthesis of the top reports 34,803 cells against 33,133 for the RTL and constraints of release 1.3. The synthesis
with high effort also builds at medium effort and keeps the build that its estimate rates better: release 1.3 kept
the high-effort build (the medium one rated 0.6% worse), and the mended top keeps the medium-effort build (the high
one rated 0.6% worse). The same happens with the mended RTL under release 1.3's constraints (34,610 cells), so the
few gates of the mend decide the pick, and with the bound of F4 the count comes out 193 higher again. The routed layouts of release 1.3 (made
again from commit d7c0a67 in a build of its own, equal to release 1.3's in every count) and of the mended top, by
class of cell (``scripts/count_cells.py`` classes, areas from the cells' LEF):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 1.3 cells
     - 1.3 um2
     - Mended cells
     - Mended um2
   * - logic from synthesis
     - 25,622
     - 2,848.6
     - 27,482
     - 2,999.4
   * - other repair cells
     - 8,588
     - 735.4
     - 9,074
     - 769.8
   * - hold buffers
     - 1,210
     - 99.3
     - 980
     - 84.3
   * - clock tree buffers
     - 268
     - 62.7
     - 282
     - 66.2
   * - scan flops, port buffers, scan ports, clock gate
     - 7,435
     - 2,524.1
     - 7,436
     - 2,524.6
   * - all, taps and fill apart
     - 43,123
     - 6,270.2
     - 45,254
     - 6,444.3

Of the logic, the cells that feed the gain engine's registers rose from 20,465 to 21,732, with its RTL unchanged;
those of the pilot input and the scheduler rose by 100 and 92. The top's cell area of 6,444.3 um2 misses the goal of
6,378.2 um2 (release 1.2's, set for release 1.3) by 66.1 um2, or 1.0%, and its cell count misses its goal by 630.
Power on the workload, 218.58 mW, stays within its goal of 218.96 mW.

Synthesis can build the operators as an earlier run did (its option for a small change of the text). A build of
the mended top in a scratch folder, with the choices of release 1.3's synthesis, gave 33,268 cells with every
operator built as in 1.3, but its layout needed 2,641 hold buffers of its own, most of them at the pilot input
registers (``south_data``, 1,204) and the chain registers (``chain_data``, 790), and came to 6,448.5 um2 with
+16.2 ps of setup in the flow's timing. It was not taken. The hold buffers at these registers depend on where the
tree puts their clock. In that layout the chain registers, which capture from the nodes, came 3 to 10 ps after the
spine's mean register arrival at FF and the nodes 8 ps before it; in the mended layout they lie 1 to 6 ps before
the mean and need none. The pilot input registers sit near the mean that the port delays count from in both (+1.6 ps
at FF in the mended layout), and every layout of the top gives them several hundred (1.3: 415 at the pilot input and
513 at the chain registers, mended: 568 and none). A second build of the same scratch flow gave the same counts, and
a build of the mended flow in another folder gave the mended layout byte for byte.

The top that meets both goals again, from commit 27aac61, is in *The top's cell area goal*.

Sign-off
========

The four configurations ran with the release bars on the build of commit ae0cce8, the nodes before the tops. The
tops' rows of ``runs/signoff.csv`` were written first by runs with ``--record`` over the checks that give the main
figures (bench, size, placement, routing, power, slack, exceptions, constrained, sdc, corners, parasitics), the
frozen top in this tree and the reassembled top in a clone of the same commit on the same build folder. Their first
power figures came out while the nodes' sign-off runs were still writing their reports (26.79 mW for the frozen top,
and an error for the reassembled one, since the top's power reads each node's report), so power was recorded again
alone once the nodes had passed. These record runs ran while the framing cases were still three runs of their own,
on the same RTL, constraints and layout; a first pair of release runs of the tops then failed the design check
(``bench/runs: 15 runs (at most 12)``) and was stopped, and the cases went into the framing run. The nodes were
signed off again after that, and their figures equal their release 1.3 rows.

.. code-block:: text

  ce_node       SIGNOFF PASS ce_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ce_node_eco   SIGNOFF PASS ce_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ce_array      SIGNOFF FAIL ce_array (not signed off): 29 passed; failed: goals; not applicable: frozen,
                antenna, rebuilt, faults
                FAIL  goals        5 of 6 items passed
                        fail cell_area_um2: 6444.3 (at most 6378.2)
                PASS  record       18 of 18 items passed
  ce_array_eco  SIGNOFF FAIL ce_array_eco (not signed off): 30 passed; failed: goals; not applicable:
                antenna, rebuilt, faults
                FAIL  goals        8 of 9 items passed
                        fail cell_area_um2: 6444.3 (at most 6378.2)

  ce_array      setup SS +26.9 ps  pilot_valid (input) -> u_spine.u_pilot.south_data[253]
                hold FF   +8.8 ps  u_spine.u_pilot.south_data[140] -> the scan input of south_data[139]
                crossing  u_spine.u_regs.inv_beta[7] -> u_spine.u_ctrl.inv_beta[7], 634.9 ps to spare
                          of the 941 ps bound at SS
                IR drop 1.586% (limit 2.0%; 1.3: 1.384%), power 218.58 mW (goal 218.96), mutants 28 of 30
                and 20 of 20, lines 99.85% and branches 99.84%, DRC on the drawn sample in 2,226 s
  ce_array_eco  the same slack and cell area, IR drop 1.586%, power 218.69 mW (goal 219.07); the top's own
                cells and nets unchanged by the ECO

The surviving mutants are the two of *Verification* (the gain engine's clock gate open during reset, and the
rows-left count decremented at zero). ``make handoff`` after the runs built the hand-off views of both assemblies
(63 files), and its manifest names the two failing sign-off verdicts. ``scripts/handoff_crpr.tcl`` on the frozen top's
functional hand-off files gives:

.. code-block:: text

  Hand-off CRPR: ce_array.func.fast.sdc at fast, register-to-register hold 5.9 ps with pessimism removal
    (u_spine.u_gain.g_mult[3].u_mult.partial[6][9]$_DFF_P_/SI), -17.5 ps without
    (u_spine.u_gain.u_reciprocal.denominator[0]$_DFFE_PP_/SI)
  Hand-off CRPR: worst signal port setup 203.4 ps at basis_ready, hold 9.8 ps at ahb_addr[9]
  Hand-off CRPR: ce_array.func.slow.sdc at slow, ... worst signal port setup 25.1 ps at pilot_valid

``make ce_array-probe PROBE=scripts/macro_clock.tcl`` on the routed top (``runs/sram_clock/spine_framing_ce_array_6_final.tsv``)
puts the P memory's clock 59.0 ps ahead of the registers that launch into it at SS (1.3: 53.1 ps), with setup into
it +130.5 ps and out of it +523.8 ps at SS, and hold into it +36.5 ps and out of it +142.0 ps at FF (1.3: +172.7,
+627.2, +29.9 and +130.8 ps). The nodes' SRAMs are release 1.3's.
