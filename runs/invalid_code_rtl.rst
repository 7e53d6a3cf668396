Metal-only ECO: invalid result code in the RTL
==============================================

The revision ``dru_metal_eco`` adds the configuration register
``invalid_code`` at address 0x34. While it is 1, results whose valid bit is 0
leave with disparity 0 and cost 255. The RTL change is
``eco/dru_invalid_code.patch`` (commit 033bb21), which touches three files
and no existing register:

* ``dru_config`` holds ``invalid_code``, cleared by the core reset and
  written from bit 0 of a configuration write to 0x34.
* ``dru_refine`` forms ``m = invalid_code & !valid`` from the valid bit that
  the result word stores, and loads the cost field with ``ncost | {8{m}}``
  and the disparity field with ``result_disp & ~{11{m}}``.
* ``dru`` connects the register to ``dru_refine``.

``make metal-eco-rtl`` lays the patched copy out in ``build/dru_metal_eco``.

Configuration timing
--------------------

The input stage holds a configuration beat after ``in_eof`` until the
scheduler's ``drained`` is 1, that is until the frame is over and no pixel
is in flight. The count of pixels in flight falls to zero at the edge of the
last FIFO write, the beat is decoded in the next cycle, and ``config_write``
is registered once more. In the simulation of the revision's flush case the
last FIFO write of the frame and the change of ``invalid_code`` were two
core edges apart (last ``write_enable`` at the edge of 3,615,102 ps, new
value at the edge of 3,631,936 ps), as they were at each of the three
changes that followed a frame in that run. The rows refined after ``in_eof``
(H-2 and H-1) therefore leave with the old value, because their result words
are loaded at least one edge before the last FIFO write.

Simulation
----------

The eight released testbench runs were simulated on the patched copy, with
the released testbench and four threads, as ``make sim`` runs them. The
released runs never set the code (the ``config`` run writes 0 to 0x34), so
each run gives the base revision's results and the figures of the base.

.. list-table::
   :header-rows: 1

   * - run
     - results compared, base RTL
     - results compared, patched RTL
     - mismatches
   * - workload
     - 10,240
     - 10,240
     - 0
   * - random
     - 1,440
     - 1,440
     - 0
   * - config
     - 960
     - 960
     - 0
   * - edges
     - 1,299
     - 1,299
     - 0
   * - fits
     - 3,072
     - 3,072
     - 0
   * - reset_core
     - 795
     - 795
     - 0
   * - reset_out
     - 6,596
     - 6,596
     - 0
   * - lines
     - 10,336
     - 10,336
     - 0

The workload run prints the same figures on both::

  FIGURE latency_cycles 28
  FIGURE line_cycles 2720
  BENCH PASS

Synthesis
---------

``make synth BUILD=build/rtlB`` ran the base's synthesis script on the
patched copy, through a design description that lists its files.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2, macros included)
     - slack by the layout estimate (ns)
   * - base, ``make synth``
     - 33,505
     - 4,693
     - 1,447,182
     - +0.05
   * - patched
     - 33,550
     - 4,694
     - 1,447,420
     - +0.008

The new function takes 28 cells, found by tracing the fan-out of
``u_config.invalid_code`` to register inputs and the cells that feed only
its D pin:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - register
     - 1 ``dfrbpq_1``
   * - address decode and hold
     - 1 ``nor3``, 2 ``inv``, 1 ``a22oi``
   * - mask ``m``
     - 1 ``nand2b``, 1 ``inv``, 2 ``buf_2`` for its 19 loads
   * - cost field, ``result_word[18:11]``
     - 8 ``or2``
   * - disparity field, ``result_word[10:0]``
     - 11 ``nor2b``

The other 17 cells of the difference come from synthesis mapping the flat
design differently elsewhere. The worst path of the patched netlist runs
from ``u_cost.cost_center[7]`` to ``u_refine.remainder_first[9]`` in the
normalized cost division, which the patch does not touch, and no path to the
result word is among the reported worst paths.

Revision testbench
------------------

The revision's own testbench (commit 6013f10, ``+revision=metal_eco``) was
run afterwards on the patched copy that ``make metal-eco-rtl`` lays out with
both patches. All eleven runs pass. Its three runs of the code (code on,
0 to 1 and 1 to 0 across a flush, core and output resets in mid-frame)
compare 2,240, 743 and 971 results with no mismatch, and the same three runs
fail on the base RTL with 1,094, 273 and 360 errors. The flush run writes
1 to 0x34 directly after the ``in_eof`` of its first frame and 0 directly
after that of its second. Its pass on the patched RTL shows the rows refined
after each ``in_eof`` leaving with the old value in both directions, and on
the base RTL it first fails at row 0 of the second frame.

Not checked
-----------

The equivalence check, the gate-level simulation and any layout of the
revision were not run, and the metal-only ECO itself is not part of this
record.
