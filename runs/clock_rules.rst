Clock rules and arrivals
========================

Release 3.0 routes every clock net with a non-default rule of its class. A
leaf, whose loads are only register and clock gate clock pins, takes
``clock_2s`` (0.20 um width, 0.42 um spacing on Metal2 to Metal5). Every other
clock net, the SRAM branch and the register tree's delay cells included, takes
``clock_2w2s`` (0.40 um width, 0.42 um spacing). ``make clock-rules`` holds a
final DEF to this, ``make eco-clocks`` compares each edge-replication ECO's
clock arrivals with its base's at a bound of 10 ps, as ``make
metal-eco-clocks`` now does for the metal-only ECO, and ``make
release-compare-placed`` holds the floorplan and placed DEFs to release
2.2's. Every run below was made at commit 2fa4606 on the files of release
2.2 and of the build folder, read in place or copied, with the layout tool
run only for the arrival reports.

Clock rules
-----------

The first final DEFs built with the rules all pass: every clock net carries
the rule of the class that the check finds for it.

.. list-table::
   :header-rows: 1

   * - revision
     - clock nets
     - ``clock_2w2s``
     - ``clock_2s``
     - result
   * - base
     - 1,107
     - 342
     - 765
     - RULES PASS
   * - 60 fps grade
     - 1,039
     - 300
     - 739
     - RULES PASS
   * - metal-only ECO
     - 1,107
     - 342
     - 765
     - RULES PASS
   * - edge-replication ECO
     - 1,107
     - 342
     - 765
     - RULES PASS
   * - compact derivative
     - 1,011
     - 305
     - 706
     - RULES PASS
   * - wide-line derivative
     - 1,051
     - 309
     - 742
     - RULES PASS

Each self-test copy fails on exactly its two damaged nets. On the base::

   self-test: build/dev/checks/clock_rules/dru/one_rule_off_one_swapped.def with the rule taken off the leaf clknet_leaf_0_clk_out and clk_core given clock_2s
   self-test: trunk    342         341           1           0           0
   self-test: leaf     765           0         764           1           0
   self-test: RULES FAIL: 2 faults
   self-test: FAULT clk_core: carries clock_2s, its class (trunk) takes clock_2w2s
   self-test: FAULT clknet_leaf_0_clk_out: no rule, its class (leaf) takes clock_2s
   self-test: the copy failed on both nets

The release 2.2 base written with the two rules defined, whose nets still
carry the tree builder's ``CTS_NDR_0`` and ``CTS_NDR_1``, fails with 1,107
faults, one for each clock net (23 trunk and 2 leaf nets with the builder's
rules, the rest with none). Release 2.2's final DEFs of all eight revisions
define neither rule and fail with two faults more than their clock nets
(1,109 on the base, 1,013 on the compact derivative). Copies of the base's DEF with a spacing of 0.44 um on Metal3, a
signal net given ``clock_2w2s``, a trunk net given ``CTS_NDR_0``, two rules on
one net, the file cut short, no NONDEFAULTRULES section, a garbled wiring line
and an SRAM LEF left out each failed as well.

Clock arrivals
--------------

``metal-eco-clocks`` and ``metal-eco-coupling`` piped the script into
``tee``, so make took the status of the copy and a failing compare passed the
target. Both now write the report first and keep the script's status.

.. list-table::
   :header-rows: 1

   * - ECO against its base
     - largest change, release 2.2 (slow / fast, ps)
     - with the clock rules (slow / fast, ps)
   * - metal-only ECO
     - +29.97 / +10.11, ARRIVALS FAIL (118 changes over 10 ps)
     - +4.82 / +1.70, ARRIVALS PASS
   * - edge-replication ECO
     - +10.45 / -6.87, ARRIVALS FAIL (3 over, all slow)
     - +9.54 / +3.57, ARRIVALS PASS
   * - compact ECO
     - +9.82 / +3.52, ARRIVALS PASS
     - not run
   * - wide-line ECO
     - -10.80 / +3.40, ARRIVALS FAIL (1 over)
     - not run

Each functional ECO removes three flops (``candidate[22]``, ``stage1[22]``
and ``stage2[22]`` of ``u_window_select``) and adds none. The lines of
release 2.2's wide-line ECO::

   3 pins only in the base (removed), 0 only in the revision (added)
   clk_core  slow    4754               -10.80  u_window_select.stage1[56]$_DFF_PP0_/CLK
   limit 10.00 ps, changes over it: 1 (1 at slow, 0 at fast)
     OVER clk_core u_window_select.stage1[56]$_DFF_PP0_/CLK slow -10.80 ps
   self-test: the copy without its first pin counts 4 pins only in the base (removed), 0 only in the revision (added)
   self-test: spare_00_flop_core_0/CLK moved by 10.10 ps at the slow corner fails (2 over the limit in the copy)
   self-test: the same pin moved by 9.90 ps is within the limit
   ARRIVALS FAIL

In every compare the copy with one arrival moved 0.1 ps over the bound failed
on that pin, and the copy moved 0.1 ps under it did not.

Placed release compare
----------------------

The floorplan and placed DEFs of the base, the 60 fps grade and the compact
and wide-line derivatives in the build folder equal release 2.2's byte for
byte (COMPARE PASS). The four ECO revisions are listed as not compared. Copies
with one component moved by 10 units (``u_left_buffer.g_row[0].u_sram.u_macro``
in each floorplan DEF, ``_14646_`` and ``_14579_`` in the placed DEFs) failed
for the base and both derivatives. The earlier mode, run on the release 2.2
base and compact derivative against themselves, passed, and its self-test
copy failed on both DEFs and on the base's GDS put in the derivative's place
(275,130 placements and 15 of 35 layers differ).

Not checked
-----------

The ruled layouts came from the flow's clock rule change before it was merged,
so their figures are those of a trial build. The compact and wide-line ECOs
had not been built on the ruled layouts, and ``make signoff`` did not run, so
the joins of the new targets to the project scripts are checked only by
``make -n``. The edge-replication ECO's 9.54 ps lies 0.46 ps under the bound.
