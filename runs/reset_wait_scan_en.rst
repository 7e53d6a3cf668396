Output reset wait and scan_en timing
====================================

Two checks were weaker than the design needs. The read side's wait after a
short output reset rested on two crossing delays that the constraints
bounded only by a core period each, and ``scan_en`` was held by case
analysis in both modes, so its path to every scan and test enable was timed
nowhere. This record gives the cause of each, the runs that chose the
mend, and what changed in the layouts. The frozen-check reasons of the three
edge-replication ECOs were corrected in the same round; their exception
lists were right.

Output reset copy and write pointer
-----------------------------------

After a short output reset the read side compares the write pointer that its
synchronizer samples at the fifth ``clk_out`` edge after the edge that ends
the reset, at least 40 ns after the reset began, while the core clears that
pointer up to four core edges (33.668 ns) after the reset copy arrives. The
copy from ``u_reset_out.second`` to ``u_output.u_output_reset_sync.stage[0]``
and the cleared write pointer therefore share 6.332 ns, each with its
clock-to-output and setup. The functional constraints bounded each by
8.417 ns.

On release 3.0's layouts, rebuilt from tag ``v3.0`` in a fresh clone on
this machine, the copy arrived (with setup) in 2.341 ns in the base, 3.045 ns
in the compact derivative and 4.824 ns in the wide-line derivative at the
slow corner, the write pointer in 0.765, 0.741 and 0.759 ns. The wide-line
derivative's copy ran through five delay cells (2.874 ns slow, 1.078 ns
fast) on its own branch, which the scan shift stage had put there for the
reset bypass's hold in scan shift: the bypass takes ``rst_out_n`` from the
tester's ``clk_out`` budget to the first stage of the core's copy, and the
branch from the bypass mux on is shared with the functional copy. After
that repair the bypass's hold at that stage was +0.903 ns at the fast
corner, so most of the delay was surplus. The sum, 5.58 ns, still fit the
wait, but with 0.75 ns left for skew.

The functional constraints now bound the copy by 4.0 ns and the write
pointer by 1.5 ns, 5.5 ns together, which leaves 0.832 ns for the skew
inside each domain (constraints, paragraph output reset and the read side's
wait). The copy leaves ``u_reset_out.second`` by its reset pin, whose
reset-to-output (0.237 ns slow) is shorter than the clock-to-output
(0.327 ns) that the bound counts. The 60 fps grade keeps its bounds of one
core period each, 12.626 ns against the 14.748 ns that its faster core
leaves.

Any new exception moved the timing-driven placement. The base's placement
stage run on release 3.0's ``4_spares.odb`` with the new bounds gave another
``5_place.def``; so did each bound alone, other pairs of values, and a
redundant 8.417 ns bound on the copy, while the released constraints with
their lines reordered gave the released DEF. Synthesis with the bounds gave
another netlist too. So synthesis and the layout stages up to scan shift read
the constraints with ``::reset_wait_bounds`` at 0, and the base's synthesized
netlist and ``5_place.def`` came out as released.

The new stage ``7_reset`` (``flow/reset_copy.tcl``) reads the bounds. On
release 3.0's wide-line ``7_shift.odb`` the copy's slack was -0.824 ns; the
stage took out ``hold10852``, ``hold10636`` and ``hold10565``, the delay
cells nearest the synchronizer, rerouted the branch, and left +0.656 ns.
Its second session (``flow/reset_copy_check.tcl``) timed scan shift: the
bypass's hold at the copy's first stage is +0.947 ns slow and +0.335 ns fast,
the worst hold +0.368 and +0.131 ns. In the base and the compact derivative
the slack was 1.659 and 0.955 ns and the stage passed the database on.

The targets report reads each crossing's bound from the timer's own report
of the path, reports the copy as a fifth crossing group, and sets the two
bounds and arrivals against the wait, failing when they do not fit. Its
self-test (``make targets-report-selftest``) times the base's final database
with a copy of the constraints without the copy's bound and must fail; it
did, on bounds of 9.917 ns::

    targets_report: the output reset's crossings do not fit in the read side's wait, slow: bounds 9.917 ns and arrivals 3.106 ns against a wait of 6.332 ns
    targets_report: the output reset's crossings do not fit in the read side's wait, fast: bounds 9.917 ns and arrivals 1.246 ns against a wait of 6.332 ns

scan_en
-------

The shift constraints now leave ``scan_en`` free and give it every tester
pin's 16 ns budget against each clock, so the mode times capture as well as
shift. The first form made its paths from one clock's budget to the other
clock's registers false paths; sign-off's constrained check failed it
(``clk_out to clk_core: no bound on the paths to spare_00_flop_core_0/SCE
... and 4780 more``). Timed as related clocks instead, the ``clk_out``
budget missed hold at ``clk_core`` registers by 0.910 ns, the difference of
the two trees' insertion delays. Those paths are now bounded by one tester
period, 40 ns with the budget, with no hold check, as the shift constraints
bound the crossings between registers.

On release 3.0's base ``scan_en`` had +17.07 ns of setup and +0.249 ns
(slow) and +0.057 ns (fast) of hold. The scan shift stage's hold repair,
with its margin of 0.1 ns, would have padded those enables and changed every
layout, so it repairs with ``scan_en`` held at 1 as released and then times
``scan_en``'s own paths. Where they meet, as in the base, the compact and
the wide-line derivatives, the stage's database is the released one byte for
byte. In the 60 fps grade, whose register tree starts behind a delay cell,
``scan_en``'s hold missed by 5 ps at the fast corner; the stage repaired
hold once more in the full view (70 cells added, moved or resized) and left
+0.660 ns (slow) and +0.183 ns (fast), worst hold in scan shift +0.138 ns.

Layouts
-------

The eight revisions built from an empty build folder, with the layout
inputs of commit 1d5ab2b, against release 3.0's rebuilt from tag ``v3.0``:

* base, compact derivative, edge-replication ECO, compact ECO and metal-only
  ECO: synthesized netlists, placed DEFs, final DEFs and final netlists
  equal byte for byte;
* wide-line derivative: equal up to scan shift; ``7_reset`` took out three
  delay cells, so its final DEF and netlist differ: 10 of 179,260 cell
  placements (the three cells and the fill in their place) and local wiring
  on Metal1 to Metal5 and Via1 to Via4 (``flow/mask_layers.py``), a new mask
  set for that derivative; its edge-replication ECO was built again on it
  (221 cells added, 0 moved, 0 removed, as before; see below);
* 60 fps grade: equal up to the scan shift repair, then the ``scan_en``
  repair above, a new layout from scan shift on.

Sign-off
--------

``signoff run --record`` of the wide-line derivative, its ECO and the 60 fps
grade, and ``signoff run --only timing --record`` of the five revisions whose
layouts are release 3.0's, renewed the figures in runs/signoff.csv (commit
781039d). The first record run of the wide-line ECO failed its frozen check
on the moved cell above and was run again on the mended ECO. ``signoff run
--release`` then ran for each revision, at most three at a time::

    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dru_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dru_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL dru_compact_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL dru_wide_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults

The three edge-replication ECOs fail only on their listed items, the latency
of rows H-2 and H-1 (DR-3). The first release run of the metal-only ECO
failed on its gatesim, size, equiv and record checks because its synthesized
netlist, which only its equivalence checks use, had not been built (the
sign-off was started by hand, not through ``make metal-eco-signoff``);
after ``make metal-eco-synth`` (the recorded checksum) the run passed.

Sign-off's worst setup is now a bound of the new constraints where it is
tighter than the register paths: the write pointer in the base (+0.738 ns),
the metal-only ECO, the compact derivative and its ECO (+0.762 ns), the
output reset copy in the wide-line derivative and its ECO (+0.670 ns). Its
worst hold is ``scan_en`` in scan shift at the fast corner in the base
(+0.067 ns), its ECO, the metal-only ECO and the compact derivative and its
ECO (+0.080 ns).

``make -k signoff-scripts`` passed on the same layouts: the targets reports
of the eight revisions with the new section, the targets report's
self-test, and every other script that release 3.0's run names.

Targets reports of the final databases, slow corner, reset copy and write
pointer against their 4.0 and 1.5 ns bounds: base 2.341 and 0.765 ns
(3.106 ns of the 6.332 ns wait), compact 3.045 and 0.741 ns (3.786 ns),
wide-line 3.344 and 0.759 ns (4.103 ns).

Edge-replication ECO on the new wide-line layout
------------------------------------------------

Its held route gave the changed registers +0.166 ns of setup, where release
3.0's gave +0.351 ns: the change's last net, ``eco_140`` to
``right_row_select[12]``, took a longer way (0.639 against 0.474 ns in its
driver), since the base's wiring had changed beside it. The final stage's
repair to its 0.2 ns margin then upsized the base's ``_24577_``, which
legalization moved by one site, and the first record run's frozen check
failed on it (``placement: 1 changes: _24577_``). The stage now stops where
its repair moves a base cell, and runs again with every base cell held
(``ECO_HOLD_BASE``); there the repair resized the change's own ``eco_144``
in place and left +0.673 ns. Holding the base in every ECO would have
changed the base's released ECO, whose repair resized two base cells and one
of its own in place, so the hold applies only where a base cell would move;
the base's and the compact derivative's ECOs came out as released. The
ECO's register clock arrivals moved by at most +6.77 ps (slow) and -2.95 ps
(fast) against its base (release 3.0: +7.10 and +2.52 ps), and 486 nets
were rerouted (487).

CI
--

``.ci/run`` in a fresh clone of commit 781039d with an empty ``HOME`` and
its own build folder passed its 19 steps in 9 min 44 s; the later commits
change documents and pictures only.

