#!/usr/bin/env python3
"""Clock arrival and lead of every SRAM clock pin per corner, from the clock-tree check's logs."""

import argparse
import re
import sys

MEAN = re.compile(r"^corner (\w+): (\d+) flip-flops, mean arrival ([-\d.]+) ns")
PIN = re.compile(r"^INFO sram_offset_(\w+) (\S+)/(\w+): (?:arrival ([-\d.]+) ns, ([-\d.]+) ns ahead|(no clock arrival))")


def read_log(path, corner):
    mean = None
    pins = {}
    with open(path) as log:
        for line in log:
            found = MEAN.match(line)
            if found and found.group(1) == corner:
                mean = float(found.group(3))
            found = PIN.match(line)
            if found and found.group(1) == corner:
                macro, pin = found.group(2), found.group(3)
                pins[(macro, pin)] = None if found.group(6) else (float(found.group(4)), float(found.group(5)))
    if mean is None:
        sys.exit(f"FAIL {corner}: no flip-flop mean arrival in {path}")
    if not pins:
        sys.exit(f"FAIL {corner}: no SRAM clock pin in {path}")
    return mean, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", metavar="CORNER=LOG")
    arguments = parser.parse_args()
    corners = [item.split("=", 1) for item in arguments.logs]
    measured = {corner: read_log(path, corner) for corner, path in corners}
    names = [corner for corner, _ in corners]

    keys = sorted(set().union(*(pins for _, pins in measured.values())),
                  key=lambda key: (key[0], "_BIST_" in key[1], key[1]))
    header = ["Macro", "Pin"] + [f"{corner} {kind}" for corner in names for kind in ("arrival", "lead")]
    rows = [["mean flip-flop", ""] + [value for corner in names for value in (f"{measured[corner][0]:.3f}", "")]]
    missing = set()
    for macro, pin in keys:
        row = [macro, pin]
        for corner in names:
            figures = measured[corner][1].get((macro, pin))
            if figures is None:
                row += ["none", "none"]
                missing.add((macro, pin))
            else:
                row += [f"{figures[0]:.3f}", f"{figures[1]:.3f}"]
        rows.append(row)

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("SRAM clock arrival and lead ahead of the mean flip-flop, in ns")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    if missing:
        print(f"FAIL {len(missing)} macro clock pins have no arrival from clk")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
