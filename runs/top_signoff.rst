============
Top sign-off
============

The top's second whole sign-off run passed: **SIGNOFF PASS** with 29 checks passed and frozen, antenna, rebuilt,
faults and record not applicable. It judged the layout of the record *Top routing and sign-off*, rebuilt from the
committed files of commit 32d7adf on a new machine, and the node's whole run on its rebuilt layout passed before it
(28 checks). Both levels came out as before: the node's GDS is byte-identical to the signed-off one, and the top's
flow reports the same slack.

.. image:: images/ce_array_route.png
   :width: 300

.. image:: images/ce_node_route.png
   :width: 200

Gate-level simulation
=====================

The first whole run failed every gate-level test at the first register access: a read of 0x004 returned the ID
value, and writes were answered with ERROR, as if the register file saw address 0. The netlist was proved equal to
the RTL, so the fault was in the simulation. The simulator that sign-off uses left netlist logic that depends only on
input pins unevaluated when those pins were written from class methods through the virtual interface, so the
register file kept the address and size that the pins held at time 0. The testbench now sets package variables and
triggers an event, and a process of the testbench's top copies them onto the pins. All twelve runs then passed on the
routed netlist from a random start, and at RTL.

Structure
=========

The structure check failed once on an unread input, ``ahb_trans[0]``. NONSEQ and SEQ differ only in that bit, and
the register file answers both as a single transfer, so synthesis reads bit 1 alone. The bit is listed under
``[[allow]]`` with that reason.

Sign-off
========

The run took 44 minutes with 6 threads. It reported, among others::

   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1310 s
         drop/VDD 1.5897 % (at most 2), 11.1 mV at clkbuf_leaf_75_clk_spine13636 (142.938, 440.91)
   PASS  drc          3 of 3 items passed, 2646 s
         note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
         ce_node pass build/signoff/ce_node/report.json says PASS
   SIGNOFF PASS ce_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run (3ee331c)
     - This run (32d7adf)
   * - gate-level tests
     - every test fails at 34 ns
     - 24 of 24 pass
   * - setup at SS, hold at FF
     - +22.9 ps, +10.3 ps
     - +22.9 ps, +10.3 ps
   * - power on the workload (TT)
     - no workload
     - 220 mW, of which 202 mW in the nodes and the P memory
   * - static drop, VDD and VSS
     - not judged
     - 1.59% and 1.49% (limit 2.0%)
   * - DRC and LVS
     - judged on a GDS with an empty node
     - pass
   * - verdict
     - FAIL
     - PASS

What failed or went unchecked
=============================

- DRC ran on 252 of the die's 1,260 windows, as the command draws them, and 126,348 markers lie in 15 rules that
  stock blocks break too, which it does not judge.
- Power is an estimate: the SRAMs count only what their Liberty states, and activity comes from a run without cell
  delays, so glitch power is left out.
- The mutants check passed at 26 of 30, but four mutants survived at the top and four at the node. Each needs a
  better test.
- The flow SDC's scan_en budget still fails by up to 84 ps after the tree. Only the flow reads it.
