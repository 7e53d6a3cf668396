Release 2.0
===========

Release 2.0 is the power-recovered base, with the 60 fps grade and both ECO
revisions rebuilt on it. It was released from the run in the next section;
the sections after it keep the candidate run and the equivalence work that
led to it.

Release run
-----------

A fresh clone of commit 928a1d0 with an empty build folder. ``make -j4 -k
signoff SIGNOFF_FLAGS=--record`` built the four revisions to GDS and their
hand-off views, ran the whole sign-off of each side by side and wrote the
figures of each to runs/signoff.csv, in 1 h 4 min::

    SIGNOFF PASS dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dru_60fps: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dru_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN dru_eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults, record

Then ``signoff run signoff/NAME.toml --release --out build/release/NAME``
for each revision, side by side, against that record (26 min 51 s)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL dru_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults

The edge-replication ECO fails on exactly its listed items: the latency of
rows H-2 and H-1 (DR-3) and the checks that take figures only from passing
bench runs. The record written by the first run is the one committed with
this record. The figures, from the runs' reports and the targets reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - 60 fps grade
     - metal-only ECO
     - edge-replication ECO
   * - setup / hold slack
     - +1.129 / +0.127 ns
     - +0.234 / +0.138 ns
     - +1.129 / +0.127 ns
     - +0.576 / +0.127 ns
   * - power on the workload
     - 33.86 mW
     - 44.02 mW
     - 33.88 mW
     - not measured
   * - static drop, VDD / VSS
     - 0.043% / 0.048%
     - 0.075% / 0.058%
     - 0.043% / 0.048%
     - not measured
   * - cells in the floorplan; utilization at start, at the end
     - 32,800; 51.8%, 57.5%
     - 32,859; 51.9%, 57.2%
     - frozen; 57.5%
     - frozen; 57.5%
   * - SRAM lead, slow / fast, mean
     - 0.75 / 0.32 ns
     - 1.43 / 0.60 ns
     - 0.75 / 0.32 ns
     - 0.75 / 0.32 ns
   * - register insertion delay, slow / fast, mean
     - 1.714 / 0.756 ns
     - 2.247 / 0.967 ns
     - 1.714 / 0.756 ns
     - 1.712 / 0.753 ns
   * - cells added, moved, removed; nets rerouted
     -
     -
     - 0, 0, 0; 110
     - 190, 0, 76; 569

The grade's figures equal the candidate run's, since its synthesis stays
flat. The base's worst setup path is in the refinement unit; the
edge-replication ECO's (+0.576 ns) runs from ``u_window_select.stage2`` to
``u_window_select.bypass_select``, through the ECO's new select logic. Its
frozen checks and its 190 added cells (limit 300, 0 moved) pass.

The project's scripts on the same layouts (``make -k signoff-scripts``,
exit 0): reset state passes on the RTL, synthesized and final netlists of the
base and the grade and on both ECOs' patched RTL and final netlists; scan
shift passes on the four final netlists (eight chains, 4,761 flops, longest
671); the edge-replication ECO's grid equals the base's and the copy without
one strap fails; the metal-only ECO's held wiring passes the compare (42,165
nets held, 110 listed) and the copy with one segment moved fails; 9 of 35
mask layers differ (Metal1 to Metal5, Via1 to Via4) and no cell or SRAM
placement; 33 spares are used. Its clock arrivals are later than the base's
by up to 29.97 ps (slow) and 10.11 ps (fast) at one register, and 60 clock
nets gained 121.8 fF of coupling from the rerouted nets (largest from one net
13.55 fF). ``make peak-power`` on the same base layout gives 67.82 mW with
a static drop of 0.048% on VDD and 0.049% on VSS (run record Peak power,
section Release 2.0 layout); it ran in the working tree, whose final DEFs of
the base and both ECO revisions equal the clone's byte for byte.

The candidate run's metal-only ECO counted one cell removed while its DEF
kept every component of the base. The frozen check's netlists of that run
show why: the tie-low cell ``spare_12_tie_26`` stays in place, but the ECO
took away its only reader, so its output net is gone and the cell has no
connection left. In the release run no tie cell loses all its readers (the
ECO's net list names no removed net), and sign-off counts no cell removed.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
95f578f in 7 min 18 s, with 14 steps.

The commits after 928a1d0 up to the tag add only this record, the recorded
figures and documents; nothing that a layout stage reads changed, so the tag
rebuilds the same layouts.

Candidate run
-------------

This run built and signed it off from a fresh clone
of commit 6c830ce with an empty build folder. ``make -j4 views 60fps-views
eco-views metal-eco-views`` built the four revisions to GDS and their
hand-off views in 15 min 8 s. Every final DEF equals the one built in the
working tree at the same commit. ``make -j4 -k signoff-base eco-signoff
signoff-60fps metal-eco-signoff SIGNOFF_FLAGS=--record`` then ran the whole
sign-off of each side by side in 49 min 52 s and wrote their figures to
runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 2924 s
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 2977 s
    SIGNOFF PASS dru_60fps: 30 passed; not applicable: rebuilt, levels, faults, record

    OPEN  equiv        5 of 6 items passed, 1163 s
    SIGNOFF OPEN dru_metal_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

    SIGNOFF OPEN dru_eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, equiv, power, ir, goals;
      not applicable: rebuilt, levels, faults, record

The record check has nothing to judge in a run that writes the record. The
figures, from the runs' reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - 60 fps grade
     - metal-only ECO
     - edge-replication ECO
   * - setup / hold slack
     - +1.436 / +0.138 ns
     - +0.234 / +0.138 ns
     - +1.435 / +0.136 ns
     - +1.436 / +0.133 ns
   * - power on the workload
     - 32.92 mW
     - 44.02 mW
     - 32.94 mW
     - not measured
   * - static drop, VDD / VSS
     - 0.055% / 0.069%
     - 0.075% / 0.058%
     - 0.055% / 0.069%
     - not measured
   * - cells added, moved, removed; nets rerouted
     -
     -
     - 0, 0, 1; 95
     - 175, 0, 73; 395

The metal-only ECO's one open item is the equivalence of 78 bits of
``u_cost.group_cost``, which the prover leaves undecided between the patched
RTL's own synthesis and the rewired base netlist. It stands as a ``tool:``
row, and ``make metal-eco-equiv`` proves the final netlist equal to the
patched RTL. The same holds for the edge-replication ECO, whose other open
items are the latency of rows H-2 and H-1 (DR-3) and what needs those runs.
Sign-off counts one cell removed in the metal-only ECO, while the held-wiring
compare finds every component of the base in its DEF; the count was not
traced.

The release bars (``signoff run --release`` for each revision) were not run,
and no tag was set: the record had to be written first, since a release run
compares its figures with it and refuses to write it, and the runs did not
fit before the work had to land. Under ``--release`` the metal-only ECO
would fail on its open equivalence item, so release 2.0 as planned (base,
grade and metal-only ECO passing the release bars) is not reached either
way.

The project's scripts ran on the same layouts in the working tree (``make
-k signoff-scripts``, and the metal-only ECO's again after the held-wiring
compare learned the removed tie net)::

    RESET STATE PASS     (RTL, synthesized and final base; patched RTL and final netlist of both ECOs;
                          synthesized and final 60 fps grade)
    SCAN SHIFT PASS      (final netlists of the four revisions)
    GRID PASS            (edge-replication ECO against the base; the copy without one strap failed)
    compare: PASS        (metal-only ECO's held wiring; the copy with one segment moved failed)
    clock arrivals       (metal-only ECO: up to +27.45 ps slow, +9.35 ps fast at clk_core registers)
    PEAK POWER PASS      (base: 66.91 mW, 1.997 right SRAM reads a pixel, 0.071% drop on VSS)

The first ``make -k signoff-scripts`` failed on the held-wiring compare,
which took the tie net that the ECO removes (``spare_12_tie_26_low``) for a
held net gone missing. The net list now names removed nets, the compare
accepts them and still fails on any other missing net, and the layout is
byte for byte the same. The metal-only ECO's scan shift passes (SCAN SHIFT
PASS on its final netlist), and its masks differ from the base's on Metal1 to
Metal5 and Via1 to Via4 only (9 of 35 layers, ``make metal-eco-masks``).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
a6ba945 in 12 min 35 s, with 14 steps. Its first attempt, at a7180f5, failed
on the floorplan document's outline table, which still gave the cell count
of a synthesis before the clock gates; the table was generated again.

Equivalence trials of the ECO revisions
---------------------------------------

Before the candidate run, a whole sign-off of the metal-only ECO on the gated
base (commit f67f1af) passed every check but equiv, rtl and record: its
synthesis predated the RTL changes, since the run was started by hand rather
than through ``make metal-eco-signoff``, and the record held release 1.2's
power. With a fresh synthesis the rtl check passed, and equiv was left with
78 undecided bits of ``u_cost.group_cost``. Three further runs of ``--only
equiv`` kept the same 78 points undecided: the metal-only ECO with
``patience = 3`` (31 minutes), and both ECO revisions with a synthesis that
follows the base's operator choices (177 of 185 operators built alike). The
base's own synthesis and final netlist are proved in 24 s, so the points lie
between two syntheses of the same cost unit, which the prover's sweep cannot
match at its conflict limit. The ``patience`` setting and the operator choices
were not kept.

Cost unit built apart
---------------------

First the two ``tool:`` rows were tried again with sign-off 1.6d on the
candidate run's layouts (commit 6c830ce, ``--only equiv`` for both ECO
revisions): both left the same 78 bits undecided. Their cause lay in how the
project's synthesis built the cost unit, as below, not in the command, so
the rows were not faults of the command and were removed once the cause was
mended.

The undecided points lie in the cost unit, whose RTL neither ECO changes, yet
each revision's flat synthesis mapped its weighted sums anew, because the
mapping of a flat design depends on everything around it. From commit 31d3b04
synthesis builds ``dru_cost`` once, apart from the rest, to the times at its
ports (``SYNTH_APART``, by default ``dru_cost``), and writes those times
beside the netlist. Each ECO revision's synthesis takes the base's times
(``SYNTH_BORDERS``), so the cost unit comes out gate for gate as in the base:
the 79,004 lines of ``u_cost`` in the base's netlist and the two patched
syntheses are identical. The netlist is still written as one flat module, with
the cost unit's generated names under ``u_cost.``, so the layout scripts read
it as before. The 60 fps grade is synthesized flat as before; its netlist is
byte for byte the one of the candidate run.

On layouts built in the working tree at commit 928a1d0 (base, edge-replication
ECO and metal-only ECO from the new synthesis), ``signoff run ... --only
equiv`` passed for both ECO revisions::

    PASS  equiv        6 of 6 items passed, 25 s
    SIGNOFF PARTIAL dru_metal_eco (not signed off): 1 passed; ...
    PASS  equiv        6 of 6 items passed, 25 s
    SIGNOFF PARTIAL dru_eco (not signed off): 1 passed; ...

Both ``tool:`` rows were then taken out of signoff/pending. What it cost:
synthesis estimates the base 0.63 ns short of the clock where the flat
synthesis had 0.05 ns to spare, on the cost unit's select registers
(``unit_second``) that drive the tap multiplexers, whose buffers are left to
layout. After layout the base ends the flow at +1.027 ns of setup and +0.134 ns
of fast hold, against +1.36 and +0.137 ns with the flat synthesis. The base
has 32,800 standard cells in the floorplan (was 32,818) and 4,713 registers
(was 4,711). The edge-replication ECO, rebuilt on it, adds 190 cells, moves
none and removes 76 (its list of removed cells was generated again).
