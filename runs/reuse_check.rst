Read reuse checker bench
========================

The read reuse of the right rows (specification, section Power recovery,
subsection Read reuse in the right rows) changes no port, so the locked
testbench cannot tell a reuse that never hits from a correct one. The checker
bench ``reuse_check`` (``tests/reuse/``) wraps the unchanged ``dru_tb`` and
watches ``dru_tb.dut.u_right_buffer`` by hierarchical names. It keeps a copy
of the five right rows from the SRAM write ports, takes each launch's pair
from ``read_a_address`` in the launch cycle and ``read_b_address`` in the
read B cycle, and at the pixel's window load compares ``word_a`` and
``word_b`` of every row with the copy's words as the slot read them. It
predicts from the specification whether each launch must hit and checks that
the SRAMs are disabled in the read cycles of a hit and read at the slot's
addresses on a miss. An RTL without ``tag_valid`` is checked as one that
reads every pair, so the bench passed on the RTL before the reuse as well.
Words that were never written are not compared (337 of 14,400 in the
``random`` run).

``make reuse-check`` runs the twelve case files below and ``make
reuse-check-selftest`` the faulty copies. Both rules are in
``tools/reuse.mk``, and both run in CI. The runs recorded here were made
before the Makefile included it, as ``make -f Makefile -f tools/reuse.mk
TARGET``.

Case files
----------

The testbench accepts only its eight run names, so each new case file is
linked under the name of the run whose settings it needs, in a folder of its
own under ``build/reuse``. The testbench inside the wrapper then compares
every result of the new files as it does for its own runs. The four new case
files and two frames at the end of ``lines`` are written by
``tests/gen_cases.py`` from the model.

.. list-table::
   :header-rows: 1

   * - case file
     - run settings
     - content
   * - ``reuse_alternate``
     - ``lines``
     - noise frames whose even and odd pixels read two different pairs at two-cycle launches, pixels that alternate between the clamped pair (0, 0) and a pair inside the line, and the held pair frame
   * - ``reuse_slots``
     - ``random``
     - winners of 0 to 10, constant over blocks of 3 to 13 pixels, so that pairs repeat across the write slots, and one frame with input gaps of 1 to 3 cycles
   * - ``reuse_reset``
     - ``reset_core``
     - a core reset in mid-line while the pixels read the clamped pair (0, 0) that the next frame's first pixel reads too, and one at small winners
   * - ``reuse_scan``
     - ``lines`` with ``+scan_shift``
     - frames with an idle record of 800 cycles before each core reset, in which the wrapper holds ``scan_en`` and ``scan_mode`` at 1 for 513 cycles and forces random words into every capture register and a valid tag of (0, 0) into the tag
   * - ``lines``, two frames added
     - ``lines``
     - the alternating frame, and a frame whose pixels from column 4 on read the pair (0, 1) while the newest row's words 0 and 1 are written

Runs
----

Every run passes on the reuse RTL of commit 166abff and on the RTL before it
(commit c04ebc7), where every row reads 2.000 words a pixel and no launch
hits. The hit rate is the share of launches that left all five SRAMs
disabled, and it equals the predicted rate in every run. The first launch
after each of the 18 core resets (power-on included) misses.

.. list-table::
   :header-rows: 1

   * - run
     - launches
     - reads per pixel, each row
     - hit rate
     - launches on a pair just cleared by a write
     - of them in the cycle after the grant
   * - ``workload``
     - 10,240
     - 0.254
     - 87.3%
     - 46
     - 46
   * - ``random``
     - 1,440
     - 0.608
     - 69.6%
     - 38
     - 29
   * - ``config``
     - 960
     - 0.415
     - 79.3%
     - 59
     - 54
   * - ``edges``
     - 1,427
     - 0.733
     - 63.3%
     - 75
     - 75
   * - ``fits``
     - 3,072
     - 0.464
     - 76.8%
     - 264
     - 264
   * - ``reset_core``
     - 819
     - 0.432
     - 78.4%
     - 66
     - 65
   * - ``reset_out``
     - 7,424
     - 0.245
     - 87.7%
     - 15
     - 15
   * - ``lines``
     - 11,168
     - 0.294
     - 85.3%
     - 19
     - 19
   * - ``reuse_alternate``
     - 1,056
     - 0.945
     - 52.7%
     - 13
     - 12
   * - ``reuse_slots``
     - 3,360
     - 0.530
     - 73.5%
     - 237
     - 172
   * - ``reuse_reset``
     - 713
     - 0.931
     - 53.4%
     - 36
     - 36
   * - ``reuse_scan``
     - 720
     - 0.925
     - 53.8%
     - 24
     - 24

``reuse_alternate`` has 246 launches that return to the pair of the pixel
before last at two cycles, against 69 in ``random``, 84 in ``edges`` and 0 in
``workload``.

The locked testbench's eight runs, with the new ``lines`` frames, passed the
sign-off bench group in Verilator::

    $ signoff run signoff/dru.toml --only lock,design,bench --out build/reuse/signoff/bench
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        12 of 12 items passed, 15 s

The group took 15.4 s with the build and 1.49 s of simulation
(``rtl_simulation_s``), against the 40 s allowed. The edge-replication
expectations of ``lines`` were regenerated with the new frames. Its run on
the patched copy gives every result as the model does and fails only on the
latency of rows H-2 and H-1 as before, whose listed figures come from the
2,048-pixel lines and are unchanged.

Faulty copies
-------------

``tests/reuse/tag_at_capture.patch`` loads the tag with ``lookup_a`` and
``lookup_b`` on ``capture_load``, two cycles after the launch.
``tests/reuse/clear_after_grant.patch`` clears the valid bit in the cycle
after the write grant. The self-test patches a copy of
``rtl/dru_right_buffer.sv`` in ``build/reuse/faults``, runs the checker on
all twelve case files and the testbench alone on ``random``, ``edges``,
``fits`` and ``lines``. It passes only if each copy fails the checker's own
checks in some run and gives mismatched results in some unlocked run.

.. list-table::
   :header-rows: 1

   * - run
     - tag at capture: errors at the SRAM pins, in the captured words, in the testbench
     - clear after the grant: the same
   * - ``workload``
     - 10,940, 555, 49
     - 460, 555, 49
   * - ``random``
     - 2,460, 1,686, 47
     - 290, 368, 0
   * - ``config``
     - 1,780, 184, 0
     - 540, 166, 0
   * - ``edges``
     - 4,010, 1,257, 111
     - 750, 301, 0
   * - ``fits``
     - 6,400, 916, 20
     - 2,640, 642, 0
   * - ``reset_core``
     - 1,720, 273, 0
     - 650, 267, 0
   * - ``reset_out``
     - 7,960, 462, 13
     - 150, 452, 12
   * - ``lines``
     - 14,650, 2,242, 232
     - 190, 914, 140
   * - ``reuse_alternate``
     - 4,090, 1,609, 220
     - 120, 448, 119
   * - ``reuse_slots``
     - 6,690, 1,540, 58
     - 1,720, 692, 0
   * - ``reuse_reset``
     - 2,750, 738, 67
     - 360, 98, 0
   * - ``reuse_scan``
     - 2,870, 754, 79
     - 240, 51, 0

The checker catches both copies in every run. A pin error is counted for
each of the five rows. The first word error of the late clear::

    REUSE ERROR at 1565562, core cycle 186: row 4 word A of pair (0, 0) launched in cycle 182 (miss):
      captured xxxxxxxxxxxxxxxx, the row holds 606f91b2c9ceb790

At the ports the testbench alone fails ``random``, ``edges``, ``fits`` and
``lines`` on the tag at capture (45, 111, 20 and 232 mismatches) and only
``lines`` on the late clear (140). The frames added to ``lines`` are what
make that catch firm:

.. list-table::
   :header-rows: 1

   * - ``lines`` at the ports, mismatches
     - tag at capture
     - clear after the grant
   * - before the two frames
     - 13
     - 12
   * - after
     - 232
     - 140
   * - alternating frame alone
     - 88
     - 0
   * - held pair frame alone
     - 159
     - 159

The late clear shows at the ports only after a wrong hit leaves the oldest
row's word in the capture registers of the newest row's SRAM and a later
pixel with the same pair takes it once the word has left the bypass. The held
pair frame keeps the pair for the rest of each row, so every later window
reads the stale word.

The self-test itself was seen failing: with the RTL copied over the
tag-at-capture copy it reported ``tag_at_capture: checker failed in no run,
testbench alone failed in no run`` and ``2 passed, 1 failed``. Its third
case, a stimulus of one configuration beat, passes the testbench and fails
the checker with ``no launch was seen``.

Not seen
--------

A core reset that leaves the tag valid is caught by no run. With the reset
of ``tag_valid`` taken out, the valid bit was still 1 with the pair (0, 0)
when each reset of ``reuse_scan`` ended. Every frame writes word 0 of rows 0
and 1 before its first launch, whose pair is always the clamped (0, 0), so
that write clears the tag first and the launch misses. The reset clear is
therefore not observable in this schedule, at the ports or at the SRAM pins.
The scan shift was simulated on the RTL, where the clock gates open and no
chain exists, and not on a netlist. The checker predicts the hit from the
addresses on the slot ports, so it cannot catch a window select that
computes a wrong word B for both the tag and the read. The partial hit of
the specification is not implemented and not checked.
