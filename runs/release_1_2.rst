Release 1.2 run
===============

Release 1.2 is commit e525d7f, tagged ``v1.2``. It adds spare cells to the
base and the 60 fps grade, rebuilds the edge-replication ECO on the new base,
and adds the metal-only revision ``dru_metal_eco``. The run began from a
fresh clone of commit 58a60ad with an empty build folder. ``make -j4 views
60fps-views eco-views metal-eco-views`` built the four revisions to GDS and
their hand-off views in 20 min 42 s. The clone was then moved to e525d7f,
which changes only run records and documents. ``make`` of the same targets
then rebuilt nothing.

Each revision's sign-off in ``make -j4 -k signoff SIGNOFF_FLAGS=--release``
was its release run, so the release bars ran first and the plain sign-off
after them, the reverse of the usual order. ``-k`` lets the other revisions go on past
the edge-replication ECO's failing run, which is also why ``make signoff``
did not go on to its own scripts. ``make signoff-scripts`` ran them side by
side, in 20 min 46 s. The sign-offs took 29 min 17 s side by side::

    PASS  drc          3 of 3 items passed, 1716 s
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dru_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

    FAIL  bench        6 of 12 items passed
    FAIL  gatesim      4 of 16 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF FAIL dru_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults

The edge-replication ECO fails on exactly the items of signoff/pending, all
of them the latency of rows H-2 and H-1 (DR-3) and what needs those runs to
pass, with the figures that the pending rows give. Its record and every other
check passed.

After the release runs, the plain sign-off of the four revisions ran in the
same clone (``make -j4 signoff-base eco-signoff signoff-60fps
metal-eco-signoff``, exit status 0, about an hour side by side)::

    SIGNOFF PASS dru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN dru_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
      not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts, on the final netlists and databases of the four
revisions::

    RESET STATE PASS                       (RTL, synthesized and final base; patched RTL and final of both ECOs;
                                            synthesized and final 60 fps grade)
    SCAN SHIFT PASS                        (final netlists of the four revisions)
    GRID PASS                              (edge-replication ECO against the base; the copy without one strap failed)
    compare: PASS                          (metal-only ECO's held wiring against the base; the copy with one
                                            segment moved failed)
    9 of 35 layers differ                  (metal-only ECO's GDS against the base's: Metal1 to Metal5, Via1 to Via4)
    clk_core  slow    4688    +19.86 ps    (largest clock arrival change of the metal-only ECO)

The final DEFs of the clone equal those of the whole sign-off runs recorded
in runs/signoff.csv (md5 423ba2c1 for the base, a5e3c818 for the
edge-replication ECO, a6605b72 for the grade, b18b2192 for the metal-only
ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - edge-replication ECO
     - 60 fps grade
     - metal-only ECO
   * - verdict with ``--release``
     - SIGNOFF PASS
     - SIGNOFF FAIL, listed items only
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +1.435 ns
     - +1.433 ns
     - +0.089 ns
     - +1.436 ns
   * - hold slack
     - +0.117 ns
     - +0.117 ns
     - +0.131 ns
     - +0.117 ns
   * - power on the workload
     - 63.51 mW
     - not measured (DR-3)
     - 85.44 mW
     - 63.53 mW
   * - static drop, ``VDD`` / ``VSS``
     - 0.036% / 0.043%
     - not measured (DR-3)
     - 0.075% / 0.093%
     - 0.036% / 0.043%
   * - cells added, moved, removed against the base
     -
     - 174, 0, 68
     -
     - 0, 0, 0 (98 nets rerouted)
