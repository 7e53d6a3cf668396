Wide-line derivative
====================

The wide-line derivative ``dru_wide`` takes 1024x32 left and winner rows and
512x64 right rows, which need 1,591,608 um2 against the base's 944,222 um2.
Its core was sized from the first synthesis (commit 43aefe4, 32,786 cells)
at 52% and 1.5:1, 2,456.64 x 1,640.52 um. The floorplan was designed from the
data flow for the taller macros, and three macro plans were carried to the
route stage's global route before any detailed routing. Every layout stage
takes seconds to a few minutes at 8 threads, so each plan ran from the
floorplan through placement and the clock tree to the route stage, which was
stopped once it had written its antenna report ahead of detailed routing.

Plans tried
-----------

Each plan ran on commit b6d9133 with its settings changed as below, all with
the delay cell ahead of the register tree. Overflow is the global route's
final count of tracks over capacity. Setup is the slow corner's worst slack
on the global routes, before and after the route stage's repair. Placement
uses ideal clocks, so there the SRAM reads lack their lead.

.. list-table::
   :header-rows: 1

   * - plan
     - reason
     - placement setup (ns)
     - global route, route stage
     - result
   * - A: the base's columns, left pairs around a 134 um corridor, winner
       pair centred at the north of the central region
     - The left channels open east onto the cost datapath, and the winner
       pair leaves 419 um on either side for the left and channel A mouths.
     - -0.020
     - no overflow, tightest 116% at the channel B mouth, 0.1% of the die
       above 100%, 3,864,795 um of wire, setup +1.372 / +1.339 ns, mouths
       of channels A and B 60% and 77%
     - released plan
   * - B: winner pair moved east, 150.24 um from channel A's mouth
     - Nearer the right rows' address pins, with 688 um of open central
       region west of it for the cost datapath.
     - -0.091
     - no overflow, tightest 116%, 0.5% of the die above 100%, 4,057,710 um
       of wire, setup +0.690 / +0.984 ns (divider of the refine stage),
       channels A and B 74% and 78%
     - dropped
   * - C: left pairs side by side at the north-west, 80.64 um apart, winner
       pair east of them, the whole south-west as the corridor
     - The 134 um corridor of A is a third of the base's. Here it is
       887 um tall.
     - -0.136
     - no overflow, tightest 114%, 0.2% of the die above 100%, 3,898,140 um
       of wire, setup +1.306 / +1.317 ns, channels A and B 57% and 71%
     - dropped

Plan A is released. It has the shortest wires and the best setup slack on the
global routes, and it keeps the base's relations that the floorplan check
holds (the matcher pins between L2 and L1, the left rows on the west edge).
Plan B puts the winner pair's east side 150 um in front of channel A, whose
mouth then carries 74% of its tracks instead of 60%, and the refine stage's
divider paths lose at least 0.68 ns to longer wires across the narrower
central region. Plan C relieves channel B (71% against 77%) and the tightest gcell,
but its L2 and L3 face L0 and L1 across one 80 um gap, its wires are 0.9%
longer, and its setup is 66 ps worse at the first global route. The corridor of plan A is wide enough:
its worst matcher input keeps +1.37 ns of the 2.70 ns budget at the global
route, and those inputs are its worst setup path.

The worst setup paths at the first global route::

    A  1.372  in_disp[1] -> u_input.pin_beat[17]
    B  0.690  u_refine.divisor[0] -> u_refine.remainder_middle[5]
    C  1.306  u_left_buffer.g_row[1].u_sram.u_macro -> u_left_buffer.g_row[1].word[7]

A first trial of the three plans ran without the delay cell, on the
derivative's RTL before it was committed (the same netlist, byte for byte),
with the left and winner channels at 80.60 um. It ranked the plans alike: no
overflow in any, 3,873,078, 4,081,739 and 3,882,545 um of wire, setup
+0.688, +0.693 and +0.626 ns after repair. The floorplan check then asked for
channels within a track of 80 um, and they were set to 80.18 um.

SRAM lead
---------

The branch of the SRAM clock pins alone led the registers by 0.69 ns at the
slow corner. A delay cell (``sg13g2_dlygate4sd3_1``) ahead of the register
tree, the 60 fps grade's method, raises the lead to about 1.4 ns, within the
bounds that the floorplan document derives (section Wide-line derivative,
Clock tree and SRAM lead). Figures of plan A at the route stage's global route
after repair:

.. list-table::
   :header-rows: 1

   * - figure
     - branch alone
     - delay cell
   * - lead of the SRAM branch, slow / fast (ns)
     - 0.686 / 0.268
     - 1.393 / 0.569
   * - register insertion delay, mean, slow / fast (ns)
     - 1.602 / 0.733
     - 2.280 / 1.026
   * - worst left read, slow (ns)
     - +0.752
     - +1.437
   * - worst winner read, slow (ns)
     - +0.769
     - +1.426
   * - worst input hold, slow / fast (ns)
     - +0.226 / +0.064
     - +0.702 / +0.228
   * - worst input setup, slow (ns)
     - +4.591
     - +3.916
   * - hold buffers after the tree
     - 116
     - 19

The first trial, with 80.60 um channels, gave 163 hold buffers without the
delay cell and 40 with it.

Routed layout
-------------

The released plan routed with no overflow (tightest gcell 116%, at the
channel B mouth) and no violation in detailed routing. The timing ECO stage
resized one cell, and the scan shift stage added or moved 479 cells for hold
in shift. Figures of the routed layout of commit eb08a60:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, final
     - sign-off
   * - setup, slow corner (ns)
     - +1.307 (``u_cost.group_cost[13]``)
     - +1.315
   * - hold, both corners (ns)
     - +0.139 (fast)
     - +0.132
   * - lead of the SRAM branch, slow / fast (ns)
     - 1.440 / 0.584
     -
   * - worst left / winner / right read, slow (ns)
     - +1.472 / +1.465 / +1.768
     -
   * - router violations
     - 0
     - 0

Sign-off
--------

The first whole sign-off of the routed layout (``make wide-signoff-base``)
ran with the base's testbench, since the derivative's own had not yet been
merged. It passed 28 checks and failed two::

    ERROR goals        2 of 4 items passed, 0 s
            error bench_line_pixels: this run measured no figure bench_line_pixels; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dru_wide: run once with --record, and commit it

With the derivative's testbench merged, the layout was built again from the
settings (the floorplan and final DEFs equal the signed-off ones byte for
byte) and signed off with ``SIGNOFF_FLAGS=--record``::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dru_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - second sign-off
   * - setup / hold (ns)
     - +1.315 / +0.132
     - +1.315 / +0.132
   * - line, cycles for pixels
     - 2,720 for 1,280 (base workload)
     - 8,704 for 4,096 (2.125 a pixel)
   * - latency (cycles)
     - 28
     - 28
   * - power on the workload (mW)
     - 35.70 (1,280-pixel lines)
     - 35.48 (4,096-pixel lines)
   * - static drop, ``VDD`` / ``VSS``
     - pass
     - 0.521 / 0.796 mV (0.043% / 0.066%)

Every SRAM supply bar is crossed by straps of its own rail: on the final DEF
each of the 1,624 Metal4 bars of ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on the
11 SRAMs holds at least two Via4 arrays of its net, counted from the special
wiring against each master's LEF (the same count with the nets swapped finds
none).

The targets report (``make wide-targets-report``), the reset state and the
scan shift of the final netlist (``make wide-reset-state-final``, ``make
wide-scan-shift SCAN_NETLIST=build/dru_wide/9_final.v``) pass on the same
layout.

Peak power
----------

``make wide-peak-power`` ran six 4,096-pixel lines at full rate
(``tests/gen_peak.py --width 4096 --height 6 --max-line 4096``) on the final
netlist, over the 34,804 cycles in which the right rows stream::

    power total 79.08 mW
    power   right rows, 512x64 (5)                38.89 mW  49.2%
    power   left rows and winners, 1024x32 (6)     4.93 mW   6.2%
    reads u_right_buffer.g_row[0].u_sram.u_macro 49128 (1.999 a pixel), writes 1024
    drop VDD 0.771 mV (0.0643% of 1.20 V), 2.1% of the 3% budget
    drop VSS 0.968 mV (0.0807% of 1.20 V), 2.7% of the 3% budget
    PEAK POWER PASS

The base's peak is 67.82 mW. Each 512x64 read costs 68.90 pJ in its Liberty
model against 49.63 pJ, which accounts for most of the 11 mW. The self-test
(``make wide-peak-power-selftest``) saw its five damaged copies fail.

Edge-replication ECO
--------------------

``dru_wide_eco`` is the edge-replication ECO script (``flow/eco_functional.tcl``)
on the derivative's routed database, with the patches in eco/ applied to a
copy of the wide RTL (``make wide-eco-final``). Its testbench runs are the
derivative's twelve with the ECO's expected results
(``python3 tests/gen_cases.py --cases wide --revision eco``). On the patched
RTL every result matches, and the ten runs that measure latency fail only on
rows H-2 and H-1 (up to 8,729 and 16,921 cycles on 4,096-pixel lines against
36, DR-3). These items are listed in signoff/pending as for the other two
edge-replication ECOs.

The first ECO, at the base's 16,384 random patterns, added 212 cells and
removed 81. Sign-off failed it in equiv and rtl::

    fail registers: 3 of 4752 registers' next states differ from the synthesised netlist:
      u_window_select.right_row_select[12], u_window_select.right_row_select[13],
      u_window_select.right_row_select[14]

The script simulates the patched netlist and the base database on the same
random values and takes a base net for a new net whose values it equals. The
new row 4 select depends on the right rows' reuse hit, an equality of 9-bit
tags in the derivative against 8-bit tags in the base. A base net that
differs from the new select only on such hits agreed with it on all 16,384
patterns, so the script reused it. The count of patterns is now a setting,
and the derivative takes 32,768, which keeps the share of hits that the base
had. The ECO then reused 66 base nets instead of 69, and the project's
equivalence check (``make wide-eco-equiv``) proved its final netlist. The
base's and the compact derivative's ECOs keep 16,384 patterns, and their DEFs
equal release 2.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - 16,384 patterns
     - 32,768 patterns
   * - cells added / moved / removed
     - 212 / 0 / 81
     - 209 / 0 / 81
   * - sign-off equiv and rtl
     - FAIL (3 registers)
     - PASS
   * - setup / hold, sign-off (ns)
     - not measured
     - +1.314 / +0.114
   * - nets rerouted
     - not measured
     - 455

The second ECO's sign-off (commit 4a0b47d, ``make wide-eco-signoff``) ended in
SIGNOFF FAIL with 23 checks passed: open on bench, coverage, mutants,
gatesim, power, ir and goals, all on the listed DR-3 items, and failed on
record alone, since that run was not recorded. The frozen check passed with
the 81 removed cells that ``make wide-eco-except`` wrote.

The script now takes a base net for a new net only where a proof of the two
cones shows them equal, and the random values only pick the candidates. At
16,384 patterns the pair of the row 4 select is refuted, and the ECO equals
the one at 32,768 patterns (run record Proof of reused nets in the
functional ECO). The derivative keeps 32,768.

Scripts changed for the derivative
----------------------------------

Each change leaves the base's path as it was. After each one the floorplan
and placement DEFs of the base, the 60 fps grade and the compact derivative
were built again and compared with release 2.1's (``cmp``), and all were
equal. Every variable that ``flow/settings.tcl`` sets was also compared
before and after its change for those three revisions, and was the same.

.. list-table::
   :header-rows: 1

   * - script
     - change
   * - ``flow/settings.tcl``
     - The cell and SRAM view lists are made after a revision's settings are
       read, so that a revision may name other SRAMs.
   * - ``flow/spares.tcl``
     - The west column's gap that holds the matcher pins is the corridor,
       however low it is.
   * - ``flow/check_floorplan.py``
     - An area goal is asked only of a slot.
   * - ``flow/report_targets.tcl``, ``tests/targets_report.py``
     - The worst read, input setup and input hold slack of each row group at
       both corners, as new lines after the SRAM input hold. On the base's
       final layout the report of the earlier generator and the new one
       differ only by those nine lines.
   * - ``flow/picture.tcl``, Makefile
     - A picture width from ``PICTURE_WIDTH`` (700 by default), and ``make
       placed-picture``.
   * - ``tests/peak_power.py``
     - The report names the SRAM sizes from the revision's settings.
   * - ``tests/gen_peak.py``, peak rules
     - The line width, line count and model bound are parameters, and the
       case folder is ``PEAK_CASE_DIR``. The base's peak case regenerates byte
       for byte.
   * - ``flow/eco_functional.tcl``
     - The count of random patterns is the setting ``eco_patterns``, 16,384
       unless a revision sets it (section Edge-replication ECO). The ECO DEFs
       of ``dru_eco`` and ``dru_compact_eco`` built after the change equal
       release 2.1's.
   * - ECO make rules
     - The functional ECO's stamp also holds the revision's settings file.

After the last change the six released revisions were built again to GDS
from this branch and compared with release 2.1's run (``make release-compare
RELEASE_DIR=...``, then ``tests/compare_release.py`` on the compact
derivative and its ECO)::

    dru              9_final.def      equal
    dru              9_final.gds      no layer differs
    dru_60fps        9_final.def      equal
    dru_eco          9_final.def      equal
    dru_metal_eco    9_final.def      equal
    dru_compact      9_final.gds      no layer differs
    dru_compact_eco  9_final.def      equal
    COMPARE PASS

What was not run
----------------

No plan was detailed-routed other than the released one, and no grid
other than the base's pattern was tried, since the global routes of every
plan had no overflow.
