Hold buffers and repair cells of release 1.0
============================================

Release 1.0 spent 20,616 cells on hold repair and 17,268 on other repair. This record reads the paths behind each
class on a clean build of commit 8326b66, whose layouts equal those signed off at 8111d9e, and names the cause and
the fix of each. The node's paths were read on its clock-tree checkpoint (``4_1_cts``), before any hold repair, with
``make ce_node-probe PROBE=scripts/hold_causes.tcl``, which lists every end below the repair's 10 ps margin at FF.
The routed layouts were read with ``make LEVEL-count_cells`` and ``scripts/repair_cells.py``.

Node hold buffers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Class
     - Buffers
     - Ends under the margin before repair
     - Cause
   * - after an input port
     - 1,743
     - 1,024 ``bcast_data`` (mean -16.0 ps), 256 ``pilot_data`` (-17.0 ps), 278 ``chain_in_data`` (-1.4 ps), 4 more
     - minimum input delay 0, against a top that delivers these inputs 50 ps or more after the node's clock
   * - on a scan link
     - 1,587
     - 1,032 links (mean +7.0 ps, worst -3.5 ps)
     - the serpentine order puts consecutive flops on different clock leaves, up to 29 ps apart, and the repair
       padded ends that met the margin
   * - before an SRAM input (at the pin or through logic)
     - 341 + 617
     - about 350 write data, address and enable pins (worst -20.2 ps)
     - the macro's 50 ps hold at every corner, against a register, a gate and a short wire (about 60 ps)
   * - on paths to registers
     - 438
     - none
     - added on global routes, after setup repair had resized 3,157 cells for 14 failing ends

An input path at FF, with the minimum input delay of 0 counted from the node's mean clock arrival (113.1 ps):

.. code-block:: text

   0.0  113.1 v input external delay
  13.2  127.0 v input513/Y (BUFx2_ASAP7_75t_R)
   0.1  127.1 v u_bcast.set_zero[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.3  134.7 ^ u_bcast.set_zero[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.0  142.7   clock uncertainty
   5.8  148.5   library hold time
        -21.4   slack (VIOLATED)

The flat timing of both 1.0 assemblies (``make ce_array-flat_input_arrival``, ``make eco-array-flat_input_arrival``)
measured the earliest arrival at every node input at FF against the node's mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Pins (four nodes)
     - Earliest, frozen top
     - Earliest, reassembled top
   * - ``pilot_data``
     - 1,024
     - 50.4 ps
     - 50.3 ps
   * - ``rst_n``
     - 4
     - 51.7 ps
     - 51.6 ps
   * - ``chain_in_data``, ``chain_in_valid`` (from the neighbouring node's chain register)
     - 964
     - 55.6 ps
     - 56.3 ps
   * - ``basis_ready``
     - 4
     - 79.7 ps
     - 79.6 ps
   * - ``bcast_data``
     - 2,048
     - 90.1 ps
     - 90.0 ps
   * - ``slot_*``, ``bcast_valid``, ``pilot_sof``, ``pilot_valid``
     - 56
     - 93.5 ps
     - 93.4 ps
   * - ``scan_in`` (budget in percent of the period, left at 0)
     - 16
     - 50.2 ps
     - 51.3 ps

The northwest node's ``chain_in_data``, ``bcast_subband``, ``node_index`` and ``scan_en`` carry constants or case
analysis and have no arrival. The node's inputs now have a minimum input delay of 30 ps, 20 ps under the earliest
arrival, as *Node port budgets* derives.

A scan link whose capture flop sits on a later leaf than its launch flop:

.. code-block:: text

  112.9 ^ u_readout.basis_data[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   leaf behind u_readout.u_output_gate
  150.6 v u_readout.basis_data[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  150.7 v u_bcast.broadcast_word[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
  141.9 ^ u_bcast.broadcast_word[24]$_DFF_P_/CLK                       leaf clkbuf_leaf_17_clk
    8.0   clock uncertainty, -2.8 reconvergence, 7.1 library hold time
   -3.5   slack (VIOLATED)

On the first layout of this release the four chains changed leaf at 3,650 of their 7,238 links. Stitching stays after global placement,
where the scan check reads the order, and the clock-tree stage now walks each chain again leaf by leaf
(``flow/scan_order.tcl``), keeping each chain's flops, length, scan-in buffer and scan-out cell.

The repair's own behaviour added the rest. On global routes the node's setup repair sized every cell for slack and
area, most on paths that met, and hold repair then padded every end near the margin:

.. code-block:: text

  [INFO RSZ-0051] Resized 3157 instances: 968 up, 0 up match, 746 down, 1443 VT
  [INFO RSZ-0046] Found 98 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% |   1.936 |   0.000 | slot_subband_port\[3\]$_DFF_P_/D
  final |     540 |     867 |            0 |    +0.6% |  11.170 |   0.000 | partial\[223\]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 867 hold buffers.

The worst end was 1.9 ps above 0 and 8.1 ps under the margin, and 867 buffers went in. Setup repair on global routes
now changes only the cells of failing paths, and hold repair only pads ends that miss the margin (the layout tool's
options, in ``tools/``).

Top repair cells
----------------

The top's 11,592 other repair cells, sorted by ``scripts/repair_cells.py`` and by the stage logs:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Kind
     - Cells
     - Nets served
   * - buffers kept from the timing-driven placer's trial repair (slew, load, fan-out and timing)
     - 9,709
     - nets into the nodes (``bcast_data`` 3,366 and ``pilot_data`` 1,631 of all repair cells on these nets) and
       the spine's own logic
   * - setup repair after placement and on global routes, net of removals
     - 559
     - the gain engine's and the basis merge's late paths
   * - slew, load and long-wire repair after placement (``load_slew``, ``max_length``)
     - 731
     - 574 on nets into the nodes, the rest in the spine
   * - logic rebuilt by setup repair (``remap``)
     - 264
     - the spine's late paths
   * - ties given to each load (fan-out)
     - 329
     - constant inputs of the spine

The placer reported the trial repair as 15% of the movable area:

.. code-block:: text

  [INFO GPL-0107] Timing-driven: repair_design delta area: 839.604 um^2 (+15.23%)
  [INFO GPL-1013] Total timing-driven delta area: 875.31 (+15.88%)

The top's placement now leaves those trial buffers out (``PLACE_KEEP_RESIZE_OVERFLOW`` = 0), and repair after
placement buffers what the final places need. The nets into the nodes run 150 to 300 um from the spine to four node
edges, so most of their repeaters stay: at placement, without the trial buffers, slew, load and long-wire repair still
found 2,249 slew, 1,218 load and 1,674 long-wire misses and put in 5,370 buffers.

Top hold buffers
----------------

Of the top's 1,712 hold buffers, 710 sit behind the array's pilot inputs (50 right after the ports and 660 after the
pilot input's first gates, for 256 ends whose minimum input delay is the array's budget of 0), 626 before the P
memory's inputs (the macro's 50 ps hold), 264 on scan links and 112 on the spine's other short paths. The array's port budget is the chip's to give, so that class stays. The top's chains
pass through the nodes, and its scan links were not ordered again in this release.

Fixes and their effect
----------------------

Each fix was judged on a layout run, read at the node's clock tree and global route, before the next one went in. With the 30 ps
minimum input delay and the chains ordered by leaf (commit d2e79cf), the ends under the margin at the node's clock tree
fell from 2,949 to 395: 344 write data pins of the SRAMs, 19 ``bcast_data`` ends within 1.4 ps of the margin, 17 scan
links and a few SRAM address and enable pins. The routed node still had 1,723 hold buffers, 817 of them from one hold
repair on global routes that padded 12 ends. With hold repair kept to the ends that miss (commit 3e7eee8), the node had
775. The lane row select change (commit 6b9e588) then gave a different placement, with 1,111. The late change's own
hold repair had the same fault; section *Late change* of the plan gives its first and second runs.

The layouts of commit 04bc7a6, which the record runs of release 1.1 signed off, counted with
``make LEVEL-count_cells``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Node, 1.0
     - Node, 1.1
     - Top's own, 1.0
     - Top's own, 1.1
   * - hold buffers
     - 4,726
     - 888
     - 1,712
     - 1,683
   * - after an input port
     - 1,743
     - 1
     - 50
     - 164
   * - before an SRAM input, at the pin or through logic
     - 341 + 617
     - 378 + 466
     - 180 + 446
     - 23 + 717
   * - on a scan link
     - 1,587
     - 36
     - 264
     - 74
   * - other
     - 438
     - 7
     - 772
     - 705
   * - other repair cells
     - 1,419
     - 1,264
     - 11,592
     - 9,793
   * - logic from synthesis
     - 16,522
     - 16,369
     - 27,539
     - 26,084
   * - cells as placed, taps and fill apart
     - 32,606
     - 28,460
     - 48,527
     - 45,263
   * - the array as placed
     - 178,951
     - 159,103
     - -
     - -

The classes that stay, and why:

- Before the SRAM inputs (844 in each node, 740 at the top): the macros' timing view asks 50 ps of hold at every
  corner, against a register, a gate and a short wire of about 60 ps, with the 10% early derate of a typical-only view.
  The clock structure stays in this release, so the SRAMs are not clocked earlier than their registers.
- The top's pilot inputs (164 after the ports and most of the 684 after the first gates, where the 1.0 trace put
  them): the array's own input budget, whose minimum delay of 0 is the chip's to give.
- The top's scan links (74): the top's chains pass through the nodes and were not ordered by leaf.
- The top's repair cells (9,793): 4,580 repeat the nets into the nodes over their 150 to 300 um runs, for slew and
  load, 4,884 buffer or rebuild the spine's own paths, and 329 are ties. Without the placer's trial buffers, repair
  after placement on the 7913497 layout found 2,085 slew, 1,214 load and 1,463 long-wire misses and put in 5,277
  buffers.
