Design review
=============

The plan was reviewed against the requirements before design work, and
again later from a reading of the plan alone. Each finding below was shown
with a concrete failing case. The table gives the fix that the specification
now carries and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Costs of 3000, 1000 and 1000 give an offset of +8 sixteenths, which a signed 4-bit field reads as -8, so the result is one pixel low. A flat window divides 0 by 0 in both fits.
     - serious
     - The offset is rounded half away from zero, saturated to -8 to +7, and 0 when the fit's denominator is 0 or less.
     - model self-check; bench run ``fits`` (flat windows, ties against both neighbors, saturation)
   * - DR-2
     - At x = 0 and d = 20 the right word addresses wrap to words that a 1,280-pixel line never writes, and no change of funnel selects can replicate column 0, so the ECO would have to reach the address logic.
     - serious
     - Right word addresses are clamped to the line in the base revision, every funnel can place any byte in any column, and the left edge taps and row selects are muxes with their own select registers in ``dru_window_select``. Invalid pixels have defined fields, which the bench compares.
     - bench run ``edges`` (x <= d - 5, the last columns at d = 0 and 1, first and last rows) in both revisions; the ECO adds 170 cells and moves none (run record of the ECO)
   * - DR-3
     - In the ECO revision pixel (H-2, 0) completes its window at (H-1, 3) but leaves after (H-3, N-1), whose window needs (H-1, N-1), so rows H-2 and H-1 cannot meet the latency bound in raster order. At the frozen ports no schedule brings row H-2 under N-4 cycles (1,276 at N = 1,280) or row H-1 under N-4 + 1.188 (N + 1) cycles (2,798).
     - serious
     - No fix within the frozen ports. The latency figure covers every pixel whose window completes. The base revision does not refine rows H-2 and H-1. The ECO revision reports the miss and lists it. The specification derives the bound (section Latency of the last two rows in the ECO revision); at this design's rates it is about 2,712 cycles for row H-2 and 5,272 for row H-1.
     - bench latency check in every run with the output ready; the ECO workload run measures 2,745 cycles on row H-2 and 5,305 on row H-1 (28 on the other rows), and six runs fail on it, listed in signoff/pending
   * - DR-4
     - Up to five pixels complete with the ``in_eol`` beat, and the first budget left 33 to 34 of 36 cycles for the last of them.
     - minor
     - The last word's write is deferred behind the burst and the crossing is budgeted at 7 cycles, for a designed total of 33 with room in the output FIFO. After an output stall that fills the FIFO the count is 36 at both clocks; the 60 fps grade reaches it with a two-stage read pointer synchronizer and 1.5 ns bounds on both Gray pointers (specification, section Pipeline).
     - bench latency check of every pixel, runs ``workload`` and ``edges``, with the output link ready throughout; the output stall bench at 118.8 and 158.4 MHz with each Gray pointer delayed up to its bound (``make output-stall``, ``make output-stall-60fps``), and its self-test on the grade as it was before (``make output-stall-selftest``)
   * - DR-5
     - A configuration beat right after ``in_eof``, applied at once, changes the tables for the bottom-row flush, and a write between a pixel's two halves mixes two tables.
     - serious
     - A configuration beat after ``in_eof`` waits with ``in_ready`` low until the frame's last result is in the FIFO, and one inside a frame is dropped.
     - bench run ``config``
   * - DR-6
     - About 338 nets cross an 80 um channel mouth with about 245 usable tracks, so global routing overflows in the right-row channels.
     - serious
     - Each right SRAM's funnel sits in its channel, so 72 bits leave each SRAM, and channels A and B are 150 um wide. The floorplan document keeps a track budget for every mouth.
     - channel budget and overflow of every global route, in the run records; the routed design has no overflow, and channel B's mouth uses 74% of its tracks with about 500 nets
   * - DR-7
     - If credits return only on FIFO writes, pixels dropped during an output reset never return theirs, and a second output reset stalls the core.
     - minor
     - Credits count pixels in flight, which fall at every refined result whether written or dropped, plus the FIFO occupancy from the synchronized read pointer.
     - bench run ``reset_out`` (two output resets, then 1,280-pixel lines at the line rate)
   * - DR-8
     - Hold on the 256x64 SRAM data inputs needs up to 1.05 ns at the slow corner and 0.41 ns at the fast one, while the early clock branch gives about 0.8 and 0.35 ns, so slack at about 640 inputs is near zero at both corners.
     - minor
     - The early offset is stated for each corner from the tree as built, and the channels keep room for a delay cell on every SRAM input.
     - ``make targets-report``: the SRAM clock pins lead the registers by 0.55 ns (slow) and 0.23 ns (fast) as built, and hold slack on SRAM inputs is +0.437 ns (slow) and +0.146 ns (fast)
   * - DR-9
     - In the base revision window column k takes byte o + k, so select bit 0 is equal for columns 0, 2, 4, 6 and 8. Synthesis merges the equal registers and the first mux level, and an ECO that needs an even byte in one column and an odd byte in another cannot be made by select decode.
     - serious
     - Every funnel column of every SRAM, every left edge tap and every window row has its own select register, and the synthesis script keeps registers apart.
     - ``tests/check_selects.py`` in CI: every select register is a flip-flop of its own whose output drives logic in the synthesized netlist
   * - DR-10
     - An asynchronous reset copy clears the FIFO's core-side pointer between ``clk_core`` edges while the scheduler is running, and a synchronized copy can arrive after the cleared write pointer, which sends a stale entry to the frame writer.
     - serious
     - Each reset reaches the other domain through a two-stage synchronizer of its level, used as a synchronous clear that blocks reads or writes, and the write pointer crosses through three stages, so the clear always arrives first. The read pointer crosses through three stages too, and through two in the 60 fps grade, where a cleared read pointer that arrives a cycle before the output reset's copy can only let a pixel launch a cycle early.
     - bench runs ``reset_core`` and ``reset_out`` (every result after the reset compared)
   * - DR-11
     - The plan did not say whether a core reset keeps the configuration. A cleared weight table makes every weight sum 0 and every normalized cost 255 in all later frames.
     - serious
     - A core reset returns every configuration register to its stated reset value, and software must reload its own tables.
     - bench run ``reset_core`` (a frame after the reset without a reload and one with a reload)

Three further findings concern release 1.0, found while the next speed grade
was planned. They apply to every revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - The hand-off SDCs used Tcl variables, ``if`` and ``{*}``, and set ``::clock_tree_built`` in the reader's session, so a chip's timer that reads them as constraints fails or times without the port delays.
     - serious
     - Each mode's hand-off SDC is written with SDC commands and resolved values only, and read back at all three corners.
     - ``tests/check_views.py`` in ``make views`` for each revision: text check, read-back at each corner with every endpoint and port path compared, and a self-test with a Tcl variable, an ``if``, ``{*}`` and ``::clock_tree_built`` (run record of the plain hand-off SDC)
   * - DR-13
     - Sign-off's RTL check leaves 175 compare points of the cost unit on random cycles rather than a proof.
     - minor
     - None that the check can use: keeping the cost unit's border through synthesis left the same points undecided, since the check flattens both designs. The project's own equivalence check proves the netlists.
     - run record of the sign-off RTL check of the cost sums
   * - DR-14
     - The flow's timing and sign-off's disagreed by 0.29 ns on ``u_cost.group_cost[29]``, and by up to 0.27 ns the other way once the libraries were aligned, so the layout repaired against timing that was not sign-off's.
     - serious
     - Every stage reads the platform's cell libraries, and extraction takes the technology LEF's cut resistances and the corner's capacitance scale, as sign-off does.
     - run record of the flow's timing against sign-off: endpoint slacks of the flow within +0.018 and -0.111 ns of sign-off's, median -0.009 ns


The plan for spare cells and the metal-only revision ``dru_metal_eco`` was
read against the requirements and the released design for faults where its
parts meet. These findings apply to the layouts with spare cells and to that
revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The ``invalid_code`` net runs over a millimetre to spare gates at the FIFO's write side and could land on their inputs through long low-metal runs before its driver joins, so the partial antenna ratio passes the limit, and the flow's only repair inserts diodes, which a metal-only change cannot add.
     - serious
     - Every spare island holds unconnected antenna diodes, and the ECO routes its nets to pass the antenna check with them or by layer choice.
     - sign-off's antenna and frozen checks on ``dru_metal_eco``; the antenna check of the ECO's final database (run record of the metal-only ECO)
   * - DR-16
     - An incremental route of a few dozen rewired nets rips up neighbours, clock trunks and leaves included (the edge-replication ECO rerouted 510 nets for a 171-cell patch). The clock-tree check compares cells, places and sinks only, and a skew shift can take the 0.12 ns hold margin, which a metal-only change cannot repair.
     - serious
     - Only the changed nets are routed, every other net held as special wiring in a scratch layout, and their wires are spliced back into the patched layout.
     - sign-off's ``nets_rerouted`` on ``dru_metal_eco``; ``make metal-eco-held`` (every other net's wiring equal to the base's) and its self-test; clock arrivals at every register before and after (``make metal-eco-clocks``)
   * - DR-17
     - Every kind of spare within 100 um of any register needs about 85 islands on a 141 um pitch, over 3% of the cells, and the 60 fps grade closed with 86 ps at a density of 0.42. The change itself needs 19 gates in one place at the FIFO.
     - serious
     - Pitch, content and count derived together: 42 islands on a 230 um grid, richer islands in the output region and the west corridor (specification, section Floorplan and spare cells).
     - targets report of the worst distance from a register to each kind of spare per clock; sign-off of the base and the 60 fps grade with spares
   * - DR-18
     - A test for mutant 108 added to the testbench failed the lock check, since the lock held the released testbench. An assertion inside the design is not seen by mutants, and the bench may not reach inside the design.
     - serious
     - The testbench left the lock. Mutants are killed at the ports, and a mutant that no port shows stays listed with its argument.
     - sign-off's mutant check; verification plan, section Surviving mutants
   * - DR-19
     - 0x34 written from 0 to 1 right after ``in_eof`` while rows H-2 and H-1 are still refined: the last FIFO write of the frame and the register update are two core edges apart, so a mask on the FIFO's read side, or a code cleared by the output reset, passes every listed run and gives those rows the wrong value.
     - serious
     - The mask sits on the D side of the result word in the core domain, ahead of the FIFO, and an output reset leaves the code alone.
     - bench run ``invalid_code_flush`` of ``dru_metal_eco`` (0 to 1 and 1 to 0 across the flush, core and output resets in mid-frame with the code on), seen to fail on a copy with the mask on the read side and on one with the code cleared by the output reset

Power recovery
--------------

The power recovery of release 2.0 (specification, section Power recovery)
was read against the released design for faults in the read reuse, the clock
tree, the peak power and the recovery's effect on the two ECO revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - Launches come every second cycle and load the capture registers two and three cycles later, so a tag taken from the capture registers still holds the pixel before last at the next launch: pairs (0,0), (2,3), (0,0) give the third pixel words 2 and 3. A write granted two cycles after a launch is missed by a tag loaded at capture, and the row later reads a stale word once it leaves the bypass set.
     - serious
     - The tag loads in the launch cycle from the slot's own addresses and clears in the write-grant cycle on either tagged address and on every reset; the hit travels down the capture pipeline to keep the capture gates shut, with no multiplexer on the SRAM outputs.
     - the testbench runs ``random``, ``edges`` and ``lines``; the reuse checker bench (``make reuse-check``, 12 runs) and its self-test, in which a copy that loads the tag at capture fails every run
   * - DR-21
     - A clock leaf of more than 8 sinks fails sign-off's electrical check, which holds every net, clock nets included, to a fanout of 8, and a shallower tree lowers the SRAM lead that the 60 fps grade's read path needs; CI stops at placement, so only the whole sign-off shows either.
     - serious
     - Leaves keep 8 sinks or fewer. The saving comes from balancing and repeater buffers and from branches below shut gates, and each revision's targets report states the SRAM lead.
     - sign-off's electrical, slack and clocks checks of ``dru`` and ``dru_60fps`` on the new tree; the targets report's SRAM lead of both
   * - DR-22
     - The ``random`` run clamps most of its first frame's pairs to (0,0) and reuses most reads in its other frames, with input gaps and backpressure, so its power understates the block's peak, and the static drop at the peak is never taken.
     - serious
     - A separate full-rate stimulus of 1,280-pixel lines with the output ready and a new word pair at every pixel, measured by the project's own script with its static drop.
     - ``make peak-power``, which fails unless every right SRAM reads twice a pixel (run record Peak power)
   * - DR-23
     - Sizing recovery down to the grade's margin spends the slack of the edge-replication ECO's 271 changed select registers, which it takes from +2.404 to +1.805 ns with no timing repair, and of the metal-only ECO's result-word paths, which can neither add nor resize a cell.
     - serious
     - Recovery only if the goal needs it, leaving the ECO cones alone, with both ECO scripts rebuilt on its database before it lands. The goal was met without it, so no sizing recovery stage exists.
     - both ECO builds on the new base, with sign-off's frozen and slack checks of ``dru_eco`` and ``dru_metal_eco``
   * - DR-24
     - A reuse that never hits passes every locked run with the same results, a tag clear one cycle after the grant fails only when the written word leaves the bypass set within two cycles, and mutants are drawn from the RTL without its assertions.
     - serious
     - A checker bench with a copy of the right rows kept from the write port compares the captured words at every window load and predicts every hit, with runs for alternating pairs, winners across the write slots, core resets in mid-line and a scan shift before a reset. Frames in the ``lines`` and ``edges`` runs show the same faults at the ports.
     - the checker bench and its self-test (copies with the tag loaded at capture and with the clear a cycle late both fail it); the testbench's ``lines`` run alone fails on both copies; sign-off's mutant check on the first reuse RTL

Compact derivative
------------------

The compact derivative of release 2.1 (specification, section Compact
derivative) was read against the released base for faults in the outline
check, the shared scripts, the area goal, the static drop and the second
chip's revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The derivative starts at 65.7% in the slot, and the floorplan check in CI holds every revision to 0.52 plus or minus 0.01, so either the derivative fails CI on every landing or the check is loosened for all revisions.
     - serious
     - Each revision's floorplan check reads the limits of its own sign-off configuration. The derivative is held to the slot's die width, height and area, the base and the grade to 52% at start, an aspect of 1.5 and their area goal.
     - the floorplan check of ``dru``, ``dru_60fps`` and ``dru_compact``, whose self-test checks each floorplan against the other outline and sees it fail (the base and the grade on the slot's die width, the derivative on the 52% start)
   * - DR-26
     - The floorplan script stops with "central region too narrow" at about 105 um beside the winner pair, and release 1.2's pin reference would put east pins at x = 2,076 um on a 1,860 um die. Shared scripts must change, and the frozen checks of the ECOs and the grade compare with the rebuilt base, so a changed base would pass them while the metal-only ECO no longer sits on its masks.
     - serious
     - The floorplan script takes a derivative's macro plan, pin map and keep-outs from its settings, and the placement regions and spare islands follow a plan in which a macro faces a macro of another row. The base's path through every script is unchanged. The changed scripts are listed in the run record, and the four released revisions' floorplan and final DEFs equal release 2.0's byte for byte and their GDS layers by an empty XOR.
     - ``make release-compare`` in the release 2.1 run, against release 2.0's layouts, with its self-test (a DEF with one placement moved and another revision's GDS both fail)
   * - DR-27
     - A die of 1,900 x 1,200 um has 2,280,000 um2, inside the area goal, and is 40 um wider than the slot.
     - serious
     - The derivative's locked limits carry goals on the die's width (at most 1,860 um) and height (at most 1,240 um) beside the area goal, and its floorplan check holds the die to them.
     - sign-off's goals check of ``dru_compact``; the floorplan check
   * - DR-28
     - The derivative draws the base's peak power over about two thirds of the base's standard-cell area, and the base's drop figures would be passed to the second chip. The peak script and sign-off read different drops on one layout, with no cause found.
     - serious
     - The drop at the workload and at the peak is measured on the derivative's own final layout, and its integration notes give its share of the 3% and the chip's remainder. The peak script and sign-off are brought to agree on one layout before the grid is chosen on their figures.
     - sign-off's ir check of ``dru_compact``; ``make compact-peak-power``; the agreement run (run record Peak power)
   * - DR-29
     - Both revisions ship on the second chip, but the edge-replication ECO is a script on the base's routed database whose removed-cell list is generated from that database, so nothing would build it for the derivative.
     - serious
     - ``dru_compact_eco`` is the same ECO script on the derivative's routed database, with at most 300 cells added or moved, its base frozen, and open only on DR-3 as ``dru_eco`` is. The metal-only ECO changes the first chip's masks and has no counterpart.
     - sign-off of ``dru_compact_eco``, its frozen check and its added and moved cells (run record Compact derivative)

Wide-line derivative
--------------------

The wide-line derivative of release 2.2 (specification, section Wide-line
derivative) was read against the released design, the shared scripts and the
bench for faults in the release compare, the line-rate figures and the read
timing of the larger SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - The derivative changes shared files (the package, fixed widths in several units, the SRAM lists of the synthesis script, the Makefile and the settings). A change that moves one cell of ``dru_compact`` would pass release 2.2, since the release compare covered only the first chip's four revisions, the compact ECO's frozen check starts from the rebuilt compact layout, and CI compared the compact netlist with the current base's.
     - serious
     - The release compare covers all six released revisions against release 2.1's run, and its self-test damages a copy of the compact derivative's files as well as the base's. CI holds the six released revisions' synthesized netlists to recorded checksums, release 2.1's for five of them and release 3.2's for the 60 fps grade, whose read pointer synchronizer changed, so a shared change that moves one fails when it lands.
     - ``make check-netlists`` and its self-test, in which the base synthesized from a copy of the RTL with one operator changed fails (run record Netlist checksums); ``make release-compare`` of six revisions in the release 2.2 run
   * - DR-31
     - The line-rate goal divides ``bench_line_cycles`` by ``bench_line_pixels``, which the bench took from different lines: the most cycles of any undisturbed line, and the widest line. A workload of one 4,096-pixel frame with an idle record in every line and one 1,280-pixel frame gives 2,720 cycles over 4,096 pixels, so the goal passes while no 4,096-pixel line was timed.
     - serious
     - The bench prints the cycles and pixels of one timed line, the undisturbed line with the most cycles a pixel, and holds every timed line to 2.5 cycles a pixel of its own width (3,200 on the base's lines). A run fails when it timed no undisturbed line as wide as its stimulus's widest. The derivative's workload has no idle records inside its frames.
     - the derivative's workload run (8,704 cycles over 4,096 pixels); ``make wide-line-rate-selftest``, whose copy of the workload with an idle record in every line fails (run record Line rate self-test)
   * - DR-32
     - If the 1024x32 read misses by 0.1 ns, a register stage after the register at ``A_DOUT`` leaves the path from the macro's clock to that register at 7.25 ns plus OCV and setup in one cycle, so it still misses. The plan also capped the lead by the SRAM inputs' hold, which an earlier SRAM clock helps.
     - serious
     - The lead of the SRAM branch is planned between bounds: the read and the SRAM inputs' hold set the least, the SRAM inputs' setup and the register tree's own delay the most. A delay cell ahead of the register tree gives 1.44 ns (slow) and 0.58 ns (fast), and the read closes without a two-cycle fallback.
     - the wide derivative's targets report (worst left, winner and right reads and SRAM input setup and hold at both corners, and the lead) and its sign-off (floorplan document and run record, sections Wide-line derivative)

Clock routing rules
-------------------

The clock routing rules of release 3.0 (floorplan document, section Clock
routing rules) were read against the requirements and the released design
for faults in the mask sets, the metal-only ECO's antenna repair, the classes
of the rules and the check that holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - Release 3.0 equals release 2.2 only up to the placed DEF. From the clock tree on, buffers, hold cells and antenna diodes are placed again on the new wire RC, so the base layers differ, a metal-only ECO rebuilt on the new base no longer fits release 2.2's wafers, and a release compare that holds the base layers equal fails on every revision.
     - serious
     - Release 3.0 is a new mask set for both chips. The metal-only ECO patches release 3.0's base and keeps its check that every base layer equals its base's. Release 2.2's metal-only ECO stays the change to release 2.2's masks, built from its tag. The release compare holds the floorplan and placed DEFs to release 2.2's and no longer the final DEF or GDS.
     - ``make metal-eco-masks`` against the release 3.0 base; ``make release-compare-placed`` against release 2.2's run; the mask statement of the release record and the integration notes
   * - DR-34
     - Release 2.2's trial that kept the metal-only ECO's routes off every clock-adjacent track left antenna faults that metal and the spare islands did not mend. With the base's own nets also kept off those tracks, the ECO's detours could bring them back, so that the ECO could not meet both no new cell and the antenna check.
     - serious
     - The metal-only ECO is made on the first release 3.0 base before any other revision is rebuilt. Antenna faults are mended on metal and via layers or with a spare diode that the base holds, never with a new cell, and a segment kept at the layer's own spacing beside a leaf is listed in the run record. The first ECO on the rule base routed with no antenna fault, so no such segment was needed.
     - sign-off's antenna check of ``dru_metal_eco``; ``make metal-eco-clocks`` against 10 ps at both corners (+4.82 and +1.70 ps); run record Clock routing rules
   * - DR-35
     - A net from a clock gate to its leaf buffers was both above the leaves and below the clock gates, and a net that ends on SRAM clock pins was both the SRAM branch and a leaf, so a check would pass either way while the SRAM lead depends on which rule is built.
     - minor
     - A leaf is a net whose loads are all register or clock gate clock pins, gated or not. Every other clock net, the SRAM branch down to the SRAM clock pins included, takes double width and spacing.
     - ``make clock-rules`` on every revision's final DEF, which classes each clock net by its loads and compares its rule with its class
   * - DR-36
     - A functional ECO net routed 0.21 um beside a leaf leaves one router violation while the DEF is written anyway, or a trunk keeps the tree builder's own rule. A check that only counts nets without a rule passes, and sign-off's DRC holds only the kit's spacing.
     - minor
     - The rule check compares each clock net's rule with its class and fails on a net with no rule, the other rule or any other. The route stage, the routed repairs, the held route and the functional ECO stop on any router violation that is left. The functional ECOs' existing registers keep their clock arrivals within 10 ps of their base.
     - ``make clock-rules-selftest``, whose copy with one rule taken off and one swapped fails on exactly those nets; the route stage's stop, seen on the held route's 6,123 violations in the first trial; ``make eco-clocks`` of each functional ECO
