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
- The scan chains of the node are ordered by clock leaf, so the scan check reads the chain order from
  ``4_1_scan_chains.txt``.
