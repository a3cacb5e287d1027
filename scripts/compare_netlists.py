#!/usr/bin/env python3
"""sky130 netlist against the IHP netlist in one simulation."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def prepare(arguments):
    ihp_modules = set(MODULE.findall(Path(arguments.ihp).read_text()))
    text = Path(arguments.sky130).read_text()
    modules = MODULE.findall(text)
    if modules.count(arguments.top) != 1 or arguments.top not in ihp_modules:
        print(f"FAIL expected one module {arguments.top} in each netlist")
        return 1
    clashes = (set(modules) & ihp_modules) - {arguments.top}
    if clashes:
        print(f"FAIL modules in both netlists: {', '.join(sorted(clashes))}")
        return 1
    text, count = re.subn(r"^(\s*module\s+)" + re.escape(arguments.top) + r"\b",
                          lambda match: match.group(1) + arguments.renamed, text, flags=re.M)
    if count != 1:
        print(f"FAIL could not rename {arguments.top}")
        return 1
    Path(arguments.output).write_text(text)

    # The SRAM models print every access unless VERBOSE is 0
    output_dir = Path(arguments.model_dir)
    output_dir.mkdir(parents=True, exist_ok=True)
    for model in arguments.models:
        source = Path(model).read_text()
        quiet, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1\b", r"\g<1>0", source)
        if count != 1:
            print(f"FAIL no VERBOSE parameter in {model}")
            return 1
        (output_dir / Path(model).name).write_text(quiet)
    print(f"{arguments.sky130}: top renamed to {arguments.renamed}, {len(arguments.models)} SRAM models copied")
    return 0


def judge(arguments):
    log = Path(arguments.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = text.splitlines()
    problems = []
    if not text:
        problems.append(f"no simulation log {log}")
    if arguments.status != 0:
        problems.append(f"simulator exit status {arguments.status}" +
                        (" (time-out)" if arguments.status == 124 else ""))

    shown = 0
    for line in lines:
        if line.startswith("MISMATCH") and shown < arguments.show:
            print(line)
            shown += 1
        elif line.startswith(("COMPARE case", "COMPARE phase", "COMPARE signal")):
            print(line)
        elif line.startswith("COMPARE ERROR"):
            problems.append(line[len("COMPARE ERROR "):])

    summary = re.search(r"^COMPARE core_cycles (\d+) ring_cycles (\d+) mismatches (\d+)$", text, re.M)
    phases = re.findall(r"^COMPARE phase (\d+) words (\d+) packets (\d+)$", text, re.M)
    if not summary:
        problems.append("no summary line in the log")
    else:
        core_cycles, ring_cycles, mismatches = (int(value) for value in summary.groups())
        print(f"compared {core_cycles} core cycles and {ring_cycles} ring cycles, {mismatches} mismatches")
        if mismatches:
            problems.append(f"{mismatches} mismatches (the log lists the first ones)")
        if core_cycles == 0 or ring_cycles == 0:
            problems.append("nothing was compared")
    if len(phases) != 2 or any(int(packets) == 0 for _, _, packets in phases):
        problems.append("a phase of the run gave no complete result packet")
    if "COMPARE PASS" not in lines or "COMPARE FAIL" in lines:
        problems.append("simulation did not end with COMPARE PASS")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("netlist comparison: FAIL")
        return 1
    print("netlist comparison: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser(
        "prepare", help="sky130 netlist with its top renamed, SRAM models without access messages")
    prepare_parser.add_argument("--ihp", required=True)
    prepare_parser.add_argument("--sky130", required=True)
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--renamed", required=True)
    prepare_parser.add_argument("--output", required=True)
    prepare_parser.add_argument("--model-dir", required=True)
    prepare_parser.add_argument("models", nargs="+")
    judge_parser = commands.add_parser("judge", help="verdict from the log and the exit status")
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--status", type=int, required=True)
    judge_parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except OSError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
