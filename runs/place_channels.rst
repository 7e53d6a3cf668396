Placement timing and the right-row channel mouths
=================================================

The first placement at a window width of 7 (commit 540e740, ``make place``
and ``flow/congestion.tcl``) met setup with ideal clocks at +0.452 ns, the
worst path being an L2 SRAM read into its capture register. Hold failed by
0.478 ns on SRAM data inputs, which the clock tree's early SRAM branch and
hold repair are meant to cover (DR-8). The early global route ended with 19
tracks over on 15 gcell edges. Channel B carried 434 nets against 474 usable
Metal3 and Metal5 tracks (92%), well over the plan's estimate of about 230,
because the funnel outputs fan out to all five window rows and repair
buffers split many of them into two crossing nets.

At a width of 5 (commit f683a21) setup failed by 0.276 ns in the last stage
of the subpixel fit in ``dru_refine``::

    Startpoint: u_refine.fit_denominator[0]$_DFF_PP0_
    Endpoint: u_refine.offset[2]$_DFF_PP0_
                                        -0.276   slack (VIOLATED)

The compare against six times the denominator was chained behind the one
against four times it. Registering 6e beside e in the stage before (commit
63a47c4) put the three compares side by side. The next path, from the half
select of ``dru_cost`` through every tap mux, had 0.026 ns of slack; each
tap unit now has its own copy of that register (commit 669dc20).

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` setup
     - ``clk_core`` hold
     - ``clk_out`` setup
     - overflow after global route
   * - width 7, 540e740
     - +0.452
     - -0.478
     - +2.922
     - 19 tracks on 15 edges
   * - width 5, f683a21
     - -0.276
     - -0.453
     - +3.176
     - not run
   * - width 5, 669dc20
     - +0.085
     - -0.454
     - +3.240
     - 6 tracks on 6 edges

The channel budget of the last run still shows both right-row channels
near their limit, although the width of 5 took two columns out of every
funnel:

.. list-table::
   :header-rows: 1

   * - channel mouth
     - width (um)
     - nets
     - usable tracks
     - share
   * - L0/L1 east
     - 80.4
     - 91
     - 321
     - 28%
   * - L2/L3 east
     - 80.4
     - 93
     - 318
     - 29%
   * - A (R0/R1) west
     - 150.0
     - 541
     - 599
     - 90%
   * - B (R2/R3) west
     - 150.0
     - 545
     - 599
     - 91%
   * - W0/W1 west
     - 80.4
     - 121
     - 310
     - 39%
   * - W0/W1 east
     - 80.4
     - 55
     - 321
     - 17%

The layer totals of that global route were Metal2 28.7%, Metal3 26.3%,
Metal4 22.7% and Metal5 17.5% used, with 6 gcell edges over. Detailed
routing will show whether the mouths of channels A and B route clean; the
nets that cross them are counted again after the clock tree.
