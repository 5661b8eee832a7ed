=============
Design review
=============

The plan of the channel-estimation array was reviewed by working concrete cases through it, and each fault was fixed
before design work. R1 to R13 are the findings against the architecture plan, S1 to S5 those of a second review of the
specification and constraints, and T1 to T3 were found by the testbench's runs. T1 is fixed in the spine RTL, T2 is
settled in the specification, and T3 is fixed in the node RTL of release 1.1. The tests are the
testbench's runs, named by their plusarg, the sign-off command's checks, and the project's own checks. C1 to C10
are the findings of a review of release 1.3's SRAM clock plan (plan, *SRAM clock arrival*), made by working cases
through the plan, the tree stage's scripts and release 1.2's measurements. The review ran while the tree stage was
being tried; one node layout run that had started before its findings came in was stopped at detailed routing, and
every fix below went into the runs that followed. F1 to F4 are faults of release 1.3's top, found by working input
cases through the spine's RTL and the top's constraints. F1 to F3 are fixed in the spine RTL and F4 in the top's
constraints, and the top is laid out again on the unchanged node.

.. list-table::
   :header-rows: 1
   :widths: 5 17 25 7 28 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Last subband waits for the next frame
     - Subband 31 is updated only when the next frame is complete, or never when pilots stop. A source at the array's
       own rate falls about 200 cycles behind each frame, because a buffer was freed only as a whole.
     - high
     - Pilot buffers are tracked per subband, and a closing slot updates the last projected subband when the next one
       is not held. Disable and init act after it.
     - gaps (gaps between frames, then one frame and stop), workload (the array's own rate)
   * - R2
     - First bus access after the bus reset is lost
     - A write in the first cycle after ``hresetn`` meets a slave still held by a reset synchronizer and is dropped
       with OKAY.
     - high
     - ``hresetn`` is used directly as the register file's synchronous reset.
     - resets (an access in the first cycle after each reset), ahb
   * - R3
     - A reset of one domain breaks the crossings
     - Toggle commands give a phantom init, a bus reset changes beta in use, and a command written during a core
       reset is answered OKAY and lost.
     - high
     - Configuration is writable only while disabled and is copied into ``clk`` registers at the enable rise.
       Commands use request and acknowledge, each side idles while the other is in reset, and a command during a
       core reset gets ERROR.
     - resets, handshake, reset_cdc, init_running
   * - R4
     - Gated flops miss the synchronous reset
     - Enable flops reset to 0 close their gates, so the flops behind them see no edge during ``rst_n``.
     - high
     - Every clock gate is held open while its local reset is asserted.
     - the clock-gate assertion of ``make bench_checks`` on every run, random_start, and the sign-off's gate-level
       runs from random start states, four-state simulation after reset
   * - R5
     - P in 16 bits overflows and grows
     - With an eigenvalue spread of 1000, strong entries keep 5 bits, and a silent subband at beta = 0.95 wraps after
       about 95 frames.
     - high
     - P keeps its upper triangle in 32 bits and saturates. The division by beta is skipped below the energy
       threshold, and the reciprocal is defined down to its minimum input.
     - silent, case_a
   * - R6
     - A node cannot stall on row backpressure
     - A stalled node adds a stale partial to the chain, which corrupts P for good.
     - high
     - The spine counts rows that have left and withholds ``slot_start`` from all four nodes together.
     - backpressure
   * - R7
     - Insertion budget leaves out derate and driver
     - 300 + 260 ps with the 5% derate is 588 ps, and the port driver takes it over 595 ps.
     - high
     - Top 230 ps and node 290 ps give 571 ps with derate and driver. The clock tree is LVT.
     - clock check on every routed layout (node: 219.4 ps of its 290 ps; top: 445.1 ps flat, share 211 ps of 230), SLVT count (0% of all cells).
   * - R8
     - Residual and update overrun the slot
     - The update of an antenna waits for its residual to leave the pipeline, so the plain order takes 210 to 218
       cycles.
     - medium
     - Each lane interleaves two antennas, shown cycle by cycle in *Slot schedule*.
     - workload (``subband_cycles`` at most 208)
   * - R9
     - Sizing rule can pick one lane
     - One lane takes about 400 cycles a subband.
     - medium
     - LANES is 2 or 3, whichever is nearer 25,000 cells, and the slot follows it.
     - first synthesis at both values (23,878 cells at 2, 32,477 at 3), workload
   * - R10
     - Spine centre band is congested
     - With the 256x256 at the centre, the buses need 73 to 84% of the vertical tracks before the macro's pins.
     - medium
     - The macro and gain engine move to the south third, the south basis streams merge at the south end, and the
       pilot and basis buses to the north end pass hop registers.
     - top placement runs 0 to 4, no global-route overflow in the final run
   * - R11
     - Mirrored pins miss the tracks
     - In an MX copy M4 and M6 pins cannot both land on tracks.
     - medium
     - Every node signal pin is on M4, and height, channel and origins put every pin of all four copies on a track.
     - floorplan check (pin layers and tracks) on the placed top, 6,836 node pins on track
   * - R12
     - Utilization is set before the scan swap
     - Muxed flops add 11 to 13% of cell area, so a core sized to 53% reads about 55.5% once placed.
     - medium
     - 53% is measured on the placed netlist with scan flops, taps and macros.
     - floorplan check in CI (52.98% on the placed node)
   * - R13
     - Shift hold behind clock gates is not timed
     - With the test enable held at 1 by case analysis, a gate passes no edge in the timer, so shift hold behind it
       is never repaired.
     - medium
     - The flow reads constraints with ``scan_en`` and ``test_mode`` free, and the case analysis stands only in the
       sign-off constraints.
     - shift-mode hold at the fast corner in the sign-off runs of the node and the top, and flat shift-mode
       timing over both levels (``make ce_array-flat_timing``).
   * - S1
     - Re-enable during the closing slot changes beta
     - Enable low for about four ``clk`` cycles while the old run finishes lets the copy of beta change in the middle
       of a P update.
     - high
     - ``STATUS.running`` acknowledges enable, and writes to ``CTRL`` and the configuration get ERROR while it
       differs. Fixed in the specification.
     - ahb, reset_cdc, init_running
   * - S2
     - Port delays ignore the neighbours' clock insertion
     - A 700 ps pilot path signs off clean.
     - high
     - Port delays are referred to the mean clock arrival at the port registers at each corner. Fixed in the
       constraints.
     - sign-off port budgets and port-register skew (node run), and flat timing over both levels
       (``make ce_array-flat_timing``).
   * - S3
     - A core reset in mid-frame misaligns pilots
     - After ``rst_n`` alone in mid-frame, pilots stay misaligned or the array hangs.
     - high
     - Pilots are discarded until ``pilot_sof`` after any core reset, and an early ``pilot_sof`` ends the frame.
       Fixed.
     - framing, resets, reset_cdc (start of frame as the array starts)
   * - S4
     - P saturates on a line-of-sight channel
     - On a low-rank channel the unexcited directions of P grow until they saturate, and s turns negative.
     - high
     - Case A restores P when q is negative, and the no_div rule skips the division for the whole matrix before an
       entry leaves half range. Fixed.
     - case_a
   * - S5
     - A core reset resumes on a half-written P
     - After ``rst_n`` alone, tracking continues from a P matrix that the reset cut off mid-update.
     - high
     - An init follows every ``rst_n`` before the first slot, and ``STATUS.init_pending`` shows it. Fixed.
     - resets
   * - T1
     - A bus reset cuts the configuration copy
     - ``hresetn`` in the few ``clk`` cycles after an enable rise resets the configuration registers while the ``clk``
       domain copies them. In silicon a multi-bit value can then be copied half old and half new. RTL simulation cannot
       show it. A reset of the registers inside the copy window can be shown, and the copy takes the reset values.
     - medium
     - ``hresetn`` clears ``CTRL.enable`` at once, but the configuration registers take their reset values only at an
       edge where enable was also 0 at the edge before, 4 ns after it fell. The ``clk`` domain copies only while its
       synchronized enable is 1, which follows enable within 2.8 ns, so the copy is whole. The delayed enable has no
       reset. Qualifying the reset with the synchronized core reset was rejected, because at power-up the 4-cycle
       ``hresetn`` can end before the ``hclk`` domain sees the core reset, and a core reset that ends with enable at
       1 copies while that status still reads 1. Fixed in the spine RTL at commit ee4f77c.
     - reset_cdc (``hresetn`` across the copy), the copy assertion of ``make bench_checks``, resets, and the
       four-state reset check rerun on the fixed RTL
   * - T2
     - A faded subband recovers slowly at small beta
     - At beta = 0.5, a faded subband whose P has reached the half-range bound recovers only to 0.50 of the captured
       power after 10 updates once strong pilots return, because h saturates and case A keeps resetting P. A silent
       subband recovers fully. The same run at the default beta of 0.95, with the fade after the subband had
       converged, gives 0.49, so no range of beta recovers in full.
     - low
     - Specified, with no RTL change: recovery after a deep fade is not promised at any beta, and software issues an
       init when a subband's power returns, which restores it in 10 updates (1.00 in the run). The RTL is frozen, and
       a fix would change the P update in the spine that the reference model and every run follow.
     - silent (faded subband at beta 0.5 and 0.95, recovery after the init asserted at 0.95 or more)
   * - T3
     - Lane row selects are never used at two lanes
     - In the ``workload`` run every lane 0 loads 1536 rows from bank 0 and none from bank 1, and every lane 1 the
       reverse. The mutant that inverts bit 17 of bank 0 at lane 1's odd-row input survives at the top. Each lane's two
       row registers keep a 256-bit 2:1 select on the far bank and two ``fetch_bank`` flops, which serve no function.
     - low
     - A proof on the frozen node control shows that ``fetch_bank`` is each lane's own bank from the second clock edge,
       for every input sequence from any start state. A lane whose first and last bank are equal now takes its bank
       as a constant, without flops, and the flops stay where a lane reaches both banks (LANES = 1 or 3). Release 1.1
       lays out and signs off the node and the top on the changed RTL.
     - ``make lane_banks`` on the frozen and the changed RTL, ``make lane_banks_selftest``, the bench's lane bank
       counts, node and top mutants
   * - C1
     - FF offset does not follow the SS offset by a fixed ratio
     - A tap from the root net is partly wire, whose delay does not shrink at FF, while the registers' clock paths
       are cells. In 1.2 the FF offset was -0.1 to 0.73 of the SS offset in the node and 1.06 of it at the P memory, so
       a plan at -40 ps SS could leave the basis banks' hold near -2 to +5 ps before repair instead of +15.
     - high
     - The tree stage measures hold into each SRAM at FF, setup into it at SS and hold out of it at FF after
       legalization, fails when either of the last two is under 20 ps, and reports the first. The plan's figures
       come from that measurement, not from a ratio.
     - the tree stage's report (as placed), ``make LEVEL-probe PROBE=scripts/macro_clock.tcl`` on the routed layout,
       the cell count's goal on hold buffers before SRAM inputs
   * - C2
     - P memory hold figure slipped, and its window is narrow
     - The plan applied the FF ratio to the new offset but kept 1.2's measured FF offset, which gave +13 ps of hold
       into the P memory before repair where about +2 to +4 ps follows. An offset that clears hold outright, about
       -75 ps, would leave about 12 to 22 ps of routed setup into it, under the 20 ps floor.
     - high
     - The offset stays at -55 ps and the plan says that some hold buffers may stay before the P memory's inputs,
       within the goal of 100; the 20 ps setup floor is checked at the tree stage and on the routed layout. Cutting
       the write pattern's fan-out would change the RTL, which this release keeps frozen.
     - the top's tree stage report, the top's cell count goal, the routed probe
   * - C3
     - Small last buffers break the clock-pin slew limit
     - BUFx2 driving the SRAM's 25 fF clock pin gives 104 ps of slew at TT and BUFx4 56 ps, against the sign-off's
       60 ps at clock pins. The stage chose by arrival only and took BUFx4 on two basis banks.
     - high
     - The last buffer is tried in BUFx6f to BUFx12 only, and a tap whose slew at the SRAM's pin exceeds 60 ps at SS
       is not taken. The delay is tuned by the first buffer's size instead.
     - the sign-off's clocks and electrical checks at both levels, the tree stage's report
   * - C4
     - Skew margin is small
     - On 1.2's flat arrivals, the basis banks at -40 ps and the P memory at -55 ps give about 73 ps of skew across
       both levels, 83 ps at the tolerance's edge and 92 ps with 1.2's drift from tree to route, where the plan said
       60 ps.
     - medium
     - The plan gives the real figures, and the tree stage fails when the late arrival at SS over its registers and
       SRAMs spreads more than 85 ps.
     - the tree stage's report, ``make ce_node-clock_check``, ``make ce_array-flat_clock_check``
   * - C5
     - Taps are placed on illegal spots and not checked after legalization
     - The last buffer stood at the pin's centre inside the macro, and all first buffers stacked beside the root
       driver, so legalization could move them and change the offsets with nothing to check them again.
     - medium
     - The last buffer stands 2 um off the SRAM's pin edge, and the stage measures every offset again after
       legalization and fails outside the tolerance. The routed offsets are measured for the run record.
     - the tree stage's report (as placed), the routed probe
   * - C6
     - The node's views now count the early SRAMs in their clock tree paths
     - The view's minimum clock tree path falls by about 30 ps with the basis banks at -40 ps, so the nodes' mean
       arrival that the top's tree stage took from it would fall by about 15 ps, and the printed spine-to-node offset
       with it.
     - low
     - The top's tree stage takes the node's own mean register arrival behind its clock pin, which the node's view
       run writes and which leaves SRAMs and clock gates out.
     - the top's tree stage report, the flat clock check's spine-to-node offset
   * - C7
     - The P memory's tap is not counted in the spine-to-node balance
     - The tap goes in after the balance and adds a buffer input to a spine net, which can shift part of the spine
       by a few ps.
     - low
     - The top's tree stage reports the balance again with the tap in place.
     - the top's tree stage report
   * - C8
     - Plan text at odds with its method
     - The plan gave a range of FF ratios and then used 0.6 throughout, and its skew and P memory hold figures were
       wrong (C2, C4).
     - low
     - The section was rewritten from the measurements of the first tree of 1.3.
     - this review
   * - C9
     - Routed offsets can drift from the tree's
     - In 1.2 the offsets moved -10.2 to +5.5 ps from the tree stage to the routed layout, which the setup and skew
       margins have to absorb.
     - medium
     - The tree stage keeps 15 ps of skew under the limit and the 20 ps floors; the routed offsets, setup and hold
       at every SRAM are measured with the probe for the run record, and the sign-off and the flat clock check judge
       the routed skew.
     - the routed probe, ``make ce_array-flat_clock_check``, sign-off at both levels
   * - C10
     - The late change rests on the frozen node's database
     - A new tree changes the frozen node's database, so the ECO's frozen tables, goals and pin comparison of 1.2 no
       longer describe it.
     - low
     - The plan states that release 1.3 rebuilds the frozen node and runs the late change again on it, with its
       frozen tables and goals taken from the new database before the run.
     - ``make eco-node``, the ECO node's sign-off (frozen check), ``make pin_compare``
   * - F1
     - A subband is projected in the slot that updates it
     - A frame cut by an early ``pilot_sof`` after 8 to 15 beats leaves its subband 0 awaiting its update when the
       next frame's subband 0 is held. One slot then projects subband 0 and updates it, so the projection reads every
       row by slot cycle 60 and the update writes them back from cycle 96. The next frame's subband 0 is projected on
       W before the update, and all 512 words of its update differ from the model's.
     - high
     - The scheduler gives the pending update a closing slot first when the next subband to project has its number,
       and the projection a slot of its own (plan, *Scheduler*).
     - framing (early starts after 8 to 15 beats)
   * - F2
     - A frame that ends one beat short of a subband leaves that subband held
     - A frame that ends after 8k + 7 beats, by an early ``pilot_sof`` or a stop, keeps its beat count. The next
       frame's first beat is sent while the count still ends in 7, so the spine takes it as beat 7 of subband k in
       the old buffer and marks that region held. When the next frame of that buffer reaches subband k, its beat waits
       and the array sends an update of subband k that no taken beats justify.
     - high
     - The beat count returns to 0 when a frame ends, as after a full frame, so nothing after the frame end reads the
       ended frame's position.
     - framing (subband 13 cut by each of the four, a frame of 255 beats, and cuts after 7 and 15 beats by each of
       the four)
   * - F3
     - A frame that ends after exactly 7 beats swaps the nodes' pilot buffers
     - The spine sends start-of-frame beats without data to the nodes that had no first beat when the count is below
       8, and the first node to fill is (count + 1) / 2 in two bits. After 7 beats every node has had its first beat,
       but the fill starts at node 0 and sends all four a start of frame, so each node changes buffers and the spine
       does not. Every later projection reads the other buffer until ``rst_n``.
     - high
     - The fill runs only when fewer than 7 beats were sent, which are the cases in which a node had no first beat.
     - framing (cuts after 7 beats by an early ``pilot_sof``, a disable, an init command and ``hresetn``)
   * - F4
     - The bound on the crossing paths from ``hclk`` to ``clk`` is looser than the plan
     - The constraints bounded every path from ``hclk`` to ``clk`` by one ``hclk`` period (2.0 ns), for the sake of
       ``hresetn``, whose input delay is 1 ns. The bound also covered enable, the init request and the configuration
       registers. With ``hresetn`` sampled right after an enable write, the ``clk`` domain could then still copy at
       3.88 ns, 0.12 ns before the configuration reset at 4 ns, and no check covered it. At one ``clk`` period the
       margin is 1.18 ns.
     - medium
     - The register paths from ``hclk`` to ``clk`` are bounded by one ``clk`` period, and the ``hresetn`` port path
       by one ``hclk`` period with its own reason (plan, *Clock-domain crossings*).
     - the sign-off's timing and exceptions checks on the new top layout, whose crossing paths meet the bound
