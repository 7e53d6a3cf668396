# Zipaquira-DRU

The disparity refinement unit of an automotive stereo-vision processor. It
takes the disparity matcher's rectified left and right pixels with one
integer winner disparity for each pixel, recomputes adaptive-support-weight
costs at the winner and both neighbors over a 5-row window, checks the
winner, fits a subpixel offset and corrects it against pixel locking, and
returns a 7.4 fixed-point disparity, a valid bit and a normalized cost for
every pixel. It is one flat block, `dru`, in IHP SG13G2 with eleven SRAMs,
at 118.8 MHz for a 1280x800 stereo pair at 45 fps.

![routed design](doc/images/routed.png)

## Targets and results

Release 1.2 adds spare cells to every placed layout and a fourth revision,
`dru_metal_eco`, made from the routed base on metal and via layers alone.
The figures below come from the release 1.2 run of commit e525d7f (tag
`v1.2`): a fresh clone with an empty build folder, the four layouts and
their views built, then the whole sign-off of each revision with `--release`
in `make -j4 -k signoff SIGNOFF_FLAGS=--release`, and the project's own
scripts (run record Release 1.2 run). Its layouts and sign-off figures equal
those of the whole sign-off runs recorded in runs/signoff.csv. The targets
report and the bench give the rest. The 60 fps grade's layout is drawn in the
integration notes.

| target | requirement | base revision | edge-replication ECO | 60 fps grade | metal-only ECO |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner with OCV | met | +1.435 ns at 8.417 ns | +1.433 ns at 8.417 ns | +0.089 ns at 6.313 ns | +1.436 ns at 8.417 ns |
| hold, slow and fast corners, both modes | met | +0.117 ns | +0.117 ns | +0.131 ns | +0.117 ns |
| `clk_out` 10 ns and scan shift 40 ns | met | met | met | met | met |
| matcher link | 65% of the period | 5.47 ns, met | 5.47 ns, met | 4.104 ns, met | 5.47 ns, met |
| Gray pointer bits, bound of one `clk_core` period | within one period | worst 0.915 ns, spread 0.126 ns | | worst 0.840 ns, spread 0.044 ns | worst 0.916 ns, spread 0.128 ns |
| line rate, 1,280-pixel line | at most 3,200 cycles | 2,720 | 2,720 (bench; sign-off takes no figure from a failing run) | 2,720 | 2,720 |
| latency | at most 36 cycles | 28 | rows 0 to H-3: 28; row H-2: 2,745; row H-1: 5,305 (open, DR-3) | 30 | 28 |
| static IR drop | 3% per rail | 0.036% VDD, 0.043% VSS | not measured (needs a passing workload) | 0.075% VDD, 0.093% VSS | 0.036% VDD, 0.043% VSS |
| power on the workload | | 63.51 mW | not measured | 85.44 mW | 63.53 mW |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| size | about 31,000 cells (corrected plan 33,500 at a window of 5) | 33,494 cells | 33,438 cells | 33,645 cells | the base's cells, 33 spares rewired |
| utilization at start and at the end | | 51.9%, 57.4% | frozen, 57.4% | 52.0%, 57.5% | frozen, 57.4% |
| SRAM lead over the registers, slow / fast, mean | | 0.64 / 0.26 ns | 0.64 / 0.26 ns | 1.36 / 0.56 ns | 0.64 / 0.26 ns |
| spare cells | 1 to 2% of the cells | 42 islands, 766 cells (1.80% of the final cells, 1.24% in gates and flops) | the base's | 42 islands, 766 cells (1.79%) | 33 used, 733 left |
| spare cost against release 1.1 | | +0.1 points of utilization, setup +0.559 ns, +0.52 mW | | +0.3 points, setup +0.003 ns, +0.65 mW | |
| ECO cells added or moved | at most 300 | | 174 added, 0 moved (68 removed) | | 0 added, 0 moved, 0 resized, 0 removed |
| masks changed | | | | | Metal1 to Metal5, Via1 to Via4 (9 layers) |
| nets rerouted | only the change's | | 389 (incremental route) | | 98 of the 100 listed |
| frozen ports, pins, clock tree, placement, outline, grid | unchanged | | unchanged (frozen check, grid comparison) | ports, pins and outline of the base (frozen check) | base layers, ports, pins, pin order, outline, clock tree, TopVia1 and TopMetal1 (frozen check) |
| outline | about 1.5:1, 52% at start | die 2,076.00 x 1,402.38 um (2,911,341 um2), core 1.497:1 | frozen | the base's | frozen |

## Status

Release 1.2 is commit e525d7f, tagged `v1.2`. In its release run the base
revision, the 60 fps grade and the metal-only ECO ended in SIGNOFF PASS with
`--release`, and are signed off. The edge-replication ECO failed on exactly
its listed items. Release 1.1 is commit 1950d16 (tag `v1.1`) and release 1.0
is commit 9ca3e9b (tag `v1.0`). The project's own scripts pass on all four
final netlists and databases: scan shift through all eight chains, the
four-state reset check, the targets report, the hand-off views check, for the
edge-replication ECO the grid comparison with the base, and for the
metal-only ECO the held-wiring compare, the mask layers and the clock
arrivals against the base.

Every placed layout now carries 42 islands of spare cells on a grid of about
230 um, placed by a stage of their own before global placement
(specification, section Floorplan and spare cells; run record Spare cells in
the base and the 60 fps grade). Each island holds a scan flop, 2-input NAND,
NOR, AND and OR gates, an inverter, a strong buffer, a MUX2, an XOR2, an
AOI21, tie cells and unconnected antenna diodes, and the corridor and output
islands hold more. A spare of every kind lies within 167 um of every
`clk_core` register and within 172 um of every `clk_out` register (targets
report). The 60 fps grade holds its period with the base's spare plan, at its
placement density of 0.42, and its global route has no overflow, so nothing
was changed at the Metal5 straps.

The metal-only ECO `dru_metal_eco` adds the `invalid_code` register at 0x34,
which sends every invalid result with disparity 0 and cost 255 (interface
document, section Configuration). A script on the routed base connects 33
spare cells and existing nets, routes only the 100 nets that change with
every other net held as built, and splices their wires back (run record
Metal-only ECO). Sign-off's frozen check holds its base layers, ports, pins,
pin order, outline, clock tree and the grid's TopVia1 and TopMetal1 to the
base's, and it is proved equivalent to the patched RTL. Its masks differ on
Metal1 to Metal5 and Via1 to Via4 only. The clock arrivals at its registers
moved by up to 19.9 ps at the slow corner where new wires run beside clock
nets, although no clock wire moved.

The edge-replication ECO is built as a patch in eco/ and a script on the
routed base database, rebuilt on the base with spare cells (174 cells added,
0 moved, 68 removed). It is equivalent to the patched RTL and passes the
frozen, slack, electrical, routing, DRC and LVS checks, but it is not signed
off. In raster order rows H-2 and H-1 cannot leave within 36 cycles of their
windows' last pixel: at the frozen ports no schedule brings them under 1,276
and 2,798 cycles, and this design measures 2,745 and 5,305 (specification,
section Latency of the last two rows in the ECO revision). Six bench runs
fail on it on the RTL and on both netlists, and coverage, mutants, power and
drop need those runs to pass. Each item stands in signoff/pending with its
figure.

The testbench left the lock for this release. A frame of short lines added to
the `edges` run kills mutant 109. Mutants 8, 31, 100, 108 and 112 still
survive, and the verification plan gives for each the argument why no port
shows it (section Surviving mutants).

RTL freeze is declared at commit 1c8bbbd. From there on an RTL change needs
a reason from a report, a review or a failing test. The metal-only ECO's RTL
change is a patch in eco/, as the edge replication's is.

In the locked limits, `cells` (62,000) is the setting against which
sign-off caps synthesis at 1.5 times. It is set at twice the estimate on
purpose, to leave room for synthesis settings, and is not the size target.
The size target is the specification's, about 31,000 cells, corrected to
about 33,500 at a window of 5 columns, and the targets report measures it.

Known weaknesses: sign-off's RTL-to-netlist check rests 172 to 175 of
16,444 compare points (the cost unit's sums) on 20,000 random cycles rather
than a proof (run record Sign-off RTL check of the cost sums); its DRC does
not check density; the fast corner's SRAM timing is the kit's -55 C view;
five mutants survive the testbench, each with an argument rather than a
test, and the kill of mutant 109 rests on the timing of an input gap; the
flow's final setup slack reads up to 0.11 ns under sign-off's on nets with
much coupling; the 60 fps grade meets the period with 89 ps to spare; the
metal-only ECO's clock arrivals moved by up to 19.9 ps, whose cause was not
traced past the leaf nets; its held route keeps a clock wire's non-default
spacing from new wires only along the wire, not at its ends (two places in
the trial of the method); the spare islands put the worst spare 167 to
172 um from a register, over the 150 um aimed at, to hold the count near
1.5% of the cells.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout flow
through placement, the window select check, the floorplan check, the early
constraint check, the equivalence of the placed netlist with the RTL, the
four-state reset check and the scan shift simulation, and it places the
60 fps grade and runs its floorplan and early checks. From an empty build
folder it takes about 6 to 11 minutes. `make signoff` builds the four revisions
to GDS and their hand-off views (`make views`, `make eco-views`,
`make 60fps-views`, `make metal-eco-views`), runs the whole sign-off of
each, and then the project's own scripts on all four: the targets report,
the reset check and the scan shift of each final netlist, the edge-replication
ECO's grid comparison, and for the metal-only ECO the held-wiring compare,
the mask layers and the clock arrivals against the base. `make -j4 signoff`
runs the four sign-offs side by side. Every target of the 60 fps grade is
`make 60fps-TARGET`, built in `build/dru_60fps`, and the metal-only ECO's
targets are `make metal-eco-*`, built in `build/dru_metal_eco`.

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst
(tools/ holds everything that names them), OpenROAD, KLayout and the IHP
SG13G2 PDK with its SRAMs. The build folder is `build/`. A developer may
link it to a cache folder by hand; CI makes its own empty one in the clean
checkout.

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbenches |
| model/ | reference model and its self-check |
| tests/ | case generator, generated cases, check scripts |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout stages and settings |
| tools/ | everything that names the tools |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, floorplan, verification plan, design review |
| eco/, designs/ | the ECO revisions' patches and design descriptions |
| runs/ | run table and run records |
