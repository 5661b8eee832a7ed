Node port budgets
=================

The node is closed on its own, so every one of its ports carries a budget for the part of the
path that lies outside it. The budgets are set in ``constraints/ce_node.common.sdc`` and count
from the mean clock arrival at the node's registers, to which the top balances the spine's
registers. They are the same in the functional and the shift mode, because the wires and flops
outside the node do not change with the period.

Every node port faces the spine. The register at the other end of a port sits in the spine, at
most the spine's width (64 um) plus the 10 um channel away from the pin, so you can take a route
of 74 um for every spine port. The chain hop from northwest to northeast crosses the spine
(64 um), and the hop from northeast to southeast crosses only the channel, so the first one sets
the chain's budget.

Estimates
---------

The figures are for the slow corner (SS, 0.63 V, 100 C) with LVT cells and the 5% late derate,
read from the library for a flop and for BUFx4 stages that each drive 37 um of wire. A node
output drives the whole route's capacitance (the 15 fF output load), so the route outside a
node output counts only the repeater in the middle and the wire's resistance.

.. list-table::
   :header-rows: 1

   * - Item
     - Time (ps)
   * - Flop clock to output
     - 53
   * - Flop setup
     - 35
   * - One buffer stage with 37 um of wire
     - 42
   * - Repeater and wire resistance of a 64 or 74 um route
     - 50
   * - Skew allowed between the registers at the two ends of a hop
     - 30
   * - Chain adder from pin to register, with setup (first synthesis)
     - 390

The period less the 28 ps setup uncertainty leaves 913 ps. Where both ends of a path are
registered, each side gets its estimate and then half of what is left.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside (ps)
     - Node (ps)
     - Delay max (ps)
     - Left to the node (ps)
   * - ``rst_n``, ``node_index``, ``pilot_valid``, ``pilot_sof``, ``pilot_data``,
       ``bcast_*``, ``slot_*``, ``basis_ready``
     - input
     - 175
     - 120
     - 480
     - 433
   * - ``pilot_ready``, ``basis_valid``, ``basis_index``, ``basis_data``
     - output
     - 115
     - 140
     - 445
     - 468
   * - ``chain_in_valid``, ``chain_in_data``
     - input
     - 413
     - 390
     - 415
     - 498
   * - ``chain_out_valid``, ``chain_out_data``
     - output
     - 658
     - 140
     - 660
     - 253
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     -
     -
     - 20% of the period
     -

The inputs from the spine and from the neighbouring node have a minimum input delay of 30 ps, and
the outputs and the scan ports one of 0. In the flat timing of both release 1.0 assemblies at FF,
the earliest arrival at any of these inputs came 50.2 ps after the node's mean clock arrival (a
scan input; the earliest functional input was ``pilot_data`` at 50.3 ps, and ``bcast_data`` came no
earlier than 90 ps). The budget keeps 20 ps of that for a new top layout and for the difference
between the node's views and its own netlist. With a minimum of 0, the node spent 1,743 hold
buffers behind its inputs on delay that the top already gives. The node's timing views carry the
hold checks at these pins, so the top's sign-off holds the top to the budget, and the flat timing
(``make ce_array-flat_input_arrival``) measures every pin against it. Where the top needs delay to
meet it, the delay goes once before the fan-out to the four nodes.

A spine input is outside for 175 ps (the spine's flop, its driver, the route and the skew), and
the node needs about 120 ps from its pin through two buffer stages into its port register. The
305 ps that the input delay adds to the outside share lets the shared pilot bus run from the south
end of the spine to the upper nodes (about 220 um, or 150 ps more) without another register stage.
A node output takes 140 ps from its register through two stages to the pin, and the repeater, the
spine's setup and the skew take 115 ps outside.

The chain adds and forwards in one cycle, and the late change puts a saturating adder on this
path, so the hop must keep 80 ps of setup slack. The hop's estimates add up to 140 + 80 + 390 ps,
with the reserve 690 ps, which leaves 223 ps to share. The upstream node gets 253 ps from its
chain register to its pin (an output delay of 660 ps). The input delay is that share, the 80 ps
crossing and the 80 ps reserve, 413 ps rounded to 415 ps, which leaves 498 ps from the pin
through the adder into the register. When both nodes meet their budgets, the hop takes at most
253 + 80 + 498 = 831 ps of the 913 ps, so 82 ps are left for the adder of the late change. The
hops into the northwest node and from the southwest node into the spine are at most 74 um long and
keep the same reserve.

The reserve stands in the input delay, so the frozen node's own timing shows it. The constraints
of the late change set ``chain_reserve`` to 0 before they read the common file, which gives the
saturating adder those 80 ps at the node while the top's hop keeps its slack.

The budgets rest on estimates. Flat timing of both levels with extracted parasitics is the
final check, and a port path that misses there while both levels meet their budgets means that
the outside estimate of that route was low, so you move that budget and close the node again.
