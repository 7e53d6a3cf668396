Surviving mutants at the ports
==============================

Sign-off's mutant check passed on the base revision with the released runs
(commit 284131a), but six mutants survived every run::

    PASS  mutants      2 of 2 items passed, 145 s
            note: survivor 8 (all): rtl/dru_clock_gate.sv:8: ... stuck at 1 at pin SCE of u_cost.u_tap_gate.u_cell
            note: survivor 31 (all): rtl/dru_cost.sv:198: u_cost.unit_second[12] inverted ...
            note: survivor 100 (control): rtl/dru_winner_buffer.sv:140: u_winner_buffer.word_end stuck at 1 ...
            note: survivor 108 (control): rtl/dru_scheduler.sv:119: u_scheduler.busy is never reset
            note: survivor 109 (control): rtl/dru_right_buffer.sv:90: ... in the logic of u_right_buffer.assembly_memory
            note: survivor 112 (control): rtl/dru_winner_buffer.sv:114: '!fetch_issue' inverted, in the logic of u_winner_buffer.fetch_word

Each mutant was traced from the mutated netlist that the check writes. Mutant
109 keeps the memory number of the right word under assembly through pixels
accepted on consecutive cycles. It shows only when such a run crosses a line
end while a window at that line end reads the first right word of the newest
line. In the released runs no window captured during a stale cycle looked up
the first word of the newest line, so no result changed.

The fix is a third frame in ``edges`` (commit 3045b8c): 16-pixel lines whose
last pixel follows a 12-cycle input gap, winners at the line end that reach
back into the first right word, and a second right word about 180 levels
above the first. The mutant then gives a wrong cost at column 13 of rows 0
to 4. The generator writes the new frame after the two released ones, whose
beats and results are unchanged, and the ECO revision's expected results for
``edges`` were regenerated.

The other five change no port for any stimulus that the interface document
allows. The verification plan gives the argument for each. A copy of the
testbench with monitors on internal signals backed the two arguments that
rest on the traffic (mutants 100 and 112). It stays in the build folder,
since the sign-off testbench may not reach into the design. Over the eight
runs, each also with random input gaps and output backpressure, and 1,896
random legal streams of 16- to 25-pixel lines, each run with neither, one
and both of those, no winner write waited and no row ended with
``fetch_next_row`` at 0. In the last 600 streams every completed winner word
was already allowed to be written in the cycle in which it completed.

.. list-table::
   :header-rows: 1

   * - figure
     - before (284131a)
     - after (3045b8c)
   * - mutants, all modules
     - 28 of 30 caught
     - 28 of 30 caught, or 29 of 30 when mutant 8 is set aside
   * - mutants, control logic
     - 16 of 20 caught
     - 17 of 20 caught
   * - survivors
     - 8, 31, 100, 108, 109, 112
     - 8, 31, 100, 108, 112
   * - ``edges``, base revision
     - 1,351 beats, 1,299 results, 4,707 core cycles, latency 28
     - 1,479 beats, 1,427 results, 5,088 core cycles, latency 28
   * - ``edges``, ECO revision
     - rows H-2 and H-1 at 361 and 677 cycles, 394 results over 36
     - rows H-2 and H-1 at 361 and 677 cycles, 426 results over 36, every result matches

Mutant 8 was a survivor in two of the three base runs after the fix and was
set aside under the check's scan rule in the third, which ran while the
machine was otherwise idle. The after figures are the same on the 60 fps
grade (17 of 20 control mutants caught, 28 of 30 over all modules, the same
five survivors), whose check was not run before the fix. The testbench and
coverage checks pass on the base and the 60 fps grade, and so does gate-level
simulation on the synthesized and final netlists of both. The ECO revision's
testbench and gate-level simulation fail only on their listed items, with
the same figures for ``edges``. The ``edges`` run also passes
under ``+revision=metal_eco`` on the patched copy. The arguments for the five
survivors are not formal proofs.
