Zipaquira-DRU specification
===========================

The disparity refinement unit (DRU) sits behind the disparity matcher of a
stereo-vision processor. It takes the matcher's stream of rectified left and
right pixels with one integer winner disparity for each pixel, recomputes
adaptive-support-weight costs at the winner and at both neighbors, checks the
winner, fits a subpixel offset and corrects it against pixel locking. For
every pixel it returns a 7.4 fixed-point disparity, a valid bit and an 8-bit
normalized cost. The block is one flat level, ``dru``, in IHP SG13G2 with
eleven single-port SRAMs. What is seen at the ports, the configuration map
and the exact arithmetic are in the interface document; this document covers
the structure, the schedule and the budgets.

Rates
-----

The core clock runs at 118.8 MHz (8.417 ns), twice the sensors' pixel clock.
A 1280x800 frame at 45 fps gives 825 line periods of
118.8 MHz / (45 x 825) = 3,200 cycles, of which 800 carry pixels, so a line
of 1,280 pixels may take at most 2.5 cycles a pixel.

Every pixel takes two read cycles on the five right-row memories, and a write
of the newest right row's completed 64-bit word adds one cycle every eight
pixels, so a line averages 2.125 cycles a pixel (2,720 cycles for 1,280
pixels) plus a flush of at most 12 cycles at the line end.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``dru_input``
     - skid buffer with registered ``in_ready``, beat decode, frame and line position, configuration writes
   * - ``dru_config``
     - weight table, ring shifts, truncation, threshold, fit mode, correction table
   * - ``dru_left_buffer``
     - four left-row SRAMs, word assembly, read-then-write of the oldest row, left window registers
   * - ``dru_winner_buffer``
     - two winner-row SRAMs, delay of the winners by two rows, prefetch of the center row
   * - ``dru_right_buffer``
     - five right-row SRAMs, word assembly, write slots, two reads for each pixel, bypass of words not yet written, capture registers and a 16-byte column funnel for each SRAM
   * - ``dru_window_select``
     - clamped right word addresses, funnel selects for each window column, left window edge control, row selects for both images, edge flag
   * - ``dru_scheduler``
     - pixel slots, window-complete test, output credits, line and frame flush, configuration admission
   * - ``dru_cost``
     - weights, truncated differences, weighted sums over two cycles
   * - ``dru_refine``
     - winner check, normalized cost division, threshold, subpixel fit, correction table, output word
   * - ``dru_output``
     - asynchronous FIFO into ``clk_out`` (16 entries, Gray pointers), output register

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated
only through ``dru_sram_512x32``, ``dru_sram_256x64`` (``dru_sram_1024x32``
and ``dru_sram_512x64`` in the wide-line derivative), ``dru_clock_gate``
(``sg13g2_slgcp_1``), ``dru_sync`` and ``dru_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - content
   * - L0 to L3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - left rows c-2 to c+1, four pixels a word; row c+2 comes from the input
   * - R0 to R4
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5
     - right rows c-2 to c+2, eight pixels a word
   * - W0, W1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - winners and winner valid bits of rows c and c+1, four a word

Each memory holds 2,048 pixels of a row, which bounds the line length. The
roles rotate by one memory at every line. The newest row ``c + 2`` is written
into the memory that held the oldest row, word by word, and a left or winner
word of the oldest row is read before the newest row's word is written at
the same address. The seven right window columns span at most two 64-bit
words (read A and read B). A window of 7 columns (nine right columns) would
also fit in two words, and one of 9 columns would span three words for two
of the eight alignments, which breaks the line rate. ``WINDOW_WIDTH`` is 5,
which the size section explains. Words of the newest right row
that are still being assembled or wait for their write slot are read from
bypass registers.

The BIST ports are tied off and ``A_DLY`` is tied to 1. At the slow corner
the clock-to-``A_DOUT`` delay is 6.38 ns (512x32) and 5.15 ns (256x64) of the
8.417 ns period, so ``A_DOUT`` goes straight into a register beside the
pins. Read data holds between reads, so a word is captured once, in the
cycle after its read.

Pipeline
--------

A pixel is launched once its own window is complete and the output FIFO has
room for it after all pixels in flight. Once launched it moves one stage a
cycle and never stalls.

.. list-table::
   :header-rows: 1

   * - step
     - cycles of ``clk_core``
   * - input register, word assembly, window-complete test
     - 2
   * - wait behind the line-end burst (the last word's write is deferred)
     - 8
   * - right reads A and B, capture at the pins, funnel
     - 4
   * - row selection (window valid)
     - 1
   * - weights and differences, two halves
     - 2
   * - products, sum trees, accumulation
     - 3
   * - division and subpixel fit in parallel
     - 4
   * - correction table, output word, FIFO write
     - 2
   * - pointer synchronization in three stages, output register, transfer (up to 60 ns)
     - 7
   * - total
     - 33
   * - margin against the bound of 36
     - 3

The table counts the end of a line with room in the output FIFO, as when
``out_ready`` was 1 before the line's last beat as well: up to ``r + 2``
pixels (four at a width of 5) complete with the ``in_eol`` beat and the last
of them waits behind the others, two cycles each. It is a budget: the RTL
takes 14 cycles from the launch to the FIFO write, where the table counts
16, and the transfer follows the FIFO write within five ``clk_out`` periods
and the write pointer's crossing.

After an output stall
~~~~~~~~~~~~~~~~~~~~~

The latency needs ``out_ready`` at 1 only from the acceptance of the
completing pixel on, so the output FIFO can be full at that edge. The
credits (section Credits) then hold back every complete pixel. The input
runs at most ``r + 3`` beats (five) ahead of the launches, so at the
``in_eol`` beat up to five pixels of the line's end wait, its last pixel
among them, behind up to 16 results in the FIFO and in flight and one in
the output register. Counted from the acceptance of the ``in_eol`` beat,
with no credit left, the ``clk_out`` phase at its worst and each pointer
crossing at its constraint bound:

.. list-table::
   :header-rows: 1

   * - step
     - cycles at 118.8 MHz
     - cycles at 158.4 MHz
   * - first FIFO read at the first ``clk_out`` edge (up to 10 ns) and the
       read pointer's crossing (up to 8.417 ns, 1.5 ns at 158.4 MHz), taken
       at the third ``clk_core`` edge (the second at 158.4 MHz); the read
       pointer synchronizer's further stages (two, one at 158.4 MHz), the
       occupancy register, the first held pixel's launch
     - 7
     - 5
   * - the four held pixels before the last, two cycles each (the credits
       of the next reads return sooner)
     - 8
     - 8
   * - launch to FIFO write
     - 14
     - 14
   * - write pointer crossing (up to 1.5 ns), three synchronizer stages,
       output register, transfer: five ``clk_out`` periods after the
       crossing, 51.5 ns
     - 7
     - 9
   * - total
     - 36
     - 36
   * - before the end of the last cycle
     - 7.4 ns
     - 5.3 ns

With no delay on the two crossings, as in RTL simulation, the count gives
34 and 35. The output link does not limit it: the last pixel is at most the
22nd result after the acceptance, and the link transfers 22 results within
220 ns, 27 and 35 cycles. The count leaves out the clocks' insertion delays,
as the table above does. The core registers' clock arrives after the output
registers' (integration notes), by about 1.2 ns in the base revision and
1.9 ns at the 60 fps grade at the slow corner (0.5 and 0.8 ns at the fast
corner), which shortens the read pointer's crossing and lengthens the write
pointer's within the time that the last row of the table leaves, so both
counts hold. The output stall testbench times this case at both clocks with
each Gray pointer delayed up to its bound (verification plan, section Output
stall bench).

Window interface
~~~~~~~~~~~~~~~~

``dru_window_select`` presents one window to ``dru_cost`` for each launched
pixel, in raster order of the center rows, with a one-cycle ``window_valid``
at least two cycles apart. The window registers hold their value until the
next ``window_valid``, so ``dru_cost`` reads half of the taps in each of the
two following cycles.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - content
   * - ``window_valid``
     - 1
     - a new window is in the registers
   * - ``window_left``
     - 5 x 5 x 8
     - left taps ``Lt(dy, dx)``, row index ``dy + 2``, column index ``dx + r``
   * - ``window_right``
     - 5 x 7 x 8
     - right taps ``Rt(dy, k)``, row index ``dy + 2``, column index ``k``
   * - ``window_disp``, ``window_disp_valid``
     - 7, 1
     - winner and its valid bit
   * - ``window_edge``
     - 1
     - the pixel lies outside the refined area (base revision)
   * - ``window_sof``, ``window_eol``, ``window_eof``
     - 1 each
     - output markers of the pixel

``dru_cost`` presents ``C_-1``, ``C_0``, ``C_+1`` and ``S`` with the passed
fields a fixed number of cycles later, and ``dru_refine`` writes the output
word into the FIFO a fixed number of cycles after that, together no more than
11 cycles after ``window_valid``. ``dru_refine`` raises ``refine_done`` with
every result that it completes, whether or not the FIFO takes it, so that the
scheduler's count of pixels in flight falls by one.

Credits
~~~~~~~

The scheduler launches a pixel only when the pixels in flight plus the FIFO
occupancy seen in the core domain are fewer than 16. The occupancy is the
write pointer less the synchronized read pointer, so an entry is freed only
once its read is known in the core domain. A pixel that is dropped during an
output reset still raises ``refine_done`` and so returns its credit.

Window selection and the ECO
----------------------------

Every right SRAM has capture registers for its two 64-bit words and a
16-byte funnel that can place any captured byte in any of the seven window
columns. In the base revision column ``k`` takes byte ``(o + k) mod 16`` of
the pair, with ``o = (x - d - r - 1) mod 8``, and the word addresses are
clamped to the line's first and last words, so no unwritten word is read.
Out-of-image rows and out-of-image columns of both images select zero. A
right column left of the image would otherwise read a byte of the line's
first word that may not have arrived when the window completes, for pixels
up to column ``r + 2``. Every funnel
column, every left edge tap and every window row has its own select register
in ``dru_window_select``, and the synthesis script keeps these registers
apart. The ECO revision then changes only their decode, so that out-of-image
taps select the nearest edge pixel, and clears the edge flag.

Latency of the last two rows in the ECO revision
------------------------------------------------

With edge replication every pixel of rows H-2 and H-1 is refined, and its
window is complete once its last column has arrived in row H-1. The output
stream stays in raster order, so these rows cannot meet the 36-cycle bound
with the frozen ports, whatever the schedule.

Pixel (H-2, 0) completes its window at (H-1, 3) in the worst case (a winner
of 0 needs one more right column). It leaves after pixel (H-3, N-1), whose
window needs pixel (H-1, N-1), the last of the frame. The matcher link
carries at most one beat a cycle, so (H-1, N-1) arrives at least N-4 cycles
after (H-1, 3), and (H-2, 0) leaves later still. Pixel (H-1, 0) completes at
the same beat and leaves after the N + 1 results from (H-3, N-1) to
(H-2, N-1). The output link carries at most one result every 10 ns, or
1.188 core cycles, so (H-1, 0) waits at least N-4 + 1.188 (N + 1) cycles.

This design accepts a line at 2.125 cycles a pixel and refines at two cycles
a pixel, because every pixel takes two read cycles on the right rows. At that
rate the bounds become about 2.125 (N-4) and 2.125 (N-4) + 2N cycles.

.. list-table::
   :header-rows: 1

   * - row
     - bound at the ports, any schedule
     - bound at this design's rates
     - measured
   * - 0 to H-3
     - 36 (met)
     - 36 (pipeline, after an output stall)
     - 28
   * - H-2
     - N-4 (1,276 at N = 1,280)
     - 2.125 (N-4) (2,712)
     - 2,745
   * - H-1
     - N-4 + 1.188 (N + 1) (2,798)
     - 2.125 (N-4) + 2N (5,272)
     - 5,305

The measured figures are the bench's workload run on the ECO revision
(1,280-pixel lines, output link ready), which prints them as
``latency_row_h2_cycles`` and ``latency_row_h1_cycles``. They exceed the
design's own bound by 33 cycles, the count of the section Pipeline's table
with the output link ready throughout. A design that accepted a
pixel every cycle would still miss the bound by a factor of 35 on row H-2.
Meeting it needs a change at the ports (an output order that sends rows H-2
and H-1 as soon as the frame's last row arrives, or a latency bound counted
from the frame's last pixel for these two rows), which the requirements do
not allow for the ECO.

Invalid result code in the metal-only ECO revision
--------------------------------------------------

The revision ``dru_metal_eco`` is the base revision with one more
configuration register, ``invalid_code`` at address 0x34. While it is 1,
every result whose valid bit is 0 leaves with ``out_disp`` = 0 and
``out_cost`` = 255. Valid results are unchanged, and while the register is 0
every output is the base revision's. The revision is made as a metal-only ECO
on the routed base layout by rewiring spare cells. Its logic is therefore the
least that the function needs, and no existing register is renamed, removed
or re-encoded.

``invalid_code`` is held in ``dru_config`` beside the other scalar registers
and is cleared by the core reset. ``dru_refine`` applies it on the D side of
the result word register, where the valid bit is formed. With
``m = invalid_code & !valid`` the cost field is loaded with ``ncost | {8{m}}``
and the disparity field with ``disp & ~{11{m}}``. The valid bit and the
``sof``, ``eol`` and ``eof`` bits pass unchanged. The code is applied in the
core domain ahead of the output FIFO, so the setting never crosses clocks,
and an output reset leaves it as it is.

The register is written through the configuration path of the base revision,
which holds a beat that arrives after ``in_eof`` until the count of pixels in
flight is zero. That count reaches zero at the core edge of the frame's last
FIFO write. The held beat is decoded in the following cycle and its write is
registered once more. ``invalid_code`` thus changes two core edges after the
last FIFO write and three edges after the last result word was loaded. Rows
H-2 and H-1, which are refined after ``in_eof``, therefore leave with the
value in force at their frame's ``in_sof``. Neither a mask on the read side
of the FIFO nor a code cleared by the output reset is used, because the first
would act on results still waiting in the FIFO and the second would change
the code inside a frame.

A synthesis of the patched RTL implements the mask in 23 cells: 8 OR gates
on the cost, 11 gates on the disparity, the mask gate with its inverter, and
two buffers for its 19 loads. The register takes one flip-flop and 4 cells of
address decode and hold. The ECO builds the same function from spare cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup / hold
     - domain
   * - ``clk_core``
     - 8.417 ns
     - 0.25 / 0.05 ns
     - everything but the read side of the FIFO
   * - ``clk_out``
     - 10.0 ns, asynchronous to ``clk_core``
     - 0.30 / 0.05 ns
     - FIFO read side, output register

Each domain has its own reset, asserted asynchronously and released through
``dru_reset_sync``. The other domain learns of a reset through a two-stage
synchronizer of its level, which acts as a synchronous clear there: it empties
the FIFO side of that domain and blocks its reads or writes. The Gray
pointers cross through three stages, one more than the reset copy, so a
pointer cleared by a reset never arrives before the clear that matches it.
In the 60 fps grade the read pointer crosses through two stages. A read
pointer that an output reset clears can then reach the core a cycle before
that reset's copy, which can only let a pixel launch a cycle early, since
the copy then empties the FIFO's core side and drops the results. The write
pointer, whose early clear would send a stale entry, keeps three stages.
After an output reset the read side waits five ``clk_out`` edges before its
first compare; that covers the clear of the write pointer only while the
reset copy and the cleared pointer cross within 6.332 ns together (four
``clk_out`` periods less four ``clk_core`` periods), so the functional
constraints bound them by 4.0 and 1.5 ns, and the targets report sets their
bounds and arrivals against that wait. In the 60 fps grade the wait is
14.748 ns, which the reset copy's bound of one core period and the write
pointer's of 1.5 ns fit.
In the core domain the output reset copy also sets a drop flag, which
discards refined results until the next result that carries ``out_sof``.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` is 1, both
clocks run at 40 ns from the tester, and the reset synchronizers pass the
reset port through under ``scan_mode``. ``scan_en`` is a tester pin there,
with every pin's 16 ns budget against each clock, so the mode's constraints
time scan shift (``scan_en`` at 1, every clock gate forced open) and capture
(``scan_en`` at 0) alike. Full scan uses eight chains, chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_out``, so no chain crosses a domain and no
lockup latch is needed. No chain ends on a synchronizer's first stage.

60 fps speed grade
~~~~~~~~~~~~~~~~~~

The revision ``dru_60fps`` runs the base's RTL, with one define (below), and
``clk_core`` at 158.4 MHz (6.313 ns), twice the sensors' 79.2 MHz pixel
clock at 60 frames a second with the same blanking. The uncertainties,
``clk_out``, the output link, the scan shift budgets, the outline and the
pins are those of the 118.8 MHz grade. The matcher link's delays are 65% of
the core period (4.104 ns). At the slow corner a cycle leaves 6.063 ns after
the setup uncertainty, and the 5% late and early derates apply to every path
that does not share its clock.

The grade's design description passes the define
``DRU_READ_POINTER_TWO_STAGES``, which gives the read pointer's synchronizer
two stages, and its constraints bound both Gray pointers by 1.5 ns. The rest
of the RTL and the pipeline are the base's, so the core side of the latency
stays at the base's cycles, and the FIFO crossing to the 100 MHz
``clk_out`` takes more of the faster core cycles. With the output link ready
the latency on the workload is 30 core cycles, against 28 in the base
revision. With ``out_ready`` at 1 before the line's end as well, the
pipeline allows at most 35, against 33 in the base revision: the write
pointer's three stages, the output register and the transfer take up to
five ``clk_out`` edges after the FIFO write, 50 ns and the pointer's
crossing, which nine core cycles of 6.313 ns cover, with the grade's
insertion delays as well, where seven of 8.417 ns do. After an output stall
that fills the FIFO the count is 36, as in the base revision, because the
credits come back two cycles sooner: the second core edge after the first
read takes the read pointer, and it then passes one stage less (section
Pipeline, After an output stall).

The budgets below are for the slow corner. Each names what carries it, and
the layout is judged against them at placement and at global route.

.. list-table::
   :header-rows: 1

   * - path class
     - budget
     - carried by
   * - SRAM read to its capture register
     - The 512x32 access is 6.38 ns, or 6.70 ns late-derated, and wire and
       setup add about 0.15 ns, so the read needs 0.8 ns more than a cycle.
       The 256x64 read (5.15 ns) fits with 0.5 ns to spare.
     - The SRAM branch's lead over the register tree, at least 1.0 ns at
       the slow corner as derated (0.95 of the register insertion less 1.05
       of the SRAM branch's). A delay cell at the register tree's root adds
       to the lead that the branch gives by itself (0.51 ns least in
       release 1.0). Capture registers stay in their SRAM's channel.
   * - register to SRAM address, data and enables
     - The SRAM's setup is up to 0.97 ns. With a lead of about 1.2 ns and
       0.4 ns from clock to output, 3.5 ns remain for logic and wire.
     - Placement, with the address and write registers held in the channel
       that the SRAM's pins face. At the fast corner the lead is smaller and
       the registers launch after the SRAM clock, so hold gains from it.
   * - west input to first register, and ``in_ready``
     - 6.313 - 4.104 - 0.25 = 1.959 ns from pin to register, with no logic.
       Release 1.0 used about 1.2 ns of it.
     - Placement of the input registers and the ``in_ready`` register in the
       west corridor.
   * - reset release fan-out
     - The released core reset reaches about 4,700 registers within a cycle
       less clock to output and recovery, about 5.4 ns.
     - The buffer tree of electrical repair at placement.
   * - refine stage fit compares, cost to denominator and divisor
     - About 55 endpoints had less slack than the 2.104 ns that the shorter
       period takes away.
     - Synthesis at 6.313 ns and repair at placement. A register in the
       refine stage only if the routed timing shows that no layout closes.
   * - cost unit sums (``unit_second``, left window registers, tap weights)
     - 324 endpoints, the worst at +1.643 ns in the release 1.0 sign-off, so
       about 0.46 ns short by subtraction.
     - Synthesis at the new period, timing-driven placement and repair. An
       RTL register in the cost unit (latency 28 to 29 of 36 cycles) only if
       a report shows a path that no layout closes.
   * - output FIFO crossing
     - The Gray pointers are bounded by 1.5 ns for the latency after an
       output stall (section Pipeline), which also keeps the spread of
       their bits under either period (0.831 ns worst arrival, the read
       pointer's, in release 3.2's run). FIFO words keep 10 ns.
     - Placement of the FIFO at the east edge, with no change.

Compact derivative
~~~~~~~~~~~~~~~~~~

The revision ``dru_compact`` is the base for a second chip whose slot for the
block is at most 1,860 x 1,240 um. Its RTL, constraints and synthesized
netlist are the base's, byte for byte, and so are its clocks, port budgets,
latency, line rate, power and drop limits, layers and ECO limit. Only the
outline changes: the die is 1,860.00 x 1,239.84 um, the slot to within the
row and site grid, and the macros and cells fill 65.7% of the core at the
start. The pins stand on the base's edges in the base's order along each
edge.

The floorplan is planned for the smaller core (floorplan document, section
Compact derivative). The left and right columns keep their pairs and
channels, and the two winner rows turn their pins north. W1 stands under R4
and shares the channel under it, and W0 stands alone at the south of the
central region. The TopMetal1 supply stripes stand every 154.44 um instead of
every 75.6 um, with the Metal5 straps of the base. Spare islands, the clock
tree, the scan chains and the hold repair are built as for the base.

The edge-replication ECO has a revision on the derivative too,
``dru_compact_eco``, built by the same script on the derivative's routed
database. The metal-only ECO changes the first chip's masks and has no
counterpart on the derivative.

Wide-line derivative
~~~~~~~~~~~~~~~~~~~~

The revision ``dru_wide`` is the base for sensors with lines of up to 4,096
pixels at the same pixel clock. Its ports, clocks, modes, port budgets,
pipeline and schedule are the base's, and it supports frames of 16 to 4,096
pixels a line and 5 to 4,095 lines. The line rate stays at 2.5 cycles a pixel,
so a 4,096-pixel line may take 10,240 cycles of ``clk_core``. At 2.125 cycles a
pixel and the flush, such a line takes about 8,720.

The derivative is the same RTL elaborated for the wider line. Its design
description defines ``DRU_WIDE_LINES``, under which the package sets the line
bound and the widths that follow it, and each line buffer instantiates the
larger SRAM wrapper at the same instance name. Without the define every
width and memory is the base's, and the base's synthesized netlist is
unchanged.

.. list-table::
   :header-rows: 1

   * - package constant
     - base
     - ``dru_wide``
     - use
   * - ``MAX_LINE``
     - 2,048
     - 4,096
     - pixels a line that the memories hold
   * - ``COLUMN_BITS``
     - 11
     - 12
     - columns, last column and remaining columns of a line
   * - ``LEFT_WORD_BITS``
     - 9
     - 10
     - word addresses of the left and winner rows
   * - ``RIGHT_WORD_BITS``
     - 8
     - 9
     - word addresses of the right rows, the reuse tag and the bypass
   * - ``POSITION_BITS``
     - 13
     - 14
     - signed window start columns and their bounds in ``dru_window_select``

The signed columns need two bits more than a column, because the bound
beyond which right word A clamps to the line's last word starts more than a
line left of column 0.

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - wrapper
     - count
     - clock to ``A_DOUT``, slow
   * - L0 to L3
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``dru_sram_1024x32``
     - 4
     - 7.25 ns
   * - R0 to R4
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``dru_sram_512x64``
     - 5
     - 6.42 ns
   * - W0, W1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``dru_sram_1024x32``
     - 2
     - 7.25 ns

Each memory holds 4,096 pixels of a row in the base's packing, and the roles
of the rows, their rotation and the read-before-write order are the base's.
The wrappers tie off the same pins as the base's. ``A_DOUT`` of every SRAM
still goes straight into a register beside the pins, since a left or winner
read leaves only 8.167 - 7.25 = 0.92 ns after the setup uncertainty, before
OCV and the register's setup.

The edge-replication ECO applies the same patches to the same RTL, and its
revision ``dru_wide_eco`` is synthesized with the define as well. No 60 fps
grade of the derivative is planned.

Port budgets
------------

The matcher link has input and output delays of 5.47 ns, which leaves
8.417 - 5.47 = 2.95 ns, or 2.70 ns after the setup uncertainty, from the west
pins to the first register and from the ``in_ready`` register to its pin.
Every ``in_`` input is registered in the west corridor with no logic ahead of
it. The output link has 4.5 ns budgets on the 10 ns clock, which leaves
5.2 ns after uncertainty, and is registered at the east pins. Scan pins have
16 ns budgets on the 40 ns shift clock. Port delays count from the mean
clock arrival at the registers.

Size
----

The requirements plan the unit at about 31,000 cells and accept a window of
5 to 9 columns after trial synthesis. The first synthesis of the complete RTL
gave 43,540 cells at a width of 7 and 33,168 at a width of 5, of which
4,657 are registers, so the width is 5. Most of the difference lies in the
cost unit (each tap needs a weight table lookup, four absolute differences,
three truncations and three products) and in the funnels of the right rows.
The planned size is therefore corrected to about 33,500 cells, which the
frozen RTL gives (33,494 cells in the floorplan). The targets report measures
it. The sign-off limits hold a separate cells setting of 62,000, twice the
estimate on purpose, against which sign-off caps synthesis at 1.5 times; it
leaves room for synthesis settings and is not the size target. The eleven macros take 944,222 um2. The core is sized from the
first synthesis as (macro area + cell area) / 0.52 at an aspect of 1.5:1,
and the floorplan document derives the outline and channels.

From release 2.0 synthesis builds the cost unit once, apart from the rest of
the block, to the times at its ports, and writes the netlist flat. Both ECO
revisions synthesize their patched RTL with the base's port times, so the
cost unit, which neither ECO changes, has the same gates in the base and in
each revision's own synthesis, and the equivalence of each ECO's final
netlist with that synthesis is proved rather than left undecided in the
weighted sums (run record Release 2.0, section Cost unit built apart). The
60 fps grade is synthesized flat.

Power recovery
--------------

Release 1.2 drew 63.51 mW on the workload at the typical corner (sign-off's
power check), against the chip's budget of 50 mW for the block. Its
per-instance power report put 24.1 mW in the five right-row SRAMs, which
read words A and A+1 of every row for every pixel whatever the pixel before
read, 17.7 mW in the 4,741 flip-flops and 9.2 mW in the 1,407 clock tree
buffers. That report is the reason for the RTL changes below, made after the
RTL freeze of release 1.0. The function, the ports and the cycle timing at
the ports are unchanged: every testbench run passes with the same results
and figures.

Read reuse in the right rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All five right rows are read at the same two addresses for a pixel: word A
in the launch cycle ``t`` and word B in the read B cycle ``t + 1``. Word B is
0 when word A is clamped below the line, the last word when the window ends
beyond the line, and word A + 1 otherwise. The SRAM inputs are registered,
so the reads happen at the end of ``t + 1`` and ``t + 2``, and the capture
registers of word A and word B of every row load at the end of ``t + 2`` and
``t + 3``.

``dru_right_buffer`` keeps one tag for all five rows: a valid bit and the
pair of word addresses (A, B) of the last launch.

* In every launch cycle the tag loads the pair that the slot reads, computed
  in that cycle from the candidate's word A and its clamp flags (not from
  the capture registers, which hold the pixel before last at the next
  launch).
* A launch whose pair equals a valid tag is a hit: it leaves the five
  SRAMs disabled in its read A and read B cycles, and the hit travels down
  the capture pipeline with the read enables, so that the capture gates of
  word A and word B stay shut and the registers keep the words of the last
  read, which are the words of this pair.
* In a write-grant cycle, a write to either tagged address, in any of the
  five rows, clears the valid bit. The write reaches the SRAM at the end of
  the next cycle, so the first launch that can follow the grant already
  misses and reads the written word.
* Every core reset clears the valid bit, so a state left by a scan shift
  never hits.

Launches and grants never share a cycle, so the tag takes either a load or a
clear. The SRAM outputs go straight into the capture registers as before: no
hold multiplexer is added to the read path. The bypass of the newest row's
words is unchanged; a hit changes only where the capture registers' words
come from, not which row the window selects.

A partial hit, where the new word A is the held word B, would need a select
between the two capture registers of every row ahead of the funnels; the
run record Power recovery gives its figure on the workload.

Clock gating
~~~~~~~~~~~~

Registers that load only on some cycles take a gated clock. Every gate is a
``dru_clock_gate`` with ``scan_en`` as its test enable, so that every gate is
open in scan shift, and no gate drives fewer than eight flops. The enable is
the condition on which the registers behind the gate load, and a register
keeps its reset as before: a gated register with an asynchronous reset is
still reset without a clock edge. The gates added in release 2.0 are these.

* The weight table, the correction table and the scalar registers of
  ``dru_config`` each have one gate, open on the configuration writes to
  them (``weight_select``, ``correction_select`` and ``config_write``).
* Each of the 16 FIFO entries has its own gate, open on a write to that
  entry.
* Each of the four refinement stages has one gate for all of its registers
  but its valid bit, open when the stage before it holds a pixel. A register
  of stage k is read only while ``valid[k]`` is 1, so what it holds between
  pixels is never seen.
* In ``dru_input``, the two queue entries open on their pushes and pops, and
  the column registers and the beat fields of the stream to the line buffers
  open on a pixel beat.
* In ``dru_left_buffer`` and ``dru_winner_buffer``, the address register of
  each SRAM opens in the cycles that load it (a read or a write issue), the
  place of the word waiting for its write moves behind the gate of that
  word, and the left read counter opens on a read or a row start.

The stream fields hold their last pixel between beats, so every reader of
``stream_left``, ``stream_right``, ``stream_disp``, ``stream_disp_valid``,
``stream_column``, ``stream_sof``, ``stream_eol``, ``stream_early`` and the
memory numbers must qualify them with ``stream_take``. The line buffers do.

The three configuration gates also open while the core is in reset. The
reset values of these registers are the defaults that a frame uses when
nothing is written, and a two-state simulator that starts with the core
reset already low sees no falling edge on it, so these registers would take
their reset only at a clock edge. Without that term the ``config`` run failed
in sign-off's testbench check on its first frame, which runs on the defaults
(cost 255 on all 192 results), and passed in the four-state simulator. No
other gated register has a reset value that is read.

These registers stay on the core clock:

* the matcher link's pin registers, which load every cycle with no logic
  ahead of them
* the valid bits, counters and state of every unit, the scheduler's
  included
* the configuration write registers of ``dru_input``, whose outputs the
  metal-only ECO decodes, the result word of ``dru_refine``, whose inputs it
  rewires, and ``invalid_code``, which it adds as a single flop on an
  existing clock leaf
* the select and edge registers of ``dru_window_select``, which the
  edge-replication ECO changes
* the half selects of the tap units, which start the slowest path of
  ``dru_cost`` (behind the tap gate they launch later, and the synthesis
  estimate of the core clock fell from 0.05 to 0.006 ns)

The table gives every gate, with loop indices folded into one row, its flops
in the synthesized netlist and its enable rate, the share of core cycles in
which it passes the clock edge on the ``workload`` run (25,587 core cycles).
``tests/gate_rates.py`` prints it from the testbench log of
``make -f tools/gate_rates.mk``, in which a counter is bound into every gate
wrapper. It fails when a gate of the netlist has no count, a count line can't
be read, the run did not pass or a gate drives fewer than eight flops, and
its self-test runs it on a log without one gate's count and on one with a
damaged count line, which both fail.

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - flops each
     - registers
     - enable rate
   * - ``u_config.u_correction_gate``
     - 1
     - 64
     - ``correction_table``
     - 0.1%
   * - ``u_config.u_scalar_gate``
     - 1
     - 23
     - ``fit_mode``, ``ring_shift``, ``threshold``, ``truncation``
     - 0.2%
   * - ``u_config.u_weight_gate``
     - 1
     - 128
     - ``weight_table``
     - 0.2%
   * - ``u_cost.u_field_gate``
     - 1
     - 12
     - ``field_disp``, ``field_disp_valid``, ``field_edge``, ``field_eof``, ``field_eol``, ``field_sof``
     - 40.0%
   * - ``u_cost.u_first_gate``
     - 1
     - 60
     - ``first_cost``, ``first_weight``
     - 40.0%
   * - ``u_cost.u_group_gate``
     - 1
     - 156
     - ``group_cost``, ``group_weight``
     - 80.0%
   * - ``u_cost.u_result_gate``
     - 1
     - 76
     - ``cost_center``, ``cost_disp``, ``cost_disp_valid``, ``cost_edge``, ``cost_eof``, ``cost_eol``, ``cost_minus``, ``cost_plus``, ``cost_sof``, ``weight_sum``
     - 40.0%
   * - ``u_cost.u_tap_gate``
     - 1
     - 364
     - ``tap_difference``, ``tap_weight``
     - 80.0%
   * - ``u_input.u_column_gate``
     - 1
     - 22
     - ``column``, ``last_column``
     - 40.0%
   * - ``u_input.u_head_gate``
     - 1
     - 28
     - ``queue``
     - 0.0%
   * - ``u_input.u_stream_gate``
     - 1
     - 43
     - ``stream_column``, ``stream_disp``, ``stream_disp_valid``, ``stream_early``, ``stream_eol``, ``stream_left``, ``stream_left_memory``, ``stream_right``, ``stream_right_memory``, ``stream_sof``
     - 40.0%
   * - ``u_input.u_tail_gate``
     - 1
     - 28
     - ``queue``
     - 0.0%
   * - ``u_left_buffer.g_assembly[*].u_gate``
     - 4
     - 8
     - ``value``
     - 10.0%
   * - ``u_left_buffer.g_row[*].u_address_gate``
     - 4
     - 9
     - ``address``
     - 20.0%
   * - ``u_left_buffer.g_row[*].u_gate``
     - 4
     - 32
     - ``word``
     - 10.0%
   * - ``u_left_buffer.u_assembly_gate``
     - 1
     - 11
     - ``assembly_address``, ``assembly_memory``
     - 40.0%
   * - ``u_left_buffer.u_complete_gate``
     - 1
     - 45
     - ``complete``, ``complete_address``, ``complete_center``, ``complete_memory``
     - 10.0%
   * - ``u_left_buffer.u_count_gate``
     - 1
     - 10
     - ``read_count``
     - 10.0%
   * - ``u_left_buffer.u_input_gate``
     - 1
     - 32
     - ``input_word``
     - 40.0%
   * - ``u_left_buffer.u_window_gate``
     - 1
     - 200
     - ``window_left``
     - 40.0%
   * - ``u_left_buffer.u_write_gate``
     - 1
     - 32
     - ``write_data``
     - 10.0%
   * - ``u_output.g_entry[*].u_gate``
     - 16
     - 23
     - ``storage``
     - 2.5%
   * - ``u_refine.g_stage[*].u_gate``
     - 4
     - 24 to 107
     - ``accepted``, ``denominator``, ``disp``, ``divisor``, ``eof``, ``eol``, ``fit_denominator``, ``fit_denominator_six``, ``fit_high``, ``fit_positive``, ``fit_remainder``, ``fit_saturated``, ``ncost``, ``negative``, ``offset``, ``quotient_first``, ``quotient_last``, ``quotient_middle``, ``remainder_first``, ``remainder_last``, ``remainder_middle``, ``result_disp``, ``slope_magnitude``, ``sof``, ``winner``
     - 40.0%
   * - ``u_right_buffer.g_assembly[*].u_gate``
     - 8
     - 8
     - ``value``
     - 5.0%
   * - ``u_right_buffer.g_row[*].u_gate_a``
     - 5
     - 64
     - ``word_a``
     - 5.1%
   * - ``u_right_buffer.g_row[*].u_gate_b``
     - 5
     - 64
     - ``word_b``
     - 5.1%
   * - ``u_right_buffer.u_bypass_gate``
     - 1
     - 128
     - ``bypass_a``, ``bypass_b``
     - 40.0%
   * - ``u_right_buffer.u_recent_gate``
     - 1
     - 192
     - ``recent``
     - 5.0%
   * - ``u_right_buffer.u_window_gate``
     - 1
     - 280
     - ``window_right``
     - 40.0%
   * - ``u_right_buffer.u_write_gate``
     - 1
     - 64
     - ``write_data``
     - 5.0%
   * - ``u_window_select.u_select_gate``
     - 1
     - 289
     - ``bypass_select``, ``feed_byte``, ``funnel_select``, ``held_disp``, ``held_disp_valid``, ``held_edge``, ``held_eof``, ``held_eol``, ``held_sof``, ``left_edge_select``, ``left_feed_select``, ``left_row_select``, ``left_start_select``, ``right_row_select``
     - 40.0%
   * - ``u_window_select.u_stage_gate``
     - 1
     - 58
     - ``stage1``
     - 60.0%
   * - ``u_winner_buffer.g_assembly[*].u_gate``
     - 4
     - 8
     - ``value``
     - 10.0%
   * - ``u_winner_buffer.g_row[*].u_address_gate``
     - 2
     - 9
     - ``address``
     - 20.0%
   * - ``u_winner_buffer.g_row[*].u_gate``
     - 2
     - 32
     - ``word``
     - 5.0%
   * - ``u_winner_buffer.u_complete_gate``
     - 1
     - 44
     - ``complete``, ``complete_address``, ``complete_center``, ``complete_memory``
     - 10.0%
   * - ``u_winner_buffer.u_current_gate``
     - 1
     - 32
     - ``winner_current``
     - 10.0%
   * - ``u_winner_buffer.u_write_gate``
     - 1
     - 32
     - ``write_data``
     - 10.0%

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - without these gates
     - with them
   * - clock gates
     - 50
     - 85
   * - flops on ``clk_core`` without a gate
     - 1,622
     - 564
   * - flops behind gates
     - 3,031
     - 4,089
   * - flop clock edges in a core cycle on the workload
     - about 2,590
     - about 1,690

Both columns include the read reuse of the right rows. The edges in a core
cycle are the flops on ``clk_core`` plus the flops of each gate times its
enable rate. The workload power of the gated design is not measured yet: it
needs a layout and sign-off's power check.

Clock tree
~~~~~~~~~~

Every clock net, clock tree nets included, drives at most 8 sinks, the
fanout that sign-off's electrical check holds every net to. The register
tree's leaves are filled up to that limit within 150 um, and branches below a
clock gate stop toggling while it is shut. The SRAM clock pins keep a branch
of their own that leads the registers: 0.75 ns (slow) and 0.32 ns (fast) in
the base, 1.43 ns and 0.60 ns in the 60 fps grade, whose SRAM read path
needs that lead (means of the release 2.0 run's targets reports). The targets report states the lead for every revision
(floorplan document, section Clock tree).

The wide-line derivative's 1024x32 read leaves 0.92 ns after the access, so
its lead is planned: one delay cell ahead of the register tree, as in the
60 fps grade, for 1.44 ns (slow) and 0.58 ns (fast). The least lead is set by
the read and by hold at the SRAM inputs, the most by setup at the SRAM
inputs and by the register tree's own delay, and the floorplan document
derives both (section Wide-line derivative, Clock tree and SRAM lead).

Floorplan and spare cells
-------------------------

The layout carries islands of spare cells, so that a functional change found
after the base layers are committed costs only metal and via masks. The
islands stand on a grid of about 230 um in every standard-cell region that
the macros leave, each region with a grid of its own centred in it. The
regions are found from the macro columns: the west corridor between the left
rows, the channels between facing macros, the east output region under the
right column and the central region between the columns, less the winner
pair.

.. list-table::
   :header-rows: 1

   * - region
     - grid
     - islands
   * - west corridor
     - 2 x 2
     - 4
   * - left channels
     - 2 each
     - 4
   * - winner channel
     - 2
     - 2
   * - right channels A and B
     - 3 each
     - 6
   * - east output region
     - 3 x 2
     - 6
   * - central region
     - 4 x 6, less the 4 points on the winner pair
     - 20

Each island is two rows tall and is placed before global placement on the
free sites nearest its grid point, at most 60 um away, and fixed there. Every
island holds each kind of spare below. The corridor and output islands hold
more of the gates that a change at the input decode or at the FIFO's write
side takes, and the output islands also hold a flop of the output clock.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - every island
     - corridor and output islands, in addition
   * - scan flop, ``clk_core``
     - ``sg13g2_sdfrbpq_1``
     - 1
     -
   * - scan flop, ``clk_out``
     - ``sg13g2_sdfrbpq_1``
     -
     - 1 (output islands only)
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 1 each
   * - AND2, OR2
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 2 each
   * - inverter
     - ``sg13g2_inv_1``
     - 1
     - 1
   * - buffer
     - ``sg13g2_buf_8``, ``sg13g2_buf_4``
     - 1 (``buf_8``)
     - 1 (``buf_4``)
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 1
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     -
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 (AOI21)
     - 1 (OAI21)
   * - antenna diode, unconnected
     - ``sg13g2_antennanp``
     - 2
     - 1
   * - tie low
     - ``sg13g2_tielo``
     - one for every 8 gate inputs
     - one for every 8 gate inputs

Every gate input is tied low, with at most 8 inputs on one tie cell since
the library's fanout limit is 8, and every gate output is open. The gates and
tie cells are marked dont_touch, so repair neither sizes nor removes them.
A spare flop is clocked from a leaf of its domain's tree, since it is a sink
of the clock port when the tree is built, takes its domain's reset, holds its
functional input tied low and is stitched into its domain's scan chain like
every other flop. The diodes serve a metal-only change, which can add no cell
when a rewired net breaks the antenna rule.

The pitch, the content and the count were chosen together. A pitch of 230 um
gives 42 islands and puts a spare of every kind within 167 um of every
``clk_core`` register and within 172 um of every ``clk_out`` register, centre
to centre (targets report). The 42 islands hold 766 cells, 1.8% of the final cells, of
which 526 are gates and flops (1.2%), 146 tie cells and 94 diodes. A pitch of
240 um gave 38 islands and 175 um, and a pitch of 141 um would put every kind
within 100 um at about 85 islands, over 3% of the cells. A change at the
FIFO's write side such as the invalid result code needs 19 two-input gates in
one place, which the six output islands hold with 18 AND2 and 18 OR2.

The spare flops are registers that the RTL lacks. Their outputs reach only
the scan input of the next flop on the chain, so in functional mode nothing
reads them, and the equivalence and RTL checks, which compare the functional
mode, pass with them. The scan shift simulation and the four-state reset
check run on the final netlist with the longer chains.
