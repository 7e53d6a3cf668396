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

Figures of the base revision come from the whole sign-off run on the final
database of commit 2f258db (`signoff run signoff/dru.toml --record`, kept in
runs/signoff.csv and runs/signoff_base.rst), and those of the ECO revision
from `signoff run signoff/dru_eco.toml` on the same base at commit 1c8bbbd.

| target | requirement | base revision | ECO revision |
|---|---|---|---|
| `clk_core` 8.417 ns, setup, slow corner with OCV | met | +0.972 ns | +0.971 ns |
| hold, slow and fast corners, both modes | met | +0.122 ns | +0.122 ns |
| `clk_out` 10 ns and scan shift 40 ns | met | met (slack check passed) | met |
| matcher link 5.47 ns, output link 4.5 ns | met | met, port registers within 46 ps of the mean | met |
| line rate, 1,280-pixel line | at most 3,200 cycles | 2,720 | not measured (run stops on the latency miss) |
| latency | at most 36 cycles | 28 | rows 0 to H-3: 28; rows H-2 and H-1: up to 5,305 (open, DR-3) |
| static IR drop | 3% per rail | 0.045% VDD, 0.051% VSS | not run (needs the workload) |
| power on the workload | | 62.8 mW | not run |
| DRC, LVS, antennas | clean | clean | clean |
| size | about 31,000 cells | 33,494 cells | 33,438 cells |
| ECO cells added or moved | at most 300 | | 170 added, 0 moved |
| outline | about 1.5:1, 52% at start | die 2,076.00 x 1,402.38 um (2.91 mm2), core 1.497:1, 51.9% at start, 57.4% at the end | frozen |

## Status

The base revision is signed off: a whole run of `signoff/dru.toml` on the
final database of commit 2f258db, with the configuration and recorded
figures of commit 1c8bbbd, ended in SIGNOFF PASS (30 checks passed; frozen,
rebuilt, levels and faults not applicable). The run before it had failed only
on the record check's stale pending row (runs/signoff_base.rst).

The ECO revision (edge replication) is built as a patch in eco/ and a script
on the routed base database. It is equivalent to the patched RTL and passes
the frozen, slack, electrical, routing, DRC and LVS checks, but it is not
signed off: in raster order rows H-2 and H-1 cannot leave within 36 cycles
of their windows' last pixel (DR-3), so six testbench runs fail on latency,
and coverage, mutants, gate simulation, power and drop, which need passing
runs, did not run. Each item stands in signoff/pending with its figure.

RTL freeze is declared at commit 1c8bbbd. From there on an RTL change needs
a reason from a report, a review or a failing test.

The locked limits plan 62,000 cells, twice the requirements' figure; the
specification holds the design to its corrected plan, and signoff/pending
lists the difference.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout flow
through placement, the window select check, the floorplan check, the early
constraint check, the equivalence of the placed netlist with the RTL, the
four-state reset check and the scan shift simulation. `make signoff` builds
both revisions to GDS, the hand-off views (`make views`) and runs the whole
sign-off of each, the targets report, the reset check and the scan shift of
the final netlist.

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, KLayout and the IHP SG13G2 PDK with its SRAMs. The build folder is
`build/`, which may be a link to a cache folder.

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
