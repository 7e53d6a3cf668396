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
     - every result, ``FIGURE line_cycles`` and ``FIGURE latency_cycles``, both against their bounds; activity for power
   * - ``random``
     - random pixels and disparities, random input gaps and output backpressure
     - every result, protocol
   * - ``config``
     - configuration beats between frames, right after ``in_eof``, during the bottom-row flush and inside a frame
     - every result (DR-5)
   * - ``edges``
     - pixels with ``x <= d - 5``, the last columns with ``d`` = 0 and 1, ``d`` = 0 and 127, the first and last rows
     - every result, latency at the line ends (DR-2, DR-4)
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
with ``$readmemh``. Both hold one 32-bit hexadecimal word a line. Bits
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
