#!/usr/bin/env python3
"""Usage: power_split.py INSTANCES.tsv [INSTANCES.tsv ..]

Splits the power of sign-off's per-instance report into the parts that the power recovery is judged by.
"""
import csv
import re
import sys

PARTS = [
    ("right-row SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13_1P_256x64")),
    ("left-row and winner SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13_1P_512x32")),
    ("clock gates", lambda name, cell: "lgcp" in cell),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf|clkload|clkinv|sram_clock|register_clock)", name)
     is not None),
    ("flip-flops", lambda name, cell: re.search(r"dfr|dfrb|sdfr|dlh|dll", cell) is not None),
    ("other logic and buffers", lambda name, cell: True),
]


def split(path):
    totals = {part: [0, 0.0] for part, _ in PARTS}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {sorted(needed)} expected")
        rows = 0
        for row in reader:
            rows += 1
            for part, test in PARTS:
                if test(row["instance"], row["cell"]):
                    totals[part][0] += 1
                    totals[part][1] += float(row["total_w"]) * 1000
                    break
    if not rows:
        raise ValueError(f"{path}: no instances")
    return totals


def main(paths):
    if not paths:
        sys.exit(__doc__.strip())
    try:
        splits = [split(path) for path in paths]
    except (OSError, ValueError) as error:
        sys.exit(f"power_split.py: {error}")
    print(f"{'part':28s}" + "".join(f"{'count':>8s}{'mW':>9s}" for _ in paths))
    for part, _ in PARTS:
        print(f"{part:28s}" + "".join(f"{s[part][0]:8d}{s[part][1]:9.2f}" for s in splits))
    print(f"{'total':28s}" + "".join(f"{sum(c for c, _ in s.values()):8d}{sum(p for _, p in s.values()):9.2f}"
                                     for s in splits))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
