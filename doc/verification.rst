============
Verification
============

The array is verified at its ports by one testbench, ``ce_array_tb``, against the bit-exact reference model. Every
row that leaves the basis port is compared with the model's, every register access with the register map, and every
handshake with the rules of *Interface*. The node is tested where it stands, inside the array, and the sign-off runs
the same testbench on the RTL and on the synthesized netlist.

Runs
====

Each run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - ``workload``
     - sustained full-rate pilots, which also give the throughput figure ``subband_cycles`` and the power activity
   * - ``resets``
     - each reset alone in mid-traffic, at minimum length, and during the P write-back
   * - ``random_start``
     - both resets at their minimum length from a random start state
   * - ``handshake``
     - each reset swept over the cycles of the init command's handshake
   * - ``ahb``
     - registers, responses, and a disable, configuration and enable back to back
   * - ``gaps``
     - frames with gaps, pilots that stop after one frame, then paced frames that time each update's first row
       against the closing slot's wait (section "Scheduler" of *Specification*)
   * - ``silent``
     - a silent and a faded subband at small beta, then returning pilots, an init that must restore the faded subband
       to 0.95 of its power in 10 updates, and a fade at the default beta that reports its recovery
   * - ``case_a``
     - saturating line-of-sight P and a negative ``P_INIT``, which drive q below zero
   * - ``backpressure``
     - ``basis_ready`` low for longer than a frame
   * - ``framing``
     - early and late start of frame, then frames cut by an early ``pilot_sof`` after each of the first 16 beats, by
       a disable, an init command and ``hresetn`` at the same 16 points, and by each of the four 7 beats into
       subband 13 and one beat short of a full frame. After every cut a frame in each pilot buffer runs past the cut
       subband, so a subband projected in the slot that updates it, a region left held and nodes on the other pilot
       buffer from the spine's show in the compared rows.
   * - ``reset_cdc``
     - each reset across the enable crossing, ``hresetn`` at its minimum length across the configuration copy (all four
       configuration registers away from their reset values, an init pending, eight phases of the two clocks), and a
       start of frame as the array starts
   * - ``init_running``
     - an init while running, with each reset swept over the command's handshake, the stop and the init slot

A second testbench top, ``ce_array_port_tb``, runs the same harness around ``ce_array_port_bench``, which extends the
bench class with two runs of port checks that the runs above leave out. The sign-off configurations of both top
assemblies name it as an extra bench, so its runs count in the coverage and mutant checks that ``make ci`` runs
(coverage at the frozen top, mutants at both tops), where a failing run fails the check. The sign-off's gate-level
runs use the design's own bench alone, and so do its coverage and mutant checks at a release, so these runs don't bind
there (*Port checks of the testbench* in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``slot_interval``
     - two frames at the full pilot rate; node 0 must complete each update of the second frame exactly L = 208 cycles
       after the one before it, 32 intervals in all, as the array updates one subband every L cycles in steady state
       (section "Throughput and lanes" of the specification)
   * - ``command_ack``
     - an init command while the array runs, after which ``cmd_busy`` must not fall before ``initializing`` has risen
       and fallen again; then rows held behind ``basis_ready``, a stop, a command while stopped and an enable, so that
       the init waits for rows, and a second command during that wait, after which ``cmd_busy`` and ``initializing``
       must both read 1 for 500 ns (*Interface*, "Command handshake")

The project's own checks add the four-state reset check (no control output unknown after reset), the scan shift
checks of every chain at both levels, and the internal assertions. The sign-off's testbench sees only the array's
ports, so the assertions that need internal signals are bound into the RTL from ``tb/ce_array_checks.sv``, and
``make bench_checks`` runs all twelve runs with them in the simulator. A run passes with ``BENCH PASS`` and no failed
assertion, and ``make bench_checks_selftest`` shows each assertion failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Assertion
     - Rule
   * - clock gates in reset
     - Every clock-gate wrapper, 13 in each node and the gain engine's in the spine, has its enable high at each
       ``clk`` cycle in which its local reset is asserted (the node's registered ``reset`` or the spine's ``rst_n``).
       Every run must check all 53 in reset. The self-test drops the reset term from the lanes' datapath gates, which
       the ports do not show, and the ``resets`` run then fails.
   * - lane banks (a count, not a rule)
     - The rows that each lane's row registers load from each bank. At LANES = 2 every lane loads from its own bank
       alone (section "Lane row selects" of the specification).
   * - configuration copy
     - ``BETA``, ``INV_BETA``, ``P_INIT`` and ``THRESHOLD``, as the core's copy takes them, do not change from the
       rise of the synchronized enable until the copy. The ``reset_cdc`` run cuts 7 of its 8 phases with ``hresetn``
       on the register file of the frozen RTL, which the self-test runs.

Coverage and mutants
====================

The sign-off command measures line and branch coverage (at least 90%) and injects mutants into the RTL at each
level. At the top it catches 27 of 30 mutants of all kinds (at least 85%) and 20 of 20 control mutants (at least 70%).
At the node it catches 29 of 30 and 17 of 20. The README's table of targets names the runs behind these figures.
On the node control of release 1.1 (finding T3 of *Design review*) the top catches 28 of 30 and 20 of 20,
and the node's figures and both levels' coverage do not change.

The figures above were measured again after the internal assertions, the ``pilot_ready`` rules and the fade
recovery were added, and did not change. The mutants that survive were traced through the RTL, and each was run in
the simulator with a tracer on every handshake and every change at the array's ports and at two nodes' ports. One
breaks a rule that only an internal assertion sees, and ``make bench_checks`` catches it, but the sign-off's mutant
runs use its testbench alone. The others change nothing that the ports show or that the specification fixes. A mutant
that kept region 21 from being marked as filling, so that the closing slot no longer waited for a subband still
arriving, survived until the ``gaps`` run timed each update's first row.

Two one-line changes outside the draw pass every run of ``ce_array_tb`` and are caught by ``ce_array_port_tb``. A slot
one cycle longer than L (``slot_done`` from ``timer > length - 1``) stays within the ``gaps`` run's 24-cycle allowance
on first rows, and the ``workload`` run prints ``subband_cycles`` without judging it; ``slot_interval`` fails on it
with updates 209 cycles apart. An init command acknowledged before its init has run (the acknowledge condition of the
stop inverted) shows only in ``STATUS`` while the handshake is open, where the ``handshake`` and ``init_running`` runs
read it too early or after it has settled; ``command_ack`` fails on it with ``cmd_busy`` down 18 ns after the command
while running and 18 ns after the second command while the init waits for rows. Each change was run with the RTL
changed on that line alone, and both runs pass on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Level
     - Mutant
     - Why it survives
   * - top
     - the gain engine's clock gate open during and after reset
     - Only the gate reads this enable. The extra clocks leave registers at their values or set idle values that
       nothing reads, and the gain pipeline is filled again before an update uses it.
   * - top
     - the rows-left count decremented at zero
     - A row of subband s cannot leave while its count is 0. The count is set to 64 only once it is 0, the rows of
       that update come about 200 cycles later, and a core reset clears the counts, the merge and the node queues
       together.
   * - top
     - bit 17 of bank 0 inverted at lane 1's odd-row input in the SW node (frozen RTL only)
     - Lane 1 reads only bank 1, so the bank-0 input is never selected after the second clock edge, and what it
       loaded before is overwritten before use. Release 1.1 takes each lane's bank as a constant (section
       "Lane row selects" of the specification), so the input is gone, and the same draw puts lane 0's
       ``operand_odd`` stuck at 1 in the SE node in its place, which the ``random_start`` run catches.
   * - node
     - lane 1's clock gate not opened by its reset
     - Caught by the clock-gate assertion of ``make bench_checks``, whose self-test drops the same term. At the ports
       only ``chain_out_data`` changes, while ``chain_out_valid`` is low after a core reset, because the lane's stale
       contents are cleared by each word's first product or rewritten before they are read.
   * - node
     - lane 1 reading the bank and the pilot buffer in update phases too
     - It reads again the row and pilot value that its registers already hold. Only the pilot writer is delayed by
       single cycles, so between 4 and 253 beats a run are taken in other cycles, with the same rows in the same
       cycles. *Interface* leaves those cycles free, and every beat still keeps the ``pilot_ready`` rules.
   * - node
     - pilot buffer 1 enabled in every cycle
     - The extra reads fall in cycles with no lane read and no write, and a lane uses only the data of its own read two
       cycles earlier, so only the macro's pins change.
   * - node
     - lane 0's operand valid stuck at 1
     - The extra products fall where nothing reads the result, in closing slots' projection phases, in residual
       phases that are rewritten before use, and during reset. Only ``chain_out_data`` changes while
       ``chain_out_valid`` is low.

Weaknesses
==========

- The sign-off's mutant and gate-level runs see only the ports, so the internal assertions count for neither.
- ``hclk`` runs at 2.0 ns, so a synchronous ``hresetn`` can act only in the last ``clk`` cycle of the copy window, and
  the copy assertion opens its window at the synchronized enable rise, not at the copy after a core reset ends with
  enable at 1.
- The simulator runs of ``make bench_checks`` start from its own initial state, not from the random start of the
  ``random_start`` run.
- In the ``silent`` run the chain wrapped 6 times after the deep fade, so a basis column grew past 1.41 times unit norm
  there. The late change makes the chain saturate.

Late change
===========

The late change is tested on patched copies of the sources, which ``make eco-sources`` builds in ``build/eco/src``.
The model's patch makes the chain add saturate and the residual round to nearest, and keeps both as settings, so
that the testbench can repeat an update with the frozen arithmetic or with a rounding constant one LSB off. Every run
of the patched testbench compares the rows with the new arithmetic, so the ``workload`` run and the random traffic of
the others exercise the rounding in about half of all residuals.

The directed cases run at the end of ``case_a``, so the run count stays at 12. After an init with ``P_INIT`` = 64, a
first frame writes full-scale rows into the basis, and a second frame drives the cases through the pilots, which the
testbench solves on the model's basis of each subband.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it shows
   * - NE clamps, both signs
     - Partials of 7, 11, -8 and -7 (in units of 1.0) clamp the NE sum at +16 and bring the total back in range.
       Saturating only the total, or wrapping, gives another y.
   * - SE clamps, both signs
     - Partials of 4, 6, 8 and -15 clamp at SE only, with the total of the partials in range.
   * - only the total clamps
     - Partials of 6, 6, 2 and 6 reach 14 before SW and clamp at SW alone.
   * - NE and SE by one LSB
     - Sums of exactly 2^19 - 1 and -2^19 pass unchanged, and 2^19 and -2^19 - 1 clamp. The rest of the chain puts
       the total on a multiple of 4, so the one LSB shows in y16.
   * - residual ties
     - In 12 subbands one pilot drives a single word of y to y16 = +-4096 + d (d = -1, 0, 1). A row in each lane of
       each node, with a zero pilot and a full-scale basis entry, then has the residual -32767 y16, which lies at
       the tie or one LSB beside it, in both signs and in both parts.

Each case covers all 16 chain components, the real parts with one sign and the imaginary parts with the other. The
NW add cannot clamp, because its chain input is zero, and the run checks that it never does. After the frame, the
testbench repeats each case's update on the model and fails the run unless the planned clamp or tie occurred (hop,
sign and component, or residue and sign on all 8 rows), no other hop clamped, and the rows differ from those of a
wrapping chain or of the rounding that the case tells apart (truncation or 4095 at the tie, 4097 below it,
truncation above it).

On a scratch copy, the patched testbench was run against the frozen RTL, against RTL with only one of the two
changes, and against RTL that adds 4095 or 4097. Every one failed, the last two on exactly the 32 tie rows meant to
catch them. The case checks themselves were seen to fail on a chain case moved off its clamp and a tie moved by one
LSB.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Patched design
     - Node
     - Top
   * - bench, 12 runs
     - pass
     - pass
   * - line coverage
     - 99.50%
     - 99.85%
   * - branch coverage
     - 99.45%
     - 99.84%
   * - mutants, all kinds
     - 29 of 30
     - 27 of 30
   * - mutants, control
     - 17 of 20
     - 20 of 20

The surviving mutants are the seven of the frozen design listed above, and none lies in the changed logic. The
``case_a`` run takes 61 us of simulated time instead of 47 us, and all 12 runs 5.9 s. CI runs the sources, the
testbench and the mutants of both patched levels, which adds about 145 s for the node and 358 s for the top.

Not checked
===========

- The testbench does not see the nodes' ports. A change that only moves the pilot writer by a cycle, as the second
  node mutant above does, moves only the cycles in which a taken beat leaves the port, which *Interface* leaves free.
  Every run checks the rules that it does give: ``pilot_ready`` low in the cycle after each beat, for exactly one
  cycle after a discarded beat and for at least two after a taken one.
- RTL simulation cannot show a configuration copy that is half old and half new (finding T1 of *Design review*). It
  shows a change inside the copy window, which the copy assertion catches, and the ``reset_cdc`` run checks the
  values that the array uses and reads back. The timing argument that no copy meets a change stands in the section
  "Resets" of the specification.
- The ``silent`` run reports the captured power of a faded subband before the init without judging it, because the
  specification promises no recovery from a deep fade (finding T2).
