=============
Slot schedule
=============

A slot is the time that one node spends on one subband. It begins in the cycle in which ``slot_start`` is high at the
node's port, which is slot cycle 0, and the node finishes all of its work within its own part of the slot, 208 cycles
at LANES = 2 and 160 at LANES = 3. At LANES = 3 the gain engine lengthens the slot L to 182 cycles, as the
specification's section on the slot length shows. The node registers ``slot_start`` at its port, so its control sees the slot in cycle 1 and starts the first
macro access in cycle 3. The schedule depends only on LANES and on the phases that the slot runs, never on the data,
the pilot writer or the readout, so all four nodes keep in lockstep.

Every cycle number in this document is a slot cycle. Where a step takes effect at a clock edge, the cycle given is
the one that ends at that edge.

Lanes and phases
================

A lane works in phases of 8 cycles. In each cycle of a phase it issues one complex multiply, for words k = 0 to 7 of
one antenna's row. With n = ceil(16 / LANES), lane l serves the local antennas n l to n l + n - 1, and slots beyond
antenna 15 are idle.

.. list-table::
   :header-rows: 1

   * - LANES
     - Lane
     - Antennas
     - Banks
   * - 2
     - 0
     - 0 to 7
     - 0
   * - 2
     - 1
     - 8 to 15
     - 1
   * - 3
     - 0
     - 0 to 5
     - 0
   * - 3
     - 1
     - 6 to 11
     - 0 for antennas 6 and 7, 1 for 8 to 11
   * - 3
     - 2
     - 12 to 15, two idle slots
     - 1

Every lane runs the same order of phases. Phases 0 to n - 1 project one antenna each (P). Phases n to 3n - 1 run
the residual (R) and the update (U) of the subband projected in the previous projecting slot, interleaved as
R0 R1 U0 R2 U1 ... R(n-1) U(n-2) U(n-1). The update of an antenna needs its residual e, so the interleave puts
another antenna's residual between the two. A phase of a kind that the slot does not run stays idle, which keeps
the residual at the same slot cycle in a closing slot as in any other.

Lane l trails lane 0 by l cycles. Lane l issues phase j in cycles 6 + 8j + l to 13 + 8j + l. Because each lane
touches the macros at fixed offsets within its phase, the trailing cycle is what keeps two lanes from meeting on a
bank or on a pilot buffer.

Pipeline of a phase
===================

The table counts from t, the cycle in which a lane issues word 0 of a phase. Word k issues in cycle t + k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t - 3
     - The bank row and the pilot word of the antenna are read (P and R phases).
   * - t - 2
     - The macros give the data, and the lane loads the row and the antenna's pilot into the row register of the
       antenna's parity.
   * - t + k - 1
     - The control presents word k, and the lane selects and registers its operands. These are W and x for P,
       W and y for R, and g and e for U.
   * - t + k
     - Word k issues from the operand registers. Each of the four real multiplies is split at the second operand's
       byte boundary, and the eight partial products are registered.
   * - t + k + 1
     - The partial products are added into the real and imaginary 33-bit products.
   * - t + k + 2
     - The product is accumulated (P, and R from x shifted left by 13 at word 0) or the updated word is saturated and
       shifted into the write-back row (U).
   * - t + 10
     - R: the residual is truncated, saturated and registered as e. U: the updated row is written to its bank.

The residual of antenna m is registered in cycle t + 10 of its R phase. Its U phase starts at least 16 cycles after
its R phase, so e is ready when the update first reads it. The row of antenna m stays in its row register through
its U phase, because the next antenna of the same parity is loaded only in the cycle in which the update takes its
last word.

Macro use
=========

Within a slot, lane l reads its bank and a pilot buffer only in cycles 3 + l (mod 8), and writes its bank only in
cycles l (mod 8). The other cycles are free. The basis readout reads a bank in any cycle in which no lane uses that
bank, and the pilot writer writes a pilot buffer in any cycle in which no lane reads it.

.. list-table::
   :header-rows: 1

   * - Macro
     - LANES = 2, cycles used (mod 8)
     - LANES = 3, cycles used (mod 8)
   * - bank 0
     - 3 (lane 0 read), 0 (lane 0 write)
     - 3 and 4 (reads of lanes 0 and 1), 0 and 1 (writes of lanes 0 and 1)
   * - bank 1
     - 4 (lane 1 read), 1 (lane 1 write)
     - 4 and 5 (reads of lanes 1 and 2), 1 and 2 (writes of lanes 1 and 2)
   * - pilot buffer of the slot's parity or the update's parity
     - 3 and 4 (lane reads)
     - 3, 4 and 5 (lane reads)

At LANES = 3, lane 1 reads and writes one bank at a time, bank 0 for antennas 6 and 7 and bank 1 for the rest, so a
bank never sees two accesses in one cycle. A projection reads the pilot buffer of ``slot_parity``, and a residual
reads the buffer that the node latched with the subband when it was projected.

Events of a slot
================

.. list-table::
   :header-rows: 1

   * - Event
     - LANES = 2
     - LANES = 3
     - Cycle
   * - ``slot_start`` at the port
     - 0
     - 0
     - 0
   * - first bank and pilot read (lane 0, P0)
     - 3
     - 3
     - 3
   * - first multiply
     - 6
     - 6
     - 6
   * - first residual read (lane 0, R0)
     - 67
     - 51
     - 8n + 3
   * - first read of the broadcast register (``RESIDUAL_START_CYCLE``)
     - 68
     - 52
     - 8n + 4
   * - partial projection registered, at the end of the cycle
     - 73
     - 58
     - 8n + LANES + 7
   * - ``chain_in_valid`` at the first node (``CHAIN_START_CYCLE``)
     - 74
     - 59
     - 8n + LANES + 8
   * - ``chain_out_valid`` of the first node
     - 75
     - 60
     - 8n + LANES + 9
   * - last row written
     - 201
     - 153
     -
   * - updated subband joins the readout queue
     - 202
     - 155
     - 24n + LANES + 8
   * - node idle
     - 203
     - 156
     - 24n + LANES + 9
   * - first readout read of that subband, at the earliest
     - 205
     - 158
     - 24n + LANES + 11
   * - next ``slot_start``, at the earliest (node part of the slot)
     - 208
     - 160
     - 24n + 16

The package functions ``chain_start_cycle`` and ``residual_start_cycle`` give the two cycles that the spine needs,
and ``node_busy_cycles`` gives the cycle from which the node is idle. At LANES = 1 the same rules hold with n = 16,
and L is 400.

Cycle map at LANES = 2
======================

Each cell gives the work of a lane in the phase and its macro access. Lane 1 issues one cycle after lane 0.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane 0 issues
     - Lane 0
     - Lane 1
   * - 0
     - 6 to 13
     - P0, bank 0 and pilot read in 3
     - P8, bank 1 and pilot read in 4
   * - 1
     - 14 to 21
     - P1, bank 0 and pilot read in 11
     - P9, bank 1 and pilot read in 12
   * - 2
     - 22 to 29
     - P2, bank 0 and pilot read in 19
     - P10, bank 1 and pilot read in 20
   * - 3
     - 30 to 37
     - P3, bank 0 and pilot read in 27
     - P11, bank 1 and pilot read in 28
   * - 4
     - 38 to 45
     - P4, bank 0 and pilot read in 35
     - P12, bank 1 and pilot read in 36
   * - 5
     - 46 to 53
     - P5, bank 0 and pilot read in 43
     - P13, bank 1 and pilot read in 44
   * - 6
     - 54 to 61
     - P6, bank 0 and pilot read in 51
     - P14, bank 1 and pilot read in 52
   * - 7
     - 62 to 69
     - P7, bank 0 and pilot read in 59
     - P15, bank 1 and pilot read in 60
   * - 8
     - 70 to 77
     - R0, bank 0 and pilot read in 67
     - R8, bank 1 and pilot read in 68
   * - 9
     - 78 to 85
     - R1, bank 0 and pilot read in 75
     - R9, bank 1 and pilot read in 76
   * - 10
     - 86 to 93
     - U0, bank 0 write in 96
     - U8, bank 1 write in 97
   * - 11
     - 94 to 101
     - R2, bank 0 and pilot read in 91
     - R10, bank 1 and pilot read in 92
   * - 12
     - 102 to 109
     - U1, bank 0 write in 112
     - U9, bank 1 write in 113
   * - 13
     - 110 to 117
     - R3, bank 0 and pilot read in 107
     - R11, bank 1 and pilot read in 108
   * - 14
     - 118 to 125
     - U2, bank 0 write in 128
     - U10, bank 1 write in 129
   * - 15
     - 126 to 133
     - R4, bank 0 and pilot read in 123
     - R12, bank 1 and pilot read in 124
   * - 16
     - 134 to 141
     - U3, bank 0 write in 144
     - U11, bank 1 write in 145
   * - 17
     - 142 to 149
     - R5, bank 0 and pilot read in 139
     - R13, bank 1 and pilot read in 140
   * - 18
     - 150 to 157
     - U4, bank 0 write in 160
     - U12, bank 1 write in 161
   * - 19
     - 158 to 165
     - R6, bank 0 and pilot read in 155
     - R14, bank 1 and pilot read in 156
   * - 20
     - 166 to 173
     - U5, bank 0 write in 176
     - U13, bank 1 write in 177
   * - 21
     - 174 to 181
     - R7, bank 0 and pilot read in 171
     - R15, bank 1 and pilot read in 172
   * - 22
     - 182 to 189
     - U6, bank 0 write in 192
     - U14, bank 1 write in 193
   * - 23
     - 190 to 197
     - U7, bank 0 write in 200
     - U15, bank 1 write in 201


Cycle map at LANES = 3
======================

Lane 1 issues one cycle after lane 0, and lane 2 two cycles after it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane 0 issues
     - Lane 0
     - Lane 1
     - Lane 2
   * - 0
     - 6 to 13
     - P0, bank 0 and pilot read in 3
     - P6, bank 0 and pilot read in 4
     - P12, bank 1 and pilot read in 5
   * - 1
     - 14 to 21
     - P1, bank 0 and pilot read in 11
     - P7, bank 0 and pilot read in 12
     - P13, bank 1 and pilot read in 13
   * - 2
     - 22 to 29
     - P2, bank 0 and pilot read in 19
     - P8, bank 1 and pilot read in 20
     - P14, bank 1 and pilot read in 21
   * - 3
     - 30 to 37
     - P3, bank 0 and pilot read in 27
     - P9, bank 1 and pilot read in 28
     - P15, bank 1 and pilot read in 29
   * - 4
     - 38 to 45
     - P4, bank 0 and pilot read in 35
     - P10, bank 1 and pilot read in 36
     - idle
   * - 5
     - 46 to 53
     - P5, bank 0 and pilot read in 43
     - P11, bank 1 and pilot read in 44
     - idle
   * - 6
     - 54 to 61
     - R0, bank 0 and pilot read in 51
     - R6, bank 0 and pilot read in 52
     - R12, bank 1 and pilot read in 53
   * - 7
     - 62 to 69
     - R1, bank 0 and pilot read in 59
     - R7, bank 0 and pilot read in 60
     - R13, bank 1 and pilot read in 61
   * - 8
     - 70 to 77
     - U0, bank 0 write in 80
     - U6, bank 0 write in 81
     - U12, bank 1 write in 82
   * - 9
     - 78 to 85
     - R2, bank 0 and pilot read in 75
     - R8, bank 1 and pilot read in 76
     - R14, bank 1 and pilot read in 77
   * - 10
     - 86 to 93
     - U1, bank 0 write in 96
     - U7, bank 0 write in 97
     - U13, bank 1 write in 98
   * - 11
     - 94 to 101
     - R3, bank 0 and pilot read in 91
     - R9, bank 1 and pilot read in 92
     - R15, bank 1 and pilot read in 93
   * - 12
     - 102 to 109
     - U2, bank 0 write in 112
     - U8, bank 1 write in 113
     - U14, bank 1 write in 114
   * - 13
     - 110 to 117
     - R4, bank 0 and pilot read in 107
     - R10, bank 1 and pilot read in 108
     - idle
   * - 14
     - 118 to 125
     - U3, bank 0 write in 128
     - U9, bank 1 write in 129
     - U15, bank 1 write in 130
   * - 15
     - 126 to 133
     - R5, bank 0 and pilot read in 123
     - R11, bank 1 and pilot read in 124
     - idle
   * - 16
     - 134 to 141
     - U4, bank 0 write in 144
     - U10, bank 1 write in 145
     - idle
   * - 17
     - 142 to 149
     - U5, bank 0 write in 152
     - U11, bank 1 write in 153
     - idle


Chain and broadcast
===================

The node adds ``chain_in_data`` to its held partial projection and registers the sum on ``chain_out_data`` in the
same cycle in which ``chain_in_valid`` is high. The partial is loaded once in each projecting slot and then holds
until the next projecting slot loads it, at the earliest in cycle L + 8n + LANES + 7. The spine therefore drives
``chain_in_valid`` into NW in ``CHAIN_START_CYCLE``, and the value reaches NE, SE and SW in the three cycles after.
A slot that does not project leaves the partial unchanged.

The broadcast of subband s must reach the node's port after the chain of s and no later than cycle
``RESIDUAL_START_CYCLE`` - 1 of the slot that runs the residual of s. The node keeps two broadcast sets and fills
them in order of arrival, and the residual of the m-th update after an init uses the m-th broadcast. The spine must
therefore send exactly one broadcast for every projected subband, in the order of projection. ``bcast_subband`` is
not used by the node.

Readout
=======

The node takes a subband into its readout queue in cycle 24n + LANES + 8 of the slot that updated it. It reads the
16 rows in the order antenna 0 to 15, so bank 0 first, one row in each cycle in which the bank is free, with at most
two rows read but not yet offered. Subbands leave in the order of their updates. A row is offered on ``basis_valid``
at the earliest three cycles after its read, and the spine's ready rule lets a node send at most one row every two
cycles.

Pilot writes
============

A beat that is at the port in cycle b is written as four 64-bit words, one in each of the first four cycles from
b + 2 in which no lane reads its pilot buffer. Lanes read a buffer in at most LANES of every 8 cycles, so the words
are written by cycle b + 5 + LANES.

Init slot
=========

An init slot writes the initial row to address a of both banks in cycle 3 + a, for a = 0 to 255, so the last write
is in cycle 258. It clears the readout queue and the order of the broadcast sets in cycle 1. The next slot may start
in cycle 259 (``NODE_INIT_CYCLES``) or later.
