Release 1.1 run
===============

Release 1.1 is commit 1950d16, tagged ``v1.1``. It adds the 60 fps grade
``dru_60fps`` and signs the base and ECO revisions off again on the changed
flow. The run began from a fresh clone of that commit with an empty build
folder. ``make -j3 signoff`` took 53 min 21 s and ended with exit status 0.
The three release runs followed side by side and took 17 min 43 s, 18 min 28 s
and 18 min 41 s, so the whole run took 72 minutes.

``make -j3 signoff`` built the three revisions to GDS and their hand-off
views, ran the whole sign-off of each and then the project's scripts::

    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dru_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults
    views complete, 77 ports in each                          (three revisions; ten self-test cases failed as they must)
    RESET STATE PASS                                          (7 runs: RTL, synthesized and final base, patched RTL
                                                               and final ECO, synthesized and final 60 fps)
    SCAN SHIFT PASS                                           (final netlists of the three revisions)
    GRID PASS                                                 (ECO against base; the copy without one strap failed)

The final DEFs are those of the sign-off runs recorded in runs/signoff.csv
(md5 f1106398 for the base, 04cdad07 for the ECO, 7edcb831 for the grade),
and every figure of the three runs equals its recorded value.

Then ``signoff run signoff/NAME.toml --release`` for each revision::

    PASS  drc          3 of 3 items passed, 1056 s
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1108 s
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults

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

The base revision and the 60 fps grade pass the release bars. The ECO
revision's failing bars are exactly its rows in ``signoff/pending``, which a
release run does not accept as open: the latency of rows H-2 and H-1 (DR-3)
in six bench runs on the RTL and on both netlists, and coverage, mutants,
power, drop and the two bench goals, which need those runs to pass. CI ran
on a fresh clone of the same commit with an empty HOME and passed in 6 min
13 s.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - 60 fps grade
   * - ``clk_core`` period
     - 8.417 ns
     - 8.417 ns
     - 6.313 ns
   * - setup slack, slow corner
     - +0.876 ns
     - +0.875 ns
     - +0.086 ns
   * - worst hold slack
     - +0.120 ns
     - +0.120 ns
     - +0.141 ns
   * - latency
     - 28 cycles
     - 28 on rows 0 to H-3, 2,745 on row H-2, 5,305 on row H-1
     - 30 cycles
   * - line rate, 1,280 pixels
     - 2,720 cycles
     - 2,720 cycles (bench)
     - 2,720 cycles
   * - power, workload
     - 62.99 mW
     - not measured
     - 84.79 mW
   * - synthesized cells
     - 33,494
     - 33,438
     - 33,645
   * - cells added, moved, removed by the ECO
     -
     - 173, 0, 71
     -
   * - die
     - 2,911,341 um2
     - the base's
     - the base's

Compared with release 1.0, the base revision's setup slack fell from
+1.481 ns to +0.876 ns and its hold slack from +0.132 to +0.120 ns, and its
power rose from 62.68 to 62.99 mW. The layout moved because every stage now
reads sign-off's cell libraries and extracts with the technology LEF's via
resistances and each corner's capacitance scale, so the clock tree, the
repairs and the scan shift ECO work against timing close to sign-off's. The
ECO revision follows the base, and its list of removed cells was regenerated
from it.
