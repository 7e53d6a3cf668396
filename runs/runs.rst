Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% derates; before the clock tree it uses ideal clocks. Overflow is
the global router's final count of tracks over capacity.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, width 7
     - 1699504
     - synthesis
     - +0.03 (estimate)
     -
     -
     -
     -
     - 1,544,285
     - synth_window_width.rst
   * - first placement, width 7
     - 540e740
     - placement, early global route
     - +0.452
     - 0
     - -0.478
     - 19
     -
     - 1,654,928
     - place_channels.rst
   * - synthesis and placement, width 5
     - f683a21
     - placement
     - -0.276
     - not recorded
     - -0.453
     -
     -
     - 1,563,613
     - place_channels.rst
   * - placement after the two RTL timing fixes, width 5
     - 669dc20
     - placement, early global route
     - +0.085
     - 0
     - -0.454
     - 6
     -
     - 1,567,175
     - place_channels.rst
   * - functional ECO, electrical repair on every net
     - 9b076bf
     - final, GDS (ECO)
     - +0.633
     - 0
     - +0.081 (fast)
     -
     - 0
     - 1,600,572
     - eco_edge_replication.rst
   * - functional ECO, edge replication
     - 7883ea0
     - final, GDS (ECO)
     - +0.778
     - 0
     - +0.082 (fast)
     -
     - 0
     - 1,600,463
     - eco_edge_replication.rst
