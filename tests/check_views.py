#!/usr/bin/env python3
"""Check the hand-off views of the block against its final netlist and database."""
import argparse
import concurrent.futures
import filecmp
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = {
    "slow": (1.08, 125.0),
    "typical": (1.20, 25.0),
    "fast": (1.32, -40.0),
}
MODES = ("func", "shift")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
SUPPLIES = {"VDD": "power", "VSS": "ground"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# each mode's constraints are read back at every corner, in sessions side by side
SESSION_SECONDS = 900
SESSION_WORKERS = 3
SLACK_TOLERANCE = 0.002

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
ARRIVAL_PROCEDURE = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
REFERENCE_PIN = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|([^\s\]{}]+))\]")
SESSION_PROBLEM = re.compile(r"\b(error|warning)\b|invalid command|unknown|not found", re.I)
ENDPOINT_ROW = re.compile(r"^(\S+) \(.*\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PATH_GROUP = re.compile(r"^(\S+) group (\S+)$")
SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) \d+ (.+?)\.?$")

# the commands of SDC 2.1 that a hand-off copy may hold: constraints, then object queries
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_case_analysis", "set_drive",
    "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout", "set_max_transition",
    "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number", "set_resistance",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
}

def view_files(views, top):
    files = [views / f"{top}.gds", views / f"{top}.lef", views / f"{top}.v"]
    files += [views / f"{top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    files += [views / f"{top}_{corner}.spef" for corner in CORNERS]
    files += [views / f"{top}_{mode}.sdc" for mode in MODES]
    return files


def netlist_ports(path, top):
    """Port bits of the top module and their directions."""
    ports = {}
    inside = False
    for line in path.read_text().splitlines():
        if not inside:
            inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
            continue
        if line.strip().startswith("endmodule"):
            break
        match = PORT_DECLARATION.match(line)
        if not match:
            continue
        direction, high, low, names = match.groups()
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


def liberty_cell(path, top):
    """Nominal voltage and temperature, and the cell's pins with their directions."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    nominal = {}
    types = {}
    pins = {}
    stack = []
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            stack.append({"kind": group.group(1), "name": group.group(2), "attributes": {}, "pins": 0})
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
            if len(stack) == 1 and attribute.group(1) in ("nom_voltage", "nom_temperature"):
                nominal[attribute.group(1)] = float(attribute.group(2))
        for _ in range(line.count("}")):
            if not stack:
                break
            closed = stack.pop()
            kinds = [entry["kind"] for entry in stack]
            if "cell" not in kinds:
                if closed["kind"] == "type":
                    types[closed["name"]] = closed["attributes"]
                continue
            cell = next(entry for entry in stack if entry["kind"] == "cell")
            if cell["name"] != top:
                continue
            if closed["kind"] == "pin" and stack[-1]["kind"] in ("cell", "bus"):
                direction = closed["attributes"].get("direction") or stack[-1]["attributes"].get("direction")
                pins[closed["name"]] = direction
                stack[-1]["pins"] += 1
            elif closed["kind"] == "bus" and closed["pins"] == 0:
                bus_type = types.get(closed["attributes"].get("bus_type"), {})
                if "bit_from" not in bus_type:
                    pins[closed["name"]] = None
                    continue
                first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                for bit in range(min(first, last), max(first, last) + 1):
                    pins[f"{closed['name']}[{bit}]"] = closed["attributes"].get("direction")
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]*)"?\s*\)', text, flags=re.M)
    return nominal, cells, pins


def lef_macro(path, top):
    """Pins of the macro with their direction, use and layers, and the layers of its obstructions."""
    pins = {}
    obstructions = set()
    inside = False
    pin = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words[0] == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = {"direction": None, "use": None, "layers": set()}
        elif words[0] == "OBS":
            in_obstruction = True
        elif pin and len(words) == 2 and words[0] == "END" and words[1].replace("\\", "") == pin:
            pin = None
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1].lower()
        elif words[0] == "LAYER" and pin:
            pins[pin]["layers"].add(words[1])
        elif words[0] == "LAYER" and in_obstruction:
            obstructions.add(words[1])
    return pins, obstructions


def spef_ports(path):
    ports = {}
    inside = False
    with path.open() as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("*PORTS")
                continue
            if re.match(r"\*[A-Z_]+\b", line):
                break
            words = line.split()
            if len(words) >= 2:
                ports[words[0].replace("\\", "")] = SPEF_DIRECTIONS.get(words[1], words[1])
    return ports


GDS_CACHE = {}


def gds_top_cells(path):
    """Cells of a GDS stream that no other cell references."""
    key = os.path.realpath(path)
    if key in GDS_CACHE:
        return GDS_CACHE[key]
    defined, referenced = set(), set()
    data = path.read_bytes()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"{path.name}: broken record at byte {position}")
        if record in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            (defined if record == 0x0606 else referenced).add(name)
        elif record == 0x0400:
            break
        position += length
    GDS_CACHE[key] = sorted(defined - referenced)
    return GDS_CACHE[key]


def compare(label, expected, found):
    """Missing port bits and direction mismatches of one view."""
    faults = []
    for name, direction in expected.items():
        if name not in found:
            faults.append(f"{label}: port {name} missing")
        elif found[name] != DIRECTIONS[direction]:
            faults.append(f"{label}: port {name} is {found[name]}, the netlist has {direction}")
    return faults


def run_sta(script, folder):
    """Output of a timing session, or the reason it could not run."""
    sta = shutil.which("sta")
    if sta is None:
        return None, "no sta on PATH"
    path = Path(folder) / "session.tcl"
    path.write_text(script)
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(path)], capture_output=True, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"timing session ran past {SESSION_SECONDS} s"
    output = result.stdout + result.stderr
    if result.returncode != 0:
        return output, f"timing session ended with status {result.returncode}"
    return output, None


def tcl_word(value):
    return "{" + str(value) + "}"


SESSION_CACHE = {}
BUS_INDEX = re.compile(r"^(\*|\d+(:\d+)?)$")


def tcl_scan(text):
    """Command names, variable reads and list expansions of a Tcl script, each with its line number."""
    found = []

    def line(at):
        return text.count("\n", 0, at) + 1

    def braced(at):
        depth = 0
        start = at
        while at < len(text):
            if text[at] == "\\":
                at += 2
                continue
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
            if depth == 0:
                return at
        found.append(("parse", line(start), "a brace that is not closed"))
        return at

    def substitution(at):
        if text[at] == "[":
            return script(at + 1, "]") + 1
        if re.match(r"[\w:{(]", text[at + 1:at + 2]):
            found.append(("variable", line(at), None))
        return at + 1

    def word(at, close):
        start = at
        if text.startswith("{*}", at) and at + 3 < len(text) and not text[at + 3].isspace():
            found.append(("expansion", line(at), None))
            at += 3
        if text[at] == "{":
            end = braced(at)
            return end, text[at + 1:end - 1]
        literal = True
        quoted = text[at] == '"'
        at += quoted
        while at < len(text):
            if quoted and text[at] == '"':
                return at + 1, None
            if not quoted and (text[at].isspace() or text[at] == ";" or text[at] == close):
                break
            if text.startswith("\\\n", at) and not quoted:
                break
            if text[at] == "\\":
                at += 2
                literal = False
            elif text[at] in "$[":
                at = substitution(at)
                literal = False
            else:
                at += 1
        return at, text[start:at] if literal else None

    def script(at, close):
        while at < len(text):
            while at < len(text) and (text[at].isspace() or text[at] == ";"):
                at += 1
            if at >= len(text) or text[at] == close:
                return at
            if text[at] == "#":
                while at < len(text) and text[at] != "\n":
                    at += 2 if text[at] == "\\" else 1
                continue
            first = True
            while True:
                while at < len(text) and (text[at] in " \t" or text.startswith("\\\n", at)):
                    at += 2 if text[at] == "\\" else 1
                if at >= len(text) or text[at] in "\n;" or text[at] == close:
                    break
                begin = at
                at, literal = word(at, close)
                if first:
                    found.append(("command", line(begin), literal if literal is not None else text[begin:at]))
                    first = False
        if close:
            found.append(("parse", line(at), f"no closing {close}"))
        return at

    script(0, None)
    return found


def plain_faults(label, text):
    """Everything in a hand-off SDC that is not a plain SDC command with values."""
    faults = []
    lines = text.splitlines()
    if not lines or not re.match(r"^# generated by flow/\S+", lines[0]):
        faults.append(f"{label}: first line does not name the script that generated it")
    for kind, number, detail in tcl_scan(text):
        source = lines[number - 1].strip() if number <= len(lines) else ""
        if kind == "command" and detail not in SDC_COMMANDS and not BUS_INDEX.match(detail):
            faults.append(f"{label}: line {number}: {detail} is not an SDC command")
        elif kind == "variable":
            faults.append(f"{label}: line {number} reads a Tcl variable: {source}")
        elif kind == "expansion":
            faults.append(f"{label}: line {number} expands a list with {{*}}: {source}")
        elif kind == "parse":
            faults.append(f"{label}: line {number}: {detail}")
    for number, line in enumerate(lines, 1):
        if "clock_tree_built" in line:
            faults.append(f"{label}: line {number} names ::clock_tree_built: {line.strip()}")
        elif ARRIVAL_PROCEDURE.search(line):
            faults.append(f"{label}: line {number} names the sign-off procedure: {line.strip()}")
    if not REFERENCE_PIN.search(text):
        faults.append(f"{label}: no resolved reference pin")
    return faults


# Both kinds of session print the same figures, in sections that begin with '@@': check_setup's lists, then for each
# corner the worst slack, and the worst slack of every endpoint and of the paths from every input and to every
# output, for max and min.
TIMING_FIGURES = """\
with_output_to_variable setup_check { check_setup -verbose }
puts "@@ check_setup\\n$setup_check"
foreach {corner option} {%s} {
  puts "@@ corner $corner"
  puts [format "@@ slack setup %%.4f hold %%.4f" [worst_slack -max {*}$option] [worst_slack -min {*}$option]]
  foreach side {max min} {
    with_output_to_variable text [list report_checks {*}$option -path_delay $side -format end \\
      -group_path_count 100000 -endpoint_path_count 1 -digits 4]
    puts "@@ endpoints $side\\n$text"
    foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
      foreach port $ports {
        with_output_to_variable text [list report_checks {*}$option -path_delay $side -$direction $port \\
          -format end -digits 4]
        puts "@@ $direction [get_full_name $port] $side\\n$text"
      }
    }
  }
}
puts "@@ end"
"""


def timing_figures(text):
    """Problems printed outside the figures' sections, and the figures."""
    figures = {"clocks": {}, "references": set(), "check_setup": {}, "corners": {}, "end": False}
    problems = []
    section, corner, key, group, category = None, None, None, None, None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("@@ "):
            section = words[1]
            if section == "corner":
                corner = figures["corners"].setdefault(words[2], {"slack": None, "endpoints": {}, "ports": {}})
            elif section == "slack":
                corner["slack"] = (float(words[3]), float(words[5]))
            elif section == "clock":
                figures["clocks"][words[2]] = words[3] == "1"
            elif section == "reference":
                figures["references"].add(line.split(",", 1)[1])
            elif section in ("from", "to"):
                key = (section, words[2], words[3])
                corner["ports"][key] = None
                group = None
            elif section == "endpoints":
                key = words[2]
                group = None
            elif section == "end":
                figures["end"] = True
            continue
        if section == "check_setup":
            warning = SETUP_WARNING.match(line)
            if warning:
                category = re.sub(r"(\w+?)s\b", r"\1", warning.group(1))
                figures["check_setup"].setdefault(category, set())
            elif words and category:
                figures["check_setup"][category].add(words[0])
            continue
        if section in ("endpoints", "from", "to"):
            heading = PATH_GROUP.match(line)
            row = ENDPOINT_ROW.match(line)
            if heading:
                group = f"{heading.group(1)} {heading.group(2)}"
            elif row and section == "endpoints":
                corner["endpoints"][(key, group, row.group(1))] = float(row.group(2))
            elif row:
                slack = float(row.group(2))
                corner["ports"][key] = slack if corner["ports"][key] is None else min(slack, corner["ports"][key])
            elif re.match(r"^(Error|Warning)\b", line):
                problems.append(line.strip())
            continue
        if SESSION_PROBLEM.search(line):
            problems.append(line.strip())
    return problems, figures


def sdc_session(sdc, netlist, spefs, libraries, top):
    """Problems printed while the constraints are read and timed, and the figures that follow. With several corners
    the session stands for the flow's, which chooses the reference pins with every corner loaded."""
    key = (hashlib.sha1(sdc.read_bytes()).hexdigest(), os.path.realpath(netlist),
           tuple((corner, os.path.realpath(spef), *libraries[corner]) for corner, spef in spefs.items()))
    if key in SESSION_CACHE:
        return SESSION_CACHE[key]
    several = len(spefs) > 1
    lines = [f"define_corners {' '.join(spefs)}"] if several else []
    for corner in spefs:
        option = f"-corner {corner} " if several else ""
        lines += [f"read_liberty {option}{tcl_word(library)}" for library in libraries[corner]]
    lines += [f"read_verilog {tcl_word(netlist)}", f"link_design {top}"]
    for corner, spef in spefs.items():
        option = f"-corner {corner} " if several else ""
        lines.append(f"read_spef {option}{tcl_word(spef)}")
    if several:
        lines.append("set ::clock_tree_built 1")
    lines += [
        'puts "@@ sdc"',
        f"read_sdc {tcl_word(sdc)}",
        'puts "@@ read"',
        "foreach clock [all_clocks] {",
        '  puts "@@ clock [get_name $clock] [get_property $clock is_propagated]"',
        "}",
    ]
    if several:
        lines.append('foreach name [array names ::clock_arrival::chosen] { puts "@@ reference $name" }')
    corners = " ".join(f"{corner} {{-corner {corner}}}" if several else f"{corner} {{}}" for corner in spefs)
    lines.append(TIMING_FIGURES % corners)
    with tempfile.TemporaryDirectory() as folder:
        output, failure = run_sta("\n".join(lines), folder)
    problems, figures = timing_figures(output or "")
    if failure:
        problems.insert(0, failure)
    if output is not None and "@@ read" not in output:
        problems.append("the constraints were not read to the end")
    elif output is not None and not figures["end"]:
        problems.append("the session stopped before its figures were complete")
    SESSION_CACHE[key] = (problems, figures)
    return SESSION_CACHE[key]


def compare_timing(label, expected, found):
    """Differences between one corner's figures of the project constraints and those of the copy, and the largest."""
    faults = []
    largest = 0.0
    if found["slack"] is None:
        return [f"{label}: no worst slack"], largest
    for kind, value, wanted in zip(("setup", "hold"), found["slack"], expected["slack"]):
        if abs(value - wanted) > SLACK_TOLERANCE:
            faults.append(f"{label}: worst {kind} slack {value:.4f} ns, the project constraints give {wanted:.4f} ns")
    for noun, table in (("endpoint", "endpoints"), ("port path", "ports")):
        wanted, got = expected[table], found[table]
        missing = [key for key in wanted if wanted[key] is not None and got.get(key) is None]
        extra = [key for key in got if got[key] is not None and wanted.get(key) is None]
        differing = []
        for key in wanted:
            if wanted[key] is not None and got.get(key) is not None:
                difference = abs(wanted[key] - got[key])
                largest = max(largest, difference)
                if difference > SLACK_TOLERANCE:
                    differing.append(key)
        for keys, what in ((missing, "timed by the project constraints only"), (extra, "timed by the copy only"),
                           (differing, f"more than {SLACK_TOLERANCE * 1000:.0f} ps apart")):
            if keys:
                first = keys[0]
                example = f"{' '.join(str(part) for part in first)}: {wanted.get(first)} against {got.get(first)}"
                faults.append(f"{label}: {len(keys)} {noun}(s) {what}, such as {example}")
    return faults, largest


def check_constraints(views, top, libraries, constraints, log):
    faults = []
    spefs = {corner: views / f"{top}_{corner}.spef" for corner in CORNERS}
    netlist = views / f"{top}.v"
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(SESSION_WORKERS) as pool:
        for mode in MODES:
            path = views / f"{top}_{mode}.sdc"
            own = plain_faults(path.name, path.read_text())
            faults += own
            # a copy that is not plain SDC fails without a timing session
            if own:
                continue
            sessions[(mode, None)] = pool.submit(sdc_session, constraints[mode], netlist, spefs, libraries, top)
            for corner in CORNERS:
                sessions[(mode, corner)] = pool.submit(sdc_session, path, netlist, {corner: spefs[corner]},
                                                       libraries, top)
        results = {key: future.result() for key, future in sessions.items()}

    for mode in MODES:
        if (mode, None) not in results:
            continue
        path = views / f"{top}_{mode}.sdc"
        problems, project = results[(mode, None)]
        if project["corners"].keys() != set(CORNERS) or not project["end"]:
            faults.append(f"{path.name}: the project constraints {constraints[mode]} gave no figures at every corner "
                          f"({'; '.join(problems[:2])})")
            continue
        references = {braced or bare for braced, bare in REFERENCE_PIN.findall(path.read_text())}
        if references != project["references"]:
            faults.append(f"{path.name}: reference pins {sorted(references)}, the project constraints choose "
                          f"{sorted(project['references'])}")
        for corner in CORNERS:
            label = f"{path.name} at {corner}"
            problems, copy = results[(mode, corner)]
            faults += [f"{label}: {problem}" for problem in problems]
            if not copy["clocks"]:
                faults.append(f"{label}: no clock in the timing session")
            faults += [f"{label}: clock {name} is not propagated" for name, propagated in copy["clocks"].items()
                       if not propagated]
            for category, names in copy["check_setup"].items():
                new = sorted(names - project["check_setup"].get(category, set()))
                if new:
                    faults.append(f"{label}: {len(new)} {category} that the project constraints constrain, "
                                  f"such as {', '.join(new[:3])}")
            if corner not in copy["corners"]:
                faults.append(f"{label}: no figures")
                continue
            expected, found = project["corners"][corner], copy["corners"][corner]
            more, largest = compare_timing(label, expected, found)
            faults += more
            if found["slack"] is None:
                continue
            paths = sum(value is not None for value in found["ports"].values())
            log(f"{label:24s} {len(found['endpoints']):5d} endpoints, {paths:3d} port paths, "
                f"setup {found['slack'][0]:+.4f} hold {found['slack'][1]:+.4f} ns, "
                f"largest difference from the project constraints {largest * 1000:.1f} ps")
    return faults


def check_liberty_reading(views, top):
    """Problems that a timing session prints while reading each Liberty view alone."""
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{top}_{mode}_{corner}.lib"
            key = hashlib.sha1(path.read_bytes()).hexdigest()
            if key not in SESSION_CACHE:
                script = "\n".join([f"read_liberty {tcl_word(path)}", 'puts "check_views: read"', ""])
                with tempfile.TemporaryDirectory() as folder:
                    output, failure = run_sta(script, folder)
                problems = [failure] if failure else []
                problems += [line.strip() for line in (output or "").splitlines() if SESSION_PROBLEM.search(line)]
                if output is not None and "check_views: read" not in output:
                    problems.append("not read to the end")
                SESSION_CACHE[key] = problems
            faults += [f"{path.name}: {problem}" for problem in SESSION_CACHE[key]]
    return faults


def check(views, netlist, top, libraries, constraints, final_gds, log=print):
    faults = []
    for path in view_files(views, top):
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path.name}: missing or empty")
    names = {path.name for path in view_files(views, top)}
    faults += [f"{path.name}: not a view" for path in sorted(views.iterdir()) if path.name not in names]
    if faults:
        return faults

    ports = netlist_ports(netlist, top)
    if not ports:
        return [f"{netlist}: no ports of module {top}"]

    path = views / f"{top}.v"
    if not filecmp.cmp(path, netlist, shallow=False):
        faults.append(f"{path.name}: differs from {netlist}")

    path = views / f"{top}.gds"
    if final_gds and not filecmp.cmp(path, final_gds, shallow=False):
        faults.append(f"{path.name}: differs from {final_gds}")
    try:
        tops = gds_top_cells(path)
        if tops != [top]:
            faults.append(f"{path.name}: top cells {tops}, expected only {top}")
        log(f"{path.name:22s} top cell {', '.join(tops)}")
    except ValueError as error:
        faults.append(str(error))

    for mode in MODES:
        for corner, (voltage, temperature) in CORNERS.items():
            path = views / f"{top}_{mode}_{corner}.lib"
            nominal, cells, pins = liberty_cell(path, top)
            if cells != [top]:
                faults.append(f"{path.name}: cells {cells}, expected only {top}")
            if nominal.get("nom_voltage") != voltage or nominal.get("nom_temperature") != temperature:
                faults.append(f"{path.name}: nominal {nominal}, expected {voltage} V and {temperature} C")
            faults += compare(path.name, ports, pins)
            faults += [f"{path.name}: pin {name} is not a port of the netlist" for name in pins if name not in ports]
            log(f"{path.name:22s} {len(pins):4d} pins of {len(ports)} ports")
    faults += check_liberty_reading(views, top)

    path = views / f"{top}.lef"
    pins, obstructions = lef_macro(path, top)
    faults += compare(path.name, ports, {name: pin["direction"] for name, pin in pins.items()})
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{path.name}: supply pin {name} missing")
            continue
        if pin["use"] != use:
            faults.append(f"{path.name}: supply pin {name} has use {pin['use']}, expected {use}")
        if pin["layers"] != {SUPPLY_LAYER}:
            faults.append(f"{path.name}: supply pin {name} lies on {sorted(pin['layers'])}, "
                          f"expected {SUPPLY_LAYER} alone")
    extra = [name for name in pins if name not in ports and name not in SUPPLIES]
    faults += [f"{path.name}: pin {name} is neither a port nor a supply" for name in extra]
    if not obstructions:
        faults.append(f"{path.name}: no obstructions")
    if CHIP_LAYER in obstructions or any(CHIP_LAYER in pin["layers"] for pin in pins.values()):
        faults.append(f"{path.name}: {CHIP_LAYER} is used, but it belongs to the chip")
    supplies = ", ".join(f"{name} on {'/'.join(sorted(pins[name]['layers']))}" for name in SUPPLIES if name in pins)
    log(f"{path.name:22s} {len(pins):4d} pins ({supplies}), obstructions on {len(obstructions)} layers")

    for corner in CORNERS:
        path = views / f"{top}_{corner}.spef"
        found = spef_ports(path)
        faults += compare(path.name, ports, found)
        log(f"{path.name:22s} {len(found):4d} ports")

    faults += check_constraints(views, top, libraries, constraints, log)
    return faults


def report(faults, ports):
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"views complete, {ports} ports in each" if not faults else f"{len(faults)} fault(s) in the views")


# damaged copies for the self-test: the copy keeps links to the views that stay intact

def damaged_copy(views, folder, name, change):
    copy = Path(folder) / "views"
    copy.mkdir()
    for path in views.iterdir():
        if path.name == name:
            (copy / name).write_text(change(path.read_text()))
        else:
            (copy / path.name).symlink_to(path.resolve())
    if not (views / name).exists():
        (copy / name).write_text(change(""))
    return copy


def without_pin(text, pin):
    lines = text.splitlines(keepends=True)
    pattern = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)')
    start = next(index for index, line in enumerate(lines) if pattern.match(line))
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    return "".join(lines[:start] + lines[end + 1:])


def supply_moved(text, supply, layer):
    inside = False
    lines = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:2] == ["PIN", supply]:
            inside = True
        elif words[:2] == ["END", supply]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            line = line.replace(SUPPLY_LAYER, layer)
        lines.append(line)
    return "".join(lines)


def procedure_sourced(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:1] + ["source /opt/signoff/sdc.tcl\n"] + lines[1:])


def period_variable(text):
    period = re.search(r"-period (\S+)", text).group(1)
    header, rest = text.split("\n", 1)
    return f"{header}\nset period {period}\n" + rest.replace(f"-period {period}", "-period $period", 1)


def propagation_condition(text):
    return text.replace("set_propagated_clock [all_clocks]", "if {1} {\n  set_propagated_clock [all_clocks]\n}", 1)


def load_expanded(text):
    return re.sub(r"^set_load ", "set_load {*}", text, count=1, flags=re.M)


def tree_flag(text):
    line = "set_propagated_clock [all_clocks]"
    return text.replace(line, f"set ::clock_tree_built 1\n{line}", 1)


def load_dropped(text):
    return re.sub(r"^set_load .*\n", "", text, count=1, flags=re.M)


def reference_missing(text):
    found = REFERENCE_PIN.search(text)
    pin = found.group(1) or found.group(2)
    instance, _, name = pin.rpartition("/")
    return text.replace(pin, f"{instance}_missing/{name}", 1)


def self_test(args):
    top = args.top
    cases = [
        (f"{top}_func_slow.lib", "slow functional Liberty view without in_left[3]",
         lambda text: without_pin(text, "in_left[3]")),
        (f"{top}.lef", "abstract with VDD on Metal5", lambda text: supply_moved(text, "VDD", "Metal5")),
        (f"{top}_func.sdc", "functional constraints that source the sign-off procedure", procedure_sourced),
        (f"{top}_func.sdc", "functional constraints with the core period in a Tcl variable", period_variable),
        (f"{top}_shift.sdc", "shift constraints that propagate the clocks under an if", propagation_condition),
        (f"{top}_func.sdc", "functional constraints that expand the load with {*}", load_expanded),
        (f"{top}_shift.sdc", "shift constraints that set ::clock_tree_built", tree_flag),
        (f"{top}_func.sdc", "functional constraints without the output load", load_dropped),
        (f"{top}_shift.sdc", "shift constraints whose reference pin is missing", reference_missing),
        (f"{top}_slow.lib", "folder with a timing view of an earlier name",
         lambda text: f"library ({top}_slow) {{\n}}\n"),
    ]
    failed = 0
    for name, title, change in cases:
        with tempfile.TemporaryDirectory() as folder:
            copy = damaged_copy(args.views, folder, name, change)
            faults = check(copy, args.netlist, top, args.liberty, args.constraints, args.gds, log=lambda line: None)
        own = [fault for fault in faults if name in fault]
        for fault in own[:3]:
            print(f"  {fault}")
        if own and len(own) == len(faults):
            print(f"self-test: the {title} failed as it must")
        else:
            failed += 1
            print(f"self-test: the {title} gave {len(own)} fault(s) of {name} and {len(faults) - len(own)} other(s)")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="dru")
    parser.add_argument("--constraints", nargs=2, action="append", required=True, metavar=("MODE", "SDC"),
                        help="a mode and the project constraints from which its copy was written, once for each mode")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and its cells' and SRAMs' Liberty files, once for each corner")
    parser.add_argument("--gds", type=Path, help="the final GDS, which the GDS view must equal")
    parser.add_argument("--self-test", action="store_true", help="also show that damaged copies of the views fail")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"check_views: no netlist {args.netlist}")
    libraries = {corner: files for corner, *files in args.liberty}
    for corner in CORNERS:
        if not libraries.get(corner):
            sys.exit(f"check_views: no Liberty files of the {corner} corner")
        missing = [library for library in libraries[corner] if not Path(library).is_file()]
        if missing:
            sys.exit(f"check_views: no Liberty file {missing[0]}")
    args.liberty = libraries
    args.constraints = {mode: Path(sdc) for mode, sdc in args.constraints}
    for mode in MODES:
        if not args.constraints.get(mode, Path()).is_file():
            sys.exit(f"check_views: no project constraints of the {mode} mode")

    faults = check(args.views, args.netlist, args.top, args.liberty, args.constraints, args.gds)
    report(faults, len(netlist_ports(args.netlist, args.top)))
    status = 1 if faults else 0
    if args.self_test and not faults:
        if self_test(args):
            status = 1
    elif args.self_test:
        print("self-test: not run, since the views fail")
    return status


if __name__ == "__main__":
    sys.exit(main())
