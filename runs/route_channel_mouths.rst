Global route overflow at the east edge and the channel B mouth
==============================================================

East edge
---------

The first global route after the clock tree, at a window width of 7
(commit 931b38f, the routing stage not yet committed), ended with 1,753
tracks over capacity on 749 gcell edges. Most of it lay in a column along
the core's east edge beside the right-row SRAMs and in channel B. The router
named the area from (2116.8, 907.2) to (2146.6, 936.0) um its tightest, at
132% of what detailed routing can fill.

No vertical layer crosses the SRAM column, so a net between two right-row
channels must run round it. Of the 201 nets routed down the east edge, 40
ran from R1's data outputs to capture registers of R1, which the placer had
put in channel B, and most of the rest were write data and scan links to the
same registers. Of the 128 capture registers of R1, 104 sat in channel B,
and all 128 of R2 sat in the central region.

Each SRAM's own registers and clock gates are now held in the channel that
its pins face during global placement, and set free for legalization and
repair (commit 2b83188, a change to ``flow/place.tcl``). With that, every
capture register of the right rows was placed in its own channel, the east
edge carried no overflow, and 57 tracks on 54 edges remained, at the
channel B mouth.

A further run held each row's funnel logic with its registers (the
combinational cells that only one row's registers reach, 3,403 cells). The
mouths carried as many nets as before, since the decoded selects of the
funnels then crossed them in place of the captured bytes, and the crowded
channels overflowed by 4,994 tracks. That change was dropped.

Channel B mouth
---------------

At a width of 5 (commit 2b83188 with the netlist of f683a21) the route
overflowed by 224 tracks on 190 edges, all within about 80 um of the channel
B mouth, where 443 nets cross 150 um. With the floorplan's reserves of 0.5
on Metal2 and Metal3 and 0.15 on Metal4 and Metal5, that mouth has 481
usable tracks. The reserves were chosen for the run time of detailed
routing, which here takes seconds.

Lower Metal3 reserves left 18 tracks at 0.3 and 2 at 0.15, all at the
lower corner of the mouth beside R3 and on one clock net of double spacing.
Clock nets without the double spacing, leaf buffers moved to their
registers, routability-driven placement and, as a trial, channels A and B
widened to 180 um all left 2 to 32 tracks, the last of them beside L2
instead. One detailed route was run from the route with 2 tracks left (a
Metal3 reserve of 0.15), against the rule that detailed routing starts only
from a route without overflow; it ended with no violation in 7 s.

The routing stage now takes the platform's own reserve of 0.05 on every
layer. With it the global route has no overflow, and detailed routing ends
with no violation and no antenna violation (commit 9a5fbb6, netlist of
669dc20):

.. list-table::
   :header-rows: 1

   * - run
     - reserves (Metal2, 3, 4, 5)
     - overflow
     - channel B mouth
     - detailed route
   * - width 7, before the channel regions
     - 0.5, 0.5, 0.15, 0.15
     - 1,753 tracks on 749 edges
     - 430 nets (placement count)
     - not run
   * - width 7, channel regions
     - 0.5, 0.5, 0.15, 0.15
     - 57 tracks on 54 edges
     - 382 nets, 79%
     - not run
   * - width 5, channel regions
     - 0.5, 0.5, 0.15, 0.15
     - 224 tracks on 190 edges
     - 443 nets, 92%
     - not run
   * - width 5
     - 0.5, 0.15, 0.15, 0.15
     - 2 tracks on 2 edges
     - 443 nets, 73%
     - 0 violations
   * - width 5, RTL timing fixes
     - 0.05 on every layer
     - none
     - 499 nets, 74%
     - 0 violations

The channel B mouth carries about twice the 230 nets that the design
review assumed for a 150 um channel. It routes, but the floorplan's track
budget, which is counted at a Metal3 reserve of 0.5, now differs from the
reserve that routing uses.
