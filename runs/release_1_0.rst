Release 1.0 run
===============

Release 1.0 is commit 9ca3e9b, tagged ``v1.0``. The run began from a fresh
clone of that commit with an empty build folder, and took 58 minutes 44
seconds on this machine (``make -j2 signoff`` 42 min 44 s, then both release
runs side by side, 14 min 44 s and 16 min 0 s).

``make -j2 signoff`` built both revisions to GDS and their hand-off views,
ran the whole sign-off of each and the project's scripts, and ended with
exit status 0::

    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dru_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults
    views complete, 77 ports in each                          (base and ECO, self-tests failed as they must)
    RESET STATE PASS                                          (5 runs: RTL, synthesized and final base, patched RTL and final ECO)
    SCAN SHIFT PASS                                           (final netlists of both revisions)
    GRID PASS                                                 (ECO against base; the copy without one strap failed)

Then ``signoff run signoff/dru.toml --release`` and the same for the ECO
revision::

    PASS  drc          3 of 3 items passed, 869 s
    PASS  lvs          11 of 11 items passed, 877 s
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    figures: bench_latency_cycles=28 bench_line_cycles=2720 synth_cells=33494 die_area_um2=2.9113e+06
      power_mw=62.675 setup_slack_ns=1.4811 hold_slack_ns=0.13241
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults

    FAIL  bench        6 of 12 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      4 of 16 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    ERROR goals        3 of 5 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF FAIL dru_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power,
      ir, goals; not applicable: rebuilt, levels, faults

The base revision passes the release bars. The ECO revision's failing bars
are exactly its rows in ``signoff/pending``, which a release run does not
accept as open: the latency of rows H-2 and H-1 (DR-3) in six bench runs on
the RTL and on both netlists, and coverage, mutants, power, drop and the two
bench goals, which need those runs to pass.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, slow corner
     - +1.481 ns
     - +1.480 ns
   * - worst hold slack
     - +0.132 ns
     - +0.132 ns
   * - latency
     - 28 cycles
     - 28 on rows 0 to H-3, 2,745 on row H-2, 5,305 on row H-1
   * - line rate, 1,280 pixels
     - 2,720 cycles
     - 2,720 cycles (bench)
   * - power, workload
     - 62.68 mW
     - not measured
   * - static IR drop, VDD and VSS
     - 0.059%, 0.058%
     - not measured
   * - synthesized cells
     - 33,494
     - 33,438
   * - ECO cells added and moved
     -
     - 174 and 0 (68 removed)
   * - DRC, LVS, antennas
     - clean
     - clean

The final DEFs of both revisions are byte for byte equal to those of the
closure runs of commit 55e4c96, and so are the targets reports, apart from
the size line that commit 5880fc1 added to the report. The sign-off figures
are the same to the last digit.

Not checked: sign-off's DRC leaves density out; its RTL check rests 175
compare points of the base (174 of the ECO) on 20,000 random cycles rather
than a proof. The hand-off views were checked by ``tests/check_views.py``
only, with the SDCs read back at the slow corner.
