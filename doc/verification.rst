Verification plan
=================

The unit is verified against a bit-exact reference model of the interface
document. The model writes the stimulus and the expected results of every
testbench run into ``tests/cases/``, and the self-checking testbench
``dru_tb`` drives the stimulus into the design, compares every result beat
with the expected one, valid or not, and checks the link protocol and the
latency of every pixel. Each run is chosen with ``+test=NAME``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
     - checks
   * - ``workload``
     - one configuration load, then frames of 1,280-pixel lines, ``in_valid`` and ``out_ready`` held at 1
     - every result, ``FIGURE line_cycles``, ``FIGURE line_pixels`` and ``FIGURE latency_cycles`` against their bounds; activity for power
   * - ``random``
     - random pixels and disparities, random input gaps and output backpressure
     - every result, protocol
   * - ``config``
     - configuration beats between frames, right after ``in_eof``, during the bottom-row flush and inside a frame
     - every result (DR-5)
   * - ``edges``
     - pixels with ``x <= d - 5``, the last columns with ``d`` = 0 and 1, ``d`` = 0 and 127, the first and last rows, then 16-pixel lines whose last pixel follows a 12-cycle input gap, with winners at the line end that reach back into the first right word
     - every result, latency at the line ends (DR-2, DR-4), the right bypass while a line ends and the next one starts
   * - ``fits``
     - flat windows, cost ties against both neighbors, a zero weight sum, both fit modes
     - every result (DR-1)
   * - ``reset_core``
     - core reset in mid-traffic, a beat in the first cycle after it ends, a frame without and a frame with a configuration reload
     - every result before and after the reset
   * - ``reset_out``
     - two output resets in mid-traffic, then a frame of 1,280-pixel lines
     - every result, line rate after the resets (DR-7)
   * - ``lines``
     - 16-pixel and 2,048-pixel lines
     - every result

Case files
----------

Each run reads ``tests/cases/NAME.stim.hex`` and ``tests/cases/NAME.expect.hex``
with ``$readmemh``, or the files of that name in ``tests/cases/SET/`` when it is
given ``+cases=SET``. Both hold one 32-bit hexadecimal word a line. Bits
[31:28] give the record kind.

.. list-table:: Stimulus records
   :header-rows: 1

   * - kind
     - meaning
     - fields
   * - 0
     - one input beat
     - [27] ``in_config``, [26] ``in_sof``, [25] ``in_eol``, [24] ``in_eof``, [23] ``in_disp_valid``, [22:16] ``in_disp``, [15:8] ``in_right``, [7:0] ``in_left``
   * - 1
     - pulse ``rst_core_n``
     - none
   * - 2
     - pulse ``rst_out_n``
     - none
   * - 3
     - hold ``in_valid`` low
     - [15:0] cycles
   * - 15
     - end of the stimulus
     - none

.. list-table:: Expected records
   :header-rows: 1

   * - kind
     - meaning
     - fields
   * - 0
     - one result beat
     - [22] ``out_sof``, [21] ``out_eol``, [20] ``out_eof``, [19] ``out_disp_valid``, [18:11] ``out_cost``, [10:0] ``out_disp``
   * - 1
     - the frame whose results precede this record may end early, after any of them
     - none
   * - 15
     - end of the expected results
     - none

A reset record is carried out only after at least one result of the frame in
progress has been received, so the next ``out_sof`` always belongs to the
following frame. For a frame cut by a core reset the model writes the results
of the pixels whose windows were complete before the reset, which is the
longest prefix the design can deliver.

A run always finishes its stimulus and compares every result. Every failure
is counted and the first ten are printed, and the figures are printed before
the verdict, so a run that fails still reports its latency and line rate.
Only the watchdog (20,000 cycles without progress) and the run's cycle limit
end a run early.

Line rate
---------

The ``workload`` and ``reset_out`` runs time lines. A line's time is the
number of core cycles between the acceptance of its ``in_eol`` beat and that
of the line before it in the same frame. A line is timed only when it
follows the run's last reset record and holds no idle record and no reset.
Every timed line must take at most 2.5 cycles a pixel of its own width,
which is 3,200 cycles for 1,280 pixels and 10,240 for 4,096.

``FIGURE line_cycles`` and ``FIGURE line_pixels`` give the time and the width
of one line, the timed line with the most cycles a pixel (the longer line on
a tie). A bound on their ratio is therefore a bound on a line that was timed,
and a run cannot pair the cycles of a short line with the width of a long one
(DR-31). The run also fails when it timed no line as wide as the longest
line of its stimulus. A workload whose widest lines all carry idle records
thus fails, even when its other lines are timed and within their bounds.

The testbench takes its line bound from the design's package
(``dru_pkg::MAX_LINE``) and fails on a stimulus line longer than that. The
reference model takes the bound as a parameter (``max_line``, 2,048 unless
given) and refuses a longer line, whose outcome the interface document does
not specify.

ECO revision
------------

The edge-replication revision is verified with the same stimulus. The
generator writes its expected results into ``tests/cases/eco/``
(``python3 tests/gen_cases.py --revision eco``), and the testbench runs with
``+revision=eco``, under which rows H-2 and H-1 complete their windows with
the frame's last row. Every result of every run matches the model. The runs
with the output ready fail on the latency of those two rows, which the
raster order forces (DR-3), and the miss is listed with its figures in
``signoff/pending``. Under ``+revision=eco`` the workload run also prints the
worst latency of row H-2, of row H-1 and of the other rows as
``FIGURE latency_row_h2_cycles``, ``latency_row_h1_cycles`` and
``latency_other_rows_cycles`` (2,745, 5,305 and 28 cycles).

Metal-only ECO revision
-----------------------

The revision ``dru_metal_eco`` adds the ``invalid_code`` register at 0x34.
Under ``+revision=metal_eco`` the released runs read the base case files,
since none of them sets the code, and every result must equal the base
revision's. Three more runs read their stimulus and expected results from
``tests/cases/metal_eco/`` (``python3 tests/gen_cases.py --revision
metal_eco``), and the testbench refuses them under any other revision. The
generator also stops if a released run gives other results under the
``metal_eco`` model than under the base.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - checks
   * - ``invalid_code``
     - seven frames of 40 by 8 pixels: the code set, kept without a write, cleared by bit 0 alone, set with other bits; writes of 0x34 inside frames, some with ``in_sof``, ``in_eol`` or ``in_eof`` set; writes of 0x33, 0x35, 0x3F and 0x74 with bit 0 set; random input gaps and output backpressure
     - every result, code on and off
   * - ``invalid_code_reset``
     - the code written in the first cycle after a core reset in mid-frame and after an output reset that follows ``in_eof``; a pixel in the first cycle after an output reset in mid-frame and after a core reset that follows ``in_eof``
     - every result, the code cleared by a core reset and kept by an output reset, latency after the last reset
   * - ``invalid_code_flush``
     - frames of 24 by 6 pixels: the code changed from 0 to 1 and from 1 to 0 right after ``in_eof``, a core reset and an output reset in mid-frame with the code on, each followed by a frame without a write; ``out_ready`` high one output cycle in four
     - every result, rows H-2 and H-1 with their frame's value (DR-19)

The slow output of ``invalid_code_flush`` keeps the output FIFO full when a
frame's last pixel is written, so the frame's last results are still waiting
when the held write of 0x34 changes the register two core edges later. The
ports do not show when a held write is applied, so the run cannot confirm
this by itself. A copy of the patched RTL with the mask moved to the read
side of the FIFO fails it on the last 12 results of each of its four frames
that end before a write.

Wide-line derivative
--------------------

The revision ``dru_wide`` runs the same testbench, whose line bound follows
the package to 4,096 pixels. Its list in ``designs/dru_wide.json`` holds
twelve runs: the base's runs except its workload, all of which still apply at
the wider bound, and five runs of its own on lines of more than 2,048 pixels.
These read ``tests/cases/wide/`` (``+cases=wide``), which
``python3 tests/gen_cases.py --cases wide`` writes with the model's bound at
4,096. A left or winner word above address 511 and a right word above 255
hold columns 2,048 and up.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - checks
   * - ``workload``, ``+cases=wide``
     - one configuration load, then six 4,096-pixel lines of the base workload's kind of scene with no idle record, ``in_valid`` and ``out_ready`` held at 1
     - every result, the line figures of a 4,096-pixel line and the latency against their bounds; activity for power
   * - ``lines``, ``+cases=wide``
     - five 2,049-pixel lines (the first width that the base cannot hold); a full configuration load right after ``in_eof``; nine 4,096-pixel lines whose halves hold different scenes and winners, with writes inside the frame; fit mode, threshold and corrections changed; five 2,560-pixel lines
     - every result; every left, winner and right memory is read above word 511 or 255 in each of its window rows
   * - ``edges``, ``+cases=wide``
     - the base's edge cases on 4,096-pixel lines (``x <= d - 5``, winners 0 and 1 in the last six columns, winners 0 and 127 over the line and at its middle), then the fits frames tiled over 4,096-pixel lines, once with the parabola and once with the equiangular line and zero weight sums where the window is smooth
     - every result, latency
   * - ``reset_core``, ``+cases=wide``
     - core reset at column 3,000 of row 3 of a 4,096-pixel frame, then a frame on the reset values whose first beat is offered in the first cycle after the reset
     - every result before and after the reset, latency after it
   * - ``reset_out``, ``+cases=wide``
     - output reset at column 3,000 of row 3 of a 4,096-pixel frame with a pixel offered in the first cycle after it, then a frame of 4,096-pixel lines
     - every result, line rate after the reset

The table gives the derivative's own runs on the wide RTL. Every result
matched. All twelve runs took 6.2 s of simulation in sign-off's testbench
check.

.. list-table::
   :header-rows: 1

   * - run
     - results compared
     - core cycles
     - latency
     - line figure
   * - ``workload``
     - 24,576
     - 60,979
     - 28
     - 8,704 cycles for 4,096 pixels (2.125 a pixel)
   * - ``lines``
     - 59,909
     - 144,244
     - 28
     -
   * - ``edges``
     - 86,016
     - 205,996
     - 28
     -
   * - ``reset_core``
     - 27,556, one frame ended early
     - 84,456
     - 28
     -
   * - ``reset_out``
     - 27,554, one frame ended early
     - 120,574
     - 28
     - 8,704 cycles for 4,096 pixels

Two self-tests show that these runs fail where they must.
``make wide-line-rate-selftest`` copies the wide workload with an idle record
of 16 cycles after the first pixel of every line, followed by the base's
workload, into ``build/dru_wide/checks/line_rate`` (``tests/idle_lines.py``),
and runs it. It must fail on the missing 4,096-pixel line alone, with every
result matching and its 1,280-pixel lines timed. CI runs it with the
derivative's bench, coverage and mutant checks (``make ci-wide-bench``).
``make wide-narrow-selftest`` runs the five runs of the derivative on copies
of its RTL in ``build/dru_wide/checks/narrow`` whose package is narrowed to
11-bit columns (``COLUMN_BITS``), to 512-word left and winner memories
(``LEFT_WORD_BITS``) or to 256-word right memories (``RIGHT_WORD_BITS``), and
each copy must fail at least one of them. The base's ``lines`` run, with
lines of 2,048 pixels, passes on all three. The run records Line rate
self-test and Narrowed wide-line copies give the output.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - wide workload with an idle record in every line, then the base's workload
     - FAIL: no undisturbed line of 4096 pixels, the longest of the stimulus, was timed; figures 2,720 cycles for 1,280 pixels
   * - the same copy under the released line rule, with only its bound raised to 4,096
     - PASS, ``FIGURE line_cycles 2720``
   * - RTL with 11-bit columns
     - all five runs FAIL, first mismatch at pixel (0, 0) of frame 0
   * - RTL with 512-word left and winner memories
     - all five runs FAIL, first mismatch at pixel (0, 0) or (0, 1) of frame 0
   * - RTL with 256-word right memories
     - all five runs FAIL, first mismatch within the first 40 pixels of frame 0

On the derivative, sign-off's coverage check reaches 99.2% of the lines and
96.9% of the branches (base 99.0% and 96.3%). Its mutant check catches 29 of
30 mutants over all modules and 18 of 20 in control logic, the base's
figures. It sets aside mutant 11 (address bit 6 of W0 inverted at every
access) by its rule for RAM pins, and the survivors are the base's mutants
31, 106 and 110, whose arguments below rest on no width.

Output stall bench
------------------

The sign-off testbench measures the latency only in runs that hold
``out_ready`` at 1, and simulates the pointer crossings with no delay, so it
cannot show the worst
latency, which follows an output stall that leaves the output FIFO full when
the completing pixel is accepted (specification, section Pipeline, After an
output stall). The testbench ``output_stall_tb`` covers that case on the RTL.
Each sequence resets both domains, sends one frame of 5 rows at once with
``in_valid`` at 1, holds ``out_ready`` at 0 from a chosen beat until a chosen
later one has been accepted, and then keeps it at 1. A pixel's latency is
counted as the interface document defines it (section Performance) when no
``clk_out`` edge from its completing beat's acceptance on saw ``out_ready``
at 0, and every counted latency must be at most 36. The bench also checks
that exactly one result leaves for every pixel, in raster order with its
markers, and that none leaves before its window is complete.

Each Gray pointer reaches the first stage of its synchronizer through a
transport delay, since a zero-delay simulation lets a synchronizer take a
pointer at the first edge after its change. A forced copy of the pointer
follows every change exactly one delay later, which the bench checks, and it
counts the captures that the delay moved to a later edge and fails when a
delay moved none.

For each line width (16, 23, 39 and 64 pixels) and each pair of delays (0,
half the bound and the bound on each pointer), the bench searches the stall's
start over 4 to 11 beats before the ``in_eol`` beat at four phases of
``clk_out``, runs the worst start at every 0.2 ns of the ``clk_out`` phase
(0.1 ns at the bounds) and adds variants at the bounds: stalls in other rows,
earlier returns of ``out_ready``, idle cycles before the ``in_eol`` beat and
stalls of fixed length that stop the input. A run is 3,892 sequences and
about 346,000 counted pixels.

.. list-table::
   :header-rows: 1

   * - make target
     - design
     - core clock
     - delay bounds, write / read pointer
     - worst latency
   * - ``output-stall``
     - base revision
     - 8.417 ns
     - 1.5 / 8.417 ns
     - 35
   * - ``output-stall-60fps``
     - 60 fps grade, with its define
     - 6.313 ns
     - 1.5 / 1.5 ns
     - 35
   * - ``output-stall-selftest``
     - 60 fps grade without its define, three read pointer stages
     - 6.313 ns
     - 6.313 / 6.313 ns, the bounds before release 3.2
     - 38, which the self-test must see fail

The grade's RTL without its define and with bounds of 1.5 ns gives 37, so
both the two-stage read pointer synchronizer and the bounds are needed. With
no delay the worst is 34 in the base revision and 35 in the grade. The count
of the specification gives 36 at both clocks, since it takes the ``clk_out``
phase at its worst both at the first read and at the last transfer, which
one clock phase cannot give at once. The bench gives each pointer one delay
for all its bits, so the spread of the bits' arrivals and metastability are
not simulated, and the clocks' insertion delays enter only as a longer write
pointer delay (runs with ``+write_delay_ps=3400`` for the grade and
``+write_delay_ps=2700`` for the base gave 35). Each sequence is one frame after a reset, with one
pixel pattern for each width, and the result values are not checked, since
the sign-off testbench compares them.

Scan and reset checks
---------------------

Two short simulations cover what the sign-off testbench runs do not: the
shift through every scan chain of a gate netlist, and the state of the control
outputs after reset from an unknown start. Both use the kit's cell and SRAM
models without their timing. Each has a self-test that must see the check fail
on a damaged copy made in ``build/checks/``.

``make scan-shift`` takes the placed netlist, or any later one given as
``SCAN_NETLIST``. ``tests/scan_chains.py`` first traces each chain from
``scan_in[i]`` to ``scan_out[i]`` by following every scan data pin back
through buffers and inverters, and through the AND gate with ``scan_mode``
that keeps each ``scan_out`` at 0 in functional operation. The trace fails on a chain that is broken,
forks, loops, ends at another port or leaves its clock (chains 0 to 6 on
``clk_core``, chain 7 on ``clk_out``), on a flop that is on no chain, and on a
scan enable that does not come from ``scan_en``. The testbench
``scan_shift_tb`` then holds ``scan_mode`` and ``scan_en`` at 1, pulses both
resets, runs both clocks at 40 ns with ``clk_out`` 10 ns behind, and shifts
all eight chains at once for 2L + 128 cycles, where L is the longest chain.
The pattern is a one and then a zero walking across the chains for 64 cycles
each, followed by a different 32-bit LFSR sequence in each chain. Every bit
must come out of its ``scan_out`` exactly the traced length later, inverted
if the chain holds an odd number of inverters. A failing chain is reported
with the shift count after which the pattern does come out, if any.

``make reset-state`` runs ``reset_state_tb`` on the RTL and on the synthesized
netlist, and ``make reset-state-final`` on the final netlist. Both resets are asserted 1 ns after the start, before the first clock
edge, and held until the fifth falling edge of ``clk_core``. ``rst_core_n`` is
released first and ``rst_out_n`` seven output cycles later, while both clocks
run at their functional periods and the inputs stay idle (``in_valid`` at 0,
``out_ready`` at 1, ``scan_mode`` and ``scan_en`` at 0). From four cycles
after its own reset ends until 400 core cycles after the release of
``rst_out_n``, every control output is sampled on each falling edge of its
clock and must be 0 or 1. These are ``in_ready`` and ``scan_out`` on
``clk_core``, and ``out_valid``, ``out_sof``, ``out_eol``, ``out_eof`` and
``out_disp_valid`` on ``clk_out``.

``make signoff`` runs the scan shift and the reset check on the final netlist
of each revision, and the ECO's own scripts (``make eco-signoff-scripts``)
also run the reset check on the patched RTL and the targets report on the
ECO's final database. The specification freezes the power grid for the ECO.
Its sign-off configuration freezes TopVia1 and TopMetal1, which carry only
the grid, and ``make eco-grid`` compares the special wiring of the supply
nets (Metal1 rails, via stacks, Metal5 straps over the logic and the SRAMs,
TopMetal1 straps) of the ECO's final DEF with the base's, statement by
statement.

.. list-table:: Self-tests
   :header-rows: 1

   * - target
     - damaged copy
     - expected result
   * - ``scan-shift-selftest``
     - scan data pin of the middle flop of chain 3 cut
     - trace and shift fail at chain 3
   * - ``scan-shift-selftest``
     - scan data pins of the middle flops of chains 2 and 7 swapped
     - trace and shift fail at chain 2, which crosses into ``clk_out``
   * - ``scan-shift-selftest``
     - one to three buffers ahead of the clock pin of every second flop
     - trace and shift pass with the intact lengths
   * - ``reset-state-selftest``
     - ``out_sof`` register of ``dru_output`` without reset
     - ``out_sof`` unknown
   * - ``reset-state-selftest``
     - ``queue_count`` register of ``dru_input`` without reset
     - ``in_ready`` unknown
   * - ``eco-grid-selftest``
     - one Metal5 strap removed from a copy of the ECO's final DEF
     - the grid comparison fails on that strap

The clock buffer copy stands in for a clock tree: a flop clocked a few
buffers later than the flop ahead of it on its chain must still take the old
value, which a simulator with a delta-cycle race on the kit's flop primitives
would not.

Surviving mutants
-----------------

The base revision and the 60 fps grade share the testbench and, but for the
grade's two read pointer stages, the RTL, and sign-off's mutant check draws
the same mutants for both (release 3.2's sign-off of the grade leaves the
same three survivors). The draw follows the
text of each expression, so the RTL changes of release 2.0 renumbered it. On
the release 2.0 RTL the check catches 29 of 30 mutants over all modules and
18 of 20 in control logic, and sets one aside by its rule for RAM pins
(105). Three survive. Each changes no port for any stimulus that the
interface document allows, for the reasons below, and stays in the check's
notes. Sign-off's proof, which pairs registers and then checks a single
step, cannot show this, because each rests on an invariant that spans
several cycles.

.. list-table::
   :header-rows: 1

   * - mutant
     - class
     - change
     - in release 1.2's draw
   * - 31
     - all
     - ``u_cost.unit_second[12]`` inverted in the selection of ``unit_weight``
     - 31
   * - 106
     - control
     - ``u_scheduler.busy`` never reset
     - 108
   * - 110
     - control
     - ``!fetch_issue`` inverted in the update of ``u_winner_buffer.fetch_word``
     - 112

Release 1.2's mutants 8 (the test enable of the tap gate stuck at 1) and 100
(``word_end`` stuck at 1 in ``complete_center``) are no longer drawn as
survivors. The check was also run on the first RTL with the read reuse, as
the review asked (DR-24). There a mutant that leaves ``write_address ==
tag_b`` out of the tag's clear survived, since every run wrote a tagged word
B only after the pair had moved on. A frame of ``edges`` whose winners of
x - 5 keep every window on the first two right words of its lines now kills
it: only the write of the newest row's second word can clear the tag before
the windows read that word from memory. The checker bench of the reuse
catches the same fault at the capture registers.

The last frame of ``edges`` was added for mutant 109 of release 1.2's draw,
which loads the memory number of the right word under assembly only in
cycles without a pixel, and keeps the old number through pixels that arrive
on consecutive cycles. When such a run crosses the end of line y, the partial
first word of line y + 1 stands under the number of line y. A window whose
bottom row is line y and whose right taps lie in that line's first word then
takes the partial word from the bypass in place of its own. In the last
frame of ``edges`` each line's last pixel follows a 12-cycle input gap, in
which the center row catches up, and the last pixel and the next line's
first two pixels are then accepted on consecutive cycles. The window of
column 13, whose winner of 8 to 10 places its right taps within the first
nine columns, is captured while the number is wrong. The second right word
of each line is about 180 levels above the first, so the cost of that pixel
changes.

Mutant 31 adds the center tap, which the last tap unit takes in both halves,
in the second half instead of the first. The window registers hold through
both halves and the configuration holds through the frame, so the product is
the same in either half. Neither half can overflow: a first-half cost is at
most 13 x 15 x 255 = 49,725 against the 17 bits of ``first_cost``, and a
first-half weight at most 195 against 9 bits. ``cost_minus``,
``cost_center``, ``cost_plus`` and ``weight_sum`` are therefore the same for
every pixel.

Mutant 106 leaves ``busy`` without its reset, so a reset no longer clears it
at once. ``busy`` loads ``launch`` at every edge, and ``launch`` is 0 while
the core is in reset because ``candidate_valid`` is held at 0. In functional
operation the reset synchronizer keeps the core in reset for two edges after
``rst_core_n`` rises, so ``busy`` is 0 when the reset ends. In capture,
``scan_mode`` passes ``rst_core_n`` straight through, and a pulse between two
edges can leave ``busy`` at 1 for one cycle after the reset. That cycle only
issues a read B into ``word_b``, which every launched pixel reads again
before its window loads (the reset clears the read reuse tag, so the first
launch after it reads both words), holds ``stage1`` at its reset value, which
``candidate`` would have given it anyway, and blocks a write slot while no
right word can be waiting. No port changes.

Mutant 110 inverts ``fetch_issue`` in a term that is gated by
``!fetch_next_row`` on the launch of a row's last pixel. That pixel's winner
lies in the row's last word, whose fetch sets ``fetch_next_row``, and only
``activate`` or that launch clears it. ``fetch_next_row`` is therefore 1
whenever the term is evaluated, and the term is 0 in both designs.
