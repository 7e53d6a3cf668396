Closure sign-off of both revisions from an empty build folder
=============================================================

Both revisions were rebuilt from an empty build folder and signed off as a
whole. Four runs of each were started, and the first three were stopped
before DRC and LVS had finished:

* The first base run (commit d1080d0) failed electrical (record: capacitance
  at the SRAM outputs). The first ECO run, on that base, failed the same
  check and showed its gate-level runs failing only on latency with 0
  mismatches.
* The second runs (commit 99ebaca) passed every check that finished, 23 for
  the base, but were stopped when the reset check of the final netlist
  failed and the scan_out gate changed the layout (record: reset check of
  the final netlist).
* The third runs (commit e7adf63) failed the exceptions check, below.
* The fourth runs are the closure runs, at commit 55e4c96.

Third run (commit e7adf63)::

    FAIL  exceptions   2 of 3 items passed
      fail paths: 2 of 24 exceptions match no path in any mode:
        set_max_delay at constraints/dru_func.sdc:85, set_false_path at constraints/dru_func.sdc:86

The scan_out gate of commit e7adf63 holds ``scan_out`` at 0 in functional
operation, so the functional bounds to ``scan_out`` covered nothing. They
were dropped (commit 55e4c96); the final DEF of the rebuild is unchanged
(same md5), and the shift constraints keep the scan_out budgets.

Closure run of the base, ``signoff run signoff/dru.toml --record``::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed   (0.05875 % VDD, 0.058417 % VSS, at most 3)
    PASS  lvs          11 of 11 items passed, 998 s
    PASS  drc          3 of 3 items passed, 2531 s
    figures: bench_latency_cycles=28 bench_line_cycles=2720 synth_cells=33494 die_area_um2=2.9113e+06
      power_mw=62.675 setup_slack_ns=1.4811 hold_slack_ns=0.13241 exceptions=22 excepted_endpoints=184
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Closure run of the ECO revision, ``signoff run signoff/dru_eco.toml
--record``, built on that base (174 cells added, 0 moved, 68 removed)::

    OPEN  bench        6 of 12 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      4 of 16 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  frozen       9 of 9 items passed
    ERROR goals        3 of 5 items passed
      error bench_line_cycles: this run measured no figure bench_line_cycles
      error bench_latency_cycles: this run measured no figure bench_latency_cycles [open: ...]
    figures: synth_cells=33438 setup_slack_ns=1.4795 hold_slack_ns=0.13239 eco_cells_added_moved=174
    SIGNOFF FAIL dru_eco (not signed off): 23 passed; failed: goals; open: bench, coverage, mutants,
      gatesim, power, ir

Every open item is the latency of rows H-2 and H-1 or a check that needs the
runs that fail on it. The gate-level runs compare every result with 0
mismatches on both netlists and measure the same latencies as the RTL. The
goals check failed because sign-off takes bench figures only from a passing
run, and only the latency goal had a pending row. The line-rate goal's row
was added with the 2,720 cycles that the workload prints (commit 611881e);
a run of lock, design, bench and goals then showed both goal items open
under their rows.

.. list-table::
   :header-rows: 1

   * - figure
     - base, earlier sign-off (2f258db)
     - base, closure (55e4c96)
     - ECO, closure (55e4c96)
   * - setup slack, slow corner
     - +0.972 ns
     - +1.481 ns
     - +1.480 ns
   * - worst hold slack
     - +0.122 ns
     - +0.132 ns
     - +0.132 ns
   * - power on the workload
     - 62.82 mW
     - 62.68 mW
     - not measured
   * - static IR drop, VDD and VSS
     - 0.045%, 0.051%
     - 0.059%, 0.058%
     - not measured
   * - cell area
     - 659,097 um2
     - 649,285 um2
     - 650,023 um2
   * - wire length
     - 3.05 m
     - 2.96 m
     - 2.98 m

The project's scripts (``make signoff-scripts``) then passed on both
revisions: the reset check on the RTL, the synthesized and the final netlist
of the base and on the patched RTL and final netlist of the ECO, the scan
shift through the eight chains of each final netlist, both targets reports
and the ECO's grid comparison with its self-test. The targets report gives
the write pointer's bits a worst arrival of 0.761 ns and a spread of
0.039 ns, and the read pointer's 0.898 and 0.110 ns, against 8.417 ns.

Not checked: sign-off's DRC leaves density out, and its RTL check rests 175
compare points of the base (174 of the ECO) on random simulation.
