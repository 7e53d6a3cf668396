#!/usr/bin/env python3
"""Usage: clock_signal_coupling.py FINAL.spef FINAL.def [FINAL.spef FINAL.def ..]

Prints, for each layout, the extracted coupling capacitance between its clock nets and its signal nets, in all and
on the clock net that has the most.
"""
import sys

from clock_coupling import clock_nets, read_spef


def coupling(spef_path, def_path):
    spef = read_spef(spef_path)
    clocks = clock_nets(def_path)
    # a net without any coupling has no entry, so the name map tells whether it was extracted at all
    with open(spef_path) as stream:
        mapped = {line.split(None, 1)[1].strip().replace("\\", "") for line in stream
                  if line.startswith("*") and line[1:2].isdigit() and len(line.split(None, 1)) == 2}
    missing = [net for net in clocks if net not in spef and net not in mapped]
    if missing:
        raise ValueError(f"{spef_path}: {len(missing)} clock nets not extracted, first {missing[0]}")
    per_net = {net: sum(value for other, value in spef.get(net, {}).items() if other not in clocks) * 1000
               for net in clocks}
    worst = max(per_net, key=per_net.get)
    return len(clocks), sum(per_net.values()), worst, per_net[worst]


def main(arguments):
    if not arguments or len(arguments) % 2:
        sys.exit(__doc__.strip())
    print(f"{'layout':40s} {'clock nets':>10s} {'total fF':>9s} {'largest fF':>10s}  on")
    for spef_path, def_path in zip(arguments[0::2], arguments[1::2]):
        try:
            count, total, worst, largest = coupling(spef_path, def_path)
        except (OSError, ValueError) as error:
            sys.exit(f"clock_signal_coupling.py: {error}")
        print(f"{def_path:40s} {count:10d} {total:9.1f} {largest:10.2f}  {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
