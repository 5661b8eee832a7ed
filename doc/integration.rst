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

``make handoff`` builds both levels from a clean checkout, the ECO node and its reassembled top included, and collects
every view that you need into ``build/handoff``. It depends on ``ce_node-gds``, ``ce_node-views``, ``ce_array-gds``,
``ce_array-flat_timing``, ``ce_array-view_correlation``, ``eco-node`` and ``eco-array``, runs the view correlation of
the reassembled top too, and reads the IR reports of the top's sign-off runs, so
you run it after ``make signoff``. ``make handoff_frozen`` collects the frozen node and top alone. Either fails when a
file is missing, and when a file differs from the one that the top's sign-off run judged.

The folder holds one subfolder for each assembly: ``ce_node`` and ``ce_array`` for the frozen design,
``ce_node_eco`` and ``ce_array_eco`` for the late change. ``MANIFEST`` lists every file with its SHA-256, its source
in the build and the run that made it, and it records the commit of the checkout and the verdict of each sign-off
run that it read. The figures that these views gave are in the table of runs in ``runs/``, under the runs of
``make signoff`` at the same commit.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - View
     - Files
     - Made by
   * - GDS
     - ``ce_node.gds``, ``ce_array.gds``
     - ``LEVEL-gds``, merged with the standard cells' layouts. The ECO top's GDS is the frozen top re-merged with the
       ECO node's GDS (``eco-array``).
   * - LEF abstract
     - ``ce_node.lef``
     - ``ce_node-views``, from the routed node
   * - Liberty
     - ``ce_node_slow.lib`` (SS, 0.63 V, 100 C), ``ce_node_typical.lib``, ``ce_node_fast.lib``
     - ``ce_node-views``, one session a corner, on the routed tree and extracted wires, with a 7 ps hold guard band
       at the data inputs (below)
   * - netlist
     - ``ce_node.v``, ``ce_array.v``
     - ``LEVEL-final``, written after fill
   * - SPEF
     - ``ce_node.spef``, ``ce_array.spef``
     - ``LEVEL-final``, extracted from the routed wires (ASAP7 has one RC set)
   * - SDC
     - ``DESIGN.MODE.CORNER.sdc`` for the modes ``func`` and ``shift`` at every corner
     - ``scripts/handoff_sdc.tcl`` on the routed database, as described below
   * - flat timing
     - ``ce_array/flat/timing_MODE_CORNER.log`` at SS and FF
     - ``ce_array-flat_timing`` over the top and the four nodes with their own netlists and SPEF
   * - view correlation
     - ``ce_array/flat/view_correlation.txt``
     - ``ce_array-view_correlation``: the node's views against flat timing at every node pin
   * - IR drop
     - ``ce_array/ir/VDD.log``, ``VSS.log`` and the voltage at every pin in ``NET.voltage.csv``
     - the top's sign-off run (``build/signoff/ce_array`` for the frozen top)
   * - pin comparison
     - ``ce_node_eco/pin_compare.txt``
     - ``make pin_compare``, frozen node against ECO node

The ECO top keeps the frozen top's netlist, wires and database, so its ``ce_array.v`` and ``ce_array.spef`` are the
frozen top's. Its flat timing (``eco-array-flat_timing``) is run again on the ECO node's netlist and SPEF. The make
variables ``ECO_NODE_RESULTS``, ``ECO_ARRAY_DIR``, ``ECO_ARRAY_FLAT_DIR``, ``ECO_ARRAY_SIGNOFF``, ``ECO_NODE_CONFIG``
and ``ECO_ARRAY_CONFIG`` in ``handoff.mk`` point to the ECO's results, its flat timing and its sign-off.

The views of release 1.1 come from ``make signoff`` and then ``make handoff`` on a clean checkout of commit
923284e, and those of release 1.0 from the same two commands at commit 8111d9e. The manifest names the make target
behind each file. The views of release 1.2 come from ``make signoff`` and then ``make handoff`` on a clean checkout
of commit 86e1405, and the figures below that name release 1.2 come from that run or from the build of its record
runs at commit 88ee6f8, whose layouts it equals byte for byte. The views of release 1.3 come from ``make signoff``
and then ``make handoff`` on a clean checkout of commit d540aac, and the figures below that name release 1.3 come
from that run or from the build of its record runs (commit 3f25612, the late change at e293718), whose layouts it
equals byte for byte.

The node's Liberty views are timed on its routed clock tree and extracted wires, one corner a session, at the
functional period and without port drivers, because the top's own drivers and clock trunk stand in for them. The
SRAM macros of the kit have no layout, so they stay empty cells in the GDS.

Timing views against flat timing
--------------------------------

The node's Liberty views agree with flat timing, which times the node's own netlist and SPEF in all four copies, at
every node pin. ``make ce_array-view_correlation`` (and ``eco-array-view_correlation`` for the ECO node) times the
array both ways on the same top netlist, SPEF and constraints and compares the worst slack through each pin: setup at
SS and hold at FF in the functional mode, and hold at FF in the shift mode. It fails where a view is more than 5 ps
kinder than flat timing. In release 1.2 the views are at most 0.9 ps kinder and at most 8.2 ps harsher than flat
timing at any pin of either assembly. The table of pin groups, for release 1.1 and 1.2, is in the README.

A Liberty view holds each input pin as one lumped capacitance, so your timer sees the node's wire behind the pin
without its resistance, and the driver of a node input comes out slower than it is. That made hold up to 6.5 ps too
kind at the broadcast slot inputs. The views therefore carry a guard band of 7 ps on every hold check of the 1,111
data inputs, at every corner; their header says so. It makes the views up to 8.2 ps harsher than flat timing on hold
at the inputs, and is the only change of the 1.2 views against 1.1's. The build of release 1.3 also puts a 5 ps guard
band on every setup check of the data inputs, since on its node the views' setup constraints at the chain inputs came
out up to 8.4 ps short of the node's own timing at the same slews (*Release 1.3* in ``runs/``).

The array's port budgets count from the mean clock arrival at the top's own registers, as the sign-off and the
hand-off constraints take it, with the nodes as macros. The nodes' 28,952 registers are not in that mean. When you
time the array flat, count the array's ports from the same register as the hand-off SDC names, not from a mean over
the nodes' registers too, which in release 1.1 came 17 ps later at SS. The project's flat timing does so.
*Node views against flat timing* in ``runs/`` gives the causes.

Constraints
-----------

The committed constraints count every port delay from the mean clock arrival at the registers, through a procedure of
the sign-off tool that your tools do not have. The hand-off SDCs hold the same constraints with each port delay as a
number, so you read them with any timer. For each mode of the level's sign-off configuration and each corner, the
script loads the routed database with its SPEF at that corner, reads the mode's SDC against the propagated tree and
writes it out again. Each delay that counted from a reference register then takes that register's clock arrival at
that corner. An input's maximum delay and an output's minimum delay take the late arrival, and the other two take
the early one, as the timer does. The arrival is different at every corner (the frozen node's reference register sees
186.8 to 217.7 ps at SS and 111.1 to 128.8 ps at FF), so there is one file for each corner, and its title names the
register and its two arrivals.

The numbers count from the clock edge at the clock port, so you must time these files with the clock propagated
through the routed tree, which the files set. The written reasons for the exceptions are only in the committed
constraints. The top's files bound the register paths from ``hclk`` to ``clk`` by one ``clk`` period and the path
from the ``hresetn`` port to its ``clk`` synchronizer by one ``hclk`` period (plan, *Clock-domain crossings*).

The script then reads the written file alone, with no such procedure loaded, and compares the setup and hold slack of every
port with the original constraints. It fails on any difference above 0.01 ps, and on a file that still holds a
reference pin, a variable, ``source`` or the procedure's commands. The comparison is made without clock reconvergence
pessimism removal. With a reference pin the timer credits an output path with the part of the clock tree that its
launching register shares with the reference register, and a number can't carry that credit. The hand-off SDCs are
therefore stricter at the outputs by that credit, which is largest on ``chain_out_data`` at SS (30.8 ps at the
node) and on ``scan_out`` at SS at the top (46.5 ps in release 1.2, whose top clock tree differs from 1.1's; 1.1
had 25.6 ps at TT; the credit was not measured again for release 1.3). In release 1.3 the frozen node meets every
port delay of these files with at least 42.4 ps of setup slack at SS and 4.9 ps of hold slack at FF on any signal
port (``scan_in[0]``), the ECO node with 28.5 ps and 8.3 ps, and the top, timing its nodes by their views, with
35.4 ps and 7.5 ps (release 1.2: 37.8 and 11.1 ps, 28.5 and 11.1 ps, 17.6 and 9.6 ps). Time them with clock
reconvergence pessimism removal, as the sign-off does: without it the register-to-register hold at FF reads -2.2 ps
inside the node and -17.9 ps at the top, where with it the same files give +8.9 ps at both (release 1.3, from
``scripts/handoff_crpr.tcl`` on the release build; 1.2: -5.5 and -14.1 ps without, +3.5 and +5.2 ps with). The top
laid out again after the spine's mend (commit 193aff4) meets them with 37.3 ps of setup at SS (``basis_ready``) and
14.0 ps of hold at FF on any signal port (``ahb_addr[3]``), and its register-to-register hold at FF reads -12.6 ps
without pessimism removal and +5.0 ps with it. The node's and the ECO
node's hand-off SDCs of release 1.2 are byte-identical to 1.1's.

Port budgets
------------

The node's port budgets are derived in *Node port budgets* and are judged by the port entries of the node's sign-off
configuration, ``signoff/ce_node.toml``. Take them from there, counted from the mean register arrival given under
*Clock latency*. The hand-off SDCs of the node are the same budgets as numbers at each corner. The top keeps the same
budgets for the ECO node. Its constraints set ``chain_reserve`` to 0, which gives the 80 ps chain reserve to the
saturating adder, and its hand-off SDCs follow the modes of the ECO's own sign-off configuration.

Estimates from the SRAM models
------------------------------

The kit's SRAM models (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_256x256``) have one Liberty corner,
typical. The slow and fast corners use it with a 10% derate on the macros, early and late, which the constraints of
both levels and the flat timing set. The following figures rest on it and are estimates:

- setup and hold on every path that ends or starts at an SRAM pin, at every level and in flat timing. The frozen
  array's worst flat hold slack at FF (3.5 ps, into ``addr_in[3]`` of a basis bank in the southeast node) is such a
  path, and so is the node's own worst hold slack at FF (3.1 ps, into a basis bank's ``wd_in[75]``).
- every power figure and both IR reports, which take the SRAMs' power from these models and the specification's
  figures for each macro.

The node's Liberty views, its port budgets and the hand-off SDCs do not rest on them. Every SRAM of the node has
registers on both sides, so no port path of the node passes through one, and the mean clock arrival leaves the
macros out.

Pin comparison
--------------

``make pin_compare`` compares the frozen and the ECO node's abstracts and timing models with
``scripts/compare_pins.py``. It prints every difference in a pin's name, direction, use, layer, shapes and places,
in the outline and the obstructions, and in the pins and their directions at each corner, and fails on any of them,
on a missing view and on a line that it can't read. It also lists every changed capacitance and transition limit,
which the top's timing judges, without failing on them. ``PIN_COMPARE_FROM`` and ``PIN_COMPARE_TO`` name
the two views folders. ``make pin_compare_selftest`` shows it passing the frozen node against itself and failing on
a copy of the abstract with ``chain_in_valid`` moved by one track pair (0.096 um).

For release 1.1 the two abstracts are identical, and so are the pins and directions of the timing models. The
comparison lists 7,131 changed loads and limits over the three corners. The largest pin capacitance changes are on
``chain_in_data`` (-0.21 to +0.67 fF), which now feeds the saturating adder, and on ``node_index`` (down to
-0.42 fF). ``make pin_compare_release`` compares the 1.1 node's views, frozen and ECO, with those of a build of
release 1.0 in the same way: the abstracts are identical and no pin of the timing models moved or changed direction,
and the loads and limits that follow the new logic behind the pins are listed (*Release 1.1* in ``runs/``).

For release 1.2, ``make pin_compare_release`` compares the 1.2 node's views, frozen and ECO, with those of the 1.1
release build: for both nodes the abstracts are identical (1,711 pins), the 1,722 pins of the timing models at each
corner show no difference, and no load or limit changed. The timing models differ from 1.1's only in the hold
constraints of the data inputs, which carry the guard band and which the comparison does not read (*Release 1.2* in
``runs/``).

For release 1.3, ``make pin_compare_release`` compares the 1.3 node's views, frozen and ECO, with those of the 1.2
release build, and now lists every changed timing arc as well. For both nodes the abstracts are identical (1,711
pins) and the 1,722 pins of the timing models at each corner show no difference. Every timing table changed with the
new clock tree: at SS the node's minimum clock tree path is 46 to 53 ps shorter, since an SRAM is now its earliest
sink, and its maximum clock tree path 13 to 17 ps shorter; the input setup constraints mostly rose and the hold
constraints mostly fell, by up to about 50 ps at the tables' largest slews, with the node's registers about 10 ps
earlier and the 5 ps setup guard band (*Release 1.3* in ``runs/`` gives each pin group). Time the 1.3 node with its
own views: a top balanced to the 1.2 views would clock the spine about 10 ps late against the nodes.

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

The top sets the offset between its own registers and the nodes' registers from the paths that cross between them:
it balances their worst hold slack into the nodes against that out of them, and the nodes' mean register arrival is
the arrival at the node's clock pin plus the node's internal latency from the view. In release 1.3 the spine's
registers come 15.8 ps after the nodes' at SS and 9.6 ps after them at FF, on the mean of early and late arrival
(release 1.2: 5.0 and 0.1 ps; plan, *Clock tree*). The figures below come from the 1.3 node's routed database, with
extracted wires and the 5% late derate at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow (SS)
     - Typical (TT)
     - Fast (FF)
   * - mean register arrival, written with the views (``ce_node_CORNER_clock.tcl``)
     - 183.6 ps
     - 135.7 ps
     - 109.0 ps
   * - latest sink (insertion)
     - 221.1 ps
     -
     - 132.4 ps
   * - earliest sink, an SRAM
     - 154.6 ps
     -
     - 85.0 ps
   * - skew inside the node, SRAMs counted
     - 66.5 ps
     -
     - 47.5 ps

From release 1.3 on, the node clocks its SRAMs ahead of the registers that launch into them (basis banks about
40 ps, pilot buffers about 22 ps at SS; plan, *SRAM clock arrival*), so the earliest sink is an SRAM and the skew
with the SRAMs counted is larger than among the registers. In release 1.2 the insertion was 232.1 ps, the earliest
sink 203.1 ps and the skew 28.9 ps at SS. The node's share of the insertion is 290 ps, so 221.1 ps leaves 68.9 ps
of it unused (``make ce_node-clock_check``). The 1.3 node's sign-off run measured 19.9 ps of clock skew among its
registers, 7.6 ps of skew among the port registers and 26.2 ps of clock slew (1.2: 24.8, 11.9 and 25.1 ps).

Ports and budgets
=================

The node's ports carry the budgets derived in *Node port budgets*, counted from the mean register arrival above. Its
inputs from the spine and from the neighbouring node have a minimum input delay of 30 ps, so a top that places the
node must deliver every such input at least 30 ps after the node's mean clock arrival at FF. The node's timing views
hold the matching hold checks at its pins, and ``make ce_array-flat_input_arrival`` measures the flat arrival at
every input against the budget. The outputs and the scan ports keep a minimum delay of 0.

The top's clock pin ``clk`` is on the south edge at the southwest corner, beside ``rst_n``. The clock insertion from
that pin to every flop and macro of the top and the four nodes must stay within 595 ps, with the 5% late derate and
the clock port's driver, and the skew within 100 ps across both levels. The routed top of release 1.3 has 452.6 ps of insertion and
93.1 ps of skew at SS, flat over both levels with the SRAMs counted, and its own share, from the pin to a node's clock
pin before the derate, is at most 203.8 ps of its 230 ps (``make ce_array-flat_clock_check`` on the build of the 1.3
record runs). The skew runs from a basis bank, clocked early on purpose, at 359.4 ps to a spine register at 452.6 ps,
and leaves 6.9 ps of the limit: a top that moves the nodes' clock later against the spine's uses it up. Release 1.2
had 452.1 ps, 40.0 ps and 205.6 ps. The ECO node's tree is the frozen one, so the reassembled array has the same
figures. ``hclk`` enters on the west edge with the AHB-Lite pins.

Scan
====

Scan shifts at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` also holds the reset synchronizers
inactive. Chains are balanced within each clock. The node's chains are stitched in order of their clock leaves, and the
chain order of each node is written with its layout (``4_1_scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Chains
     - Clock
     - Flops
   * - 4n to 4n + 3
     - ``clk``
     - node n, 1,810, 1,810, 1,809 and 1,809
   * - 16 to 18
     - ``clk``
     - spine, 2,213, 2,212 and 2,212
   * - 19
     - ``hclk``
     - register file, 149

``scan_en`` runs on M6 and M7 from the south edge to the four node pins. The scan budgets give 20% of the period to
the outside of both the top port and the node pin, which leaves no time for the route of about 300 um between them,
so only the flat timing of the top can judge that path.

Power
=====

The 3% static drop per rail is shared out between the levels, because their drops add: 1.0% inside the node and
2.0% at the top. The node's routed grid drops 0.31% on VSS and 0.29% on VDD with ideal supplies at its M6 pins.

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
     - 48.1 mW
     - 4

Late change
===========

The chain add saturates and the residual rounds to nearest in the ECO node, which was made on the closed node
database with the outline, pins and clock tree unchanged. The frozen node kept 80 ps of setup on the chain path in
reserve inside the input delay of ``chain_in``. The ECO's sign-off configuration gives that reserve to the saturating
adder (a ``chain_in`` input budget of 335 ps in place of 415 ps), and the chain input keeps 39.4 ps of setup at SS
against it. Flat, with the ECO node in all four copies, the worst chain hop into a node, that into the southeast
node, has 76.3 ps of setup at SS, against 185.1 ps with the frozen node. The adder took 108.8 ps of that hop's slack,
more than the 80 ps reserve, and every hop still meets setup by at least 76.3 ps. Use the ECO node's own views,
and its hand-off SDCs, which carry the 335 ps budget, with the reassembled array.
