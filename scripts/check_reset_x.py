#!/usr/bin/env python3
"""Verdict of the four-state reset simulation from its log and the simulator's exit status."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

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
        if line.startswith(("RESETX start", "RESETX signal")):
            print(line)
        elif line.startswith("UNKNOWN") and shown < 20:
            print(line)
            shown += 1
    for line in lines:
        if line.startswith("RESETX ERROR"):
            problems.append(line[len("RESETX ERROR "):])

    summary = re.search(r"^RESETX core_cycles (\d+) ring_cycles (\d+) words (\d+) packets (\d+) unknown (\d+)$",
                        text, re.M)
    if not summary:
        problems.append("no summary line in the log")
    else:
        core_cycles, ring_cycles, words, packets, unknowns = (int(value) for value in summary.groups())
        print(f"{arguments.label}: {core_cycles} core cycles and {ring_cycles} ring cycles judged, "
              f"{words} result words, {packets} packets, {unknowns} unknown outputs")
        if unknowns:
            problems.append(f"{unknowns} unknown control outputs after reset")
        if core_cycles == 0 or ring_cycles == 0 or packets == 0:
            problems.append("the run judged no traffic")
    if "RESETX PASS" not in lines or "RESETX FAIL" in lines:
        problems.append("simulation did not end with RESETX PASS")

    for problem in problems:
        print(f"FAIL {arguments.label}: {problem}")
    if problems:
        print(f"reset check ({arguments.label}): FAIL")
        return 1
    print(f"reset check ({arguments.label}): PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
