#!/usr/bin/env python3
"""Check that the window select registers survive synthesis apart.

The functional ECO changes only the next-state decode of the funnel, left
edge and row select registers of dru_window_select. Each of them must be a
flip-flop of its own in the netlist whose output drives logic, so that no two
columns or rows share one register or one mux level.
"""
import argparse
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def window_width():
    package = (ROOT / "rtl" / "dru_pkg.sv").read_text()
    match = re.search(r"WINDOW_WIDTH\s*=\s*(\d+)", package)
    if not match:
        sys.exit("check_selects: WINDOW_WIDTH not found in rtl/dru_pkg.sv")
    return int(match.group(1))


def expected_counts(width):
    radius = (width - 1) // 2
    rows = 5
    return {
        "funnel_select": rows * (width + 2) * 5,
        "left_edge_select": rows * radius * 2,
        "left_row_select": rows * 3,
        "right_row_select": rows * 3,
    }


INSTANCE = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\($")
PIN = re.compile(r"\.(\w+)\(\s*(\\?\S+?)\s*\)")


def read_netlist(path):
    """Flip-flops of the select families with their Q nets, and every net's load count."""
    registers = {}
    loads = {}
    instance = None
    pins = {}
    for line in path.read_text().splitlines():
        if instance is None:
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                instance = match.group(2)
                pins = {}
            continue
        for name, net in PIN.findall(line):
            pins[name] = net.lstrip("\\")
        if line.strip().endswith(");"):
            for name, net in pins.items():
                if name not in ("Q", "Q_N", "X", "Y", "GCLK", "A_DOUT"):
                    loads[net] = loads.get(net, 0) + 1
            if "u_window_select." in instance and "_DFF" in instance and "Q" in pins:
                registers[instance] = pins["Q"]
            instance = None
    return registers, loads


def merged_copy(netlist, folder):
    """A copy with one funnel select register removed and its neighbor left unread."""
    text = netlist.read_text()
    start = text.index("u_window_select.funnel_select[12]$_DFF")
    start = text.rfind("\n", 0, start)
    end = text.index(");", start) + 2
    text = text[:start] + text[end:]
    text = text.replace(".Q(\\u_window_select.funnel_select[13] )", ".Q(\\u_window_select.funnel_select[13]_unread )")
    copy = Path(folder) / "merged.v"
    copy.write_text(text)
    return copy


def check(netlist):
    registers, loads = read_netlist(netlist)
    failures = 0
    for family, count in expected_counts(window_width()).items():
        members = {name: net for name, net in registers.items() if f"u_window_select.{family}[" in name}
        unread = sorted(name for name, net in members.items() if loads.get(net, 0) == 0)
        shared = len(members) - len(set(members.values()))
        status = "ok" if len(members) == count and not unread and not shared else "FAIL"
        print(f"{family:20s} {len(members):4d} registers of {count:4d}, {len(unread)} unread, {shared} sharing an output  {status}")
        if status != "ok":
            failures += 1
            for name in unread[:5]:
                print(f"  unread: {name}")
    print("select registers kept apart" if not failures else f"{failures} select families merged or missing")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--self-test", action="store_true", help="also show that a merged copy fails")
    args = parser.parse_args()
    if not args.netlist.is_file():
        sys.exit(f"check_selects: no netlist {args.netlist}")
    status = check(args.netlist)
    if args.self_test:
        with tempfile.TemporaryDirectory() as folder:
            print("self-test on a copy with one funnel select merged away:")
            if check(merged_copy(args.netlist, folder)) == 0:
                print("self-test: the merged copy passed")
                return 1
        print("self-test: the merged copy failed as it must")
    return status


if __name__ == "__main__":
    sys.exit(main())
