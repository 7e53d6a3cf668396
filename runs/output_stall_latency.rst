Output stall latency at the 60 fps grade
========================================

The latency bound of 36 core cycles holds with ``out_ready`` at 1 only from
the completing pixel's acceptance on, so the output FIFO may be full at that
edge. At the end of a line up to five pixels then wait for credits. The held
pixels launched only once the first read's pointer had passed the read
pointer's three synchronizer stages and the occupancy register, and the last
result then needed the write pointer's crossing, its three stages, the
output register and the transfer. At 158.4 MHz, with each pointer at its
bound of one core period, the specification's count gave 38 cycles, and 37
to 39 with the grade's insertion delays. The grade's sign-off testbench
measures the latency only with the output link ready throughout and with
no delay on the crossings, so nothing had failed.

Simulation with delayed crossings
---------------------------------

The new testbench ``output_stall_tb`` (verification plan, section Output
stall bench) delays each Gray pointer into its synchronizer and sweeps the
stall and the ``clk_out`` phase. On the grade as released in 3.1 it shows
the miss at once:

.. code-block:: text

   N 39, write delay 6.313 ns, read delay 6.313 ns: worst 38 cycles at pixel (1, 38), phase 2.50 ns,
     stall in row 3 from column 31 until column 38 is accepted
   BENCH latency at most 38 cycles over 345401 pixels in 3892 sequences, 743 above 36

In the worst trace write pointer 14 is written 4.86 ns before a ``clk_out``
edge. With no delay or 1.5 ns it is taken at that edge. With 6.313 ns it
reaches the synchronizer after it and is taken 10 ns later, and pixel (1, 38)
leaves one ``clk_out`` period later.

Fix
---

Both ends of the loop had to shrink by about a cycle. The grade's design
description passes ``DRU_READ_POINTER_TWO_STAGES``, which gives the read
pointer synchronizer two stages, and its functional and shift constraints
bound both Gray pointers by 1.5 ns. The read pointer is then taken at the
second core edge after the first read, one stage earlier, and the write
pointer at the first ``clk_out`` edge 1.5 ns after its FIFO write. The count
becomes 5 + 8 + 14 + 9 = 36 cycles, with 5.3 ns left before the end of the
last one, more than the 1.9 ns by which the core registers' clock follows
the output registers' (specification, section Pipeline, After an output
stall).

The write pointer keeps its three stages, so that a core reset's copy still
reaches the read side before a cleared write pointer (DR-10). A read pointer
cleared by an output reset can now reach the core a cycle before that
reset's copy. That can only let one pixel launch a cycle early, since the
copy then empties the FIFO's core side and drops the results.

Other changes were rejected by the count. The bounds alone leave 37 cycles,
which the bench confirms (below). Taking the occupancy without its register
would put the Gray decode, the subtraction and the compare ahead of
``launch``, which drives the SRAM addresses. Two write pointer stages would
break the order that DR-10 rests on.

Every other revision elaborates as before. Their five synthesized netlists
keep release 2.1's checksums (``make check-netlists``), and the record now
holds the grade's new one.

Bench results
-------------

Each run covers 3,892 sequences of about 346,000 counted pixels, about
2 min 15 s of simulation.

.. list-table::
   :header-rows: 1

   * - design
     - core clock
     - delays, write / read
     - worst
     - above 36
   * - base revision
     - 8.417 ns
     - 1.5 / 8.417 ns
     - 35
     - 0
   * - 60 fps grade, release 3.1 RTL
     - 6.313 ns
     - 6.313 / 6.313 ns
     - 38
     - 743
   * - 60 fps grade, release 3.1 RTL
     - 6.313 ns
     - 1.5 / 1.5 ns
     - 37
     -
   * - 60 fps grade, two read pointer stages
     - 6.313 ns
     - 1.5 / 1.5 ns
     - 35
     - 0

With no delay the worst is 34 in the base revision, 35 in the mended grade
and 36 in the grade as it was. The count's 36 is a cycle above the bench at
both clocks, because it takes the ``clk_out`` phase at its worst both at the
first read and at the last transfer. A random search of 6,000 sequences of
the two passing designs found nothing above 35.

Layout and sign-off
-------------------

The grade was laid out again from synthesis at commit 6e70d56, with the
release 3.1 flow and settings. The global route ends with no overflow and
the router with no violation. The scan shift stage repaired hold in scan shift from -1.078 ns
with 392 cells, and ``scan_en`` met hold in scan shift without a repair of
its own (+0.179 ns at the fast corner, where release 3.1 needed one). ``signoff run --record`` on the layout ends in SIGNOFF PASS, and so does
``signoff run --release`` at commit 5bbee74. At the same commit the other
seven revisions end as in release 3.1: the base revision, the metal-only
ECO and the compact and wide-line derivatives in SIGNOFF PASS, the three
edge-replication ECOs in SIGNOFF FAIL on exactly their listed items.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 171 s
   PASS  slack        42 of 42 items passed, 202 s
   PASS  lvs          11 of 11 items passed, 642 s
   PASS  drc          3 of 3 items passed, 648 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dru_60fps: 31 passed; not applicable: rebuilt, levels, faults

The crossings check takes the read pointer as a synchronizer of two stages
and the write pointer as one of three, and the targets report gives the
arrivals against the new bounds:

.. code-block:: text

   group             corner  endpoints   bound   worst  spread  worst endpoint
   write_pointer     slow            5   1.500   0.709   0.014  u_output.u_write_pointer_sync.stage[0][3]$_DFF_PP0_/D
   read_pointer      slow            5   1.500   0.831   0.111  u_output.u_read_pointer_sync.stage[0][0]$_DFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
   * - setup, sign-off's worst, slow corner
     - +0.188 ns
     - +0.390 ns
   * - hold, sign-off's worst
     - +0.139 ns
     - +0.137 ns
   * - write / read pointer, worst arrival, slow (bound)
     - 0.805 / 0.919 ns (6.313 ns)
     - 0.709 / 0.831 ns (1.5 ns)
   * - output reset copy and write pointer against the 14.748 ns wait, slow
     - 4.599 + 0.805 ns
     - 4.892 + 0.709 ns
   * - cells in the floorplan, registers of the core clock
     - 32,859, 4,695
     - 32,857, 4,690
   * - utilization at the end
     - 57.2%
     - 57.4%
   * - register insertion delay, slow, mean
     - 2.318 ns
     - 2.460 ns
   * - ``clk_core`` tree buffers
     - 914
     - 953
   * - SRAM lead, slow / fast
     - 1.477 / 0.612 ns
     - 1.619 / 0.662 ns
   * - power on the workload, typical corner
     - 44.01 mW
     - 44.98 mW
   * - static drop, ``VDD`` / ``VSS``
     - 0.075% / 0.058%
     - 0.061% / 0.109%
   * - latency on the workload
     - 30
     - 30

The clock tree came out one level deeper on the new placement, which raised
the insertion delay and, with it, the power (clock power 8.77 mW). Both
stay inside their bounds and goals. No attempt was made to win them back.

What was not run
----------------

The bench is an RTL simulation. It gives each pointer one delay for all its
bits, simulates no metastability and takes the insertion delays only as a
longer write pointer delay. Peak power and its drop were not measured on the
new layout. The other seven revisions were not laid out again.
