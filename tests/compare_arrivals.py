#!/usr/bin/env python3
"""Usage: compare_arrivals.py BASE.txt REVISION.txt [--limit PS] [--common] [--self-test]

Compares the clock arrivals at every register clock pin of two layouts, as flow/clock_arrivals.tcl writes them
(clock, pin, slow and fast arrival in ns), and prints the largest change at each corner. Exits 1 when a line can't
be read, when the two layouts clock different pins, or when a change exceeds the limit.
"""
import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
LISTED = 10
# the self-test moves one arrival by this much over and under the limit (ps)
MARGIN = 0.1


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


def compare(base, revision, limit=None, common=False):
    # returns the report lines and the pins whose change exceeds the limit, as (pin, corner, change in ps)
    missing = sorted(base.keys() - revision.keys())
    added = sorted(revision.keys() - base.keys())
    if (missing or added) and not common:
        raise Fault(f"{len(missing)} clock pins only in the base, {len(added)} only in the revision, "
                    f"first {(missing + added)[0][1]}")
    keys = sorted(base.keys() & revision.keys())
    if not keys:
        raise Fault("no clock pin in both layouts")
    lines = [f"{len(keys)} register clock pins in both layouts"]
    if common:
        lines.append(f"{len(missing)} pins only in the base (removed), {len(added)} only in the revision (added)")
        for side, pins in (("removed", missing), ("added", added)):
            lines += [f"  {side} {key[0]} {key[1]}" for key in pins[:LISTED]]
            if len(pins) > LISTED:
                lines.append(f"  and {len(pins) - LISTED} more {side}")
    lines.append("clock     corner  pins  largest change (ps)  at")
    for clock in sorted({key[0] for key in keys}):
        clocked = [key for key in keys if key[0] == clock]
        for index, corner in enumerate(CORNERS):
            worst = max(clocked, key=lambda key: abs(revision[key][index] - base[key][index]))
            change = (revision[worst][index] - base[worst][index]) * 1000
            lines.append(f"{clock:9s} {corner:6s} {len(clocked):5d} {change:+20.2f}  {worst[1]}")
    over = []
    if limit is not None:
        for key in keys:
            for index, corner in enumerate(CORNERS):
                change = (revision[key][index] - base[key][index]) * 1000
                if abs(change) > limit:
                    over.append((key, corner, change))
        counts = ", ".join(f"{sum(1 for entry in over if entry[1] == corner)} at {corner}" for corner in CORNERS)
        lines.append(f"limit {limit:.2f} ps, changes over it: {len(over)} ({counts})")
        over.sort(key=lambda entry: -abs(entry[2]))
        lines += [f"  OVER {key[0]} {key[1]} {corner} {change:+.2f} ps" for key, corner, change in over[:LISTED]]
        if len(over) > LISTED:
            lines.append(f"  and {len(over) - LISTED} more")
    return lines, over


def moved_copy(base, revision, limit, step):
    # one common pin's slow arrival set to the base's plus the step, the rest of the revision as it is
    key = sorted(base.keys() & revision.keys())[0]
    copy = dict(revision)
    copy[key] = (base[key][0] + step / 1000, revision[key][1])
    return key, copy


def self_test(base, revision, revision_lines, limit, common):
    caught = True
    if common:
        lines, _ = compare(base, read(revision_lines[1:], "copy without the first pin"), common=True)
        print(f"self-test: the copy without its first pin counts {lines[1]}")
    else:
        try:
            compare(base, read(revision_lines[1:], "copy without the first pin"))
        except Fault as fault:
            print(f"self-test: the copy without its first pin fails: {fault}")
        else:
            print("self-test: the copy without its first pin passed")
            caught = False
    if limit is not None:
        key, copy = moved_copy(base, revision, limit, limit + MARGIN)
        _, over = compare(base, copy, limit, common)
        flagged = [entry for entry in over if entry[0] == key and entry[1] == "slow"]
        print(f"self-test: {key[1]} moved by {limit + MARGIN:.2f} ps at the slow corner "
              f"{'fails' if flagged else 'PASSED'} ({len(over)} over the limit in the copy)")
        caught = caught and bool(flagged)
        key, copy = moved_copy(base, revision, limit, limit - MARGIN)
        _, over = compare(base, copy, limit, common)
        flagged = [entry for entry in over if entry[0] == key and entry[1] == "slow"]
        print(f"self-test: the same pin moved by {limit - MARGIN:.2f} ps "
              f"{'FAILS' if flagged else 'is within the limit'}")
        caught = caught and not flagged
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("revision", type=Path)
    parser.add_argument("--limit", type=float, metavar="PS",
                        help="largest change allowed at any register clock pin and corner")
    parser.add_argument("--common", action="store_true",
                        help="compare only the pins that both layouts clock, and count the others")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that a copy without its first pin, and one with an arrival moved just "
                             "over the limit, fail")
    args = parser.parse_args()
    if args.limit is not None and args.limit <= 0:
        parser.error("--limit must be positive")
    try:
        base = read(args.base.read_text().splitlines(), args.base)
        revision_lines = args.revision.read_text().splitlines()
        revision = read(revision_lines, args.revision)
        lines, over = compare(base, revision, args.limit, args.common)
        print("\n".join(lines))
        passed = not over
        if args.self_test and not self_test(base, revision, revision_lines, args.limit, args.common):
            print("self-test: MISSED")
            passed = False
    except (Fault, OSError) as fault:
        print(f"compare_arrivals: {fault}", file=sys.stderr)
        return 1
    print("ARRIVALS PASS" if passed else "ARRIVALS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
