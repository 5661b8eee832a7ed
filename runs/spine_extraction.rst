==============================================
Spine multiplier path: flat timing and sign-off
==============================================

In release 1.2, flat timing gave the spine's worst multiplier path, into
``u_spine.u_gain.g_mult[1].u_mult.product[48]``, +16.7 ps of setup at SS, while the top's sign-off had it among
neither its five worst paths nor below +26.8 ps. The sign-off's own timing report gives +31.2 ps for that endpoint,
so the difference is 14.5 ps. The path was timed on the release build of 86e1405 at SS in the functional mode,
with the same netlists, libraries and constraints throughout, changing one input at a time. The probes were scratch
scripts that load the array as ``scripts/flat_load.tcl`` does and report the one path with both clock trees in
full. They were not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Timer and nodes
     - Flow's SPEF
     - Sign-off's SPEF
   * - layout tool, flat (as ``make ce_array-flat_worst_paths``)
     - +16.7 ps
     - +26.9 ps
   * - layout tool, top alone, nodes by their slow view
     - +16.7 ps
     - +26.9 ps
   * - layout tool, top alone, each gate input timed alone
     - +20.2 ps
     - +31.2 ps
   * - OpenSTA, top alone
     - +20.3 ps
     - +31.2 ps, the sign-off's figure

Two causes add up, and neither lies in the project's flat timing.

The larger, 10.2 to 11.0 ps, is extraction. The flow's SPEF puts 6 to 29% more capacitance on the path's short data
nets than the sign-off's extraction does with the same rules, while their resistance agrees within 3%. Over the
whole top the median ratio of the sign-off's net capacitance to the flow's is 0.89, and the total is 5.3% lower.
On the path's first full adder the load falls from 3.36 to 3.25 fF and the stage from 140.1 to 136.8 ps, and the
arrival at the multiplier's carry-save output is 8.1 ps earlier in the sign-off.

The smaller, 3.5 to 4.3 ps, is the layout tool's timer, which by default times two inputs of one gate that share a
net as switching together. On this path two gates have such inputs (``_45443_``, an OA331, and ``_45461_``, an
AO331), which add 5.7 ps in the branch that it reports as worst. OpenSTA, which the sign-off runs, times each input
alone, and the layout tool gives the same slack within 0.1 ps when told to do so.

Derates (5% on cells and nets both ways), pessimism removal (on, same pin), constraints, clock arrivals and libraries
are the same in both. Flat timing equals the top alone on this path within 0.001 ps, so the nodes do not touch it.

The stages that differ most, flat (layout tool, flow's SPEF) against sign-off:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Flat
     - Sign-off
     - Difference
   * - launch clock at ``partial[7][6]``
     - 437.9
     - 437.3
     - -0.6
   * - arrival at ``_45441_/Y``
     - 1002.1
     - 994.0
     - -8.1
   * - ``_45461_`` output
     - 1141.3
     - 1127.3
     - -14.1
   * - data arrival
     - 1280.1
     - 1264.8
     - -15.3
   * - capture clock at ``product[48]``
     - 379.3
     - 377.3
     - -1.9
   * - pessimism removal
     - +38.4
     - +39.8
     - +1.3
   * - slack
     - +16.7
     - +31.2
     - +14.5

Flat timing stays as it is. It is the more pessimistic of the two on this path, in its extraction and in its model
of joint inputs, and no reference extractor on this machine tells which extraction is closer to the wires. The
sign-off's extraction and its command are left as they are.

The comparison also showed that the sign-off's extraction gives the top's clock trunk, whose long runs are 0.16 um
wide on M6 and M7, about 3.4 times the flow's resistance and 0.6 times its capacitance (``clk_trunk_entry_out``: 1,732
against 504 ohm, 15.9 against 26.6 fF), as if the wider wire were not credited. That puts the trunk 3 to 5 ps later in
the sign-off. On this path launch and capture share the trunk and the difference cancels. Its effect on the 595 ps
insertion limit was not examined; the flat clock check, on the flow's SPEF, gave 452.1 ps.
