Clock routing rules
===================

Release 3.0 routes every clock net with a rule of its class: ``clock_2w2s``
(0.40 um wide, 0.42 um spacing on Metal2 to Metal5) above the leaves and
``clock_2s`` (0.42 um spacing) on the leaves (floorplan document, section
Clock routing rules). Until release 2.2 only the 28 trunk nets had the tree
builder's own rule. The figures below are the flow's own, from layouts built
in the working tree at the commits named, and the release figures are in the
run record Release 3.0.

Base
----

The trees are built with ``-apply_ndr none`` and the clock tree stage then
assigns the rules by class, 342 nets ``clock_2w2s`` and 765 ``clock_2s``
(commit e10e7f3 and later). The placed DEF is release 2.2's byte for byte.
The global route's demand rose from 18.42% to 20.15% and ended without
overflow, the router left no violation, and no antenna fault was left.

.. list-table::
   :header-rows: 1

   * - base, flow figures at the final stage
     - release 2.2
     - with the rules
   * - setup / hold (ns)
     - +1.027 / +0.134
     - +1.035 / +0.134
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.296 / 0.193
     - 0.212 / 0.086
   * - SRAM lead, slow / fast (ns)
     - 0.749 / 0.323
     - 0.753 / 0.310
   * - channel B mouth share, a clock net at three tracks
     - 76%
     - 77% (3 clock nets)

Metal-only ECO
--------------

The metal-only ECO was made on this first routed base before any other
revision was built again. Its held route keeps every other net as special
wiring with blockages beside the clock wires. The first run wrote no
blockage at all, because at exactly twice the layer's spacing the strip
between the layer's and the rule's spacing has no width. Strips two grid
steps wide then gave 6,123 router violations, all between a ``clock_2w2s``
wire and a strip, because a wire 0.40 um wide takes the spacing table's
0.24 um row. With the strip at that row there were 3, each where a strip
came closer than the spacing to another held net's wire end. Cut there, the
route closed, and the route stage's new stop on router violations was seen
to fail on both runs.

.. code-block:: text

   held_route.py: 42937 special nets with 750061 lines of wire, 25436 blockages for non-default spacing, 115 nets to route
   clk_core  slow    4708                +4.82  u_window_select.window_disp[2]$_DFFE_PP0P_/CLK
   clk_core  fast    4708                +1.70  spare_36_flop_core_0/CLK
   1107 clock nets, 46 gained coupling, 34.35 fF in all
   largest gain from one changed net: 5.20 fF

No antenna fault was left, so no spare diode, no layer jump and no segment
at the layer's own spacing was needed (DR-34). In release 2.2 the same ECO
moved the arrivals by +29.97 and +10.11 ps, and 60 clock nets gained
121.8 fF.

Compact derivative
------------------

The compact derivative's route stage stopped on one track of overflow left
after its repair's global route, on a vertical gcell edge at (900, 1037) um
in front of channel A. A TopMetal1 stripe pair crosses a Metal5 strap there,
and its via stacks leave eight Metal4 tracks, which the 5% reserve rounds to
seven.

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:8 usage:7 congestion:1

More congestion rounds (100) ended on the same edge. Without the reserve on
Metal4 in this revision the route has no overflow and no router violation,
and setup is +0.92 ns. The base, the grade and the wide-line derivative keep
the reserve.

Functional ECOs
---------------

Each functional ECO must keep its existing registers' clock arrivals within
10 ps of its base. Three ways of routing the change were laid out.

The script unchanged, with the router's incremental route on the whole
database, gave +9.54, +14.23 and -9.52 ps (``dru_eco``, ``dru_compact_eco``,
``dru_wide_eco``). In the compact ECO two new long nets ran 0.54 um beside
the branch ``clknet_leaf_8_clk_core`` over about 100 um in the channel under
R4 and added 4.8 fF to it, which moved the nine address registers of W1.

Blockages one track past the rules' spacing in the same session moved
``dru_eco`` by +462.89 ps. At the layer's spacing they lay inside the rules'
spacing, and the router rerouted 1,092 clock nets, at its restart on more
tracks as well. At the rules' spacing, with each pass ending before the
restart and the blockages beside a remaining violation taken away, the
figures were +6.21, +8.81 and -13.33 ps. The wide ECO's -13.33 ps came from a
leaf of two registers whose other register the ECO kills, so that the leaf
was routed again at half its capacitance (17.9 to 8.2 fF). Dead registers
now stay on their leaves as clock loads, held in reset with their inputs
tied low and renamed, so that the equivalence check pairs them with nothing.
The compact ECO then moved by +13.83 ps at the slow and +11.61 ps at the
fast corner, because the router rerouted the branch ``clknet_0__00727_`` to
make way for a new net.

The change is now routed as the metal-only ECO is: the nets that it leaves
without wire, and those whose Metal1 or Metal2 crosses a new cell, are
routed with every other net held. The first held route left 76 new pins
without access, and releasing every net within a micron of a new cell let
the trunk ``clknet_0_clk_core`` go, which then moved every register by about
+105 ps. With the blockages at the rules' spacing alone the three ECOs moved
by +16.40, +13.24 and +18.69 ps, and one track further off by +9.56, +6.63
and -9.87 ps. The held route made the slowest path of ``dru_eco`` 0.9 ns
longer than its global route (-0.348 ns), so a repair on the routed change
follows, which took it to +0.270 ns with one cell. With the clock loads
renamed the figures were (commit 5ef247c):

.. list-table::
   :header-rows: 1

   * - ECO
     - nets routed (clock leaves among them)
     - added / moved / removed
     - arrival change slow / fast (ps)
     - setup of the changed registers (ns)
   * - ``dru_eco``
     - 499 (12)
     - 199 + 1 / 0 / 70
     - +6.40 / +5.34
     - +0.132
   * - ``dru_compact_eco``
     - 532 (9)
     - 202 / 0 / 78
     - +7.20 / +2.47
     - +0.905
   * - ``dru_wide_eco``
     - 464 (5)
     - 216 / 0 / 85
     - -9.95 / +4.05
     - +0.364

Scan chains and the last round
------------------------------

The release run of commit 5ef247c stopped all three functional ECOs at their
views: the scan trace of the hand-off netlist found the three clock loads on
no chain, with scan data and scan enable tied low. A dead register now keeps
its place on its chain as a spare flop does, with scan data, scan enable and
reset as they were and only its functional input tied low, so the ECOs'
chains keep the base's lengths (seven of 671 and one of 64).

With that change alone the wide ECO moved 16 ``write_data`` registers by
-10.46 ps. Their tree's branch ``clknet_2_2__f__00746_`` was routed again
because a new tie cell lay under its Metal2. Placement blockages over every
clock net's Metal1 and Metal2 wires and vias (26,492 in the wide ECO) now
keep the new cells off them while the ECO places its cells, and are taken
away after; no clock net is then routed again for a new cell. The
registers still moved by -10.05 ps: the net ``_00769_``, which the clock
gate of the right rows' write data (an ``sg13g2_slgcp_1``) drives, lost
3.18 fF of coupling to ``net4310``, a base net that the change reuses and
that the held route took away from it.

Two ways of treating the logic that the change makes dead were laid out
with these blockages, each on all three ECOs (slow-corner arrival change of
the existing registers):

.. list-table::
   :header-rows: 1

   * - dead logic
     - ``dru_eco``
     - ``dru_compact_eco``
     - ``dru_wide_eco``
   * - removed, its nets routed again
     - +22.24 ps
     - +6.84 ps
     - -9.98 ps
   * - left in place, outputs open
     - +9.22 ps
     - +6.29 ps
     - +7.10 ps

Dead logic now stays in place (setting ``eco_remove_dead_logic``): its
input nets keep their loads and wires, so fewer nets beside clock wires are
routed again. The renamed clock loads also keep their wires; as new cells
they had released their leaves and scan nets. In ``dru_eco`` the held
route's antenna cure then added one diode after the blockages beside three
violations were taken away. The held route of a functional ECO now takes
such diodes, and the splice takes them with their connections; the
metal-only ECO's held route still takes no cell.

The first sign-off of these layouts (commit 706b2ab) failed three checks on
the functional ECOs. Its grid check found 91,282 to 273,926 supply pins of
fill cells on no net: the final stage reads the spliced DEF, which carries
no supply connection rules, so its ``global_connect`` connected nothing. Its
frozen check counted the renamed clock loads as three added clock sinks, and
its slack check timed the slowest changed path of ``dru_eco`` at -0.108 ns
where the flow had +0.022 ns. The final stage now sets the supply
connections, the frozen check's exceptions name both names of each renamed
clock load, and the repair of the routed change repairs setup to 0.2 ns in
the flow's timing (setting ``eco_setup_margin``), which took ``dru_eco``
from -0.039 ns on the held route to +0.499 ns with three cells.

The final figures (commit 8b24e1c, the flow's own, from the release run;
run record Release 3.0):

.. list-table::
   :header-rows: 1

   * - ECO
     - nets routed (clock nets among them)
     - added / moved / removed
     - arrival change slow / fast (ps)
     - setup of the changed registers (ns)
   * - ``dru_eco``
     - 494 (0)
     - 204 + 3 repair + 1 route diode / 0 / 0
     - +9.22 / +4.23
     - +0.499
   * - ``dru_compact_eco``
     - 517 (0)
     - 206 / 0 / 0
     - +6.29 / -2.44
     - +0.974
   * - ``dru_wide_eco``
     - 487 (0)
     - 221 / 0 / 0
     - +7.10 / +2.52
     - +0.351

The added cells count the three renamed clock loads no more. Keeping the
dead logic costs setup in ``dru_eco``: its slowest path runs through base
inverters whose nets now carry the dead loads and the new ones. Every final
netlist is proved equal to the patched RTL (``make eco-equiv`` and its
compact and wide rules, each under a minute), and every clock net of the
eight final DEFs carries its rule (``make clock-rules``).

Not run
-------

No layer split between the classes was laid out. The ECOs were not tried
with two tracks of blockage, and the dead logic's inputs were not taken off
the nets that the change reuses.
