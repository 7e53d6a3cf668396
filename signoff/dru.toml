include = "signoff/dru.limits.toml"
design = "design.json"

[files]
synth = "build/dru/synth/dru.v"
def = "build/dru/6_final.def"
gds = "build/dru/6_final.gds"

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
