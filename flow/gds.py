#!/usr/bin/env python3
"""Usage: gds.py DEF GDS

Streams a routed DEF to GDS with KLayout, with the kit's layouts of the cells and SRAMs in place of their LEF views.
"""

import os
import subprocess
import sys

import klayout.db as db

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SETTINGS = ["lef_files", "platform_dir", "pdk_lib_dir", "sram_masters"]


def read_settings():
    script = "\n".join(
        [f"source {{{os.path.join(FLOW_DIR, 'settings.tcl')}}}"]
        + [f"foreach word ${name} {{ puts \"{name}\\t$word\" }}" for name in SETTINGS])
    environment = dict(os.environ)
    for name in ("DESIGN_NETLIST", "SDC_FILE", "RESULTS_DIR"):
        environment.setdefault(name, "")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, check=True)
    settings = {name: [] for name in SETTINGS}
    for line in result.stdout.splitlines():
        name, word = line.split("\t", 1)
        settings[name].append(word)
    return settings


def main(def_file, gds_file):
    settings = read_settings()
    platform_dir = settings["platform_dir"][0]
    pdk_lib_dir = settings["pdk_lib_dir"][0]
    layouts = [os.path.join(pdk_lib_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(pdk_lib_dir, "sg13g2_sram", "gds", f"{master}.gds")
                for master in settings["sram_masters"]]
    for path in settings["lef_files"] + layouts:
        if not os.path.isfile(path):
            sys.exit(f"gds.py: {path} is missing")

    # the platform's reader options, with every path given in full
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
    lefdef.lef_files = settings["lef_files"]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = layouts
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds.py: {len(top)} top cells in {def_file}")
    top = top[0]

    # every instance must have found its layout
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        sys.exit(f"gds.py: no layout for {', '.join(empty)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(gds_file, save)
    print(f"gds.py: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    main(sys.argv[1], sys.argv[2])
