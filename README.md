# Zipaquira-DRU

The disparity refinement unit of an automotive stereo-vision processor. It
takes the disparity matcher's rectified left and right pixels with one
integer winner disparity for each pixel, recomputes adaptive-support-weight
costs at the winner and both neighbors over a 5-row window, checks the
winner, fits a subpixel offset and corrects it against pixel locking, and
returns a 7.4 fixed-point disparity, a valid bit and a normalized cost for
every pixel. It is one flat block, `dru`, in IHP SG13G2 with eleven SRAMs,
at 118.8 MHz for a 1280x800 stereo pair at 45 fps.

![placed design](doc/images/placed.png)

## Targets and results

Figures are from the commit and run named in each row. Timing at placement
uses ideal clocks and placement parasitics at the slow corner (1.08 V,
125 C) with 5% derates; it is no sign-off figure.

| target | requirement | measured | source |
|---|---|---|---|
| line rate, 1,280-pixel line | at most 3,200 `clk_core` cycles | 2,720 | testbench `workload`, commit 669dc20 |
| latency, last window pixel to output | at most 36 `clk_core` cycles | 28 | testbench, every run, commit 669dc20 |
| size | about 31,000 cells | 33,505 cells, 4,693 registers | `make synth`, commit 669dc20 |
| `clk_core` 8.417 ns, setup | met with OCV at the slow corner | +0.085 ns at placement | `make place`, commit 669dc20 |
| `clk_out` 10.0 ns, setup | met with OCV at the slow corner | +3.24 ns at placement | `make place`, commit 669dc20 |
| hold, slow and fast corners | met | not measured (no clock tree yet) | |
| matcher and output link budgets | 5.47 ns and 4.5 ns | met at placement | `make place`, commit 669dc20 |
| scan shift 25 MHz | met | chains of 657 (7) and 58 flops shift clean | `make scan-shift`, commit 669dc20 |
| outline | about 1.5:1 at 52% starting utilization | see doc/floorplan.rst | `make floorplan` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set, checked by `make check-floorplan` | CI |
| static IR drop | 3% per rail | not measured | |
| sign-off | SIGNOFF PASS | not run (no routed layout yet) | |

## Status

Closed: the specification (doc/), the bit-exact reference model and its
cases, the RTL at full size, the self-checking testbench with all eight runs
passing in the simulator and under the sign-off command's bench check,
mutants and coverage above their bars, constraints for both modes, and the
flow through placement with scan stitched into eight chains, proved equal to
the RTL and passing the early constraint check.

Open: clock tree, routing, GDS and the full sign-off run; hold at both
corners; static IR drop; the ECO revision. Every sign-off check that cannot
pass yet is listed with its reason in signoff/pending.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis, the layout flow
through placement, the floorplan check, the early constraint check, the
equivalence of the placed netlist with the RTL, the four-state reset check
and the scan shift simulation. `make signoff` runs the whole sign-off.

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
| doc/ | specification, interface, floorplan, verification plan, design review |
| runs/ | run table and run records |
