==================
Integration notes
==================

The array is one hardened node, ``ce_node``, placed four times around the spine of the top level, ``ce_array``. You
integrate ``ce_array`` as a block with its own clock tree and power grid, fed by the chip's clock at the southwest
corner and by the chip grid's vias from above M7. Inside it, the node is a hard macro with an abstract, a timing model
for each corner and the port budgets that it was closed to. The ports, registers and protocols are given in
*Interface*, and the floorplan and clocking in *Channel-estimation array: specification*.

Hand-off views
==============

Every view is built by make from a clean checkout. A level's target is the level name followed by the stage, and
each stage first brings the stages before it up to date. Results go to ``build/flow/LEVEL/results`` (``FLOW_BUILD``
moves the ``build/flow`` part). The top's targets first build the routed node's views, which the top reads.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - Target
     - File in the results folder
   * - netlist
     - ``LEVEL-final``
     - ``6_final.v``, written after fill
   * - SPEF
     - ``LEVEL-final``
     - ``6_final.spef``, extracted from the routed wires
   * - DEF and database
     - ``LEVEL-final``
     - ``6_final.def``, ``6_final.odb``
   * - GDS
     - ``LEVEL-gds``
     - ``6_final.gds``, merged with the standard cells' layouts
   * - LEF abstract
     - ``ce_node-views``
     - ``views/ce_node.lef``
   * - Liberty
     - ``ce_node-views``
     - ``views/ce_node_slow.lib`` (SS, 0.63 V, 100 C), ``views/ce_node_typical.lib``, ``views/ce_node_fast.lib``
   * - early abstract and Liberty
     - ``ce_node-abstract``
     - ``ce_node.lef`` and ``ce_node_CORNER.lib`` from the placed node on estimated wires
   * - SDC
     - none, kept in the repository
     - ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``, one a mode, both sourcing
       ``constraints/LEVEL.common.sdc``

The node's Liberty views are timed on its routed clock tree and extracted wires, one corner a session, at the
functional period and without port drivers, because the top's own drivers and clock trunk stand in for them. The
SRAM macros of the kit have no layout, so they stay empty cells in the GDS, and their timing views are typical only.
Every timing figure on a path through an SRAM, and every power and IR figure, is therefore an estimate.

Node abstract
=============

The node is 106.380 x 217.080 um. Its abstract blocks M1 to M6 over the whole outline, so the top can route only on
M7 over it. All 1,709 signal pins are M4 rectangles on the east edge in the R0 orientation, on every second M4
track, with the clock pin at 108.54 um. The supply pins are the M6 straps, 120 shapes each for VDD and VSS, which
the top's M7 straps meet.

You can place the node in R0, MX, MY and R180. M4 tracks run at y = 0.012 + 0.048k um, and the node's height is
0.024 um more than a multiple of 0.048 um, so a pin on a track stays on one in every orientation. The rule for the
placement is that the node's origin y is a multiple of 0.048 um. The top places its origins on a 2.16 um grid, which
also keeps the 0.27 um rows and their rail order.

Clock latency
=============

The top balances its own registers to the nodes' mean register arrival, which is the arrival at the node's clock pin
plus the node's internal latency. The figures below come from the node's routed database, with extracted wires and
the 5% late derate at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow (SS)
     - Typical (TT)
     - Fast (FF)
   * - mean arrival at the port registers
     - 192.9 ps
     - 142.6 ps
     - 114.2 ps
   * - latest sink (insertion)
     - 219.4 ps
     -
     - 130.2 ps
   * - earliest sink
     - 197.0 ps
     -
     - 115.9 ps
   * - skew inside the node
     - 22.4 ps
     -
     - 14.3 ps

The node's share of the insertion is 290 ps, so 219.4 ps leaves 70 ps of it unused. The sign-off run measured 19.0 ps
of clock skew, 8.6 ps of skew among the port registers and 24.4 ps of clock slew.

Ports and budgets
=================

The node's ports carry the budgets derived in *Node port budgets*, counted from the mean register arrival above. The
node meets them with every minimum delay at 0, so hold on every hop between spine and node is repaired inside the
node, at the cost of about 4,700 hold buffers at its inputs and SRAM inputs.

The top's clock pin ``clk`` is on the south edge at the southwest corner, beside ``rst_n``. The clock insertion from
that pin to every flop and macro of the top and the four nodes must stay within 595 ps, with the 5% late derate and
the clock port's driver, and the skew within 100 ps across both levels. The routed top has 445.1 ps of insertion and
42.0 ps of skew at SS, flat over both levels, and its own share, from the pin to a node's clock pin before the derate,
is 203 to 211 ps of its 230 ps. ``hclk`` enters on the west edge with the AHB-Lite pins.

Scan
====

Scan shifts at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` also holds the reset synchronizers
inactive. Chains are stitched by location and balanced within each clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Chains
     - Clock
     - Flops
   * - 4n to 4n + 3
     - ``clk``
     - node n, 1,811, 1,811, 1,810 and 1,810
   * - 16 to 18
     - ``clk``
     - spine, 2,213, 2,212 and 2,212
   * - 19
     - ``hclk``
     - register file, 148

``scan_en`` runs on M6 and M7 from the south edge to the four node pins. The scan budgets give 20% of the period to
the outside of both the top port and the node pin, which leaves no time for the route of about 300 um between them,
so only the flat timing of the top can judge that path.

Power
=====

The 3% static drop per rail is shared out between the levels, because their drops add: 1.0% inside the node and
2.0% at the top. The node's routed grid drops 0.35% on VSS and 0.29% on VDD with ideal supplies at its M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Source
     - Power
     - Count in the array
   * - 256x128 (basis)
     - 3 mW
     - 16
   * - 256x64 (pilot buffer)
     - 2 mW
     - 8
   * - 256x256 (P)
     - 6 mW
     - 1
   * - node, workload run at TT, SRAMs included
     - 48.2 mW
     - 4

Late change
===========

The chain add will saturate and the residual will round to nearest, as an ECO on the closed node database with the
outline and pins unchanged. The chain adder is the module ``ce_chain_adder`` and the residual scaling
``ce_residual_scale``. The node keeps 80 ps of setup on the chain path in reserve inside the input delay of
``chain_in``, so the frozen node's worst setup slack (+30.8 ps, ``chain_in_data`` into the chain register) comes on
top of that reserve. 535 spare cells (2.0% of the node's cells) with 134 tie cells sit near the chain adder and the
residual logic.

Not yet delivered
=================

.. note::

   The top level is placed but not yet routed or signed off, and the node has not passed a whole sign-off run. The
   README gives the current status of both levels.

The top's clock tree, routing, flat timing over both levels, IR drop and GDS are still to come, and so are the ECO
node, its reassembled top and the pin comparison of the frozen and ECO nodes. The RTL is not yet frozen, so the
node's outline may still change.
