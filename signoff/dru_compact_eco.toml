include = ["signoff/dru_compact.limits.toml", "signoff/dru_compact_eco_removed.toml"]
design = "designs/dru_compact_eco.json"

[files]
synth = "build/dru_compact_eco/synth/dru.v"
def = "build/dru_compact_eco/9_final.def"
gds = "build/dru_compact_eco/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dru_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added after the floorplan, and the functional netlist is compared with shift off"

# the routed compact derivative, with the cells that the ECO removes listed in signoff/dru_compact_eco_removed.toml
[frozen]
start = "build/dru_compact/9_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1"]
reason = "the exceptions are the old and new names of the three column_inner registers (candidate[22], stage1[22], stage2[22]) that the patched RTL no longer reads: the ECO leaves the logic that its change makes dead in place, and these registers stay on their clock leaves and scan chains, renamed eco_clock_load_1 to eco_clock_load_3, with their functional input tied low; flow/eco_functional.tcl writes the list from the compact derivative's database. The specification freezes the power grid: TopVia1 and TopMetal1 carry only the grid and are frozen here; on Metal1 to Metal5, which carry signal wires too, tests/check_grid.py compares the supply nets' special wiring with the compact derivative's (make compact-eco-grid)"

[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 300

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_output.write_gray", "u_output.read_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, one bit changing at a time, each through a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.second", "u_reset_out.second"]
reason = "the level of each domain's released reset, taken to the other domain through a two-stage synchronizer as its clear"

[[crossing]]
scheme = "qualified"
from = ["u_output.storage"]
reason = "FIFO words, read only once the write pointer that covers them has crossed through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_out_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_out_n"]
modes = ["shift"]
reason = "in scan shift scan_mode passes each reset port around its synchronizer, and the tester holds the resets steady while it shifts"
