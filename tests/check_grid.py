#!/usr/bin/env python3
"""Compare the power grid of two DEF files: the supply nets' special wiring must be the same.

    check_grid.py compare BASE.def ECO.def      exit 0 only if every supply net has the same special wiring
    check_grid.py damage ECO.def COPY.def       writes a copy of ECO.def with one Metal5 strap removed

The grid is frozen by the specification for the functional ECO. The sign-off
configuration freezes the layers that carry only the grid (TopMetal1 and
TopVia1); Metal1 to Metal5 also carry signal wires, so this check compares the
SPECIALNETS section, which holds the grid alone: the Metal1 rails, the via
stacks, the Metal5 straps over the logic and over the SRAMs, and the TopMetal1
straps. Each routing statement (layer, width, shape and points or via) is
compared as written, as a multiset for each net. A file without a SPECIALNETS
section, a statement that cannot be read, or a grid without Metal1, Metal5 and
TopMetal1 wiring fails the check.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

GRID_LAYERS = ("Metal1", "Metal5", "TopMetal1")
REPORT_LIMIT = 10


class Unreadable(Exception):
    pass


def special_section(path):
    lines = Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS")), None)
    if start is None or end is None or end < start:
        raise Unreadable(f"{path}: no SPECIALNETS section")
    return lines[start + 1:end], start + 1


def read_grid(path):
    """Return {net: Counter of statements}, reading the SPECIALNETS section."""
    body, offset = special_section(path)
    text = " ".join(body)
    grid = {}
    for record in text.split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        match = re.match(r"- (\S+) (.*)$", record)
        if not match:
            raise Unreadable(f"{path}: unread special net record '{record[:80]}'")
        net, rest = match.groups()
        statements = collections.Counter()
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", rest)
        for part in routed[1:]:
            # the routing ends where the net's next attribute (+ USE and the like, not + SHAPE) begins
            part = re.split(r" \+ (?!SHAPE)", part)[0]
            for statement in part.split(" NEW "):
                statement = statement.strip()
                if not re.match(r"(Metal[1-5]|TopMetal[12]) \d+ ", statement):
                    raise Unreadable(f"{path}: unread routing statement '{statement[:80]}' of {net}")
                statements[statement] += 1
        grid[net] = statements
    if not grid:
        raise Unreadable(f"{path}: SPECIALNETS holds no net")
    return grid


def layer_counts(statements):
    counts = collections.Counter()
    for statement, number in statements.items():
        counts[statement.split()[0]] += number
    return counts


def compare(base_path, eco_path):
    base = read_grid(base_path)
    eco = read_grid(eco_path)
    faults = []
    for net in sorted(set(base) | set(eco)):
        if net not in eco:
            faults.append(f"supply net {net} is missing from {eco_path}")
            continue
        if net not in base:
            faults.append(f"supply net {net} is new in {eco_path}")
            continue
        counts = layer_counts(base[net])
        for layer in GRID_LAYERS:
            if counts[layer] == 0:
                faults.append(f"{base_path}: {net} has no {layer} wiring, so it is not the grid")
        print(f"{net}: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
        removed = base[net] - eco[net]
        added = eco[net] - base[net]
        for label, difference in (("removed", removed), ("added", added)):
            for statement, number in sorted(difference.items())[:REPORT_LIMIT]:
                faults.append(f"{net}: {label} {number}x '{statement}'")
            if sum(difference.values()) > REPORT_LIMIT:
                faults.append(f"{net}: {sum(difference.values())} statements {label} in all")
    return faults


def damage(eco_path, copy_path):
    """Drop the first Metal5 strap (a STRIPE with a width) of the special wiring."""
    lines = Path(eco_path).read_text().splitlines(keepends=True)
    body, offset = special_section(eco_path)
    for index, line in enumerate(body):
        match = re.match(r"(\s*)NEW Metal5 [1-9]\d* \+ SHAPE STRIPE \(", line)
        if match:
            del lines[offset + index]
            Path(copy_path).write_text("".join(lines))
            print(f"damage: removed line {offset + index + 1}: {line.strip()}")
            return 0
    print(f"damage: no Metal5 strap in {eco_path}", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("compare", "damage"))
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        if args.action == "damage":
            return damage(args.first, args.second)
        faults = compare(args.first, args.second)
    except (Unreadable, OSError) as fault:
        print(f"check_grid: {fault}", file=sys.stderr)
        print("GRID FAIL")
        return 1
    for fault in faults:
        print(f"FAULT {fault}")
    print("GRID FAIL" if faults else "GRID PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
