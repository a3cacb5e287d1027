#!/usr/bin/env python3
"""Broken copy of a placed DEF that the BIST distance table must refuse."""

import argparse
import re
import sys

CAPTURE_STAGE = "u_canceller.u_delay_line.u_capture_stage."
FIRST_LINE_STAGE = "u_line_stage."


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed_def")
    parser.add_argument("output")
    parser.add_argument("--case", required=True, choices=["missing-net", "unknown-master", "empty-row"])
    arguments = parser.parse_args()

    with open(arguments.placed_def) as source:
        lines = source.readlines()

    changed = 0
    output = []
    section = None
    statement = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None

        # One capture enable loses the net on its D pin, and NETS is recounted
        if arguments.case == "missing-net" and section == "NETS" and words and words[0] != "NETS":
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.replace("\\", ""))
            if not changed and any(instance.startswith(CAPTURE_STAGE) and pin == "D" for instance, pin in connections):
                changed += 1
                continue
            output.append(text)
            continue

        # The first register of the first delay-line stage gets a master that no LEF holds
        if arguments.case == "unknown-master" and section == "COMPONENTS" and not changed \
                and len(words) > 2 and words[1].replace("\\", "").startswith(FIRST_LINE_STAGE):
            line = line.replace(f" {words[2]} ", " sg13g2_sdfrbpq_9 ", 1)
            changed += 1

        # The capture enables move out of their unit, so their row finds no pair
        if arguments.case == "empty-row" and "u_capture_stage." in line:
            line = line.replace("u_capture_stage.", "u_capture_register.")
            changed += 1

        output.append(line)

    if not changed:
        sys.exit(f"{arguments.case}: nothing to change in {arguments.placed_def}")
    if arguments.case == "missing-net":
        output = [line.replace(line.split()[1], str(int(line.split()[1]) - 1), 1)
                  if line.startswith("NETS ") else line for line in output]

    with open(arguments.output, "w") as target:
        target.writelines(output)
    print(f"{arguments.case}: {changed} change(s) in {arguments.output}")


if __name__ == "__main__":
    main()
