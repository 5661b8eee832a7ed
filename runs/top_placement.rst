=============
Top placement
=============

The top was placed with the spine flat and the four nodes as macros, read through the placed node's abstract. Run 0,
on the committed RTL of that time, missed setup by 94.4 ps, and runs 1 to 4 brought it to +25.3 ps with no
global-route overflow. Run 4 is commit c99a53f.

Cause and fix
=============

The paths of run 0 crossed the die in one cycle: the pilot bus from the south end to the north nodes with their
readies, and the south nodes' basis rows to the output registers at the north end. Run 1 added a hop register on the
north nodes' pilot beats and readies, sent the south basis rows north through a hop register into a two-entry queue
with credits returned through their own hop, fed the top output registers from the north end only, added a join stage
to the spine's multiplier, decoded early, and repaired setup at placement. Run 2 formed the multiplier's partial
products from nibbles and routed the ``scan_en`` branches to the nodes on M6 and M7.

Run 3 widened the channel between the P memory and the SE node to 5 um, which lost 8 ps and brought back one
overflowed edge, so it was reverted, and run 4 repeats run 2.

::

   run 4  u_spine.u_gain.no_div$_DFFE_PP_/D    880.48  855.17   25.31 (MET)
   run 4  scan_out[3] (output)                 724.80  690.33   34.47 (MET)
   run 4  Total  8162792  1515370  18.56%  0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS
     - Overflow
   * - 0
     - committed RTL
     - -94.4
     - -5.37 ns
     - 2 edges
   * - 1
     - hop registers, basis queue, multiplier join stage, early decodes, repair at placement
     - -10.2
     - -17.9 ps
     - 0
   * - 2
     - nibble partial products, ``scan_en`` on M6 and M7
     - +25.3
     - 0
     - 0
   * - 3
     - 5 um channel at the P memory
     - +17.3
     - 0
     - 1 edge
   * - 4
     - as run 2
     - +25.3
     - 0
     - 0

The die is 278.964 x 446.040 um, with the south nodes at y = 2.16 um, the north nodes at 226.80 um and a channel of
7.56 um. The worst remaining paths are ``no_div`` from ``q_value`` (+25.3 ps), the multiplier's join (+28.4 ps) and
``scan_out[3]`` (+34.5 ps). The early sign-off run on the placed top gave SIGNOFF PARTIAL, with lock, placement,
exceptions, constrained and sdc passing.

.. figure:: images/ce_array_place.png
   :width: 50%

   Placed top, from top run 4 (commit c99a53f).

Unchecked
=========

The top has no clock tree or routing yet, so these figures rest on ideal clocks and estimated wires. The ``scan_en``
budgets give 20% of the period to the outside at both the top port and the node pin, which leaves nothing for the
route of about 300 um between them, and only flat timing will judge it.
