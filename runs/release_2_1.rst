Release 2.1
===========

Release 2.1 adds the compact derivative ``dru_compact`` and its
edge-replication ECO ``dru_compact_eco`` for the second chip, and keeps the
four revisions of release 2.0 as they were released.

Release run
-----------

A fresh clone of commit d23ca1a with an empty build folder. ``make -j4 -k
signoff SIGNOFF_FLAGS=--record`` built the six revisions to GDS and their
hand-off views and ran the whole sign-off of each, in 1 h 43 min. The
machine ran out of memory while six sign-offs, a CI run and a working
build's sign-off ran side by side, and the kernel stopped the sign-offs of
``dru_60fps`` and ``dru_eco``. Both were run again on the same layouts with
``make -j2 -k signoff-60fps eco-signoff SIGNOFF_FLAGS=--record`` in
43 min::

    SIGNOFF PASS dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dru_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dru_compact_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_60fps: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN dru_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults, record

Then ``signoff run signoff/NAME.toml --release --out build/release/NAME``
for each revision against that record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dru_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults
    SIGNOFF FAIL dru_compact_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir,
      goals; not applicable: rebuilt, levels, faults

Both edge-replication ECOs fail on exactly their listed items: the latency
of rows H-2 and H-1 (DR-3) and the checks that take figures only from
passing bench runs. The record written by the first runs is the one
committed with this record. ``make signoff-scripts`` then ran the project's
own scripts on the same layouts (targets reports, reset state and scan shift
of every final netlist, both ECOs' grid compares, the metal-only ECO's
held-wiring, mask layer, clock arrival and coupling checks, the mouth
tables and the compact derivative's netlist compare) in 12 min 37 s, and every one of them passed.

The figures of the two new revisions, from the runs' reports, the targets
reports and ``make compact-peak-power``:

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
     - compact ECO
   * - setup / hold slack
     - +0.802 / +0.130 ns
     - +0.832 / +0.130 ns
   * - power on the workload, peak
     - 33.31 mW, 67.20 mW
     - not measured
   * - static drop, VDD / VSS, workload and peak
     - 0.13% / 0.19%, 0.264% / 0.256%
     - not measured
   * - die
     - 1,860.00 x 1,239.84 um, 2,306,102 um2
     - frozen
   * - utilization at start, at the end
     - 65.7%, 72.4%
     - frozen, 72.4%
   * - SRAM lead, slow / fast, mean
     - 0.31 / 0.12 ns
     - 0.32 / 0.12 ns
   * - register insertion delay, slow / fast, mean
     - 1.438 / 0.610 ns
     - 1.441 / 0.611 ns
   * - spare islands
     - 27 islands, 445 cells (1.09%), worst 242 um
     - the derivative's
   * - cells added, moved, removed
     -
     - 197, 0, 79

The figures of the four released revisions equal release 2.0's (run record
Release 2.0), since their layouts do.

Comparison with release 2.0
---------------------------

``make release-compare RELEASE_DIR=`` with the build folder of release
2.0's run (commit 928a1d0) compares each released revision's floorplan and
final DEF byte for byte and its GDS with ``flow/mask_layers.py``, which
compares every cell and SRAM placement and XORs the top cell's wiring and
vias layer by layer. For the metal-only ECO that includes the base layers.
The first compare found every file equal but crashed in its self-test,
whose damaged floorplan DEF looked for a PLACED component where the
floorplan has only FIXED ones, so it failed. It was run again with the
fixed script of commit 0498f10 on the same layouts::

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
    self-test: dru against a copy with one placement moved and dru_60fps's GDS
    dru              2_floorplan.def  FAIL differs
    dru              9_final.def      FAIL differs
    dru              9_final.gds      FAIL 261858 placements and 9 of 35 layers differ
    self-test: caught every damaged file
    COMPARE PASS

CI
--

CI ran from a fresh clone of d23ca1a with an empty HOME beside the release
run, and passed its 15 steps in 17 min 2 s. From a fresh clone of the tagged
commit 7c3ace2 it passed the same 15 steps in 11 min 10 s.

Not run
-------

The drop agreement run at sign-off's instance power was made on release
2.0's base only. The compact ECO's power and drop are not measured, because
sign-off takes the activity only from a passing workload run.
