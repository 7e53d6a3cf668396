Metal-only ECO
==============

The revision ``dru_metal_eco`` adds the ``invalid_code`` register at 0x34
(specification, section Invalid result code in the metal-only ECO revision)
to the routed base by rewiring its spare cells. ``flow/metal_eco.tcl`` makes
the connections on ``build/dru/9_final.odb``, the held route routes only the
nets that changed (run record Held route of rewired nets on the routed base),
and ``flow/metal_eco_final.tcl`` reads the spliced DEF and writes the final
database, netlist and parasitics. No cell is added, moved, resized or
removed, and the fill stays.

Spares used
-----------

The script maps the patched RTL by hand onto 33 spares, each the nearest
unused spare of its kind to the pins it serves (``metal_eco_spares.rpt``).

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - island
   * - decode of a write to 0x34: two OR2, two NAND2, two NOR2 and an AND2
     - ``spare_04_*``
     - west corridor, about 95 um from the configuration registers
   * - the register and its hold MUX2
     - ``spare_04_flop_core_0``, ``spare_04_mux2_15``
     - west corridor
   * - a ``buf_8`` that takes the code across the die
     - ``spare_04_buf_13``
     - west corridor
   * - invalid (INV of the valid bit) and the mask (AND2)
     - ``spare_10_*``
     - east output region
   * - inverted mask for each group of disparity registers (NAND2)
     - ``spare_28_nand2_2``, ``spare_12_nand2_22``
     - central region, east output region
   * - 11 AND2 on the disparity bits
     - islands 10 to 13, 22, 28, 32
     - east output region, and the central region for bits 0 to 2
   * - 8 OR2 on the cost bits
     - islands 11 to 13
     - east output region

The spare flop keeps its name, and its scan input, clock and reset stay as
built. Its functional input leaves its tie cell for the MUX2. A tie net that
loses every load is taken off its tie cell.

Nets cut and routed again
-------------------------

100 nets were routed again: the new nets of the spares' outputs, the result
register's 19 data nets that now end at a spare gate, the configuration nets
that gain a load, the code and valid nets, the tie nets of every island that
gave a spare, and 3 base nets (``_18409_``, ``_18451_``, ``_18481_``) whose
Metal2 wires ran over a spare pin that the change takes. The first held route
found no access to two spare outputs under such wires (DRT-0073), and the
script now lists every base net with Metal1 or Metal2 over a rewired pin, and
stops if one is a clock net. Sign-off counts 98 nets rerouted: the 32 new nets and 66 of the 68 listed nets of the base, since the router laid two short ones exactly as before. The edge-replication ECO, routed incrementally, rerouted 389 nets for its 174 cells.

The held route left no global overflow, no detailed-route fault and no
antenna violation, so no island diode was needed (DR-15). The compare of the
final DEF with the base's found every component and every unlisted net's
wiring unchanged::

    components: 139465 in base, 0 differ, 0 missing, 0 added
    special nets: 2 in base, 0 differ
    nets: 42413 held, 0 with other wiring, 0 with other connections, 0 missing, 0 added; 100 listed, 66 rewired
    compare: PASS

A copy with one held segment moved by a track failed the compare, as it
must (``make metal-eco-held-selftest``).

New timing paths
----------------

.. list-table::
   :header-rows: 1

   * - path
     - slack, slow corner
   * - ``u_input.config_address[5]`` through the decode and MUX2 to the register
     - +5.917 ns
   * - the register across the die through the ``buf_8`` and a NAND2 to ``u_refine.result_word[9]``
     - +5.133 ns
   * - worst path into the result register through a mask gate (from ``u_refine.ncost[0]``)
     - +3.421 ns
   * - hold, the register's own loop through its MUX2, fast corner
     - +0.315 ns

The worst slack of the design is unchanged from the base's in the flow's
final report (setup +1.342 ns, hold +0.130 ns).

Clock arrivals
--------------

Every clock wire is held, yet the extraction of the clock nets changes where
new wires run beside them. ``make metal-eco-clocks`` compares the arrival at
all 4,752 register clock pins with the base's::

    clock     corner  pins  largest change (ps)  at
    clk_core  slow    4688               +19.86  u_refine.slope_magnitude[16]$_DFF_PP0_/CLK
    clk_core  fast    4688                +6.30  u_refine.negative[2]$_DFF_PP0_/CLK
    clk_out   slow      64                +2.23  spare_12_flop_out_15/CLK
    clk_out   fast      64                +0.83  spare_12_flop_out_15/CLK

126 pins moved by more than 5 ps, all later: 44 in the left rows, 38 in the
refinement, 23 in the output stage, 20 in the cost unit and one spare flop.
The median change is 0.2 ps. The cause was
not traced further: the leaf net of the worst pin gains only 0.5 fF, so most
of the change must come from a net above it.

Masks
-----

``make metal-eco-masks`` compares the revision's GDS with the base's: the
cells' and SRAMs' placements are all unchanged, and the layers that differ
are the routing metals and their vias.

.. list-table::
   :header-rows: 1

   * - GDS layer
     - name
     - changed (um2)
     - added (um2)
     - removed (um2)
   * - 8/0
     - Metal1
     - 7.795
     - 4.872
     - 2.923
   * - 10/0
     - Metal2
     - 353.157
     - 228.038
     - 125.119
   * - 19/0
     - Via1
     - 4.509
     - 2.832
     - 1.677
   * - 29/0
     - Via2
     - 17.539
     - 9.726
     - 7.813
   * - 30/0
     - Metal3
     - 1218.072
     - 950.757
     - 267.316
   * - 49/0
     - Via3
     - 5.776
     - 4.621
     - 1.155
   * - 50/0
     - Metal4
     - 1121.452
     - 999.289
     - 122.163
   * - 66/0
     - Via4
     - 3.105
     - 2.094
     - 1.011
   * - 67/0
     - Metal5
     - 1022.506
     - 834.795
     - 187.711

The other 26 layers of the GDS, the front-end layers, Metal1 to Metal5 pin
shapes, TopVia1 and TopMetal1 among them, are equal to the base's. Nine
masks change: Metal1 to Metal5 and Via1 to Via4.

Sign-off
--------

The whole sign-off of the revision, with ``--record``, ended in SIGNOFF PASS
(30 passed; not applicable: rebuilt, levels, faults, record)::

    PASS  frozen       8 of 8 items passed
    figures: bench_latency_cycles=28 bench_line_cycles=2720 synth_cells=33539 cell_area_um2=6.5719e+05
      wire_length_um=2.9831e+06 power_mw=63.533 period_ns=8.417 setup_slack_ns=1.4356 hold_slack_ns=0.11744
    SIGNOFF PASS dru_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change in the base layers, ports, pins, pin order,
outline, clock tree, TopVia1 or TopMetal1, with cells added, removed,
resized and moved all 0 and 98 nets rerouted. The antenna check found no net
over the rule. The drop is the base's to the last digit, 0.036% on ``VDD``
and 0.043% on ``VSS``, at 63.53 mW against the base's 63.51 mW. The
project's equivalence check of the final netlist with the patched RTL
(``make metal-eco-equiv``) ended EQUIVALENT, with ``scan_en`` at 0 and the
spare flop that holds the code matched by function.
