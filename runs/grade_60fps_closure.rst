Closure of the 60 fps grade
===========================

The revision ``dru_60fps`` runs the RTL of release 1.0 with ``clk_core`` at
6.313 ns. It is synthesized at that period, and its flow settings
(``flow/grades/dru_60fps.tcl``) add three things to the shared ones: the
core size of the base, so that the outline stays, a delay cell at the root of
the register tree for the SRAM lead, and a placement density of 0.42. The
floorplan copies every pin from the base's floorplan. The budgets that the
layout was judged against are in the specification, section 60 fps speed
grade. The RTL was not changed.

First layouts
-------------

The first layout (commit fb16764, density 0.50) stopped before detailed
routing. After every global route one vertical gcell edge in the central
region stayed one track over its adjusted capacity::

    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (568.8000, 345.6000) - (576.0000, 352.8000) on Layer -

The edge lies at a Metal5 strap (x = 568.4 um), where the vertical capacity
is lower. The placer's routability mode left the placement's worst slack and the
congested edge, with the same nets, unchanged, so the
cells were spread instead. At a density of 0.46 the block routed, but its
core had been sized from the grade's larger netlist (die 2,077.44 um wide,
2,913,360 um2) and the pin placer had ordered the pins differently. The core
size and the pins were then taken from the base, and with the slightly
smaller core two edges at another strap (x = 720 um) stayed over capacity.
At a density of 0.42 the global route had no overflow.

The SRAM lead was first put ahead of the SRAMs as well, since the branch's
root buffer had been renamed by the tool and the search by name failed. The
lead then stayed at 0.60 ns. Found by the driver of the branch's net, the
delay cell reaches the registers only.

Budgets at placement, after the tree and at the end
---------------------------------------------------

Worst setup slack of each path class at the slow corner, in the flow's
sessions of the final build (commit a66e26b, the same DEF as in the sign-off
below). Placement uses ideal clocks, so the SRAM reads there lack their lead.

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - placement (ns)
     - after the tree (ns)
     - final (ns)
   * - SRAM read to capture register
     - 1,664
     - -1.001 (534 below 0)
     - +0.060
     - +0.133
   * - cost unit
     - 2,054
     - -0.924 (55 below 0)
     - +0.139
     - +0.012
   * - refine stage
     - 845
     - -0.015
     - +0.162
     - +0.141
   * - west inputs (``u_input``)
     - 484
     - +0.380
     - +0.447
     - +0.669
   * - ``in_ready``
     - 1
     - +1.130
     - +1.050
     - +1.113
   * - register to SRAM inputs
     - 639
     - +3.109
     - +1.359
     - +1.740
   * - output FIFO and link (``u_output``)
     - 1,025
     - +0.995
     - +1.028
     - +1.154

At global route the worst slack was +0.092 ns, and +0.076 ns after its
repair, with no overflow. Every class met its budget after the tree. The
cost sums and the refine stage came within the period by synthesis at
6.313 ns and by repair, as planned, so no register was added. The west
inputs kept more than the 0.74 ns that the budget expected. The register to
SRAM paths kept 1.7 ns after the lead of 1.31 ns (slow corner, mean, targets report).

Sign-off's timing
-----------------

.. list-table::
   :header-rows: 1

   * - layout
     - flow, final setup / hold (ns)
     - sign-off setup / hold (ns)
   * - density 0.46, core from synthesis (not the released outline)
     - +0.293 / +0.141
     - +0.411 / +0.142
   * - density 0.42, base core and pins, kit libraries in placement (658c1b4)
     - +0.183 / +0.137
     - +0.249 / +0.099
   * - the same, platform libraries and sign-off's extraction (a66e26b)
     - +0.012 / +0.142
     - +0.086 / +0.141

The last row is the released layout of the grade. Its flow reads 74 ps
under sign-off, as the record of the flow's timing against sign-off
explains. A whole sign-off of the layout of 658c1b4 passed every check up to
LVS and was stopped before DRC when the flow changed.

The layout of a66e26b passed the whole sign-off in ``make -j3 signoff``
(SIGNOFF PASS, 30 checks, figures recorded) and again in the release 1.1 run
from a fresh clone, with ``--release`` (31 checks, the record check among
them). The targets report of that layout gives the SRAM lead as 1.305 ns
(mean) and 1.243 ns (least) at the slow corner and 0.541 ns at the fast
one, register insertion delays of 2.216 and 0.959 ns (mean), and the Gray
pointers' worst arrival as 0.848 ns against their bound of 6.313 ns.

What was not run
----------------

No layout was tried with a larger lead or a different SRAM placement, since
every class met its budget. The routability mode of the placer was tried
once and changed nothing.
