#!/usr/bin/env python3
"""Usage: macro_table.py [--check] [--self-test] [--document RST] [--mouths [REPORT]] [DEF], DEF by default
RESULTS_DIR/2_floorplan.def and REPORT by default reports/7_route_mouths.rpt beside it."""

import argparse
import os
import re
import subprocess
import sys

from check_floorplan import Failure, core_box, find_channels, instance_box, read_def, read_lefs, read_settings

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(FLOW_DIR)
DOCUMENT = os.path.join(ROOT_DIR, "doc", "floorplan.rst")

ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}

OUTLINE_HEADER = ["quantity", "value"]
MACRO_HEADER = ["label", "instance", "master", "x (um)", "y (um)", "orientation"]
SPACE_HEADER = ["space", "from", "to", "size (um)"]
MOUTH_HEADER = ["channel", "macros", "mouth", "width (um)", "nets on Metal3", "nets on Metal5", "clock nets", "usable",
                "share"]
SIDES = {"west": 0, "bottom": 1, "east": 2, "top": 3}

MARKERS = {"outline": "outline table", "macros": "macro table", "spaces": "macro spaces", "mouths": "mouth table"}
SOURCES = {"outline": "the floorplan DEF", "macros": "the floorplan DEF", "spaces": "the floorplan DEF",
           "mouths": "reports/7_route_mouths.rpt"}
# columns that name a row: a channel has a row for each open mouth
KEY_COLUMNS = {"mouths": (0, 2)}

# the revision's set of tables, from its settings: the base's markers have no prefix
PREFIX = ""


def title(name):
    return f"{PREFIX} {MARKERS[name]}".strip()


def start_marker(name):
    return f".. {title(name)} start, generated from {SOURCES[name]} by flow/macro_table.py"


def end_marker(name):
    return f".. {title(name)} end"


def row_key(name, row):
    return " ".join(row[column] for column in KEY_COLUMNS.get(name, (0,)))


def read_floorplan(def_path, settings):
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
    found = {}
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
        found[label] = {"name": names[0], "orient": component["orient"], "box": boxes[label]}

    space_rows = []
    spaces = settings["macro_spaces"]
    if not spaces or len(spaces) % 5:
        raise Failure("the settings give no macro_spaces list of five words an entry")
    for name, low_label, low_side, high_label, high_side in zip(*[iter(spaces)] * 5):
        for label, side in ((low_label, low_side), (high_label, high_side)):
            if label not in boxes or side not in SIDES:
                raise Failure(f"space {name}: no edge {label} {side}")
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
    tables = {"outline": [OUTLINE_HEADER] + outline_rows, "macros": [MACRO_HEADER] + macro_rows,
              "spaces": [SPACE_HEADER] + space_rows}
    return tables, found, boxes["core"]


# The report names a channel by its upper macro and counts the nets of its global routes across each open mouth. Its
# channels and widths must be the floorplan's, so that a report of another plan fails.
def read_mouths(text, found, core, spaces, tolerance):
    header = "channel mouth width Metal3 Metal5 clock usable share".split()
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[0].split() != header:
        raise Failure(f"the mouth report does not start with the header {' '.join(header)}")
    labels = {re.sub(r"\.u_sram\.u_macro$", "", macro["name"]): label for label, macro in found.items()}
    channels = {channel["upper"]: channel for channel in find_channels(found, core, tolerance)}
    names = {(low, high): name for name, low, low_side, high, high_side in zip(*[iter(spaces)] * 5)
             if low_side == "top" and high_side == "bottom"}
    for channel in channels.values():
        if (channel["lower"], channel["upper"]) not in names:
            raise Failure(f"no space of the settings lies between {channel['lower']} and {channel['upper']}")

    reported = {}
    for line in lines[1:]:
        match = re.fullmatch(r"(\S+)\s+(west|east)\s+(\d+\.\d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+%)", line.strip())
        if not match:
            raise Failure(f"mouth report line not understood ({line.strip()!r})")
        instance, side, width, metal3, metal5, clocks, usable, share = match.groups()
        upper = labels.get(instance)
        if upper not in channels:
            raise Failure(f"mouth report: {instance} is the upper macro of no channel in the floorplan")
        channel = channels[upper]
        if side not in [mouth for mouth, _ in channel["mouths"]]:
            raise Failure(f"mouth report: the {side} mouth of {channel['name']} is not open in the floorplan")
        planned = f"{channel['top'] - channel['bottom']:.1f}"
        if width != planned:
            raise Failure(f"mouth report: {channel['name']} is {width} um wide, {planned} um in the floorplan")
        reported[(upper, side)] = [names[(channel["lower"], upper)], f"{upper} / {channel['lower']}", side, width,
                                   metal3, metal5, clocks, usable, share]

    rows = []
    for lower, upper in names:
        if upper not in channels or channels[upper]["lower"] != lower:
            continue
        for side, _ in channels[upper]["mouths"]:
            if (upper, side) not in reported:
                raise Failure(f"mouth report: no row for the {side} mouth of {channels[upper]['name']}")
            rows.append(reported[(upper, side)])
    return [MOUTH_HEADER] + rows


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
        raise Failure(f"{title(name)}: expected one start and one end marker, "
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
            raise Failure(f"{title(name)}: line {number} is not a table row ({line!r})")
    return rows, "\n".join(body).strip()


def compare_block(text, name, rows):
    found, body = parse_block(text, name)
    header = rows[0]
    if not found or found[0] != header:
        return [f"{title(name)}: header is {found[0] if found else None}, expected {header}"]
    source = "report" if name == "mouths" else "DEF"
    faults = []
    document_rows = {row_key(name, row): row for row in found[1:]}
    if len(document_rows) != len(found) - 1:
        faults.append(f"{title(name)}: a row label appears twice")
    for row in rows[1:]:
        label = row_key(name, row)
        if label not in document_rows:
            faults.append(f"{title(name)} row {label}: missing from the document")
            continue
        document_row = document_rows[label]
        if len(document_row) != len(row):
            faults.append(f"{title(name)} row {label}: {len(document_row)} cells, expected {len(row)}")
            continue
        for column, document_cell, cell in zip(header, document_row, row):
            if document_cell != cell:
                faults.append(f"{title(name)} row {label}: {column} is {document_cell} in the document, "
                              f"{cell} in the {source}")
    labels = [row_key(name, row) for row in rows[1:]]
    faults.extend(f"{title(name)} row {label}: not in the {source}" for label in document_rows if label not in labels)
    if not faults and [row_key(name, row) for row in found[1:]] != labels:
        faults.append(f"{title(name)}: rows are out of order")
    if not faults and body != render(rows):
        faults.append(f"{title(name)}: layout differs from the generated table")
    return faults


def compare(text, expected):
    faults = []
    for name, rows in expected.items():
        try:
            faults.extend(compare_block(text, name, rows))
        except Failure as failure:
            faults.append(str(failure))
    return faults


def self_test(text, expected, reread_mouths):
    clean = text
    for name, rows in expected.items():
        clean = write_block(clean, name, rows)

    # each damage stays inside the revision's own table, since the document holds the tables of every revision
    def inside(name, damage):
        def damaged(source):
            lines, start, end = find_block(source, name)
            body = damage("\n".join(lines[start + 1:end]) + "\n")
            return "\n".join(lines[:start + 1] + body.rstrip("\n").split("\n") + lines[end:])
        return damaged

    def wrong_position(source):
        return re.sub(r"(   \* - R0\n(     - .*\n){2})     - .*\n", r"\g<1>     - 1342.02\n", source, count=1)

    def dropped_space(source):
        return re.sub(r"   \* - channel B\n(     - .*\n){3}", "", source, count=1)

    def lost_marker(source):
        return source.replace(end_marker("macros") + "\n", "", 1)

    cases = [("clean document", lambda source: source, None),
             ("R0 at another x", inside("macros", wrong_position), f"{title('macros')} row R0: x (um) is 1342.02"),
             ("channel B row dropped", inside("spaces", dropped_space),
              f"{title('spaces')} row channel B: missing"),
             ("end marker removed", lost_marker, f"{title('macros')}: expected one start and one end marker")]
    if "mouths" in expected:
        def wrong_share(source):
            header_end = source.index("   * - ", source.index("   * - ") + 1)
            return source[:header_end] + re.sub(r"(   \* - .*\n(     - .*\n){7})     - .*\n", r"\g<1>     - 99%\n",
                                                source[header_end:], count=1)

        first = row_key("mouths", expected["mouths"][1])
        cases.append(("share of the first mouth changed", inside("mouths", wrong_share),
                      f"{title('mouths')} row {first}: share is 99%"))

    failed = False
    for case, damage, wanted in cases:
        damaged = damage(clean)
        faults = compare(damaged, expected)
        if wanted is None:
            caught = not faults
        else:
            caught = damaged != clean and any(fault.startswith(wanted) for fault in faults)
        shown = faults[0] if faults else "no fault"
        print(f"self-test {'caught' if caught else 'MISSED'}: {case} ({shown})")
        failed = failed or not caught

    # a report line that cannot be read stops the check
    if reread_mouths is not None:
        try:
            reread_mouths(lambda report: report.replace("%\n", " %\n", 1))
            print("self-test MISSED: mouth report with an unreadable line")
            failed = True
        except Failure as failure:
            print(f"self-test caught: mouth report with an unreadable line ({failure})")
    return failed


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?",
                        default=os.path.join(os.environ.get("RESULTS_DIR", os.path.join("build", "dru")),
                                             "2_floorplan.def"))
    parser.add_argument("--document", default=DOCUMENT)
    parser.add_argument("--mouths", nargs="?", const="")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    try:
        # tclsh reads settings.tcl from its input and goes on after an error, so a missing kit path leaves gaps
        settings = read_settings()
        if not settings.get("lef_files") or not settings.get("macro_plan"):
            raise Failure("settings.tcl gave no LEF files or no macro plan")
        PREFIX = " ".join(settings["floorplan_tables"])
        expected, found, core = read_floorplan(arguments.def_file, settings)
        reread_mouths = None
        if arguments.mouths is not None:
            report_path = arguments.mouths or os.path.join(os.path.dirname(arguments.def_file), "reports",
                                                           "7_route_mouths.rpt")
            with open(report_path) as report:
                report_text = report.read()
            tolerance = 2 * float(settings["track_pitch_x"])
            expected["mouths"] = read_mouths(report_text, found, core, settings["macro_spaces"], tolerance)

            def reread_mouths(damage):
                return read_mouths(damage(report_text), found, core, settings["macro_spaces"], tolerance)

        with open(arguments.document) as document:
            text = document.read()
        sources = arguments.def_file + (f" and {report_path}" if arguments.mouths is not None else "")
        if arguments.check or arguments.self_test:
            faults = compare(text, expected)
            for fault in faults:
                print("FAIL " + fault)
            failed = bool(faults)
            if arguments.self_test:
                failed = self_test(text, expected, reread_mouths) or failed
            print(f"{title('macros')} check against {sources} " + ("failed" if failed else "passed"))
            return 1 if failed else 0
        for name, rows in expected.items():
            text = write_block(text, name, rows)
        with open(arguments.document, "w") as document:
            document.write(text)
        print(f"wrote the {', '.join(title(name) for name in expected)} of {sources} into {arguments.document}")
        return 0
    except (Failure, OSError, subprocess.CalledProcessError) as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
