Compact derivative
==================

The compact derivative ``dru_compact`` is the base's synthesized netlist in
the second chip's slot of 1,860 x 1,240 um, so the core is 1,827.36 x
1,202.04 um and the macros and cells fill 65.7% of it at the start (base
51.8%). The left and right columns keep their pairs and channel widths. The
central region between them is 625.92 um wide, so the winner pair
(416.64 um) at its north would leave 104.64 um beside it, less than the mouth
of channel A (150 um) that opens there. Each plan below was judged at
placement and at the route stage's global route before any detailed
routing. Each layout stage takes about a minute at 8 threads, so every
variant was carried to the global route of the route stage.

Plans tried
-----------

.. list-table::
   :header-rows: 1

   * - plan
     - reason
     - placement setup (ns)
     - global route, route stage
     - result
   * - A: winner pair at the south of the central region, centred, base grid
     - The pair leaves the north free for channel A's mouth. Its sides face the
       80 um channels of L2 / L3 and of the pair itself.
     - +0.462
     - 11 gcell edges a track over after repair, tightest (532.8, 446.4) um at
       119%, in both 104.64 um gaps beside the pair
     - stopped before detailed routing
   * - A, TopMetal1 stripes every 104.26 um
     - The hot gcells lay under the stripe pairs at 1,018 and 489 um, whose via
       stacks close the vertical tracks. This pitch puts the pairs next to the
       gaps over macros and halos.
     - same
     - 16 edges over, now in other columns of the same gaps
     - the gaps are too narrow for their traffic, plan dropped
   * - B: W1 under R4 facing it across 76.2 um, W0 alone at the south, both with
       pins north, base grid
     - No macro pair stands in the central region, so channels A and B, the
       channel under R4 and the lower left channel open onto it.
     - +0.373
     - no overflow
     - routed, 0 DRC, setup +0.883 ns, hold +0.136 ns, but W1 ended at the
       right column's x, so the spare islands counted it in that column and the
       output region got no island (no ``clk_out`` spare flop)
   * - B, W1 two tracks west
     - W1 a column of its own, for the spare islands
     - +0.37
     - 3 edges over, under the stripe pairs in front of channels A and B
     - stopped before detailed routing
   * - B, W1 two tracks west, TopMetal1 stripes every 154.44 um
     - Half as many stripe pairs, one over each column's halo, leave the
       columns in front of the mouths open.
     - +0.37
     - no overflow
     - routed, setup +0.934 ns, hold +0.053 ns, spares 1.03% with a worst
       distance of 403 um
   * - B, as above, a keep-out at the mouth of R4 and W1 and two islands in
       that channel
     - The floorplan script had missed the keep-out by a rounding of the
       two-track rule, and no island reached the channel.
     -
     - 3 edges over at the mouth's two corners
     - stopped before detailed routing
   * - B, W1 three tracks west, two islands in the channel of R4 and W1
     - The mouth is no longer flush, so it carries no keep-out.
     -
     - no overflow
     - released plan, routed with setup +0.853 ns and hold +0.138 ns

The released plan is B. Channels A and B open west onto the cost datapath
as in the base, and the winner rows, whose ports are a few pixel stream
nets and the 33 winner nets to the scheduler, give up their shared channel.
W1 shares the channel under R4, and W0 faces the open central region. The
gaps beside W0 keep no rows, since no stripe crosses them and the grid
builder removes rows that it cannot reach (106 row slivers, no cells).

Grid
----

The base's Metal5 straps are kept, 1 um pairs every 75.6 um over the cells
and 2 um pairs every 15 um over the SRAMs, so every SRAM supply bar is
crossed by both rails. The TopMetal1 stripes, the block's supply pins, go
from every 75.6 um to every 154.44 um, with a pair over the halo of each
column. Each stripe's via stacks down to the Metal1 rails take most of the
vertical tracks under it, and with half as many pairs the global router
finds 2.8% more resources. The drop figures of the released layout are in
the release 2.1 record.

Scripts changed for the derivative
----------------------------------

Every change leaves the base's path as it was. The base's floorplan,
spares and placement databases stayed byte for byte those of release 2.0
after each change, and the release run compares the four released
revisions' DEFs and GDS with release 2.0's.

.. list-table::
   :header-rows: 1

   * - script
     - change
   * - ``flow/floorplan.tcl``
     - A derivative's macro places, pin map (the base's pins in their order
       along each edge) and keep-outs drawn from its plan.
   * - ``flow/place.tcl``
     - A channel ends at a facing macro closer than its width, and a region
       spans both macros of a pair that differ in width.
   * - ``flow/spares.tcl``
     - Grid points on a macro are dropped in every region, and a derivative
       may name islands of its own.
   * - ``flow/settings.tcl``
     - The base's macro relations and document tables, for the floorplan
       check and the table generator (variables added only).
   * - ``flow/check_floorplan.py``, ``flow/macro_table.py``
     - Each revision's outline, relations and tables.
   * - the edge-replication ECO's make rules
     - Build folder, design, configuration and removed-cell list can be set,
       for ``dru_compact_eco``.

ECO on the derivative
---------------------

The edge-replication ECO script, unchanged, on the derivative's routed
database (``make compact-eco-final``) adds 197 cells, moves none and removes
79, against 190, 0 and 76 on the base. Its removed-cell list is generated
from that build into ``signoff/dru_compact_eco_removed.toml``.

Netlist
-------

``make compact-netlist`` synthesizes the derivative in its own folder and
compares the netlist with the base's byte for byte. Compared with the 60 fps
grade's netlist instead, the same ``cmp`` fails at its first differing byte.
