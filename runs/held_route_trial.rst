Held route of rewired nets on the routed base
=============================================

The metal-only ECO rewires spare cells on the routed base database. Finding
DR-16 of the design review showed that an incremental detailed route of a
few dozen rewired nets also rips up neighbours and clock trunks (the earlier
ECO rerouted 510 nets for a 171-cell patch). The clock-tree check does not
see a moved clock wire, and a skew shift can take the 0.12 ns hold margin.
Only the rewired nets may therefore be routed, and every other wire must
stay exactly as built.

Method
------

``flow/held_route.py`` and ``flow/held_route.tcl`` route the listed nets of a
patched DEF with every other net held:

#. ``held_route.py hold PATCHED.def NETS.txt SCRATCH.def`` moves the regular
   wiring of every net that is not listed into SPECIALNETS, and leaves the
   listed nets without wiring. The router takes special wires as fixed.
#. ``flow/held_route.tcl`` reads the LEFs and the scratch DEF, checks that
   the tracks are on the floorplan's pitches, sets the signal layers (Metal2
   to Metal5) and layer reserves of the routing stage, and runs
   ``global_route`` and ``detailed_route`` with Metal5 on top. It stops if a
   regular net had wiring before the route, if a cell was added, if any held
   wire moved, or if a listed net is left without wire.
#. ``held_route.py splice PATCHED.def ROUTED.def NETS.txt OUT.def`` gives the
   listed nets their new wiring. The rest of the file stays byte for byte as
   in the patched DEF, so the held nets keep their regular wiring and rules.
#. ``held_route.py compare BASE.def OUT.def NETS.txt`` compares every
   component, every special net, and the wiring and connections of every net
   that is not listed, and exits 1 on any difference.

A regular path segment becomes a special path whose ends reach half the wire
width past its points, since special wires end flush. Nets of a non-default
rule take their width from the rule, and their tapered segments take the
layer's default width. Vias are kept, and the router's patches become
special rectangles. The reader refuses a rectangle whose sides are both odd
(5 nm notch fills), so such a patch grows by one 5 nm grid step on the side
where the net's own metal lies.

A special wire has no non-default rule, so the router would keep only the
layer's spacing from the held clock wires. Beside each non-tapered segment
of a rule's net, the scratch DEF gets a routing blockage strip that lies
from the layer's spacing out to the rule's spacing less the layer's (210 to
350 nm on Metal2 and Metal4, 210 to 230 nm on Metal3 and Metal5). A new wire
must keep the layer's spacing from the strip, so it stays at the rule's
spacing from the clock wire. The strips leave out wire ends and every place
within the layer's spacing of another shape of the same net, because the
router's final check holds a blockage to that spacing from held wires too.

Trial
-----

A copy of ``build/dru/9_final.def`` had the wiring of 40 signal nets
removed, drawn at random (seed 16) with the two clock neighbours chosen by
hand. Both neighbours ran at the rule's spacing (two tracks) beside a clock
trunk in the base, ``_20351_`` for 155 um beside ``clknet_0_clk_core`` on
Metal5 and ``net2473`` for 115 um beside ``clknet_0_clk_core_sram``.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - base length (um)
     - new length (um)
     - wiring changed
   * - beside a clock trunk
     - 2
     - 580.4
     - 579.2
     - 2
   * - short (3 to 40 um)
     - 20
     - 319.2
     - 318.7
     - 8
   * - medium (80 to 400 um)
     - 12
     - 1,834.2
     - 1,849.5
     - 12
   * - long (over 500 um, up to 2,714 um)
     - 6
     - 6,649.0
     - 6,334.6
     - 6

The global route of the 40 nets had no overflow, and the detailed route
ended without violations. It cured one antenna violation of a rerouted net
with a metal bridge and added no cell::

    [INFO GRT-0014] Routed nets: 40
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    [INFO DRT-0199]   Number of violations = 0.

The spliced DEF was read in a new session of the router::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Its design rule check found no violation of the kit's rules, and warned that
metal lay inside a non-default rule's spacing at two places, the first on
the net ``clknet_leaf_11_clk_core``.

``compare`` against the base::

    components: 141077 in base, 0 differ, 0 missing, 0 added
    special nets: 2 in base, 0 differ
    nets: 43174 held, 0 with other wiring, 0 with other connections, 0 missing, 0 added; 40 listed, 28 rewired
    compare: PASS

On a copy of the result in which one Metal3 segment of the held net
``_00001_`` was moved up by one track, ``compare`` failed with exit 1::

    nets: 43174 held, 1 with other wiring, 0 with other connections, 0 missing, 0 added; 40 listed, 28 rewired
      differs: _00001_
    compare: FAIL

Sign-off's frozen check, with the base as its start and ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept
(``--only frozen``, a temporary configuration outside signoff/), passed 6 of
6 items with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 28. These are the 28 listed nets
whose wiring changed. The other 12 listed nets, all short, were routed again
exactly as before.

Two runs gave the same routed DEF. Times on 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - ``hold`` (43,174 nets, 731,546 wire lines, 628 blockage strips)
     - 24 to 33
   * - route session (read, global and detailed route, write)
     - 7 to 14
   * - ``splice``
     - 10 to 15
   * - ``compare``
     - 39 to 54
   * - antenna and DRC check of the result
     - 1 to 2
   * - GDS of the result
     - 7
   * - sign-off frozen check
     - 119

Faults on the way
-----------------

.. list-table::
   :header-rows: 1

   * - held form in the scratch DEF
     - router's final check
     - check of the spliced DEF
     - rule spacing broken
   * - odd patches grown by 1 nm
     - 1,333 (1,332 off grid on held patches)
     - not run
     - not counted
   * - patches grown by one grid step towards the patch's point
     - 1 false spacing fault at a held net's notch
     - not run
     - not counted
   * - patches grown by one grid step towards the net's metal
     - 0
     - 0 DRC, 0 antenna
     - 19 places
   * - rule nets held as wider special wires
     - 9 false spacing faults between held clock wires, antenna cure refused on 7 held clock nets
     - 0 DRC, 0 antenna
     - 0
   * - blockages over the whole rule spacing
     - 608 false shorts between held clock wires and blockages
     - 0 DRC, 0 antenna
     - 0
   * - blockage strips (committed)
     - 0
     - 0 DRC, 0 antenna
     - 2 places

Without the blockages, rerouted nets ran at the layer's spacing beside clock
wires at 19 places, ``net5809`` for 350 um along ``clknet_leaf_12_clk_core``
among them. The two places left are where ``net5809`` passes the west end
of a ``clknet_leaf_11_clk_core`` segment on Metal5, at 280 and 356 nm
against the rule's 440 nm, since the strips leave out wire ends.

Not checked
-----------

Timing was not run on the result. Its held wires and clock tree are
unchanged, and rerouted wires come within the rule's spacing of a clock wire
only at the two ends above, but the 28 rerouted nets have new loads, so the
ECO's own sign-off must time them. The trial
removed the wiring of unchanged nets and did not rewire a cell, so the pin
access of newly connected spare cells is untried. The full DRC and LVS
decks were not run on the result.

Make rule
---------

The metal-only ECO would call the scripts after its netlist edit, from a
patched DEF and the list of rewired nets, with the router through the
``PNR`` variable of the tools' make include::

    $(METAL_BUILD)/9_final.def: $(METAL_BUILD)/patched.def $(METAL_BUILD)/rewired_nets.txt \
        flow/held_route.py flow/held_route.tcl flow/settings.tcl
    	python3 flow/held_route.py hold $< $(word 2,$^) $(METAL_BUILD)/held.def
    	HELD_DEF=$(METAL_BUILD)/held.def ROUTED_DEF=$(METAL_BUILD)/held_routed.def \
    	  DESIGN_NETLIST= SDC_FILE= RESULTS_DIR=$(METAL_BUILD) THREADS=$(PNR_THREADS) \
    	  $(PNR) $(METAL_BUILD)/logs/held_route.log flow/held_route.tcl > /dev/null
    	python3 flow/held_route.py splice $< $(METAL_BUILD)/held_routed.def $(word 2,$^) $@
    	python3 flow/held_route.py compare $(BUILD)/9_final.def $@ $(word 2,$^)

The Makefile stamps every stage with all scripts in ``flow/`` that are not
stage scripts, so ``flow/held_route.tcl`` joins the inputs of every layout
stage. It must be added to the list that the stamps leave out, or the next
make lays out the base again.
