===========
Release 1.0
===========

Release 1.0 is ``make signoff`` on a clean checkout of commit 8111d9e, which built the frozen and the ECO assemblies
and signed off all four configurations with the release bars. The frozen top in it was laid out again for the
register-file change of finding T1 and signed off first at commit 4e28663.

Top re-closure with the T1 change
=================================

The register file now resets its configuration only once ``enable`` has been 0 at two ``hclk`` edges, which adds a
register and its logic to the spine, so the top was laid out again from synthesis. Two more changes went into that
layout. The flow's constraints bound ``scan_en`` and ``test_mode`` by the 10 ns shift period, because neither
sign-off mode times a path from them and the functional period had repair spend cells on ``scan_en`` into the nodes.
The 95 AHB-Lite and ``hclk`` pins were gathered into an 11 um span at the west channel's mouth, because spread over
120 um the pins facing the nodes reached the channel through the 1.08 um strip west of the nodes and left routing
violations there. The top's routing ECO also reruns the detailed route, up to three rounds, while violations are
left.

``make signoff`` at 4e28663 passed at both levels, with the node's GDS byte-identical to that of 7e9241b.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top figure
     - 7e9241b
     - 4e28663
   * - sign-off setup at SS, hold at FF (ps)
     - +23.5, +12.1
     - +51.0, +11.2
   * - flat setup at SS, hold at FF (ps)
     - +17.5, +6.4
     - +25.6, +6.4
   * - flat clock insertion, skew at SS (ps)
     - 445.1, 42.0
     - 433.1, 44.8
   * - top's share, pin to node clock pin (ps)
     - 203 to 211
     - 199.3 to 205.9
   * - top's own hold buffers
     - 4,340
     - 1,712
   * - top's own other repair cells
     - 10,189
     - 11,592
   * - top's own cells as placed, taps and fill apart
     - 49,405
     - 48,527
   * - die area (um2)
     - 124,429
     - 124,429

Release run
===========

``make signoff`` ran on a clean checkout of commit 8111d9e with an empty build folder and six cores a run, and
took 71 minutes. It built the frozen node and top to GDS, ran the own checks, made the node ECO on the frozen node's
routed database and reassembled the top, ran the ECO's own checks and the pin comparison, and then signed off the
nodes side by side and the tops side by side. The frozen node's GDS (md5 c51fb05c...) and the top's DEF (md5
4338eff7...) are those of 4e28663.

Every run applied the release bars, which compare each recorded figure with ``runs/signoff.csv`` and allow nothing
open. The frozen figures there were written at 4e28663, the ECO node's and the reassembled array's at 3e9095a::

   SIGNOFF PASS ce_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ce_node_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ce_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ce_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of the ECO configurations' runs::

   ce_node_eco   PASS  frozen       7 of 7 items passed
                 PASS  goals        5 of 5 items passed
                 PASS  record       17 of 17 items passed
                 goals cells_added 2253 (at most 2700), cells_removed 2167 (at most 2475),
                       cells_resized 9 (at most 275), nets_rerouted 6033 (at most 6600)
                 setup/func/SS 0.035205 ns, g_lane[0].u_lane.operand_b_re[2]$_DFF_P_/QN
                       to g_lane[0].u_lane.u_mult.im_re_low[16]$_DFF_P_/D
   ce_array_eco  PASS  frozen       7 of 7 items passed
                 PASS  levels       1 of 1 items passed
                 PASS  goals        5 of 5 items passed
                 goals cells_added 0 (at most 0), cells_removed 0 (at most 0), nets_rerouted 0 (at most 0)
                 drop/VDD 1.606 % (at most 2), drop/VSS 1.5277 % (at most 2)

The own checks in the same run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Frozen
     - ECO
   * - flat timing, func at SS, setup (ps)
     - 25.6
     - 25.6
   * - flat timing, func at FF, hold (ps)
     - 6.4
     - 10.2
   * - flat clock insertion, skew at SS (ps)
     - 433.1, 44.8
     - 433.2, 44.8
   * - top's share at SS (ps)
     - at most 205.9
     - at most 205.9
   * - node insertion, skew at SS (ps)
     - 219.4, 22.4
     - 219.5, 22.5
   * - SLVT share
     - 0% of 178,951 cells
     - 0% of 179,295 cells
   * - worst chain hop, flat setup at SS (ps)
     - 167.6 (see below)
     - 98.7
   * - pin comparison, frozen against ECO node
     - -
     - pass, 19,906 changed loads and limits

The bench assertions (``bench_checks: 0 failing runs``), the four-state reset check, both scan shift checks, the
power feed points and the cell counts passed as well. The self-tests in the run, of the ECO node's clock and SLVT
checks, the except list and the pin comparison, failed on their bad inputs as they must; the moved pin gave::

   pin_compare: chain_in_valid moved up by 0.096 um, which must fail
   FAIL: 2 differences

The other checks' self-tests are not part of ``make signoff``. They run from their own targets, and some in CI.
``make handoff`` then collected the views of both assemblies from the same build into 61 files with a
``MANIFEST``, which names commit 8111d9e and both top sign-off runs as PASS (see *Integration notes*). The frozen
and the ECO node's abstracts have the same SHA-256 there.

``make signoff`` measures the chain hops of the reassembled array only. The frozen array's figure was measured on the
release build after the run, with the same target pointed at the frozen node (``make LEVEL=ce_array
ECO_STAGES=flow/ce_array_eco.mk eco_chain_hops``), and equals the one in *Node ECO*. No sign-off check was left out.
