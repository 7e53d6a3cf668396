#!/usr/bin/env python3
"""Usage: compare_release.py RELEASE_DIR BUILD_DIR REVISION... [--python EXE] [--self-test REVISION,...]
       compare_release.py RELEASE_DIR BUILD_DIR REVISION... --placed [--no-layout REVISION,...]
                          [--changed REVISION/FILE=REASON]... [--self-test REVISION,...]

Compares each revision's floorplan and final DEF with an earlier release's byte for byte, and its GDS layer by layer
(flow/mask_layers.py, an XOR of the top cell's wiring and vias and a compare of every cell and SRAM placement).
With --placed, only the floorplan and placed DEFs are compared, byte for byte, for a new mask set whose layouts are
built anew from the clock tree on. Prints one line a file and COMPARE PASS or COMPARE FAIL. A missing file or an
unread report fails.
"""

import argparse
import filecmp
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFS = ["2_floorplan.def", "9_final.def"]
PLACED_DEFS = ["2_floorplan.def", "5_place.def"]
LATER_FILES = ["9_final.def", "9_final.gds"]


def compare_def(old, new):
    if not old.is_file() or not new.is_file():
        return f"missing {old if not old.is_file() else new}"
    return None if filecmp.cmp(old, new, shallow=False) else "differs"


def compare_gds(python, old, new, report):
    if not old.is_file() or not new.is_file():
        return f"missing {old if not old.is_file() else new}"
    result = subprocess.run([python, str(ROOT / "flow" / "mask_layers.py"), str(old), str(new), str(report)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return f"mask_layers.py exited {result.returncode}: {result.stderr.strip()[-200:]}"
    text = report.read_text()
    placements = re.search(r"cell and SRAM placements: (\d+) in the revision, (\d+) differ", text)
    layers = re.search(r"^(\d+) of (\d+) layers differ$", text, re.M)
    if not placements or not layers:
        return "the layer report has no placement or layer count"
    if int(placements.group(1)) == 0 or int(layers.group(2)) == 0:
        return "the layer report counts no placements or no layers"
    if placements.group(2) != "0" or layers.group(1) != "0":
        return f"{placements.group(2)} placements and {layers.group(1)} of {layers.group(2)} layers differ"
    return None


def compare(release_dir, build_dir, revisions, python, reports):
    faults = []
    for revision in revisions:
        old_dir, new_dir = release_dir / revision, build_dir / revision
        names = [name for name in DEFS if name == "9_final.def" or (old_dir / name).exists()]
        for name in names:
            fault = compare_def(old_dir / name, new_dir / name)
            print(f"{revision:16} {name:16} {'equal' if fault is None else 'FAIL ' + fault}")
            if fault:
                faults.append(f"{revision}/{name}")
        fault = compare_gds(python, old_dir / "9_final.gds", new_dir / "9_final.gds",
                            reports / f"{revision}_layers.rpt")
        print(f"{revision:16} {'9_final.gds':16} {'no layer differs' if fault is None else 'FAIL ' + fault}")
        if fault:
            faults.append(f"{revision}/9_final.gds")
    return faults


def compare_placed(release_dir, build_dir, revisions, no_layout, changed):
    faults = []
    for revision in revisions:
        old_dir, new_dir = release_dir / revision, build_dir / revision
        for name in PLACED_DEFS:
            key = f"{revision}/{name}"
            fault = compare_def(old_dir / name, new_dir / name)
            if fault is None:
                verdict = "equal"
                if key in changed:
                    verdict += f" (listed as changed: {changed[key]})"
            elif fault == "differs" and key in changed:
                verdict = f"differs, as listed: {changed[key]}"
            else:
                verdict = "FAIL " + fault
                faults.append(key)
            print(f"{revision:16} {name:16} {verdict}")
        print(f"{revision:16} {'9_final.def/gds':16} not compared, built anew from the clock tree on")
    for revision in no_layout:
        own = [name for name in PLACED_DEFS if (release_dir / revision / name).exists()
               or (build_dir / revision / name).exists()]
        if own:
            print(f"{revision:16} {'':16} FAIL has {', '.join(own)} although listed without a layout of its own")
            faults.append(f"{revision}/{own[0]}")
        else:
            print(f"{revision:16} {'all':16} not compared, no floorplan or placement of its own; its final DEF "
                  f"and GDS are built anew")
    return faults


def damage_def(source, target):
    # the first placed component moved by 10 units in x; returns its name
    text = source.read_text()
    match = re.search(r"^ *- (\S+) \S+[^;\n]*?\+ (?:PLACED|FIXED) \( (\d+) ", text, re.M)
    if match is None:
        return None
    text = text[:match.start(2)] + str(int(match.group(2)) + 10) + text[match.end(2):]
    target.write_text(text)
    return match.group(1)


def self_test(release_dir, revisions, damaged_revisions, python, reports):
    # for each named revision, a DEF with one coordinate changed and another revision's GDS must all fail
    expected, faults = set(), []
    with tempfile.TemporaryDirectory() as scratch:
        for revision in damaged_revisions:
            damaged = Path(scratch) / revision
            damaged.mkdir()
            for name in DEFS:
                source = release_dir / revision / name
                if not source.exists():
                    continue
                if not damage_def(source, damaged / name):
                    print(f"self-test: no placement to move in {source}")
                    return False
                expected.add(f"{revision}/{name}")
            other = next((name for name in revisions if name != revision
                          and (release_dir / name / "9_final.gds").exists()), None)
            if other is None:
                print(f"self-test: no other revision's GDS to compare {revision} with")
                return False
            shutil.copy(release_dir / other / "9_final.gds", damaged / "9_final.gds")
            expected.add(f"{revision}/9_final.gds")
            print(f"self-test: {revision} against a copy with one placement moved and {other}'s GDS")
        faults = compare(release_dir, Path(scratch), damaged_revisions, python, reports)
    caught = expected <= set(faults)
    print(f"self-test: {'caught every damaged file' if caught else 'MISSED ' + str(sorted(expected - set(faults)))}")
    return caught


def self_test_placed(release_dir, damaged_revisions):
    # for each named revision, a copy of its floorplan and placed DEFs with one component moved by 10 units must fail,
    # and no file is taken as listed for this
    expected = set()
    with tempfile.TemporaryDirectory() as scratch:
        for revision in damaged_revisions:
            damaged = Path(scratch) / revision
            damaged.mkdir()
            for name in PLACED_DEFS:
                source = release_dir / revision / name
                moved = damage_def(source, damaged / name) if source.exists() else None
                if moved is None:
                    print(f"self-test: no placement to move in {source}")
                    return False
                expected.add(f"{revision}/{name}")
                print(f"self-test: {revision}/{name} against a copy with {moved} moved by 10 units")
        faults = compare_placed(release_dir, Path(scratch), damaged_revisions, [], {})
    caught = expected <= set(faults)
    print(f"self-test: {'caught every damaged file' if caught else 'MISSED ' + str(sorted(expected - set(faults)))}")
    return caught


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0].replace("Usage: ", ""))
    parser.add_argument("release_dir", type=Path)
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("revisions", nargs="+")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--self-test", default="")
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--no-layout", default="")
    parser.add_argument("--changed", action="append", default=[], metavar="REVISION/FILE=REASON")
    args = parser.parse_args()
    damaged_revisions = [name for name in args.self_test.split(",") if name]
    no_layout = [name for name in args.no_layout.split(",") if name]
    unknown = [name for name in damaged_revisions if name not in args.revisions]
    if unknown:
        print(f"self-test: {', '.join(unknown)} not among the compared revisions")
        return 2

    if args.placed:
        changed = {}
        for entry in args.changed:
            key, _, reason = entry.partition("=")
            revision, _, name = key.partition("/")
            if revision not in args.revisions or name not in PLACED_DEFS or not reason.strip():
                print(f"--changed {entry}: not a compared revision's floorplan or placed DEF with a reason")
                return 2
            changed[key] = reason.strip()
        for key, reason in changed.items():
            print(f"may differ: {key}, {reason}")
        faults = compare_placed(args.release_dir, args.build_dir, args.revisions, no_layout, changed)
        passed = not faults
        if damaged_revisions:
            passed = self_test_placed(args.release_dir, damaged_revisions) and passed
    else:
        if args.changed or no_layout:
            print("--changed and --no-layout belong to --placed")
            return 2
        reports = args.build_dir / "release_compare"
        reports.mkdir(parents=True, exist_ok=True)
        faults = compare(args.release_dir, args.build_dir, args.revisions, args.python, reports)
        passed = not faults
        if damaged_revisions:
            (reports / "self_test").mkdir(exist_ok=True)
            passed = self_test(args.release_dir, args.revisions, damaged_revisions, args.python,
                               reports / "self_test") and passed
    print("COMPARE PASS" if passed else "COMPARE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
