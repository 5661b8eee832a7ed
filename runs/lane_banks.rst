=================================
Lane row selects at two lanes
=================================

At LANES = 2 lane 0 holds the node's antennas 0 to 7, all in bank 0, and lane 1 antennas 8 to 15, all in bank 1. The
frozen node control ties each lane's ``bank_select`` to that bank, but still carries it through two flops
(``fetch_pending_bank`` and ``fetch_bank``) to ``ce_lane``, where it picks one of the two banks' read data at the
input of ``row_even`` and ``row_odd``. Synthesis keeps every register, so the flops and the select stay in the
netlist. At the top the mutant that inverts bit 17 of bank 0 at lane 1's odd-row input in the SW node survived for
this reason (finding T3 of *Design review*). The 1.0 testbench shows the same in its bank count (``make
bench_checks``, ``workload`` run)::

   Lane banks: ce_array_tb.dut.u_node_nw.g_lane[0].u_lane.u_bank_count loaded 1536 rows from bank 0 and 0 from bank 1
   Lane banks: ce_array_tb.dut.u_node_nw.g_lane[1].u_lane.u_bank_count loaded 0 rows from bank 0 and 1536 from bank 1
   ...
   Lane banks: ce_array_tb.dut.u_node_sw.g_lane[1].u_lane.u_bank_count loaded 0 rows from bank 0 and 1536 from bank 1

Proof on the frozen RTL
=======================

The checker ``ce_node_ctrl_banks`` wraps ``ce_node_ctrl`` at LANES = 2 with every input free, counts the first two
rising edges in a counter of its own that starts at 0, and from then on asserts ``fetch_bank == 2'b10``. The control's
registers have no initial value, so the proof starts from any state. The control's own slot spacing assertion is
removed first, because it holds only for slots that the spine spaces. ``make lane_banks`` takes the package and the
control of a commit with ``git show`` (8326b66 unless ``LANE_BANKS_COMMIT`` says otherwise) and passes only on sby's
PASS. A proof left undecided or stopped by its 600 s limit fails. ::

   make lane_banks
   make lane_banks LANE_BANKS_COMMIT=HEAD
   make lane_banks_selftest

On the frozen RTL the property engine proved it in frame 3::

   engine_0: Proved output 0 in frame 3.
   engine_0: Property proved.  Time =     0.03 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The copy of the frozen control in which lane 1's ``bank_select`` follows ``bank_antenna[3]``, as at LANES = 3, also
passes. From any state lane 1's antenna slot is 0 to 7, so its antenna is 8 to 15 and that bit is always 1. Yosys
folds it to the same constant, and the proof has the same seven flops as on the frozen RTL. It is no bad input at
LANES = 2, so the self-test uses two others, and each must end in sby's FAIL:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Copy of the 1.0 control
     - Result
   * - lane 1 selects on ``bank_antenna[2]``, which changes between antennas 8 to 11 and 12 to 15
     - FAIL, assertion at step 2
   * - ``fetch_pending_bank`` loads only with a read, so it keeps its start value until the lane's first read
     - FAIL, assertion at step 2

::

   lane_banks: bank flop loaded only with a read, which must fail
   engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 2.  Time =     0.03 sec
   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion ce_node_ctrl_banks._witness_.check_6 at ce_node_ctrl_banks.sv:69.7-69.36 step 2
   DONE (FAIL, rc=2)

Before the second edge the frozen flops can hold the far bank, so a row register can load from it in the first two
cycles. That load never reaches a result. The row registers' clock gates are open in every cycle of a reset, the
reset is asserted at power-up, and ``rst_n`` is low for at least 16 cycles, so each row register is loaded again from
its own bank before the reset ends. After a reset a row register loads only on a fetch of its lane.

Change
======

Commit b6ac3ff drives ``fetch_bank`` of a lane whose first and last bank are equal with that bank as a constant, and
generates the two flops only where a lane reaches both banks (lane 1 at LANES = 3, lane 0 at LANES = 1). ``ce_lane``
keeps its ``fetch_bank`` input. The proof passes on the changed RTL as well. The 1,024 AO32 cells that selected
between the banks at the D input of every row-register bit are gone from the node's netlist, and each row register
now takes the macro output directly. Synthesis spends most of that area elsewhere, where its slack estimate improves,
so the node is 112 cells smaller.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Node synthesis
     - 1.0 (8326b66)
     - Changed (b6ac3ff)
   * - cells, synthesis report
     - 23,878
     - 23,766
   * - cells, sign-off size check (the six macros apart)
     - 23,872
     - 23,760
   * - registers
     - 7,242
     - 7,238
   * - cell area (um2)
     - 10,778.4
     - 10,759.4
   * - worst and total slack, synthesis estimate (ps)
     - -24.9, -406.5
     - -24.0, -111.0

Checks on the changed RTL
=========================

Each check ran on the changed RTL with 6 threads. The sign-off runs use ``--only`` and give PARTIAL. The 1.0 top
mutants were run again on the frozen tree for comparison, and the draw is the same mutant by mutant except number 10.
On the frozen RTL it is the bank-0 mutant above, which survives. On the changed RTL the input is gone and number 10 is
lane 0's ``operand_odd`` stuck at 1 in the SE node, which the ``random_start`` run catches.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - 1.0
     - Changed RTL
     - Time
   * - node: lines, branches
     - 99.50%, 99.45%
     - 99.50%, 99.45%
     - 312 s for lock, design, bench, coverage and mutants
   * - node: mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     -
   * - top: lines, branches
     - 99.85%, 99.84%
     - 99.85%, 99.84%
     - 388 s for the same checks
   * - top: mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     -
   * - bench, every run at both levels
     - pass
     - pass, ``subband_cycles`` 208
     -
   * - ``make bench_checks bench_checks_selftest``
     - pass (``bench_checks``)
     - pass, and the 12 logs equal those of 1.0
     - 26 s
   * - ECO node: bench, mutants
     - pass, 29 of 30, 17 of 20
     - pass, 29 of 30, 17 of 20
     - 330 s, after 1 s of ``make eco-sources``
   * - ECO top: bench, mutants
     - pass, 27 of 30, 20 of 20
     - pass, 28 of 30, 20 of 20
     - 468 s
   * - ``make lane_banks``, ``lane_banks_selftest``
     - PASS
     - PASS, and both self-test copies FAIL
     - 1 s and 3 s
   * - ``make ce_node-lint ce_array-lint``
     - -
     - pass
     - 105 s, with the node's flow that the top's views need
   * - node synthesis
     - 23,878 cells
     - 23,766 cells
     - 21 s
   * - ``make ce_node-equivalence``
     - -
     - EQUIVALENT
     - 20 s

The survivors are those of 1.0 less the bank-0 mutant, with the reasons that *Verification* gives. At the node: lane
1's clock gate not opened by its reset, lane 1 reading in update phases, pilot buffer 1 enabled in every cycle, and
lane 0's operand valid stuck at 1. At the top: the gain engine's gate open during and after reset, and the rows-left
count decremented at zero. The RTL was not changed for any of them.

The lint target of the top builds the node's views, so the node's flow ran to routing on the changed RTL. Its own
final reports give +25.9 ps setup, +5.1 ps hold, no overflow, no DRC and 12,305 um2 at 55%, against +25.6 ps, +6.4 ps
and 12,371 um2 for the 1.0 node. That layout keeps the 1.0 floorplan and was not signed off.

Not checked
===========

- The proof covers ``ce_node_ctrl`` alone. That ``fetch_bank`` reaches the row registers unchanged rests on the
  direct connection in ``ce_node``.
- The sign-off was run with ``--only`` on the RTL. Gate-level runs and the layout checks were not run, and the node
  and top of release 1.0 keep the frozen RTL.
- At LANES = 3 the ``workload`` run passes on both RTLs with equal logs (lane 1 loads 384 rows from bank 0 and 768
  from bank 1). At LANES = 1 it fails on both, with equal logs, because the testbench's time-out is set for two
  lanes. Neither is a run of the testbench's own.
