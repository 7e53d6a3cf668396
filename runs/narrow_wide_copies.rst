Narrowed wide-line copies
=========================

The wide-line derivative's own runs must fail on a derivative that keeps the
base's 11-bit columns or 512-word left memories, since the base's runs never
pass column 2,047. ``make wide-narrow-selftest`` copies the RTL into
``build/dru_wide/checks/narrow/NAME/rtl`` and changes one constant of the
package's ``DRU_WIDE_LINES`` branch:

* ``columns``: ``COLUMN_BITS`` 12 to 11
* ``left_words``: ``LEFT_WORD_BITS`` 10 to 9, which narrows the left and
  winner word addresses, so that the 1024x32 memories are used as 512 words
* ``right_words``: ``RIGHT_WORD_BITS`` 9 to 8, the same for the right rows

It then runs the five runs of ``tests/cases/wide`` in the simulator on each
copy and fails unless each copy fails at least one run.

Run
---

At commit feed552 the target took 69 s on a loaded machine (27 s for the
first two copies alone) and printed::

   columns (COLUMN_BITS = 11): workload FAIL (exit 1) ERROR at core cycle 8281: first mismatch at frame 0 row 0 column 0
   columns (COLUMN_BITS = 11): lines FAIL (exit 1) ERROR at core cycle 4188: first mismatch at frame 0 row 0 column 0
   columns (COLUMN_BITS = 11): edges FAIL (exit 1) ERROR at core cycle 8281: first mismatch at frame 0 row 0 column 0
   columns (COLUMN_BITS = 11): reset_core FAIL (exit 1) ERROR at core cycle 8282: first mismatch at frame 0 row 0 column 1
   columns (COLUMN_BITS = 11): reset_out FAIL (exit 1) ERROR at core cycle 8281: first mismatch at frame 0 row 0 column 0
   left_words (LEFT_WORD_BITS = 9): workload FAIL (exit 1) ERROR at core cycle 8281: first mismatch at frame 0 row 0 column 0
   left_words (LEFT_WORD_BITS = 9): lines FAIL (exit 1) ERROR at core cycle 4188: first mismatch at frame 0 row 0 column 0
   left_words (LEFT_WORD_BITS = 9): edges FAIL (exit 1) ERROR at core cycle 8281: first mismatch at frame 0 row 0 column 0
   left_words (LEFT_WORD_BITS = 9): reset_core FAIL (exit 1) ERROR at core cycle 8282: first mismatch at frame 0 row 0 column 1
   left_words (LEFT_WORD_BITS = 9): reset_out FAIL (exit 1) ERROR at core cycle 8281: first mismatch at frame 0 row 0 column 0
   right_words (RIGHT_WORD_BITS = 8): workload FAIL (exit 1) ERROR at core cycle 8325: first mismatch at frame 0 row 0 column 21
   right_words (RIGHT_WORD_BITS = 8): lines FAIL (exit 1) ERROR at core cycle 4270: first mismatch at frame 0 row 0 column 38
   right_words (RIGHT_WORD_BITS = 8): edges FAIL (exit 1) ERROR at core cycle 8315: first mismatch at frame 0 row 0 column 16
   right_words (RIGHT_WORD_BITS = 8): reset_core FAIL (exit 1) ERROR at core cycle 8344: first mismatch at frame 0 row 0 column 18
   right_words (RIGHT_WORD_BITS = 8): reset_out FAIL (exit 1) ERROR at core cycle 8411: first mismatch at frame 0 row 0 column 28
   narrow-selftest: each narrowed copy failed at least one wide run

The first results of each frame already differ. With 11-bit columns the
first result of the ``lines`` run left with ``out_eol`` set at column 0,
since the column count wraps at 2,048. With 512-word left memories the first
result of ``workload`` left with disparity 192 against 352, since the
winner of column 2,048 (12) overwrote that of column 0 (22). The right copy's
first mismatch lies 16 to 38 columns into the first row. Its cause was not
traced further.

The base's ``lines`` run, whose longest lines have 2,048 pixels, was run
once by hand on the three copies in the same way. It passed on each, with
all 11,168 results matching, so only runs past column 2,047 find these
faults.

.. list-table::
   :header-rows: 1

   * - RTL
     - wide runs failed
     - base ``lines`` run
   * - wide package as committed
     - 0 of 5 (sign-off's testbench check passes all twelve runs)
     - PASS
   * - ``COLUMN_BITS`` = 11
     - 5 of 5
     - PASS
   * - ``LEFT_WORD_BITS`` = 9
     - 5 of 5
     - PASS
   * - ``RIGHT_WORD_BITS`` = 8
     - 5 of 5
     - PASS

Not checked: the base's other six runs on the narrowed copies.
