Release 3.0
===========

Release 3.0 routes every clock net of the eight revisions with a
non-default rule of its class (floorplan document, section Clock routing
rules; run record Clock routing rules). It is a new mask set for both
chips (DR-33): the floorplans and placements are release 2.2's byte for
byte, and from the clock tree on every layout is built anew. The metal-only
ECO patches release 3.0's base; release 2.2's metal-only ECO stays the change
to release 2.2's masks and is built from tag ``v2.2``.

Release run
-----------

A fresh clone of commit 5ef247c with an empty build folder. ``make -j3 -k
signoff SIGNOFF_FLAGS=--record`` built the eight revisions to GDS and their
hand-off views and ran the whole sign-off of the five revisions whose views
were written::

    SIGNOFF PASS dru_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dru_60fps: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dru_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The three functional ECOs stopped at their views, whose scan trace found the
three registers that each change leaves unused on no scan chain::

    FAULT eco_clock_load_1: scan data comes from eco_166 (sg13g2_tielo)
    FAULT eco_clock_load_1: scan enable does not come from scan_en
    FAULT 3 scan flops on no chain, among them eco_clock_load_1, eco_clock_load_2, eco_clock_load_3
    scan chains: fail, 7 faults

The ECO script was mended in three commits (run record Clock routing rules,
section Scan chains and the last round): the unused registers keep their
chain places (9817e25, with the held route's antenna diodes in 706b2ab); the
final stage connects the supplies of the cells that it adds and repairs
setup to 0.2 ns, and the frozen check's exceptions name both names of each
renamed register (8b24e1c and 839d44a). The first whole sign-off of the
mended ECOs, at 706b2ab, failed on the grid, frozen and slack checks, which
the later two commits answer. Each time the clone was brought to the new
commit and the same make was run again for the three ECOs
(``make -j3 -k eco-signoff compact-eco-signoff wide-eco-signoff
SIGNOFF_FLAGS=--record``). The changed flow settings and session procedures
made make build the base, compact and wide layouts again from the
floorplan, and their floorplan, final DEFs and netlists came out with the
checksums of the first run (the GDS writer stamps the time, so the GDS were
compared by their DEFs); the five sign-offs above therefore stand for the
layouts of the release commit.

The last of those runs, at commit 8b24e1c, failed only on the frozen check,
whose committed exceptions did not yet name the renamed registers (commit
839d44a regenerated them), and left the DR-3 items open::

    SIGNOFF FAIL dru_compact_eco (not signed off): 22 passed; failed: frozen; open: bench, coverage, mutants,
      gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL dru_eco (not signed off): 22 passed; failed: frozen; open: bench, coverage, mutants, gatesim,
      power, ir, goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL dru_wide_eco (not signed off): 22 passed; failed: frozen; open: bench, coverage, mutants,
      gatesim, power, ir, goals; not applicable: rebuilt, levels, faults, record
            fail clock_tree: 3 changes: eco_clock_load_1 (added), eco_clock_load_2 (added), eco_clock_load_3 (added)

The frozen check alone, run again on ``dru_eco`` with the regenerated
exceptions (``--only frozen``), passed with six allowed changes to the clock
tree. The figures that these runs recorded in runs/signoff.csv are those of
the layouts released, since 839d44a changes no layout input.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME``
for each revision against that record, at most three at a time, at commit
839d44a (16:26 to 17:07)::

    PASS  record       18 of 18 items passed, 0 s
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
from passing bench runs. Their frozen, grid, slack, DRC, LVS, antenna and
equivalence checks pass. The record committed with this run record is the
one these runs were held to.

Project scripts
---------------

``make -k signoff-scripts`` ran the project's own scripts on the same
layouts in 11 min 56 s, and all passed: the targets reports of the eight
revisions; the four-state reset checks (30 runs) and scan shift simulations
(16) of the RTL and final netlists; the clock rule check on the eight final
DEFs (``RULES PASS`` each), whose self-test copies with one rule taken off
and one swapped each ended ``RULES FAIL``; the clock arrivals of the four
ECOs against their bases (``ARRIVALS PASS`` each); the three functional
ECOs' grid compares; the metal-only ECO's held-wiring compare (42,935 nets
held, 115 listed, 0 with other wiring), its mask layers (Metal1 to Metal5
and Via1 to Via4, no placement differs) and its coupling (46 clock nets
gained 34.35 fF); the mouth table checks; and the compact derivative's
netlist compare. The run wrote the base's and the metal-only ECO's GDS
again from their unchanged DEFs, because their GDS stamp follows the flow
settings; the release-bar runs of those two revisions started after it.

The three functional ECOs' final netlists were proved equal to their
patched RTL by ``make eco-equiv``, ``make compact-eco-equiv`` and
``make wide-eco-equiv`` (EQUIVALENT, exit 0, each under a minute) at
commit 706b2ab, and ``dru_eco``'s again on the final netlist of 8b24e1c,
whose repair added three cells. The compact and wide ECOs' final netlists
have the checksums of the proved ones, so their content stamps left the
proofs standing.

Comparison with release 2.2
---------------------------

``make release-compare-placed RELEASE_DIR=...`` against release 2.2's own
run folder, kept on this machine, with a damaged copy of each floorplan and
placed DEF in its self-test::

    dru              2_floorplan.def  equal
    dru              5_place.def      equal
    dru_60fps        2_floorplan.def  equal
    dru_60fps        5_place.def      equal
    dru_compact      2_floorplan.def  equal
    dru_compact      5_place.def      equal
    dru_wide         2_floorplan.def  equal
    dru_wide         5_place.def      equal
    self-test: caught every damaged file
    COMPARE PASS

The four ECO revisions have no floorplan or placement of their own and are
listed as not compared. The figures below set release 2.2's run (its
sign-off reports, targets reports and final DEFs) against this run. Power
is sign-off's on the workload at the typical corner; the clock tree's share
is that of its buffers with their nets, split from sign-off's instance
report by ``tests/power_split.py``. Insertion delay and skew are the
targets reports' means over the ``clk_core`` registers. Coupling is the
extracted coupling capacitance between clock and signal nets
(``tests/clock_signal_coupling.py`` on the final SPEF and DEF).

.. list-table::
   :header-rows: 1

   * - figure (2.2 / 3.0)
     - base
     - 60 fps grade
     - compact derivative
     - wide-line derivative
   * - setup / hold slack (ns)
     - +1.129 / +0.127; +1.106 / +0.129
     - +0.234 / +0.138; +0.188 / +0.136
     - +0.802 / +0.130; +1.038 / +0.128
     - +1.315 / +0.132; +1.133 / +0.130
   * - power on the workload (mW)
     - 33.86; 33.84
     - 44.02; 44.01
     - 33.31; 33.29
     - 35.47; 35.51
   * - clock tree buffers and their nets (mW)
     - 6.27; 6.26
     - 7.73; 7.71
     - 5.80; 5.79
     - 5.82; 5.79
   * - register insertion delay, slow / fast (ns)
     - 1.714 / 0.756; 1.746 / 0.741
     - 2.247 / 0.967; 2.318 / 0.982
     - 1.438 / 0.610; 1.507 / 0.625
     - 2.297 / 0.987; 2.354 / 0.993
   * - register skew, slow / fast (ns)
     - 0.296 / 0.193; 0.212 / 0.086
     - 0.200 / 0.101; 0.192 / 0.088
     - 0.204 / 0.081; 0.246 / 0.079
     - 0.170 / 0.109; 0.185 / 0.086
   * - SRAM lead, slow / fast (ns)
     - 0.751 / 0.324; 0.755 / 0.310
     - 1.430 / 0.597; 1.477 / 0.612 (bounds 1.156 to 2.783 / 0.300 to 4.940)
     - 0.314 / 0.116; 0.343 / 0.123
     - 1.440 / 0.584; 1.476 / 0.596 (bounds 0.650 to 4.739 / 0.307 to 6.923)
   * - global route demand, overflow
     - 18.42%, 0; 20.15%, 0
     - 19.37%, 0; 21.16%, 0
     - 22.80%, 0; 24.42%, 0
     - 13.68%, 0; 15.27%, 0
   * - fullest channel mouth, a clock net at three tracks
     - 76%; 77%
     - not in release 2.2's report; 61%
     - 63%; 64%
     - 77%; 82%
   * - antenna diodes in the final DEF, spares included
     - 97; 97
     - 94; 94
     - 57; 57
     - 103; 121
   * - clock-to-signal coupling, all clock nets / largest on one (fF)
     - 5458.4 / 83.83; 5023.7 / 119.94
     - 5940.4 / 79.87; 5553.2 / 120.99
     - 6051.4 / 112.27; 5586.0 / 156.90
     - 5499.6 / 97.77; 4892.5 / 90.65

Release 2.2's mouth shares are those of its own targets reports, whose
mouth table had no clock column. Every route stage of release 3.0 ended
without router violations, since the stage stops on any. The clock rules
cut the coupling between clock and signal nets by 6.5 to 11% and the base's
skew by 28% (slow) and 55% (fast), and cost the clock tree no power on the
workload. The largest coupling on one clock net rose on the base, the grade
and the compact derivative, and the compact derivative's skew rose by 42 ps
at the slow corner. The wide derivative took 18 more antenna diodes.

The four ECO revisions against their bases and against release 2.2's:

.. list-table::
   :header-rows: 1

   * - figure (2.2 / 3.0)
     - edge-replication ECO
     - metal-only ECO
     - compact ECO
     - wide-line ECO
   * - setup / hold slack (ns)
     - +0.576 / +0.127; +0.377 / +0.129
     - +1.129 / +0.127; +1.107 / +0.129
     - +0.832 / +0.130; +0.843 / +0.128
     - +1.314 / +0.114; +0.414 / +0.110
   * - largest register clock arrival change against the base, slow / fast (ps)
     - +10.45 / -6.87; +9.22 / +4.23
     - +29.97 / +10.11; +4.82 / +1.70
     - +9.82 / +3.52; +6.29 / -2.44
     - -10.80 / +3.40; +7.10 / +2.52
   * - cells added / moved / removed
     - 190 / 0 / 76; 204 and 3 by the repair and 1 diode by the route / 0 / 0
     - 0 / 0 / 0; 0 / 0 / 0
     - 197 / 0 / 79; 206 / 0 / 0
     - 209 / 0 / 81; 221 / 0 / 0
   * - clock-to-signal coupling, all clock nets / largest (fF)
     - 5531.2; 5010.8 / 120.47
     - 5579.1; 5052.2 / 120.06
     - 6139.8; 5607.0 / 156.05
     - 5571.6; 4925.4 / 91.31

Release 2.2's arrival changes are those of the clock arrival script on
release 2.2's layouts (run record Clock rules and arrivals, section Clock
arrivals). The edge-replication ECOs keep their chains'
lengths from release 3.0 on (seven chains of 671 flops and one of 64). The
wide-line ECO lost 0.90 ns of setup slack against release 2.2, on a changed
path of the held route, and keeps +0.414 ns at sign-off.

CI
--

CI ran from a fresh clone of commit 839d44a with an empty HOME, beside the
release-bar runs, and passed its 19 steps in 16 min 5 s. From a fresh clone
of the tagged commit 53dc213 it passed the same 19 steps in 11 min 31 s.

After the tag
-------------

Commit 70c7c4f moves the reading of the routed DEF and the final checks and
writes of the two ECO final stages into procedures of their own, which the
duplicate finder had shown as the same lines in both scripts. The four ECOs'
final stages were run again in the working tree from the same routed DEFs,
and their final DEFs and netlists equal the release run's byte for byte.

Not run
-------

The peak power and its drop (``make peak-power`` and the derivatives'
rules) were not measured again on release 3.0's layouts; the figures in the
README are release 2.2's. The drop agreement run at sign-off's instance
power was made on release 2.0's base only. The three functional ECOs' power
and drop are not measured, because sign-off takes the activity only from a
passing workload run.
