========
Node ECO
========

The late change (the chain add saturates, the residual rounds to nearest) was taken on a copy of the frozen node's
routed database ``5_2_route`` with ``make eco-node``, and the ECO node was signed off with
``signoff/ce_node_eco.toml`` at commit d6f15c6 plus the merged testbench patch. The whole run gave SIGNOFF PASS, with
28 checks passed. In release 1.0 (``make signoff`` at commit 8111d9e) the ECO node passed again with the release
bars (30 checks), and so did the reassembled array (31 checks).

.. image:: images/ce_node_eco_route.png
   :width: 30%

Netlist change
==============

The changed registers are the 320 bits of ``u_chain.chain_out_data`` and the 128 bits of the lanes' ``residual``. Their
fan-in cones were copied from the patched synthesis, which ran at the frozen node's constraints, and the old cones
were swept::

   ECO: 448 changed registers
   ECO: 2232 cells in the new cones, 868 boundary nets
   ECO: 2491 cells in the old cones
   ECO: 2164 cells added, 68 spare cells used, 2167 cells removed
   [WARNING DPL-9537] On the routed layout 33 cell(s) moved over 12 rows, eco_41120 by 4.7 um, since no place was
   free nearer. Check the timing after the route.
   ECO: 3288 nets unrouted

The incremental global route left an overflow of 7, which its own reroute cleared, and the detailed route of the
touched nets took 4 s and ended with no violation. A synthesis of the patched RTL at the ECO's own constraints, with
the chain input's reserve given away, built a slower adder and left the chain input path at -152 ps on global
routes. Synthesis therefore keeps the frozen node's constraints, which gave +21 ps there.

Hold margin
===========

The first repair used the frozen flow's 10 ps hold margin. The frozen node itself ends at 6.4 ps on its extracted
wires, so the repair also padded 11 unchanged endpoints (the pilot macros' write data, three slot ports and three
scan inputs), and it took 864 hold buffers and 7,746 rerouted nets::

   [INFO RSZ-0046] Found 42 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 864 hold buffers.

With the margin at the frozen node's own 6 ps it found 11 endpoints, inserted 84 buffers and still ended at 10.9 ps
worst hold. The kit's delay cells, freed for the same repair, made it worse (1,027 buffers). Repair also moved one
unchanged cell (``_40470_``) by a site during slew repair, which the frozen placement check counted. The repair stage
now puts such a cell back before legalizing, and timing repair runs without cell moves.

Results
=======

The chain and residual paths were timed with the ECO's constraints (chain input budget 335 ps, the frozen node's 415
less the 80 ps reserve) in the stage scripts' own sessions, before the netlist change and after the repair:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Path
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - chain input to chain register
     - slow
     - 108.4
     - 27.2
     - 42.9
     - 44.1
   * - chain input to chain register
     - fast
     - 325.7
     - 293.5
     - 12.9
     - 11.6
   * - partial to chain register
     - slow
     - 211.1
     - 184.9
     - 124.8
     - 111.7
   * - partial to chain register
     - fast
     - 559.5
     - 548.6
     - 51.3
     - 46.0
   * - chain register to chain output
     - slow
     - 47.0
     - 40.8
     - 98.5
     - 101.4
   * - chain register to chain output
     - fast
     - 149.2
     - 148.1
     - 44.2
     - 45.6
   * - error to residual register
     - slow
     - 474.6
     - 39.5
     - 96.6
     - 135.1
   * - error to residual register
     - fast
     - 702.0
     - 465.0
     - 38.1
     - 55.6

Flat, with the frozen array's netlist and extraction and the ECO node in all four copies
(``make eco-array-chain_hops``), the worst chain hop into a node is that into ``u_node_se``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Chain hop into u_node_se
     - Frozen node
     - ECO node
   * - setup at slow (ps)
     - 167.6
     - 98.7
   * - hold at fast (ps)
     - 51.3
     - 46.0

The saturating adder took 69 ps of the hop's slack, and every hop keeps more than the 80 ps reserve.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Frozen node
     - ECO node
   * - sign-off setup slack (ps)
     - 30.8
     - 35.2
   * - sign-off hold slack (ps)
     - 5.75
     - 10.1
   * - cells added, removed, resized, moved
     -
     - 2,253, 2,167, 9, 0
   * - nets rerouted
     -
     - 6,033
   * - cell area (um2)
     - 5,233.0
     - 5,242.6
   * - wire length (um)
     - 262,344
     - 268,860
   * - clock insertion, skew at slow (ps)
     - 219.4, 22.4
     - 219.5, 22.5
   * - SLVT share
     - 0%
     - 0%
   * - flat worst setup, hold at slow (ps)
     - 25.6, 30.7
     - 25.6, 30.7
   * - flat worst hold at fast (ps)
     - 6.4
     - 10.2

The [frozen] table passed on ports, pins, pin order, outline, clock tree and placement, with the 2,167 removed cells
excepted. The ECO node's abstract is identical to the frozen one (1,711 pins), and DRC, LVS, equivalence with the
patched synthesis, and the testbench with the patched model passed. The first whole sign-off run, before the model and
testbench patches were in, failed bench, gatesim, coverage, mutants, power and drop on the frozen model's expected
rows, as it must on a changed function.

The nets-rerouted goal was first set at 4,400 from an estimate that counted only the unrouted nets. The router also
moves neighbours' wires, which the estimate now counts, and the goal is 6,600.

Reassembled array
=================

``make eco-array`` copies the frozen array's DEF, netlist and extraction and merges the DEF again with the ECO
node's GDS. The array's own layout is not touched, and its sign-off reads the ECO node's abstract, timing models,
netlist and GDS. Its first sign-off run, at commit a2b6614, passed 25 checks and failed on five:

- frozen: the start and the layout were the same file, which the check refuses.
- rtl: the copied frozen array had the spine's ``hresetn`` fix, which that branch did not yet have.
- levels: the node's sign-off report no longer matched the RTL, because that merge changed the patched sources during
  the run.
- goals: the ECO figures come from the frozen check, which did not run.
- record: the run had no ``--record``.

The second run, at commit 3e9095a on the merged sources, passed 28 checks and failed on frozen and goals again. The
copied DEF is the frozen final DEF byte for byte, and the check refuses a start with the final layout's content as
well as its path::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The start is now the frozen array's routed database before fill (``5_3_eco.def``), from which the final stage only
adds fill. On it the check reads every kept item unchanged and gives the ECO figures, all 0 (fill cells are not
counted)::

   PASS  frozen       7 of 7 items passed
   ports, pins, pin_order, outline, clock_tree, placement, netlist: 0 changes

That run wrote the figures that the release bars compare with. ``make signoff`` at commit 8111d9e then signed off
all four configurations (see *Release 1.0*).

Sign-off slack at each corner
=============================

Worst slack in the functional mode from the sign-off runs of ``make signoff`` at commit 8111d9e, in ps. The top's
runs time the node by its timing models, so the reassembled array's slack changes only where a node pin's load
changed.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Configuration
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - frozen node
     - 30.8
     - 132.8
     - 165.4
     - 23.0
     - 12.5
     - 5.7
   * - ECO node
     - 35.2
     - 130.0
     - 164.2
     - 29.5
     - 16.1
     - 10.1
   * - frozen array
     - 51.0
     - 156.0
     - 209.2
     - 35.7
     - 19.4
     - 11.2
   * - reassembled array
     - 51.0
     - 156.0
     - 209.2
     - 35.7
     - 19.4
     - 11.2

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - [frozen] figure
     - Node goal
     - ECO node
     - Array goal
     - Reassembled array
   * - cells added
     - 2,700
     - 2,253
     - 0
     - 0
   * - cells removed
     - 2,475
     - 2,167
     - 0
     - 0
   * - cells resized
     - 275
     - 9
     - -
     - 0
   * - cells moved
     - -
     - 0
     - -
     - 0
   * - nets rerouted
     - 6,600
     - 6,033
     - 0
     - 0

Flat timing of both assemblies
==============================

``make ce_array-flat_timing`` and ``make eco-array-flat_timing`` time the top's netlist and extraction with the
frozen or the ECO node's own netlist and extraction in all four copies. Both pass in both modes at both corners::

   frozen:      func slow setup worst slack 25.6 ps at u_node_se/g_lane[0].u_lane.u_mult.im_re_low[16]$_DFF_P_/D
   frozen:      func fast hold worst slack 6.4 ps at u_node_se/u_memory.g_pilot[1].u_buffer.u_macro/wd_in[9]
   frozen:      shift slow setup worst slack 7341.6 ps at scan_out[3]
   reassembled: func slow setup worst slack 25.6 ps at u_node_sw/g_lane[0].u_lane.u_mult.im_re_low[16]$_DFF_P_/D
   reassembled: func fast hold worst slack 10.2 ps at u_spine.u_regs.write_address[0]$_SDFFE_PP0P_/D
   reassembled: shift slow setup worst slack 7348.7 ps at scan_out[2]

The frozen array's worst flat hold is inside a node, at a pilot buffer's write data. The ECO's hold repair, at the
node's own 6 ps margin, mended that path, so the reassembled array's worst hold is in the spine.

Static IR drop of both assemblies
=================================

From the top's sign-off runs, with the chip grid's feed points on the M7 straps, and from the nodes' runs with ideal
supplies at their M6 pins. The limits are the specification's 2% at the top and 1% in the node::

   frozen array:       drop/VDD 1.6059 % (at most 2), 11.2 mV at clkbuf_leaf_99_clk_spine14287 (149.904, 441.45)
                       drop/VSS 1.5277 % (at most 2), 10.7 mV at _41729_ (133.92, 440.64)
   reassembled array:  drop/VDD 1.606 % (at most 2), 11.2 mV at clkbuf_leaf_99_clk_spine14287 (149.904, 441.45)
                       drop/VSS 1.5277 % (at most 2), 10.7 mV at _41729_ (133.92, 440.64)
   frozen node:        drop/VDD 0.28629 % (at most 1), drop/VSS 0.34786 % (at most 1)
   ECO node:           drop/VDD 0.28629 % (at most 1), drop/VSS 0.34814 % (at most 1)

Pin comparison
==============

``make pin_compare`` finds the two abstracts identical (1,711 pins) and every timing model pin the same in name and
direction. It lists 19,906 changed loads and limits over the three corners. At the slow corner the input
capacitance of ``chain_in_data`` changes by -0.76 to +0.94 fF, where the new saturating adder loads it, and that of
``slot_subband[1]`` by up to 2.3 fF, whose input wire the incremental route laid out anew. Most of the rest are under
0.01 fF and come from rerouted neighbours. The reassembled array's sign-off and flat timing judge these loads.
