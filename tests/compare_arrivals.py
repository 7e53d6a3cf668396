#!/usr/bin/env python3
"""Usage: compare_arrivals.py BASE.txt REVISION.txt [--self-test]

Compares the clock arrivals at every register clock pin of two layouts, as flow/clock_arrivals.tcl writes them
(clock, pin, slow and fast arrival in ns), and prints the largest change at each corner. Exits 1 when a line can't
be read or the two layouts clock different pins.
"""
import argparse
import sys
from pathlib import Path


class Fault(Exception):
    pass


def read(lines, origin):
    arrivals = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Fault(f"{origin}:{number}: unparsed line '{line}'")
        try:
            arrivals[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
        except ValueError:
            raise Fault(f"{origin}:{number}: unparsed line '{line}'") from None
    if not arrivals:
        raise Fault(f"{origin}: no arrivals")
    return arrivals


def compare(base, revision):
    if base.keys() != revision.keys():
        missing = sorted(base.keys() - revision.keys())
        added = sorted(revision.keys() - base.keys())
        raise Fault(f"{len(missing)} clock pins only in the base, {len(added)} only in the revision, "
                    f"first {(missing + added)[0][1]}")
    lines = [f"{len(base)} register clock pins in both layouts",
             "clock     corner  pins  largest change (ps)  at"]
    for clock in sorted({key[0] for key in base}):
        keys = [key for key in base if key[0] == clock]
        for index, corner in enumerate(("slow", "fast")):
            worst = max(keys, key=lambda key: abs(revision[key][index] - base[key][index]))
            change = (revision[worst][index] - base[worst][index]) * 1000
            lines.append(f"{clock:9s} {corner:6s} {len(keys):5d} {change:+20.2f}  {worst[1]}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("revision", type=Path)
    parser.add_argument("--self-test", action="store_true",
                        help="also check that a copy of the revision without its first pin fails")
    args = parser.parse_args()
    try:
        base = read(args.base.read_text().splitlines(), args.base)
        revision_lines = args.revision.read_text().splitlines()
        print(compare(base, read(revision_lines, args.revision)))
        if args.self_test:
            try:
                compare(base, read(revision_lines[1:], "copy without the first pin"))
            except Fault as fault:
                print(f"self-test: the copy without its first pin fails: {fault}")
            else:
                raise Fault("self-test: the copy without its first pin passed")
    except (Fault, OSError) as fault:
        print(f"compare_arrivals: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
