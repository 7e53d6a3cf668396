First synthesis and the window width
====================================

The first synthesis of the complete RTL at a window width of 7 came to
43,540 cells, of which 5,029 were registers and 11 the SRAMs, against the
planned size of about 31,000 (commit 1699504, ``make synth``). The
synthesis estimate met ``clk_core`` with 0.03 ns to spare. The cost unit
alone took about 19,400 cells, most of them in the 18 shared tap units (a
32-entry weight lookup, four absolute differences, three truncations and
three 4 x 8 products each) and their sum trees, and the right-row funnels
took most of the front half's 18,300.

The requirements accept a width of 5 to 9 after trial synthesis, and 9
breaks the line rate. The same script at a width of 5 gave 34,253 cells on
the unchanged RTL (which was not yet correct at that width), and 33,168
cells with 4,657 registers once the window geometry followed the package
(commit 3e65b14). The width is therefore 5, and the specification records
the corrected planned size.

.. list-table::
   :header-rows: 1

   * - run
     - width
     - cells
     - registers
     - area (um2, macros included)
   * - ``make synth`` at 1699504
     - 7
     - 43,540
     - 5,029
     - 1,544,285
   * - ``make synth`` at 3e65b14
     - 5
     - 33,168
     - 4,657
     - not recorded

All eight testbench runs pass at both widths (worst latency 28 cycles at
a width of 5 and 30 at 7, 2,720 cycles for a 1,280-pixel line at both).
The cell count is still about 7% over the planned 31,000. The remaining
gap is not closed, because closing it would mean cutting function.
