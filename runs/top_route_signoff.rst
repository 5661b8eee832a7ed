=========================
Top routing and sign-off
=========================

The top was taken from its placed database (run 4 of the top placement) through its clock tree, repair, global and
detailed routing, an ECO, fill and the GDS merge, with the flow of commit 3ee331c on the node's routed views. Its
first whole sign-off run did not pass.

.. image:: images/ce_array_route.png
   :width: 300

Clock tree
==========

The tree builder makes the spine's own tree under a root buffer at the spine centre. The flow then replaces the
buffers on the pin wire with its own trunk of LVT BUFx16f buffers on M6 and M7, from the southwest clock pin to the
centre, and branches of equal length to the pairs of node clock pins. The P memory's clock pin hangs on the nearest
ungated leaf of the register tree. The spine's mean arrival (449.1 ps) came within 12 ps of the nodes' (460.5 ps, pin
arrival plus the node's own insertion), so no delay buffers were needed.

Global routing
==============

With the wires over the nodes known, repair first added 13,324 buffers against crosstalk, which no limit asks for,
and global routing then failed (GRT-0232, 2,949 overflowed edges). The layout settings now turn those cures off, and
with a layer adjustment of 0.1 global routing ended with 29 overflowed edges, which the router cleared.

ECO
===

A scripted ECO repairs setup on the extracted wires and reroutes the nets of changed cells. One that resized every
cell left 47 router faults and shorts in extraction; the one kept changes few cells and ends with no router fault.

Sign-off
========

The whole run (42 minutes) reported, among others::

   setup_slack_func_SS_ns 0.022889, hold_slack_func_FF_ns 0.010257
   clock_latency_ns 0.411, clock_skew_ns 0.0303, port_skew_ns 0.0123, clock_slew_ps 33.6
   router_violations 0
   gatesim: ERROR write 0x004 size 2 trans 2: got ERROR, expected OKAY
   drc gds/cells: ce_node is not drawn as in its library

Slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics, placement, macros, grid, routing,
equiv, rtl and crossings passed. The project's flat timing over both levels passed in both modes at both corners
(worst setup +4.1 ps at `u_basis.basis_data[140]`, worst hold +6.4 ps inside the SE node at an SRAM input), and the
flat clock check gave 459.4 ps insertion (limit 595) and 46.2 ps skew (limit 100) at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 4)
     - Routed (this run)
   * - worst setup, flow SDC
     - +25.3 ps
     - -83.8 ps (scan_en paths that neither sign-off mode times)
   * - worst setup, sign-off
     - -
     - +22.9 ps
   * - worst hold, sign-off
     - -
     - +10.3 ps
   * - router faults
     - -
     - 0

What failed or went unchecked
=============================

- Gate-level runs fail on the synthesized and the final netlist at the first register access, although rtl and equiv
  prove the netlist equal to the RTL. Power and drop had no workload because of it. The record *Top sign-off* gives
  the cause, in the testbench, and the passing run.
- The GDS merge had emptied the node's cell, so DRC and LVS judged a broken GDS. The merge is mended and the GDS
  rebuilt. A run of the two decks alone at commit 2f0e78c then passed both (LVS 7 of 8 items and DRC 3 of 4, the
  last item of each a stale open item): DRC ran on 252 of the die's 1,260 windows, and its 126,348 markers lie in 15
  rules that stock blocks break too.
- The top's share of the insertion, pin to node pin, is 233 to 242 ps after extraction, over its 230 ps budget; the
  total stays under the cap because the node takes about 219 ps of its 290.
- The flow SDC's scan_en budget fails by up to 143 ps once the tree is built. Only the flow reads it, but repair
  spends effort on those paths.
