Line rate self-test
===================

The released testbench printed the most cycles of any undisturbed line as
``FIGURE line_cycles`` and skipped lines with an idle record. The wide-line
derivative's goal divides ``bench_line_cycles`` by ``bench_line_pixels``, so
a workload whose 4,096-pixel lines all carried idle records could pass on the
cycles of a shorter line (DR-31). The testbench now prints the cycles and the
pixels of one timed line, the one with the most cycles a pixel, holds every
timed line to 2.5 cycles a pixel of its own width, and fails a run that
timed no line as wide as the longest line of its stimulus.

Run
---

``make wide-line-rate-selftest`` at commit 0d88492 builds the copy with
``tests/idle_lines.py``: the derivative's workload with an idle record of 16
cycles after the first pixel of each of its six lines, followed by the base's
workload (one 1,280 x 8 frame). It runs the copy in the simulator on the wide
RTL from ``build/dru_wide/checks/line_rate``::

   build/dru_wide/checks/line_rate/tests/cases/wide/workload: 6 lines of tests/cases/wide/workload with an idle record of 16 cycles each, then tests/cases/workload undisturbed, 34816 results
   BENCH longest stimulus line 4096 pixels, line bound of the design 4096
   BENCH 34816 results received and compared, 0 mismatches, 0 frames ended early
   BENCH line rate at most 2720 cycles for 1280 pixels (line 3 of frame 1), the most cycles a pixel over 7 lines, 5 lines with idle or reset records left out
   BENCH 0 undisturbed lines of 4096 pixels, the longest of the stimulus, timed
   FIGURE line_cycles 2720
   FIGURE line_pixels 1280
   BENCH FAIL 1 errors, the first: no undisturbed line of 4096 pixels, the longest of the stimulus, was timed
   line-rate-selftest: the copy failed on its missing 4,096-pixel line

The target passes only when the run fails with that message, every result
matches and a 1,280-pixel line was timed. It takes about 10 s.

For comparison the same copy was run once by hand with the testbench of
commit b7f24cc (the released line rule), whose fixed line bound was raised
from 2,048 to 4,096 in a scratch copy::

   BENCH 34816 results received and compared, 0 mismatches, 0 frames ended early
   BENCH line rate at most 2720 cycles over 7 lines, 5 lines with idle or reset records left out
   FIGURE latency_cycles 28
   FIGURE line_cycles 2720
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - input
     - released line rule
     - DR-31 line rule
   * - derivative's workload
     - not run (bound of 2,048)
     - PASS, 8,704 cycles for 4,096 pixels
   * - copy with an idle record in every 4,096-pixel line, then the base's workload
     - PASS, 2,720 cycles
     - FAIL, no 4,096-pixel line timed
   * - base's workload
     - PASS, 2,720 cycles
     - PASS, 2,720 cycles for 1,280 pixels

Base revision
-------------

The base's sign-off testbench, coverage and mutant checks were run before the
change (commit 40bcc94) and after it on the wide-line RTL without its define
(commit 0d88492), each with ``signoff run signoff/dru.toml --only ...`` into a
report folder of its own. Every run of the eight compared the same number of
results with no mismatch and the same latency. Both ECO revisions' runs, whose
testbench patches were rebased on the new testbench, print the same lines as
before but for ``FIGURE line_pixels 1280``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``bench_line_cycles``
     - 2,720
     - 2,720
   * - ``bench_line_pixels``
     - not printed
     - 1,280
   * - ``bench_latency_cycles``
     - 28
     - 28
   * - coverage, lines and branches
     - 99.033%, 96.345%
     - 99.033%, 96.345%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - survivors
     - 31, 106, 110
     - 31, 106, 110

Not checked: the released testbench could not run the derivative at all, so
its behaviour on the copy rests on the scratch copy with the raised bound.
