Floorplan and placement
=======================

The block is one flat level in IHP SG13G2 with eleven single-port SRAMs that
take 61% of the synthesized area. Four left-row memories line the west edge
in two facing pairs with the matcher's input corridor between them, five
right-row memories form a column on the east edge, and the two winner-row
memories sit at the north of the central region. The cost datapath fills the
middle, and the output stage sits under the right column beside the frame
writer's pins.

.. image:: images/placed.png
   :alt: placed design, SRAMs in green, standard cells in grey, keep-outs hatched

The layout stages are plain OpenROAD Tcl in ``flow/``, one script a stage,
each reading the database of the stage before and writing its own into the
results folder. Their settings are in ``flow/settings.tcl``, grouped by
stage.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - floorplan, macros, pins, keep-outs
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, ``2_floorplan.def``
   * - scan flop swap
     - ``flow/scan_swap.tcl``
     - ``3_scan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``4_pdn.odb``
   * - spare cells, islands in every standard-cell region
     - ``flow/spares.tcl``
     - ``4_spares.odb``, ``reports/4_spares.rpt``
   * - placement, scan stitching, repair
     - ``flow/place.tcl``
     - ``5_place.odb``, ``5_place.def``, ``reports/5_place_*.rpt``
   * - early global route and channel budget
     - ``flow/congestion.tcl``
     - ``reports/5_place_channels.rpt``, ``reports/5_place_route.rpt``
   * - floorplan and scan check
     - ``flow/check_floorplan.py``
     - exit status
   * - outline, macro and space tables of this document
     - ``flow/macro_table.py``
     - ``doc/floorplan.rst``, or with ``--check`` an exit status
   * - picture
     - ``flow/picture.tcl``
     - ``doc/images/placed.png``

Every stage takes the synthesized netlist from ``DESIGN_NETLIST``, the
functional constraints from ``SDC_FILE`` and the results folder from
``RESULTS_DIR``, and ``THREADS`` (8 by default) for its thread count. The
Makefile runs them in order through the place-and-route tool named in
``tools/`` (``make place``, then ``make check-floorplan``). The later stages
follow the same numbering: ``6_cts`` (clock tree and repair), ``7_route``
(routing and antennas), ``7_eco`` (timing repair on the routed database),
``7_shift`` (hold repair in scan shift), ``8_fill`` and ``9_final``, and
``make gds`` merges the GDS.

Outline
-------

The core is sized from the synthesized netlist as (macro area + cell area)
/ 0.52 at a width of 1.5 times its height. The width is rounded down to the
0.48 um site and the height up to whole 3.78 um rows.

The figures below are generated from the floorplan DEF by
``flow/macro_table.py``, with every component's size from its LEF.

.. outline table start, generated from the floorplan DEF by flow/macro_table.py

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area
     - 944,222 um2 (6 x 416.64 x 191.34 + 5 x 784.48 x 118.78)
   * - standard cells of the synthesized netlist
     - 33,547
   * - standard-cell area
     - 505,505 um2
   * - core area needed at 0.52
     - 2,787,936 um2
   * - core
     - 2,044.80 x 1,364.58 um (4,260 sites, 361 rows)
   * - utilization at start
     - 0.520
   * - die
     - 2,077.44 x 1,402.38 um

.. outline table end

The margin between core and die holds the supply ring: 2 um from the core,
two 5 um ring wires 2 um apart, and 2 um to the die edge, 16 um in all. It is
rounded up to the grid of the rows, to 16.32 um (34 sites) on the west and
east sides and 18.90 um (5 rows) on the south and north sides, so that the
rows and the cells' pin grid start on the tracks.

Macros
------

Every SRAM brings all its signal pins out on Metal2 along its bottom edge and
blocks Metal1 to Metal4. Every macro is placed R0 (pins south) or MX (pins
north), so its Metal4 supply bars stay upright and the Metal5 straps of the
grid cross them. Two macros that share a channel face each other across it,
and no pin row faces the back of another macro. The macros are found by
query on their master and on the ``g_row`` index of their instance name, so
flattened or renamed hierarchy does not matter.

L0, W0 and R0 are placed against the north edge of the core and L3 against
its south edge. The left rows stand on the west edge and the right rows on
the east edge. L1 faces L0 across the upper left channel, L2 faces L3 across
the lower one and W1 faces W0 across the winner channel. R1 faces R0 across
channel A and R3 faces R2 across channel B, while R2 stands back to back
with R1 and R4 with R3. R4 therefore turns its pins toward the refinement
region under it. The winner pair is centred in the central region.

Positions are planned on the 0.48 um and 0.42 um track grid from the core's
edges. OpenROAD's macro placement then moves each macro by less than one
track so that some of its pins land on tracks, and the script moves a macro
back by one track where that would take it past the core edge. The table
below is generated from the floorplan DEF by ``flow/macro_table.py``, and
``flow/macro_table.py --check`` fails on any row that differs from the DEF.
Every position is the lower left corner and lies on the 0.005 um
manufacturing grid.

.. macro table start, generated from the floorplan DEF by flow/macro_table.py

.. list-table::
   :header-rows: 1

   * - label
     - instance
     - master
     - x (um)
     - y (um)
     - orientation
   * - L0
     - ``u_left_buffer.g_row[0].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16.74
     - 1191.96
     - R0
   * - L1
     - ``u_left_buffer.g_row[1].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16.74
     - 920.22
     - MX
   * - L2
     - ``u_left_buffer.g_row[2].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16.74
     - 290.64
     - R0
   * - L3
     - ``u_left_buffer.g_row[3].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16.74
     - 18.90
     - MX
   * - W0
     - ``u_winner_buffer.g_row[0].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 646.50
     - 1191.96
     - R0
   * - W1
     - ``u_winner_buffer.g_row[1].u_sram.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 646.50
     - 920.22
     - MX
   * - R0
     - ``u_right_buffer.g_row[0].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1276.26
     - 1264.62
     - R0
   * - R1
     - ``u_right_buffer.g_row[1].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1276.26
     - 995.82
     - MX
   * - R2
     - ``u_right_buffer.g_row[2].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1276.26
     - 856.80
     - R0
   * - R3
     - ``u_right_buffer.g_row[3].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1276.26
     - 588.00
     - MX
   * - R4
     - ``u_right_buffer.g_row[4].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1276.26
     - 448.98
     - R0

.. macro table end

The left column is 4 x 191.34 + 2 x 80.40 = 926.16 um of macros and
channels. The input corridor between L1 and L2 holds the input registers and
the 30 pins of the matcher link. The right column is
5 x 118.78 + 2 x 150.02 + 2 x 20.24 = 934.42 um tall, and the space under R4
holds refinement, the output FIFO and the frame writer's pins. The 20 um
between the backs of R1 and R2, and of R3 and R4, is twice the halo, so no
row is left between them. The spaces beside the winner pair carry the mouths
of the upper left channel and channel A. Each of them must be at least as
wide as channel A, and the floorplan script stops if it is not. The placed
sizes of the channels and spaces below are generated from the floorplan DEF
by the same script and checked with it, measured between the named edges of
the macros and the core.

.. macro spaces start, generated from the floorplan DEF by flow/macro_table.py

.. list-table::
   :header-rows: 1

   * - space
     - from
     - to
     - size (um)
   * - upper left channel
     - L1 top
     - L0 bottom
     - 80.40
   * - lower left channel
     - L3 top
     - L2 bottom
     - 80.40
   * - input corridor
     - L2 top
     - L1 bottom
     - 438.24
   * - winner channel
     - W1 top
     - W0 bottom
     - 80.40
   * - channel A
     - R1 top
     - R0 bottom
     - 150.02
   * - back gap R1 / R2
     - R2 top
     - R1 bottom
     - 20.24
   * - channel B
     - R3 top
     - R2 bottom
     - 150.02
   * - back gap R3 / R4
     - R4 top
     - R3 bottom
     - 20.24
   * - under R4
     - core bottom
     - R4 bottom
     - 430.08
   * - central region
     - L0 east
     - R0 west
     - 842.88
   * - west of the winner pair
     - L0 east
     - W0 west
     - 213.12
   * - east of the winner pair
     - W0 east
     - R0 west
     - 213.12

.. macro spaces end

Halos, keep-outs and channels
-----------------------------

Rows are cut 10 um around every macro. The strip keeps cells and rails off
the SRAM edge, so every Metal2 pin stub has about 24 Metal3 tracks
(10 / 0.42) in which to turn along the channel before the first row.

A soft placement blockage covers each channel mouth, from the macro edge
through the halo and 40 um beyond, across the whole height of the channel.
The placer keeps logic out of it, while legalization and later buffering may
still use it. In 40 um Metal2 and Metal4 offer about 112 vertical tracks at
their route adjustments, enough to turn a quarter of the fullest mouth's nets
north or south before the first cells, while the rest run on through the rows
on Metal3 and Metal5. The winner channel is open at both ends and has a
keep-out at each.

Each mouth is budgeted against the nets that cross it. A net crosses a mouth
when it has a pin inside the channel or on one of its two SRAMs and a pin
outside, on that side. Usable tracks are the Metal3 tracks across the mouth
plus the Metal5 tracks that no supply strap covers, both less the global
route reserve. The floorplan first held back 0.5 of Metal2 and Metal3 and
0.15 of Metal4 and Metal5, which left 474 usable tracks at 150.02 um, and
the channel B mouth then overflowed. Routing now holds back the platform's
own 0.05 on every layer, which gives 678 tracks there. The figures below
are the routed design's, counted on its global route by layer
(``reports/7_route_mouths.rpt``).

.. list-table::
   :header-rows: 1

   * - channel
     - mouth
     - width (um)
     - nets on Metal3
     - nets on Metal5
     - usable
     - share
   * - L0 / L1
     - east
     - 80.4
     - 35
     - 46
     - 362
     - 22%
   * - L2 / L3
     - east
     - 80.4
     - 30
     - 42
     - 362
     - 20%
   * - W0 / W1
     - west
     - 80.4
     - 70
     - 69
     - 362
     - 38%
   * - W0 / W1
     - east
     - 80.4
     - 26
     - 41
     - 362
     - 19%
   * - R0 / R1 (A)
     - west
     - 150.0
     - 244
     - 240
     - 678
     - 71%
   * - R2 / R3 (B)
     - west
     - 150.0
     - 241
     - 258
     - 678
     - 74%

The left and winner channels carry two 512x32 SRAMs each, 9 address, 32 data
in, 32 data out and 3 control pins apiece, with their capture registers in
the channel, so at most about 150 nets leave them. At 80 um they would stay
under 60% of their usable tracks even if every one of those nets crossed.
Channels A and B are 150 um wide, as the design review set them. Both carry
more than the review's estimate of about 230 nets, and channel B, nearer the
cost datapath, carries the most. Each funnel output feeds the row selection
of all five window rows, so the repair buffers split many of them into two
crossing nets, and the placer puts parts of the 16-to-1 funnel trees outside
the channel.

After placement the rows of channel A are 31% and those of channel B 45%
full (of 784.48 x 130.02 um each between the halos). A hold delay cell
(``sg13g2_dlygate4sd3_1``, 16.3 um2) on each of the 2 x 75 SRAM inputs of a
channel takes 2,450 um2, or 2.4% of its rows.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``in_*`` (30)
     - west
     - Metal3
     - 491.98 to 910.22, the input corridor between L2 and L1 less the halos
   * - ``out_*`` (25)
     - east
     - Metal3
     - 28.90 to 438.98, under R4
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - Metal2
     - slot i of eight equal slots from 442.96 (east of L3) to 2,051.12
   * - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``
     - south
     - Metal2
     - 60 um either side of the middle of the central region
   * - ``clk_out``, ``rst_out_n``
     - south
     - Metal2
     - 60 um either side of the middle of the right column

The scan slots follow the chains, which are cut from west to east, so every
chain's two pins lie near its own flops, and chain 7 on ``clk_out`` has its
pins under the output stage.

Layers and tracks
-----------------

The technology and cell LEFs are the OpenROAD platform's for IHP SG13G2,
which sign-off reads the layout with. The kit's own technology LEF names its
TopMetal1 via rule differently, and a DEF written with it cannot be read
there. Signals route on Metal2 to Metal5, and Metal1 carries only the cells'
pins and the rails. TopMetal1 carries the supply stripes, and TopMetal2 is left to
the chip. The tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and
0.42 um in y from the die origin, the grid of the standard cells' pins (the
site is 0.48 um wide and a row is 9 x 0.42 um tall). The global route
reserve of the global route is 0.05 on every layer, the platform's own.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch and place
   * - ring
     - Metal5 north and south, TopMetal1 east and west
     - 5.0, 2.0 apart
     - 2 um outside the core
   * - rails
     - Metal1
     - 0.44
     - every row boundary
   * - core straps
     - Metal5
     - 1.0
     - VDD and VSS 3.78 um apart, every 75.6 um
   * - stripes, block pins
     - TopMetal1
     - 4.0
     - VDD and VSS 8 um apart, every 75.6 um
   * - SRAM straps
     - Metal5
     - 2.0
     - VDD and VSS 7.5 um apart, every 15 um over each SRAM

The rails reach the TopMetal1 stripes through stacked vias. The core straps
run midway between two rails, 1.39 um clear of each. A strap centred on a
rail, or a midway strap of 1.5 um that comes within 1.14 um of the rails,
left the rails near it without vias, and the grid generator stopped on them. Over
each SRAM a macro grid of Metal5 straps crosses the upright Metal4 bars of
``VDD!``, ``VDDARRAY!`` and ``VSS!`` and joins them with vias, and the
stripes pass over it. The ``VDD!`` bars of the periphery run only 38.8 um up
from the pin edge, so the 15 um pitch gives each of them at least two
crossings. ``VDD!`` and ``VDDARRAY!`` join the ``VDD`` net and ``VSS!`` joins
``VSS``. The Metal5 straps take 9 of the 357 Metal5 tracks at a 150 um
mouth.

With the stripes as the feed, OpenROAD's static analysis of the placed design
at an estimated 105 mW (slow corner, input activity 0.1) gives a worst drop
of 13.6 mV on ``VDD`` (1.3%) and 11.4 mV on ``VSS`` (1.1%), both in the dense
cost logic between two stripes. This is an estimate before the clock tree and
the workload's activity, against the limit of 3% that the block shares with
the chip.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin of the same
drive (``sg13g2_dfrbpq_N`` by ``sg13g2_sdfrbpq_N``, ``sg13g2_dfrbp_N`` by
``sg13g2_sdfrbp_N``) under its own name, and every scan enable is tied to
``scan_en``. This runs before the power grid is built. After global placement
the scan flops are traced to their clock port through clock gates and
buffers, and stitched in eight chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk_core``
     - 695 or 696
   * - 7
     - ``clk_out``
     - 58

The ``clk_core`` flops are cut by x into seven slabs of equal count. Within a
slab a chain runs up the west half in horizontal stripes of 40 um, turning at
the end of each stripe, and back down the east half, so that it starts and
ends near its pins on the south edge. A chain never ends on a synchronizer's
first stage (``dru_sync``'s ``stage[0]`` or ``dru_reset_sync``'s ``first``).
Where one would, the last flop of the chain that is not one is moved to the
end. The scan enable gets its own buffer tree in placement, since
the functional constraints hold it at 0.

Placement
---------

Global placement is timing driven at a target density of 0.50, with the
constraints of the functional mode. The chains are stitched, a buffer is put
on every port, and the design is repaired for slew, capacitance and fanout
and legalized. The density was chosen from one placement at each value.

.. list-table::
   :header-rows: 1

   * - target density
     - global route overflow (tracks, gcell edges)
     - ``clk_core`` setup slack (ns)
   * - 0.45
     - 37, 34
     - 0.291
   * - 0.50
     - 19, 15
     - 0.452
   * - 0.55
     - 42, 39
     - 0.507
   * - 0.60
     - 57, 53
     - 0.527

Results
-------

The placed design, with ideal clocks at the slow corner (1.08 V, 125 C) and
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances after repair
     - 48,586 (775 repair buffers, 75 port buffers)
   * - utilization after repair (cells and macros over the core)
     - 56%
   * - global placement overflow
     - 0.098
   * - ``clk_core`` worst setup slack
     - +0.452 ns, an L2 read into ``u_left_buffer.g_row[2].word``
   * - ``clk_core`` worst hold slack
     - -0.478 ns, ``A_DIN`` hold of a 256x64 SRAM
   * - ``clk_out`` worst setup and hold slack
     - +2.922 ns, +0.485 ns
   * - matcher inputs, worst setup slack
     - +2.12 ns
   * - early global route
     - 19 tracks over on 15 gcell edges, the tightest area at 103% of capacity

The hold misses are the SRAM input holds of up to 0.98 ns at the slow
corner, which the early SRAM clock branch and hold repair behind the clock
tree are to close. Global routing is a later stage, so its overflow here is
only an early reading of the mouths.

Checks
------

``flow/check_floorplan.py`` holds the placed DEF, the floorplan DEF and the
settings to the targets of the requirements. It fails on any of:

- a start utilization more than 0.01 from 0.52, a core aspect more than
  0.02 from 1.5, or a core margin narrower than the ring
- a macro in another orientation than planned or than R0 and MX, off the
  manufacturing grid, outside the core, overlapping another, off its edge or
  channel spacing, or with its pin row facing the back of another macro
- a channel mouth without a soft keep-out, or a standard cell inside a halo
- an ``in_`` pin off the west edge or outside the corridor, an ``out_`` pin
  off the east edge or above R4, or a clock, reset or scan pin off the south
  edge
- chains other than 0 to 6 on ``clk_core`` and 7 on ``clk_out``, a chain that
  branches, breaks or ends on a synchronizer's first stage, ``clk_core``
  chains whose lengths differ by more than one, or a scan flop in no chain
- a signal layer, pin or wire above Metal5, or a supply shape above
  TopMetal1

With ``--self-test`` it also runs on five damaged copies of the placed DEF (a
pin moved to the east edge, L1 turned to R0, the keep-outs removed, chain 0
ending on a synchronizer, a pin on TopMetal2) and fails unless each of them
is caught.

``flow/macro_table.py --check`` compares the outline table and the tables of
macros and spaces in the Macros section with the floorplan DEF and fails on
every row that differs, naming the row and the column. It also fails when a marker is
missing or a line between the markers is not a table row. With
``--self-test`` it also runs on three damaged copies of this document (R0 at
another x, the channel B row removed, an end marker removed) and fails unless
each of them is caught.
