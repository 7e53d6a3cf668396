First sign-off of the routed layout
===================================

The final database of commit 8d1f02f (netlist of 669dc20, window width of
5) was signed off with ``signoff run`` on a copy of ``signoff/dru.toml``
whose ``[files]`` name ``build/dru/9_final.def`` and
``build/dru/9_final.gds``, since the configuration still names the
``6_final`` files. The whole run took 43 minutes, 31 of them in DRC.

Every check that judges the layout passed its own items. The verdict was
FAIL because the pending rows written before the layout existed now have
nothing under them (21 checks print ``nothing fails under the pending row
... remove the row``), and two items stay open::

    OPEN  slack   hold/shift/fast_1p32V_m40C: -0.037247 ns (at least 0), rst_out_n to
                  u_output.u_output_reset_sync.stage[0]$_DFF_PP0_/D; 1 of 10025 endpoints miss
    OPEN  record  runs/signoff.csv has no row for dru: run once with --record, and commit it

The hold miss lies in scan shift, where ``scan_mode`` passes ``rst_out_n``
through the bypass mux straight into the first stage of the output reset's
synchronizer on ``clk_core``. The shift constraints time that port on
``clk_out`` and keep the hold check into the ``clk_core`` register, while
the functional constraints put a bound and no hold check on it. The flow
repairs hold in functional mode only, so it never saw this path. The
constraints were not changed; the next run repaired the path in the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (functional)
     - +0.972 ns
   * - hold slack, slow and fast corners (functional)
     - +0.326 ns and +0.096 ns
   * - hold slack, fast corner (scan shift)
     - -0.037 ns
   * - register skew and mean latency of ``clk_core`` (slow)
     - 0.162 ns, 1.478 ns
   * - mean latency of ``clk_out`` (slow)
     - 0.487 ns
   * - port registers off the mean (slow, ``clk_core`` and ``clk_out``)
     - 0.046 ns and 0.003 ns
   * - worst clock slew at a register (typical)
     - 51 ps
   * - router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - LVS
     - clean, SRAMs as black boxes
   * - cell area, utilization
     - 655,657 um2, 57.4%
   * - power on the workload, static drop
     - 62.8 mW, 0.05%

Not checked in this run: the stricter antenna deck that the kit's closing
notes describe, and the shift-mode hold path once its constraint changes.
