Release 2.2
===========

Release 2.2 adds the wide-line derivative ``dru_wide`` and its
edge-replication ECO ``dru_wide_eco`` for sensors with lines of up to 4,096
pixels, and keeps the six revisions of release 2.1 as they were released.

Release run
-----------

A fresh clone of commit 6195d4a with an empty build folder. ``make -j3 -k
signoff SIGNOFF_FLAGS=--record`` built the eight revisions to GDS and their
hand-off views and ran the whole sign-off of each, in 1 h 38 min. The
parallelism was held to three because release 2.1's run at four, beside
other work, lost two sign-offs to the out-of-memory killer. The peak use
seen was about 40 GB of the machine's 47 GB, with four sign-offs in their
DRC at once.

The 60 fps grade's sign-off started while the base's final DEF was still
being built, because the rule gave both as prerequisites of one target, and
its frozen check failed on the missing DEF::

    SIGNOFF FAIL dru_60fps (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
            error run: frozen.start: there is no file build/dru/9_final.def

Once the DEF existed, the grade's sign-off was run again in the same clone
on the same layout (``make 60fps-signoff-base SIGNOFF_FLAGS=--record``). The
rule was then mended in commit 7418ea1, so that the grade's sign-off is a make
of its own after the base's DEF. The other sign-offs of the run::

    SIGNOFF PASS dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dru_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_60fps: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dru_compact_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dru_wide_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults, record

Then ``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME``
for each revision against that record, at most three at a time::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dru_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dru_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults
    SIGNOFF FAIL dru_compact_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL dru_wide_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults

The three edge-replication ECOs fail on exactly their listed items: the
latency of rows H-2 and H-1 (DR-3) and the checks that take figures only
from passing bench runs. The record written by the first runs is the one
committed with this record. It differs from release 2.1's only by the new
figure ``bench_line_pixels`` (1,280 on every revision of the 1,280-pixel
workload) and by the rows of the two new revisions.

``make signoff-scripts`` then ran the project's own scripts on the same
layouts, since the whole sign-off's target stops before them when one
sign-off fails: targets reports, reset state and scan shift of every final
netlist, the three ECOs' grid compares, the metal-only ECO's held-wiring,
mask layer, clock arrival and coupling checks, the mouth tables and the
compact derivative's netlist compare. They took 8 min 13 s and all passed.

The figures of the two new revisions, from the runs' reports and the
targets reports. The wide derivative's final DEF is the one on which
``make wide-peak-power`` was measured (same md5), so its peak figures stand.

.. list-table::
   :header-rows: 1

   * - figure
     - wide-line derivative
     - wide-line ECO
   * - setup / hold slack
     - +1.315 / +0.132 ns
     - +1.314 / +0.114 ns
   * - line rate, latency (bench)
     - 8,704 cycles over 4,096 pixels (2.125 a pixel), 28
     - 8,704 cycles; rows H-2 and H-1 up to 8,729 and 16,921 (DR-3)
   * - power on the workload, peak
     - 35.48 mW, 79.08 mW
     - not measured
   * - static drop, VDD / VSS, workload and peak
     - 0.043% / 0.066%, 0.064% / 0.081%
     - not measured
   * - die
     - 2,489.28 x 1,678.32 um, 4,177,808 um2
     - frozen
   * - utilization at start, at the end
     - 51.9%, 55.6%
     - frozen
   * - SRAM lead, slow / fast, mean
     - 1.44 / 0.58 ns
     - 1.44 / 0.58 ns
   * - worst left / winner / right read, slow
     - +1.472 / +1.465 / +1.768 ns
     -
   * - register insertion delay, slow / fast, mean
     - 2.297 / 0.987 ns
     - 2.298 / 0.987 ns
   * - spare islands
     - 49 islands, 803 cells (1.95%), worst 206 um
     - the derivative's
   * - cells added, moved, removed
     -
     - 209, 0, 81

The figures of the six released revisions equal release 2.1's (run record
Release 2.1), since their layouts do.

Comparison with release 2.1
---------------------------

This machine no longer held release 2.1's run, so its layouts were built
again from a clone of tag ``v2.1`` with an empty build folder (layouts to GDS
only, no sign-off). Its synthesized netlists have the checksums recorded in
tests/netlist_checksums.txt. ``make release-compare`` then compared the six
released revisions of the release run with that rebuild, with a damaged copy
of the base's and of the compact derivative's files in its self-test, in
18 min::

    dru              2_floorplan.def  equal
    dru              9_final.def      equal
    dru              9_final.gds      no layer differs
    dru_60fps        2_floorplan.def  equal
    dru_60fps        9_final.def      equal
    dru_60fps        9_final.gds      no layer differs
    dru_eco          9_final.def      equal
    dru_eco          9_final.gds      no layer differs
    dru_metal_eco    9_final.def      equal
    dru_metal_eco    9_final.gds      no layer differs
    dru_compact      2_floorplan.def  equal
    dru_compact      9_final.def      equal
    dru_compact      9_final.gds      no layer differs
    dru_compact_eco  9_final.def      equal
    dru_compact_eco  9_final.gds      no layer differs
    self-test: dru against a copy with one placement moved and dru_60fps's GDS
    self-test: dru_compact against a copy with one placement moved and dru's GDS
    dru              2_floorplan.def  FAIL differs
    dru              9_final.def      FAIL differs
    dru              9_final.gds      FAIL 261858 placements and 9 of 35 layers differ
    dru_compact      2_floorplan.def  FAIL differs
    dru_compact      9_final.def      FAIL differs
    dru_compact      9_final.gds      FAIL 275130 placements and 15 of 35 layers differ
    self-test: caught every damaged file
    COMPARE PASS

The rebuild is not the file set of release 2.1's own run, which is gone. It
stands for it because every layout stage is repeatable with pinned threads.
Release 2.1's DEFs and GDS had equalled release 2.0's, from an earlier clone,
in the same way.

Commits after the release run
-----------------------------

The tag holds one change that is not a record or document: commit 7418ea1,
the order of the 60 fps grade's sign-off under ``make -j`` described above.
It changes no input of any layout or check.

CI
--

CI ran from a fresh clone of commit 1b82dfb with an empty HOME and passed
its 19 steps in 9 min 20 s. The first CI run, one commit earlier, failed in
the read reuse checker's self-test, whose faulty copy no longer applied to
the right buffer's new declarations; 1b82dfb rebased it. From a fresh clone of
the tagged commit 09bafed it passed the same 19 steps in 10 min 21 s.

Not run
-------

The drop agreement run at sign-off's instance power was made on release
2.0's base only. The wide ECO's power and drop are not measured, because
sign-off takes the activity only from a passing workload run. The wide
derivative's peak power was measured once, before the release run, on the
same final DEF.
