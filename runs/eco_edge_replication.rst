Functional ECO: edge replication
================================

The ECO revision replaces the edge flag of the base with edge replication:
window taps outside the image take the nearest edge pixel, and those pixels
are refined normally. The RTL change is ``eco/dru_window_select.patch``
(commit c3578fa, 46 changed lines), which changes only the next-state decode
of the select registers of ``dru_window_select``. A right column left of the
line selects byte 0 of the captured pair and one beyond it the last byte of
word B, rows outside the frame take the first or last row of the frame, the
left edge taps and the left feed hold the edge pixel (``TAP_EDGE``,
``FEED_HOLD``), and the edge flag is cleared. The testbench patch only makes
``+revision=eco`` read its expected results from ``tests/cases/eco``.

Synthesis
---------

``make eco-synth`` runs the base's synthesis script on the patched copy.
The three ``column_inner`` registers of the window pipeline are no longer
read and go; every other register keeps its name. Of the 271 select and
edge registers, 265 get a new next state (``right_row_select[2]`` and
``left_row_select[2]`` keep theirs). The fan-in cones of the 271 registers,
counted back to register outputs in both netlists, grow from 174 to 265
cells.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2, macros included)
     - cone of the select registers
   * - base, ``make synth``
     - 33,505
     - 4,693
     - 1,447,182
     - 174
   * - ECO, ``make eco-synth``
     - 33,449
     - 4,690
     - 1,446,818
     - 265

The whole-design difference is mostly synthesis choosing other structures
elsewhere, which is why the layout ECO copies only the changed cones.

Layout
------

``flow/eco_functional.tcl`` (``make eco-final``) reads
``build/dru/9_final.odb`` and simulates the patched netlist and the base on
the same 16,384 random values of every register output. A new net is taken
from the nearest base net with the same values, and built from its driver
otherwise; 50 base nets were reused. Old gates left without loads, and the
three dead registers, which leave their scan chains, are removed. The new
cells are placed at the mean of the pins they connect and legalized with
every other cell locked, ``repair_design`` then works on the new and reused
nets alone, and the touched nets are routed incrementally::

    eco: 265 registers change their next state, 3 registers are dead
    eco: setup slack 0.506 ns, hold slack 0.090 ns on the global routes
    eco: 171 cells added, 0 moved, 81 removed

The 171 cells are 132 gates of the patched netlist, 22 tie cells (each
drives up to six constant inputs within 60 um, after the 15 tie cells that
the old decode left without loads were reused) and 17 repair buffers. The
81 removed cells are 43 gates, 35 repair buffers and the three registers.

Two attempts failed before this one. With 1,024 random values the
inverted ``use_bypass``, which needs an 11-bit equality, read as a
constant, so a tie cell stood in for it, and the equivalence check found
the difference at that tie cell. The script now uses 16,384 values, builds any net
that is 1 or 0 fewer than eight times from its driver, and takes a tie only
where the patched netlist has one. Then ``repair_design`` on placement
estimates buffered nets of the cost unit that the extracted base has no miss
on, and the worst setup path (``u_cost.tap_weight[32]`` to
``u_cost.group_cost[89]``) lost 0.145 ns. Every net but the ECO's is now held
during that repair.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``build/dru/9_final.odb``)
     - ECO, first repair (9b076bf)
     - ECO (7883ea0)
   * - setup WNS, slow (ns)
     - +0.778
     - +0.633
     - +0.778
   * - hold, slow / fast (ns)
     - +0.251 / +0.081
     - +0.251 / +0.081
     - +0.251 / +0.082
   * - setup into the changed registers (ns)
     - +2.404
     - +1.824
     - +1.805
   * - hold into the changed registers, slow / fast (ns)
     - +0.471 / +0.153
     - +0.563 / +0.185
     - +0.548 / +0.180
   * - slew, capacitance and fanout misses
     - 0
     - 0
     - 0
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added / moved / removed
     -
     - 185 / 0 / 81
     - 171 / 0 / 81
   * - design area (um2)
     - 1,599,879
     - 1,600,572
     - 1,600,463

Slack is the flow's own, from ``reports/eco_base_summary.rpt`` and
``reports/9_final_summary.rpt`` with extracted wires. No timing repair was
needed after the global route.

Checks
------

``make eco-equiv`` proves the final netlist equal to the patched RTL with
``scan_en`` held at 0. ``signoff run
signoff/dru_eco.toml --only frozen,equiv`` passes both: ports, clock tree,
pins, pin order, outline and placement are unchanged but for the 81 removed
cells that ``signoff/dru_eco_removed.toml`` lists (three of them clock
sinks), with ``cells_added`` 171, ``cells_moved`` 0, ``cells_resized`` 0
and ``nets_rerouted`` 510. ``make scan-shift`` on the ECO netlist passes all
eight chains (660 to 663 flops on ``clk_core``).

``signoff run signoff/dru_eco.toml --only slack,electrical,structure``
passes structure and electrical and fails slack on one endpoint::

    fail hold/shift/fast_1p32V_m40C: -0.037088 ns (at least 0), rst_out_n to u_output.u_output_reset_sync.stage[0]$_DFF_PP0_/D
    figures: period_ns=8.417 setup_slack_ns=0.97122 hold_slack_ns=-0.037088

The same path misses by 0.0372 ns in the base's own sign-off run, so the
miss comes with the base database and not from the ECO.

``signoff run signoff/dru_eco.toml --only lock,design,bench`` passes lock
and design and fails six of the eight runs on latency alone. Rows H-2 and
H-1 complete their windows with the last input row but leave after row H-3
in raster order (DR-3). The signoff runs stop at the bench's limit of 200
errors, so every result was also compared in a copy of the testbench
without that limit, outside the repository.

.. list-table::
   :header-rows: 1

   * - run
     - results compared, mismatches
     - latency, rows 0 to H-3 (cycles)
     - rows H-2 and H-1: pixels, latency (cycles)
     - sign-off bench
   * - ``workload``
     - 10,240, 0
     - 28
     - 2,560, 2,584 to 5,305
     - fails (latency)
   * - ``random``
     - 1,440, 0
     - not measured
     - not measured
     - passes
   * - ``config``
     - 960, 0
     - not measured
     - not measured
     - passes
   * - ``edges``
     - 1,299, 0
     - 28
     - 394, 104 to 677
     - fails (latency)
   * - ``fits``
     - 3,072, 0
     - 28
     - 768, 216 to 421
     - fails (latency)
   * - ``reset_core``
     - 795, 0
     - 28
     - 80, 104 to 190
     - fails (latency)
   * - ``reset_out``
     - 6,596, 0
     - 28
     - 2,560, 2,585 to 5,305
     - fails (latency)
   * - ``lines``
     - 10,336, 0
     - 28
     - 4,128, 56 to 8,473
     - fails (latency)

The base RTL run against the ECO's expected results of ``edges`` gives 831
mismatches, so the ECO's cases tell the revisions apart. The line rate is
unchanged at 2,720 cycles.

Open
----

The latency miss of rows H-2 and H-1 is not yet listed in the pending list
of the ECO configuration, and ``bench_latency_cycles`` has no value while
the workload run fails. The shift-mode hold miss at the output reset
synchronizer has to be mended in the base, and the ECO then rerun on the new
base. No whole sign-off of the ECO revision has run: the decks, power,
drop, routing, antennas, crossings, gate simulation, coverage and mutants of
``signoff/dru_eco.toml`` are unchecked. The ECO script has no timing repair
step, because none was needed on this base. The list of removed cells
follows the base database, so a new base needs ``make eco-final
eco-except`` before the frozen check.

Rerun on the base with the scan shift hold stage
------------------------------------------------

The base's scan shift hold stage (commit 3e260a6) put a hold buffer behind
``u_window_select.candidate[22]``, one of the registers that the ECO
removes, and the script stopped on it. Such a buffer now takes the chain's
source as its input (commit d67eb72), and the rerun gave::

    eco: 170 cells added, 0 moved, 82 removed

The figures above are those of the first base. The whole ECO sign-off on the
current base (commit 1c8bbbd) passed frozen (7 of 7), equiv, rtl, slack,
electrical, routing, antenna, DRC and LVS, with ``eco_cells_added_moved``
at 170 and setup slack +0.971 ns. The bench, and the checks that need its
runs to pass (coverage, mutants, gate simulation, power and drop), stop on
the latency of rows H-2 and H-1 and are listed in ``signoff/pending``.
