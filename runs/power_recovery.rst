Power recovery
==============

Release 1.2's base drew 63.51 mW on the workload at the typical corner,
against the chip's budget of 50 mW for the block. Each measure below was
laid out with the same flow and measured by sign-off's power check on the
final layout (``signoff run signoff/dru.toml --only power``, its own output
folder), and ``tests/power_split.py`` split each per-instance report. The
measures landed in the order of their expected size.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 (e525d7f)
     - read reuse (8d6fe61)
     - and clock gates (2c71256)
     - and clock tree (db3115b)
   * - right-row SRAMs (5)
     - 24.13 mW
     - 3.63 mW
     - 3.63 mW
     - 3.63 mW
   * - left-row and winner SRAMs (6)
     - 3.23 mW
     - 3.23 mW
     - 3.23 mW
     - 3.23 mW
   * - flip-flops
     - 17.66 mW (4,741)
     - 16.00 mW (4,759)
     - 12.03 mW (4,759)
     - 11.98 mW (4,759)
   * - clock tree buffers
     - 9.27 mW (1,408)
     - 8.51 mW (1,372)
     - 7.02 mW (1,502)
     - 5.88 mW (947)
   * - clock gates
     - 0.23 mW (50)
     - 0.18 mW (50)
     - 0.30 mW (85)
     - 0.30 mW (85)
   * - other logic and buffers
     - 8.99 mW
     - 8.55 mW
     - 7.85 mW
     - 7.89 mW
   * - total on the workload
     - 63.51 mW
     - 40.10 mW
     - 34.06 mW
     - 32.92 mW

Read reuse
----------

The tag of the last launch's word pair (specification, section Power
recovery) leaves the five right SRAMs shut on 8,939 of the workload's 10,240
launches, so each right SRAM reads 0.254 times a pixel instead of twice. The
right SRAMs' power fell from 24.13 to 3.63 mW, and the capture registers'
gates open in 5% of the core cycles instead of 40%. The whole block fell by
23.41 mW, to 40.10 mW. Setup slack after routing stayed within the layout's
usual spread (+1.181 ns in the flow's final report, against +1.342 ns for
release 1.2's layout).

A partial hit, a launch whose word A is the word B held from the launch
before, is the next case. On the workload 1,247 of the 1,301 misses are
partial hits (the window moving on by one word), so a select in front of the
funnels could save one of their two reads: 1,247 x 5 x 49.6 pJ over the
workload's 215.4 us, or 1.4 mW. It would put a 64-bit select on the captured
words of each of the five rows ahead of the funnels, about 320 multiplexers
on the window path, for 4% of the power left. It was not built.

Clock gates
-----------

The gates of the configuration registers, the FIFO entries, the refinement
stages, the input fields and the left and winner SRAM addresses
(specification, section Clock gating) took the flops from 16.00 to 12.03 mW
and the clock tree from 8.51 to 7.02 mW, although the tree gained 130
buffers below the new gates: buffers below a shut gate do not toggle. The
block fell by 6.04 mW, to 34.06 mW.

Clock tree
----------

The register tree clustered its sinks within 60 um, which left many leaves of
few sinks and the buffers that balance and repeat between them. Clusters of
up to 150 um at a 0.15 ns slew target (floorplan document, section Clock
tree) fill the leaves up to the fanout of 8 that sign-off holds every net to:
393 of the 712 register leaves now have 8 sinks. The tree fell from 1,502 to
947 buffers and from 7.02 to 5.88 mW, and the block to 32.92 mW. Between the
gates and the tree the FIFO storage became a packed array again (commit
a995311), which changes no function and no register.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (flow's final report)
     - ``clk_core`` skew, slow
     - SRAM lead, slow / fast
   * - base, clusters of 60 um (2c71256)
     - +0.815 ns
     - 0.155 ns
     - 0.68 / 0.27 ns
   * - base, clusters of 150 um (db3115b)
     - +1.360 ns
     - 0.206 ns
     - 0.78 / 0.34 ns
   * - 60 fps grade, clusters of 60 um, read reuse only (8d6fe61)
     - +0.019 ns
     -
     - 1.28 / 0.51 ns
   * - 60 fps grade, clusters of 150 um (db3115b)
     - +0.148 ns
     -
     - 1.43 / 0.60 ns

Sign-off's electrical, slack, clocks, corners and parasitics checks passed on
both layouts of commit db3115b (``--only`` runs). The SRAM lead grew, since
the fuller leaves put the registers later while the SRAM branch is unchanged,
so the grade's SRAM read path keeps its time.

Sizing recovery
---------------

The goal of 50 mW was met with 17 mW to spare after the first measure, so no
sizing recovery stage was written, and the two ECO revisions' cones keep the
slack that the flow gives them (DR-23).

Clock arrivals in the metal-only ECO
------------------------------------

Release 1.2's metal-only ECO moved the clock arrivals by up to 19.9 ps with no
clock wire moved. ``make metal-eco-coupling`` (``tests/clock_coupling.py``)
now compares the extracted coupling of every clock net between the base and
the revision and names the nets that it gained it from. On the ECO rebuilt on
commit db3115b, 58 of 1,034 clock nets gained coupling, 110 fF in all, and
every large gain comes from a rerouted net::

    clknet_leaf_11_clk_core                     12.55  invalid_code_cost_6 (changed) +12.57
    clknet_2_1__f_clk_out                       12.31  invalid_code_cost_6 (changed) +7.92, u_refine.result_disp[3] (changed) +3.30
    clknet_leaf_129_clk_core                     5.80  invalid_code_cost_7 (changed) +4.73, u_refine.result_disp[7] (changed) +1.09
    clknet_2_0__f__00678_                        5.47  u_input.config_write (changed) +9.71
    clknet_7_0__f_clk_core                       5.15  u_input.config_write (changed) +5.36, u_input.config_data[0] (changed) +3.11

The rerouted wires run on the next track beside these clock wires: 58 um of
Metal5 at 0.42 um pitch for ``invalid_code_cost_6`` along
``clknet_leaf_11_clk_core``, 87 um of Metal4 at 0.48 um for
``u_input.config_write`` along ``clknet_2_0__f__00678_``. None of these clock
nets has a non-default rule: only the 28 trunk nets of the tree carry one, and
the held route already keeps their spacing along their wires. The cause is
therefore not the non-default spacing at wire ends, but new wires at the
layer's spacing beside leaf and branch nets that never had more. The largest
arrival change is +27.45 ps (slow) and +9.35 ps (fast) at ``clk_core``
registers and +7.75 ps at ``clk_out`` (``make metal-eco-clocks``), within
sign-off's clock checks.

A trial held every clock wire, leaves included, to the tree's rule: the held
route put routing blockages beside every clock wire out to the rule's spacing.
On the base of commit 8d6fe61 it cut the coupling gained from 126.6 to
36.4 fF (largest gain from one net 25.6 to 6.1 fF), but the detours left an
antenna fault on the cross-die net ``invalid_code_code_far``. On the gated
base it left three antenna faults (``invalid_code_cost_7``,
``u_input.config_address[0]`` and one more), which the final stage now stops
on. Mending them needs island diodes connected by the ECO script, which was
not written, so the held route keeps the layer's spacing beside clock nets
without a rule, and the arrival change stands as measured.
