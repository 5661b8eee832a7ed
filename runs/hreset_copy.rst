===========================================
Bus reset across the configuration copy
===========================================

The ``reset_cdc`` run was extended to apply ``hresetn`` at its minimum length (4 ``hclk`` cycles) from each ``hclk``
edge of an enable write, with all four configuration registers written away from their reset values and an init
pending. At the edge that falls between the synchronized enable rise and the copy, it steps the phase of the two
clocks eight times. The init's P then shows in subband 0's rows which ``P_INIT`` the core copied. The copy assertion
of ``make bench_checks`` watches the four values at the core's copy over the same window.

Frozen RTL
==========

On the register file of commit ababbf0 the run failed in the sign-off's bench
(``signoff run signoff/ce_array.toml --only design,bench``)::

   [28667.314 ns] reset_cdc: hresetn from hclk edge 3 of the enable write, 0.418 ns before the copy edge: write OKAY, init pending 0
   [29171.000 ns] ERROR basis mismatch frame 23 subband 0 antenna 16: w0 exp (-4004,-1021) got (-6309,-1609) ...
   [46249.209 ns] reset_cdc: hresetn reached the configuration before its copy in 7 of 8 phases
   FAIL  bench        15 of 16 items passed, 30 s
         fail run/test=reset_cdc: BENCH FAIL: 403 errors, 403 mismatching rows

and the copy assertion in the simulator::

   ERROR: tb/ce_array_checks.sv:28: Copy check: configuration changed from 7333471c0080000000002000 to
   7999435e0100000000004000 at 28401.314 ns, before its copy
   reset_cdc: 111 copies taken, 7 windows cut

The reset's first edge reset the registers 0.05 to 0.74 ns before the copy edge in 7 of the 8 phases, so the core
copied the reset values and the init used a ``P_INIT`` of 1.0 in place of the 0.5 or 0.75 written. In silicon the same
case can copy a mix of the two words (finding T1 of *Design review*).

Fixed RTL
=========

Commit ee4f77c resets the configuration registers only at an edge where enable was already 0 at the edge before.
With it the same run passed in the sign-off's bench, and ``make bench_checks`` passed all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Frozen RTL
     - Fixed RTL
   * - ``reset_cdc`` in the sign-off's bench
     - FAIL, 403 rows
     - PASS
   * - copy windows cut in ``reset_cdc``
     - 7 of 111 copies
     - 0 of 111
   * - sign-off bench, all runs
     - 11 of 12
     - 12 of 12

The gate-level runs, coverage and mutants were not rerun for this change.
