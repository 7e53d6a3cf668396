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
revision, ``make eco-views`` writes ``build/dru_eco/views`` for the ECO
revision (edge replication), ``make metal-eco-views`` writes
``build/dru_metal_eco/views`` for the metal-only revision, and
``make 60fps-views`` writes ``build/dru_60fps/views`` for the 60 fps grade.
The four folders hold the same files.

Release 3.1 hands every revision's views over again: the functional
constraints bound the output reset copy and the write pointer for the read
side's wait after an output reset, and the shift views time ``scan_en``
(section Exceptions in the timing views). The layouts, and with them the
GDS, LEF, netlists and parasitics, are release 3.0's except those of the
wide-line derivative, whose output reset copy lost three delay cells, of
its edge-replication revision, built again on it, and of the 60 fps grade,
whose ``scan_en`` hold was repaired in scan shift (run record Output reset
wait and scan_en timing). Those three are new mask sets.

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
     - the block's constraints of each mode, as plain SDC

CORNER is ``slow`` (1.08 V, 125 C), ``typical`` (1.20 V, 25 C) or ``fast``
(1.32 V, -40 C). The fast corner's SRAM timing is the kit's -55 C view,
since the kit has none at -40 C. Each timing view is written in a session
with only its corner's libraries loaded, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the
top. The views are written from the mode's constraints without
``set_driving_cell``, so that the clock port's driver is not counted into
every arc. The SPEF files come from the platform's single, nominal extraction
model, with the technology LEF's via resistances. The slow file carries the
model's capacitance times 1.12 and the fast file times 0.88, the same
scaling that the sign-off command takes for its maximum and minimum RC, and
the typical file the nominal capacitance.

The LEF's obstruction on TopMetal1 covers the supply pins too. OpenROAD's
grid generator still places its TopVia2 cuts on them from the TopMetal2
stripes of a macro grid with ``add_pdn_connect`` between the two layers, as
a trial placement of the base revision's LEF in an empty chip showed.

The block's constraints count the port delays from the register clock pin
nearest the mean clock arrival, which a procedure of the sign-off installation
finds on the routed database. The hand-off constraints are plain SDC, written
on the final database with all three corners loaded. They hold SDC commands
with their values only, without Tcl variables, expressions, conditions, list
expansion or sourced files. Each port delay gives its clock with ``-clock``
and the clock pin of one register with ``-reference_pin``, and the clocks are
propagated. The comments of the block's constraints are kept with the
commands that they explain. Some register names contain ``$`` (for example
``u_right_buffer.g_assembly[0].value[3]$_DFF_P_/CLK``), and such names stand
in braces, where Tcl substitutes nothing. The reference pins differ between
the revisions and between builds, so the constraints must be taken from the
same folder as the netlist and the SPEF.

``tests/check_views.py`` checks each folder against the final netlist. Every
Liberty view, the LEF and every SPEF must carry every port bit with its
direction, the LEF must have both supply pins on TopMetal1 alone and leave
TopMetal2 free, and the GDS and netlist must equal the signed-off files. Every
command of an SDC, also inside brackets, must be an SDC command, and a Tcl
variable, ``{*}`` or ``::clock_tree_built`` fails the check. Each SDC is then
read in ``sta`` at each corner, in a session with only that corner's cell and
SRAM libraries, the netlist and the corner's SPEF. A session with the block's
constraints and all three corners gives the reference. The check fails on an
error or a warning, on a clock that is not propagated, on a port or endpoint
that ``check_setup`` finds unconstrained where the block's constraints
constrain it, and on any endpoint, or the paths from any input or to any
output, whose worst setup or hold slack differs from the reference by more
than 2 ps. The scan chains of the netlist are traced as well. Files of
earlier view names are removed before the check, and any other file in the
folder fails it. The check's self-test shows that damaged copies fail: a
Liberty view without one pin, a LEF with ``VDD`` on Metal5, SDC files that
source that procedure, hold the core period in a Tcl variable, propagate the
clocks under an ``if``, expand the load with ``{*}``, set
``::clock_tree_built``, lack the output load or name a missing reference
pin, and a folder with a file of an earlier name.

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
   * - ``clk_core`` to ``clk_out``, ``clk_out`` to ``clk_core``, Gray pointer bits, output reset copy
     - ``set_max_delay -ignore_clock_latency`` 10.0 and 8.417, 1.5 for the write pointer and 4.0 for the output reset copy (the read side's wait after an output reset), no hold check
     - no arc, since the crossings lie inside the block and no pin's paths cross between the clocks
     - nothing

These lines read without warnings in ``sta`` with the functional slow view,
and move the pins' checks into the path delay group. ``scan_out`` has no arc
in the functional views, since the ``scan_mode`` gate holds it at 0.

The shift views need one addition, for ``scan_en``, which has setup and hold
arcs on both clocks: where the chip gives it a delay on each tester clock,
as the block's shift constraints do, it bounds the paths from one clock's
delay to the other clock's arcs by one tester period with no hold check, as
those constraints do inside the block. Otherwise the shift constraints bound
only paths between registers. They keep every constraint at the pins, with
hold arcs at ``scan_in`` and the reset pins, and the arcs of the reset
bypass, by which each reset pin also reaches the first stage of the other
clock's reset synchronizer. The chip times scan shift and capture with the
shift views and ``dru_shift.sdc``, and functional operation with the
functional views and ``dru_func.sdc``.

Placement and pins
------------------

The block is a rectangle of 2,076.00 x 1,402.38 um, whose size the floorplan
document derives. Signals inside the block use Metal1 to Metal5, and
TopMetal2 is left to the chip and may cross the block. The matcher sits
across the die, so its pins should face the block's west edge directly.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - matcher link, ``in_*`` and ``in_ready`` (30)
     - west, between the two pairs of left-row SRAMs
     - Metal3
   * - frame writer link, ``out_*`` and ``out_ready`` (25)
     - east, below the right-row SRAMs
     - Metal3
   * - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``
     - south, middle of the central region
     - Metal2
   * - ``clk_out``, ``rst_out_n``
     - south, middle of the right column
     - Metal2
   * - ``scan_in[i]``, ``scan_out[i]``
     - south, one slot per chain from west to east
     - Metal2
   * - ``VDD``, ``VSS`` (29 stripes each)
     - over the block
     - TopMetal1

Power
-----

The supply pins are the block's TopMetal1 stripes of ``VDD`` and ``VSS``.
The chip feeds them from its TopMetal2 grid with TopVia2 cuts wherever its
stripes cross them, as a macro grid with ``add_pdn_connect`` does. The
block's power depends on its input (interface document, section Power): the
right-row SRAMs read only when a pixel needs a new pair of words, and most
registers take a clock edge only when they load.

.. list-table::
   :header-rows: 1

   * - figure, typical corner
     - workload
     - full-rate peak
   * - power
     - 33.84 mW
     - 67.82 mW (release 2.0)
   * - right-row SRAM reads a pixel, each of the five
     - 0.254
     - 1.997
   * - static drop, ``VDD`` / ``VSS``
     - 0.516 mV (0.043%) / 0.582 mV (0.049%)
     - 0.913 mV (0.076%) / 0.858 mV (0.072%) (release 2.0)

The workload figures are sign-off's, the peak figures the project's own
script's (``make peak-power``, run record Peak power): 1,280-pixel lines at
full rate with the output ready and a new word pair at every pixel, over the
window in which the right rows stream. Both drops hold every pin stripe at
the ideal supply. The workload figures come from release 3.1's run of
sign-off, the peak figures from the script on release 2.0's layout, which
was not measured again on release 3.0's or 3.1's. The script
reads the cells' supply pins as the metal on the rail alone, where sign-off
also counts their stubs into the cell and reads about a third less on the
same layout and power (run record Peak power, section Drop against
sign-off). The peak takes 2.5% of the 3% budget's share that the block's own
grid may use at most, so the chip's grid and bumps may take up to 2.92% per
rail at the block's pins when it plans for the peak. Glitch
power is not in either figure, since both come from simulations without
cell delays. The edge-replication revision's power and drop were not
measured (see the open items).

Clocks and resets
-----------------

``clk_core`` (118.8 MHz) and ``clk_out`` (100 MHz) are asynchronous to each
other and need no phase relation. Inside the block every crossing goes
through the output FIFO with Gray pointers or through a reset synchronizer,
so the chip needs no timing exception between them beyond what the views
section lists. The insertion delays below are from the base revision's
targets report of release 3.1's layouts, midway between early and late
arrival. The edge-replication and metal-only revisions' registers differ
from them by at most 10 ps at either corner (their own sections), and the
60 fps grade's are in its own section. Every clock net is routed with a
non-default rule from release 3.0 on (double width and spacing above the
leaves, double spacing on the leaves; floorplan document, section Clock
routing rules).

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow, min / mean / max (ns)
     - fast, min / mean / max (ns)
   * - ``clk_core`` registers (4,697, spare flops included)
     - 1.657 / 1.746 / 1.870
     - 0.700 / 0.741 / 0.787
   * - ``clk_core`` SRAM branch (11 SRAMs)
     - 0.971 / 0.991 / 1.030
     - 0.418 / 0.431 / 0.446
   * - ``clk_out`` registers (64, spare flops included)
     - 0.519 / 0.525 / 0.532
     - 0.222 / 0.227 / 0.231

The SRAM clock pins lead the registers by 0.755 ns (slow) and 0.310 ns
(fast) on average, the difference of the two means in the table, which gives
the SRAM read path time. The register tree's skew is 0.212 ns at the slow
corner and 0.086 ns at the fast one (release 2.2: 0.296 and 0.193 ns). The
clock rules put the mean register arrival 32 ps later at the slow corner and
15 ps earlier at the fast one than in release 2.2, so a chip that balances
its own clock to the block must take the new insertion delay from the
views.

Each reset may be asserted at any time, and is released inside the block
through its own synchronizer. A core reset must stay asserted for at least
one ``clk_out`` period (10 ns), so that the output domain sees it. An output
reset may be of any length: the output side's synchronizer holds its reset
until the second ``clk_out`` edge after the release, and the core's copy
sees that. While
``rst_core_n`` is low, ``in_ready`` is 0, and while ``rst_out_n`` is low,
``out_valid`` is 0. After a core reset the configuration holds its reset
values, so software must load the tables again through the matcher link
before the next frame, and the block waits for the next ``in_sof``. An
output reset leaves the core running and drops its results until the next
``out_sof``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - mode
     - interface
     - input delay
     - output delay
     - inside the block
   * - ``func``
     - matcher link, ``clk_core`` 8.417 ns
     - 5.47 ns
     - 5.47 ns
     - 2.95 ns, registered at the pins
   * - ``func``
     - frame writer link, ``clk_out`` 10 ns
     - 4.5 ns
     - 4.5 ns
     - 5.5 ns, registered at the pins
   * - ``shift``
     - every pin, tester clocks of 40 ns
     - 16 ns
     - 16 ns
     - 24 ns

Delays count from the mean clock arrival at the block's port registers, so
the chip's budget ends at the block's clock pin plus the block's mean
insertion delay, which the timing views contain. The port registers lie
within 100 ps of that mean.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
   * - functional
     - 0
     - 0
     - ``clk_core`` 8.417 ns, ``clk_out`` 10 ns
     - through the reset synchronizers
   * - scan shift
     - 1
     - 1
     - both 40 ns from the tester
     - ``scan_mode`` passes each reset pin around its synchronizer, and the tester holds both resets steady while it shifts
   * - capture
     - 1
     - 0
     - both from the tester
     - as in shift

The clock gates take ``scan_en`` as their test enable, so every gate is open
in shift and follows its functional enable in capture. The shift constraints
leave ``scan_en`` free, so they time capture as well as shift, on the
tester's 40 ns clocks: ``scan_en`` has the 16 ns budget of every tester pin
against each clock, for the registers and clock gates of that clock, and
its paths from one clock's budget to the other clock's registers are bounded
by one tester period with no hold check. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are on ``clk_core`` and chain 7 is on
``clk_out``, so no chain crosses a clock domain. The base revision's chains
hold 671 flops each on ``clk_core`` and 64 on ``clk_out``, the spare flops
included, and so do the metal-only revision's. From release 3.0 on, the
edge-replication revisions keep the three registers that their change
leaves unused on their leaves and chains, with the functional input tied
low, so their chains have the base's lengths. Each ``scan_out`` is the AND of its chain's last flop and
``scan_mode``, so it is 0 in functional operation.

The SRAMs are not on the chains. Their BIST ports are tied inactive
(``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs at 0),
their byte masks ``A_BM`` are tied to all ones, and ``A_DLY`` is tied to 1.
The chip has no access to them.

Spare cells
-----------

The block carries 42 islands of spare cells, 766 cells and 9,943 um2 in all
(526 gates and flops, 146 tie cells and 94 antenna diodes), so that a
functional change can be made on metal and via layers alone. The
specification's floorplan section gives their mix and pitch. The 42
``clk_core`` and 6 ``clk_out`` spare flops are on the scan chains and clock
trees like any other flop, with their functional inputs tied low, and nothing
reads them in functional mode. The chip sees them only as longer chains and
as 48 more clock sinks.

Revisions
---------

The base revision and the ECO revision (edge replication) have the same
ports, pins, outline, supply pins, clock tree and power grid. They differ
only in the results of pixels whose window reaches past the image edge, which
the interface document gives, and in the cells that the change adds (run
record Clock routing rules). Their chains have the same lengths. The chip can take either folder
of views without other changes.

Metal-only revision
-------------------

The revision ``dru_metal_eco`` adds one configuration register to the base
revision, ``invalid_code`` at address 0x34 (bit 0 of ``in_left``, reset 0).
While it is 1, every result with ``out_disp_valid`` = 0 leaves with
``out_disp`` = 0 and ``out_cost`` = 255, and results with
``out_disp_valid`` = 1 are unchanged. It follows the configuration rules of
the interface document: it is taken only between frames, a core reset
returns it to 0 and an output reset leaves it alone. Software that does not
write it sees the base revision.

The revision is made from the base's layout by rewiring 33 spare cells on
metal and via layers alone. Its cells, their places, the fill, the clock
tree, the ports, pins, outline and the power grid are the base's, and its
sign-off holds them to that. Its views replace the base's one for one, and
the chip's base layers need no change. Its masks differ from the base's on
Metal1 to Metal5 and Via1 to Via4 only (run record Metal-only ECO).

Release 3.0 is a new mask set for both chips: the clock rules placed the
clock tree's buffers, hold cells and antenna diodes again, so release 3.0's
base layers differ from release 2.2's. The metal-only revision of release
3.0 patches release 3.0's base, and its masks differ from that base's on
metal and via layers only. Release 2.2's metal-only revision stays the
change to release 2.2's masks (run record Release 3.0).

Its figures differ little from the base's (release 3.1's run). Setup slack
is +0.738 ns, the write pointer against its 1.5 ns bound (+1.107 ns on the
register paths in release 3.0's run of the same layout), and hold slack
+0.068 ns, on ``scan_en`` in scan shift. Power on the workload is 33.85 mW,
and the static drop is 0.043% on ``VDD`` and 0.049% on ``VSS``. Its
rerouted nets keep every clock rule's spacing, and its
register clock arrivals differ from the base's by at most +4.82 ps at the
slow corner and +1.70 ps at the fast corner (``make metal-eco-clocks``; 46
clock nets gained 34.35 fF, run record Clock routing rules). In release 2.2
they differed by up to 29.97 and 10.11 ps. The base's insertion delays hold
for the revision to within 5 ps.

60 fps grade
------------

.. image:: images/routed_60fps.png
   :alt: routed layout of the 60 fps grade

The revision ``dru_60fps`` is the same design with ``clk_core`` at
158.4 MHz (6.313 ns), for a stereo pair at 60 frames a second, and a read
pointer synchronizer of two stages. Its ports,
pins, outline, supply pins, scan chains and test settings are those of the
base revision, and its sign-off compares the ports, pins, pin order and
outline with the base's final database. Its power grid, macro placement,
placement and clock tree are its own. Its views are written by
``make 60fps-views`` into ``build/dru_60fps/views``.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - 60 fps grade
   * - ``clk_core`` period
     - 8.417 ns
     - 6.313 ns
   * - matcher link, input and output delay
     - 5.47 ns
     - 4.104 ns (65% of the period), 1.96 ns left in the block after uncertainty
   * - ``clk_core`` registers, slow, min / mean / max
     - 1.657 / 1.746 / 1.870 ns
     - 2.351 / 2.460 / 2.541 ns
   * - ``clk_core`` registers, fast, min / mean / max
     - 0.700 / 0.741 / 0.787 ns
     - 0.992 / 1.030 / 1.081 ns
   * - SRAM branch, slow / fast, mean
     - 0.991 / 0.431 ns
     - 0.841 / 0.369 ns
   * - SRAM lead over the registers, slow / fast, mean
     - 0.755 / 0.310 ns
     - 1.619 / 0.662 ns
   * - ``clk_out`` registers, slow / fast, mean
     - 0.525 / 0.227 ns
     - 0.600 / 0.249 ns
   * - power on the workload, typical corner
     - 33.84 mW
     - 44.98 mW
   * - static drop, ``VDD`` / ``VSS``
     - 0.043% / 0.049%
     - 0.061% / 0.109%
   * - latency, output link ready from the completing pixel on, on the workload / at most
     - 28 / 36 core cycles
     - 30 / 36 core cycles

A delay cell at the root of the register tree gives the SRAM reads their
longer lead, since the 512x32 SRAM's read access at the slow corner exceeds
the period. The register insertion delay is therefore 0.71 ns longer than in
the base revision at the slow corner (release 3.2's run). Port delays count from the mean
register arrival in both, so the chip's budgets to the block's pins do not
change with it, but a chip that balances its own clock to the block must
take the grade's insertion delay from the grade's views. The output link and
``clk_out`` are unchanged. The latency on the workload is two core cycles
longer because the FIFO crossing to the 100 MHz ``clk_out`` takes more of
the faster core cycles. After an output stall that fills the output FIFO it
is at most 36 cycles, as in the base revision, because the grade's read
pointer synchronizer has two stages and its constraints, the hand-off SDC
among them, bound both Gray pointers by 1.5 ns (specification, section 60 fps
speed grade). The functional mode of the test table runs ``clk_core`` at
6.313 ns.

Compact derivative
------------------

The second chip takes the compact derivative, ``dru_compact``, and its
edge-replication revision, ``dru_compact_eco``, from their own folders of
views. Both have the base's ports, functions, clocks, port budgets, latency
and test table. The metal-only revision has no counterpart on this chip. The
figures below are the release 3.1 run's (sign-off and the targets report),
with the peak from ``make compact-peak-power`` on release 2.2's layout,
which was not measured again.

The block is a rectangle of 1,860.00 x 1,239.84 um. Its pins stand on the
base's edges, in the base's order along each edge, at positions of their own
(measured from the die's lower left corner).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - matcher link, ``in_*`` and ``in_ready`` (30)
     - west, between the two pairs of left-row SRAMs
     - Metal3
     - y 673.68 to 740.04
   * - frame writer link, ``out_*`` and ``out_ready`` (25)
     - east, below the right-row SRAMs
     - Metal3
     - y 68.04 to 220.92
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
     - south, west of W0
     - Metal2
     - x 443.04 to 525.12
   * - ``clk_core``, ``scan_in[2]``, ``scan_en``, ``scan_mode``, ``rst_core_n``, ``scan_out[2]``, ``scan_in[3]``
     - south, between W0 and W1
     - Metal2
     - x 966.72 to 1,041.12
   * - ``scan_out[3]`` to ``scan_out[7]``, with ``rst_out_n`` and ``clk_out`` between chains 5 and 6
     - south, east of W1
     - Metal2
     - x 1,490.40 to 1,832.64
   * - ``VDD``, ``VSS`` (12 stripes each, every 154.44 um)
     - over the block
     - TopMetal1
     -

The chip feeds the TopMetal1 stripes as for the base. Their pitch is twice
the base's less a little, so a chip grid planned for the base's stripes must
be checked against these.

.. list-table::
   :header-rows: 1

   * - figure, typical corner
     - workload
     - full-rate peak
   * - power
     - 33.29 mW
     - 67.20 mW (release 2.2)
   * - static drop, ``VDD``
     - 2.16 mV (0.180%)
     - 3.17 mV (0.264%, release 2.2)
   * - static drop, ``VSS``
     - 2.21 mV (0.184%)
     - 3.07 mV (0.256%, release 2.2)

The workload figures are sign-off's and the peak figures the project's
script's, which reads the cells' supply pins as their metal on the rail
alone and so reads higher than sign-off would on the same power (run record
Peak power, section Drop against sign-off). The derivative's fewer stripes
and denser cells raise its drop to about four times the base's. At the peak
the block takes 8.8% of the 3% budget on ``VDD``, so the chip's grid and
bumps may take up to 2.73% per rail at the block's pins when it plans for
the peak, against 2.92% for the base.

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow, min / mean / max (ns)
     - fast, min / mean / max (ns)
   * - ``clk_core`` registers (4,682, spare flops included)
     - 1.393 / 1.507 / 1.639
     - 0.588 / 0.625 / 0.666
   * - ``clk_core`` SRAM branch (11 SRAMs)
     - 1.142 / 1.164 / 1.210
     - 0.484 / 0.502 / 0.520
   * - ``clk_out`` registers (59, spare flops included)
     - 0.438 / 0.441 / 0.444
     - 0.191 / 0.193 / 0.196

The SRAM clock pins lead the registers by 0.34 ns (slow) and 0.12 ns (fast)
on average. The register insertion delay is 0.24 ns shorter than the base's
at the slow corner, so a chip that balances its own clock to the block must
take it from the derivative's views. The edge-replication revision keeps the
derivative's tree and leaves, and its registers' clock arrivals are within
10 ps of the derivative's (+6.29 ps slow, -2.44 ps fast).

Wide-line derivative
--------------------

A product for sensors with lines of up to 4,096 pixels takes the wide-line
derivative, ``dru_wide``, from its own folder of views. It has the base's
ports, functions, clocks, port budgets, latency and test table, with the
line and frame limits of the interface document. The figures below are
the release 3.1 run's (sign-off and the targets report). The peak figures
are those of ``make wide-peak-power`` on release 2.2's layout (run record
Release 2.2), which was not measured again.

The block is a rectangle of 2,489.28 x 1,678.32 um (4.18 mm2), whose size the
floorplan document derives. Its pins stand on the base's edges, in the base's
order along each edge, at positions of their own (measured from the die's
lower left corner).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - matcher link, ``in_*`` and ``in_ready`` (30)
     - west, between the two pairs of left-row SRAMs
     - Metal3
     - y 805.98 to 872.34
   * - frame writer link, ``out_*`` and ``out_ready`` (25)
     - east, below the right-row SRAMs
     - Metal3
     - y 150.36 to 303.24
   * - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``
     - south, middle of the central region
     - Metal2
     - x 1,051.20 to 1,139.04
   * - ``clk_out``, ``rst_out_n``
     - south, under the right column
     - Metal2
     - x 2,019.84 to 2,021.28
   * - ``scan_in[i]``, ``scan_out[i]``
     - south, in the base's order
     - Metal2
     - x 443.04 to 2,460.00
   * - ``VDD``, ``VSS`` (35 stripes each, every 75.6 um)
     - over the block
     - TopMetal1
     -

The chip feeds the TopMetal1 stripes as for the base, at the base's pitch.

.. list-table::
   :header-rows: 1

   * - figure, typical corner
     - workload
     - full-rate peak
   * - power
     - 35.51 mW
     - 79.08 mW (release 2.2)
   * - right-row SRAM reads a pixel, each of the five
     -
     - 1.999
   * - static drop, ``VDD``
     - 0.527 mV (0.044%)
     - 0.771 mV (0.064%, release 2.2)
   * - static drop, ``VSS``
     - 0.805 mV (0.067%)
     - 0.968 mV (0.081%, release 2.2)

The workload figures are sign-off's, on six 4,096-pixel lines. The peak
figures are the project's script's on 4,096-pixel lines at full rate, with
every right SRAM read twice a pixel, over the window in which the right rows
stream. The 512x64 reads take 38.89 mW of the peak (49%). As for the base,
the script reads the cells' supply pins as their metal on the rail alone and
reads higher than sign-off would on the same power. At the peak the block
takes 2.7% of the 3% budget on ``VSS`` and 2.1% on ``VDD``, so the chip's
grid and bumps may take up to 2.92% (``VSS``) and 2.94% (``VDD``) at the
block's pins when it plans for the peak.

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow, min / mean / max (ns)
     - fast, min / mean / max (ns)
   * - ``clk_core`` registers (4,746, spare flops included)
     - 2.270 / 2.354 / 2.454
     - 0.943 / 0.993 / 1.029
   * - ``clk_core`` SRAM branch (11 SRAMs)
     - 0.858 / 0.878 / 0.891
     - 0.382 / 0.397 / 0.409
   * - ``clk_out`` registers (61, spare flops included)
     - 0.488 / 0.498 / 0.508
     - 0.205 / 0.210 / 0.218

The SRAM clock pins lead the registers by 1.48 ns (slow) and 0.60 ns (fast)
on average, since a delay cell stands ahead of the register tree for the
1024x32 reads. The register insertion delay is therefore 0.61 ns longer than
the base's at the slow corner, and a chip that balances its own clock to the
block must take it from the derivative's views.

Open items
----------

* The edge-replication ECO revisions of all three chips are not signed off.
  Rows H-2 and H-1 leave up to 2,745 and 5,305 cycles after their windows
  complete on 1,280-pixel lines, and up to 8,729 and 16,921 on 4,096-pixel
  lines, against 36 (design review DR-3).
  No schedule at the frozen ports can meet the bound, as the specification
  derives. Its power and drop are not measured, because sign-off takes the
  activity only from a passing workload run.
* The fast corner's SRAM timing is the kit's -55 C view.
* Sign-off's DRC leaves density to the chip, which must fill the block's area
  with the rest of the die.
