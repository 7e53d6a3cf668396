#!/usr/bin/env python3
"""Usage: macro_table.py [--check] [--self-test] [--document RST] [DEF], DEF by default RESULTS_DIR/2_floorplan.def."""

import argparse
import os
import re
import subprocess
import sys

from check_floorplan import Failure, core_box, instance_box, read_def, read_lefs, read_settings

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(FLOW_DIR)
DOCUMENT = os.path.join(ROOT_DIR, "doc", "floorplan.rst")

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}

OUTLINE_HEADER = ["quantity", "value"]
MACRO_HEADER = ["label", "instance", "master", "x (um)", "y (um)", "orientation"]
SPACE_HEADER = ["space", "from", "to", "size (um)"]

# spaces: name, then the two edges, each a macro label or the core and a side of its box
SPACES = [
    ("upper left channel", ("L1", "top"), ("L0", "bottom")),
    ("lower left channel", ("L3", "top"), ("L2", "bottom")),
    ("input corridor", ("L2", "top"), ("L1", "bottom")),
    ("winner channel", ("W1", "top"), ("W0", "bottom")),
    ("channel A", ("R1", "top"), ("R0", "bottom")),
    ("back gap R1 / R2", ("R2", "top"), ("R1", "bottom")),
    ("channel B", ("R3", "top"), ("R2", "bottom")),
    ("back gap R3 / R4", ("R4", "top"), ("R3", "bottom")),
    ("under R4", ("core", "bottom"), ("R4", "bottom")),
    ("central region", ("L0", "east"), ("R0", "west")),
    ("west of the winner pair", ("L0", "east"), ("W0", "west")),
    ("east of the winner pair", ("W0", "east"), ("R0", "west")),
]
SIDES = {"west": 0, "bottom": 1, "east": 2, "top": 3}

MARKERS = {"outline": "outline table", "macros": "macro table", "spaces": "macro spaces"}


def start_marker(name):
    return f".. {MARKERS[name]} start, generated from the floorplan DEF by flow/macro_table.py"


def end_marker(name):
    return f".. {MARKERS[name]} end"


def read_floorplan(def_path):
    # tclsh reads settings.tcl from its input and goes on after an error, so a missing kit path leaves gaps
    settings = read_settings()
    if not settings.get("lef_files") or not settings.get("macro_plan"):
        raise Failure("settings.tcl gave no LEF files or no macro plan")
    _, masters, sites = read_lefs(settings["lef_files"])
    if not sites:
        raise Failure("the LEF files define no site")
    with open(def_path) as def_file:
        text = def_file.read()
    design = read_def(text, sites)
    row_sites = set(re.findall(r"^ROW \S+ (\S+)", text, re.M))
    if len(row_sites) != 1:
        raise Failure(f"the rows of {def_path} use {len(row_sites)} sites, expected one")

    boxes = {"core": core_box(design)}
    macro_rows = []
    plan = settings["macro_plan"]
    for label, group, master, index, _ in zip(*[iter(plan)] * 5):
        pattern = re.compile(rf"{group}[./]g_row\[{index}\][./]")
        names = [name for name, component in design["components"].items()
                 if component["master"] == master and pattern.search(name)]
        if len(names) != 1:
            raise Failure(f"{len(names)} instances of {master} for {label} in {def_path}")
        component = design["components"][names[0]]
        if component["placed"] is None:
            raise Failure(f"{label} ({names[0]}) is not placed in {def_path}")
        if component["orient"] not in ORIENTATIONS:
            raise Failure(f"{label} has the unknown orientation {component['orient']}")
        x, y = component["placed"]
        macro_rows.append([label, f"``{names[0]}``", f"``{master}``", f"{x:.2f}", f"{y:.2f}",
                           ORIENTATIONS[component["orient"]]])
        boxes[label] = instance_box(component, masters)

    space_rows = []
    for name, (low_label, low_side), (high_label, high_side) in SPACES:
        size = boxes[high_label][SIDES[high_side]] - boxes[low_label][SIDES[low_side]]
        space_rows.append([name, f"{low_label} {low_side}", f"{high_label} {high_side}", f"{size:.2f}"])

    # outline from every component's LEF size
    macro_counts = {}
    macro_area = cell_area = 0.0
    cells = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["block"]:
            macro_counts[component["master"]] = macro_counts.get(component["master"], 0) + 1
            macro_area += width * height
        else:
            cells += 1
            cell_area += width * height
    terms = " + ".join(f"{count} x {masters[name]['size'][0]:.2f} x {masters[name]['size'][1]:.2f}"
                       for name, count in macro_counts.items())
    utilization = float(settings["core_utilization"])
    x0, y0, x1, y1 = boxes["core"]
    site_width, row_height = sites[row_sites.pop()]
    die = design["die"]
    outline_rows = [
        ["macro area", f"{macro_area:,.0f} um2 ({terms})"],
        ["standard cells of the synthesized netlist", f"{cells:,}"],
        ["standard-cell area", f"{cell_area:,.0f} um2"],
        [f"core area needed at {utilization:g}", f"{(macro_area + cell_area) / utilization:,.0f} um2"],
        ["core", f"{x1 - x0:,.2f} x {y1 - y0:,.2f} um ({round((x1 - x0) / site_width):,} sites, "
                 f"{round((y1 - y0) / row_height)} rows)"],
        ["utilization at start", f"{(macro_area + cell_area) / ((x1 - x0) * (y1 - y0)):.3f}"],
        ["die", f"{die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um"],
    ]
    return {"outline": [OUTLINE_HEADER] + outline_rows, "macros": [MACRO_HEADER] + macro_rows,
            "spaces": [SPACE_HEADER] + space_rows}


def render(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def find_block(text, name):
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if line == start_marker(name)]
    ends = [index for index, line in enumerate(lines) if line == end_marker(name)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Failure(f"{MARKERS[name]}: expected one start and one end marker, "
                      f"found {len(starts)} and {len(ends)}")
    return lines, starts[0], ends[0]


def write_block(text, name, rows):
    lines, start, end = find_block(text, name)
    return "\n".join(lines[:start + 1] + ["", render(rows), ""] + lines[end:])


def parse_block(text, name):
    lines, start, end = find_block(text, name)
    rows = []
    body = lines[start + 1:end]
    for number, line in enumerate(body, start + 2):
        if line.strip() == "" or line in (".. list-table::", "   :header-rows: 1"):
            continue
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):].strip())
        else:
            raise Failure(f"{MARKERS[name]}: line {number} is not a table row ({line!r})")
    return rows, "\n".join(body).strip()


def compare_block(text, name, rows):
    title = MARKERS[name]
    found, body = parse_block(text, name)
    header = rows[0]
    if not found or found[0] != header:
        return [f"{title}: header is {found[0] if found else None}, expected {header}"]
    faults = []
    document_rows = {row[0]: row for row in found[1:]}
    if len(document_rows) != len(found) - 1:
        faults.append(f"{title}: a row label appears twice")
    for row in rows[1:]:
        label = row[0]
        if label not in document_rows:
            faults.append(f"{title} row {label}: missing from the document")
            continue
        document_row = document_rows[label]
        if len(document_row) != len(row):
            faults.append(f"{title} row {label}: {len(document_row)} cells, expected {len(row)}")
            continue
        for column, document_cell, cell in zip(header, document_row, row):
            if document_cell != cell:
                faults.append(f"{title} row {label}: {column} is {document_cell} in the document, {cell} in the DEF")
    labels = [row[0] for row in rows]
    faults.extend(f"{title} row {label}: not in the DEF" for label in document_rows if label not in labels)
    if not faults and [row[0] for row in found] != labels:
        faults.append(f"{title}: rows are out of order")
    if not faults and body != render(rows):
        faults.append(f"{title}: layout differs from the generated table")
    return faults


def compare(text, expected):
    faults = []
    for name, rows in expected.items():
        try:
            faults.extend(compare_block(text, name, rows))
        except Failure as failure:
            faults.append(str(failure))
    return faults


def self_test(text, expected):
    clean = text
    for name, rows in expected.items():
        clean = write_block(clean, name, rows)

    def wrong_position(source):
        return re.sub(r"(   \* - R0\n(     - .*\n){2})     - .*\n", r"\g<1>     - 1342.02\n", source, count=1)

    def dropped_space(source):
        return re.sub(r"   \* - channel B\n(     - .*\n){3}", "", source, count=1)

    def lost_marker(source):
        return source.replace(end_marker("macros") + "\n", "", 1)

    cases = [("clean document", lambda source: source, None),
             ("R0 at its old x", wrong_position, "macro table row R0: x (um) is 1342.02"),
             ("channel B row dropped", dropped_space, "macro spaces row channel B: missing"),
             ("end marker removed", lost_marker, "macro table: expected one start and one end marker")]
    failed = False
    for title, damage, wanted in cases:
        damaged = damage(clean)
        faults = compare(damaged, expected)
        if wanted is None:
            caught = not faults
        else:
            caught = damaged != clean and any(fault.startswith(wanted) for fault in faults)
        shown = faults[0] if faults else "no fault"
        print(f"self-test {'caught' if caught else 'MISSED'}: {title} ({shown})")
        failed = failed or not caught
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?",
                        default=os.path.join(os.environ.get("RESULTS_DIR", os.path.join("build", "dru")),
                                             "2_floorplan.def"))
    parser.add_argument("--document", default=DOCUMENT)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    try:
        expected = read_floorplan(arguments.def_file)
        with open(arguments.document) as document:
            text = document.read()
        if arguments.check or arguments.self_test:
            faults = compare(text, expected)
            for fault in faults:
                print("FAIL " + fault)
            failed = bool(faults)
            if arguments.self_test:
                failed = self_test(text, expected) or failed
            print(f"macro table check against {arguments.def_file} " + ("failed" if failed else "passed"))
            return 1 if failed else 0
        for name, rows in expected.items():
            text = write_block(text, name, rows)
        with open(arguments.document, "w") as document:
            document.write(text)
        print(f"wrote the outline, macro and space tables of {arguments.def_file} into {arguments.document}")
        return 0
    except (Failure, OSError, subprocess.CalledProcessError) as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
