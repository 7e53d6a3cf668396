Integration notes
=================

The unit is delivered as one hardened block, ``dru``, with its own power
grid and eleven SRAMs inside. This document lists what the chip needs to
place, connect, clock, constrain and test it. The ports and their protocol
are in the interface document.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - content
   * - GDS
     - ``make gds``
     - the routed block merged with the kit's cell and SRAM layouts
   * - LEF
     - ``make views``
     - outline, pins, obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``make views``
     - one timing view for each corner, written in a session of its own
   * - netlist
     - ``make final``
     - the final gate netlist with scan
   * - SPEF
     - ``make views``
     - parasitics for each corner
   * - SDC
     - committed
     - ``constraints/dru_func.sdc`` and ``constraints/dru_shift.sdc``

The Liberty views are written from an SDC without ``set_driving_cell``, so
that the clock port's driver is not counted into every arc. Each corner's
view is written in a session with only that corner loaded. The Liberty
views leave out the exceptions written with ``-to`` (the scan output and
crossing bounds), and the fast corner's SRAM timing is the kit's -55 C view,
since the kit has none at -40 C. The SPEF files of ``make views`` come from
the platform's single extraction model and are alike at every corner; the
sign-off command extracts its own minimum and maximum parasitics.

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
