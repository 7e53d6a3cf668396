Proof of reused nets in the functional ECO
==========================================

The functional ECO script (``flow/eco_functional.tcl``) builds the patched
netlist's new next-state logic on the routed base database and takes an
existing base net wherever one carries the same function, so that few cells
are added. It simulates the patched netlist and the base on the same random
values of every register output, port and macro pin.

Cause
-----

Up to commit 14b642a a base net was taken for a new net when their random
values agreed on every pattern and the value was not seldom 1 or 0. That is
evidence, not a proof. The wide-line derivative's first ECO at 16,384
patterns failed sign-off's equivalence check on the row 4 select, and the
derivative was set to 32,768 patterns, which only makes such a miss less
likely (run record Wide-line derivative, section Edge-replication ECO).
Rerun at 16,384 patterns on release 2.2's wide base, the script takes base
net ``_11178_`` (an ``a22oi`` over ``u_right_buffer.recent[0]``) for new net
``_11417_``, which feeds ``right_row_select[14:12]``, and the final netlist
again fails the equivalence check there. The difference lies in the reuse
hits of the 9-bit tags, as that record found.

Fix
---

Random values now only pick the candidates. For each new net in the cones
of the changed registers, the eight nearest base nets with the same values
are paired with it, and both cones are written as gate modules whose inputs
are the leaves that the simulation shares (register outputs, ports and macro
pins, keyed by name as before). The equivalence checker proves every pair in
one batch, in rounds until a round passes, and the script takes the nearest
proved candidate. A refuted or undecided pair is never taken, and the new
net is then built from its driver. The filter of seldom values goes, since
the proof decides. Every pair and its result is listed in
``reports/eco_proof.rpt``. The document Tools, section Functional ECO,
describes the proof step.

At 16,384 patterns the derivative's pair is refuted, and the nearest proved
candidate of ``_11417_`` is ``_11168_``, the net that the 32,768-pattern ECO
of release 2.2 used::

    refuted   _11417_                                          _11178_
    refuted   _11417_                                          _11279_
    proved    _11417_                                          _11168_
    proved    _11417_                                          _11164_

Results
-------

All runs are on copies of release 2.2's routed bases (build folders of the
release run of commit 6195d4a), with the ECO netlists synthesized from the
same patches. "Before" is the script of commit 14b642a, "after" that of
commit 96c6aaa. The wide ECO at 16,384 patterns ran with a copy of the
derivative's settings in the build folder, with ``eco_patterns`` set to
16384. The equivalence column is
``make eco-equiv`` (``make compact-eco-equiv``, and the wide rules with the
derivative's variables) on each final netlist.

.. list-table::
   :header-rows: 1

   * - ECO
     - script
     - added / moved / removed
     - base nets reused
     - pairs proved / refuted / undecided
     - final netlist against the patched RTL
   * - ``dru_eco``
     - before
     - 190 / 0 / 76
     - 49
     -
     - equivalent
   * -
     - after
     - 190 / 0 / 76
     - 49
     - 298 / 18 / 0
     - equivalent
   * - ``dru_compact_eco``
     - before
     - 197 / 0 / 79
     - 48
     -
     - equivalent
   * -
     - after
     - 197 / 0 / 79
     - 48
     - 267 / 18 / 0
     - equivalent
   * - ``dru_wide_eco``, 32,768 patterns
     - before
     - 209 / 0 / 81
     - 66
     -
     - equivalent
   * -
     - after
     - 209 / 0 / 81
     - 66
     - 233 / 24 / 0
     - equivalent
   * - ``dru_wide_eco``, 16,384 patterns
     - before
     - 212 / 0 / 81
     - 69
     -
     - no answer (exit 2), ``right_row_select[14:12]`` listed as differing
   * -
     - after
     - 209 / 0 / 81
     - 66
     - 233 / 33 / 0
     - equivalent

Every "after" DEF and final netlist equals release 2.2's of the same
revision, and so do the "before" DEFs at the released pattern counts. The
old script had therefore taken none of the pairs that the proof refutes in
the three released ECOs. The wide ECO at 16,384 patterns now gives the DEF
of the released one at 32,768. The lists of removed cells equal those of
the sign-off configurations.

The layout step's own log of the wide ECO at 16,384 patterns::

    eco: 265 registers change their next state, 3 registers are dead
    eco: 266 candidate pairs for 349 new nets, 233 proved, 33 refuted, 0 undecided
    eco: setup slack 1.319 ns, hold slack 0.122 ns on the global routes
    eco: 209 cells added, 0 moved, 81 removed

Each proof took two rounds, the second on the outputs left after the
refuted ones, at under a second each. The cones of the wide ECO at 16,384
patterns hold 144 gates of the patched netlist and 236 of the base over 100
leaves.

Not run
-------

No sign-off was run on the new layouts, because they equal the released
ones. The wide derivative keeps 32,768 patterns, although 16,384 now gives
the same ECO. The registers whose next state changes are still found on
random values: a register whose new next state differs from the base's on
fewer patterns than are simulated would keep its old logic, and only the
final equivalence check would find it. No pair was left undecided. The
halving of a round without an answer was tried only outside the flow, with
a stand-in for the checker that never answers, and every pair then came out
undecided.
