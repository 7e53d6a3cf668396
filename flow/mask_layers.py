#!/usr/bin/env python3
"""Usage: mask_layers.py BASE.gds REVISION.gds REPORT [--layers LYP]

Lists every GDS layer whose drawn shapes differ between two layouts of the same top cell, with the area of their
difference (XOR). The cells' and SRAMs' own layouts are compared as placements (master and transformation), and
the wiring and vias of the top cell shape by shape, which keeps a full-chip run to minutes. Layer names come from
the kit's layer properties when given. Exits 1 when a layout can't be read or the top cells differ.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

LIBRARY_CELLS = ("sg13g2_", "RM_IHPSG13")


def layer_names(path):
    names = {}
    if path is None:
        return names
    text = Path(path).read_text()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("revision", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--layers", type=Path)
    args = parser.parse_args()

    try:
        base, base_top = read(args.base)
        revision, revision_top = read(args.revision)
    except (OSError, RuntimeError, ValueError) as fault:
        print(f"mask_layers: {fault}", file=sys.stderr)
        return 1
    if base_top.name != revision_top.name:
        print(f"mask_layers: top cells {base_top.name} and {revision_top.name}", file=sys.stderr)
        return 1
    names = layer_names(args.layers)

    placements = []
    for top in (base_top, revision_top):
        placements.append(sorted((instance.cell.name, str(instance.trans)) for instance in top.each_inst()
                                 if instance.cell.name.startswith(LIBRARY_CELLS)))
    moved = len(set(placements[0]) ^ set(placements[1])) + abs(len(placements[0]) - len(placements[1]))

    keys = {}
    for layout in (base, revision):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = None

    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((base, base_top), (revision, revision_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells(f"{LIBRARY_CELLS[0]}*")
                shapes.unselect_cells(f"{LIBRARY_CELLS[1]}*")
                region = db.Region(shapes)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        dbu = base.dbu
        rows.append((f"{layer}/{datatype}", names.get(f"{layer}/{datatype}", ""),
                     difference.area() * dbu * dbu, (regions[1] - regions[0]).area() * dbu * dbu,
                     (regions[0] - regions[1]).area() * dbu * dbu))

    lines = [f"layers of {args.revision} that differ from {args.base}, by XOR of the top cell's wiring and vias",
             f"cell and SRAM placements: {len(placements[1])} in the revision, {moved} differ from the base's",
             f"{'layer':8s} {'name':20s} {'changed um2':>12s} {'added um2':>11s} {'removed um2':>12s}"]
    for source, name, changed, added, removed in rows:
        lines.append(f"{source:8s} {name:20s} {changed:12.3f} {added:11.3f} {removed:12.3f}")
    lines.append(f"{len(rows)} of {len(keys)} layers differ")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
