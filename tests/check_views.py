#!/usr/bin/env python3
"""Check the hand-off views of the block against the ports of its final netlist.

Every view must exist and be non-empty. Each Liberty view must describe the
cell of the block at its own corner's voltage and temperature and carry every
port bit with the netlist's direction. The LEF abstract and each SPEF must
list every port bit as well.
"""
import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CORNERS = {
    "slow": (1.08, 125.0),
    "typical": (1.20, 25.0),
    "fast": (1.32, -40.0),
}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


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


def lef_pins(path, top):
    pins = {}
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif inside and words[:2] == ["END", top]:
            break
        elif inside and words[0] == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = None
        elif inside and pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif inside and pin and len(words) == 2 and words[0] == "END" and words[1].replace("\\", "") == pin:
            pin = None
    return pins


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


def compare(label, expected, found):
    """Missing port bits and direction mismatches of one view."""
    faults = []
    for name, direction in expected.items():
        if name not in found:
            faults.append(f"{label}: port {name} missing")
        elif found[name] != DIRECTIONS[direction]:
            faults.append(f"{label}: port {name} is {found[name]}, the netlist has {direction}")
    return faults


def check(views, netlist, top):
    faults = []
    files = [views / f"{top}.lef", views / f"{top}.v"]
    files += [views / f"{top}_{corner}.lib" for corner in CORNERS]
    files += [views / f"{top}_{corner}.spef" for corner in CORNERS]
    for path in files:
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path.name}: missing or empty")
    if faults:
        return report(faults, 0)

    ports = netlist_ports(netlist, top)
    if not ports:
        return report([f"{netlist}: no ports of module {top}"], 0)

    for corner, (voltage, temperature) in CORNERS.items():
        path = views / f"{top}_{corner}.lib"
        nominal, cells, pins = liberty_cell(path, top)
        if cells != [top]:
            faults.append(f"{path.name}: cells {cells}, expected only {top}")
        if nominal.get("nom_voltage") != voltage or nominal.get("nom_temperature") != temperature:
            faults.append(f"{path.name}: nominal {nominal}, expected {voltage} V and {temperature} C")
        faults += compare(path.name, ports, pins)
        faults += [f"{path.name}: pin {name} is not a port of the netlist" for name in pins if name not in ports]
        print(f"{path.name:20s} {len(pins):4d} pins of {len(ports)} ports")

    path = views / f"{top}.lef"
    pins = lef_pins(path, top)
    faults += compare(path.name, ports, pins)
    print(f"{path.name:20s} {len(pins):4d} pins, {len(pins) - len(ports)} of them supplies")

    for corner in CORNERS:
        path = views / f"{top}_{corner}.spef"
        found = spef_ports(path)
        faults += compare(path.name, ports, found)
        print(f"{path.name:20s} {len(found):4d} ports")

    path = views / f"{top}.v"
    if netlist_ports(path, top) != ports:
        faults.append(f"{path.name}: ports differ from {netlist}")
    return report(faults, len(ports))


def report(faults, ports):
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"views complete, {ports} ports in each" if not faults else f"{len(faults)} fault(s) in the views")
    return 1 if faults else 0


def pin_removed_copy(views, folder, top):
    """A copy of the views whose slow Liberty view lacks the group of one pin."""
    copy = Path(folder) / "views"
    shutil.copytree(views, copy, ignore=lambda directory, names: [name for name in names if name.endswith(".spef")])
    for spef in views.glob("*.spef"):
        (copy / spef.name).symlink_to(spef.resolve())
    path = copy / f"{top}_slow.lib"
    lines = path.read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if re.match(r'^\s*pin\s*\(\s*"?in_left\[3\]"?\s*\)', line))
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    path.write_text("".join(lines[:start] + lines[end + 1:]))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="dru")
    parser.add_argument("--self-test", action="store_true", help="also show that a copy without one Liberty pin fails")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"check_views: no netlist {args.netlist}")
    status = check(args.views, args.netlist, args.top)
    if args.self_test:
        with tempfile.TemporaryDirectory() as folder:
            print("self-test on a copy whose slow Liberty view lacks in_left[3]:")
            if check(pin_removed_copy(args.views, folder, args.top), args.netlist, args.top) == 0:
                print("self-test: the copy passed")
                return 1
        print("self-test: the copy failed as it must")
    return status


if __name__ == "__main__":
    sys.exit(main())
