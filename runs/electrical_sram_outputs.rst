Capacitance at the SRAM outputs after the rebuild
=================================================

The base revision was rebuilt from an empty build folder at commit 0a1e837
with the Gray pointer bounds of commit a67bf7c. Its first whole sign-off
failed only the electrical check, at two outputs of one 256x64 right-row
SRAM::

    FAIL  electrical   15 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_right_buffer.g_row[3].u_sram.u_macro/A_DOUT[19] 72.36 fF (at most 64),
        u_right_buffer.g_row[3].u_sram.u_macro/A_DOUT[34] 66.85 fF (at most 64)
      fail capacitance/func/typ_1p20V_25C: 1 pins over; worst ... A_DOUT[19] 64.98 fF (at most 64)

The net of ``A_DOUT[19]`` had a single load, a buffer that setup repair on
the global routes had placed 240 um west of the pin, and its wire ran
385 um. The flow's own extraction gave 62 fF of wire and 2 fF of pin, just
over the limit at nominal capacitance, and sign-off's slow corner takes 1.12
times the nominal wire capacitance of the extraction rules. The flow had
repaired capacitance only at placement, with no margin, so a load moved by
later repairs was never judged again.

``repair_design`` now runs with a 15% capacitance margin (``cap_margin`` in
``flow/settings.tcl``) at placement, in the ECO's own repair, and on the
global routes of the timing-ECO stage of the routed database (commit
99ebaca). On the rebuild that stage added one buffer and resized one cell.
Sign-off's electrical and slack checks were then run alone on a copy of the
rebuilt layout (``--only electrical,slack``) before the database was
rebuilt in place::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=8.417 setup_slack_ns=1.473 hold_slack_ns=0.12028

.. list-table::
   :header-rows: 1

   * - figure
     - before (0a1e837)
     - after (99ebaca)
   * - worst capacitance at a macro output, slow corner
     - 72.36 fF of 64
     - within the limit
   * - setup slack, slow corner (flow's final report)
     - +0.909 ns
     - +1.426 ns
   * - worst hold slack (flow's final report)
     - +0.140 ns (fast)
     - +0.140 ns (fast)

The rebuild was repeated in the working build folder and gave a DEF equal,
byte for byte, to the copy that was checked, so the layout repeats exactly
with the pinned thread count. The whole sign-off of the first rebuild was
stopped once electrical had failed, so its DRC and LVS did not finish.
