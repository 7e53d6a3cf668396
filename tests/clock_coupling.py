#!/usr/bin/env python3
"""Usage: clock_coupling.py BASE.spef REVISION.spef BASE.def CHANGED_NETS.txt [--limit-ff F] [--top N] [--self-test]

Lists the clock nets whose coupling capacitance grew from the base to a revision, with the nets that they gained it
from, and fails if a changed net adds more than the limit to any clock net.
"""
import argparse
import collections
import re
import sys
import tempfile


def read_spef(path):
    names = {}
    coupling = collections.defaultdict(lambda: collections.defaultdict(float))
    nets = 0
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                nets += 1
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END")):
                section = "net"
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].rsplit(":", 1)[0]
                    coupling[net][names.get(other, other.replace("\\", ""))] += float(fields[3])
                elif len(fields) != 3:
                    raise ValueError(f"{path}: unread capacitance line {line.strip()!r}")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return coupling


def clock_nets(path):
    nets = set()
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = re.match(r"\s+- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                if "+ USE CLOCK" in line and current:
                    nets.add(current)
    if not nets:
        raise ValueError(f"{path}: no clock nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_spef")
    parser.add_argument("revision_spef")
    parser.add_argument("base_def")
    parser.add_argument("changed_nets")
    parser.add_argument("--limit-ff", type=float, default=None)
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--self-test", action="store_true",
                        help="first see a parasitics file with an unread capacitance line refused")
    args = parser.parse_args()
    if args.self_test:
        with tempfile.NamedTemporaryFile("w", suffix=".spef") as damaged:
            damaged.write("*D_NET clknet_0 1.0\n*CAP\n1 clknet_0:1 other:2 0.001 0.002\n*END\n")
            damaged.flush()
            try:
                read_spef(damaged.name)
            except ValueError as error:
                print(f"self-test: the damaged file is refused ({error})")
            else:
                sys.exit("self-test: a damaged parasitics file was read")
    try:
        base = read_spef(args.base_spef)
        revision = read_spef(args.revision_spef)
        clocks = clock_nets(args.base_def)
        with open(args.changed_nets) as stream:
            changed = {line.split("#")[0].strip().replace("\\", "") for line in stream} - {""}
    except (OSError, ValueError) as error:
        sys.exit(f"clock_coupling.py: {error}")
    if not changed:
        sys.exit(f"clock_coupling.py: {args.changed_nets}: no nets")

    rows = []
    for net in clocks:
        if net not in revision:
            continue
        gains = {other: (revision[net].get(other, 0.0) - base[net].get(other, 0.0)) * 1000
                 for other in set(base[net]) | set(revision[net])}
        total = sum(gains.values())
        worst_changed = max((gain for other, gain in gains.items() if other in changed), default=0.0)
        rows.append((total, net, gains, worst_changed))
    rows.sort(key=lambda row: -row[0])

    gained = [row for row in rows if row[0] > 0.01]
    print(f"{len(clocks)} clock nets, {len(gained)} gained coupling, {sum(row[0] for row in gained):.2f} fF in all")
    print(f"{'clock net':40s} {'gain fF':>8s}  from")
    for total, net, gains, _ in gained[:args.top]:
        sources = sorted(((gain, other) for other, gain in gains.items() if gain > 0.05), reverse=True)[:3]
        listed = ", ".join(f"{other}{' (changed)' if other in changed else ''} {gain:+.2f}" for gain, other in sources)
        print(f"{net:40s} {total:8.2f}  {listed}")

    worst = max((row[3] for row in rows), default=0.0)
    print(f"largest gain from one changed net: {worst:.2f} fF")
    if args.limit_ff is not None:
        if worst > args.limit_ff:
            print(f"clock coupling: FAIL, above {args.limit_ff:.2f} fF")
            return 1
        print(f"clock coupling: PASS, within {args.limit_ff:.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
