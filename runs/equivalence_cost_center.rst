Sign-off RTL check of the cost sums
===================================

Sign-off's RTL check proves the final netlist against the RTL register by
register. A compare point that its prover cannot decide rests on 64 random
runs of 20,000 cycles instead. In the base's release run, 175 of 16,444
points were left that way. The points file of the base's most recent whole
sign-off, which gives the same 175, lists more than the center cost sum:

.. list-table::
   :header-rows: 1

   * - register (next state)
     - bits undecided
   * - ``u_cost.group_cost``
     - 99
   * - ``u_cost.cost_minus``, ``u_cost.cost_center``, ``u_cost.cost_plus``
     - 15, 15, 16
   * - ``u_cost.weight_sum``, ``u_cost.first_cost``
     - 7, 2
   * - ``u_refine.fit_remainder``, ``u_refine.fit_high``, ``u_refine.fit_saturated``
     - 19, 1, 1

Cause
-----

The check was run on the 60 fps grade's synthesized netlist
(``constraints/dru_60fps_func.sdc``, 6.313 ns), which is byte for byte the
grade's own, in ``build/eq/g60`` at commit 07aae58 with the default setting.
The check needs a database, so the netlist was taken through the floorplan
stage alone, which places macros and pins and adds no cell. A scratch copy of
``signoff/dru_60fps.toml`` pointed ``synth`` and ``def`` at these files, and
``signoff run ... --only rtl`` gave::

    PASS  rtl          7 of 7 items passed, 231 s
        note: not a full proof: 79 of 16444 compare points rest on 20000 random cycles
        (u_cost.group_cost[10], u_cost.group_cost[11], u_cost.group_cost[12] and 76 more)

The 79 points are 78 bits of ``u_cost.group_cost`` and
``u_refine.fit_saturated``. On this netlist the totals, ``weight_sum`` and
the divider's remainder are proved. The log gives no reason for each point,
which the points file marks as ``undecided``. It keeps the prover's command,
a SAT sweep with a limit of 3,000 conflicts and no hints::

    &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; &put; write_cex abc.cases

Each ``group_cost`` word is the sum of six products of a 4-bit weight and an
8-bit truncated difference. Synthesis builds every group sum as one 15-bit
operator, in which the six products, formed in radix-4 digits, feed one
adder tree with a single carry network (the synthesis operator report). The
check reads the RTL by flattening it and then gathering the six products and
five additions into one multiply-accumulate cell (its reading script is kept
beside the log). The two trees share no inner node, so the sweep finds no
intermediate equivalence, and every upper bit of the sum is left as one deep
miter that the conflict limit stops. The four-row totals lie near the same
limit. They are proved on this netlist, but were not on the base's final
netlist, which comes from the 118.8 MHz synthesis and the layout's repair.

The project's own check, ``make equiv-synth`` on the same netlist, proves it
equivalent, with all 2,529 compare points of the reference compared and
none open. It is guided by the inner stages that synthesis writes, which
sign-off does not take.

Change tried
------------

``make ... synth SYNTH_KEEP=dru_cost`` (commit 07aae58) keeps the border of
the cost unit through synthesis. The module is built in place with the
timing of the whole design, and no logic crosses its ports. The RTL is
unchanged, so the testbench was not rerun. The default leaves
``SYNTH_KEEP`` empty, and the base, ECO and 60 fps netlists synthesized in
``build/eq`` before and after the change have the same md5 sums
(``46fb96cc``, ``8968f37b`` and ``10c0e86f``).

Result
------

The kept border does not help. The RTL check gives the same 79 points, the
same list line for line, and synthesis still builds each group sum as one
radix-4 operator. The group sums run from the tap registers to the group
registers, both inside ``dru_cost``, so a border at the module's ports cuts
none of their cones, and the check flattens the netlist before comparing
anyway. A border inside the sum, at the products for example, would need an
RTL patch, and it would still not help: the check's reading flattens the
RTL before it gathers products and sums, so the reference gets no node at
the border to match. This was seen on a small example of three product
modules passed through the same reading steps, which gathered all three
products into one cell.

.. list-table::
   :header-rows: 1

   * - 60 fps synthesis
     - flat (``build/eq/g60``)
     - cost unit kept (``build/eq/g60_keep``)
   * - RTL check, points on random cycles
     - 79 of 16,444
     - 79 of 16,444
   * - RTL check, register next states proved
     - 4,612 of 4,691
     - 4,612 of 4,691
   * - RTL check, random runs
     - no difference
     - no difference
   * - ``make equiv-synth``
     - equivalent
     - equivalent
   * - cells
     - 33,656
     - 33,882
   * - registers
     - 4,693
     - 4,695
   * - area (um2, macros included)
     - 1,449,432
     - 1,451,474
   * - worst setup slack, ideal clocks (``paths.txt``)
     - -1.083 ns
     - -1.117 ns
   * - worst setup slack, layout estimate (``estimate.txt``)
     - -0.023 ns
     - -0.023 ns

The kept border costs 226 cells (0.7%) and 0.034 ns of ideal-clock slack.
The two extra registers are ``u_config.ring_shift[7:6]``, which the flat
build removes and which stay as drivers of the kept module's port. The 60
fps grade keeps its flat synthesis.

On the routed netlists the count is higher again. The whole sign-offs of
the flow of a66e26b (the run of the 1.1 release candidate) left 172 of
16,444 points of the base, 173 of 16,435 of the ECO revision and 175 of
16,444 of the 60 fps grade on random cycles, each list led by
``u_cost.cost_center``, with no difference found. The layout's repair
resizes and buffers the cost sums, and the prover then meets the same limit
on the totals as on the base's release netlist. The 79 points above hold for
the floorplan netlist only.

Not run: layout past the floorplan for the kept netlist, its gate-level
testbench runs, and any other sign-off check on either netlist. The refine
point ``u_refine.fit_saturated`` was not looked into.
