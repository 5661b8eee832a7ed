==============================
The top's cell area goal
==============================

After the spine's mend (*Spine framing and the crossing bound*) the top's own cells took 6,444.3 um2 against the
goal of 6,378.2 um2, and the array had 155,630 cells as placed against 155,000, so both top configurations failed
the sign-off's goals check. Four commits bring the top back under both goals on the same RTL, constraints, node
views and floorplan:

- 296e466: synthesis writes the choices that shaped its operators with every run and, where a level names such a
  file, builds the operators as that run did where the text is the same (``tools/README.rst``);
- 379eca3: the top is synthesized with the choices of release 1.3's own synthesis, made again in ``build/like``
  from the sources of commit d540aac, and the top's layout may use the kit's delay cells (HB1xp67 to HB4xp67) for
  hold repair, which the platform's bar on cells of fractional drive had kept out;
- 27aac61: the top's timing ECO on the routed wires runs in two rounds, each keeping the global route guides of the
  nets that it does not change.
- 193aff4: a slew ECO after the two rounds swaps the driver of each pin over its slew limit to the low-threshold cell
  of the same footprint, moving no cell or wire, and the top's final stage fails on any pin over its slew or
  capacitance limit.

The node's databases, its late change and its views are release 1.3's: node synthesis gave the same netlist byte for
byte after 296e466. ``runs/images/area_goal_array_route.png`` is the routed top from ``make ce_array-picture_route``,
scaled to 1,200 pixels with ImageMagick.

Cause
=====

With high effort, synthesis also builds at medium effort and keeps the build that its estimate rates better. For
release 1.3 it kept the high-effort build; the few gates of the mend tipped its estimate to the medium-effort build,
which redrew the unchanged gain engine with 1,670 more cells (*Why the top grew* in *Spine framing and the crossing
bound*). With the choices of release 1.3's run, synthesis of the mended RTL keeps the high-effort build again and
builds all 60 operators as that run did, 33,268 cells against 34,798.

A layout of that netlist with the flow of the mended top had needed 2,641 hold buffers of its own, at the pilot input
registers (``south_data``) and the chain registers (``chain_data``), and was not taken then. In that layout and in
the trials below, the spine's tree as the global router draws it departs from the tree stage's estimate: the clock
arrival of the spine's registers at FF spread over 284 to 356 ps, and the capacitance of the tree's upper nets came
out about 35% above the estimate. Hold repair, which runs on the tree stage's estimate and again after the global
route, then pays for that spread with buffers. The pilot input registers take hold buffers in every layout of the
top for a reason of their own: the pilot ports have a minimum input delay of 0, the hold uncertainty is 8 ps and the
derate acts on a tree of about 300 ps. The spread itself was not mended (see *Open* below).

The delay cells give a hold repair about twice a BUFx2's delay for less area, so they cut the cost of those buffers
rather than their cause.

Trials
======

Each trial was a layout of the top in a scratch folder, on commit 80a1ea6 with the changes named, on release 1.3's
node views. Their builds were not kept; the figures below are those that their logs gave at the time. Area is the
top's own cells, taps and fill apart; setup is the flow's worst at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Changes
     - Stage reached
     - Area (um2)
     - Result
   * - mended synthesis, setup repair without the extra area price and spending slack
     - global route
     - 6,378.0
     - at the goal with no margin before the ECO's repair; not carried on
   * - the same with the delay cells
     - clock tree
     - -
     - failed the flow's check of the P memory: setup into it 19.2 ps against its 20 ps floor
   * - release 1.3's choices, spending slack, delay cells
     - GDS
     - 6,343.8
     - the ECO's reroute took setup to -33.9 ps
   * - release 1.3's choices, delay cells, default area price
     - GDS
     - 6,233.9
     - setup +11.3 ps, under the sign-off's goal of +15 ps
   * - release 1.3's choices, delay cells, the flow's area price
     - GDS
     - 6,261.1
     - setup -46.8 ps after the ECO: its reroute detoured 29 nets that it had not changed, each by more than
       3 fF and up to 23.8 fF
   * - the same, ECO keeping the guides of unchanged nets, in two rounds (commit 27aac61)
     - GDS
     - 6,261.8
     - first round +7.0 ps (16 unchanged nets still grew), second round +21.4 ps; signed off with one pin over
       its slew limit (below)
   * - the same with a third ECO round
     - GDS
     - 6,261.8
     - the round mended that pin, but its reroute left four others (up to 433.8 ps against 320 ps) and setup at
       +6.5 ps; not taken
   * - the same two rounds and a slew ECO that swaps drivers (commit 193aff4)
     - GDS
     - 6,261.8
     - one inverter swapped, slack unchanged, no pin over its limits; taken

Letting the ECO's global route end with its overflow left, alone, changed nothing; with its passes over the
congestion also turned off, as the ECO now runs it, the guides of the nets that a round did not change stay as they
were, and the detailed router clears the overflow that is left.

Slew ECO
========

The first sign-off of the layout of commit 27aac61, with the release bars, failed both top configurations on the
electrical check alone::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer72995/A 0.3225 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst rebuffer72995/A 0.3225 ns (at most 0.32)
  SIGNOFF FAIL ce_array (not signed off): 29 passed; failed: electrical
  SIGNOFF FAIL ce_array_eco (not signed off): 30 passed; failed: electrical

Every other check passed, the goals and the record among them. The flow's own timing of the routed wires gave the same
pin 338.5 ps at SS. Its net, from ``rebuffer72994`` (INVx3) to ``rebuffer72995``, had 19.0 fF of wire after the first
ECO round and 34.5 fF after the second: the second round's reroute had lengthened it, after that round's repair had
run. The flow had written the pin into its final report of limits without checking it. A third round of the same ECO
mended the pin, but its own reroute left four other pins over their limit and setup at +6.5 ps, so it was not taken.
The slew ECO (``flow/top_eco_slew.tcl``) swaps ``rebuffer72994`` to INVx3 of the low threshold, whose cell has the
same outline and pins, so no cell or wire moves; the pin then meets its limit, and slack is unchanged. The top's final
stage now fails on any pin over its slew or capacitance limit (``flow/electrical_check.tcl``), and ``make
ce_array-electrical_check_selftest`` shows it failing on the final layout with every slew limit at 50 ps.

Layout
======

The figures come from ``make signoff-checks signoff-eco-checks`` on the build of commit 193aff4 (the build of
27aac61, started from an empty build folder, with the ECO stages run again on it), with ``make ce_array-chain_hops``
and ``make ce_array-probe PROBE=scripts/macro_clock.tcl`` after it. Synthesis reported the high-effort build kept
(the medium one rated 0.1% worse) and 60 of 60 operators built as the file tells. The ECO's first round rerouted
183 nets of changed cells, the second 35.

.. code-block:: text

  flow, after the ECO    setup +21.4 ps at SS (first round +7.0), hold +5.0 ps at FF
  top's own cells        6,261.8 um2 (goal 6,378.2; 1.3: 6,270.2; first mended layout: 6,444.3)
  top routed             43,280 cells as placed, 384 hold buffers of its own (goal 1,250; 1.3: 1,210;
                         first mended layout: 980), none before the P memory
  array                  153,656 cells as placed, taps and fill apart (goal 155,000; 1.3: 153,499)
  flat setup at SS       +21.4 ps, frozen and reassembled (goal +10), at u_spine.u_gain.write_row[252]
  flat hold at FF        +5.0 ps, frozen and reassembled, at the scan input of u_spine.u_gain.y_im[5][12]
  clock, flat at SS      insertion 437.5 ps, skew 80.9 ps (limit 100), top's share at most 207.0 ps (limit 230)
  spine-to-node offset   +3.6 ps at SS, +1.2 ps at FF (the spine later; mean of the registers' early and late
                         arrival, from the flat clock check's sink tables)
  chain hop into SE      +192.5 ps frozen, +103.7 ps reassembled (reserve 80)
  node inputs, flat FF   earliest 53.2 ps frozen, 53.1 ps reassembled (budget 30)
  view correlation       at most 2.9 ps kinder (chain_in_data) and 12.6 ps harsher (slot_subband), frozen;
                         at most 0.7 ps kinder and 12.6 ps harsher, reassembled
  P memory               clock 61.3 ps ahead of its launching registers at SS; setup into it +97.1 ps and out
                         of it +492.4 ps at SS, hold into it +30.6 ps and out of it +137.4 ps at FF
                         (runs/sram_clock/area_goal_ce_array_6_final.tsv)

Every own check of both targets passed. The top's cells by class (``scripts/count_cells.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.3
     - First mended layout
     - Commit 193aff4
   * - logic from synthesis
     - 25,622
     - 27,482
     - 25,913
   * - other repair cells
     - 8,588
     - 9,074
     - 9,280
   * - hold buffers
     - 1,210
     - 980
     - 384
   * - clock tree buffers
     - 268
     - 282
     - 271
   * - scan flops, port buffers, scan ports, clock gate
     - 7,435
     - 7,436
     - 7,432
   * - all, taps and fill apart
     - 43,123
     - 45,254
     - 43,280

Of the 384 hold buffers, 39 follow input ports, 103 lie on scan links and 238 between logic and registers; none is
before an SRAM input.

Sign-off
========

The four configurations ran with the release bars on the build of commit 193aff4, the nodes first (their layouts
are release 1.3's, and their release runs passed the record check against their release 1.3 rows). The tops' rows of
``runs/signoff.csv`` were written at commit 945f6a0 by runs with ``--record`` over the checks that give the main
figures (bench, size, placement, routing, slack, exceptions, constrained, sdc, corners, parasitics, power) on the
layout of commit 27aac61, the frozen top in this tree and the reassembled top in a clone of the same commit on the
same build folder; the same runs on the layout of 193aff4 wrote the same rows. The release runs of the tops on the
layout of 27aac61 failed on the electrical check alone (*Slew ECO* above); on the layout of 193aff4:

.. code-block:: text

  ce_node       SIGNOFF PASS ce_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ce_node_eco   SIGNOFF PASS ce_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ce_array      SIGNOFF PASS ce_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                PASS  electrical   13 of 13 items passed
                PASS  goals        6 of 6 items passed
                PASS  record       18 of 18 items passed
  ce_array_eco  SIGNOFF PASS ce_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
                PASS  frozen       7 of 7 items passed
                PASS  goals        9 of 9 items passed

  ce_array      setup SS +30.1 ps  u_spine.u_gain.row_data[153] -> u_spine.u_gain.write_row[82]
                hold FF   +7.7 ps  u_spine.chain_data[47] -> the scan input of u_spine.u_gain.y_im[0][14]
                crossing  u_spine.u_regs.inv_beta[1] -> u_spine.u_ctrl.inv_beta[1], 640.5 ps to spare
                          of the 941 ps bound at SS
                cell area 6,261.8 um2 (goal 6,378.2), 33,263 synthesized cells
                IR drop 1.384% (limit 2.0%), power 218.28 mW (goal 218.96), mutants: the two survivors of
                Verification, lines 99.85% and branches 99.84%, DRC on the drawn sample in 2,297 s; the RTL
                comparison rests 110 of 25,456 compare points on random cycles
  ce_array_eco  the same slack and cell area, IR drop 1.384%, power 218.38 mW (goal 219.07); the top's own
                cells and nets unchanged by the late change

The node sign-offs ran on the build of commit 27aac61, whose node layouts the later commits leave as they are. After
them the ECO node's final stage, which sources the top's final script and so now the electrical check too (commits
193aff4 and f8029f5), ran again on its unchanged input; it passed the check and gave the same database, and the ECO
node's GDS was not rebuilt. ``make handoff`` after the runs built the
hand-off views of both assemblies (63 files), and its manifest names both top verdicts as PASS.
``scripts/handoff_crpr.tcl`` on the frozen top's functional hand-off files gives:

.. code-block:: text

  Hand-off CRPR: ce_array.func.fast.sdc at fast, register-to-register hold 5.0 ps with pessimism removal
    (u_spine.u_gain.y_im[5][12]$_DFFE_PP_/SI), -12.6 ps without (u_spine.u_gain.pair[1][7]$_DFF_P_/SI)
  Hand-off CRPR: worst signal port setup 199.1 ps at basis_ready, hold 14.0 ps at ahb_addr[3]
  Hand-off CRPR: ce_array.func.slow.sdc at slow, ... worst signal port setup 37.3 ps at basis_ready

Open
====

- The spine's clock tree as routed departs from the tree stage's estimate; hold repair before the route sizes for the
  estimate, and the layout pays for the difference with hold buffers (384 of the top's own, in delay cells). No clock
  plan for the pilot input and chain registers was made.
- Each ECO round's reroute still moves some wires of nets that it did not change; the second round repairs what the
  first one's moves made late, and the flow's figures after it are what the sign-off judges.
