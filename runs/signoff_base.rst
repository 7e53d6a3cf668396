Scan shift hold and the whole sign-off of the base revision
===========================================================

The first sign-off of the routed layout missed hold in scan shift at the
fast corner by 0.037 ns, on the path from ``rst_out_n`` through the reset
bypass into ``u_output.u_output_reset_sync.stage[0]``. The flow repaired
hold in functional mode only. A stage of its own, ``7_shift``
(``flow/shift_eco.tcl``, commit 3e260a6), now reads the routed database
with the shift constraints, repairs hold there and routes the touched nets
again::

    7_shift: worst hold in scan shift before repair -0.021 ns
    7_shift: 502 cells added, moved or resized
    7_shift: worst hold in scan shift 0.117 ns, worst setup 7.124 ns

The repair pads every shift hold path below its 0.1 ns margin, most of them
scan links, which also raised the functional hold slack. The whole sign-off
of ``signoff/dru.toml`` on the final database of commit 2f258db then passed
every check; only the record check failed, because its pending row had
nothing left under it once ``--record`` had written ``runs/signoff.csv``.
The row was removed (commit 1c8bbbd)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 2404 s
    PASS  lvs          11 of 11 items passed, 807 s
    PASS  ir           2 of 2 items passed
    figures: bench_latency_cycles=28 bench_line_cycles=2720 synth_cells=33494
      die_area_um2=2.9113e+06 power_mw=62.82 setup_slack_ns=0.97224 hold_slack_ns=0.12189
    SIGNOFF FAIL dru (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (8d1f02f)
     - this run (2f258db)
   * - setup slack, slow corner
     - +0.972 ns
     - +0.972 ns
   * - worst hold slack, all modes and corners
     - -0.037 ns (shift, fast)
     - +0.122 ns
   * - hold at SRAM inputs, slow and fast (targets report)
     - +0.251, +0.081 ns
     - +0.437, +0.146 ns
   * - static IR drop, VDD and VSS
     - 0.044%, 0.051%
     - 0.045%, 0.051%
   * - power on the workload
     - 62.78 mW
     - 62.82 mW

The drop is read at the block's own TopMetal1 pins, which feed the whole
grid, so it says little about the chip's share of the 3% (the integration
notes cover that).

A second whole run with the row removed (configuration of commit 1c8bbbd,
same final database) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
