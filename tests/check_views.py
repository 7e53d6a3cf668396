#!/usr/bin/env python3
"""Check the hand-off views of the block against its final netlist and database."""
import argparse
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

# the plain timing session reads back the slow corner
SESSION_CORNER = "slow"
SESSION_SECONDS = 900
SLACK_TOLERANCE = 0.002

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
SOURCE_COMMAND = re.compile(r"(^|[;\[{])\s*source\s")
ARRIVAL_HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
REFERENCE_PIN = re.compile(r"-reference_pin\s+\{([^}]*)\}")
SESSION_PROBLEM = re.compile(r"\b(error|warning)\b|invalid command|unknown|not found", re.I)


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


def sdc_session(sdc, netlist, spef, libraries, top):
    """Problems printed while the constraints are read, and the clocks and slack that follow."""
    key = (hashlib.sha1(sdc.read_bytes()).hexdigest(), os.path.realpath(netlist), os.path.realpath(spef))
    if key in SESSION_CACHE:
        return SESSION_CACHE[key]
    script = "\n".join([
        *(f"read_liberty {tcl_word(library)}" for library in libraries),
        f"read_verilog {tcl_word(netlist)}",
        f"link_design {top}",
        f"read_spef {tcl_word(spef)}",
        f"read_sdc {tcl_word(sdc)}",
        'puts "check_views: read"',
        "foreach clock [all_clocks] {",
        '  puts "check_views: clock [get_name $clock] [get_property $clock is_propagated]"',
        "}",
        'puts "check_views: slack [worst_slack -max] [worst_slack -min]"',
        "",
    ])
    with tempfile.TemporaryDirectory() as folder:
        output, failure = run_sta(script, folder)
    problems = [failure] if failure else []
    clocks, slack = {}, None
    for line in (output or "").splitlines():
        if line.startswith("check_views: clock "):
            name, propagated = line.split()[2:4]
            clocks[name] = propagated == "1"
        elif line.startswith("check_views: slack "):
            try:
                slack = tuple(float(value) for value in line.split()[2:4])
            except ValueError:
                problems.append(f"unparsed slack: {line.strip()}")
        elif SESSION_PROBLEM.search(line):
            problems.append(line.strip())
    if output is not None and "check_views: read" not in output:
        problems.append("the constraints were not read to the end")
    SESSION_CACHE[key] = (problems, clocks, slack)
    return SESSION_CACHE[key]


def reference_figures(path):
    """Worst setup and hold slack of each corner with the project constraints, as the generator measured them."""
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+) setup (\S+) hold (\S+)$", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return figures


def check_constraints(views, top, libraries, figures_dir, log):
    faults = []
    for mode in MODES:
        path = views / f"{top}_{mode}.sdc"
        lines = path.read_text().splitlines()
        label = path.name
        if not lines or not re.match(r"^# generated by flow/\S+", lines[0]):
            faults.append(f"{label}: first line does not name the script that generated it")
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if SOURCE_COMMAND.search(code):
                faults.append(f"{label}: line {number} sources a file: {line.strip()}")
            if ARRIVAL_HELPER.search(code):
                faults.append(f"{label}: line {number} calls the sign-off helper: {line.strip()}")
        references = REFERENCE_PIN.findall("\n".join(lines))
        if not references:
            faults.append(f"{label}: no resolved reference pin")

        problems, clocks, slack = sdc_session(path, views / f"{top}.v", views / f"{top}_{SESSION_CORNER}.spef",
                                              libraries, top)
        faults += [f"{label}: {problem}" for problem in problems]
        if not clocks:
            faults.append(f"{label}: no clock in the timing session")
        faults += [f"{label}: clock {name} is not propagated" for name, propagated in clocks.items() if not propagated]

        figures_file = figures_dir / f"handoff_sdc_{mode}.txt"
        if not figures_file.is_file():
            faults.append(f"{label}: no slack of the project constraints in {figures_file}")
            continue
        expected = reference_figures(figures_file).get(SESSION_CORNER)
        if expected is None:
            faults.append(f"{label}: no {SESSION_CORNER} slack in {figures_file}")
        elif slack is not None:
            for kind, found, wanted in zip(("setup", "hold"), slack, expected):
                if abs(found - wanted) > SLACK_TOLERANCE:
                    faults.append(f"{label}: {kind} slack {found:.4f} ns, the project constraints give {wanted:.4f} ns")
            log(f"{label:22s} {len(references)} reference pins, {len(clocks)} propagated clocks, "
                f"{SESSION_CORNER} setup {slack[0]:+.4f} hold {slack[1]:+.4f} ns "
                f"(project constraints {expected[0]:+.4f} {expected[1]:+.4f})")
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


def check(views, netlist, top, libraries, figures_dir, final_gds, log=print):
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

    faults += check_constraints(views, top, libraries, figures_dir, log)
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


def helper_sourced(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:1] + ["source /opt/signoff/sdc.tcl\n"] + lines[1:])


def reference_missing(text):
    pin = REFERENCE_PIN.search(text).group(1)
    instance, _, name = pin.rpartition("/")
    return text.replace(pin, f"{instance}_missing/{name}", 1)


def self_test(args):
    top = args.top
    cases = [
        (f"{top}_func_slow.lib", "slow functional Liberty view without in_left[3]",
         lambda text: without_pin(text, "in_left[3]")),
        (f"{top}.lef", "abstract with VDD on Metal5", lambda text: supply_moved(text, "VDD", "Metal5")),
        (f"{top}_func.sdc", "functional constraints that source the sign-off helper", helper_sourced),
        (f"{top}_shift.sdc", "shift constraints whose reference pin is missing", reference_missing),
        (f"{top}_slow.lib", "folder with a timing view of an earlier name",
         lambda text: f"library ({top}_slow) {{\n}}\n"),
    ]
    failed = 0
    for name, title, change in cases:
        with tempfile.TemporaryDirectory() as folder:
            copy = damaged_copy(args.views, folder, name, change)
            faults = check(copy, args.netlist, top, args.liberty, args.figures, args.gds, log=lambda line: None)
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
    parser.add_argument("--figures", type=Path, required=True,
                        help="folder with the slack that the project constraints give, handoff_sdc_MODE.txt")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' and SRAMs' slow Liberty files")
    parser.add_argument("--gds", type=Path, help="the final GDS, which the GDS view must equal")
    parser.add_argument("--self-test", action="store_true", help="also show that damaged copies of the views fail")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"check_views: no netlist {args.netlist}")
    missing = [library for library in args.liberty if not Path(library).is_file()]
    if missing:
        sys.exit(f"check_views: no Liberty file {missing[0]}")

    faults = check(args.views, args.netlist, args.top, args.liberty, args.figures, args.gds)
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
