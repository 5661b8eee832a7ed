====
Runs
====

The table holds every layout run that decided something, failed ones included. The node ran with the RTL of
commit c99a53f, whose synthesized netlist is byte-identical to that of ababbf0, and the flow of efc657c unless the
commit column says otherwise. The top's placement runs led to c99a53f, and run 4 is that commit. Setup and hold are
the worst slacks at the slow corner (SS, 0.63 V, 100 C) up to global placement on ideal clocks, and at both corners
from the clock tree on. Overflow is that of the global route, or of the placement's route estimate before the
clock tree. A dash marks a figure that the run did not report.

.. list-table::
   :header-rows: 1
   :widths: 20 10 7 13 8 8 8 10 7 9

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area, util.
   * - node placement
     - dfc9bdd
     - node
     - detailed placement
     - +41.3
     - 0
     - -
     - 0
     - -
     - 52.99%
   * - node, lane 0 between columns
     - dfc9bdd
     - node
     - global placement
     - -233
     - -
     - -
     - 46,594
     - -
     - 41% routing use
   * - node clock tree
     - efc657c
     - node
     - clock tree
     - +26.0
     - 0
     - -21.8
     - -
     - -
     - -
   * - node repair
     - efc657c
     - node
     - repair after the tree
     - +2.1
     - 0
     - +9.95
     - -
     - -
     - 3,865 hold buffers
   * - node global route
     - efc657c
     - node
     - global route
     - +23.2
     - 0
     - +11.2
     - 0
     - -
     - -
   * - node detailed route
     - efc657c
     - node
     - detailed route
     - +25.6
     - 0
     - +5.6
     - 0
     - 0
     - -
   * - node final
     - efc657c
     - node
     - fill and extraction
     - +25.6
     - 0
     - +6.4
     - 0
     - 0
     - 12,371 um2, 55%
   * - node sign-off
     - efc657c, d35abd8
     - node
     - sign-off, OPEN
     - +30.8
     - 0
     - +5.75 (FF)
     - 0
     - 0
     - 55.2%
   * - node, hold margin 15 ps
     - efc657c
     - node
     - fill and extraction
     - +5.0
     - 0
     - +11.7
     - -
     - -
     - 12,483 um2, 56%
   * - node, touching stacked macros
     - efc657c
     - node
     - detailed route
     - +23.9
     - 0
     - -
     - 1 edge
     - 4
     - -
   * - top, older RTL
     - before 8ac4db1
     - top
     - detailed placement
     - -272.4
     - -136.8 ns
     - -
     - 1 edge (131%)
     - -
     - -
   * - top run 0
     - dfc9bdd
     - top
     - detailed placement
     - -94.4
     - -5.37 ns
     - -
     - 2 edges
     - -
     - -
   * - top run 1
     - before c99a53f
     - top
     - detailed placement
     - -10.2
     - -17.9 ps
     - -
     - 0
     - -
     - -
   * - top run 2
     - before c99a53f
     - top
     - detailed placement
     - +25.3
     - 0
     - -
     - 0 (122%)
     - -
     - 101,775 um2, 83%
   * - top run 3
     - before c99a53f
     - top
     - detailed placement
     - +17.3
     - 0
     - -
     - 1 edge
     - -
     - 102,000 um2, 83%
   * - top run 4
     - c99a53f
     - top
     - detailed placement
     - +25.3
     - 0
     - -
     - 0
     - -
     - 101,775 um2, 83%
   * - top run 5 global route, adjustment 0.25
     - 3ee331c flow
     - top
     - global route failed
     - -124
     - -
     - -37
     - 2,949 edges
     - -
     - -
   * - top run 5 global route, adjustment 0.1, crosstalk cures off
     - 3ee331c flow
     - top
     - global route
     - -130 (flow SDC)
     - -18.8 ns
     - +11
     - 29 edges
     - -
     - -
   * - top ECO resizing every cell
     - 3ee331c flow
     - top
     - ECO failed
     - -
     - -
     - -
     - -
     - 47 router
     - -
   * - top final (signed-off run)
     - 3ee331c
     - top
     - GDS
     - +22.9 (sign-off), +4.1 flat
     - 0
     - +10.3 (sign-off), +6.4 flat
     - 20 edges, cleared
     - 0 router
     - 124,429 um2 die, 83.7%
   * - top sign-off, rebuilt
     - 32d7adf
     - top
     - sign-off, PASS
     - +22.9
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - top trunk of BUFx24
     - before 147d150
     - top
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - node pins 288 ps (estimate)
   * - top trunk wide with the pin's net, balance 12 ps (share 256 to 271 ps)
     - before 147d150
     - top
     - GDS
     - -
     - -
     - -
     - -
     - 0
     - -
   * - top trunk and branches wide, balance 20 ps (share 209 to 222 ps)
     - before 147d150
     - top
     - GDS
     - -
     - -
     - -
     - -
     - 0
     - -
   * - top trunk repeater off the pin rows (share 203 to 214 ps)
     - before 147d150
     - top
     - GDS
     - -
     - -
     - -
     - -
     - 2, cleared by the ECO
     - -
   * - top branches at minimum width (share 203 to 211 ps)
     - before 147d150
     - top
     - GDS
     - -1.3 (flat)
     - -
     - +6.4 (flat, FF)
     - -
     - 0
     - -
   * - top wide trunk, ECO on the extraction
     - 147d150
     - top
     - GDS
     - +17.5 (flat)
     - 0
     - +6.4 (flat, FF)
     - -
     - 0
     - 124,429 um2 die
   * - top sign-off, wide trunk
     - 147d150
     - top
     - sign-off, PASS
     - +23.5
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - make signoff on a clean checkout
     - 7e9241b
     - both
     - sign-off, PASS at both levels
     - +30.8 node, +23.5 top
     - 0
     - +5.75 node, +12.1 top (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - node ECO, hold margin 10 ps
     - e1d0b8a
     - node
     - ECO repair
     - +25.6
     - 0
     - +10.9
     - 0
     - 0
     - 864 hold buffers, 7,746 nets rerouted
   * - node ECO (signed-off run)
     - d6f15c6
     - node
     - sign-off, PASS
     - +35.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 23,093 um2 die
   * - reassembled array, first sign-off
     - a2b6614
     - top
     - sign-off, FAIL (rtl, frozen, levels, goals, record)
     - +51.0
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - make signoff on a clean checkout, top laid out again with the T1 change
     - 4e28663
     - both
     - sign-off, PASS at both levels
     - +30.8 node, +51.0 top
     - 0
     - +5.75 node, +11.2 top (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - reassembled array, second sign-off
     - 3e9095a
     - top
     - sign-off, FAIL (frozen, goals)
     - +51.0
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - release 1.0, make signoff on a clean checkout, all four configurations
     - 8111d9e
     - both
     - sign-off with the release bars, PASS at all four
     - +30.8 node, +35.2 ECO node, +51.0 both tops
     - 0
     - +5.75 node, +10.1 ECO node, +11.2 both tops (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - node with each lane's fetch bank tied (finding T3), not signed off
     - b6ac3ff
     - node
     - fill and extraction
     - +25.9
     - 0
     - +5.1
     - 0
     - 0
     - 12,305 um2, 55%
   * - release 1.1 first layout: node inputs at 30 ps minimum delay, chains ordered by leaf, setup repair on global routes to failing paths, top placement without trial buffers; node 1,723 hold buffers
     - d2e79cf
     - both
     - GDS
     - +36.8 node, +16.0 top
     - 0
     - +7.3 node, +8.3 top
     - 0
     - -
     - -
   * - hold repair to the ends that miss its margin; node 775 hold buffers, top stopped because the running stage lacked the new setting
     - 3e7eee8
     - both
     - node sign-off slack and electrical PASS, top repair after the tree FAIL
     - +42.2 node
     - 0
     - +3.2 node (FF)
     - 0
     - -
     - -
   * - lane row selects tied (finding T3); node 1,111 hold buffers, rst_n of the southwest node 29.1 ps after its clock
     - 6b9e588
     - both
     - GDS, flat timing PASS, input arrival FAIL
     - +42.3 node, +35.8 top, flat +6.3
     - 0
     - +2.7 node, +5.7 top, flat +2.7
     - 0
     - -
     - 12,013 um2 node, 54%
   * - late change, first run on the 1.1 frozen node: 3,059 added, 176 resized, 7,192 nets
     - c088955
     - node
     - frozen and goals FAIL
     - -
     - -
     - -
     - -
     - -
     - -
   * - top, node inputs held by minimum delays in the layout constraints (not committed, on c088955): the delays shifted the views' hold checks
     - c088955
     - top
     - GDS, FAIL
     - -45.0
     - -6,490
     - -186.0
     - 0
     - -
     - -
   * - late change, hold repair to missed ends: 2,192 added, 1,659 removed, 11 resized, 5,350 nets
     - c811128
     - node
     - frozen and goals PASS
     - +15.6
     - 0
     - +6.4
     - -
     - -
     - -
   * - top ECO delays node inputs under the budget; top's share 260.9 ps
     - 62f8c10
     - top
     - GDS, flat timing PASS, flat clock check FAIL
     - +35.8, flat +6.3
     - 0
     - +5.7, flat +2.7
     - 0
     - -
     - -
   * - spine and node clock balance tolerance 30 ps; top's share 215.3 ps
     - 7913497
     - top
     - GDS, flat timing, clock check and input arrival PASS
     - +24.2, flat +24.2
     - 0
     - +8.3, flat +2.7
     - 0
     - -
     - -
   * - node keeps release 1.0's outline (1,930 sites); node 888 hold buffers, top's share 204.7 ps
     - 6a03ab6
     - both
     - GDS and the own checks PASS
     - +34.2 node, +19.2 top, flat +1.4
     - 0
     - +3.5 node, +6.1 top, flat +3.5
     - 0
     - 0
     - 23,093 um2 node, 124,429 um2 top die
   * - late change on that database: port buffer input715 sized up and moved 0.7 um
     - 6a03ab6
     - node
     - record run, frozen FAIL
     - +39.4
     - 0
     - +6.2
     - -
     - 0
     - -
   * - release 1.1 record runs, one configuration at a time
     - 04bc7a6
     - both
     - sign-off with --record, PASS at all four
     - +40.4 node, +39.4 ECO node, +23.1 top
     - 0
     - +3.1 node, +6.2 ECO node, +7.1 top (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - release 1.1: ``make signoff`` with the release bars on a clean clone, layouts byte-identical to the record runs'
     - 923284e
     - both
     - sign-off with --release, PASS at all four; hand-off views
     - +40.4 node, +39.4 ECO node, +23.1 top, flat +1.4 and +0.6
     - 0
     - +3.1 node, +6.2 ECO node, +7.1 top, flat +3.5 and +6.1
     - 0
     - 0
     - 124,429 um2 die
   * - release 1.2 first layout: views with the hold guard band, balance on crossing hold slack (one BUFx4 stage); top's own cells 6,470.9 um2, over the 6,462 goal
     - 95eb56e
     - top
     - GDS and the own checks PASS; area goal missed
     - +19.6 top, flat +18.9
     - 0
     - +5.2 top, flat +3.5
     - 0
     - 0
     - 101,777 um2, 83%
   * - trial: the placement's timing buffers with over 150 ps of setup slack taken out after the tree (4,478); 6,369.1 um2
     - 328d5a7
     - top
     - final, 4 router violations left, 3 after the ECO's rerouting
     - +25.2 top, flat +23.2
     - 0
     - +6.8 top, flat +3.5
     - 0
     - 3 (M6, M7 shorts)
     - 101,676 um2, 83%
   * - trial: the same above 100 ps (4,813); 6,378.2 um2
     - 5b54bd8
     - top
     - GDS and the own checks PASS
     - +16.7 top, flat +16.7
     - 0
     - +5.2 top, flat +3.5
     - 0
     - 0
     - 101,685 um2, 83%
   * - release 1.2 record runs, one configuration at a time (the frozen top's in two parts, *Release 1.2*)
     - 88ee6f8
     - both
     - sign-off with --record; node, ECO node and reassembled top PASS, frozen top's groups all passed across its two runs
     - +40.4 node, +39.4 ECO node, +20.6 top
     - 0
     - +3.1 node, +6.2 ECO node, +6.6 top (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - release 1.2: ``make signoff`` with the release bars on a clean clone, layouts byte-identical to the record build's
     - 86e1405
     - both
     - sign-off with --release, PASS at all four; hand-off views, pins equal to 1.1's
     - +40.4 node, +39.4 ECO node, +20.6 top, flat +16.7 and +16.7
     - 0
     - +3.1 node, +6.2 ECO node, +6.6 top, flat +3.5 and +5.2
     - 0
     - 0
     - 124,429 um2 die
   * - 1.3 node tree stage alone, taps from the launching registers' leaf or the nearest early nets
     - 02b6817 (before)
     - node
     - clock tree, failed its offset tolerance
     - -
     - -
     - -
     - -
     - -
     - -
   * - 1.3 node, taps from the root net, last buffer BUFx4 on two banks; stopped before the review's slew finding
     - 02b6817 (before)
     - node
     - detailed routing, stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - 1.3 node, SRAMs 40 ps (banks) and 10 ps (pilot buffers) ahead of their registers
     - 02b6817
     - node
     - GDS and views; sign-off record run PASS
     - +48.1 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 0
     - 53%
   * - 1.3 late change on the new frozen node
     - 02b6817
     - node
     - GDS and views
     - +19.7 (final stage)
     - 0
     - +8.2
     - 0
     - 0
     - -
   * - 1.3 top, P memory 55 ps ahead, views without a setup guard band
     - 02b6817
     - top
     - GDS; 1,759 hold buffers over the goal, view correlation failed at 8.0 ps kinder
     - +25.1, flat +25.1
     - 0
     - +5.6, flat +5.6
     - 0
     - 0
     - 124,429 um2 die
   * - 1.3 top on views with the 5 ps setup guard band
     - 3f25612
     - top
     - GDS and the own checks PASS
     - +29.2, flat +29.2
     - 0
     - +8.3, flat +7.5
     - 0
     - 0
     - 124,429 um2 die
   * - 1.3 late change, second run, setup repair 25 ps above zero
     - e293718
     - node
     - GDS and views; sign-off record run PASS
     - +37.7 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - -
   * - release 1.3 record runs, one configuration at a time, nodes first
     - 3f25612, e293718
     - both
     - sign-off with --record, PASS at all four
     - +48.1 node, +37.7 ECO node, +39.8 top
     - 0
     - +5.0 node, +7.8 ECO node, +6.1 top (FF)
     - 0
     - 0
     - 124,429 um2 die
   * - release 1.3: ``make signoff`` with the release bars on a clean clone, layouts byte-identical to the record build's
     - d540aac
     - both
     - sign-off with --release, PASS at all four; hand-off views, no pin moved against 1.2
     - +48.1 node, +37.7 ECO node, +39.8 top, flat +29.2 and +29.2
     - 0
     - +5.0 node, +7.8 ECO node, +6.1 top, flat +7.5 and +7.5
     - 0
     - 0
     - 124,429 um2 die
   * - top after the spine's mend (F1 to F4), on release 1.3's node views
     - ae0cce8
     - top
     - GDS; goals of cell area and cell count missed
     - +23.6 (flow), flat +25.1
     - 0
     - +5.9 (flow), flat +5.9
     - 0
     - 0
     - 124,429 um2 die
   * - the same top synthesized with release 1.3's choices, in a scratch folder (not taken)
     - ae0cce8 with the synthesis option
     - top
     - GDS; 2,641 hold buffers of its own, 6,448.5 um2
     - +16.2 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - 0
     - 124,429 um2 die
   * - sign-off of the mended top with the release bars
     - ae0cce8
     - both
     - nodes PASS, both tops FAIL on the goals check alone (cell area)
     - +48.1 node, +37.7 ECO node, +26.9 top
     - 0
     - +5.0 node, +7.8 ECO node, +8.8 top
     - 0
     - 0
     - 124,429 um2 die
   * - mended top synthesized with release 1.3's choices, delay cells for hold, ECO in two rounds
     - 27aac61
     - top
     - GDS; 6,261.8 um2 of its own cells, 384 hold buffers of its own, 153,656 cells in the array
     - +21.4 (flow), flat +21.4
     - 0
     - +5.0 (flow), flat +5.0
     - 0
     - 0
     - 124,429 um2 die
   * - sign-off of that top with the release bars
     - 27aac61
     - both
     - nodes PASS, both tops FAIL on the electrical check alone (one pin over its slew limit)
     - +48.1 node, +37.7 ECO node, +30.1 top
     - 0
     - +5.0 node, +7.8 ECO node, +7.7 top
     - 0
     - 0
     - 124,429 um2 die
   * - a third ECO round on that top (not taken)
     - 27aac61 with a third round
     - top
     - GDS; four pins over their slew limit
     - +6.5 (flow)
     - 0
     - +5.0 (flow)
     - 0
     - 0
     - 124,429 um2 die
   * - the same top with the slew ECO
     - 193aff4
     - top
     - GDS; one driver swapped, no pin over its limits
     - +21.4 (flow)
     - 0
     - +5.0 (flow)
     - 0
     - 0
     - 124,429 um2 die
   * - sign-off of that top with the release bars
     - 193aff4
     - both
     - PASS at all four
     - +48.1 node, +37.7 ECO node, +30.1 top, flat +21.4 and +21.4
     - 0
     - +5.0 node, +7.8 ECO node, +7.7 top, flat +5.0 and +5.0
     - 0
     - 0
     - 124,429 um2 die

The top's area counts the node macros, and its utilization is over the whole core. The records below give the
cause and fix behind each decision:

- *Node placement*: the lane placement and the utilization sizing.
- *Top placement*: runs 0 to 4.
- *Node routing and sign-off*: the clock tree, the macro stack gap, the rejected hold margin and the sign-off verdict.
- *Top routing and sign-off*: the top's clock trunk, the crosstalk buffers that blocked global routing, the ECO and
  the first whole sign-off run.
- *Top sign-off*: the gate-level fault in the testbench, the unread AHB bit and the passing whole run.
- *Top clock trunk*: the wide trunk, the repeater's place, the balance tolerance and the ECO's timing.
- *Clean rebuild and sign-off*: ``make signoff`` from a clean checkout, which passes at both levels.
- *Node ECO*: the late change on the frozen node's routed database, its hold margin, the ECO node's sign-off, the
  reassembled array's sign-off runs, slack at each corner, flat timing and IR drop of both assemblies, and the pin
  comparison.
- *Release 1.0*: the top's re-closure with the T1 change, and the release run of all four configurations.
- *Lane row selects at two lanes*: the proof that each lane loads from its own bank, the node control without the
  bank flops, and its synthesis, coverage and mutants against 1.0.
- *Hold buffers and repair cells of release 1.0*: the cause of each class, the fixes of release 1.1 and the classes
  that stay.
- *Release 1.1*: the runs that led to it, the record and release runs of all four configurations, and the pin
  comparison with release 1.0.
- *Node views against flat timing*: the comparison of the node's views with flat timing at every node pin on the
  1.1 build, the cause of each difference, the crossing paths against the clock offset and the workarounds of 1.1.
- *Release 1.2*: the runs that led to it, the record and release runs of all four configurations, and the pin
  comparison with release 1.1.
- *SRAM clock arrival*: release 1.2's SRAM clock arrival against the registers that launch into each SRAM, with
  setup and hold into and out of it, before repair and routed.
- *Spine multiplier path: flat timing and sign-off*: the cause of the 14.5 ps between flat timing and the top's
  sign-off on the spine's worst multiplier path.
- *Release 1.3*: the layout runs of the SRAM clock plan, the views' setup guard band, the routed SRAM offsets, the
  worst path on the macro side of each SRAM class, the basis reads into the multipliers, hold buffers and cells by
  class, the late change on the new frozen node, the worst paths, the record and release runs of all four
  configurations, and the pin comparison with release 1.2.
- *Spine framing and the crossing bound*: the framing run's cuts before and after the mend of F1 to F3, the new bound
  of F4, the top's layout on the mended RTL, why it grew past its area and cell goals, the synthesis with release
  1.3's choices that was not taken, and the sign-off runs.
- *The top's cell area goal*: the synthesis with release 1.3's choices, the delay cells for hold repair, the ECO in
  two rounds and the slew ECO that bring the mended top under its goals, the trials that led there, and the sign-off
  runs.
- *Port checks of the testbench*: the two one-line changes that the design's testbench passed, the extra bench that
  catches them, where its runs count, and the sign-off of all four configurations after it.
