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

Release 3.2 changes the 60 fps grade alone (run record Output stall latency
at the 60 fps grade). After an output stall that left the output FIFO full
when the completing pixel was accepted, the grade's latency came to 37 to 39
core cycles against the bound of 36, since its credits returned through
three read pointer stages and its write pointer was bounded only by a core
period. Its design description now passes `DRU_READ_POINTER_TWO_STAGES`,
which gives the read pointer synchronizer two stages, and its constraints
bound both Gray pointers by 1.5 ns. The count then gives 36, and the new
output stall testbench, which delays each pointer up to its bound, sees at
most 35 at both clocks where the grade as it was gives 38. The grade was laid
out again and is a new mask set. The other seven revisions keep their
netlists' checksums, their constraints and release 3.1's layouts.

Release 3.1 signs off the eight revisions against two checks that release
3.0's constraints left out (run record Output reset wait and scan_en
timing). After a short output reset the read side waits until the fifth
`clk_out` edge before it compares pointers, which leaves the output reset's
copy into the core and the cleared write pointer 6.332 ns together; the
functional constraints now bound them by 4.0 and 1.5 ns, and the targets
report sets both against that wait. The shift constraints now time
`scan_en` against every tester pin's 16 ns budget on both clocks, so capture
is timed as well as shift. The layouts are release 3.0's byte for byte
except three. In the wide-line derivative the copy ran through 2.9 ns of
delay cells that the scan shift repair had put on its branch (4.824 ns
against the new 4.0 ns bound); a new stage after scan shift took three of
them out (3.344 ns). Its edge-replication ECO was built again on it. In the
60 fps grade `scan_en` missed hold in scan shift by 5 ps, and the scan shift
stage repaired it (+0.183 ns). Those three are new mask sets.

Since release 3.0 every clock net of the eight revisions carries a
non-default rule of its class: double width and spacing (0.40 / 0.42 um)
from the roots down to the leaf buffers, the SRAM branch and the `clk_out`
tree, and double spacing on the leaves (floorplan document, section Clock
routing rules). The metal-only ECO moves register clock arrivals by at most
+4.82 ps (slow) and +1.70 ps (fast) against its base, and the three
edge-replication ECOs by at most +9.22 ps, all within the 10 ps bound
(`make metal-eco-clocks`, `make eco-clocks`). Release 3.0 changed neither
the design, its RTL nor the testbench.

![wide-line derivative](doc/images/routed_wide.png)

The 60 fps grade's column comes from the release 3.2 run: its layout of
commit 6e70d56, `signoff run --record` on it and `signoff run --release` at
commit 5bbee74, which holds the recorded figures (runs/signoff.csv), and
`make signoff-scripts-60fps`. The other figures below come from the release
3.1 run (run record Output reset wait and scan_en timing): the eight layouts
of commit 1d5ab2b, built from an empty build folder, `signoff run --record`
of the wide-line derivative, its ECO and the 60 fps grade and `signoff run
--only timing --record` of the other five, whose layouts are release 3.0's,
then `signoff run --release` for each revision at commit 781039d, and `make
-k signoff-scripts` on the same layouts. Peak power and its drop were not
measured again and are release 2.2's.

| target | requirement | base revision | edge-replication ECO | 60 fps grade | metal-only ECO | compact derivative | compact ECO |
|---|---|---|---|---|---|---|---|
| setup, slow corner with OCV, sign-off's worst | met | +0.738 ns: the write pointer against its 1.5 ns bound; register paths +1.106 ns at 8.417 ns (release 3.0, same layout) | +0.377 ns at 8.417 ns | +0.390 ns at 6.313 ns (release 3.2) | +0.738 ns: the write pointer; register paths +1.107 ns (release 3.0) | +0.762 ns: the write pointer; register paths +1.038 ns (release 3.0) | +0.762 ns: the write pointer; register paths +0.843 ns (release 3.0) |
| hold, slow and fast corners, both modes | met | +0.067 ns (`scan_en`, scan shift, fast) | +0.067 ns (`scan_en`) | +0.137 ns | +0.068 ns (`scan_en`) | +0.080 ns (`scan_en`) | +0.080 ns (`scan_en`) |
| output reset copy and write pointer against the read side's wait, slow corner (targets report) | within 6.332 ns at 118.8 MHz, 14.748 ns at 158.4 MHz | 2.341 + 0.765 ns (bounds 4.0 and 1.5 ns) | as the base | 4.892 + 0.709 ns (bounds 6.313 and 1.5 ns) | as the base | 3.045 + 0.741 ns | as the compact derivative |
| `scan_en` against its 16 ns budget on both tester clocks, shift and capture | met | met | met | met (`scan_en` hold +0.179 ns, fast) | met | met | met |
| `clk_out` 10 ns and scan shift and capture 40 ns | met | met | met | met | met | met | met |
| line rate, 1,280-pixel line | at most 3,200 cycles | 2,720 | 2,720 (bench; sign-off takes no figure from a failing run) | 2,720 | 2,720 | 2,720 | 2,720 (bench) |
| latency, output link ready from the completing pixel on | at most 36 cycles | 28 on the workload, at most 36 (after an output stall; 35 on the output stall bench) | rows 0 to H-3: 28; rows H-2 and H-1 over 36 (open, DR-3) | 30 on the workload, at most 36 (after an output stall; 35 on the output stall bench) | 28 on the workload, at most 36 | 28 on the workload, at most 36 | as the edge-replication ECO (open, DR-3) |
| power on the workload, typical corner | at most 50 mW | 33.84 mW | not measured (needs a passing workload) | 44.98 mW | 33.85 mW | 33.29 mW | not measured |
| peak power, full-rate stimulus, typical corner | | 67.82 mW (release 2.2, `make peak-power`) | | | | 67.20 mW (release 2.2, `make compact-peak-power`) | |
| static IR drop, workload / peak | 3% per rail | 0.043% VDD, 0.049% VSS / 0.076% VDD, 0.072% VSS (peak release 2.2) | not measured | 0.061% VDD, 0.109% VSS (workload) | 0.043% VDD, 0.049% VSS (workload) | 0.18% VDD, 0.18% VSS / 0.264% VDD, 0.256% VSS (peak release 2.2) | not measured |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean |
| size, cells in the floorplan | about 33,500 at a window of 5 | 32,800 | the base's | 32,857 | the base's | 32,800 (the base's netlist) | the derivative's |
| utilization at start and at the end | base 52% at start; derivative the slot | 51.8%, 57.6% | frozen | 51.8%, 57.4% | frozen | 65.7%, 72.5% | frozen |
| SRAM lead over the registers, slow / fast, mean | kept for the grade's read path | 0.755 / 0.310 ns | 0.754 / 0.310 ns | 1.619 / 0.662 ns (bounds 1.184 to 3.015 / 0.326 to 5.036) | 0.755 / 0.310 ns | 0.343 / 0.123 ns | 0.342 / 0.122 ns |
| clock tree, register insertion delay slow / fast, mean; skew slow / fast | | 1.746 / 0.741 ns; 0.212 / 0.086 ns | 1.745 / 0.741 ns | 2.460 / 1.030 ns; 0.191 / 0.089 ns | within 5 ps of the base's | 1.507 / 0.625 ns; 0.246 / 0.079 ns | 1.506 / 0.624 ns |
| clock arrivals of existing registers against the base, slow / fast | at most 10 ps | | +9.22 / +4.23 ps | | +4.82 / +1.70 ps | | +6.29 / -2.44 ps |
| clock nets on their rule's class (`make clock-rules`) | all | all 1,107 | all | all | all | all | all |
| spare cells | 1 to 2% of the cells | 42 islands, 766 cells (1.78%), worst 167 um | the base's | 42 islands, 766 cells (1.83%), worst 172 um | 33 used | 27 islands, 445 cells (1.08%), worst 242 um | the derivative's |
| ECO cells added or moved | at most 300 | | 204 added, 1 antenna diode from the route, 3 resized in place by the repair (two of them the base's), 0 moved, 0 removed; 494 nets rerouted | | 0 added, moved, resized or removed; 115 nets rerouted, masks Metal1 to Metal5 and Via1 to Via4 | | 206 added, 0 moved, 0 removed; 517 nets rerouted |
| outline | base about 1.5:1, held since release 1.2; derivative the slot | die 2,076.00 x 1,402.38 um, core 1.497:1 | frozen | the base's | frozen | die 1,860.00 x 1,239.84 um (2,306,102 um2) | frozen |

The wide-line derivative and its ECO, from the same release 3.1 run, on their new layouts:

| target | requirement | wide-line derivative | wide-line ECO |
|---|---|---|---|
| setup, slow corner with OCV, sign-off's worst | met | +0.670 ns: the output reset copy against its 4.0 ns bound | +0.670 ns: the output reset copy |
| hold, slow and fast corners, both modes | met | +0.130 ns | +0.110 ns |
| output reset copy and write pointer against the read side's wait, slow corner (targets report) | within 6.332 ns | 3.344 + 0.759 ns (bounds 4.0 and 1.5 ns; 4.824 ns for the copy before three delay cells were taken out) | as the derivative |
| `scan_en` against its 16 ns budget on both tester clocks, shift and capture | met | met | met |
| `clk_out` 10 ns and scan shift and capture 40 ns | met | met | met |
| line rate, 4,096-pixel line | at most 2.5 cycles a pixel | 8,704 cycles (2.125 a pixel) | 8,704 cycles (bench) |
| latency, output link ready from the completing pixel on | at most 36 cycles | 28 on the workload, at most 36 (after an output stall) | rows 0 to H-3: 28; rows H-2 and H-1 up to 8,729 and 16,921 (open, DR-3) |
| power on the workload, typical corner | at most 50 mW | 35.51 mW | not measured (needs a passing workload) |
| peak power, full-rate stimulus, typical corner | | 79.08 mW (release 2.2, `make wide-peak-power`) | |
| static IR drop, workload / peak | 3% per rail | 0.044% VDD, 0.067% VSS / 0.064% VDD, 0.081% VSS (peak release 2.2) | not measured |
| DRC, LVS, antennas | clean | clean | clean |
| size, cells in the floorplan | at most 68,000 | 32,775 | the derivative's |
| utilization at start and at the end | 52% at start, 1.5:1 | 51.9%, 55.8% (core 1.497:1) | frozen |
| SRAM lead over the registers, slow / fast, mean | between the bounds of the read, input hold and input setup | 1.476 / 0.596 ns (bounds 0.651 to 4.739 / 0.309 to 6.923) | 1.477 / 0.596 ns |
| worst left / winner read, slow corner | met | +1.495 / +1.506 ns | |
| clock tree, register insertion delay slow / fast, mean; skew slow / fast | | 2.354 / 0.993 ns; 0.185 / 0.086 ns | 2.355 / 0.993 ns |
| clock arrivals of existing registers against the base, slow / fast | at most 10 ps | | +6.77 / -2.95 ps |
| spare cells | 1 to 2% of the cells | 49 islands, 803 cells (1.90%), worst 209 um | the derivative's |
| ECO cells added or moved | at most 300 | | 221 added, 1 of them resized in place by the repair (its first try moved a base cell and was run again with the base held), 0 moved, 0 removed; 486 nets rerouted |
| outline | 1.5:1 at 52% | die 2,489.28 x 1,678.32 um (4,177,808 um2) | frozen |

Against release 2.2 the clock rules cut the coupling between clock and
signal nets by 6.5 to 11%, the base's register skew from 0.296 / 0.193 ns to
0.212 / 0.086 ns, and left the clock tree's power on the workload as it was
(6.26 against 6.27 mW on the base); the global route's demand rose by 1.6 to
1.7 points with no overflow (run record Release 3.0, section Comparison with
release 2.2).

Release 2.0 recovered the base's power from 63.51 mW to 33.86 mW on the
workload with the function, ports and outline unchanged (run record Power
recovery): read reuse in the right rows (-23.41 mW), clock gates (-6.04 mW),
a clock tree with full leaves (-1.14 mW), and the cost unit built apart in
synthesis so that sign-off proves both ECO revisions (+0.94 mW).

## Status

Release 3.2 is tag `v3.2`. The 60 fps grade's layout is that of commit
6e70d56, and the other seven are release 3.1's. Under `signoff run
--release` at commit 5bbee74 the base revision, the 60 fps grade, the
metal-only ECO, the compact derivative and the wide-line derivative end in
SIGNOFF PASS, and the three edge-replication ECOs in SIGNOFF FAIL on exactly
their listed items, as in release 3.1, so the shared RTL's new define
reaches only the grade. No ECO or metal-change script was built for the
grade's release 3.1 layout, so none is left behind by the new one.

Release 3.1 is tag `v3.1`. Its layouts are those of commit 1d5ab2b, built in a
build folder of their own, and equal release 3.0's (rebuilt from tag `v3.0`
on the same machine) byte for byte, synthesized netlists, placed and final
DEFs and final netlists, except the wide-line derivative, its
edge-replication ECO and the 60 fps grade. Under `signoff run --release` at
commit 781039d the base revision, the 60 fps grade, the metal-only ECO,
the compact derivative and the wide-line derivative end in SIGNOFF PASS,
and the three edge-replication ECOs in SIGNOFF FAIL on exactly their listed
items. Release 3.0 is tag `v3.0` (layouts from commits 5ef247c and
8b24e1c), release 2.2 is `v2.2` (layouts from commit 6195d4a), release 2.1
is `v2.1` (d23ca1a), release 2.0 is `v2.0` (928a1d0), release 1.2 is `v1.2`
(e525d7f), release 1.1 is `v1.1` (1950d16) and release 1.0 is `v1.0`
(9ca3e9b). Releases 3.0 and 3.1 are each a new mask set for the revisions
whose layouts changed; release 2.2's metal-only ECO is built from tag
`v2.2`. To build an earlier release again, clone the repository,
`git checkout v3.0` (or the other tag) in the clone, link or make its own
empty `build/`, and run `make -j3 -k signoff` as its run record describes;
it needs the same tools.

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
derivative's worst spare is 209 um from a register; the ECO script finds
changed registers and reusable nets on random values, so a difference that
shows on fewer patterns than it simulates is missed, which only sign-off's
equivalence check then finds; peak power and its drop were not measured
again on release 3.0's or 3.1's layouts; the base's ECO leaves its clock arrivals
only 0.78 ps inside the 10 ps bound (+9.22 ps on one spare flop), and no
layer split between the two clock rule classes and no wider ECO keep-off
than one track past the rule's spacing were tried (run record Clock routing
rules, section Not run); the functional ECOs leave the logic that their
change makes dead in place, with open outputs, which keeps clock arrivals
within the bound but leaves its input pins on live nets and costs setup
slack (the repair of the base's ECO resized three cells in place, two of
them the base's, to reach its 0.2 ns margin); the flow timed one changed path of the base's ECO 0.13 ns more
optimistically than sign-off, which the ECO's repair margin covers but
does not explain; the compact derivative runs with no routing reserve on
Metal4, since the reserve left one track of overflow where a supply via
stack stands (run record Clock routing rules, section Compact derivative);
the clock rules raised the compact derivative's register skew from 0.204 to
0.246 ns at the slow corner and the largest clock-to-signal coupling on one
clock net of the base from 83.8 to 119.9 fF; synthesis and the layout
stages up to scan shift read the functional constraints without the output
reset wait bounds, as the released layouts were built, so only the output
reset copy stage works on them, and it can only take delay cells out of the
copy's own branch (run record Output reset wait and scan_en timing); the
0.832 ns that the two bounds leave of the wait for skew inside each domain
is not compared with the skew of the flops concerned; `scan_en`'s hold in
scan shift is +0.067 ns in the base and +0.080 ns in the compact
derivative, under the flow's 0.1 ns hold margin, since the scan shift stage
repairs it only where it misses; the output stall testbench gives each Gray
pointer one delay for all its bits, simulates no metastability and takes the
clocks' insertion delays only as a longer write pointer delay (verification
plan, section Output stall bench); the 60 fps grade's read pointer
synchronizer has two stages, and no MTBF is stated for it or for any other
synchronizer, since the kit's cell models carry no metastability data; the
grade's new clock tree is one level deeper than release 3.1's (953 buffers
against 914), which added 0.14 ns to its register insertion delay and
0.97 mW to its power on the workload.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the read reuse checker bench
and its self-test, the output stall bench of the base revision and of the
60 fps grade and its self-test (`make output-stall-checks`, the three side by
side in about 2.5 minutes), synthesis, the layout flow through placement, the window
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
took 11 min 45 s in release 3.2's run, the wide-line derivative's checks and
the output stall benches included (run table). `make signoff` builds the eight revisions
to GDS and their hand-off views (`make views`, `make eco-views`,
`make 60fps-views`, `make metal-eco-views`, `make compact-views`,
`make compact-eco-views`, `make wide-views`, `make wide-eco-views`), runs
the whole sign-off of each, and then the project's own scripts on all eight: the targets report
(with the output reset copy and the write pointer against the read side's
wait, and `make targets-report-selftest`, whose copy of the constraints
without the copy's bound must fail), the reset check and the scan shift of each final netlist, the edge-replication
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
`make release-compare RELEASE_DIR=FOLDER` compares the released
revisions' DEFs and GDS with an earlier release run's build folder, and
`make release-compare-placed RELEASE_DIR=FOLDER` only their floorplan and
placed DEFs, for a new mask set such as release 3.0. `make clock-rules`
(with `-selftest`, and the `60fps-`, `compact-`, `wide-`, `eco-` and
`metal-eco-` variants) holds every clock net of a final DEF to the rule of
its class, and `make eco-clocks` and `make metal-eco-clocks` hold an ECO's
register clock arrivals to within 10 ps of its base's; `make signoff`
runs them with the other scripts.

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
