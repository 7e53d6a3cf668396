Release 2.0
===========

Release 2.0 is the power-recovered base, with the 60 fps grade and both ECO
revisions rebuilt on it.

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
