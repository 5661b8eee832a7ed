===============
Top clock trunk
===============

The top's share of the clock insertion, from the clock pin to each node's clock pin before the 5% late derate, is
budgeted at 230 ps in the clock-tree section of the specification. The check added for it failed on the signed-off
layout at the SE node (230.9 ps, with the clock port's driver counted in). The trunk is now wider on its long runs,
its repeater stands off the node pins' rows, and the ECO times the extracted wires, which together bring the share
to 203 to 211 ps. All runs below went from the placed top of commit 32d7adf through GDS; only the first stopped at
the tree.

.. image:: images/ce_array_route.png
   :width: 300

Cause
=====

At minimum width on M6 and M7, the trunk's wires took about a third of its delay. From the routed layout at SS, with
the derate::

   clk_trunk_entry/Y  (BUFx16f)  20.2 fF   41.5 ps    57.6 ps
   clk_trunk_middle/Y (BUFx16f)  26.2 fF   54.3 ps   111.9 ps
   clk_trunk_centre/Y (BUFx16f)  38.6 fF   65.7 ps   177.6 ps
   clk_branch_south/Y (BUFx16f)  19.4 fF   58.2 ps   235.9 ps

Larger buffers were no cure: BUFx24 in the trunk put the node pins 21 ps later at the tree stage, because their
input capacitance loads the long wires ahead of them.

Fix
===

The three long runs of the trunk, each about 110 um, get a non-default rule of 0.16 um width and 0.072 um spacing,
the next width that the M6 and M7 rules allow. Three things had to go with it:

- The clock pin's own net stays at minimum width. Widened, it raised the clock port driver's delay from 16 to 28 ps.
- The branches across the spine stay at minimum width, and the repeater moves 10 um below the south node pins' row.
  The repeater had stood on that row, and the wide south branch found no room beside its vias and the buses between
  the nodes, so it ran a 100 um detour down the spine (39.5 fF against the north branch's 20.9 fF).
- The spine is balanced to the nodes within 20 ps, not 12. With the faster trunk the spine came out 12.5 ps late,
  and the delay stage that the balance then added before the branches (a BUFx4 driving a wide wire) cost 64 ps.

The ECO extracted the routed wires but never read the extraction back, so it repaired on placement estimates. It now
reads the routing stage's SPEF, and on this layout it then repaired 168 setup endpoints in the functional mode and
added 45 hold buffers. The flat setup at SS went from -1.3 ps, at the P memory's write data, to +17.5 ps.

The top's whole sign-off run on this layout passed (29 checks, 39 minutes with 6 threads)::

   PASS  slack        42 of 42 items passed, 364 s
         setup/func/SS 0.023497 ns (at least 0), pilot_valid to u_spine.u_pilot.south_data[8]$_DFFE_PP_/D
   PASS  routing      5 of 5 items passed, 1128 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1218 s
         drop/VDD 1.5676 % (at most 2), 11 mV at hold27988 (149.283, 443.61)
   SIGNOFF PASS ce_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Signed-off layout (32d7adf)
     - Wide trunk (147d150)
   * - top share, NW, NE, SE, SW
     - 222.4, 222.2, 230.9, 228.9 ps
     - 203.7, 203.4, 210.6, 208.7 ps
   * - flat insertion
     - 459.4 ps
     - 445.1 ps
   * - flat skew
     - 46.2 ps
     - 42.0 ps
   * - flat setup
     - +4.1 ps
     - +17.5 ps
   * - flat hold (FF)
     - +6.4 ps
     - +6.4 ps
   * - flow SDC, worst setup (scan_en into the nodes)
     - -83.8 ps
     - -49.1 ps
   * - router violations after the ECO
     - 0
     - 0
   * - sign-off setup at SS, hold at FF
     - +22.9 ps, +10.3 ps
     - +23.5 ps, +12.1 ps
   * - sign-off static drop, VDD
     - 1.59%
     - 1.57%

What failed or went unchecked
=============================

- With the repeater moved but the branches still wide, the detailed route left two violations on the south branch
  (rule "Rect Only" on M6 and M7), which the ECO's reroute cleared. The run with minimum-width branches has none at
  either stage.
- The share counts the clock port's driver (about 16 ps at SS) and each node's own wire from its pin, which the
  budget leaves out, so the check is stricter than the budget.
- The flow SDC still fails on scan_en into the nodes at the functional period, which neither sign-off mode times.
- The routing check holds the trunk's wires to the LEF's spacing, not to the wider spacing of their rule, as its note
  says.
