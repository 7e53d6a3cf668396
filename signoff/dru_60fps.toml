include = "signoff/dru_60fps.limits.toml"
design = "designs/dru_60fps.json"

[files]
synth = "build/dru_60fps/synth/dru.v"
def = "build/dru_60fps/9_final.def"
gds = "build/dru_60fps/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dru_60fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dru_60fps_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added after the floorplan, and the functional netlist is compared with shift off"

# the outline and pins of the released 118.8 MHz grade, which the chip's floorplan keeps
[frozen]
start = "build/dru/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 60 fps grade keeps the outline and pins of the released base so that the chip's floorplan does not change; macro placement, grid, placement and clock tree are built again for the 6.313 ns period"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_output.write_gray"]
stages = 3
reason = "Gray-coded FIFO write pointer, one bit changing at a time, through a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_output.read_gray"]
stages = 2
reason = "Gray-coded FIFO read pointer, one bit changing at a time, through the grade's two-stage synchronizer"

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
