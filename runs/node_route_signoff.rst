==========================
Node routing and sign-off
==========================

The node was taken from placement through the clock tree, repair, global and detailed routing, fill and extraction
with the flow of commit efc657c, and signed off with the configuration of commit d35abd8. The sign-off run passed 27
checks, and its one open item is the run record.

Clock tree
==========

The tree uses 312 LVT BUFx12 buffers, with clock wires priced on M5. Three variants that hung the SRAM clock pins on
the register tree after the tree was built gave 298 to 305 ps of insertion and 70 to 77 ps of skew, against 271 ps and
43 ps with the SRAM clock pins left on the builder's balanced tree, so they stay there.

::

   Clock check at slow: 7242 flops, 6 SRAMs
     insertion 219.4 ps at g_lane[0].u_lane.pilot_even[18]$_DFF_P_/CLK (limit 290.0)
     earliest 197.0 ps at u_readout.capture_index[7]$_DFF_P_/CLK
     skew 22.4 ps (limit 100.0)
   PASS: clock insertion and skew at slow
   Clock check at fast: insertion 130.2 ps, skew 14.3 ps

The sign-off run measured 19.0 ps of clock skew, 8.6 ps of port-register skew and 24.4 ps of clock slew. SLVT is 0%
of 32,606 cells. The flops are RVT scan flops (SDFHx1_R) from synthesis and the scan swap, not LVT as the plan first
said.

Macro stack gap
===============

The first route had the stacked basis macros touching and left 4 M4 spacing faults at their facing pins.

::

   violation type: Metal Spacing
       srcs: net:_07371_ inst:u_memory.g_bank\[0\].u_low.u_macro
       bbox = (17.7760, 90.0000) - (17.8000, 90.0480) on Layer M4
   Violations left: 4 Metal Spacing on M4.

A gap of 0.48 um between the stacked macros cleared them, and the detailed route then ended with 0 faults.

Hold margin
===========

A variant repaired hold with a 15 ps margin instead of 10 ps, to leave room for the flat timing of the array. The
hold buffers at the chain flops' inputs slowed the long chain path, and setup fell to +5.0 ps, so the variant was
rejected.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - after the clock tree
     - +26.0
     - -21.8
     -
   * - after repair
     - +2.1
     - +9.95
     - 3,865 hold buffers
   * - global route
     - +23.2
     - +11.2
     - 0 overflow
   * - detailed route
     - +25.6
     - +5.6
     - 0 DRC
   * - final
     - +25.6
     - +6.4
     -
   * - sign-off
     - +30.8 (SS)
     - +5.75 (FF)
     -
   * - hold margin 15 ps, final
     - +5.0
     - +11.7
     - rejected

Sign-off
========

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
           note: 22946 markers lie in 11 rules that stock blocks break too, and are not judged
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN ce_node (not signed off): 27 passed; open: record

The worst setup path is ``chain_in_data[280]`` into the chain register (+30.8 ps, on top of the 80 ps reserve for
the late change). The worst hold is ``u_memory.pilot_write_data[9]`` into the pilot buffer's ``wd_in[9]`` (+5.7 ps
against the SRAM's 50 ps hold). Static IR drop is 0.348%, power 48.2 mW on the workload run, and the router left 0
violations. About 4,726 hold buffers sit at the input ports, whose minimum delay is 0, and at the SRAM inputs.

A first sign-off run on the same database failed on rows of the pending list that no longer failed. Those rows were
removed, and the second run gave the verdict above.

.. figure:: images/ce_node_route.png
   :width: 40%

   Routed node, from the node's routed run (flow of commit efc657c, RTL c99a53f).

Unchecked
=========

The DRC deck ran on 49 of 242 windows, and the stock markers were not judged. The rtl check rests 397 of 23,020
compare points on 20,000 random cycles (the multiplier) rather than a proof. The SRAM timing views are typical only,
so paths through the SRAMs, power and IR drop are estimates. The run record has no row yet.
