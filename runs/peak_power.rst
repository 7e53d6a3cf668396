Peak power
==========

The workload run is no peak once the right rows reuse their reads, since
its smooth winners repeat most word pairs (design review DR-22). The peak is
taken on a case of its own, ``peak``, by ``make peak-power`` on the final
layout: a gate-level run of the final netlist with a dump, the typical
corner with extracted wires, and the static drop of both rails at that
power.

Stimulus
--------

``tests/gen_peak.py`` writes ``tests/cases/peak.stim.hex`` and
``peak.expect.hex`` from the model. The frame is 1,280 x 8 pixels with the
workload's configuration, no input gaps, and the output always ready. The
texture repeats every 16 columns, and the winners alternate between the
scene's disparity (16 to 32) and that plus 16, so that both are good matches
and 3,016 of the 10,240 results are valid (the workload has 3,909). Word A
of a launch is column x - d - 3 divided by 8, so consecutive launches are at
least one word apart. Columns 0 to 2 of every line clamp to the pair (0, 0)
whatever the winner, which leaves 16 launches in the frame that repeat the
pair before. Near the line start about 34 winners a line are moved to the
nearest value that neither clamps nor repeats.

The locked testbench refuses a run name it does not know::

    BENCH FAIL 1 errors, the first: unknown run 'peak'

The rule therefore copies the case files under the workload's names into
``build/dru/peak/peak`` and replays them there with ``+test=workload``,
which keeps the output ready and the input without gaps. The run passes on
the RTL of release 1.2 and on the final netlists of every layout below::

    BENCH 10240 results received and compared, 0 mismatches, 0 frames ended early
    BENCH 10292 beats accepted in 25587 core cycles
    BENCH line rate at most 2720 cycles over 7 lines, 0 lines with idle or reset records left out
    BENCH PASS

Method
------

The simulator runs the final netlist with the kit's cell and SRAM models
and no delays, and dumps every net (2.8 GB). ``tests/peak_power.py`` counts
the read and write cycles of every SRAM at the rising edges of its clock
pin and finds two windows:

* ``streaming``, from the first right-row read to the last accepted input
  beat (16,308 of the 25,587 cycles), in which rows 0 to 5 are refined while
  rows 2 to 7 arrive at the line rate;
* ``run``, the whole run, which is the window of the sign-off power figure
  (215,365.8 ns).

``flow/peak_power.tcl`` reads the kit's typical Liberty of the cells and
both SRAMs, the final database, the typical SPEF of the views and the
window of the dump. Every pin of the design is annotated. The grid is
solved for ``VDD`` and ``VSS`` with each of the 29 TopMetal1 pin stripes of
the net held at its supply over its whole length, as the chip feeds them, and
with the cells' supply pins cut to their piece on the rail (section Drop
against sign-off). The figures ahead of that section had a source every
5 um along each stripe and the pins as drawn.

The first solve used the layer resistances stored in the database and gave
4.80 mV on ``VDD`` at 68.1 mW, worst at the capture registers of the right
rows near (627, 937) um. The database holds the platform's estimation
values, 1.367 ohm per square on Metal1 against the kit's 0.135 and 2 ohm
per via against 20. The script now sets every routing and cut layer to the
technology LEF's value before the solve, which gives 0.77 mV. A trial with
a single source at one stripe end gave 139 mV, and one with the tool's
default sources the same worst drop as the stripe sources, so the sources
are read as intended.

Figures
-------

The release 1.2 layout was built at commit c04ebc7, whose RTL is that of
v1.2; its cells and places equal those of the layout that sign-off measured.
The second layout carries the read reuse and the clock gates (merge
3b7741b). Power is over the streaming window, and the drop is the worst
of the rail against 1.2 V.

.. list-table::
   :header-rows: 1

   * - peak case, streaming window
     - release 1.2
     - reuse and clock gates
   * - total
     - 68.15 mW
     - 64.07 mW
   * - SRAMs
     - 32.07 mW
     - 32.04 mW
   * - of them right rows (5)
     - 28.33 mW
     - 28.29 mW
   * - of them left rows and winners (6)
     - 3.75 mW
     - 3.75 mW
   * - registers
     - 14.14 mW
     - 12.09 mW
   * - clock tree
     - 10.11 mW
     - 8.94 mW
   * - other logic
     - 11.82 mW
     - 11.00 mW
   * - right SRAM reads a pixel, each of the five
     - 2.000 (20,480)
     - 1.997 (20,448)
   * - static drop, ``VDD``
     - 0.769 mV (0.064%)
     - 0.742 mV (0.062%)
   * - static drop, ``VSS``
     - 0.762 mV (0.064%)
     - 0.710 mV (0.059%)
   * - share of the 3% budget
     - 2.1%
     - 2.1%

With the reuse, the 16 launches that repeat the clamped pair hit, and
every other launch reads both words (20,448 reads, the lowest count that
the check accepts). The reuse does not lower the peak, because no other pair
repeats. The second layout's registers draw 2.1 mW less and its clock
tree 1.2 mW less. The block's drop is about 2% of the 3% budget of each
rail, so the chip's grid keeps more than 2.93% at the block's pins.

An earlier build of the second layout, at merge 5313a1f before the FIFO
storage became a packed array, gave 64.70 mW with drops of 0.646 and
0.660 mV. The worst drop is local, and it moved by 15% between the two
placements at nearly the same power. On the workload, at under half the
power, the second layout's ``VDD`` drop is 0.736 mV, almost that of the
peak.

The same layouts on the workload, over the whole run:

.. list-table::
   :header-rows: 1

   * - workload, run window
     - release 1.2, this script
     - release 1.2, sign-off
     - reuse and clock gates, this script
   * - total
     - 57.36 mW
     - 63.51 mW
     - 30.41 mW
   * - SRAMs
     - 27.36 mW
     - 27.36 mW
     - 6.86 mW
   * - registers
     - 11.40 mW
     - 17.66 mW
     - 8.10 mW
   * - clock tree
     - 9.58 mW
     - 9.51 mW
     - 7.49 mW
   * - other logic
     - 9.01 mW
     - 8.99 mW
     - 7.96 mW
   * - right SRAM reads a pixel
     - 2.000
     -
     - 0.254
   * - static drop, ``VDD`` / ``VSS``
     - 0.682 / 0.730 mV
     - 0.43 / 0.51 mV
     - 0.736 / 0.590 mV

Cross-check with sign-off
-------------------------

On the release 1.2 workload the script gives 57.36 mW against sign-off's
63.51 mW, 9.7% less, well outside the few percent that two timers on the
same activity should agree to. The SRAMs, the clock tree and the other
logic agree within 0.8%, and the SRAMs instance by instance within 0.01%. The whole difference lies
in the internal power of the scan flops' clock pins. The spare flop
``spare_00_flop_core_0``, whose functional input is tied low and whose
clock runs every cycle, draws 2.67 uW here and 5.25 uW in sign-off's
instance list.

The kit's ``sg13g2_sdfrbpq_1`` gives its clock pin seven internal power
tables, each for a state of ``D``, ``Q``, ``SCD``, ``SCE`` and
``RESET_B``, and one without a state. The spare flop's state
(``!D & RESET_B & !SCE & !Q``) costs about 0.021 pJ a cycle, which is about
2.5 uW at 118.8 MHz. The timer of the layout tool takes that table alone.
Given the same netlist, wires and pin activities (the flop's pins held, its
clock propagated), it prints 2.54 uW for the flop, while the open OpenSTA
(``sta`` 3.1.0) adds the table without a state on every edge and prints
5.13 uW, as sign-off does. Read as the default for the states that the
others leave out, the table without a state would make sign-off's figure
about 6.3 mW too high on the registers of release 1.2. Sign-off's reading is
the one that the 50 mW goal is judged by, so the power session was moved to
OpenROAD, whose timer is OpenSTA and reads the tables as sign-off does
(section Release 2.0 base below). The figures of the tables above are the
layout tool's.

The same dump and SPEF were also read by the open OpenSTA in a session with
only the clocks, the two test pins held at 0 and propagated clocks. It gives
62.94 mW, 0.9% under sign-off (registers 16.80 mW, clock tree 9.76 mW,
other logic 9.18 mW, SRAMs 27.20 mW). The dump, the wires and the window
therefore agree with sign-off's, and the 9.7% lies in how the timer reads the
flops' clock pin tables.

The drop differs the other way: the script finds 0.68 and 0.73 mV where
sign-off reports 0.43 and 0.51 mV, at 10% less power. The cause was found
later (section Drop against sign-off). The script then solved the grid in the
layout tool, while sign-off solves it in OpenROAD, whose solver takes the
cells' supply pin stubs for grid metal and so reads too little drop along the
rails. The script's figure is the higher of the two and is the one given
above.

Release 2.0 base
----------------

OpenROAD has no window on its activity reader, so ``tests/peak_power.py
cut`` writes the streaming window of the dump as a dump of its own, with
every value at the window's start (about 5 minutes for the 2.8 GB dump), and
``flow/peak_power.tcl`` runs in OpenROAD on the final DEF. On the base of
commit db3115b, whose layout equals the release 2.0 run's (``make
peak-power``)::

    window 22140919 to 159405355 ps, 16308.0 core cycles of 25587 in the run, 10240 pixels
    activity on 149612 of 149612 pins (100.00%)
    power total 66.91 mW
    power SRAMs                                   31.83 mW  47.6%
    power   right rows, 256x64 (5)                28.09 mW  42.0%
    power   left rows and winners, 512x32 (6)      3.74 mW   5.6%
    power registers                               16.38 mW  24.5%
    power clock tree                               7.49 mW  11.2%
    power other logic                             11.22 mW  16.8%
    reads u_right_buffer.g_row[0].u_sram.u_macro 20448 (1.997 a pixel), writes 320
    drop VDD 0.683 mV (0.0569% of 1.20 V), 1.9% of the 3% budget
    drop VSS 0.857 mV (0.0714% of 1.20 V), 2.4% of the 3% budget
    PEAK POWER PASS

The block's peak is therefore 66.91 mW at the typical corner, against
32.92 mW on the workload, and its peak drop takes 2.4% of the 3% budget.
The registers read 16.38 mW here against 12.09 mW in the layout tool's
session on the same RTL, the difference of the flops' clock pin tables
above.

Release 2.0 layout
------------------

The released base synthesizes the cost unit apart (run record Release 2.0,
section Cost unit built apart), so its layout differs from the one above.
``make peak-power`` on that layout (built in the working tree from the
content of commit 928a1d0, whose final DEF the release run rebuilt)::

    window 22140919 to 159405355 ps, 16308.0 core cycles of 25587 in the run, 10240 pixels
    activity on 152038 of 152038 pins (100.00%)
    power total 67.82 mW
    power SRAMs                                   31.83 mW  46.9%
    power   right rows, 256x64 (5)                28.09 mW  41.4%
    power   left rows and winners, 512x32 (6)      3.74 mW   5.5%
    power registers                               16.32 mW  24.1%
    power clock tree                               7.96 mW  11.7%
    power other logic                             11.72 mW  17.3%
    reads u_right_buffer.g_row[0].u_sram.u_macro 20448 (1.997 a pixel), writes 320
    drop VDD 0.578 mV (0.0482% of 1.20 V), 1.6% of the 3% budget
    drop VSS 0.588 mV (0.0490% of 1.20 V), 1.6% of the 3% budget
    PEAK POWER PASS

The released peak is 67.82 mW at the typical corner, against 33.86 mW on
the workload in the release run, and its peak drop takes 1.6% of the 3%
budget. The script's drop is again above sign-off's on the workload (0.51
and 0.57 mV).

Drop against sign-off
---------------------

The layout is the release 2.0 base, from the release run of commit 928a1d0,
the base revision. Sign-off's ``ir`` check reads on the workload
(33.86 mW)::

    drop/VDD  0.0425 % (at most 3), 0.51 mV at clkbuf_4_0__f_clk_core_sram (448.56, 635.547)
    drop/VSS  0.047667 % (at most 3), 0.572 mV at rebuffer3006 (445.9, 964.257)
    static, with ideal supplies: VDD over its 29 pin shapes on TopMetal1; VSS over its 29 pin shapes on TopMetal1

Sign-off solves the grid in OpenROAD with the kit's layer resistances, feeds
each net over its pin shapes on their top layer, and gives every instance the
power of its own instance list. The script's solve was given that list
instance by instance (``INSTANCE_POWER``), so that only the grid's response
is compared. With the cells' pins as drawn it reads exactly sign-off's drop,
whether the 29 stripes are fed whole or at a source every 5 um. The layout
tool's solver reads 0.841 mV on both rails from the same layout, sources,
resistances and power. The release 1.2 figures of this record were solved in
the layout tool, and those of sections Release 2.0 base and Release 2.0
layout in OpenROAD, which is why the script then came down to sign-off's
level.

The two readings part at the ends of the Metal1 rails. The layout tool's
worst ``VDD`` point, at (633.6, 967.7) um, lies on a rail that stops at
x = 636.0 um at an SRAM's halo and is fed only by the via stack under the
TopMetal1 stripe at x = 564.4 um. Those 71.6 um of rail (0.44 um wide, 0.135
ohm per square, 22 ohm) carry 41.8 uA to the cells of the two rows beside
it. A ladder of the rail loaded with those cells' currents gives 0.36 mV from
the via stack to the rail's end, the layout tool 0.37 mV and OpenROAD
0.06 mV. OpenROAD takes every shape of a cell's supply pin as grid metal, and
the kit draws each supply pin as the full-width piece on the rail plus stubs
into the cell. With the pins cut to their rail piece in a copy of the cell
LEF, which leaves the metal along the rail as it was, OpenROAD reads 0.40 mV
along that rail and 0.855 mV at the worst point. The stubs carry no current
along the rail, so sign-off's drop is low, here by 40% on ``VDD`` and 33% on
``VSS``, and the project keeps the higher reading. Sign-off's check still
passes by far at either reading, so no item is listed as pending.

``flow/peak_power.tcl`` now writes that copy of the cell LEF into the run's
folder and solves with it, feeds each net over its pin stripes whole, and
sets both rails before the first solve. ``make peak-drop-agreement`` solves
the grid twice at sign-off's instance power, with the pins as drawn
(``PIN_SHAPES=drawn``) and cut to the rail. It fails when the drawn solve is
more than 1% off the drop in sign-off's report, or when the power fed is not
sign-off's, so that the script is seen to read like sign-off on each new
layout::

    power sign-off 33.8559 mW, fed to both solves 33.8559 mW
    drop VDD sign-off 0.510 mV, pins as drawn 0.510 mV (+0.0%), pins cut to the rail 0.855 mV (1.68 times sign-off's)
    drop VSS sign-off 0.572 mV, pins as drawn 0.572 mV (-0.0%), pins cut to the rail 0.849 mV (1.48 times sign-off's)
    DROP AGREEMENT PASS

``make peak-drop-agreement-selftest`` passes the intact copy and fails each
of five damaged ones: sign-off's ``VDD`` drop 5% higher, its power 2%
higher, its report without the ``ir`` check, the drawn solve without ``VSS``,
and the rail solve without the power table.

.. list-table:: Worst static drop on the release 2.0 base (mV)
   :header-rows: 1

   * - operating point
     - solve
     - ``VDD``
     - ``VSS``
   * - sign-off's power on the workload, 33.86 mW
     - sign-off
     - 0.510
     - 0.572
   * -
     - this script before, pins as drawn
     - 0.510
     - 0.572
   * -
     - layout tool
     - 0.841
     - 0.841
   * -
     - this script after, pins cut to the rail
     - 0.855
     - 0.849
   * - workload, this script's own power, 34.38 mW
     - before
     - 0.526
     - 0.582
   * -
     - after
     - 0.871
     - 0.862
   * - peak, streaming window, 67.82 mW
     - before
     - 0.578
     - 0.588
   * -
     - after
     - 0.913
     - 0.858

``make peak-power`` on the same layout with the fixed script::

    power total 67.82 mW
    drop VDD 0.913 mV (0.0761% of 1.20 V), 2.5% of the 3% budget
    drop VSS 0.858 mV (0.0715% of 1.20 V), 2.4% of the 3% budget
    PEAK POWER PASS

The worst ``VDD`` point at the peak is the same rail end
(``clkbuf_leaf_50_clk_core``), and the worst ``VSS`` point lies at
(449.8, 419.6) um, beside the clock buffer ``clkbuf_leaf_3_clk_core``. The
power, SRAM reads and annotation are those of section Release 2.0 layout.

Not checked: the ladder was worked for the worst ``VDD`` rail only, not for
the ``VSS`` one or any other. How OpenROAD turns the stubs into conductance
is not known, only that its reading follows them. The release 1.2 layout was
not solved again, since its sign-off instance list is not kept. The cut
relies on every cell of the kit drawing a supply pin piece across its whole
width (the script stops otherwise), and the other revisions, the slow and
fast corners and the current density are not measured.

Checks that fail
----------------

``make peak-power PEAK_RUN=workload PEAK_WINDOW=run`` on the reuse layout
fails, because the workload reuses most pairs::

    FAULT u_right_buffer.g_row[0].u_sram.u_macro reads 0.254 times a pixel, not 2.0 (2602 against 19968 to 20480)
    PEAK POWER FAIL

``make peak-power-selftest`` damages copies of the peak run's reports. The
intact copy passes, and each of these fails: the log without the ``VSS``
solve, the power report cut after five lines, the SRAM report without the
row of one right SRAM, an annotation report with 60% of the pins annotated,
and an activity record with one right SRAM at 0.625 reads a pixel.

Not measured
------------

* Glitch power, since the simulation has no delays.
* The dynamic drop, and the power of windows shorter than the streaming
  one. The input arrives at 2.125 cycles a pixel (2,720 cycles a line), so
  each right row reads 0.94 words a cycle in the streaming window. After the
  last input beat, rows 6 and 7 are refined at a launch every second cycle,
  and each right row reads 1.00 word a cycle for 5,131 cycles.
* The slow and fast corners, current density in the grid, the 60 fps grade
  and the two ECO revisions.
* A frame taller than 8 rows, in which the streaming share of the frame
  would be larger but each line the same.

Compact derivative
------------------

``make compact-peak-power`` on the compact derivative's final layout, the
release 2.1 run's (its final DEF equals the working build's byte for byte),
with the supply pins cut to the rail::

    power total 67.20 mW
    power SRAMs                                   31.83 mW  47.4%
    power registers                               16.44 mW  24.5%
    power clock tree                               7.43 mW  11.1%
    power other logic                             11.50 mW  17.1%
    reads u_right_buffer.g_row[0].u_sram.u_macro 20448 (1.997 a pixel), writes 320
    drop VDD 3.170 mV (0.2642% of 1.20 V), 8.8% of the 3% budget
    drop VSS 3.070 mV (0.2558% of 1.20 V), 8.5% of the 3% budget
    PEAK POWER PASS

The peak is 0.62 mW under the base's 67.82 mW.
The drop is about three and a half times the base's 0.913 / 0.858 mV,
from half as many TopMetal1 stripes and denser cells. Sign-off reads 1.61 /
2.30 mV on the workload at 33.31 mW on the same layout. The agreement run
at sign-off's instance power was not repeated on the derivative.
