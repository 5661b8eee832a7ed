Node views against flat timing
==============================

Release 1.1 signed off the top with the node's timing views at +23.1 ps of setup at SS, while flat timing of the same
layout, with the node's netlist and SPEF in all four copies, found +1.4 ps (+0.6 ps reassembled). This record compares
the two analyses pin by pin on the build of release 1.1, names the cause of each difference and gives the fixes of
release 1.2. Every figure here was measured on a build of commit 923284e (the release run's build, whose layouts are
those of 1.1) with the scripts of this record, unless it names the 1.2 build.

Method
------

``scripts/view_correlation.tcl`` loads the array twice on the same top netlist, top SPEF (the flow's extraction) and
mode constraints: once with the node's Liberty view of the corner, as the top's sign-off and chip integration time it,
and once flat, with the node's netlist and SPEF in each copy, as ``make ce_array-flat_timing`` does. For every pin of
the four node copies it writes the worst slack of the paths through that pin: setup at SS and hold at FF in the
functional mode, and hold at FF in the shift mode, for the frozen and the reassembled assembly. At the clock pin, flat
timing also passes the node's own register-to-register paths, which no view holds (the node's own sign-off times
them), so there both analyses take the worst slack of the paths that cross the node's edge.
``scripts/view_correlation.py`` compares them by pin group. "Kinder" means that the view's slack is larger than flat
timing's, "harsher" the reverse. The path excerpts below come from ``scripts/view_correlation_paths.tcl`` (``make
ce_array-view_correlation_paths``), run on the 1.1 build with the constraints of 923284e.

First finding: the worst flat path does not cross a node pin
------------------------------------------------------------

The worst flat setup path of release 1.1 runs from the array's input port ``basis_ready`` into the spine's basis
merge, not from a node's basis outputs. The top's own sign-off reports its worst ``clk`` path (+23.1 ps) on the same
path, to the same register; the flow's SPEF gives +18.5 ps for it, the sign-off's own extraction 4.6 ps more. The
two flat and view analyses differ only in the clock arrival that the input delay counts from:

.. code-block:: text

  views, release 1.1 layout                          flat, release 1.1 layout
  Startpoint: basis_ready (input port clocked by clk) Startpoint: basis_ready (input port clocked by clk)
  Endpoint: u_spine.u_basis.basis_subband[2]$_DFFE_PP_ (the same)
   407.3  407.3   clock network delay (propagated)    424.4  424.4   clock network delay (propagated)
   518.0  925.3 ^ input external delay                518.0  942.4 ^ input external delay
          1219.0   data arrival time                        1236.1   data arrival time
   347.2 1288.2   clock network delay (propagated)    347.2 1288.2   clock network delay (propagated)
          1237.5   data required time                       1237.5   data required time
            18.5   slack (MET)                                 1.4   slack (MET)

Cause 1: the port budgets counted from two references
-----------------------------------------------------

The array's constraints count every port delay from the mean clock arrival at its registers (``at_mean_arrival``).
The top's sign-off, and the hand-off constraints that ``make handoff`` resolves from the same session, see the nodes
as macros and take the mean of the top's 6,645 own registers (``u_spine.u_ctrl.threshold[20]``, 407.3 ps late at
SS). Flat timing also saw the 28,952 registers of the nodes, which at SS came 18.3 ps after the spine's on the mean
of early and late arrival (400.7 against 382.4 ps, from ``make ce_array-flat_clock_check``), and so counted from a
register 17.1 ps later. Every input path was 17.1 ps tighter flat than in the views at SS, every output path as much
looser, and at FF 10.5 ps. At the node pins this showed only where a path starts or ends at an array port: the scan
inputs were 17.1 ps kinder in the views at SS, and the scan outputs 10.5 ps kinder at FF.

Fix: the flat loader defines a procedure that takes the same mean as the sign-off, over the registers outside the node
copies, and the array's constraints call it instead of the sign-off's when it exists. Flat timing then picks the
register that the hand-off constraints name, at both corners (``threshold[20]`` at SS, ``g_im[4][12]`` at FF). On
the 1.1 build, flat setup at SS becomes +18.5 ps in both assemblies, and the scan pins agree within 0.1 ps.

Cause 2: the view's input is a lumped capacitance
-------------------------------------------------

With the references equal, the views were kinder than flat timing at no pin by more than 2.2 ps, but for the
broadcast slot inputs, whose hold slack was up to 6.5 ps kinder at FF and whose setup slack up to 7.6 ps harsher at
SS. The slot buses run from the scheduler's registers to all four nodes through two slew buffers, and inside each node
a long wire leads from the pin to its port buffer:

.. code-block:: text

  hold at FF into u_node_ne through slot_subband[0], release 1.1 layout
  views                                                flat
  load_slew70269/Y (BUFx2)   35.2  353.2 v             load_slew70269/Y (BUFx2)   30.9  345.9 v
  u_node_ne/slot_subband[0]   4.6  357.8 v             u_node_ne/input1102/A      17.1  363.0 v  (slew 69.4)
   124.3  clock network delay to u_node_ne/clk          u_node_ne/input1102/Y      30.3  393.3 v
    85.0  library hold time                             slot_subband_port[0]/D      1.5  394.9 v
                                                         250.8  clock network delay to the register
                                                           2.1  library hold time
         151.2   slack (MET)                                   144.7   slack (MET)

The view holds the pin as 12.2 fF of lumped capacitance, so the top's driver sees the whole wire inside the node
without its resistance: its delay comes out 4.3 ps longer than with the wire's resistance shielding it, and the hold
check kinder. A Liberty view can't carry
the wire's resistance.

Fix: a guard band. The views' constraints set 7 ps, sized from the largest measured difference (6.5 ps), and
``flow/abstract.tcl`` adds it to every hold constraint of the 1,111 data inputs in all three views. The slot inputs'
setup differences are harsher and stay.

Candidates read and found not to differ
---------------------------------------

- Derates: the views' arcs carry no derate, and the top's 5% derates act on the node cell once. At the view's
  ``basis_valid`` arc (422.5 ps at the pin's slew and load at SS), setting the node cell's derate to 1.0 raises the
  slack by 20.1 ps, which is the 5% of a 402.4 ps arc, and the flat slack agrees with the derated view within 0.5 ps.
- Clock arrival inside the node against the view's clock pin: the views' clock-to-output and setup arcs include the
  node's tree from the pin at the pin's slew, and the output pins agree within 1.4 ps at SS and 1.2 ps at FF.
- Reconvergence pessimism: both analyses credit the top's trunk up to the node's clock pin alike (10.7 ps on the slot
  paths above in both).
- The corner of each view: the fast view has the fast clock-to-output (the node's views are written one corner in a
  session) and the hold differences at the outputs stay within 0.6 ps.
- Load and slew dependence of the output arcs: within 1.4 ps at every output group.

Crossing paths and the clock offset
-----------------------------------

In release 1.1 the spine's registers came 18.3 ps before the nodes' at SS and 12.8 ps at FF, on the mean of early and
late arrival. The balance loop had compared the spine's late arrival with the nodes' mean of early and late, so the
derate put the spine 14 ps later than it was, and it stopped within 30 ps of equal means. The worst crossing paths
of the 1.1 layout, flat:

.. code-block:: text

  setup at SS, out of a node:  u_node_se/u_readout.basis_valid -> u_spine.u_basis.south_valid   +148.2 ps
  setup at SS, into a node:    u_spine.u_gain.g_re[5][4] -> u_node_se/u_bcast.set_one[420]       +110.0 ps
  hold at FF, out of a node:   u_node_se/u_readout.basis_data[65] -> u_spine.u_basis.south_row[65]  +57.4 ps
  hold at FF, into a node:     u_spine.u_pilot.south_data[122] -> u_node_se/u_writer.entry[122]     +33.1 ps

Setup has over 100 ps to spare both ways, so the offset is set by hold: the paths into the nodes held 24 ps less
than those out of them. Release 1.2's balance loop measures both means midway between early and late, as the
sign-off does, and balances the worst crossing hold slack each way within 10 ps, keeping the crossing setup slack
over 50 ps; the chain, scan, clock and node index pins are left out. Its trace on the 1.2 layout:

.. code-block:: text

  before balance: spine 380.9 ps, nodes 399.8 ps, offset -18.8 ps; setup in 136.7, out 66.4; hold in 24.4, out 60.1
  stage 1, BUFx2: offset  1.5 ps; hold in 35.0, out 48.0      stage 1, BUFx3: offset -1.4 ps; hold in 33.7, out 49.6
  stage 1, BUFx4: offset  7.6 ps; hold in 38.9, out 43.8      stage 1, BUFx6f: offset -4.5 ps; hold in 32.3, out 51.2
  stage 1, BUFx8: offset  4.8 ps; hold in 37.7, out 45.2
  kept BUFx4 before the spine's root: offset +7.6 ps at SS, hold in 38.9, out 43.8 ps

These are placement figures before repair. *Release 1.2* gives the routed ones.

The workarounds of release 1.1
------------------------------

- The node's mean register arrival file stays. Chip integration needs it for the node's 30 ps minimum input delay,
  which counts from that arrival, and the top's ECO stage reads it. It does not stand in for a view's error.
- The top's ECO buffers on node inputs that arrive less than 2 ps after that budget stay. The minimum input delay is a
  budget of the node, not a check that the views can carry: a view's hold check at a pin allows for the slack inside
  the node, so it passes an input that comes before the budget, with or without the guard band. Release 1.1 put no
  such buffer in, and neither does 1.2 (*Release 1.2*), but the step holds the top to the budget if a later layout
  delivers an input early; ``make ce_array-flat_input_arrival`` checks the result flat.

The check
---------

``make ce_array-view_correlation`` and ``make eco-array-view_correlation`` run the comparison as own checks of
``make signoff`` and of ``make handoff``. On the 1.1 build as it was (views without the guard band, flat timing with the
nodes' registers in the port reference) it fails with 118 failures: the scan pins and the slot inputs in both
assemblies. ``make ce_array-view_correlation_selftest`` shows it failing on a view whose ``basis_valid`` arc is 20 ps
shorter. On the 1.1 build with both fixes it passes: the views are nowhere more than 0.7 ps kinder than flat timing,
and at most 7.7 ps harsher.
