Release 1.1
===========

Release 1.1 removes the hold repair and repair cells of release 1.0 whose cause could be found (*Hold buffers and
repair cells of release 1.0*), takes the node control without the lanes' unused row selects (*Lane row selects at two
lanes*), lays out both assemblies again and signs off all four configurations. The function, the targets, the node's
outline, pins and pin order, the top's floorplan, the nodes' places and the clock structure of both levels are those
of release 1.0. The late change is the scripted ECO of release 1.0, run on the 1.1 frozen node's routed database.

Runs
----

The runs table in ``runs/`` lists every layout run of this release, the failed ones included. Five changes came out
of them besides the fixes of the cause record:

- The top's first layout with the 30 ps input budget delivered the southwest node's ``rst_n`` 29.1 ps after that
  node's mean register clock arrival. The views' hold checks passed it, because they allow for the slack inside the
  node. Holding the node pins to the budget with minimum delays in the top's layout constraints did not serve: on a
  pin with a hold check the delay shifted the check's clock edge, and repair then chased 186 ps of false hold misses
  (setup -45 ps, hold -186 ps). The node's views now carry its mean register arrival behind the clock pin, and the
  top's ECO stage buffers each node input that comes less than 2 ps over the budget.
- The late change's first run on the 1.1 frozen node missed three of its goals, set before the run (3,059 cells added
  against 2,450, 176 resized against 55, 7,192 nets rerouted against 6,000; 1,659 removed against 1,900 met). Its hold
  repair had put 871 buffers on 4 ends, as the node's repair had before. With the same option as the node flow, the
  second run met every goal.
- The top's balance loop, which delays the spine or the node branches at the centre until their mean arrivals meet,
  overshot: its first stage moved the difference from -27 ps to +36 ps, because it also unloaded the trunk's centre
  buffer, and the second stage then delayed the spine. The top's share of the insertion came to 261 ps, over its
  230 ps. The tolerance is now 30 ps, and no stage goes in.
- Repair on the top's global routes now changes only the cells of failing paths, as at the node. The top's setup at
  its final stage is +24.2 ps, against +45.1 ps in release 1.0, and its cell area is lower.
- The floorplan sized the node's core from its synthesized area, so the node without the lanes' bank flops came out
  4 sites narrower, which moved its pins and the top's floorplan. The core now keeps release 1.0's 1,930 sites, and
  the die, the macro places and the pin tracks equal 1.0's.
- On that database the late change's repair sized the port buffer ``input715`` up, and the wider cell was legalized
  0.7 um away, which the frozen placement check failed in the record run. The late change now leaves the node's port
  buffers alone, and no cell of the frozen node moves.
- The scan chains of the node are ordered by clock leaf, so the scan check reads the chain order from
  ``4_1_scan_chains.txt``.

Sign-off
--------

Each configuration's sign-off ran once on its own with ``--record`` at commit 04bc7a6 (the frozen layouts were built
at 6a03ab6, whose layout files 04bc7a6 leaves unchanged, and the late change at 04bc7a6), and wrote its figures to
``runs/signoff.csv``. The release run, ``make signoff`` with ``--release`` on a clean checkout, was not run on release
1.1.

.. code-block:: text

  ce_node       PASS  slack 36 of 36, power 3 of 3, ir 2 of 2, drc 3 of 3, goals 3 of 3
                SIGNOFF PASS ce_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ce_node_eco   PASS  frozen 7 of 7 (frozen.except allows 1660 changes), slack 36 of 36, goals 7 of 7
                SIGNOFF PASS ce_node_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ce_array      PASS  slack 42 of 42, power 4 of 4, ir 2 of 2, drc 3 of 3, goals 4 of 4
                SIGNOFF PASS ce_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ce_array_eco  PASS  levels 1 of 1, goals 7 of 7 (0 cells added, removed or nets rerouted at the top)
                SIGNOFF PASS ce_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Node
     - ECO node
     - Top
   * - setup at SS, hold at FF
     - +40.4, +3.1 ps
     - +39.4, +6.2 ps
     - +23.1, +7.1 ps
   * - power on the workload, TT (goal)
     - 48.12 mW (48.24)
     - 48.15 mW (48.26)
     - 218.95 mW (219.77)
   * - cell area (goal)
     - 4,854.2 um2 (5,233)
     - 4,904.8 um2 (5,242.5)
     - 6,397.7 um2 (6,745.66)
   * - static IR drop
     - 0.313%
     - 0.313%
     - 1.530%
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 2,192, 1,660, 6, 0; 5,342
     - -

The own checks of ``make signoff`` on the same layouts:

.. code-block:: text

  Flat timing: func slow setup worst slack 1.4 ps at u_spine.u_basis.basis_subband[2]$_DFFE_PP_/D
  Flat timing: func fast hold worst slack 3.5 ps at u_node_se/u_memory.g_bank[1].u_low.u_macro/addr_in[3]
  Flat timing, reassembled: func slow setup 0.6 ps at the same register, func fast hold 6.1 ps
  PASS: 4112 input pins at or after the budget of 30 ps (earliest u_node_nw/chain_in_valid at 44.5 ps)
  PASS: the top's share of the insertion at slow, at most 204.7 ps; insertion 446.0 ps, skew 61.2 ps
  Chain hops, setup at SS: frozen 185.1 ps at u_node_se, reassembled 76.3 ps (the adder takes the reserve)
  Goal: 888 hold buffers of this level, at most 2000
  Goal: 159103 cells as placed, at most 170000
  PASS: scan shift through 4 chains of 1809 to 1810 flops; through 20 chains of 149 to 2213 flops

The worst flat setup path runs from a node's basis outputs into the spine's basis merge, 24 ps worse than the top's
own sign-off, which times the node by its view. It is the thinnest margin of the release.

Pin comparison with release 1.0
-------------------------------

``make pin_compare_release`` compared the frozen and ECO node views of this build with those of a clean build of
8326b66:

.. code-block:: text

  Pin comparison: 1711 LEF pins, 0 differences
  PASS: pins, shapes, places and directions are the same; 29091 changed loads and limits are listed
  PASS: pins, shapes, places and directions are the same; 29085 changed loads and limits are listed

The changed figures are pin capacitances and limits of the timing models, which follow the new logic behind the
pins. No pin moved.

Pictures
--------

``runs/images/release_1_1_*.png`` are the routed top, node and ECO node from ``make LEVEL-picture_route`` (the ECO
node's from ``flow/picture.tcl`` on its DEF), scaled to 1,200 pixels with ImageMagick.
