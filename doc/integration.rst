Integration notes
=================

The unit is delivered as one hardened block, ``dru``, with its own power
grid and eleven SRAMs inside. This document lists what the chip needs to
place, connect, clock, constrain and test it. The ports and their protocol
are in the interface document.

Views
-----

Each revision is handed to the chip as one folder of views, all made from
its final database: ``make views`` writes ``build/dru/views`` for the base
revision, and ``make eco-views`` writes ``build/dru_eco/views`` for the ECO
revision (edge replication). The two folders hold the same files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dru.gds``
     - the routed block merged with the kit's cell and SRAM layouts, as signed off
   * - ``dru.lef``
     - outline, signal pins on Metal2 and Metal3, the supply pins ``VDD`` and
       ``VSS`` on TopMetal1, obstructions over the whole block on Metal1 to
       TopMetal1
   * - ``dru.v``
     - the final gate netlist with the eight scan chains
   * - ``dru_func_CORNER.lib``
     - timing view of functional operation
   * - ``dru_shift_CORNER.lib``
     - timing view of scan shift
   * - ``dru_CORNER.spef``
     - parasitics
   * - ``dru_func.sdc``, ``dru_shift.sdc``
     - the block's constraints of each mode, with the reference pins resolved

CORNER is ``slow`` (1.08 V, 125 C), ``typical`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C). The fast corner's SRAM timing is the kit's -55 C view,
since the kit has none at -40 C. Each timing view is written in a session
with only its corner's libraries loaded, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the
top. The views are written from the mode's constraints without
``set_driving_cell``, so that the clock port's driver is not counted into
every arc. The SPEF files come from the platform's single extraction model
and are alike at every corner. The sign-off command extracts its own minimum
and maximum parasitics.

The LEF's obstruction on TopMetal1 covers the supply pins too. OpenROAD's
grid generator still places its TopVia2 cuts on them from the TopMetal2
stripes of a macro grid with ``add_pdn_connect`` between the two layers, as
a trial placement of the base revision's LEF in an empty chip showed.

The block's constraints count the port delays from the register clock pin
nearest the mean clock arrival, which a helper of the sign-off installation
finds on the routed database. The hand-off constraints are a copy written on
the final database with all three corners loaded and the clocks propagated.
In the copy, each call of the helper is replaced by the options that it
returned there, ``-clock`` with the clock's name and ``-reference_pin`` with
the clock pin of one register. The helper is not sourced, and the clocks are
propagated unless the reader sets ``::clock_tree_built`` to 0.
The reference pins differ between the revisions and between builds, so the
constraints must be taken from the same folder as the netlist and the SPEF.
The copy reads in a plain timing session with only the cells' Liberty files,
the netlist, the SPEF and itself.

``tests/check_views.py`` checks each folder against the final netlist. Every
Liberty view, the LEF and every SPEF must carry every port bit with its
direction, the LEF must have both supply pins on TopMetal1 alone and leave
TopMetal2 free, and the GDS and netlist must equal the signed-off files. Each
SDC is read in ``sta`` with the slow cells, the netlist and the slow SPEF.
The check fails on an error or a warning, a ``source`` line or a clock that
is not propagated, and the worst setup and hold slack must be within 2 ps of
the slack that the project constraints give on the final database. The scan
chains of the netlist are traced as well. Files of earlier view names are
removed before the check, and any other file in the folder fails it. The
check's self-test shows that damaged copies fail: a Liberty view without one
pin, a LEF with ``VDD`` on Metal5, an SDC that still sources the helper, one
that names a missing reference pin, and a folder with a file of an earlier
name.

Exceptions in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing view holds only arcs between the block's pins. It cannot keep a
bound that ignores clock latency, so the functional views give the reset and
scan inputs an ordinary setup arc of one period, measured with the clock
latency, where the block's constraints bound them by one period without it.
Their hold exceptions are kept, since those pins have no hold arc in the
functional views. In functional mode the chip adds the following, where
``u_dru`` stands for the block's instance.

.. list-table::
   :header-rows: 1

   * - pin or crossing
     - block's functional constraints
     - functional timing view
     - the chip adds
   * - ``rst_core_n``
     - ``set_max_delay -ignore_clock_latency 8.417 -from``, no hold check
     - setup arc on ``clk_core``, no hold arc
     - ``set_max_delay -ignore_clock_latency 8.417 -to [get_pins u_dru/rst_core_n]``
   * - ``rst_out_n``
     - ``set_max_delay -ignore_clock_latency 10.0 -from``, no hold check
     - setup arc on ``clk_out``, no hold arc
     - ``set_max_delay -ignore_clock_latency 10.0 -to [get_pins u_dru/rst_out_n]``
   * - ``scan_in[7:0]``
     - ``set_max_delay -ignore_clock_latency 8.417 -from``, no hold check
     - setup arc on ``clk_core`` (chains 0 to 6) or ``clk_out`` (chain 7), no hold arc
     - ``set_max_delay -ignore_clock_latency 8.417 -to [get_pins u_dru/scan_in[*]]``
   * - ``clk_core`` to ``clk_out``, ``clk_out`` to ``clk_core``, Gray pointer bits
     - ``set_max_delay -ignore_clock_latency`` 10.0 and 8.417, no hold check
     - no arc, since the crossings lie inside the block and no pin's paths cross between the clocks
     - nothing

These lines read without warnings in ``sta`` with the functional slow view,
and move the pins' checks into the path delay group. ``scan_out`` has no arc
in the functional views, since the ``scan_mode`` gate holds it at 0.

The shift views need no addition, because the shift constraints bound only
paths between registers. They keep every constraint at the pins, with hold
arcs at ``scan_in`` and the reset pins, and the arcs of the reset bypass, by
which each reset pin also reaches the first stage of the other clock's reset
synchronizer. The chip times scan shift with the shift views and
``dru_shift.sdc``, and functional operation with the functional views and
``dru_func.sdc``.

Placement and pins
------------------

The block is a rectangle of about 1.5:1, whose size the floorplan document
derives. Pins are placed by edge: the matcher link on the west edge between
the two pairs of left-row SRAMs, the frame writer link on the east edge
below the right-row SRAMs, and clocks, resets and scan pins on the south
edge. The matcher sits across the die, so its pins should face the block's
west edge directly. Signals inside the block use Metal1 to Metal5.
TopMetal2 is left to the chip and may cross the block.

Power
-----

The supply pins are the TopMetal1 stripes of ``VDD`` and ``VSS``. The chip
connects them from TopMetal2. The block's share of the static IR drop limit
of 3% per rail must be agreed with the chip, since the drops of the two
levels add. The block is measured at its own TopMetal1 pins.

Clocks and resets
-----------------

``clk_core`` (118.8 MHz) and ``clk_out`` (100 MHz) are asynchronous to each
other and need no phase relation. Inside the block every crossing goes
through the output FIFO with Gray pointers or through a reset synchronizer,
so the chip needs no timing exception between them beyond the bounded
crossings in the block's SDC. Each reset may be asserted at any time. A core
reset must stay asserted for at least one ``clk_out`` period (10 ns), so that
the output domain sees it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
     - inside the block
   * - matcher link, ``clk_core``
     - 5.47 ns
     - 5.47 ns
     - 2.95 ns, registered at the pins
   * - frame writer link, ``clk_out``
     - 4.5 ns
     - 4.5 ns
     - 5.5 ns, registered at the pins
   * - scan, 40 ns tester clock
     - 16 ns
     - 16 ns
     - 24 ns

Delays count from the mean clock arrival at the block's port registers, so
the chip's budget ends at the block's clock pin plus the block's mean
insertion delay, which the timing views contain.

Test
----

``scan_mode`` and ``scan_en`` are held at 0 in functional operation. In scan
shift both are 1, both clocks run at 40 ns from the tester, every clock gate
is open and the reset synchronizers pass the reset pins through. Eight
chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_out``, so no chain crosses a clock domain.
The SRAMs are not on the chains and their BIST ports are tied off.

Configuration
-------------

Software loads the configuration through the matcher link between frames
(the interface document gives the map). Every core reset returns the
configuration to its reset values, so the tables must be loaded again after
each one.
