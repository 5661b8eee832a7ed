=========
Interface
=========

The array takes pilot frames from the FFT block on a valid/ready port, sends updated basis rows to the
beamforming-weight block on another, and is configured by software over an AHB-Lite slave. The pilot and basis ports
run on ``clk``, the slave on ``hclk``. The arithmetic, the packing of beats and rows, and the resets' minimum lengths
are given in *Channel-estimation array: specification*.

Top ports
=========

Budgets are the delays outside the array, counted from the mean clock arrival at the array's port registers at each
corner. Every output is driven from a register, and every input goes straight into one.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 13 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1.0 ns in
     - AHB-Lite reset, active low, synchronous to ``hclk``
   * - ``pilot_valid``
     - in
     - 1
     - ``clk``
     - 376 ps in
     - the source offers a beat
   * - ``pilot_ready``
     - out
     - 1
     - ``clk``
     - 376 ps out
     - the array takes the beat offered
   * - ``pilot_sof``
     - in
     - 1
     - ``clk``
     - 376 ps in
     - the beat is beat 0 of a frame
   * - ``pilot_data``
     - in
     - 256
     - ``clk``
     - 376 ps in
     - 8 antennas of 16-bit I and Q
   * - ``basis_valid``
     - out
     - 1
     - ``clk``
     - 518 ps out
     - the array offers a row
   * - ``basis_ready``
     - in
     - 1
     - ``clk``
     - 518 ps in
     - the sink takes the row offered
   * - ``basis_antenna``
     - out
     - 6
     - ``clk``
     - 518 ps out
     - global antenna of the row
   * - ``basis_subband``
     - out
     - 5
     - ``clk``
     - 518 ps out
     - subband of the row
   * - ``basis_data``
     - out
     - 256
     - ``clk``
     - 518 ps out
     - basis row, 8 complex words
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - 1.0 ns in
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - ``hclk``
     - 1.0 ns in
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - 1.0 ns in
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - 1.0 ns in
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - 1.0 ns in
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - 1.0 ns in
     - HBURST, ignored
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - 1.0 ns in
     - HPROT, ignored
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - 1.0 ns in
     - HREADY
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - 1.0 ns in
     - HWDATA
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - 1.0 ns out
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - 1.0 ns out
     - HRESP, 1 for ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - 1.0 ns out
     - HRDATA
   * - ``scan_en``
     - in
     - 1
     - none
     - shift mode
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in scan test, where it holds the reset synchronizers inactive
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``hclk``
     - shift mode
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``hclk``
     - shift mode
     - chain outputs

Pilot input
===========

A beat moves in every cycle in which ``pilot_valid`` and ``pilot_ready`` are both high. The source may raise and drop
``pilot_valid`` as it likes, and only cycles with both high count.

A frame is 256 beats in subband-major order. Beat b carries subband floor(b / 8) and antennas 8(b mod 8) to
8(b mod 8) + 7, and ``pilot_sof`` is high on beat 0 only. The section "Packing" of the specification gives the layout of
a beat.

What happens to a beat depends on the array's state.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - State
     - ``pilot_ready``
     - A beat that moves
   * - core in reset
     - 0
     - none moves
   * - not running, stopping or initializing
     - 1
     - is discarded
   * - running and waiting for ``pilot_sof``
     - 1
     - is discarded, unless it carries ``pilot_sof``, which makes it beat 0 of a new frame
   * - running, within a frame
     - 0 while a beat that has moved waits for its region or node
     - is taken as the next beat of the frame

The array holds at most one beat at the port. ``pilot_ready`` is 0 during a core reset and in the cycle after every
beat that moves, and otherwise it is 1 exactly while the array holds no beat. A discarded beat is let go at once, so
``pilot_ready`` is 1 again in the second cycle after it. A beat that is taken stays until the spine has passed it to
its node, which takes at least 2 cycles, so the port takes at most one beat every 3 cycles. How much longer it stays is
free. It depends on the node's pilot writer, which gives way to the datapath on the pilot buffers, on the hop register
of the north nodes, and on the beat's region, which may still be held from the previous frame of the same buffer. A
source must therefore not expect ``pilot_ready`` in particular cycles within a frame. The rate that it can count on
is the throughput of the section "Throughput and lanes" of the specification, at which no beat waits for a region,
and how long it then waits for its node is free.

The array waits for ``pilot_sof`` after every core reset, after the enable rise that starts it, after every init, and
after a framing error. A subband region can take a beat while it is not held from the previous frame of the same
buffer, and a beat also waits while the node that it goes to is busy writing.

Framing errors set ``STATUS.framing_error``, which stays set until an init or a core reset:

- A beat with ``pilot_sof`` other than beat 0 (an early start) ends the incomplete frame. The subbands of that frame
  that are held are still processed, the subband that is partly received is dropped, and the later subbands of that
  frame are skipped. The beat is taken as beat 0 of the new frame.
- A beat without ``pilot_sof`` after beat 255 is discarded, and so is every beat up to the next ``pilot_sof``.

Every subband whose 8 beats are taken is projected and updated once, and its 64 rows leave the basis port, unless a
stop or a core reset comes first. A stop drops the subbands that are held but not yet projected, and a core reset drops
everything in flight.

Basis output
============

A row moves in every cycle in which ``basis_valid`` and ``basis_ready`` are both high. Once ``basis_valid`` is high it
stays high, with the row unchanged, until the row moves.

Each update of a subband sends 64 rows, one for every antenna. ``basis_data`` is the row after the
update, packed as the section "Packing" of the specification gives. The rows of one node leave in the order of its
updates, rows of different nodes interleave, and the order within an update is free. A testbench should match rows by
(``basis_subband``, ``basis_antenna``). An init sends no rows.

``basis_ready`` may stay low for any time. No row is dropped. While a row of a subband's previous update has not left,
the next update of that subband waits, the whole array stops with it, and ``pilot_ready`` falls once the pilot buffers
are full.

AHB-Lite slave
==============

A transfer is valid when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are high in its address phase. IDLE and BUSY
transfers, and cycles without ``ahb_sel``, get a zero-wait OKAY. ``ahb_burst`` and ``ahb_prot`` are ignored, so a
burst is a sequence of single transfers.

Every valid transfer has one wait state. Write data is sampled in the first data-phase cycle, and read data is
registered and given in the second.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Response
     - Data-phase cycle
     - ``ahb_readyout``
     - ``ahb_resp``
   * - OKAY
     - 1
     - 0
     - 0
   * - OKAY
     - 2
     - 1
     - 0
   * - ERROR
     - 1
     - 0
     - 1
   * - ERROR
     - 2
     - 1
     - 1

A transfer gets ERROR in the cases below, judged on the state in its address-phase cycle. An ERROR write changes
nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Transfer
   * - E1
     - ``ahb_size`` is not a word (3'b010).
   * - E2
     - ``ahb_addr[1:0]`` is not 0.
   * - E3
     - The address is not in the register map (above 0x01C).
   * - E4
     - A write to ``ID``.
   * - E5
     - A write to ``CTRL`` while ``CTRL.enable`` and ``STATUS.running`` differ, that is while the array is still
       starting or stopping. The write data arrives only in the data phase, after the first ERROR cycle, so the
       response cannot depend on it, and every write to ``CTRL`` in this state gets ERROR, also one that would leave
       enable unchanged. Outside E5 such a write gets OKAY and changes nothing.
   * - E6
     - A write to ``BETA``, ``INV_BETA``, ``P_INIT`` or ``THRESHOLD`` while ``CTRL.enable`` or ``STATUS.running`` is 1.
   * - E7
     - A write to ``CMD`` while ``STATUS.core_reset`` is 1.
   * - E8
     - A write to ``CMD`` while ``STATUS.cmd_busy`` is 1.

Every other transfer gets OKAY. A write to ``CMD`` with bit 0 clear still gets ERROR in cases E7 and E8.

Register map
============

Unused bits read 0 and ignore writes. "Config" marks a register that can be written only while the array is disabled
and stopped (E6).

.. list-table::
   :header-rows: 1
   :widths: 8 13 11 8 15 15 30

   * - Offset
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - id
     - 0x4345_4101
     - identifies the block
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - enable
     - 0
     - 1 runs the array, 0 stops it after its closing slot
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - init
     - reads 0
     - 1 requests an init, 0 does nothing
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 6:0
     - see below
     -
     -
   * - 0x010
     - ``BETA``
     - RW, config
     - 15:0
     - beta
     - 0x7999
     - forgetting factor, unsigned, LSB 2^-15 (0.95)
   * - 0x014
     - ``INV_BETA``
     - RW, config
     - 15:0
     - inv_beta
     - 0x435E
     - 1 / beta, unsigned, LSB 2^-14, kept equal to 1 / ``BETA`` by software
   * - 0x018
     - ``P_INIT``
     - RW, config
     - 31:0
     - p_init
     - 0x0100_0000
     - initial diagonal of P, LSB 2^-24 (1.0)
   * - 0x01C
     - ``THRESHOLD``
     - RW, config
     - 31:0
     - threshold
     - 0x0000_4000
     - energy below which P is not divided by beta, LSB 2^-24 (2^-10)

The ``clk`` domain uses its own copies of the four config registers, taken when it sees enable rise. ``hresetn``
resets the config registers only at an edge where ``CTRL.enable`` was already 0 at the edge before, which is the
third edge of the reset at the latest, so they never change while the ``clk`` domain can still copy them.

STATUS
------

``STATUS`` bits other than ``cmd_busy`` and ``core_reset_seen`` are ``clk``-domain values brought over one by one
through synchronizers. Each bit follows its ``clk``-domain value within 7 ns, which is one ``clk`` period on the
crossing path and two ``hclk`` edges in the synchronizer, or three if it resolves late. A read returns the values in
the transfer's address-phase cycle. Writes are OKAY and only
clear ``core_reset_seen``.

.. list-table::
   :header-rows: 1
   :widths: 6 18 11 15 50

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - running
     - RO
     - 0 after ``rst_n``
     - The ``clk`` domain has taken the enable rise and copied the configuration. It stays 1 through inits and falls
       when the stop that follows enable falling has ended. It acknowledges ``CTRL.enable``, and rises within 6 ``hclk``
       cycles of the edge at which a write sets enable.
   * - 1
     - cmd_busy
     - RO
     - 0 after ``hresetn``
     - A command is in its handshake, from the write until the acknowledge has fallen again. Just after ``hresetn`` it
       can read 1 while the acknowledge of a command from before the reset falls, up to the sixth ``hclk`` edge after
       the reset's first edge.
   * - 2
     - core_reset
     - RO
     - 1 during ``rst_n``
     - The ``clk`` domain is in reset. It rises within 9 ns of ``rst_n`` falling and falls within 12 ns of ``rst_n``
       rising.
   * - 3
     - core_reset_seen
     - W1C
     - 0 after ``hresetn``
     - Set whenever core_reset is 1. Write 1 to clear it. A set in the same cycle as the clear wins.
   * - 4
     - initializing
     - RO
     - 0 after ``rst_n``
     - An init is being carried out, from the end of its stop, through the wait for rows to leave, to the end of the
       init slot.
   * - 5
     - init_pending
     - RO
     - 1 after ``rst_n``
     - An init is owed and its init slot has not started. It is set by every core reset and by a command.
   * - 6
     - framing_error
     - RO
     - 0 after ``rst_n``
     - A framing error has occurred since the last init or core reset.

Command handshake
=================

You request an init by writing 1 to ``CMD``. The write gets OKAY when no command is busy and the core is out of reset,
and ``cmd_busy`` then reads 1. While the array is stopped, it records the init as pending and acknowledges at once,
and the init runs at the next enable rise. At once means that ``cmd_busy`` falls within 11 ``hclk`` cycles of the
edge at which the write sets the request. While it is running, the array stops after its closing slot, waits until
every row of earlier updates has left the basis port, runs the init slot, clears ``framing_error`` and acknowledges. It
then resumes and waits for ``pilot_sof``. If enable has fallen by the end of the closing slot, the array acknowledges
at once, stops, and keeps the init pending for the next enable rise. A command that arrives while an init is pending
is served by it, and one that arrives during an init slot gets an init of its own after it. ``cmd_busy`` falls once
the handshake has returned to idle, and you may then write the next command.

You change the configuration by clearing ``CTRL.enable``, waiting until ``STATUS.running`` reads 0, writing the config
registers, and setting ``CTRL.enable`` again. The array copies the new values when it sees enable rise.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - an AHB write and a status change in the same cycle
     - The write is judged on the status in its address-phase cycle. A write refused because ``running`` or
       ``cmd_busy`` had not yet fallen can be repeated.
   * - a write that clears ``core_reset_seen`` and a new core reset seen in the same cycle
     - The set wins and the bit reads 1.
   * - a ``CTRL`` write and ``running`` changing
     - ``running`` changes only after enable has changed, so the address-phase value decides safely. Setting enable
       before the closing slot has ended gets ERROR (E5).
   * - a ``STATUS`` read and two bits changing together
     - Each bit crosses on its own, so the two can be seen one ``hclk`` cycle apart.
   * - a pilot write and a datapath read of the same subband region
     - Cannot happen. A region is freed only after the residual of its subband has read it, beats are written only
       into free or filling regions, and the datapath reads only held ones.
   * - a pilot write and a datapath read of other regions in one buffer macro
     - The datapath goes first and the pilot write waits, so ``pilot_ready`` may fall.
   * - the readout and the datapath on one bank
     - The datapath goes first and the readout waits.
   * - a command written during a core reset
     - ERROR (E7).
   * - a command written within the synchronizer delay after a core reset starts
     - OKAY. The request is then cleared, and the init that follows every core reset serves it. ``core_reset_seen``
       shows the reset.
   * - a command written while a command is pending
     - ERROR (E8).
   * - ``hresetn`` within a few ``clk`` cycles of an enable rise
     - The ``clk`` domain either copies the config registers whole, with the values written before the reset, or does
       not copy them. If it copied, ``STATUS.running`` rises and falls again as the array starts and stops. After the
       reset ``CTRL`` reads 0 and every config register reads its reset value. The values in use stay the ``clk``
       domain's copies until the next enable rise.
   * - ``hresetn`` while a command is in its handshake
     - The request is cleared. A command that the ``clk`` domain has already taken still runs, and one it has not taken
       is dropped. ``init_pending`` and ``initializing`` show which.
   * - a command written just after ``hresetn``
     - ERROR (E8) until the acknowledge of a command from before the reset has fallen.
   * - an init while rows still wait to leave
     - The init waits until every row has left, because the init slot overwrites them.
   * - enable falling during an init
     - Once the array waits for rows or runs the init slot, the init completes and is acknowledged, and the array
       then stops instead of resuming. If enable falls during the closing slot before it, the init stays pending.
   * - an early ``pilot_sof`` while the other buffer's subband 0 is still held
     - The new frame's first beat waits with ``pilot_ready`` low until that region is freed.
   * - ``rst_n`` and ``hresetn`` together
     - The order of release is free. The array is idle with an init pending until you set enable.

Node ports
==========

The node ``ce_node`` has all its ports on the spine-facing edge. It registers every input at its port before use and
drives every output from a register, except the chain, which passes from ``chain_in`` through the adder into the
``chain_out`` registers in one cycle. The port budgets are derived in the document *Node port budgets*.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the spine's reset register
   * - ``node_index``
     - in
     - 2
     - strap: NW 0, NE 1, SE 2, SW 3
   * - ``pilot_valid``
     - in
     - 1
     - one beat for this node, which the node must take. The node must not get a beat while it still writes the
       previous one. The spine sends a beat only while it sees ``pilot_ready`` high, and not in the 4 cycles after its
       previous beat to a south node, or the 6 cycles after one to a north node, whose beat and ready pass a hop
       register.
   * - ``pilot_sof``
     - in
     - 1
     - frame start, sent to each node with its own first beat of the frame (beat 2n of subband 0). The node switches
       pilot buffers on it, with or without ``pilot_valid``, and counts its beats from it. After an early start of
       frame the spine sends a start-of-frame beat to every node that had no beat of the ended frame, so the four
       nodes keep the same buffer parity.
   * - ``pilot_ready``
     - out
     - 1
     - every beat taken is written into the buffer. It is low from the second cycle after a beat until that beat is
       written.
   * - ``pilot_data``
     - in
     - 256
     - the beat
   * - ``bcast_valid``
     - in
     - 1
     - one-cycle pulse with the broadcast of one subband
   * - ``bcast_subband``
     - in
     - 5
     - subband of the broadcast, not used by the node. The spine sends one broadcast for every projected subband, in
       projection order, and the node fills its two broadcast sets in the order they arrive.
   * - ``bcast_data``
     - in
     - 512
     - y16 and g16 of the subband
   * - ``slot_start``
     - in
     - 1
     - one-cycle pulse that starts a slot
   * - ``slot_project``, ``slot_update``, ``slot_init``
     - in
     - 1
     - the slot's phases, valid with ``slot_start``
   * - ``slot_parity``
     - in
     - 1
     - pilot buffer of the subband to project
   * - ``slot_subband``
     - in
     - 5
     - subband to project
   * - ``chain_in_valid``
     - in
     - 1
     - the chain value arrives (from the spine at NW, from the previous node elsewhere)
   * - ``chain_in_data``
     - in
     - 320
     - chain value
   * - ``chain_out_valid``
     - out
     - 1
     - the sum leaves, one cycle after ``chain_in_valid``
   * - ``chain_out_data``
     - out
     - 320
     - chain value plus this node's partial projection
   * - ``basis_valid``
     - out
     - 1
     - the node offers a row
   * - ``basis_ready``
     - in
     - 1
     - the spine takes the row offered in this cycle. The spine never raises it in two consecutive cycles, because the
       node sees it one cycle late through its port register.
   * - ``basis_index``
     - out
     - 9
     - {subband, local antenna} of the row
   * - ``basis_data``
     - out
     - 256
     - the row
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL until stitched
