Netlist checksums of the released revisions
===========================================

The wide-line derivative changes shared RTL (the package, the widths of
several units and the SRAM instances) and the synthesis script. A change
there that moved a single cell of a released revision would reach its layout
unseen, since the release compare runs only at a release. CI therefore
synthesizes the six released revisions and compares each netlist's md5 with
the one recorded from release 2.1 (tag ``v2.1``).

The record ``tests/netlist_checksums.txt`` is written by
``python3 tests/netlist_checksums.py record BUILD_DIR tests/netlist_checksums.txt``
from a folder holding ``REVISION/synth/dru.v`` of each revision. Five
netlists come from the rebuild of release 2.1. That rebuild had not written
the metal-only ECO's synthesis netlist, so its entry comes from a synthesis
of the same sources (commit 40bcc94, whose RTL, patches, designs,
constraints and tools equal the tag's). The compact derivative's entries
equal the base's and the edge-replication ECO's, as they must.

Check on the wide-line RTL
--------------------------

``make check-netlists`` at commit 2d70709, in a clean export with an empty
build folder, printed::

   dru              equal 3baf7a7d32813788d460f52a30fb2663
   dru_60fps        equal b787555e759d4399dee1568b52ac0bb9
   dru_eco          equal c5c170f1d83c9591fa3a33c778a3a14f
   dru_metal_eco    equal d0248f43eb8095555b8dd76c6ac67626
   dru_compact      equal 3baf7a7d32813788d460f52a30fb2663
   dru_compact_eco  equal c5c170f1d83c9591fa3a33c778a3a14f
   NETLISTS PASS

The ECO patches still apply to the changed RTL with no fuzz, at the same
offsets as on the tag's RTL (``patch --fuzz=0``).

Self-test
---------

``make check-netlists-selftest`` copies the base's RTL with one operator
changed in ``dru_scheduler.sv`` (``credits_used < 6'(FIFO_DEPTH)`` becomes
``<=``), synthesizes it into ``build/checks/netlists`` and checks a folder in
which that netlist stands for the base's, then a folder without the 60 fps
grade's netlist. Both must fail::

   self-test: the base's netlist from the changed RTL
   dru              FAIL bc980bc35e1709ebdcdd383c693090ef, recorded 3baf7a7d32813788d460f52a30fb2663
   self-test: no netlist of the 60 fps grade
   dru_60fps        FAIL missing build/checks/netlists/missing/dru_60fps/synth/dru.v
   self-test: both damaged folders failed
   SELF-TEST PASS

The other five revisions compared equal in each damaged folder. Both targets
together took 34 s from an empty build folder.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - netlists of the wide-line RTL without the define
     - six equal, NETLISTS PASS
   * - base synthesized from the RTL with one operator changed
     - ``dru`` FAIL
   * - folder without the 60 fps grade's netlist
     - ``dru_60fps`` FAIL (missing)

Each netlist's first line names the synthesis build, so a new build fails
every revision. The record is then written again from a synthesis of the
tag's sources with that build, in a commit of its own.

Not covered: the checksums hold the synthesized netlists only. The layouts
of the released revisions are compared with release 2.1's by the release
compare at a release run.
