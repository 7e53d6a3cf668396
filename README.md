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

![routed design of the 60 fps grade](doc/images/routed_60fps.png)

## Targets and results

Release 1.1 adds the 60 fps speed grade, `dru_60fps`, with `clk_core` at
158.4 MHz (6.313 ns) in the same outline and pins. Its layout is drawn at
the top of this page ([doc/images/routed_60fps.png](doc/images/routed_60fps.png)).
The figures below come from the release 1.1 run of commit 1950d16 (tag
`v1.1`): a fresh clone with an empty build folder, `make -j3 signoff`, then
`signoff run signoff/NAME.toml --release` for each revision (run record
Release 1.1 run). Its layouts and sign-off figures are equal to those of the
whole sign-off runs of the flow of a66e26b, which are recorded in
runs/signoff.csv. The targets report and the bench give the rest.

| target | requirement | base revision | ECO revision | 60 fps grade |
|---|---|---|---|---|
| `clk_core` setup, slow corner with OCV | met | +0.876 ns at 8.417 ns | +0.875 ns at 8.417 ns | +0.086 ns at 6.313 ns |
| hold, slow and fast corners, both modes | met | +0.120 ns | +0.120 ns | +0.141 ns |
| `clk_out` 10 ns and scan shift 40 ns | met | met | met | met |
| matcher link | 65% of the period | 5.47 ns, met | 5.47 ns, met | 4.104 ns, met |
| Gray pointer bits, bound of one `clk_core` period | within one period | worst 0.858 ns, spread 0.082 ns | same | worst 0.848 ns, spread 0.068 ns |
| line rate, 1,280-pixel line | at most 3,200 cycles | 2,720 | 2,720 (bench; sign-off takes no figure from a failing run) | 2,720 |
| latency | at most 36 cycles | 28 | rows 0 to H-3: 28; row H-2: 2,745; row H-1: 5,305 (open, DR-3) | 30 |
| static IR drop | 3% per rail | 0.065% VDD, 0.052% VSS | not measured (needs a passing workload) | 0.060% VDD, 0.056% VSS |
| power on the workload | | 63.0 mW | not measured | 84.8 mW |
| DRC, LVS, antennas | clean | clean | clean | clean |
| size | about 31,000 cells (corrected plan 33,500 at a window of 5) | 33,494 cells | 33,438 cells | 33,645 cells |
| utilization at start and at the end | | 51.9%, 57.3% | frozen, 57.3% | 52.0%, 57.2% |
| SRAM lead over the registers, slow / fast, mean | | 0.54 / 0.23 ns | 0.53 / 0.23 ns | 1.31 / 0.54 ns |
| ECO cells added or moved | at most 300 | | 173 added, 0 moved (71 removed) | |
| frozen ports, pins, clock tree, placement, outline, grid | unchanged | | unchanged (frozen check, grid comparison) | ports, pins and outline of the base (frozen check) |
| outline | about 1.5:1, 52% at start | die 2,076.00 x 1,402.38 um (2,911,341 um2), core 1.497:1 | frozen | the base's |

## Status

Release 1.1 is commit 1950d16, tagged `v1.1`. In its release run the base
revision and the 60 fps grade ended in SIGNOFF PASS both in `make signoff`
and with `--release` (30 and 31 checks passed), and are signed off. The ECO
revision ended in SIGNOFF OPEN in `make signoff` (24 checks passed), and its
`--release` run failed on exactly its listed items. Release 1.0 is commit
9ca3e9b, tagged `v1.0`. The project's own scripts pass on all three final netlists and
databases: scan shift through all eight chains, the four-state reset check,
the targets report, the hand-off views check, and for the ECO the grid
comparison with the base.

The flow changed for this release, so the base and ECO layouts moved and
were signed off again. Every stage now reads the platform's cell libraries,
which sign-off reads, and extraction takes the technology LEF's via
resistances and each corner's capacitance scale, as sign-off does (run
record Flow timing against sign-off on the cost unit). The flow's final slack now
lies up to about 0.11 ns under sign-off's instead of up to 0.27 ns over it.
Setup slack of the base fell from +1.481 to +0.876 ns at 8.417 ns, because
the layout repairs now see the longer via delays too, and power rose from
62.7 to 63.0 mW.

The 60 fps grade runs the release 1.0 RTL. It keeps the base's outline and
pins, and is synthesized at 6.313 ns. A delay cell at the root of the
register tree gives the SRAM reads 1.31 ns of lead at the slow corner, since
the 512x32 SRAM's read access is longer than the period, and placement runs
at a density of 0.42 (run record Closure of the 60 fps grade). Its budgets are in the
specification's clocking section, and what differs for the chip is in the
integration notes.

The ECO revision (edge replication) is built as a patch in eco/ and a script
on the routed base database. It is equivalent to the patched RTL and passes
the frozen, slack, electrical, routing, DRC and LVS checks, but it is not
signed off. In raster order rows H-2 and H-1 cannot leave within 36 cycles
of their windows' last pixel: at the frozen ports no schedule brings them
under 1,276 and 2,798 cycles, and this design measures 2,745 and 5,305
(specification, section Latency of the last two rows in the ECO revision).
Six bench runs fail on it on the RTL and on both netlists, and coverage,
mutants, power and drop need those runs to pass. Each item stands in
signoff/pending with its figure.

RTL freeze is declared at commit 1c8bbbd. From there on an RTL change needs
a reason from a report, a review or a failing test.

In the locked limits, `cells` (62,000) is the setting against which
sign-off caps synthesis at 1.5 times. It is set at twice the estimate on
purpose, to leave room for synthesis settings, and is not the size target.
The size target is the specification's, about 31,000 cells, corrected to
about 33,500 at a window of 5 columns, and the targets report measures it.

Known weaknesses: sign-off's RTL-to-netlist check rests 172 to 175 of
16,444 compare points (the cost unit's sums) on 20,000 random cycles rather
than a proof, and keeping the cost unit's border through synthesis did not
change that (run record Sign-off RTL check of the cost sums); its DRC does not check
density; the fast corner's SRAM timing is the kit's -55 C view; sign-off's
mutant check lists two mutants of every class and four control mutants that
no testbench run kills (doc/verification.rst, section Surviving mutants),
and the testbench is held as released; the flow's final setup slack reads
up to 0.11 ns under sign-off's on nets with much coupling; the 60 fps grade
meets the period with 86 ps to spare.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout flow
through placement, the window select check, the floorplan check, the early
constraint check, the equivalence of the placed netlist with the RTL, the
four-state reset check and the scan shift simulation, and it places the
60 fps grade and runs its floorplan and early checks. From an empty build
folder it takes about 6 minutes. `make signoff` builds the three revisions to
GDS and their hand-off views (`make views`, `make eco-views`,
`make 60fps-views`), runs the whole sign-off of each, and then the project's
own scripts on all three: the targets report, the reset check and the scan
shift of each final netlist, and the ECO's grid comparison. `make -j3
signoff` runs the three sign-offs side by side, in about an hour. Every
target of the 60 fps grade is `make 60fps-TARGET`, built in
`build/dru_60fps`.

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
| eco/, designs/ | the ECO revision's patches and design description |
| runs/ | run table and run records |
