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

Release 2.2 adds a wide-line derivative for a further product of the family,
whose sensors have lines of up to 4,096 pixels at the same pixel clock. The
derivative `dru_wide` is the same RTL elaborated for the wider line (the
define `DRU_WIDE_LINES`), with 1024x32 left and winner rows and 512x64 right
rows, every target of the base, and a floorplan of its own in a die of
2,489.28 x 1,678.32 um (specification, floorplan document and run record,
sections Wide-line derivative). A delay cell ahead of the register tree
plans the lead of the SRAM branch for the 1024x32 read, which leaves 0.92 ns
after the macro's access. `dru_wide_eco` is the edge-replication ECO, made
by the same script on the derivative's routed database. The six released
revisions are unchanged: their synthesized netlists equal release 2.1's
checksums, and their floorplan and final DEFs and GDS layers compare equal
with release 2.1's (`make release-compare`).

![wide-line derivative](doc/images/routed_wide.png)

The figures below come from the release run of commit 6195d4a in a fresh
clone with an empty build folder (run record Release 2.2): `make -j3 -k
signoff` with `--record`, whose figures are in runs/signoff.csv, then
`signoff run --release` for each revision, and the targets reports and the
project's scripts on the same layouts. The six released revisions' figures
equal release 2.1's, since their layouts do.

| target | requirement | base revision | edge-replication ECO | 60 fps grade | metal-only ECO | compact derivative | compact ECO |
|---|---|---|---|---|---|---|---|
| `clk_core` setup, slow corner with OCV | met | +1.129 ns at 8.417 ns | +0.576 ns at 8.417 ns | +0.234 ns at 6.313 ns | +1.129 ns at 8.417 ns | +0.802 ns at 8.417 ns | +0.832 ns at 8.417 ns |
| hold, slow and fast corners, both modes | met | +0.127 ns | +0.127 ns | +0.138 ns | +0.127 ns | +0.130 ns | +0.130 ns |
| `clk_out` 10 ns and scan shift 40 ns | met | met | met | met | met | met | met |
| line rate, 1,280-pixel line | at most 3,200 cycles | 2,720 | 2,720 (bench; sign-off takes no figure from a failing run) | 2,720 | 2,720 | 2,720 | 2,720 (bench) |
| latency | at most 36 cycles | 28 | rows 0 to H-3: 28; rows H-2 and H-1 over 36 (open, DR-3) | 30 | 28 | 28 | as the edge-replication ECO (open, DR-3) |
| power on the workload, typical corner | at most 50 mW | 33.86 mW | not measured (needs a passing workload) | 44.02 mW | 33.88 mW | 33.31 mW | not measured |
| peak power, full-rate stimulus, typical corner | | 67.82 mW (`make peak-power`) | | | | 67.20 mW (`make compact-peak-power`) | |
| static IR drop, workload / peak | 3% per rail | 0.043% VDD, 0.048% VSS / 0.076% VDD, 0.072% VSS | not measured | 0.075% VDD, 0.058% VSS (workload) | 0.043% VDD, 0.048% VSS (workload) | 0.13% VDD, 0.19% VSS / 0.264% VDD, 0.256% VSS | not measured |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |
| size, cells in the floorplan | about 33,500 at a window of 5 | 32,800 | the base's | 32,859 | the base's | 32,800 (the base's netlist) | the derivative's |
| utilization at start and at the end | base 52% at start; derivative the slot | 51.8%, 57.5% | frozen, 57.5% | 51.9%, 57.2% | frozen, 57.5% | 65.7%, 72.4% | frozen |
| SRAM lead over the registers, slow / fast, mean | kept for the grade's read path | 0.75 / 0.32 ns | 0.75 / 0.32 ns | 1.43 / 0.60 ns | 0.75 / 0.32 ns | 0.31 / 0.12 ns | 0.32 / 0.12 ns |
| clock tree, register insertion delay slow / fast, mean | | 1.714 / 0.756 ns | 1.712 / 0.753 ns | 2.247 / 0.967 ns | 1.714 / 0.756 ns | 1.438 / 0.610 ns | 1.441 / 0.611 ns |
| spare cells | 1 to 2% of the cells | 42 islands, 766 cells (1.81%), worst 167 um | the base's | 42 islands | 33 used | 27 islands, 445 cells (1.09%), worst 242 um | the derivative's |
| ECO cells added or moved | at most 300 | | 190 added, 0 moved (76 removed), 569 nets rerouted | | 0 added, moved, resized or removed; 110 nets rerouted, masks Metal1 to Metal5 and Via1 to Via4 | | 197 added, 0 moved (79 removed) |
| outline | base about 1.5:1, held since release 1.2; derivative the slot | die 2,076.00 x 1,402.38 um, core 1.497:1 | frozen | the base's | frozen | die 1,860.00 x 1,239.84 um (2,306,102 um2) | frozen |

The wide-line derivative and its ECO, from the same release run:

| target | requirement | wide-line derivative | wide-line ECO |
|---|---|---|---|
| `clk_core` setup, slow corner with OCV | met | +1.315 ns at 8.417 ns | +1.314 ns at 8.417 ns |
| hold, slow and fast corners, both modes | met | +0.132 ns | +0.114 ns |
| `clk_out` 10 ns and scan shift 40 ns | met | met | met |
| line rate, 4,096-pixel line | at most 2.5 cycles a pixel | 8,704 cycles (2.125 a pixel) | 8,704 cycles (bench) |
| latency | at most 36 cycles | 28 | rows 0 to H-3: 28; rows H-2 and H-1 up to 8,729 and 16,921 (open, DR-3) |
| power on the workload, typical corner | at most 50 mW | 35.48 mW | not measured (needs a passing workload) |
| peak power, full-rate stimulus, typical corner | | 79.08 mW (`make wide-peak-power`) | |
| static IR drop, workload / peak | 3% per rail | 0.043% VDD, 0.066% VSS / 0.064% VDD, 0.081% VSS | not measured |
| DRC, LVS, antennas | clean | clean | clean |
| size, cells in the floorplan | at most 68,000 | 32,775 | the derivative's |
| utilization at start and at the end | 52% at start, 1.5:1 | 51.9%, 55.6% (core 1.497:1) | frozen |
| SRAM lead over the registers, slow / fast, mean | between the bounds of the read, input hold and input setup | 1.44 / 0.58 ns | 1.44 / 0.58 ns |
| worst left / winner read, slow corner | met | +1.472 / +1.465 ns | |
| clock tree, register insertion delay slow / fast, mean | | 2.297 / 0.987 ns | 2.298 / 0.987 ns |
| spare cells | 1 to 2% of the cells | 49 islands, 803 cells (1.95%), worst 206 um | the derivative's |
| ECO cells added or moved | at most 300 | | 209 added, 0 moved (81 removed) |
| outline | 1.5:1 at 52% | die 2,489.28 x 1,678.32 um (4,177,808 um2) | frozen |

The peak figures come from `make wide-peak-power` on the routed layout. The
derivative's workload is six 4,096-pixel lines with no idle records.

Release 2.0 recovered the base's power from 63.51 mW to 33.86 mW on the
workload with the function, ports and outline unchanged (run record Power
recovery): read reuse in the right rows (-23.41 mW), clock gates (-6.04 mW),
a clock tree with full leaves (-1.14 mW), and the cost unit built apart in
synthesis so that sign-off proves both ECO revisions (+0.94 mW).

## Status

Release 2.2 is tag `v2.2`. Its layouts were built from a fresh clone of
commit 6195d4a; the commits after it up to the tag add the run record, the
recorded figures, documents and one change to the order of the 60 fps
grade's sign-off under `make -j` (run record Release 2.2). Under `signoff
run --release` the base revision, the 60 fps grade, the metal-only ECO, the
compact derivative and the wide-line derivative end in SIGNOFF PASS, and the
three edge-replication ECOs in SIGNOFF FAIL on exactly their listed items.
Release 2.1 is tag `v2.1` (layouts from commit d23ca1a), release 2.0 is
`v2.0` (928a1d0), release 1.2 is `v1.2` (e525d7f), release 1.1 is `v1.1`
(1950d16) and release 1.0 is `v1.0` (9ca3e9b). To build an earlier release
again, clone the repository, `git checkout v2.1` (or the other tag) in the
clone, link or make its own empty `build/`, and run `make -j3 -k signoff` as
its run record describes; it needs the same tools.

The wide-line derivative is chosen by its design description
(designs/dru_wide.json), which passes the define `DRU_WIDE_LINES` and names
its SRAM wrappers; no unit is copied. The scripts that changed for it keep
the base's path as it was and are listed in the run record Wide-line
derivative, section Scripts changed for the derivative. Its edge-replication
revision, `dru_wide_eco`, needed 32,768 random patterns in the ECO script,
where the base's 16,384 let it reuse a base net that differs on reuse hits
(section Edge-replication ECO of that record).

The compact derivative changes no RTL, constraint or netlist. The scripts
that changed for it keep the base's path as it was, and are listed in the run
record Compact derivative, section Scripts changed for the derivative. The
peak script now reads the cells' supply pins as their metal on the rail, and
reads the base's peak drop as 0.076% / 0.072% where the release 2.0 notes
gave sign-off's lower reading (run record Peak power, section Drop against
sign-off).

Open items, each with its reason in signoff/pending or below:

- The three edge-replication ECOs' rows H-2 and H-1 miss the 36-cycle
  latency in raster order (DR-3), so their bench, coverage, mutants, netlist
  simulation, power, drop and the goals that need them are open.
- The metal-only ECO moves clock arrivals by up to 30 ps (slow) where
  rerouted nets run on the next track beside leaf and branch clock nets that
  have no non-default rule; holding every clock wire to the tree's spacing
  cut the coupling by two thirds but left antenna faults that need island
  diodes (run record Power recovery, section Clock arrivals in the metal-only
  ECO).

Known weaknesses: no run clears the read reuse tag by reset alone, since
every frame writes word 0 of rows 0 and 1 before its first launch (run record
Read reuse checker bench); sign-off's static drop reads about a third
under the peak script's on the same layout and power, because its solver
counts the cells' supply pin stubs as grid metal (run record Peak power,
section Drop against sign-off); the peak is measured at the typical corner
without glitches; sign-off's RTL-to-netlist check rests 172 to 180 points of
the cost unit on random runs rather than a proof (run
record Sign-off RTL check of the cost sums); its DRC does not check density;
the fast corner's SRAM timing is the kit's -55 C view; three mutants survive
the testbench, each with an argument rather than a test (verification plan,
section Surviving mutants); the spare islands put the worst spare up to
167 um from a register in the base and 242 um in the derivative, over the
150 um aimed at; the three configuration clock gates also open during reset,
so that a simulator that starts in reset still loads the defaults; building
the cost unit apart costs 0.94 mW and 0.23 ns of the base's setup slack; the
derivative's gaps beside W0 hold no rows, since no supply stripe crosses
them, and its SRAM lead is 0.31 ns at the slow corner against the base's
0.75 ns; the channel of R4 and W1 in the derivative has no keep-out at its
mouth and carries 63% of its usable tracks there; the wide-line
derivative's worst spare is 206 um from a register; the ECO script finds
changed registers and reusable nets on random values, so a difference that
shows on fewer patterns than it simulates is missed, which only sign-off's
equivalence check then finds; the wide derivative's peak power was measured
once, before the release run, on the same final DEF; release 2.1's layouts
for the release compare were rebuilt from its tag, since its own run's files
are gone.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the read reuse checker bench
and its self-test, synthesis, the layout flow through placement, the window
select check, the floorplan check, the check of the floorplan document's
tables against the floorplan DEF, the early
constraint check, the equivalence of the placed netlist with the RTL, the
four-state reset check and the scan shift simulation, and it places the
60 fps grade and runs its floorplan and early checks, and it synthesizes the
compact derivative, compares its netlist with the base's byte for byte, places
it and runs its floorplan, table and early checks, and it places the wide-line
derivative and runs the same checks (`make ci-wide`). Last it synthesizes the six
released revisions and holds each netlist to the md5 recorded from release
2.1 in tests/netlist_checksums.txt (`make check-netlists`, with a self-test in
which a netlist from a changed RTL fails), and it runs the wide-line
derivative's own testbench, coverage and mutant checks and the self-test of
its line rate rule (`make ci-wide-bench`). From an empty build folder it
takes about 8 to 17 minutes, to which the wide-line derivative's checks add
about 3. `make signoff` builds the six revisions and the wide-line derivative
to GDS and their hand-off views (`make views`, `make eco-views`,
`make 60fps-views`, `make metal-eco-views`, `make compact-views`,
`make compact-eco-views`, `make wide-views`), runs the whole sign-off of
each, and then the project's own scripts on all six: the targets report,
the reset check and the scan shift of each final netlist, the edge-replication
ECO's grid comparison, and for the metal-only ECO the held-wiring compare,
the mask layers, the clock arrivals and the clock nets' coupling against the
base. `make peak-power` measures the base's peak power and its static drop
on the full-rate stimulus (about 20 minutes, outside CI),
`make peak-drop-agreement` solves the grid at sign-off's own instance power
from `build/signoff/dru` and holds the script to sign-off's drop, and
`make gate-rates` lists the clock gates with their enable rates on the
workload. `make -j4 signoff`
runs the four sign-offs side by side. Every target of the 60 fps grade is
`make 60fps-TARGET`, built in `build/dru_60fps`, the metal-only ECO's
targets are `make metal-eco-*`, built in `build/dru_metal_eco`, and the
compact derivative's and its ECO's are `make compact-TARGET` and `make
compact-eco-*`, built in `build/dru_compact` and `build/dru_compact_eco`.
`make release-compare RELEASE_DIR=FOLDER` compares the four released
revisions' DEFs and GDS with an earlier release run's build folder.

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
