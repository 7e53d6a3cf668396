Clock tree with fewer buffers
=============================

The tree of release 1.2 drew 9.2 mW of the block's 63.51 mW with 1,407
buffers, where a tree of fanout 8 over its sinks needs about 670. These runs
were made on the read reuse RTL (commit 4fde851), before the clock gates of
release 2.0 landed. Their figures with the gates are in the run record Power
recovery.

Cause
-----

The clock tree stage now writes ``reports/6_cts_tree.rpt``, which counts
every cell reached from a clock port by tree, level, kind and size and gives
the leaf fanouts of the free and gated branches. A cell that drives one
other tree cell is a repeater when that cell lies more than 40 um away and a
delay cell otherwise. The tree of release 1.2's settings read::

    tree clk_core: 1338 buffers
      kind    leaf                      421
      kind    gated_leaf                677
      leaf fanout, free 1:43 2:13 3:43 4:88 5:208 6:19 7:7
      leaf fanout, gated 1:14 2:49 3:141 4:159 5:134 6:88 7:74 8:18

Repeaters (7) and delay cells (4) were few. The excess was in the leaves:
1,098 leaves for 4,695 sinks, or 4.3 sinks a leaf, and the branches that
gather them. Two limits kept the leaves small. Sinks were clustered within
60 um, and the builder aimed at its libraries' own slew of 83.6 ps at the
registers, with at most 8 pins on a leaf (the fanout limit).

Sign-off holds clock pins to 150 ps at the typical corner, where the
buffers' output slew is about 0.65 of the slow corner's. The fanout limit of
8 stays, so leaves can only be filled, not widened.

Trials
------

Each trial built the tree on the same placed database, with placement
parasitics. Clock power is the timer's clock group at the slow corner with
its default activity, taken before timing repair, so it compares trees only.
Setup and hold are after the stage's repair.

.. list-table::
   :header-rows: 1

   * - trial and reason
     - register tree buffers
     - clock power (mW)
     - skew slow / fast (ns)
     - SRAM lead slow / fast (ns)
     - setup / hold (ns)
   * - 60 um, builder's slew aim (release 1.2)
     - 1,338
     - 7.57
     - 0.096 / 0.145
     - 0.739 / 0.328
     - +0.725 / +0.101
   * - 120 um: the clusters are cut by span
     - 922
     - 7.14
     - 0.072 / 0.093
     - 0.650 / 0.275
     - +0.637 / +0.100
   * - 150 um: leaves of 7 and 8 still missing
     - 901
     - 7.10
     - 0.089 / 0.104
     - 0.717 / 0.311
     - +1.273 / +0.101
   * - 150 um, slew 0.12 ns: 356 leaves were sized up to ``buf_8`` for 83.6 ps
     - 859
     - 6.57
     - 0.096 / 0.104
     - 0.518 / 0.212
     - +1.470 / +0.101
   * - 150 um, slew 0.15 ns
     - 862
     - 6.29
     - 0.119 / 0.150
     - 0.496 / 0.204
     - +0.662 / +0.100
   * - 150 um, slew 0.18 ns: whether the aim still binds
     - 854
     - 6.43
     - 0.153 / 0.112
     - 0.606 / 0.298
     - +1.364 / +0.100
   * - 200 um, slew 0.15 ns: free leaves of 1 to 6 remained
     - 821
     - 6.28
     - 0.098 / 0.170
     - 0.508 / 0.229
     - +0.581 / +0.100

The rows of 120 um, of 150 um at the builder's aim and at 0.12 ns, and of 0.18 ns ran on the RTL before
commit 4fde851 (4,677 sinks), the others on 4,695 sinks. The setup after
repair moves by up to 0.8 ns between trials of the same tree class, because
the stage's repair rebuilds data paths differently each time. Setup did not
follow the tree. A slew aim of 0.18 ns saved nothing more and raised the
skew, so 0.15 ns is where the aim stops binding. Clusters of 200 um saved 41
more buffers but left the worst register slew at 134 ps at the slow corner
and the fast skew at 0.170 ns, so 150 um was kept.

The 60 fps grade, on its own placement, gave this.

.. list-table::
   :header-rows: 1

   * - grade trial
     - register tree buffers
     - SRAM branch buffers
     - clock power (mW)
     - SRAM lead slow / fast (ns)
     - setup (ns)
   * - 60 um, builder's slew aim
     - 1,498
     - 27
     - 10.7
     - 1.234 / 0.501
     - +0.008
   * - 150 um, slew 0.15 ns
     - 830
     - 21
     - 8.26
     - 1.261 / 0.543
     - +0.148
   * - 200 um, slew 0.15 ns
     - 790
     - 21
     - 8.00
     - 1.266 / 0.539
     - +0.112

The register tree's insertion delay fell by about 0.1 ns in the grade, but
the SRAM branch, which is built with the same cluster span, fell by about
0.13 ns, so the grade's lead did not shrink. In the base the lead fell from
0.74 to 0.50 ns, which its SRAM read paths do not need.

At global route the tree of 150 um and 0.15 ns read a register skew of
0.364 / 0.269 ns, and 0.503 / 0.393 ns after the repair on global routes,
against 0.317 / 0.206 and 0.275 / 0.181 ns for release 1.2's settings. The
clock buffers were the same cells and sizes before and after routing, so
this is the estimate of the longer leaf wires. The extracted layout below
reads 0.186 ns.

Result
------

``flow/settings.tcl`` sets ``cts_cluster_diameter`` to 150 and
``cts_max_slew`` to 0.15, and ``flow/cts.tcl`` passes the slew to the tree
of both clocks. The SRAM branch keeps ``sg13g2_buf_16`` and takes the same
span. Both layouts were built to the end with ``make gds`` and ``make
views``. Power is sign-off's on the workload at the typical corner, split by
instance name and cell. Insertion delays, skew, lead and slack are from the
targets report, and the last rows from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - before (60 um)
     - after (150 um, 0.15 ns)
   * - register tree buffers: leaf / branch / repeater / delay
     - 421 / 89 / 7 / 4
     - 265 / 71 / 1 / 2
   * - below clock gates: leaf / branch
     - 677 / 140
     - 411 / 112
   * - SRAM branch / ``clk_out`` tree buffers
     - 29 / 24
     - 29 / 19
   * - clock tree buffers in the final netlist
     - 1,391
     - 910
   * - clock tree power
     - 8.660 mW
     - 6.998 mW
   * - flip-flop power
     - 15.974 mW
     - 15.940 mW
   * - total power
     - 40.126 mW
     - 38.441 mW
   * - ``clk_core`` insertion mean, slow / fast
     - 1.732 / 0.761 ns
     - 1.461 / 0.639 ns
   * - ``clk_core`` skew, slow / fast
     - 0.207 / 0.103 ns
     - 0.186 / 0.121 ns
   * - SRAM lead, slow / fast, base
     - 0.771 / 0.326 ns
     - 0.521 / 0.204 ns
   * - SRAM lead, slow / fast, 60 fps grade
     - not built to the end
     - 1.279 / 0.544 ns
   * - setup / hold, slow corner (targets report)
     - +0.727 / +0.352 ns
     - +0.747 / +0.346 ns
   * - hold, fast corner (targets report)
     - +0.138 ns
     - +0.138 ns
   * - sign-off slack, electrical, clocks
     - not run
     - PASS: setup +0.852, hold +0.129, clock skew 0.180, port skew 0.092 ns, clock slew 66.7 ps

The flip-flops' power did not rise with the slower clock edge. The 60 fps
grade's final layout has 830 register tree buffers, a skew of 0.205 / 0.109
ns, and setup of +0.020 ns in the flow's timing, which reads up to 0.11 ns
pessimistic against sign-off in the grade.

Open
----

- The grade's sign-off (slack, electrical, clocks) was not run on this
  layout, only its hand-off views were built. Its lead before the change was
  measured only at the tree stage on this RTL (1.234 / 0.501 ns), against
  1.36 / 0.56 ns in release 1.2 on the earlier RTL.
- Sign-off timing of the layout before the change was not run on this RTL,
  so its slack column comes from the targets report.
- Hold repair at the tree stage added 137 buffers, against 61 with the
  60 um tree, since the base's smaller SRAM lead leaves less hold at the
  SRAM inputs.
- The repeater and delay split rests on the 40 um rule of the report and
  does not see why the builder placed a cell.
- The tree of 200 um was not taken to the final layout.
