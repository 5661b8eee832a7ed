============================
Port checks of the testbench
============================

Two one-line changes of the RTL passed every run of the design's testbench (``ce_array_tb``):

.. code-block:: text

  rtl/ce_scheduler.sv, the slot timer's end
    design:  assign slot_done = timer >= length - 10'd1;
    changed: assign slot_done = timer > length - 10'd1;
  rtl/ce_core_ctrl.sv, the acknowledge of a command after the stop
    design:  end else if (command_waiting && state == STATE_STOP && schedule_idle && !enable_sync) begin
    changed: end else if (!(command_waiting && state == STATE_STOP && schedule_idle && !enable_sync)) begin

The first makes every slot one cycle longer than L. The ``gaps`` run times each update's first row within a 24-cycle
allowance, which the extra cycle stays inside, and the ``workload`` run prints ``subband_cycles`` (209 with the
change) without judging it; the sign-off's goal on that figure is judged on the design, not on a mutant. The second
acknowledges an init command a few cycles after it is taken instead of after its init slot. The ``handshake`` run
reads ``STATUS`` just after the second command while an init waits for rows, before the acknowledge has crossed, and
the ``init_running`` run waits for the handshake to settle; the array still stops, runs the init and resumes, so no
row differs.

The design's testbench files are held by the sign-off's lock check, and it has the twelve runs that the sign-off
allows. ``tb/ce_port_bench.sv`` therefore extends its bench class with two runs, and ``tb/ce_array_port_tb.sv`` is the
same harness around it; both top configurations name it as an extra bench (*Verification* in ``doc/``).

Each change was made alone in a copy of the sources at commit c34c7d5, and ``signoff run signoff/ce_array.toml
--only design,coverage`` ran the extra bench on it:

.. code-block:: text

  slot_done changed
    ERROR coverage  run test=slot_interval of ce_array_port_tb does not pass: BENCH FAIL: 25 errors, stopping
    [13272.334 ns] ERROR node 0 completed frame 1 subband 0 209 cycles after frame 0 subband 31, expected 208
  acknowledge changed
    ERROR coverage  run test=command_ack of ce_array_port_tb does not pass: BENCH FAIL: 2 errors, 0 mismatching rows
    [1541.314 ns] ERROR cmd_busy fell 18.0 ns after the init command, before its init had run (STATUS 0x69)
    [4497.314 ns] ERROR second command while the init waits for rows: STATUS 0x79 18.0 ns after it, expected
                  cmd_busy and initializing

On the sources as they stand both runs pass: ``slot_interval`` measures 32 intervals into its second frame, all 208
cycles, and in ``command_ack`` the handshake of the command while running is idle 594 ns after the write, after the
init.

Where the runs count
====================

``make ci`` on a clean clone of commit c34c7d5, with an empty build folder and an empty HOME, passed 14 of 14 steps;
the coverage and mutant checks of the frozen top and the mutant check of the reassembled top ran the extra bench:

.. code-block:: text

  PASS  coverage     3 of 3 items passed
          note: lines: 99.8% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed
          note: all: 93.3% by the design's own bench alone, which is what binds at a release

The mutant check catches 28 of 30 and 20 of 20 at the top with or without the extra bench; the two survivors are those
of *Verification*. The sign-off's gate-level runs use the design's own bench alone: ``signoff run
signoff/ce_array.toml --only gatesim`` on the build of commit c34c7d5 ran its 24 items without the extra bench. At a
release the coverage and mutant checks run the design's own bench alone too, so the port checks bind in ``make ci``
and in runs without the release bars, not at a release.

Sign-off
========

The four configurations ran with the release bars on the build of commit c34c7d5, whose layouts were built from an
empty build folder with ``make -k signoff-checks signoff-eco-checks`` (every own check passed), the nodes first:

.. code-block:: text

  ce_node       SIGNOFF PASS ce_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ce_node_eco   SIGNOFF PASS ce_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ce_array      SIGNOFF PASS ce_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                PASS  record       18 of 18 items passed
  ce_array_eco  SIGNOFF PASS ce_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

  ce_array      setup +30.1 ps at SS, hold +7.7 ps at FF, cell area 6,261.8 um2, 33,263 synthesized cells,
                power 218.28 mW; ce_array_eco the same slack and area, power 218.38 mW

These are the figures of the build of commit 193aff4 (*The top's cell area goal*); the port checks changed no RTL,
constraint or layout.
