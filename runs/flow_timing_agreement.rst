Flow timing against sign-off on the cost unit
=============================================

The layout stages and the targets report time the block in their own
sessions, with the slow and fast corners, the functional SDC and parasitics
that the flow extracts after routing. Their repairs act on that timing, so it
must agree with sign-off's timing check. On the release layout it did not.
The targets report gave +1.357 ns of setup slack at
``u_cost.group_cost[29]`` at the slow corner, and sign-off +1.643 ns on the
same endpoint.

The base revision was rebuilt in build/f3/dru from the flow of commit
fb16764. Its final DEF has the md5 sum of the release flow
(0030892c394dae1465b34ca643fa785b). The path was timed there in the flow's
slow session and in a session set up as sign-off's script sets it (its
libraries, SPEF and commands), which gave sign-off's slack to 0.1 ps.
Sign-off's own timing check ran on the same DEF (``--only timing``).

Path timed both ways
--------------------

The endpoint's worst path in sign-off starts at ``u_cost.tap_weight[18]``.
In the flow's session the worst path to it starts at ``tap_weight[15]``
(+1.357 ns), and the path from ``tap_weight[18]`` has +1.416 ns. Lines of
that path from the flow (``report_checks -format full_clock_expanded
-fields {slew cap input_pins}``)::

             0.0750    0.0003    1.6061 ^ u_cost.tap_weight[18]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   0.0113    0.1813    0.2496    5.0226 ^ _34455_/X (sg13g2_xor2_1)
             0.1167    0.0001    7.9169 ^ u_cost.group_cost[29]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
             0.0590    0.0002    9.8436 ^ u_cost.group_cost[29]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                       0.0829    9.6765   clock reconvergence pessimism
                                 1.4158   slack (MET)

and from sign-off's session::

             0.0743    0.0015    1.6858 ^ u_cost.tap_weight[18]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   0.0097    0.1616    0.2303    5.0505 ^ _34455_/X (sg13g2_xor2_1)
             0.1130    0.0004    7.8105 ^ u_cost.group_cost[29]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
             0.0610    0.0010    9.9746 ^ u_cost.group_cost[29]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                       0.0712    9.7958   clock reconvergence pessimism
                                 1.6432   slack (MET)

Both sessions read the same SDC, with 5% derates early and late on cells and
nets and 0.25 ns of setup uncertainty, and both remove clock reconvergence
pessimism at the same pin. The flow times the slow corner beside the fast one
in the stages and alone in the targets report, with the same result
(+1.357 ns). The SRAM views differ only in how the 256x64 view writes its
capacitance limit. With sign-off's own SPEF read into the flow's session,
the cell delays on the data path were still 3% to 7% longer than in
sign-off, and each net's load was larger late and smaller early.

Cause
-----

The flow read the kit's own cell libraries (revision 0.1.4), and sign-off
reads the platform's copies (revision 0.1.3). Their delay tables agree to
the fourth digit, but the kit's give most input pins a capacitance range
where the platform's give one value. The timer loads late paths with the top
of each range and early paths with its bottom. The A2 pin of
``sg13g2_a21oi_1``, for example, has a rise capacitance of 2.88 fF in the
platform's copy and a range of 2.56 to 3.22 fF in the kit's. The flow's
session reading sign-off's own SPEF with the kit's libraries gave +1.360 ns
on the path, and with the platform's +1.642 ns, against +1.643 ns in
sign-off. The libraries alone therefore account for the gap, and the rest of
the session agrees.

Change
------

Commit f3c6909 has the sessions of the clock tree, routing, timing ECO,
scan shift ECO, final and functional ECO stages (``read_stage`` in
``flow/session.tcl``) and the targets report read the platform's copies of
the cell libraries at both corners. The SRAMs keep the kit's views. The
targets report also takes the bounds of the crossing groups from the clock
periods of the SDC in its session, the clk_core period for the Gray
pointers and the clk_out period for the FIFO words. With the 60 fps
constraints it now prints a bound of 6.313 ns for both pointers (a session
on the base layout).

On the unchanged base layout the flow's slack now stands within 10 ps of
sign-off's at every corner but fast hold:

.. list-table::
   :header-rows: 1

   * - figure, base layout of fb16764
     - flow before
     - flow after
     - sign-off
   * - launch clock latency at ``tap_weight[18]`` (ns)
     - 1.606
     - 1.583
     - 1.686
   * - data path, clock pin to D (ns)
     - 6.311
     - 6.062
     - 6.125
   * - capture clock latency at ``group_cost[29]`` (ns)
     - 1.427
     - 1.452
     - 1.558
   * - clock reconvergence pessimism credit (ns)
     - 0.083
     - 0.065
     - 0.071
   * - path from ``tap_weight[18]``, slack (ns)
     - +1.416
     - +1.698
     - +1.643
   * - worst path to ``group_cost[29]``, slack (ns)
     - +1.357
     - +1.667
     - +1.643
   * - gap to sign-off at the endpoint (ns)
     - -0.286
     - +0.024
     -
   * - worst setup, slow (ns)
     - +1.357
     - +1.472
     - +1.481
   * - worst hold, slow (ns)
     - +0.411
     - +0.433
     - +0.442
   * - worst setup, fast (ns)
     - +2.158
     - +2.182
     - +2.192
   * - worst hold, fast (ns)
     - +0.140
     - +0.152
     - +0.132

The remaining difference comes from the parasitics. Sign-off extracts with
the kit's nominal rules and takes their capacitance 1.12 times at the slow
corner and 0.88 times at the fast one, and its wires carry about four times
the flow's total resistance. Its clock arrives about 0.1 ns later at both
ends of the path, which cancels, while the flow's data path is 63 ps faster.
The flow keeps its own extraction. Its capacitance scaled by 1.12 made the
same path 90 ps pessimistic (+1.553 ns), which was worse than the 55 ps of
optimism that it removed. Fast hold is the one figure that the flow now reads
optimistic, by 20 ps. The flow repairs hold to a margin of 0.1 ns, which
covers it.

Rebuilt base
------------

The change moves the layout, since the clock tree, the hold repairs and the
scan shift ECO now see sign-off's timing. The base was rebuilt in build/f3
from the placed database of fb16764 with the changed scripts (at commit
acbd5e7, whose other changes leave the base alone). Two runs gave the same
final DEF, md5 572d5d7e0c9be2059c5c0f26a8783b90. Sign-off's timing check
passed on it::

    PASS  slack        42 of 42 items passed, 104 s
    figures: period_ns=8.417 setup_slack_ns=1.4356 hold_slack_ns=0.12954

.. list-table::
   :header-rows: 1

   * - figure
     - release flow (0030892c)
     - changed flow (572d5d7e)
   * - setup slack, slow, flow's final report (ns)
     - +1.357
     - +1.437
   * - setup slack, slow, sign-off (ns)
     - +1.481
     - +1.436
   * - hold slack, flow's final report, slow / fast (ns)
     - +0.411 / +0.140
     - +0.364 / +0.131
   * - hold slack, sign-off, slow / fast (ns)
     - +0.442 / +0.132
     - +0.404 / +0.130
   * - ``group_cost[29]``, flow / sign-off (ns)
     - +1.357 / +1.643
     - +1.590 / +1.564
   * - cells at the end, cell area (um2)
     - 41,826, 649,285
     - 41,905, 648,367

Setup and fast hold now agree to 2 ps. Sign-off's setup slack is
45 ps less than on the release layout, and its worst path is now the matcher
input ``in_disp[5]`` to ``u_input.pin_beat[21]``. At the slow corner the
flow reads hold 40 ps below sign-off, at an SRAM data input. The router
reported no violations and the global route no overflow.

Every stage on the platform's libraries
---------------------------------------

The floorplan, scan, power grid and placement stages and the hand-off views
then took the same libraries, from the shared settings, so that placement
and its repairs see what sign-off sees. The base rebuilt so (build/new/dru,
before the extraction change below) gave +1.088 ns in the flow's final
report and +0.876 ns in sign-off's timing check, now with the flow 0.21 ns
optimistic. The worst path, ``u_cost.unit_second[5]`` to
``u_cost.tap_weight[20]``, was 0.1 ns later in sign-off at its launch clock
and 0.09 ns later along its data. The clock buffer ``clkbuf_2_1__f_clk_core``
alone took 0.247 ns in sign-off and 0.173 ns in the flow on the same load.

Two things in the flow's extraction made the difference. The platform's RC
script sets the via resistances at a tenth of the technology LEF's (2 ohm
against 20 ohm for Via1 to Via4), which serves the estimates, and the
database keeps these values into extraction. Sign-off extracts with the
LEF's cut resistances. Sign-off also times the slow corner with the nominal
rules' capacitance times 1.12 and the fast corner with 0.88, where the flow
took the nominal values at both.

The final database of that base was extracted three ways and each SPEF read
into the flow's slow session. The same session with sign-off's own SPEF is
the reference. The 933 endpoints with less than 2 ns of slack in the
reference were compared:

.. list-table::
   :header-rows: 1

   * - flow's extraction
     - worst slack (ns)
     - flow less reference, median (ns)
     - smallest (ns)
     - largest (ns)
   * - sign-off's SPEF (reference)
     - +0.875
     -
     -
     -
   * - RC script's vias, nominal capacitance (as built)
     - +1.088
     - +0.088
     - -0.033
     - +0.265
   * - LEF's vias, nominal capacitance
     - +1.057
     - +0.082
     - -0.007
     - +0.234
   * - LEF's vias, capacitance times 1.12
     - +0.771
     - -0.009
     - -0.111
     - +0.018

Commit a66e26b takes the last: the extraction in every stage, the targets
report and the views sets the LEF's cut resistances first, and each corner
reads a copy of the nominal SPEF whose capacitance unit carries its scale
(1.12 slow, 1.0 typical, 0.88 fast). The flow is then at most 18 ps
optimistic on these endpoints and up to 111 ps pessimistic. The pessimism is
kept. It sits on nets with much coupling, where the flow's SPEF carries
about 5% more capacitance than sign-off's (median over all nets), and a
margin there costs only repair on paths that already meet the clock. The
hand-off SPEF views now differ by corner.

What was not run
----------------

On the scratch builds of this record only sign-off's timing check ran. The
base, ECO and 60 fps revisions were then rebuilt from the flow of a66e26b and
signed off whole, as their run records give.
