==============
Node placement
==============

The node was placed with the flow of commit dfc9bdd at 53% starting utilization, counted over the core with cells,
taps and macros after the scan swap. The floorplan check reported the outline and utilization below, and the placed
node met setup by 41.3 ps on ideal clocks.

::

   PASS die height: 217.080 um, 804 rows of 0.27 um
   PASS utilization: 52.98% of a 22399 um2 core, target 53.0% +- 0.5
   PASS chain count: 4 chains, lengths [1811, 1811, 1810, 1810]

Lane placement
==============

The plan put lane 0 between the two macro columns and lane 1 east of the second. Each lane selects its row from both
banks, so the placer pulls both lanes east of the second column. Forcing lane 0 between the columns raised the
routing use from 16% to 41% with 46,594 overflows and took setup to -233 ps. Both lanes were left east of the second
column, and the gap between the columns was narrowed to 12% of the logic width (8.5 um), which still holds the first
column's pins and their hold buffers.

.. list-table::
   :header-rows: 1

   * - Placement
     - Routing use
     - Overflow
     - Setup (ps)
   * - lane 0 between the columns
     - 41%
     - 46,594
     - -233
   * - both lanes east of the second column
     - 16%
     - 0
     - +41.3

Utilization sizing
==================

The width was sized from the placed netlist with scan flops, so the 11 to 13% that the muxed flops add is inside the
count. The die came out at 106.380 x 217.080 um, with 31,421 instances: 19,520 logic cells, 7,242 scan flops, 13 clock
gates, 535 spare cells with 134 ties, 3,971 taps and 6 macros.

.. figure:: images/ce_node_place.png
   :width: 40%

   Placed node, from the node placement run (flow of commit efc657c, RTL c99a53f).

Unchecked
=========

The lane experiment was a single run with one placement seed. The placement figures rest on estimated wires and
ideal clocks, and on the SRAMs' typical-only timing views.
