========
Node ECO
========

The late change (the chain add saturates, the residual rounds to nearest) was taken on a copy of the frozen node's
routed database ``5_2_route`` with ``make eco-node``, and the ECO node was signed off with
``signoff/ce_node_eco.toml`` at commit d6f15c6 plus the merged testbench patch. The whole run gave SIGNOFF PASS, with
28 checks passed.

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

``make eco-array`` merged the frozen array's DEF with the ECO node's GDS, and ``make eco-array-flat_timing`` passed
in both modes at both corners, with the frozen array's netlist and extraction and the ECO node's in every copy::

   Flat timing: func slow setup worst slack 25.6 ps at u_node_sw/g_lane[0].u_lane.u_mult.im_re_low[16]$_DFF_P_/D
   Flat timing: func fast hold worst slack 10.2 ps at u_spine.u_regs.write_address[0]$_SDFFE_PP0P_/D

The array's SLVT share is 0% of 179,295 cells. The first sign-off run of ``signoff/ce_array_eco.toml`` passed 25
checks, DRC and the testbench with the patched model among them, and failed on five:

- frozen: the start and the layout were the same file, which the check refuses. The reassembled folder now holds its
  own copy of the frozen array's DEF, netlist and extraction.
- rtl: 96 registers of ``u_spine.u_regs`` differed from the RTL, and the netlist has ``u_spine.u_regs.enable_last``
  with no partner. The frozen array that was copied was built with the spine's hresetn fix, which this branch did
  not yet have. The fix has since been merged.
- levels: the node's sign-off report no longer matched the RTL, because that merge changed the patched sources
  during the run.
- goals: the ECO figures come from the frozen check, which did not run.
- record: the run had no ``--record``.

The node's sign-off was run again on the merged sources at commit 6a7908c and passed again (28 checks). The array's sign-off has not been run again after these
fixes, so the reassembled array is not signed off.
