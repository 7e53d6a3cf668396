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

Figures come from the release 1.0 run of commit 9ca3e9b (tag `v1.0`): a
fresh clone with an empty build folder, `make -j2 signoff`, then
`signoff run signoff/dru.toml --release` and the same for the ECO revision
(runs/release_1_0.rst). Its sign-off figures and final layouts are equal to
those of the closure runs of commit 55e4c96 (runs/signoff_closure.rst), and
the base figures are recorded in runs/signoff.csv. The targets report and
the bench give the rest.

| target | requirement | base revision | ECO revision |
|---|---|---|---|
| `clk_core` 8.417 ns, setup, slow corner with OCV | met | +1.481 ns | +1.480 ns |
| hold, slow and fast corners, both modes | met | +0.132 ns | +0.132 ns |
| `clk_out` 10 ns and scan shift 40 ns | met | met (slack check passed) | met |
| matcher link 5.47 ns, output link 4.5 ns | met | met, port registers within 66 ps of the mean | met, within 66 ps |
| Gray pointer bits, bound 8.417 ns | within one period | worst 0.898 ns, spread 0.110 ns (targets report) | same |
| line rate, 1,280-pixel line | at most 3,200 cycles | 2,720 | 2,720 (bench; sign-off takes no figure from a failing run) |
| latency | at most 36 cycles | 28 | rows 0 to H-3: 28; row H-2: 2,745; row H-1: 5,305 (open, DR-3) |
| static IR drop | 3% per rail | 0.059% VDD, 0.058% VSS | not measured (needs a passing workload) |
| power on the workload | | 62.7 mW | not measured |
| DRC, LVS, antennas | clean | clean | clean |
| size | about 31,000 cells (corrected plan 33,500 at a window of 5) | 33,494 cells | 33,438 cells |
| ECO cells added or moved | at most 300 | | 174 added, 0 moved (68 removed) |
| frozen ports, pins, clock tree, placement, outline, grid | unchanged | | unchanged (frozen check, grid comparison) |
| outline | about 1.5:1, 52% at start | die 2,076.00 x 1,402.38 um (2,911,341 um2), core 1.497:1, 51.9% at start, 57.1% at the end | frozen |

## Status

Release 1.0 is commit 9ca3e9b, tagged `v1.0`. In its release run the base
revision ended in SIGNOFF PASS both in `make signoff` and with `--release`
(30 checks passed; frozen, rebuilt, levels and faults not applicable),
with the outline goal of the locked limits. The base revision is signed
off. The project's own scripts pass on both revisions' final netlists and
databases: scan shift through all eight chains, the four-state reset check,
the targets report, the hand-off views check, and for the ECO the grid
comparison with the base. Both revisions' hand-off views (GDS, LEF, netlist,
Liberty and SPEF at three corners, self-contained SDC of each mode) are
built by `make views` and `make eco-views`, and doc/integration.rst gives the
chip what it needs to use them.

The ECO revision (edge replication) is built as a patch in eco/ and a script
on the routed base database. It is equivalent to the patched RTL and passes
the frozen, slack, electrical, routing, DRC and LVS checks, but it is not
signed off. In raster order rows H-2 and H-1 cannot leave within 36 cycles
of their windows' last pixel: at the frozen ports no schedule brings them
under 1,276 and 2,798 cycles, and this design measures 2,745 and 5,305
(specification, section Latency of the last two rows in the ECO revision).
Six bench runs fail on it on the RTL and on both netlists, and coverage,
mutants, power and drop need those runs to pass. Each item stands in
signoff/pending with its figure. In the release run `make signoff` gave
SIGNOFF OPEN for the ECO revision (24 checks passed, nothing failing but
those items), and `--release` SIGNOFF FAIL, whose failing bars are exactly
those items.

RTL freeze is declared at commit 1c8bbbd. From there on an RTL change needs
a reason from a report, a review or a failing test.

In the locked limits, `cells` (62,000) is the setting against which
sign-off caps synthesis at 1.5 times. It is set at twice the estimate on
purpose, to leave room for synthesis settings, and is not the size target.
The size target is the specification's, about 31,000 cells, corrected to
about 33,500 at a window of 5 columns, and the targets report measures it.

Known weaknesses: sign-off's RTL-to-netlist check rests 175 of 16,444
compare points (the cost unit's center cost sums) on 20,000 random cycles
rather than a proof; its DRC does not check density; the fast corner's
SRAM timing is the kit's -55 C view; the SPEF views are alike at every
corner.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout flow
through placement, the window select check, the floorplan check, the early
constraint check, the equivalence of the placed netlist with the RTL, the
four-state reset check and the scan shift simulation. From an empty build
folder it takes about 5 minutes. `make signoff` builds both revisions to GDS
and their hand-off views (`make views`, `make eco-views`), runs the whole
sign-off of each, and runs the project's own scripts on both: the targets
report, the reset check and the scan shift of each final netlist, and the
ECO's grid comparison. `make -j2 signoff` runs the two sign-offs side by
side, in about an hour.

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
