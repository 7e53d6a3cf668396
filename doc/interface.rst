Interface of the disparity refinement unit
==========================================

The disparity refinement unit (``dru``) receives rectified left and right
pixels with the matcher's integer winner disparity for each pixel, and sends
one refined result for every pixel of every frame to the frame writer. This
document states what is seen at the ports and what each result must be. The
reference model implements exactly these rules and the testbench checks every
output beat against it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 118.8 MHz (8.417 ns)
   * - ``clk_out``
     - in
     - 1
     -
     - output clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - core domain reset, active low, asserted asynchronously
   * - ``rst_out_n``
     - in
     - 1
     -
     - output domain reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - the beat is accepted when ``in_valid`` and ``in_ready`` are both 1
   * - ``in_left``
     - in
     - 8
     - ``clk_core``
     - left pixel, or configuration data
   * - ``in_right``
     - in
     - 8
     - ``clk_core``
     - right pixel
   * - ``in_disp``
     - in
     - 7
     - ``clk_core``
     - winner disparity, or configuration address
   * - ``in_disp_valid``
     - in
     - 1
     - ``clk_core``
     - the matcher's winner is valid
   * - ``in_sof``
     - in
     - 1
     - ``clk_core``
     - first pixel of a frame
   * - ``in_eol``
     - in
     - 1
     - ``clk_core``
     - last pixel of a line
   * - ``in_eof``
     - in
     - 1
     - ``clk_core``
     - last pixel of a frame
   * - ``in_config``
     - in
     - 1
     - ``clk_core``
     - the beat is a configuration write
   * - ``out_valid``
     - out
     - 1
     - ``clk_out``
     - a result is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk_out``
     - the result is taken when ``out_valid`` and ``out_ready`` are both 1
   * - ``out_disp``
     - out
     - 11
     - ``clk_out``
     - refined disparity, unsigned 7.4 fixed point
   * - ``out_disp_valid``
     - out
     - 1
     - ``clk_out``
     - the refined disparity is valid
   * - ``out_cost``
     - out
     - 8
     - ``clk_out``
     - normalized cost
   * - ``out_sof``, ``out_eol``, ``out_eof``
     - out
     - 1
     - ``clk_out``
     - first pixel of a frame, last pixel of a row, last pixel of a frame
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Both links follow the usual valid and ready rules. The sender holds a beat
and its fields stable from the cycle ``valid`` rises until the beat is taken.
``out_valid`` never waits for ``out_ready``, and ``in_ready`` never waits for
``in_valid``.
``in_ready`` and every output of the output link are driven from registers.

Input stream
------------

A frame is a sequence of pixel beats (``in_config`` = 0) in raster order.
``in_sof`` is 1 on the first pixel of the frame, ``in_eol`` on the last
pixel of every line and ``in_eof`` on the last pixel of the frame, which
also carries ``in_eol``. The width of a frame is the number of pixels of its
first line, and every line of the frame must have that width. Frames of 16
to 2,048 pixels a line and 5 to 4,095 lines are supported. Pixel beats that
arrive outside a frame, that is after a reset or after ``in_eof`` and before
the next ``in_sof``, are accepted and dropped. The outcome of any other
sequence (a short line, a second ``in_sof`` inside a frame) is not specified.

A pixel beat carries the left pixel ``L(y, x)``, the right pixel
``R(y, x)`` and the winner ``d(y, x)`` with its valid bit ``v(y, x)`` for row
``y`` and column ``x``.

Configuration
-------------

A configuration beat (``in_config`` = 1) writes the data ``in_left`` to the
register at address ``in_disp``. ``in_right``, ``in_disp_valid``, ``in_sof``,
``in_eol`` and ``in_eof`` are ignored on such a beat.

Configuration is taken only between frames. The input's skid buffer takes up
to two beats after an ``in_eof`` before ``in_ready`` falls, and they wait
there. A configuration beat that arrives after reset or after an ``in_eof``
waits, in the skid buffer and then with ``in_ready`` low, until every pixel
of the previous frame has been written into the output FIFO or dropped by an
output reset, and is then applied. A
configuration beat that arrives inside a frame, between ``in_sof`` and
``in_eof``, is accepted and dropped. The tables therefore never change
inside a frame, and every pixel of a frame, including the rows refined after
``in_eof``, uses the configuration that was in force at its ``in_sof``.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits of ``in_left``
     - reset value
   * - 0x00 to 0x1F
     - ``weight[i]``, support weight for index i = address
     - [3:0]
     - 15 - (i >> 1)
   * - 0x20 to 0x2F
     - ``correction[i]``, corrected offset for offset code i = address - 0x20, signed
     - [3:0]
     - i (no correction)
   * - 0x30
     - ``ring_shift[r]`` for rings 0 to 3
     - [1:0], [3:2], [5:4], [7:6]
     - 0, 0, 1, 2 (0x90)
   * - 0x31
     - ``truncation``
     - [7:0]
     - 60
   * - 0x32
     - ``threshold``
     - [7:0]
     - 255
   * - 0x33
     - ``fit_mode``, 0 parabola, 1 equiangular line
     - [0]
     - 0
   * - 0x34
     - ``invalid_code``, 1 gives invalid results a fixed code (``dru_metal_eco``
       revision only)
     - [0]
     - 0
   * - 0x34 to 0x7F in the base and ECO revisions, 0x35 to 0x7F in
       ``dru_metal_eco``
     - none, the write has no effect
     -
     -

A core reset returns every configuration register to its reset value. A
frame that follows a core reset without a new set of configuration beats is
refined with the reset values, so software that uses its own tables must
reload them after every core reset. An output reset leaves the configuration
unchanged.

Output stream
-------------

For every frame the unit sends exactly one result for each pixel, in raster
order, ``H`` rows of ``N`` results for a frame of ``H`` lines of ``N`` pixels.
``out_sof`` marks the result of pixel (0, 0), ``out_eol`` the last result of
every row and ``out_eof`` the result of pixel (H-1, N-1).

Refinement
----------

The window has ``WINDOW_WIDTH`` = 5 columns (radius ``r`` = 2) and 5 rows.
For the pixel at row ``c`` and column ``x`` with winner ``d``, the taps are
at row offsets ``dy`` from -2 to 2 and column offsets ``dx`` from -r to r.
The right window has 7 columns, ``k`` = 0 to 6, at right column
``x - d - r - 1 + k``, so that the tap ``dx`` compared at disparity ``d + e``
(``e`` = -1, 0, 1) uses right column ``k = dx + r + 1 - e``.

Tap values (base revision). A left or right tap whose row or column falls
outside the image reads 0. Inside the image a left tap reads
``L(c + dy, x + dx)`` and a right tap at column ``q`` reads ``R(c + dy, q)``.

Tap values (ECO revision). Every row and column is taken to the nearest edge
of the image: ``L(clamp(c + dy, 0, H - 1), clamp(x + dx, 0, N - 1))`` and
``R(clamp(c + dy, 0, H - 1), clamp(q, 0, N - 1))``.

With ``Lt(dy, dx)`` the left tap, ``Lc = L(c, x)`` the center pixel and
``Rt(dy, k)`` the right tap, each tap has

* the weight index ``idx = |Lt(dy, dx) - Lc| >> 3`` (0 to 31),
* the ring ``max(|dx|, |dy|)`` (0 to 2 at a width of 5, so ``ring_shift[3]``
  is held but has no effect),
* the weight ``wt = weight[idx] >> ring_shift[ring]`` (0 to 15),
* for each ``e``, the truncated difference
  ``t_e = min(|Lt(dy, dx) - Rt(dy, dx + r + 1 - e)|, truncation)``.

Over the 25 taps the unit sums ``C_e = sum(wt * t_e)`` for ``e`` = -1, 0, 1
(18 bits each) and the weight sum ``S = sum(wt)`` (10 bits).

The normalized cost is ``ncost = floor(C_0 / S)``, or 255 when ``S`` = 0.
Unless ``S`` = 0, it never exceeds ``truncation``.

The subpixel fit uses ``a = C_-1 - C_0`` and ``b = C_+1 - C_0``, with
``Nf = 16 * (a - b)`` and a denominator ``Df = 2 * (a + b)`` for the parabola
or ``Df = 2 * max(a, b)`` for the equiangular line. When ``Df <= 0`` the
offset is 0. Otherwise ``q = floor((2 * |Nf| + Df) / (2 * Df))``, which is
``|Nf| / Df`` rounded half away from zero, and the offset is ``min(q, 7)`` for
``Nf >= 0`` and ``-min(q, 8)`` for ``Nf < 0``. The offset is in sixteenths
of a pixel, from -8 to +7. For example costs of 3000, 1000 and 1000 give
``Nf`` = 32000 and ``Df`` = 4000, so ``q`` = 8 and the offset saturates at +7.

The corrected offset is ``corr = correction[offset mod 16]``, read as a
signed 4-bit number, and the output disparity is
``out_disp = clamp(16 * d + corr, 0, 2047)``.

Valid bit
---------

``out_disp_valid`` is 1 exactly when all of these hold:

* the matcher's winner is valid (``v(c, x)`` = 1),
* the pixel is inside the refined area: in the base revision
  ``2 <= c <= H - 3``, ``r <= x <= N - 1 - r``, ``x - d - r - 1 >= 0`` and
  ``x - d + r + 1 <= N - 1``; in the ECO revision every pixel is inside,
* the winner holds: ``C_0 <= C_-1`` and ``C_0 <= C_+1``,
* the normalized cost passes: ``ncost <= threshold``.

``out_disp`` and ``out_cost`` are computed by the rules above for every
pixel, whether or not it is valid, and are checked for every pixel.

The ``dru_metal_eco`` revision refines as the base revision does. While its
``invalid_code`` register is 1, a result with ``out_disp_valid`` = 0 carries
``out_disp`` = 0 and ``out_cost`` = 255 in place of the computed values, and a
result with ``out_disp_valid`` = 1 is unchanged. While the register is 0,
every output is the base revision's. The register follows the
configuration rules above, so the rows refined after ``in_eof`` also use the
value in force at their frame's ``in_sof``.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock. An output reset may be of any length; a core reset lasts at least one
``clk_out`` period (integration notes, section Clocks and resets). While
``rst_core_n`` is asserted, ``in_ready`` is 0; while ``rst_out_n`` is
asserted, ``out_valid`` is 0. ``in_ready`` first rises at the third
``clk_core`` edge after ``rst_core_n`` rises (two synchronizer stages and the
registered ``in_ready``), so a beat offered through the reset is accepted at
the fourth. ``out_valid`` can first rise at the eighth ``clk_out`` edge after
``rst_out_n`` rises (two synchronizer stages and the read side's wait of five
edges).

A core reset drops every pixel in the pipeline and in the output FIFO,
returns the configuration to its reset values, and abandons the frame in
progress. Results that the output side reads before it sees the reset (in
the two or three ``clk_out`` cycles after the assertion) still leave, as
does a result that the output register already offers; they are right. The
output stream then ends the interrupted frame early, without its
``out_eof``, and continues with the first result (``out_sof``) of the
next frame that starts with ``in_sof`` after the reset. The output domain
keeps running.

An output reset drops the results in the output FIFO and the output
register. The core keeps running and accepting pixels, and the results that
it refines are dropped until the result of the next pixel (0, 0) refined
after the core sees the output reset end, two ``clk_core`` edges after the
output side leaves reset, itself two ``clk_out`` edges after ``rst_out_n``
rises; a frame whose (0, 0) is refined earlier is dropped whole. The output
stream then ends the interrupted frame early and continues with that frame's
``out_sof``. An output reset can hold ``in_ready`` low for up to two core
cycles, while the core's copies of the reset and of the read pointer
settle.

Ordering rules
--------------

* A configuration beat after ``in_eof`` waits until the frame's last result
  is in the output FIFO or has been dropped by an output reset. The next
  frame's first pixel waits behind the configuration beats before it, in the
  order received.
* The next frame's ``in_sof`` pixel leaves the input's skid buffer only after
  every pixel of the previous frame has been read from the line buffers. It
  is then refined with the new configuration.
* A pixel is refined only when every pixel of its window has been received.
  A pixel's window is complete when the pixel at row ``c + 2`` and column
  ``min(x + r + (1 if d = 0 else 0), N - 1)`` has been accepted. Rows
  ``H - 2`` and ``H - 1`` are refined after ``in_eof``.
* A pixel is launched into the pipeline only when the output FIFO has a free
  entry for it after all pixels in flight, so the pipeline never stalls and
  ``out_ready`` low only slows ``in_ready``.

Performance
-----------

With ``in_valid`` held at 1 and ``out_ready`` held at 1, a line of 1,280
pixels is accepted within 3,200 ``clk_core`` cycles, measured between the
acceptance of consecutive ``in_eol`` beats. The latency of a pixel whose
window completes is the number of ``clk_core`` rising edges from the one at
which the pixel that completes its window is accepted to the first one at or
after the ``clk_out`` edge that transfers its result, with ``out_ready`` held
at 1 from the acceptance of that pixel on. It is at most 36 at 118.8 MHz:
at most 33 where ``out_ready`` was 1 before that acceptance as well, and 36
after an output stall that left the output FIFO full (specification,
section Pipeline). At the 60 fps grade's 158.4 MHz the same counts give 35
and 36 (specification, section 60 fps speed grade). The bench's workload
gives 28 and 30 (integration notes, section 60 fps grade). In the
base revision rows ``H - 2`` and ``H - 1`` never complete their windows and
are not counted.

Power
-----

The block's power depends on its input. The five right-row SRAMs are read
only when a pixel needs another pair of right words than the pixel launched
before it, or when a word of that pair was written since, so winners that
change little from pixel to pixel cost far less than winners that move the
window by a word at every pixel. Registers behind clock gates take a clock
edge only on the beats, writes and pixels that load them. Neither changes a
port, a result or the cycle timing at the ports. With ``scan_en`` at 1 every
clock gate is open, so scan shift clocks every register. The integration
notes give the power on the workload and at the full-rate peak.

Wide-line derivative
--------------------

The revision ``dru_wide`` has the ports, configuration map, results, resets
and ordering rules of the base revision, and takes longer lines. Frames of
16 to 4,096 pixels a line and 5 to 4,095 lines are supported. With
``in_valid`` and ``out_ready`` held at 1, a line of ``N`` pixels is accepted
within 2.5 ``N`` ``clk_core`` cycles, 10,240 cycles for a line of 4,096
pixels, measured as for the base. The latency bound of 36 cycles is the
base's. A frame wider than 2,048 pixels remains outside the base revision's
specification.
