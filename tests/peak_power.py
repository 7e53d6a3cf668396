#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import dru_model as m  # noqa: E402
from gen_peak import repeated_pairs  # noqa: E402

RIGHT_SRAMS = [f"u_right_buffer.g_row[{row}].u_sram.u_macro" for row in range(5)]
OTHER_SRAMS = ([f"u_left_buffer.g_row[{row}].u_sram.u_macro" for row in range(4)]
               + [f"u_winner_buffer.g_row[{row}].u_sram.u_macro" for row in range(2)])
SRAM_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN")
BENCH_PINS = ("clk_core", "rst_core_n", "in_valid", "in_ready")
READS_PER_PIXEL = 2
DROP_BUDGET_PCT = 3.0
SUPPLY_V = 1.2
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


class Fault(Exception):
    pass


# activity dump

def dump_codes(stream, bench_scope, design_scope):
    """Identifier codes of the bench's link pins and of every SRAM's clock and enables."""
    wanted = {(bench_scope, pin): pin for pin in BENCH_PINS}
    for sram in RIGHT_SRAMS + OTHER_SRAMS:
        for pin in SRAM_PINS:
            wanted[(design_scope + (sram,), pin)] = (sram, pin)
    scope = []
    codes = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            key = (tuple(scope), words[4])
            if key in wanted and words[2] == "1":
                codes.setdefault(words[3], []).append(wanted.pop(key))
        elif words[0] == "$enddefinitions":
            break
    if wanted:
        missing = sorted(str(name) for name in wanted.values())
        raise Fault(f"the dump has no signal for {len(missing)} pins, such as {missing[0]}")
    return codes


def scan_dump(path, bench_scope="dru_tb", design_scope=("dru_tb", "dut")):
    """Count each SRAM's read and write cycles and find the run's windows.

    A rising edge samples the values held before its time step, since the zero-delay netlist changes the enables in
    the same step as the clock.
    """
    with open(path, errors="replace") as stream:
        codes = dump_codes(stream, (bench_scope,), design_scope)
        value = {}
        before = {}
        counts = {sram: {"reads": 0, "writes": 0, "first_read_ps": None} for sram in RIGHT_SRAMS + OTHER_SRAMS}
        time = 0
        rose = set()
        release_ps = None
        last_beat_ps = None
        end_ps = 0

        def close_step():
            nonlocal last_beat_ps
            for name in rose:
                if name == "clk_core":
                    if before.get("in_valid") == "1" and before.get("in_ready") == "1" and before.get("rst_core_n") == "1":
                        last_beat_ps = time
                    continue
                enabled = before.get((name, "A_MEN")) == "1"
                if enabled and before.get((name, "A_WEN")) == "1":
                    counts[name]["writes"] += 1
                elif enabled and before.get((name, "A_REN")) == "1":
                    counts[name]["reads"] += 1
                    if counts[name]["first_read_ps"] is None:
                        counts[name]["first_read_ps"] = time
            rose.clear()
            before.update(value)

    # grep picks the time steps and the changes of the chosen codes out of the body, far faster than a loop here
    special = set(".[]()*+?{}|^$\\")
    escaped = ["".join("\\" + c if c in special else c for c in code) for code in codes]
    pattern = "^(#[0-9]+|[01xzXZ](" + "|".join(escaped) + "))$"
    picked = subprocess.run(["grep", "-a", "-E", pattern, str(path)], capture_output=True, text=True,
                            env={"LC_ALL": "C", "PATH": os.environ.get("PATH", "/usr/bin:/bin")})
    if picked.returncode != 0:
        raise Fault(f"grep found no change in {path}: {picked.stderr.strip()}")
    for line in picked.stdout.splitlines():
        if line[0] == "#":
            close_step()
            time = int(line[1:])
            end_ps = time
            continue
        level = line[0].lower()
        for target in codes[line[1:]]:
            if level == "1" and before.get(target) == "0":
                if target == "clk_core":
                    rose.add("clk_core")
                elif target[1] == "A_CLK":
                    rose.add(target[0])
            if target == "rst_core_n" and level == "1" and release_ps is None:
                release_ps = time
            value[target] = level
    close_step()
    if release_ps is None or last_beat_ps is None:
        raise Fault("the dump has no core reset release or no accepted beat")
    return counts, release_ps, last_beat_ps, end_ps


def bench_figures(log_path):
    text = Path(log_path).read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Fault(f"{log_path}: the testbench did not print BENCH PASS")
    found = re.search(r"^BENCH (\d+) results received and compared, 0 mismatches", text, re.M)
    cycles = re.search(r"^BENCH \d+ beats accepted in (\d+) core cycles", text, re.M)
    clock = re.search(r"^BENCH core clock (\d+) ps", text, re.M)
    if not (found and cycles and clock):
        raise Fault(f"{log_path}: no result count, cycle count or core clock")
    return int(found.group(1)), int(cycles.group(1)), int(clock.group(1))


def activity(args):
    pixels, cycles, period_ps = bench_figures(args.log)
    counts, release_ps, last_beat_ps, end_ps = scan_dump(args.vcd)
    first_read = [counts[sram]["first_read_ps"] for sram in RIGHT_SRAMS]
    if None in first_read:
        raise Fault("a right SRAM never reads")
    stimulus = [m.decode_stimulus(word) for word in m.read_hex(args.stimulus)]
    record = {
        "vcd": str(args.vcd),
        "pixels": pixels,
        "bench_cycles": cycles,
        "period_ps": period_ps,
        "run_ps": end_ps,
        "streaming_begin_ps": min(first_read),
        "streaming_end_ps": last_beat_ps,
        "release_ps": release_ps,
        "repeated_pairs": stimulus_repeats(stimulus),
        "srams": counts,
    }
    Path(args.out).write_text(json.dumps(record, indent=1) + "\n")
    print(f"activity: {pixels} pixels, run of {end_ps} ps, streaming window {min(first_read)} to {last_beat_ps} ps")
    return 0


def stimulus_repeats(records):
    """Launches that repeat the pair before, from the winners of every frame of a stimulus."""
    repeats = 0
    line, frame = [], []
    for record in records:
        if not isinstance(record, m.Beat) or record.config:
            continue
        line.append(record.disp)
        if record.eol:
            frame.append(line)
            line = []
        if record.eof:
            if len({len(row) for row in frame}) != 1:
                raise Fault("a frame of the stimulus has lines of different lengths")
            repeats += repeated_pairs(np.array(frame))
            frame = []
    return repeats


# reports

def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{what} is '{text}', not a number")


def power_groups(path):
    """Group rows of report_power, in watts."""
    text = Path(path).read_text()
    groups = {}
    for name in GROUPS + ("Total",):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            raise Fault(f"{path}: no {name} row")
        groups[name] = [number(value, f"{name} power") for value in found.groups()]
    parts = sum(groups[name][3] for name in GROUPS)
    if abs(parts - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
        raise Fault(f"{path}: the groups add to {parts} W against a total of {groups['Total'][3]} W")
    return groups


def instance_power(path, names):
    """Total power of each named instance from report_power -instances, in watts."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        name = words[-1].replace("\\", "") if words else ""
        if len(words) == 5 and name in names:
            rows[name] = number(words[3], f"power of {name}")
    missing = [name for name in names if name not in rows]
    if missing:
        raise Fault(f"{path}: no row for {missing[0]}")
    return rows


def grid_drops(log_path):
    """Worst static drop of each supply net from the grid solve's log, in volts."""
    text = Path(log_path).read_text(errors="replace")
    drops = {}
    for block in re.findall(r"^Net\s*:\s*(\S+)(.*?)(?=^Net\s*:|\Z)", text, re.M | re.S):
        net, body = block
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", body, re.M)
        supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", body, re.M)
        if worst and supply:
            drops[net] = (number(worst.group(1), f"{net} drop"), number(supply.group(1), f"{net} supply"))
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise Fault(f"{log_path}: no drop of {net}")
    return drops


def annotated_share(path):
    """Share of the design's pins that the dump annotated, from report_activity_annotation."""
    text = Path(path).read_text()
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif line.strip() and not line.startswith("Unannotated pins") and len(words) != 1:
            raise Fault(f"{path}: unparsed line: {line[:60]}")
    if "vcd" not in counts or "unannotated" not in counts:
        raise Fault(f"{path}: no count of annotated and unannotated pins")
    total = sum(counts.values())
    return counts["vcd"], total


# check

def window_of(record, name):
    if name == "streaming":
        return record["streaming_begin_ps"], record["streaming_end_ps"]
    if name == "run":
        return 0, record["run_ps"]
    raise Fault(f"no window named {name}")


def measure(activity_path, power_dir, window_name):
    """Every figure of a run, or a Fault for the first missing or unparsed part."""
    record = json.loads(Path(activity_path).read_text())
    power_dir = Path(power_dir)
    begin, end = window_of(record, window_name)
    groups = power_groups(power_dir / "power.rpt")
    srams = instance_power(power_dir / "srams.rpt", RIGHT_SRAMS + OTHER_SRAMS)
    annotated, pins = annotated_share(power_dir / "annotation.rpt")
    drops = grid_drops(power_dir / "power.log")
    pixels = record["pixels"]
    if pixels <= 0:
        raise Fault("the run has no pixel")
    reads = {}
    for sram in RIGHT_SRAMS:
        if sram not in record["srams"]:
            raise Fault(f"the activity has no count of {sram}")
        reads[sram] = record["srams"][sram]["reads"]
    return {
        "record": record, "begin": begin, "end": end, "groups": groups, "srams": srams,
        "annotated": annotated, "pins": pins, "drops": drops, "pixels": pixels, "reads": reads,
    }


def sram_sizes():
    """Words by bits of the right rows' SRAM and of the others', from the revision's settings."""
    script = f"source {{{ROOT / 'flow' / 'settings.tcl'}}}\nputs $sram_masters"
    environment = dict(os.environ)
    for name in ("DESIGN_NETLIST", "SDC_FILE", "RESULTS_DIR"):
        environment.setdefault(name, "")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, check=True)
    sizes = [re.search(r"_(\d+x\d+)_", master).group(1) for master in result.stdout.split()]
    right = [size for size in sizes if size.endswith("x64")]
    other = [size for size in sizes if not size.endswith("x64")]
    if len(right) != 1 or len(other) != 1:
        raise Fault(f"the settings name the SRAMs {result.stdout.strip()}, not one 64-bit and one other master")
    return right[0], other[0]


def judge(figures):
    """The report's lines and the faults that fail it."""
    record = figures["record"]
    groups = figures["groups"]
    pixels = figures["pixels"]
    repeats = record["repeated_pairs"]
    period_ps = record["period_ps"]
    lines = []
    faults = []

    cycles = (figures["end"] - figures["begin"]) / period_ps
    lines.append(f"window {figures['begin']} to {figures['end']} ps, {cycles:.1f} core cycles "
                 f"of {record['bench_cycles']} in the run, {pixels} pixels")
    share = figures["annotated"] / figures["pins"]
    lines.append(f"activity on {figures['annotated']} of {figures['pins']} pins ({100 * share:.2f}%)")
    if share < 0.95:
        faults.append(f"the dump annotates {100 * share:.2f}% of the pins, under 95%")

    total = groups["Total"][3]
    right = sum(figures["srams"][name] for name in RIGHT_SRAMS)
    other = sum(figures["srams"][name] for name in OTHER_SRAMS)
    if abs(right + other - groups["Macro"][3]) > 1e-3 * total:
        faults.append(f"the SRAM rows add to {1e3 * (right + other):.3f} mW against a macro group of "
                      f"{1e3 * groups['Macro'][3]:.3f} mW")
    lines.append(f"power total {1e3 * total:.2f} mW")
    right_size, other_size = sram_sizes()
    split = [("SRAMs", groups["Macro"][3]), (f"  right rows, {right_size} (5)", right),
             (f"  left rows and winners, {other_size} (6)", other), ("registers", groups["Sequential"][3]),
             ("clock tree", groups["Clock"][3]), ("other logic", groups["Combinational"][3] + groups["Pad"][3])]
    for name, watts in split:
        lines.append(f"power {name:<36} {1e3 * watts:8.2f} mW {100 * watts / total:5.1f}%")
    lines.append(f"power internal {1e3 * groups['Total'][0]:.2f} mW, switching {1e3 * groups['Total'][1]:.2f} mW, "
                 f"leakage {1e3 * groups['Total'][2]:.3f} mW")

    # Columns 1 and 2 of a line clamp to the pair of column 0 whatever the winner, so those launches may hit. No
    # other launch may, and the count must still show 2.0 a pixel to one decimal.
    highest = READS_PER_PIXEL * pixels
    lowest = max(READS_PER_PIXEL * (pixels - repeats), math.ceil((READS_PER_PIXEL - 0.05) * pixels))
    lines.append(f"right SRAM reads: {READS_PER_PIXEL} a pixel, less {READS_PER_PIXEL} for each of the "
                 f"{repeats} launches that repeat the pair before, and at least {READS_PER_PIXEL - 0.05:.2f} a pixel, "
                 f"is {lowest} to {highest}")
    for sram in RIGHT_SRAMS:
        count = figures["reads"][sram]
        writes = record["srams"][sram]["writes"]
        lines.append(f"reads {sram} {count} ({count / pixels:.3f} a pixel), writes {writes}")
        if not lowest <= count <= highest:
            faults.append(f"{sram} reads {count / pixels:.3f} times a pixel, not {READS_PER_PIXEL}.0 "
                          f"({count} against {lowest} to {highest})")

    for net, (drop, supply) in sorted(figures["drops"].items()):
        nominal = supply if net == "VDD" else SUPPLY_V
        percent = 100 * drop / nominal
        lines.append(f"drop {net} {1e3 * drop:.3f} mV ({percent:.4f}% of {nominal:.2f} V), "
                     f"{100 * percent / DROP_BUDGET_PCT:.1f}% of the {DROP_BUDGET_PCT:.0f}% budget")
        if percent > DROP_BUDGET_PCT:
            faults.append(f"{net} drops {percent:.3f}%, over {DROP_BUDGET_PCT:.0f}%")
    return lines, faults


def verdict(lines, faults, title, report):
    lines = lines + [f"FAULT {fault}" for fault in faults]
    lines.append(f"{title} FAIL" if faults else f"{title} PASS")
    text = "\n".join(lines) + "\n"
    if report:
        Path(report).write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def check(args):
    lines, faults = judge(measure(args.activity, args.power_dir, args.window))
    return verdict(lines, faults, "PEAK POWER", args.report)


def window(args):
    record = json.loads(Path(args.activity).read_text())
    begin, end = window_of(record, args.window)
    if not 0 <= begin < end <= record["run_ps"]:
        raise Fault(f"window {begin} to {end} ps lies outside the run")
    print(begin, end)
    return 0


def cut(args):
    """Write the dump's window as a dump of its own that starts with every value at the window's begin."""
    record = json.loads(Path(args.activity).read_text())
    begin, end = window_of(record, args.window)
    values = {}
    started = False
    changes = 0
    with open(record["vcd"]) as source, open(args.out, "w") as out:
        for line in source:
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise Fault(f"{record['vcd']}: no end of definitions")
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if not started and time >= begin:
                    out.write("#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    started = True
                if time > end:
                    break
                if started and time > begin:
                    out.write(f"#{time - begin}\n")
                continue
            if line.startswith("$") or not line.strip():
                continue
            code = line[1:].strip() if line[0] in "01xzXZ" else line.split()[1]
            if started:
                out.write(line)
                changes += 1
            else:
                values[code] = line
        if not started:
            raise Fault(f"the dump ends before the window's begin at {begin} ps")
        out.write(f"#{end - begin}\n")
    print(f"cut: {args.window} window of {end - begin} ps, {len(values)} signals, {changes} changes, wrote {args.out}")
    return 0


# self-test

def damaged_copies(activity_path, power_dir, scratch):
    """Copies of the run's files, each with one part missing or wrong."""
    power_dir = Path(power_dir)
    record = json.loads(Path(activity_path).read_text())
    cases = {}

    def copy(name, change_file=None, change=None, activity=None):
        folder = scratch / name
        folder.mkdir(parents=True, exist_ok=True)
        for path in power_dir.iterdir():
            if path.suffix in (".rpt", ".log"):
                text = path.read_text(errors="replace")
                if path.name == change_file:
                    text = change(text)
                (folder / path.name).write_text(text)
        changed = json.loads(json.dumps(record))
        if activity:
            activity(changed)
        (folder / "activity.json").write_text(json.dumps(changed))
        cases[name] = folder

    copy("intact")
    copy("no_vss_drop", "power.log", lambda text: re.sub(r"Net\s*:\s*VSS.*", "", text, flags=re.S))
    copy("truncated_power", "power.rpt", lambda text: "\n".join(text.splitlines()[:5]) + "\n")
    copy("no_sram_row", "srams.rpt",
         lambda text: "\n".join(line for line in text.splitlines() if "g_row\\[3\\]" not in line
                                 or "right" not in line) + "\n")
    copy("unannotated", "annotation.rpt", lambda text: re.sub(r"unannotated\s+\d+", "unannotated 99999", text))

    def workload_reads(changed):
        changed["srams"][RIGHT_SRAMS[2]]["reads"] = changed["pixels"] * 5 // 8

    copy("reused_reads", activity=workload_reads)
    return cases


def selftest(args):
    scratch = Path(args.scratch)
    cases = damaged_copies(args.activity, args.power_dir, scratch)
    wrong = []
    for name, folder in cases.items():
        try:
            _, faults = judge(measure(folder / "activity.json", folder, args.window))
        except Fault as fault:
            faults = [str(fault)]
        failed = bool(faults)
        print(f"{name}: {'FAIL' if failed else 'PASS'}{': ' + faults[0] if faults else ''}")
        if failed != (name != "intact"):
            wrong.append(name)
    if wrong:
        print(f"peak-power-selftest: wrong verdict on {', '.join(wrong)}")
        return 1
    print(f"peak-power-selftest: the intact copy passed and {len(cases) - 1} damaged copies failed")
    return 0


# agreement with sign-off

AGREE_PCT = 1.0
POWER_AGREE_PCT = 0.1


def signoff_drops(report_path):
    """Sign-off's power and the drop of each supply net from its report, in milliwatts and millivolts."""
    report = json.loads(Path(report_path).read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Fault(f"{report_path}: the ir check did not run")
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)) or power_mw <= 0:
        raise Fault(f"{report_path}: no power figure")
    drops = {}
    for item in ir.get("items", []):
        found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        text = re.match(r"(\S+) % \(at most [^)]*\), (\S+) mV at ", item.get("text", ""))
        if found and text:
            millivolts = 10 * SUPPLY_V * number(text.group(1), f"{found.group(1)} drop")
            if abs(millivolts - number(text.group(2), f"{found.group(1)} drop")) > 0.006:
                raise Fault(f"{report_path}: the {found.group(1)} drop reads {text.group(1)}% and {text.group(2)} mV")
            drops[found.group(1)] = millivolts
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise Fault(f"{report_path}: no drop of {net}")
    return power_mw, drops


def fed_power(log_path):
    """Total of the instance power table that the grid solve read, in milliwatts."""
    found = re.search(r"^instance power: (\d+) instances, (\S+) mW$", Path(log_path).read_text(errors="replace"), re.M)
    if not found:
        raise Fault(f"{log_path}: no instance power table was read")
    return number(found.group(2), "fed power")


def agree_lines(agree_dir, report_path):
    agree_dir = Path(agree_dir)
    power_mw, signoff = signoff_drops(report_path)
    lines = []
    faults = []
    solves = {}
    for pins in ("drawn", "rail"):
        log = agree_dir / pins / "power.log"
        fed = fed_power(log)
        if abs(fed - power_mw) > POWER_AGREE_PCT / 100 * power_mw:
            faults.append(f"the {pins} solve read {fed:.4f} mW against sign-off's {power_mw:.4f} mW")
        solves[pins] = {net: 1e3 * drop for net, (drop, _) in grid_drops(log).items()}
    lines.append(f"power sign-off {power_mw:.4f} mW, fed to both solves {fed:.4f} mW")
    for net in ("VDD", "VSS"):
        drawn = solves["drawn"][net]
        rail = solves["rail"][net]
        offset = 100 * (drawn - signoff[net]) / signoff[net]
        lines.append(f"drop {net} sign-off {signoff[net]:.3f} mV, pins as drawn {drawn:.3f} mV ({offset:+.1f}%), "
                     f"pins cut to the rail {rail:.3f} mV ({rail / signoff[net]:.2f} times sign-off's)")
        if abs(offset) > AGREE_PCT:
            faults.append(f"{net} with the pins as drawn is {offset:+.1f}% off sign-off's drop, over {AGREE_PCT:.0f}%")
    return lines, faults


def agree(args):
    lines, faults = agree_lines(args.agree_dir, args.signoff)
    return verdict(lines, faults, "DROP AGREEMENT", args.report)


def agree_selftest(args):
    """Damaged copies of the two solves' logs and of sign-off's report must each fail."""
    agree_dir = Path(args.agree_dir)
    report = json.loads(Path(args.signoff).read_text())
    scratch = Path(args.scratch)
    cases = {}

    def copy(name, pins=None, change_log=None, change_report=None):
        folder = scratch / name
        for solve in ("drawn", "rail"):
            text = (agree_dir / solve / "power.log").read_text(errors="replace")
            if solve == pins:
                text = change_log(text)
            (folder / solve).mkdir(parents=True, exist_ok=True)
            (folder / solve / "power.log").write_text(text)
        changed = json.loads(json.dumps(report))
        if change_report:
            change_report(changed)
        (folder / "report.json").write_text(json.dumps(changed))
        cases[name] = folder

    def scale_vdd(changed):
        for item in changed["checks"]["ir"]["items"]:
            if item["name"] == "drop/VDD":
                percent, millivolts = re.match(r"(\S+) % .*?, (\S+) mV", item["text"]).groups()
                item["text"] = item["text"].replace(f"{percent} %", f"{1.05 * float(percent):.6g} %", 1)
                item["text"] = item["text"].replace(f"{millivolts} mV", f"{1.05 * float(millivolts):.2f} mV", 1)

    def other_power(changed):
        changed["figures"]["power_mw"] *= 1.02

    copy("intact")
    copy("signoff_drop_5pct_higher", change_report=scale_vdd)
    copy("other_power", change_report=other_power)
    copy("no_ir_check", change_report=lambda changed: changed["checks"].pop("ir"))
    copy("drawn_without_vss", "drawn", lambda text: re.sub(r"Net\s*:\s*VSS.*", "", text, flags=re.S))
    copy("rail_without_table", "rail", lambda text: re.sub(r"^instance power:.*$", "", text, flags=re.M))
    wrong = []
    for name, folder in cases.items():
        try:
            _, faults = agree_lines(folder, folder / "report.json")
        except Fault as fault:
            faults = [str(fault)]
        failed = bool(faults)
        print(f"{name}: {'FAIL' if failed else 'PASS'}{': ' + faults[0] if faults else ''}")
        if failed != (name != "intact"):
            wrong.append(name)
    if wrong:
        print(f"peak-drop-agreement-selftest: wrong verdict on {', '.join(wrong)}")
        return 1
    print(f"peak-drop-agreement-selftest: the intact copy passed and {len(cases) - 1} damaged copies failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="peak power, right SRAM reads and static drop of a final layout")
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("activity", help="count SRAM cycles and find the windows in a simulation dump")
    scan.add_argument("vcd")
    scan.add_argument("--log", required=True, help="the simulator's log, with the testbench's verdict")
    scan.add_argument("--stimulus", required=True, help="the run's stimulus case file")
    scan.add_argument("--out", required=True)
    span = commands.add_parser("window", help="print the begin and end of a window in the dump's picoseconds")
    span.add_argument("activity")
    span.add_argument("--window", choices=("streaming", "run"), required=True)
    window_dump = commands.add_parser("cut", help="write the window of the dump as a dump of its own")
    window_dump.add_argument("activity")
    window_dump.add_argument("--window", choices=("streaming", "run"), required=True)
    window_dump.add_argument("--out", required=True)
    for name in ("check", "selftest"):
        command = commands.add_parser(name)
        command.add_argument("activity")
        command.add_argument("power_dir")
        command.add_argument("--window", choices=("streaming", "run"), required=True)
        if name == "check":
            command.add_argument("--report")
        else:
            command.add_argument("--scratch", required=True)
    for name in ("agree", "agree-selftest"):
        command = commands.add_parser(name, help="the grid solve at sign-off's instance power against sign-off's drop"
                                      if name == "agree" else None)
        command.add_argument("agree_dir", help="folder of the drawn and rail solves")
        command.add_argument("--signoff", required=True, help="sign-off's report.json")
        if name == "agree":
            command.add_argument("--report")
        else:
            command.add_argument("--scratch", required=True)
    args = parser.parse_args()
    try:
        return {"activity": activity, "window": window, "cut": cut, "check": check, "selftest": selftest,
                "agree": agree, "agree-selftest": agree_selftest}[args.command](args)
    except (Fault, OSError, KeyError, ValueError) as fault:
        print(f"FAULT {fault}")
        print("DROP AGREEMENT FAIL" if args.command.startswith("agree") else "PEAK POWER FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
