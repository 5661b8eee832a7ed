=======================================
Channel-estimation array: specification
=======================================

The design
==========

The channel-estimation array tracks, for each of 32 subbands, a rank-8 eigenbasis of the channel seen by the 64
antennas of a massive-MIMO radio unit. It takes pilot estimates from the FFT block, one frame of 256 beats for all
subbands, and sends the updated basis rows to the beamforming-weight block. It runs at 1.0625 GHz (941 ps) in ASAP7,
and software configures it over AHB-Lite.

Each subband is tracked by projection approximation subspace tracking (PAST). For a pilot vector x of 64 complex
values, a basis W of 64 x 8 complex values and the 8 x 8 Hermitian inverse-correlation matrix P of the projection, one
frame updates a subband as follows, with the forgetting factor beta (0.95 by default)::

   y = W^H x
   h = P y,   s = beta + y^H h,   g = h / s
   P <- (P - g h^H) / beta
   e = x - W y
   W <- W + e g^H

The section "Arithmetic" gives the exact integer form that the RTL, the reference model and the testbench follow.

Partition
---------

The array is one hardened node, placed four times, around a spine that is the top level's own logic.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Instances
     - Contents
   * - ``ce_node``
     - ``u_node_nw``, ``u_node_ne``, ``u_node_se``, ``u_node_sw``
     - pilot writer, ``LANES`` complex multiply-accumulate lanes, chain adder, basis readout, four 256x128 macros
       (two basis banks), two 256x64 macros (pilot buffers)
   * - ``ce_array``
     - top
     - ``ce_spine`` (pilot distribution, chain input, gain engine, broadcast, slot scheduler, basis merge, AHB-Lite
       register file), one 256x256 macro for P, the four nodes

Node n owns antennas 16n to 16n + 15. The node number is also the chain order, with NW 0, NE 1, SE 2 and SW 3. The
strap input ``node_index`` tells a node its number, which it uses only to set the initial basis.

Cell count
----------

The array was estimated at about 118,000 cells as placed, with 25,000 in each node and 18,000 in the spine. The node
came out of synthesis at 23,878 cells, close to its estimate, but the spine came out at about 30,300, so its
estimate is taken as 30,000. Most of the difference is in the gain engine, whose four pipelined multipliers form every
product of the gain and the P update. Synthesis reports the spine as one flat netlist, so the split below counts
each gate of the placed spine with the registers that it feeds. A gate that feeds several modules goes to the first
of their registers by name, and the operand selection ahead of each multiplier counts with it.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Spine module
     - Cells, flops included
   * - gain engine, four multipliers (2,737 to 2,963 each)
     - 11,223
   * - gain engine, reciprocal
     - 907
   * - gain engine, the rest
     - 9,466
   * - basis merge
     - 5,050
   * - pilot input
     - 2,080
   * - slot scheduler
     - 1,797
   * - other spine logic, register file, control and the logic before the nodes and the P memory
     - 3,462
   * - total from synthesis
     - 33,985

Every cell of a routed layout is counted by the step that made it, which its name and master show. The table gives
the layouts of release 1.1, signed off in the record runs at commit 04bc7a6 and rebuilt byte for byte by the release
run at 923284e. You print it for a level with ``make
LEVEL-count_cells``, which also writes it as this list table to ``build/flow/LEVEL/cell_count.rst``. Each node's
cells count four times in the total. The count fails above 2,000 hold buffers in a node and above 170,000 cells as
placed in the array, the goals of release 1.1.

.. list-table::
   :header-rows: 1

   * - Cells
     - Spine and top
     - Each node
     - Total
   * - logic from synthesis
     - 26,084
     - 16,369
     - 91,560
   * - clock gates
     - 1
     - 13
     - 53
   * - scan flops
     - 6,786
     - 7,238
     - 35,738
   * - scan port buffers and inverters
     - 7
     - 8
     - 39
   * - clock tree buffers
     - 273
     - 321
     - 1,557
   * - hold buffers
     - 1,683
     - 888
     - 5,235
   * - other repair cells
     - 9,793
     - 1,264
     - 14,849
   * - port buffers
     - 636
     - 1,695
     - 7,416
   * - spare cells and their ties
     - 0
     - 664
     - 2,656
   * - cells as placed, without taps and fill
     - 45,263
     - 28,460
     - 159,103
   * - taps and end caps
     - 4,853
     - 3,975
     - 20,753
   * - fill
     - 660,154
     - 292,068
     - 1,828,426

The 159,103 cells as placed are a third over the estimate. Against release 1.0 (178,951), the hold buffers fell from
20,616 to 5,235 and the other repair cells from 17,268 to 14,849. *Hold buffers and repair cells of release 1.0* in
``runs/`` traces each class to its cause, and gives the fixes and the classes that stay.

The node's 888 hold buffers, traced through their buffer chains to the pins that they serve:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Place in the node
     - Hold buffers
   * - after an input port, minimum input delay 30 ps
     - 1
   * - before an SRAM input, at the pin (50 ps hold)
     - 378
   * - before an SRAM input, through logic
     - 466
   * - on a scan link, from one flop's output to the next flop's scan input
     - 36
   * - on other paths inside the node
     - 7

Number formats
==============

Every value is a two's-complement integer with a fixed LSB weight. Complex values have two components of the width
given, I (real) and Q (imaginary).

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 14 36

   * - Value
     - Bits
     - LSB
     - Range
     - At overflow
   * - pilot x
     - 16
     - 2^-15
     - [-1, 1)
     - from the FFT block
   * - basis W
     - 16
     - 2^-15
     - [-1, 1)
     - row update saturates
   * - node partial, chain data, y20
     - 20
     - 2^-15
     - [-16, 16)
     - wraps
   * - y16 (broadcast projection)
     - 16
     - 2^-13
     - [-4, 4)
     - saturates
   * - g16 (broadcast gain)
     - 16
     - 2^-13
     - [-4, 4)
     - saturates
   * - e16 (residual)
     - 16
     - 2^-15
     - [-1, 1)
     - saturates, truncated
   * - P entries
     - 32
     - 2^-24
     - [-128, 128)
     - saturates
   * - h
     - 32
     - 2^-24
     - [-128, 128)
     - saturates
   * - q = Re(y^H h)
     - 32
     - 2^-24
     - [-128, 128)
     - saturates
   * - s
     - 33
     - 2^-24
     - [-256, 256)
     - cannot overflow
   * - r = 1/s
     - 27 unsigned
     - 2^-24
     - [0, 8)
     - at most 4 by the clamp
   * - BETA
     - 16 unsigned
     - 2^-15
     - [0, 2)
     - register
   * - INV_BETA
     - 16 unsigned
     - 2^-14
     - [0, 4)
     - register
   * - P_INIT, THRESHOLD
     - 32
     - 2^-24
     - [-128, 128)
     - registers

The ranges follow from the algorithm. Each column of W has unit norm, so no basis entry exceeds 1 in magnitude, and
the largest positive word (1 - 2^-15) stands for 1.

A projection is bounded by ``|y_k| <= ||w_k|| ||x||``. With every pilot component within full scale, ``||x||`` is at
most sqrt(64 x 2) = 11.3, which stays below the 16 that 20 bits reach at LSB 2^-15. A node's partial sum is smaller still
(sqrt(16 x 2) = 5.7). The chain sum can therefore wrap only after a column of W has grown past 16 / 11.3 = 1.41 times
unit norm, which is why the late change makes it saturate.

The broadcast keeps y at LSB 2^-13, so y16 covers +-4. That holds every pilot vector with ``||x|| <= 4``, which is a
backoff to an rms of 4 / sqrt(128) = 0.35 of full scale per component. Stronger pilots saturate y16 in the directions
where they line up with the basis.

For a positive P with largest eigenvalue p_max, ``||P y||^2 <= p_max y^H P y``. Writing ``u^2 = y^H P y`` gives
``|g| <= sqrt(p_max) u / (beta + u^2)``, whose largest value over u is 0.5 sqrt(p_max / beta). The 16-bit gain at +-4
therefore does not saturate while p_max stays below 64 beta (60.8 at the default beta).

The residual is the part of x outside the tracked subspace, so ``||e|| <= ||x||`` for an orthonormal basis, and a single
entry above full scale saturates.

In steady state P approaches (1 - beta) times the inverse correlation of y, so a direction that carries energy E holds
about (1 - beta) / E. At the strongest backed-off pilots (E = 16) this is 0.0031, or 2^15.7 LSBs, which keeps about 16
significant bits. The no_div rule below stops any entry at half range (64), which a direction reaches at
E = 0.05 / 64 = 7.8e-4. Thirty-two bits at 2^-24 hold +-128, so the division by beta after the check cannot saturate
while beta is above 0.5. Below that, INV_BETA is 2 or more and an entry can still saturate after the division.

h and q saturate at +-128, and q cannot be negative in exact arithmetic. s = beta + q needs 33 bits. The reciprocal's
input is clamped to at least S_MIN = 0.25, so r is at most 4, which is 2^26 LSBs in 27 unsigned bits. INV_BETA reaches
just under 4, so beta must be at least 0.25. Software writes INV_BETA as 1 / BETA, and the array does not check it.

Arithmetic
==========

All values are integers in units of their LSB. ``>>>`` is an arithmetic shift right (floor), ``sat_N(v)`` clamps v to
[-2^(N-1), 2^(N-1) - 1] and ``wrap_N(v)`` keeps the low N bits of v as a signed value. For a complex value v, vr is its
I component and vi its Q component. Products and sums are exact before the shift.

Node
----

Node n works on its local antennas i = 0 to 15 (global antenna a = 16n + i) and basis columns k = 0 to 7 of one
subband. The projection accumulates conj(W) x::

   Ar_k = sum_i (wr_ik * xr_i + wi_ik * xi_i)
   Ai_k = sum_i (wr_ik * xi_i - wi_ik * xr_i)
   partial_k = (wrap20(Ar_k >>> 15), wrap20(Ai_k >>> 15))

Accumulators of 35 bits are exact, because wrap20 of the shifted sum depends only on the sum modulo 2^35.

The chain starts from zero at NW and passes NW, NE, SE and SW in that order. Each node adds per component::

   chain_out_k = wrap20(chain_in_k + partial_k)

The value that SW sends is y20, which the spine turns into the broadcast projection::

   y16_k = sat16(y20_k >>> 2)

With the broadcast y16 and g16 of the same subband (written y and g below), the node forms the residual and updates
each row::

   Er_i = (xr_i << 13) - sum_k (wr_ik * yr_k - wi_ik * yi_k)
   Ei_i = (xi_i << 13) - sum_k (wr_ik * yi_k + wi_ik * yr_k)
   e_i  = (sat16(Er_i >>> 13), sat16(Ei_i >>> 13))

   Ur_ik = er_i * gr_k + ei_i * gi_k
   Ui_ik = ei_i * gr_k - er_i * gi_k
   W'_ik = (sat16(wr_ik + (Ur_ik >>> 13)), sat16(wi_ik + (Ui_ik >>> 13)))

The residual uses W before the update, which is the W that the projection used, and the pilots of the same subband
and frame.

Spine
-----

The spine keeps the diagonal P_jj (real) and the upper entries P_jk, j < k, of each subband. A lower entry is
P_kj = conj(P_jk). From y16 of subband s and P of s it forms::

   h_j = sat32((sum_k P_jk * y16_k) >>> 13)
   q   = sat32((sum_j (yr_j * hr_j + yi_j * hi_j)) >>> 13)
   s   = (BETA << 9) + q

The complex product in h_j is (pr * yr - pi * yi) + j (pr * yi + pi * yr).

Case A, q < 0, means that P has lost positivity, for example after saturation. The gain g16 is then 0 for every k,
so the basis does not move, and P of the subband is set to its initial value.

Case B, q >= 0::

   s_c    = max(s, 2^22)
   r      = floor(2^48 / s_c)
   g_j    = sat16((r * h_j) >>> 35)
   d_jk   = P_jk - ((g_j * conj(h_k)) >>> 13)        for j <= k
   no_div = (q < THRESHOLD) or (a component of some d_jk lies outside [-2^30, 2^30))
   P'_jk  = sat32(d_jk)                              if no_div
   P'_jk  = sat32((d_jk * INV_BETA) >>> 14)          otherwise

The shift and the saturation in g_j apply per component, and g_j conj(h_k) is
(gr * hr + gi * hi) + j (gi * hr - gr * hi). On the diagonal only the real part is used, and d_jj has an imaginary
part of 0, so P stays Hermitian.

The P update takes two passes. The first computes every d_jk and decides no_div for the whole matrix, and the second
writes P'. A subband whose energy q is below THRESHOLD is silent, and dividing by beta would let P grow by 1 / beta
every frame. When any entry would leave half range, skipping the division for the whole matrix keeps every entry
unsaturated and P Hermitian and positive. This also stops the growth of unexcited directions on a low-rank channel.

The spine broadcasts y16 and g16 of s to all four nodes.

Initial state
-------------

An init sets, for every subband, W_ak = (0x7FFF, 0) where global antenna a equals k (a < 8) and 0 elsewhere, so only
node 0 holds non-zero rows. P gets P_INIT on the diagonal and 0 in every other entry.

Late change
-----------

After closure the chain add saturates and the residual rounds to nearest, as an ECO on the closed node. The two
formulas then read::

   chain_out_k = sat20(chain_in_k + partial_k)
   e_i = (sat16((Er_i + 2^12) >>> 13), sat16((Ei_i + 2^12) >>> 13))

The node leaves at least 80 ps of setup slack on the chain path and carries spare cells (about 2% of its cells) near
the chain adder and the residual logic for it.

The frozen RTL, model and testbench stay as they are, so make still rebuilds the frozen databases. The change is
kept as patches in ``eco/``: ``rtl.patch`` for the node RTL, and ``model.patch`` and ``tb.patch`` for the reference
model and the testbench. The saturation and the rounding are combinational in front of the existing registers, so the
patched node keeps its ports and every register name, the chain register ``chain_out_data`` and the lane's
``residual`` included.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make eco-sources``
     - a fresh copy of ``rtl/``, ``model/`` and ``tb/`` in ``build/eco/src`` with the patches applied in that order,
       and ``build/eco/design.json`` and ``build/eco/ce_node.json``, which name the patched copies. An absent patch
       is skipped, and a patch that does not apply exactly fails the target. The copy is redone when the content of
       a source, a patch or ``eco.mk`` changes.
   * - ``make eco-synth``
     - synthesis of the patched node with the frozen node's settings, in ``build/eco/flow/ce_node``
   * - ``make eco-node``
     - the layout ECO on a copy of the frozen node's ``5_2_route`` (stages ``7_1_eco_netlist``, ``7_2_eco_route``
       and ``7_3_eco_repair``), then the frozen flow's final stage, GDS and views, in ``build/eco/flow/ce_node``
   * - ``make eco-node-checks``
     - the clock and SLVT checks of the ECO node, with their self-tests
   * - ``make eco-node-except``
     - the removed cells written into the [frozen] except list of ``signoff/ce_node_eco.toml``
       (``eco-node-except_check`` fails on a stale list)
   * - ``make eco-array``
     - the frozen array's DEF merged with the ECO node's GDS, in ``build/eco/flow/ce_array/reassembled``
   * - ``make eco-array-flat_timing``, ``eco-array-chain_hops``, ``eco-array-slvt_check``
     - flat timing, chain hop slack and SLVT share of the frozen array with the ECO node in every copy

The sign-off configurations ``ce_node_eco`` and ``ce_array_eco`` in ``signoff/`` read these design files and hold the
ECO node and the reassembled top to the frozen levels' limits.

The layout ECO starts from the frozen node's routed database before fill (``5_2_route``). The changed registers are
the 320 bits of ``u_chain.chain_out_data`` and the 128 bits of the two lanes' ``residual``. Their fan-in cones are
copied from the patched synthesis, which is run at the frozen node's constraints, so the new adders are built for
the chain input's full 415 ps delay. The layout itself is timed with the ECO's own constraints, in which the chain
input keeps its 335 ps budget and the 80 ps reserve goes to the saturating adder.

The estimate of release 1.1 starts from the cones of the 1.1 frozen node's routed database and from the cells that
the 1.0 ECO changed. ``make ce_node-probe PROBE=scripts/eco_cone.tcl`` counts 1,983 cells in the fan-in cones of the
448 changed registers, of which 1,979 feed only those cones (2,491 and 2,487 in 1.0). The 1.1 cones hold no hold
buffers, where 1.0's held 434, because the chain inputs now have a minimum input delay of 30 ps. The 1.0 ECO removed
87% of its cone cells, added 2,164 cells of the new cones, 84 hold buffers and 5 slew buffers, resized 9 cells and
rerouted 1.36 nets for each cell that it added, removed or resized.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - cells added
     - 2,220
     - 2,450
     - the 2,164 cells of the new cones, which the same patched synthesis gives, and about 55 repair buffers
   * - cells removed
     - 1,725
     - 1,900
     - 87% of the 1,979 cells that feed only the old cones
   * - cells resized
     - 50
     - 55
     - 9 in 1.0; repair on the routed wires sizes only the cells of failing paths, and the estimate allows for the
       boundary drivers of the new cones
   * - nets rerouted
     - 5,450
     - 6,000
     - 1.36 nets for each of the 3,995 cells added, removed or resized, as in 1.0

The ECO's goals in ``signoff/ce_node_eco.toml`` hold these estimates with about 10% over each, and were set before the
1.1 ECO ran. The database changed twice after the estimate, when the node kept its 1.0 outline and when the
late change left the port buffers alone, and its cones then held 1,985 cells, of which 1,980 fed only the cones, so the
estimate stands. The first run on the 1.1 frozen node added 3,059 cells, resized 176 and rerouted 7,192 nets, over
three goals, because its hold repair padded ends that met its margin (871 buffers for 4 ends). That is a miss of the
first run, and the goals were not raised. The run signed off in release 1.1 added 2,192, removed 1,660, resized 6,
moved none and rerouted 5,342 nets.

Release 1.3 rebuilds the frozen node with a new clock tree, and the estimate was taken again on its routed
database before the late change ran on it: the cones hold 1,984 cells, of which 1,980 feed only the cones, against
1,985 and 1,980 in 1.1, so the estimate and the goals stand.

In release 1.0 the estimate was 2,450 cells added, 2,250 removed, 250 resized and 4,000 nets rerouted, and the goals
were 2,700, 2,475, 275 and 4,400. The 1.0 ECO rerouted 6,033 nets, over its goal of 4,400, because the router also
moves wires of untouched neighbours to make way. The nets-rerouted goal was then raised after that run, from 4,400 to
6,600, and the estimate to 6,000, so release 1.0's goal on nets rerouted was not set before its run.

RTL freeze
----------

The RTL is frozen at commit ababbf0, the RTL of the routed node and top. A later change to ``rtl/`` must name the
sign-off report, design-review finding or failing testbench run that calls for it, in its commit message and in the
design review. The late change above is the one planned exception, made in the RTL and on the node's database together.

Finding T1 of the design review changed the spine RTL at commit ee4f77c. The register file now holds the
configuration registers through ``hresetn`` until enable has settled (section "Resets"). The node RTL is unchanged, so
the node's signed-off database stands, and the top must be rebuilt on it. Finding T2 is settled in the specification
without an RTL change (section "Behaviour at the limits"). Finding T3 changes the node control in release 1.1, the
node's next revision, whose node and top are laid out and signed off again (section "Lane row selects").

Lane row selects
----------------

At LANES = 2 each lane holds the antennas of one bank (lane 0 local antennas 0 to 7 in bank 0, lane 1 antennas 8 to
15 in bank 1). From release 1.1 on, a lane whose first and last bank are equal drives its ``fetch_bank`` with
that bank as a constant and has no flops for it, so its two row registers (``row_even`` and ``row_odd`` in
``ce_lane``) load from their own bank alone and synthesis drops the 256-bit select on the far bank. A lane that
reaches both banks (LANES = 1 or 3) keeps the two flops, which give ``bank_select`` two cycles late. ``ce_lane`` keeps
its ``fetch_bank`` input, which the testbench's bank count reads.

The frozen control gives each lane the same ``fetch_bank`` from the second clock edge on. ``make lane_banks`` proves
this on the node control of commit 8326b66 at LANES = 2, for every input sequence from any start state, and ``make
lane_banks_selftest`` shows the proof failing on two bad copies. Before the second edge the frozen flops can hold the
far bank, but the row registers also load in every cycle of a reset, because their clock gates are open, and
``rst_n`` is low for at least 16 cycles from power-up. A row loaded in the first two cycles is therefore overwritten
before it is used, and the change shows nothing at the ports. Every testbench run gives the same log on both RTLs.
In the ``workload`` run every lane 0 loads 1536 rows from bank 0 and none from bank 1, and every lane 1 the reverse.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Node synthesis
     - Release 1.0
     - Release 1.1
   * - cells
     - 23,878
     - 23,766
   * - registers
     - 7,242
     - 7,238
   * - cell area (um2)
     - 10,778.4
     - 10,759.4

Release 1.1 keeps the node's outline, pins and macro places, so the gap between the macro columns, which was chosen
while both lanes read both banks (section "Node outline"), stays. A later revision can place each lane beside its own
bank and choose that gap again.

Packing
=======

A complex 16-bit word is 32 bits with I in the low half and Q in the high half.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Layout
   * - basis row, 256 bits
     - word k (0 to 7) at [32k+31:32k]. Words 0 to 3 are held in the bank's first 256x128 macro, words 4 to 7 in the
       second.
   * - pilot beat, 256 bits
     - antenna j of the beat (0 to 7) at [32j+31:32j]
   * - pilot buffer word, 64 bits
     - bits [64m+63:64m] of a beat, which hold antennas 2m and 2m+1 of the beat. The address is
       8 x subband + pair, with pair = local antenna / 2. Beat 2n of a subband gives node n its local antennas 0 to
       7 (pairs 0 to 3), beat 2n+1 its antennas 8 to 15 (pairs 4 to 7).
   * - basis bank
     - bank b (0, 1) holds local antennas 8b to 8b+7, at address 8 x subband + (local antenna mod 8)
   * - broadcast, 512 bits
     - y16 word k at [32k+31:32k], g16 word k at [256+32k+31:256+32k]
   * - chain data, 320 bits
     - component k: real part at [40k+19:40k], imaginary part at [40k+39:40k+20]
   * - node basis index, 9 bits
     - {subband[4:0], local antenna[3:0]}. At the top, ``basis_antenna`` = 16n + local antenna.
   * - P in the 256x256
     - subband s in rows 8s to 8s+7. Value v (0 to 63) at row 8s + floor(v / 8), bits [32(v mod 8)+31:32(v mod 8)].
       v = j holds P_jj. The upper entry (j, k) with j < k is number m = j(15 - j)/2 + k - j - 1 in row-major order
       (0 to 27), with its real part at v = 8 + 2m and its imaginary part at v = 9 + 2m.

Slots and scheduling
====================

The slot is the time that one node spends on one subband. The spine starts a slot in all four nodes at once with a
one-cycle ``slot_start``, so the nodes run in lockstep. A slot projects one subband, updates the subband projected in
the previous projecting slot, or both.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - Slot kind
     - project
     - update
     - init
     - Runs
   * - projection and update
     - 1
     - 1
     - 0
     - in steady state, projection of s, then residual and update of s - 1
   * - projection only
     - 1
     - 0
     - 0
     - first slot after the array was idle, when no projected subband waits
   * - closing
     - 0
     - 1
     - 0
     - when the next subband is neither held nor arriving, or has been arriving for 1023 cycles since the previous slot
       start, or is held with the number of the subband that awaits its update, or a stop is requested, so that the
       last projected subband never waits long for later pilots
   * - init
     - 0
     - 0
     - 1
     - bank writes of every row in each node, while the spine writes the initial P into all 256 rows

With the slot the spine sends ``slot_subband`` and ``slot_parity``, which name the subband to project and its pilot
buffer. For the update the node uses the subband and parity that it latched at that subband's projection.

Slot length
-----------

Each lane takes 8 cycles an antenna for the projection and 16 for the residual and update, and a slot needs 16
cycles of pipeline fill and drain. The slot length L is therefore::

   L = max(24 * ceil(16 / LANES) + 16,  t_gain + t_chain - t_residual + margin)

where t_chain is the slot cycle at which the chain sum reaches the spine, t_gain the gain engine's latency up to the
broadcast, t_residual the slot cycle at which the residual starts, and margin the cycles that the broadcast takes to
reach the node's broadcast register (3 cycles). The gain engine starts 5 cycles after ``chain_in_valid`` reaches NW,
broadcasts at step 110 of its schedule and is busy for 182 cycles, which also bounds L. The residual phase starts at
the same slot cycle in every slot kind, so the gain engine has the same budget after a closing slot.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - LANES
     - Node part
     - ``chain_in_valid`` at NW
     - Residual start
     - L
   * - 1
     - 400
     - 137
     - 132
     - 400
   * - 2
     - 208
     - 74
     - 68
     - 208
   * - 3
     - 160
     - 59
     - 52
     - 182

The init slot lasts 260 cycles at every value of LANES, and the spine starts no slot until it has ended.

At LANES = 2 the projection reads one row per lane every 8 cycles and takes 64 cycles plus the fill. From NW's output
register to the spine's sum register the chain takes 5 cycles (the output registers of NE, SE and SW, the spine's
input register and its sum register), within the limit of 10. The gain of s broadcasts in cycle 189 of slot k, and
the residual of s reads it from cycle 68 of slot k + 1. Each node keeps two y and g sets and fills them in the order
that broadcasts arrive. The spine sends exactly one broadcast for every projected subband, in projection order, so
the node needs no subband tag, and ``bcast_subband`` is left unused.

The residual and update of a lane interleave two antennas, because the update of antenna i needs e_i, which leaves the
pipeline after its last product. The order is R0 R1 U0 R2 U1 ... R7 U6 U7, 8 cycles each, 128 cycles in all. The
residual reads a row once and keeps it for the update, which writes it back.

Scheduler
---------

The spine runs slots in (frame, subband) order while the array is running. It starts a slot when L cycles have
passed since the previous slot start and the backpressure hold allows it:

- a projection slot for subband s when s's pilot region is held and no subband s of an earlier frame awaits its
  update,
- a closing slot for the last projected subband when the next subband's region is not held and not filling, when
  1023 cycles have passed since the previous slot start with that region still filling, when the next subband's
  region is held and has the number of the one that awaits its update, or when a stop is requested.

A subband whose beats are still arriving when a slot ends is therefore waited for. Its projection slot starts once its
region is held and updates the previous subband, where closing the previous subband at once would give the late one
a projection-only slot and a closing slot of its own.

The two numbers meet when a frame that ended early in its second subband is followed by the next frame's subband 0.
One slot that projected and updated subband 0 would project on W before the update, because the projection
reads every row of the subband by slot cycle 60 and the update writes the rows back from cycle 96 (at LANES = 2). The
update therefore gets a closing slot, and the projection a slot of its own.

The first row of an update leaves the basis port 209 to 232 cycles after the last of the events that its slot waits
for: the last beat of the next subband at the top port, L cycles since the previous slot start, or the end of the
1023-cycle wait. The node offers the row from slot cycle 208, and up to 24 cycles go to the beat's way into its
node, the spine's slot start and the merge.

The backpressure hold keeps a slot whose update phase updates subband u from starting while a row of u's previous
update has not yet left the top port. The spine keeps a 7-bit count of rows still to leave for each subband, set to
64 when u is updated. It withholds ``slot_start`` from all four nodes together, so no row is dropped and the nodes stay
in lockstep.

While the array runs, a stop begins when the synchronized enable falls or an init is taken. No projection slot starts after it, the
closing slot runs for the last projected subband, and the held regions are then dropped. After a disable the array is
idle and ``running`` falls. For an init the array waits until no row is still to leave, runs the init slot, clears
``framing_error`` and resumes. If enable has fallen by the end of the closing slot, the array goes idle instead and
the init stays pending for the next enable rise. Once the array waits for rows or runs the init slot, the init
completes whatever enable does.

Throughput and lanes
--------------------

Each node completes one subband update per slot, and the four nodes work in parallel, so in steady state the array
updates one subband every L cycles. At LANES = 2 this is 208 cycles, and a frame of 32 subbands takes 6656 cycles
(6.26 us). The testbench's workload run reports ``subband_cycles``, the mean number of cycles between two completed
subband updates of one node over a full frame in steady state. The goal is ``subband_cycles`` at most 208.

``LANES`` is 2, and the RTL supports 1 to 3. One lane misses the throughput goal by far. The rule is to take
whichever of 2 and 3 brings the node nearer 25,000 cells, and the first synthesis of the node, with the clock gating
of the lanes, decided it.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
   * - 2
     - 23,878
     - 7,242
     - 10,778
   * - 3
     - 32,477
     - 9,312
     - 12,144

With one or three lanes, the lanes share the two banks by a fixed schedule in which no bank or pilot buffer gets two
accesses in one cycle.

Slot schedule
=============

The document *Slot schedule* shows the slot cycle by cycle for each value of LANES, with every latency and every bank
and pilot buffer access counted, the slot cycles of the chain, broadcast and residual, and the order in which a node
reads out its rows. The budgets of the node's ports are derived in the document *Node port budgets*.

Pilots, regions and framing
===========================

A frame is 256 beats, subband-major, 8 beats per subband, and the spine sends beats 2n and 2n+1 of each subband to
node n. The pilot bus starts at the south end of the spine, where the south nodes take it. The north nodes' beats,
and their ``pilot_ready`` on the way back, pass a hop register halfway along the spine, so no pilot path crosses the
die's height in one cycle. After a beat to a node the spine sends that node nothing for 4 cycles (6 for a north
node, because of the hop) and then waits for its ``pilot_ready``, so the ready that it sees always includes the last
beat. The top port takes at most one beat every 3 cycles, and a node about one every 9.

Each node writes a beat as four 64-bit words into the pilot buffer of the frame's parity. The first frame after
``rst_n`` goes into buffer 0, and every frame start, early ones included, switches buffers. Node n gets
``pilot_sof`` with its own first beat of the frame (beat 2n), and switches buffers on it. When an early start of
frame ends a frame before every node has had its first beat, the spine first sends a start-of-frame beat without
data for use to each node that had none, so all four nodes keep the same buffer parity. The node switches buffers on
``pilot_sof`` whether or not ``pilot_valid`` is high.

The spine tracks each (parity, subband) region through three states:

- free, where it accepts beats,
- filling, once it holds some beats,
- held, once all 8 beats are written into the nodes' buffers.

A held region is freed at the end of the slot that ran the residual of its subband. A beat is taken only into a free
or filling region, and a projection reads only a held one. Because of this, the pilot writer and the datapath do not
work on one region at the same time. On a buffer macro the datapath has priority and the writer waits.

The rules by which beats at the top port are taken, held back or discarded, and the framing errors, are given in the
section "Pilot input" of *Interface*.

Basis readout and merge
=======================

After the update of a subband, each node reads its 16 updated rows in cycles when the banks are idle and offers them
to the spine, antennas 0 to 15 in order, at most one row every two cycles. The datapath has priority on a bank. A
node keeps a queue of up to 32 subbands awaiting readout and buffers two rows.

The spine takes the SW and SE rows in turn at the south end and sends them north through a hop register into a
two-entry queue. The south end sends only while it holds a credit for a free entry, and credits return through a hop
register of their own, so no control path crosses the die in one cycle. At the north end NW, NE and the south queue
take turns, so the two south nodes share a third of the port. The top port's registers are fed from the north end
only. The spine counts the rows that leave for the backpressure hold. A row is next overwritten one frame later, so
backpressure shorter than a frame stalls nothing.
The port protocol is given in the section "Basis output" of *Interface*.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 26

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty, setup / hold
   * - ``clk``
     - 0.941 ns
     - 10 ns
     - 28 / 8 ps
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - 60 / 8 ps (functional), 28 / 8 ps (shift)

The modes are ``func`` and ``shift``, each with its own constraints, and the SDC clock names are the port names. In
``shift`` the sign-off constraints set ``scan_en`` and ``test_mode`` to 1, and in ``func`` to 0. The flow reads one set
of constraints that leaves both free, so that shift paths behind clock gates get hold repair. Nodes have only
``clk``. Setup is timed at SS, 0.63 V, 100 C and hold also at FF.

Port delays count from the mean clock arrival at the port registers, taken at each corner once the clock tree is
built.

Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. In normal use both are asserted at power-up.
You then write the configuration registers and set ``CTRL.enable``. The ``clk`` domain copies the configuration, runs
the init that follows every ``rst_n``, and starts taking pilots at the next ``pilot_sof``.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the spine. Its flops are the
only ones with an asynchronous reset, they stay off the scan chains, and ``test_mode`` = 1 forces their output
inactive. The spine registers the synchronized reset and sends it to each node, which registers it at its port before
fan-out. ``hresetn`` is synchronous to ``hclk`` by the AHB-Lite protocol, so the register file uses it directly as a
synchronous reset and takes a transfer in the first cycle after it. Every other flop has a synchronous reset or none,
and every clock gate is held open while its local reset is asserted.

The flops of the synchronizers that carry one domain's state into the other have no reset. They follow their source
within two cycles of their own clock, which each minimum length below covers, so the first cycle after either reset
sees the other domain's true state.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Resets
     - Outcome
   * - ``rst_n`` alone
     - datapath, scheduler, pilot regions, nodes, rows in flight, the ``clk`` copies of the configuration (to the
       register defaults), ``framing_error``. Sets init pending.
     - ``CTRL.enable`` stays 1, so the ``clk`` domain sees enable rise after the reset, copies the unchanged
       configuration, runs the init and resumes at the next ``pilot_sof``. ``STATUS.core_reset`` and
       ``core_reset_seen`` show the reset.
   * - ``hresetn`` alone
     - every register of the register file, to its reset value (``CTRL.enable`` = 0), and the command request. The
       configuration registers take their reset values at the third edge of the reset at the latest.
     - The ``clk`` domain sees enable fall, finishes its closing slot and stops. The values in use, which are its
       own copies, do not change. Afterwards the configuration registers read their reset values, so you write them
       again before you set enable.
   * - both
     - both domains
     - idle, with an init pending and the registers at their reset values

``hresetn`` in the first cycles after an enable rise meets the ``clk`` domain while it may still copy the
configuration. The register file therefore clears enable at the first edge of the reset, but resets the four
configuration registers only at an edge where enable was already 0 at the edge before, which is 4 ns after enable
fell. The ``clk`` domain copies only while its synchronized enable is 1, and that view follows enable within 2.8 ns
(the crossing path of one ``clk`` period and the synchronizer's two stages). No copy can then be in progress when the
configuration changes, so the ``clk`` domain either copies the values written before the reset whole or does not copy
at all. If it did copy, it starts, sees enable fall and stops, as after any fall of enable. The flop that holds the
previous edge's enable has no reset, because clearing it with ``hresetn`` would cut the wait short.

While the logic behind a port is in reset, the port takes nothing. ``pilot_ready`` and ``basis_valid`` fall at the
second ``clk`` edge after ``rst_n`` falls, and ``pilot_ready`` rises at the fourth or fifth edge after it rises. A beat
that moves before the reset acts is dropped with everything in flight. During ``hresetn`` the slave answers with
``ahb_readyout`` = 1 and OKAY.

Minimum lengths
---------------

Both lengths assume that both clocks run during the reset.

``rst_n`` must be low for at least 16 ``clk`` cycles. Inside the ``clk`` domain the reset passes the synchronizer's
two stages, the spine's reset register and the node's port register, then the clock gate's enable, after which the
gated flops need one cycle to act. That is 6 cycles. The ``hclk`` domain must then see the core reset through its own
two-flop synchronizer, which takes 2 ``hclk`` periods (4.25 ``clk`` cycles). Doubled for the unknown phase between the
two clocks, this is 8.5 cycles, and the total of 14.5 cycles leaves 1.5 cycles of margin within 16.

``hresetn`` must be low for at least 4 ``hclk`` cycles. The register file needs three ``hclk`` edges: the first clears
enable and the bus state, and the third resets the configuration, once enable has been 0 at two edges. The ``clk``
domain sees the reset through its two-flop synchronizer within 2 ``clk`` periods (1.9 ns), doubled to 3.8 ns or 1.9
``hclk`` cycles, which pass during those edges. The three cycles leave one cycle of margin within 4. The ``hclk`` domain
has no clock gates.

Clock-domain crossings
======================

Every crossing goes through ``ce_sync``, a two-flop synchronizer, except the configuration, which is copied while it
cannot change. Each crossing path is bounded to one ``clk`` period without clock latency and has no hold check. The
path from the ``hresetn`` port to its ``clk`` synchronizer is bounded to one ``hclk`` period instead, because its
input delay already takes 1 ns, so the ``clk`` domain sees the reset within two ``clk`` periods of the ``hclk`` edge
that samples it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - outside
     - ``clk``
     - reset synchronizer, asserted asynchronously, released after two stages
   * - ``CTRL.enable``
     - ``hclk``
     - ``clk``
     - ``ce_sync``. Its rise is the copy event.
   * - init request
     - ``hclk``
     - ``clk``
     - ``ce_sync``, four-phase request and acknowledge
   * - init acknowledge
     - ``clk``
     - ``hclk``
     - ``ce_sync``
   * - running, initializing, init pending, framing error
     - ``clk``
     - ``hclk``
     - ``ce_sync``, one per bit
   * - core reset state
     - ``clk``
     - ``hclk``
     - ``ce_sync``
   * - ``hclk`` reset state
     - ``hclk``
     - ``clk``
     - ``ce_sync``
   * - ``BETA``, ``INV_BETA``, ``P_INIT``, ``THRESHOLD``
     - ``hclk``
     - ``clk``
     - copied into ``clk`` registers at the synchronized enable rise. Software cannot write them while enable or
       running is 1, and ``hresetn`` resets them only once enable has been 0 at two ``hclk`` edges, after the ``clk``
       domain's view of enable has fallen. They are stable whenever a copy can be taken.

Each side of the command handshake returns to idle while it sees the other side in reset. ``hclk`` clears the
request while it sees the core reset, and ``clk`` clears the acknowledge while it sees the ``hclk`` reset. A command
pending at a core reset is covered by the init that follows every ``rst_n``.

Behaviour at the limits
=======================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Limit
     - Behaviour
   * - pilots stop, or gaps between frames
     - The closing slot updates the last projected subband, so every held subband is updated and read out without
       waiting for the next frame.
   * - source at exactly the array's rate
     - Regions are freed one subband at a time, so the source never waits for a whole buffer.
   * - silent or faded subband (q below THRESHOLD)
     - P is updated without the division by beta and does not grow. A silent subband converges again once pilots
       return. A faded subband whose P has reached the half-range bound is not specified to recover at any beta: its
       basis can hold about half the returning channel's power for 10 updates and more, because h saturates and case
       A resets P. When a subband's power returns after a deep fade, you issue an init, which restores every subband
       within 10 updates.
   * - an entry of P near half range
     - The whole matrix skips the division in that update.
   * - P has lost positivity (q < 0)
     - Case A. The gain is 0 and P returns to its initial value.
   * - s below 0.25
     - The reciprocal uses 0.25.
   * - pilots above ``||x|| = 4``
     - y16 saturates. The chain wraps only with a basis column above 1.41 times unit norm.
   * - ``basis_ready`` low for longer than a frame
     - The backpressure hold stops all four nodes together, ``pilot_ready`` then falls as regions stay held, and no
       row is lost.
   * - reset of one domain alone, in mid-traffic
     - As in the section "Resets". No command is created or lost silently, and no value in use changes.
   * - ``hresetn`` in the cycles after an enable rise
     - The configuration is reset only after the copy can no longer be taken, so the copy is whole.
   * - enable set again before the closing slot ends
     - The write gets ERROR while ``running`` differs from ``enable``, so beta cannot change during a P update.
   * - early ``pilot_sof``, or a beat after beat 255
     - Framing error, as in the section "Pilot input" of *Interface*.
   * - init while rows wait to leave
     - The init waits until every row has left the top port.

Clock gating and scan
=====================

``ce_clock_gate`` wraps the kit's ``ICGx1_ASAP7_75t_R`` cell, with its test enable tied to ``scan_en``. A node at
LANES = 2 has 13 clock gates: one for each lane, one for each of its two row registers, one for each broadcast set,
and one each for the partial projection, the pilot writer's entry register and the readout registers. The spine
gates the gain engine. Every gate is held open while its local reset is asserted.

Scan is full, with muxed flops swapped in after the floorplan and stitched by location after global placement. A
node's chains end at its own ports, so no chain runs from one node into another. Chains are balanced within a clock,
and none changes clock, so no lockup latch is needed. The synchronizer flops stay off the chains. The project's own
shift simulation runs every chain.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Ports
     - Chains
   * - ``ce_node``
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 4 chains of ``clk`` flops
   * - ``ce_array``
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - chains 4n to 4n+3 are node n's, 16 to 18 hold the spine's ``clk`` flops, 19 the ``hclk`` flops

The scan ports are declared in the RTL with ``scan_out`` tied low, and the top wires each node's chains to its own
top ports.

Floorplan
=========

A spine runs north to south in the middle of a rectangular die over its full height, and two nodes are stacked on
each side. NW is placed R0, SW MX, NE MY and SE R180, so the east column mirrors the west and the south row mirrors
the north. Pilots enter on the south edge, basis rows leave on the north edge, and AHB-Lite enters on the west edge.
The clock pin is on the south edge at the west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Object
     - x (um)
     - y (um)
   * - die
     - 0 to 278.964
     - 0 to 446.040
   * - NW, NE origin
     - 1.080 and 171.504
     - 226.800
   * - SW, SE origin
     - 1.080 and 171.504
     - 2.160
   * - spine
     - 107.460 to 171.504
     - 0 to 446.040

The spine is 64.044 um wide, a whole number of placement sites. The channel between the stacked nodes is 7.56 um,
within the 10 um limit.

Node outline
------------

The node is 106.380 x 217.080 um (804 rows of 0.27 um), with a core of 104.220 x 214.920 um. Its width was set by
the 53% starting utilization, which counts cells, taps and macros over the core on the placed netlist with scan
flops, before the clock tree and repair. Two macro columns stand against the outer edge. Each holds one basis bank
(two 256x128 macros of 16.72 x 84 um, stacked 0.48 um apart) and one 256x64 macro (16.72 x 42 um), which sets the
node's height. The macros are flipped so that their pins face the spine.

Each lane selects its row from both banks, so both lanes sit east of the second column, and the gap between the
columns is kept to 12% of the logic width (about 8.5 um), enough for the first column's pins and their hold buffers.
The pilot writer, broadcast registers, chain adder, readout and control sit along the spine-facing edge.

All 1,709 node signal pins sit on the spine-facing edge, on every second M4 track (0.096 um). The chain pins (642),
with ``chain_in`` and ``chain_out`` of each bit side by side, take the first 62 um at the end of the edge that faces
the die's horizontal centre line. The reset, strap, slot and scan pins follow them. The clock pin is at the middle of
the edge (108.54 um), with the broadcast pins on both sides of it, and the pilot and basis pins take the other end.

NW to NE and SE to SW cross the spine in a straight line (64 um). NE to SE crosses the channel, and because the two
copies mirror each other about it, a bit that sits d from the end of the edge runs 2d plus the channel, at most
about 131 um. SW reaches the spine's chain input register at the centre. No hop runs a node's full height.

Pins on track
-------------

M4 runs horizontally, with tracks at y = 0.012 + 0.048k um from the origin, in the node and at the top alike. The
node's height is 0.27N um with N = 804, which is 4 (mod 8), so the height is 0.024 (mod 0.048) and the tracks are
symmetric about the node's centre line. A pin on a track therefore stays on a track in a mirrored copy, and every pin
of all four copies lands on a top-level track when the origins lie on the 0.048 um grid. N is even, so every copy also
keeps its rail order. The node origins lie on a 2.16 um grid, a common multiple of the rows and the M4 pitch. The pins
lie on a vertical edge, so their x position needs no track.

Spine layout
------------

The pilot input registers sit at the south end. The pilot bus splits there into a south bus for SW and SE and a
north bus, behind its hop register, for NW and NE. The SW and SE basis streams merge at the south end and go north
through their hop register and queue, and the basis merge and output registers sit at the north end. The 256x256
macro (33.25 x 84 um) stands against the east nodes with its pins facing west and its top edge at 148.66 um, in the
south third, with the gain engine beside it. The centre band carries the chain crossings, the broadcast fan-out and
the full-height buses. The chain input register and the broadcast registers sit at the centre. The register file
sits at the west side of the centre. Its 95 pins sit on the west edge on M4, between 163 and 283 um, and reach the
spine through the channel between NW and SW.

Nodes route on M1 to M6, with supply pins on M6. The top routes up to M7, which it can also run over the nodes.
``scan_en`` reaches the node pins on M6 and M7.

Clock tree
==========

A top trunk on M6 and M7 runs from the clock pin to the spine's centre (about 357 um), and branches of equal length
(about 144 um) reach the four node clock pins and the spine's own tree. The trunk's three long runs, up to the centre
and back out to the branch buffers, are 0.16 um wide with 0.072 um spacing, the next width that the M6 and M7 rules
allow, which cuts their resistance fivefold. Its repeater stands at least 10 um off the node pins' rows, where the
branches cross the spine among the buses between the nodes. Clock buffers are LVT, so that SLVT (at most 28% of
cells) is left for logic paths. The flops are RVT scan flops from synthesis and the scan swap.

The offset between the spine's registers and the nodes' is chosen from the paths that cross between them. Their setup
slack has over 100 ps to spare both ways (flat at SS on release 1.1: +110.0 ps into a node, +148.2 ps out of one),
while their hold slack at FF was +33.1 ps into the nodes against +57.4 ps out of them, with the spine 18.3 ps before
the nodes on the mean of early and late arrival. So the offset balances hold: at the tree, the flow measures both
means midway between early and late, as the sign-off does, and the worst hold slack of the crossing paths each way,
and puts delay stages at the spine's centre, before the spine's root or before both node branches, until the two hold
slacks are within 10 ps of each other (``CTS_BALANCE_TOLERANCE``), with no stage that would leave the crossing setup
slack under 50 ps. Each stage tries five delay cells and keeps the one that balances best, since one stage moves the
offset by 14 to 26 ps. The chain pins join two nodes, so the offset leaves the chain hops alone, and they, the scan
links, the clock and the node index are left out. In release 1.2 one BUFx4 stage before the spine's root gave an
offset of +7.6 ps at placement (the spine later), with 38.9 ps and 43.8 ps of crossing hold slack; routed, flat,
the offset is +5.0 ps at SS and +0.1 ps at FF, and the crossing hold slack +38.8 ps into the nodes and +51.5 ps out
of them (*Release 1.2* in ``runs/``).

Inside the node the tree is built from LVT BUFx12 buffers, priced on M5.

SRAM clock arrival
------------------

Every SRAM is clocked ahead of the registers that launch into it. The SRAMs have a typical view only, with a hold
time of about 50 ps at every corner, while a register's clock-to-output at FF is about half of that. In release 1.2
the tree builder balanced each SRAM with its registers, so its inputs were short of hold by up to 47 ps before
repair, and repair placed 844 buffers a node and 771 at the top before SRAM inputs. An earlier SRAM clock gives the
inputs that hold and gives the read paths more setup time, and takes the same time from setup into the SRAM and
from hold on its read data.

The offset is the SRAM's clock arrival less the mean arrival at the registers that launch into its inputs, both at
SS on the mean of early and late arrival. Release 1.2, measured with ``make LEVEL-probe
PROBE=scripts/macro_clock.tcl`` on its tree before repair (``PROBE_CHECKPOINT=4_1_cts``, wires estimated) and on its
routed layout (*SRAM clock arrival* in ``runs/`` gives each macro):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - Offset in 1.2, SS
     - Offset in 1.2, FF
     - Hold into it, FF, before repair
     - Setup into it, SS
     - Hold out of it, FF
     - Setup out of it, SS
   * - basis bank (256x128, 4 a node)
     - +0.9 to +13.4 ps
     - -0.6 to +8.3 ps
     - -14.1 ps
     - +262.1 ps
     - +175.0 ps
     - +360.3 ps
   * - pilot buffer (256x64, 2 a node)
     - +12.4 to +13.6 ps
     - +4.1 to +5.7 ps
     - +19.2 ps
     - +381.0 ps
     - +189.0 ps
     - +472.9 ps
   * - P memory (256x256)
     - +25.4 ps
     - +27.0 ps
     - -46.6 ps
     - +180.3 ps, routed +108.6 ps
     - +194.2 ps
     - +530.1 ps

The pilot buffers met the repair's 10 ps hold margin at the tree, but lost 12 ps of it to routing. An offset at SS
moves the FF arrival by less than itself, since the registers' clock paths are mostly cells, which are faster at FF,
while a long tap is partly wire, which is not. In 1.2 the FF offset was -0.1 to 0.73 of the SS offset in the node and
1.06 of it at the P memory, so the offsets are judged by timing at both corners, not by a ratio. They bring the worst
hold into each class above the repair's margin before any repair, and leave at least 20 ps on the paths that they
shorten, setup into the SRAM at SS and hold out of it at FF, since the SRAM's view is typical only.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Class
     - Offset at SS
     - Reason
   * - basis bank
     - -40 ps
     - Hold into it was 14 ps short at FF before repair. At -40 ps the node's first tree of release 1.3 gave +13.4
       to +31.4 ps there, with setup into it at least +224 ps and hold out of it at least +150 ps.
   * - pilot buffer
     - -10 ps
     - Hold into it met the repair's margin at the tree in 1.2, and the offset adds a few ps for what routing takes
       (+16.4 and +19.1 ps at the first tree). The pilot buffers stand at the node's outer corners, 150 to 175 um from
       the earliest free-running net of the tree, so a larger offset would need a longer tap.
   * - P memory
     - -55 ps
     - Hold into it was 47 ps short at FF before repair, and its FF offset follows the SS offset almost one for one.
       Setup into it, routed, was +108.6 ps in 1.2, most of it lost on the spine's write pattern, which fans out to
       all 256 data inputs, so -55 ps leaves about +40 ps routed (+31 ps at the tolerance's edge). Hold into it at
       -55 ps is expected near the repair's margin, so some hold buffers may stay before its inputs.

The offsets also bound the skew, which counts the SRAMs. In 1.2 the latest sink was the P memory at 452.1 ps and the
latest flop 449.5 ps (late, SS, flat), and the earliest flop 412.2 ps. With the basis banks 40 ps and the P memory
55 ps ahead of their registers, the skew across both levels comes to about 73 ps, and about 83 ps at the tolerance's
edge, which leaves little room under the 100 ps limit. The tree stage therefore fails when the late arrival at SS
over the registers and SRAMs of its level spreads more than 85 ps (``MACRO_CLOCK_MAX_SKEW``); the node's first tree
of 1.3 spread 62.8 ps.

The flow builds the offset at the tree stage of each level (``flow/macro_clock.tcl``). It finds the SRAMs by master
(``MACRO_CLOCK_OFFSETS``, which also gives each class its offset) and takes their clock pins off the clock net before
the tree is built. Once the tree is built, it finds the registers that launch into each SRAM by tracing its data,
address and control inputs back to their start points, and takes the mean of their arrival. The SRAM's clock then
comes from a tap of its own on a free-running net of the tree, since the SRAMs are not gated. The tap's first buffer
stands beside the net's driver, so that the tree sees one input only, and drives the long wire. A repeater follows
where the tap is longer than 150 um, and the last buffer stands 2 um off the SRAM's pin edge and drives its clock
pin. The nets tried are those whose drivers are clocked 20 to 200 ps ahead of the planned arrival. On each, the
first buffer is tried in four sizes, which set the wire's delay, and the last in four sizes from BUFx6f to BUFx12
(LVT), which keep the clock pin's slew under 60 ps at SS (the sign-off holds clock pins to 60 ps at TT). Among the
taps within 5 ps of the plan the shortest is kept, else the closest. The stage fails when the tap kept is more than
10 ps from the planned offset (``MACRO_CLOCK_TOLERANCE``). After legalization it measures every SRAM again and fails
when an offset has left the tolerance, when setup into an SRAM at SS or hold out of it at FF is under 20 ps
(``MACRO_CLOCK_PATH_FLOOR``), or when the skew limit above is exceeded; it reports hold into each SRAM at FF, which
the repair then takes up. At the top the nets tried lie below the spine's root, the tap is built after the offset
between spine and nodes is set, and that offset is reported again with the tap in place. The top counts the nodes'
mean register arrival from the node's own figure behind its clock pin, since the views' clock tree paths now count
the node's early SRAMs.

In the node, most registers sit behind clock gates on the root net, so the free-running tree is the root net and
the leaves of the ungated registers, and every node SRAM takes its tap from the root net, 63 to 175 um away. The
routed offsets are measured again with ``make LEVEL-probe PROBE=scripts/macro_clock.tcl`` for the run record.

Release 1.3 rebuilds the frozen node with this tree, so the late change is run again on the new frozen node's routed
database, and its frozen tables and goals are taken from that database before the run.

The clock insertion to every flop and macro must stay within 595 ps to match the FFT and beamforming blocks, with the
5% late derate and the clock port's driver included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - top, pin to node clock pin
     - 230 ps
   * - node, clock pin to sink
     - 290 ps
   * - sum with the 5% derate, 520 x 1.05
     - 546 ps
   * - clock port driver
     - 25 ps
   * - insertion
     - 571 ps, 24 ps under the cap

The node's first routed tree confirms its share, as the section "Clock latency" of *Integration notes* gives. Skew
must stay within 100 ps across both levels. The identical node trees and the equal branches to them keep hold small
on the hops between nodes.

Power
=====

Nodes have followpins on M1 and M2 and straps on M5 and M6, with their supply pins on the M6 straps. The top adds M7
straps over nodes and spine and is fed at points that stand for the chip grid's vias above it. Because the drops of
the two levels add, the 3% static drop per rail is shared out, with 1.0% in the node and 2.0% at the top. At the
typical corner's 0.7 V these are 7 mV and 14 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Power
     - Count
     - Total
   * - 256x128 (basis)
     - 3 mW
     - 16
     - 48 mW
   * - 256x64 (pilot buffer)
     - 2 mW
     - 8
     - 16 mW
   * - 256x256 (P)
     - 6 mW
     - 1
     - 6 mW
