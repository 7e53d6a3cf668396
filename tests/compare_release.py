#!/usr/bin/env python3
"""Usage: compare_release.py RELEASE_DIR BUILD_DIR REVISION... [--python EXE] [--self-test REVISION,...]

Compares each revision's floorplan and final DEF with an earlier release's byte for byte, and its GDS layer by layer
(flow/mask_layers.py, an XOR of the top cell's wiring and vias and a compare of every cell and SRAM placement).
Prints one line a file and COMPARE PASS or COMPARE FAIL. A missing file or an unread report fails.
"""

import filecmp
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFS = ["2_floorplan.def", "9_final.def"]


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


def self_test(release_dir, revisions, damaged_revisions, python, reports):
    # for each named revision, a DEF with one coordinate changed and another revision's GDS must all fail
    expected, faults = set(), []
    with tempfile.TemporaryDirectory() as scratch:
        for revision in damaged_revisions:
            damaged = Path(scratch) / revision
            damaged.mkdir()
            for name in DEFS:
                source = release_dir / revision / name
                if source.exists():
                    text = source.read_text()
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) ", text)
                    text = text[:match.start(1)] + str(int(match.group(1)) + 10) + text[match.end(1):]
                    (damaged / name).write_text(text)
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


def main():
    arguments = sys.argv[1:]
    python = sys.executable
    if "--python" in arguments:
        index = arguments.index("--python")
        python = arguments[index + 1]
        del arguments[index:index + 2]
    damaged_revisions = []
    if "--self-test" in arguments:
        index = arguments.index("--self-test")
        damaged_revisions = arguments[index + 1].split(",")
        del arguments[index:index + 2]
    if len(arguments) < 3:
        print(__doc__)
        return 2
    release_dir, build_dir = Path(arguments[0]), Path(arguments[1])
    revisions = arguments[2:]
    reports = build_dir / "release_compare"
    reports.mkdir(parents=True, exist_ok=True)
    faults = compare(release_dir, build_dir, revisions, python, reports)
    passed = not faults
    if damaged_revisions:
        unknown = [name for name in damaged_revisions if name not in revisions]
        if unknown:
            print(f"self-test: {', '.join(unknown)} not among the compared revisions")
            return 2
        (reports / "self_test").mkdir(exist_ok=True)
        passed = self_test(release_dir, revisions, damaged_revisions, python, reports / "self_test") and passed
    print("COMPARE PASS" if passed else "COMPARE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
