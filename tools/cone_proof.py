#!/usr/bin/env python3
"""Prove the output pairs of two cone modules with eqcheck, one output at a time in the verdict."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TOP = "eco_cones"


def keep_outputs(text, outputs):
    # outputs left out of a round become inner wires, so the checker compares only the others
    def declare(match):
        return match[0] if match[2] in outputs else f"{match[1]}wire {match[2]};"
    text = re.sub(r"^(\s*)output\s+(\w+)\s*;", declare, text, flags=re.M)
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;", text, re.S)
    dropped = set(re.findall(r"^\s*wire\s+(\w+)\s*;", text, flags=re.M))
    ports = ", ".join(port.strip() for port in header[1].split(",") if port.strip() not in dropped)
    return text[:header.start(1)] + ports + text[header.end(1):]


def run(arguments, folder, reference, implementation, outputs, number):
    work = os.path.join(folder, f"round_{number}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    for name, text in (("reference.v", reference), ("implementation.v", implementation)):
        with open(os.path.join(work, "in", name), "w") as handle:
            handle.write(keep_outputs(text, outputs))
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in arguments.lib)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(
            "input_paths: ['in/reference.v', 'in/implementation.v']\n"
            f"verilog_design1_top: '{TOP}'\n"
            f"verilog_design2_top: '{TOP}'\n"
            f"liberty_files: [{libraries}]\n"
            f"max_reported_differences: {len(outputs) + 1}\n"
            f"threads: {arguments.threads}\n"
            f"budget_wall_s: {arguments.wall}\n"
            "report_json: report.json\n"
            "log_file: eqcheck.log\n")
    with open(os.path.join(work, "verdict.txt"), "w") as verdict:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=verdict, stderr=subprocess.STDOUT)
    report = {}
    if os.path.exists(os.path.join(work, "report.json")):
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    return status, report


def compared_all(report, outputs):
    # a pass counts only where every output was a compare point on both sides and none was skipped
    counted = report.get("counted", {}).get("outputs_compared")
    if counted != len(outputs):
        return False
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        if points.get("top_outputs") != len(outputs) or points.get("one_sided") or points.get("broken"):
            return False
        if any(points.get("skipped", {}).values()):
            return False
    return True


def prove(arguments, folder, reference, implementation, outputs, results, rounds):
    pending = list(outputs)
    while pending:
        rounds.append(len(pending))
        status, report = run(arguments, folder, reference, implementation, set(pending), len(rounds))
        if status == 0:
            if not compared_all(report, pending):
                sys.exit(f"cone_proof: round {len(rounds)} passed without comparing all {len(pending)} outputs")
            for name in pending:
                results[name] = "proved"
            return
        if status not in (1, 2):
            sys.exit(f"cone_proof: eqcheck ended with exit {status} in round {len(rounds)}, see "
                     f"{folder}/round_{len(rounds)}/verdict.txt")
        comparison = report.get("comparison", {})
        refuted = {entry.get("golden") for entry in comparison.get("differences", [])} & set(pending)
        if status == 1 and refuted and not comparison.get("differences_truncated"):
            for name in refuted:
                results[name] = "refuted"
            pending = [name for name in pending if name not in refuted]
            continue

        # no answer for the round: halve it, and a lone output without an answer stays undecided
        if len(pending) == 1:
            results[pending[0]] = "undecided"
            return
        half = len(pending) // 2
        prove(arguments, folder, reference, implementation, pending[:half], results, rounds)
        prove(arguments, folder, reference, implementation, pending[half:], results, rounds)
        return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600)
    arguments = parser.parse_args()

    # the checker refuses paths through links
    folder = os.path.realpath(arguments.folder)
    with open(os.path.join(folder, "reference.v")) as handle:
        reference = handle.read()
    with open(os.path.join(folder, "implementation.v")) as handle:
        implementation = handle.read()
    outputs = re.findall(r"^\s*output\s+(\w+)\s*;", reference, flags=re.M)
    if outputs != re.findall(r"^\s*output\s+(\w+)\s*;", implementation, flags=re.M):
        sys.exit("cone_proof: the two modules have different outputs")

    results = {}
    rounds = []
    if outputs:
        prove(arguments, folder, reference, implementation, outputs, results, rounds)
    with open(os.path.join(folder, "results.txt"), "w") as handle:
        for name in outputs:
            handle.write(f"{name} {results[name]}\n")
    counts = {word: sum(1 for value in results.values() if value == word) for word in ("proved", "refuted", "undecided")}
    print(f"cone_proof: {len(outputs)} pairs in {len(rounds)} eqcheck runs ({', '.join(map(str, rounds))} outputs): "
          f"{counts['proved']} proved, {counts['refuted']} refuted, {counts['undecided']} undecided")


if __name__ == "__main__":
    main()
