Spare cells in the base and the 60 fps grade
============================================

The layouts of releases 1.0 and 1.1 had no spare cells, so a functional
change after the base layers would have needed new masks throughout. The
stage ``flow/spares.tcl`` now runs between the power grid and placement. It
finds the standard-cell regions from the macro columns, lays a grid of its
own over each, and places a two-row island of spares, legal and firm, on the
free sites nearest each grid point (specification, section Floorplan and
spare cells). Global placement then spreads the logic around the islands,
and the scan stitching takes the spare flops into the chains like any other
flop.

Pitch
-----

Two pitches were laid out to the end with the base and the grade, each from
the same floorplan (build folders ``spares``, ``spares60``, ``spares230``
and ``spares230_60``). The worst distance is from a register to the nearest
spare of a kind, centre to centre, in the targets report.

.. list-table::
   :header-rows: 1

   * - pitch
     - islands
     - spare cells, of the final cells
     - worst distance, ``clk_core`` / ``clk_out``
     - base flow setup
     - grade flow setup
   * - 240 um
     - 38
     - 706, 1.65%
     - 177.5 / 174.2 um
     - +1.147 ns
     - +0.101 ns
   * - 230 um
     - 42
     - 766, 1.80%
     - 167.0 / 171.6 um
     - +1.342 ns
     - +0.008 ns

A pitch of 230 um was kept. It gives four columns of islands in the central
region instead of three, which takes the worst distance there from about
178 um to about 165 um. The grade's flow slack is close to the +0.012 ns of
the released grade, whose sign-off read +0.086 ns, because the flow reads up
to 0.11 ns pessimistic (run record Flow timing against sign-off on the cost
unit). The grade therefore keeps the base's spare plan.

Pin blockages tried
-------------------

A first attempt kept Metal2 off every open spare pin with a blockage, so that
a later rewiring would find its pins free. The router then left 321 shorts
and 10 spacing faults on Metal2 between the tie nets of the islands and the
blockages, and 86 nets broke the antenna rule, so the blockages were taken
out. The metal-only ECO instead routes again the few base nets that run over
a pin that it rewires (run record Metal-only ECO).

Cost
----

Both layouts keep their outline, and the grade keeps the base's pins. Global
routing of the grade left no overflow at a density of 0.42, so nothing was
changed at the Metal5 straps (finding 3 of the review of release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.1
     - base with spares
     - grade, release 1.1
     - grade with spares
   * - spare cells
     - none
     - 766
     - none
     - 766
   * - utilization at the end
     - 57.3%
     - 57.4%
     - 57.2%
     - 57.5%
   * - sign-off setup slack
     - +0.876 ns
     - +1.435 ns
     - +0.086 ns
     - +0.089 ns
   * - sign-off hold slack
     - +0.120 ns
     - +0.117 ns
     - +0.141 ns
     - +0.131 ns
   * - power on the workload
     - 62.99 mW
     - 63.51 mW
     - 84.79 mW
     - 85.44 mW
   * - static drop, worst rail
     - 0.065%
     - 0.043%
     - 0.060%
     - 0.093%

The base's setup slack rose because its clock tree came out different with
the spare flops among the sinks: the registers' mean arrival at the slow
corner is 1.595 ns against 1.479 ns, which gives the SRAM reads more lead.
Power rose by 0.5 mW in the base and 0.7 mW in the grade, and the 48 spare
flops are clocked on every edge. The drop figures moved in both directions
(base 0.036% on ``VDD`` and 0.043% on ``VSS``, grade 0.075% and 0.093%), all
far under the 3% limit.

Checks
------

The whole sign-off of both layouts passed (runs of the table in Runs). The
equivalence and RTL checks needed no entry for the spare flops, the structure
check none for the open outputs or the diodes, and the electrical check none
for the tie nets of up to eight inputs. The scan shift simulation and the
four-state reset check pass with the longer chains (667 to 669 flops on
``clk_core`` and 64 on ``clk_out``).
