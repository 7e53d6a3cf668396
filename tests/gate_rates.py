#!/usr/bin/env python3
"""Enable rates of the clock gates on a testbench run, with the flops behind each gate.

The run's log holds one line "GATE <instance> <open cycles> <cycles>" for every gate, written by
tests/gate_counter.sv, and the synthesized netlist gives the flops on each gate's output. The table
for the specification is printed in reStructuredText.
"""

import argparse
import collections
import re
import sys
import tempfile
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
FLOP_PREFIX = "sg13g2_df"
CORE_CLOCK = "clk_core"
LEAST_FLOPS = 8

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+)$")


class Failure(Exception):
    pass


def read_netlist(path):
    gates = {}
    flops_by_clock = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell == GATE_CELL:
            if "GCLK" not in pins:
                raise Failure(f"gate {name} has no GCLK connection")
            gates[name] = pins["GCLK"]
        elif cell.startswith(FLOP_PREFIX):
            if "CLK" not in pins:
                raise Failure(f"flop {name} has no CLK connection")
            flops_by_clock[pins["CLK"]].append(name)
    if not gates:
        raise Failure(f"no {GATE_CELL} cells in {path}")
    return gates, flops_by_clock


def read_log(path):
    counts = {}
    passed = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("GATE"):
            continue
        match = GATE_LINE.match(line)
        if not match:
            raise Failure(f"line {number} of {path} is not a gate count: {line}")
        path_name, open_cycles, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        parts = path_name.split(".")
        if "dut" not in parts or parts[-1] != "u_counter":
            raise Failure(f"line {number} of {path} names no gate of the design: {path_name}")
        name = ".".join(parts[parts.index("dut") + 1:-1] + ["u_cell"])
        if name in counts:
            raise Failure(f"gate {name} is counted twice in {path}")
        if cycles == 0 or open_cycles > cycles:
            raise Failure(f"gate {name} has {open_cycles} open cycles of {cycles}")
        counts[name] = (open_cycles, cycles)
    if not passed:
        raise Failure(f"{path} has no BENCH PASS line")
    if not counts:
        raise Failure(f"{path} has no gate counts")
    return counts


def register_name(flop):
    base = flop.split("$")[0]
    scope, _, register = base.rpartition(".")
    return re.sub(r"(\[\d+\])+$", "", register)


def group_name(gate):
    # loop indices of generate blocks are folded, so that the gates of one loop share a row
    return re.sub(r"\[\d+\]", "[*]", gate.removesuffix(".u_cell"))


def collect(netlist, log):
    gates, flops_by_clock = read_netlist(netlist)
    counts = read_log(log)
    missing = sorted(set(gates) - set(counts))
    if missing:
        raise Failure(f"{len(missing)} gates of the netlist have no count, such as {missing[0]}")
    unknown = sorted(set(counts) - set(gates))
    if unknown:
        raise Failure(f"{len(unknown)} counted gates are not in the netlist, such as {unknown[0]}")
    cycle_counts = {cycles for _, cycles in counts.values()}
    if len(cycle_counts) != 1:
        raise Failure(f"the gates counted different numbers of cycles: {sorted(cycle_counts)}")
    rows = {}
    small = []
    for gate, net in sorted(gates.items()):
        flops = flops_by_clock.get(net, [])
        if len(flops) < LEAST_FLOPS:
            small.append(f"{gate} ({len(flops)})")
        open_cycles, cycles = counts[gate]
        rows[gate] = (flops, open_cycles / cycles)
    if small:
        raise Failure(f"{len(small)} gates drive fewer than {LEAST_FLOPS} flops: {', '.join(small)}")
    return rows, cycle_counts.pop(), len(flops_by_clock.get(CORE_CLOCK, []))


def table(rows, cycles, free_flops):
    groups = collections.OrderedDict()
    for gate, (flops, rate) in rows.items():
        groups.setdefault(group_name(gate), []).append((flops, rate))
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - gate",
        "     - gates",
        "     - flops each",
        "     - registers",
        "     - enable rate",
    ]
    total_flops = 0
    weighted = 0.0
    for name, members in groups.items():
        sizes = sorted({len(flops) for flops, _ in members})
        rates = [rate for _, rate in members]
        registers = sorted({register_name(flop) for flops, _ in members for flop in flops})
        low, high = min(rates), max(rates)
        rate_text = f"{100 * low:.1f}%" if f"{100 * low:.1f}" == f"{100 * high:.1f}" else \
            f"{100 * low:.1f}% to {100 * high:.1f}%"
        size_text = str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}"
        lines += [
            f"   * - ``{name}``",
            f"     - {len(members)}",
            f"     - {size_text}",
            "     - " + ", ".join(f"``{register}``" for register in registers),
            f"     - {rate_text}",
        ]
        for flops, rate in members:
            total_flops += len(flops)
            weighted += len(flops) * rate
    summary = (f"{len(rows)} gates over {cycles} core cycles: {total_flops} flops behind gates, which take "
               f"{100 * weighted / total_flops:.1f}% of the core edges on average, and {free_flops} flops "
               f"on {CORE_CLOCK} itself")
    return "\n".join(lines), summary


def run(netlist, log):
    rows, cycles, free_flops = collect(netlist, log)
    text, summary = table(rows, cycles, free_flops)
    print(text)
    print()
    print(summary)


def self_test(netlist, log):
    # a log without one gate's count and a log with a damaged count line must both fail
    lines = Path(log).read_text().splitlines()
    gate_lines = [i for i, line in enumerate(lines) if line.startswith("GATE")]
    if not gate_lines:
        raise Failure(f"{log} has no gate counts to damage")
    cases = {
        "missing": lines[:gate_lines[0]] + lines[gate_lines[0] + 1:],
        "damaged": lines[:gate_lines[0]] + [lines[gate_lines[0]].rsplit(" ", 1)[0] + " many"] +
                   lines[gate_lines[0] + 1:],
    }
    with tempfile.TemporaryDirectory() as folder:
        for case, content in cases.items():
            copy = Path(folder) / f"{case}.log"
            copy.write_text("\n".join(content) + "\n")
            try:
                collect(netlist, copy)
            except Failure as failure:
                print(f"self-test, {case} count: {failure}")
                continue
            raise Failure(f"self-test: the log with a {case} count passed")
    print("self-test: both damaged logs failed as they must")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="testbench log with the gate counts")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--self-test", action="store_true", help="also check that damaged logs fail")
    arguments = parser.parse_args()
    try:
        run(arguments.netlist, arguments.log)
        if arguments.self_test:
            self_test(arguments.netlist, arguments.log)
    except (Failure, OSError) as failure:
        print(f"gate rates: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
