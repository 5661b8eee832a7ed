==========================
Clean rebuild and sign-off
==========================

``make signoff`` ran on a clean checkout of commit 7e9241b with an empty build folder. It built both levels from
the RTL to GDS, ran the project's own checks, and then the node's and the top's whole sign-off, in 56 minutes with 6
threads. Both levels passed, and the figures that it wrote to ``runs/signoff.csv`` equal those already there.

.. image:: images/ce_array_route.png
   :width: 300

The node's GDS is byte-identical to that of the earlier runs, and so is the top's final DEF to that of commit
147d150's run, so the records *Top sign-off* and *Top clock trunk* describe this layout too. The run reported,
among others::

   PASS: the top's share of the insertion at slow, at most 210.6 ps
   PASS: scan shift through 20 chains of 148 to 2213 flops
   SIGNOFF PASS ce_node: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 1623 s
         note: survivor 2 (all): rtl/ce_gain_engine.sv:245: '!rst_n' stuck at 1, in the logic of u_spine.u_gain.gate_enable
   SIGNOFF PASS ce_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Node
     - Top
   * - setup at SS, hold at FF
     - +30.8 ps, +5.75 ps
     - +23.5 ps, +12.1 ps
   * - static drop, VDD and VSS
     - 0.29%, 0.35% (limit 1.0%)
     - 1.57%, 1.47% (limit 2.0%)
   * - power on the workload (TT)
     - 48.2 mW
     - 219.7 mW
   * - coverage, lines and branches
     - 99.50%, 99.45%
     - 99.85%, 99.83%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 27 of 30, 20 of 20

What failed or went unchecked
=============================

- The record check is not applicable in a run that writes the figures, so this run did not compare them with the
  table. The table came out unchanged.
- DRC ran on 252 of the top's 1,260 windows and 49 of the node's 242, as the command draws them.
- Seven mutants survive, three at the top and four at the node. *Verification* gives the reason for each.
