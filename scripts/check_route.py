#!/usr/bin/env python3
"""Fails on a router DRC violation or a negative slack that signoff/pending doesn't list."""

import re
import sys
from pathlib import Path

TIMING_LINE = re.compile(r"^(worst slack max|worst slack min|tns max) (-?[0-9.]+(?:e-?[0-9]+)?)$")
DRC_LINE = re.compile(r"^\s*(violation type:|srcs:|bbox\s*=|layer|$)", re.IGNORECASE)


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_timing(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = TIMING_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = {"worst slack max", "worst slack min", "tns max"} - figures.keys()
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(sorted(missing))}")
    return figures


def read_drc(path):
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not DRC_LINE.match(line):
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if line.strip().lower().startswith("violation type:"):
            count += 1
    return count


def main():
    if len(sys.argv) < 4:
        print("usage: check_route.py TIMING_REPORT PENDING DRC_REPORT...")
        return 2
    timing_path, pending_path = Path(sys.argv[1]), Path(sys.argv[2])
    drc_paths = [Path(arg) for arg in sys.argv[3:]]
    try:
        figures = read_timing(timing_path)
        violations = [(path, read_drc(path)) for path in drc_paths]
    except (OSError, ValueError) as error:
        print(f"FAIL check_route: could not run: {error}")
        return 1

    listed = pending_keys(pending_path)
    results = [
        ("route_setup", figures["worst slack max"] >= 0.0, f"setup WNS {figures['worst slack max']:.3f} ns, TNS {figures['tns max']:.2f} ns"),
        ("route_hold", figures["worst slack min"] >= 0.0, f"hold WNS {figures['worst slack min']:.3f} ns"),
    ]
    for path, count in violations:
        results.append(("route_drc", count == 0, f"{count} router DRC violations in {path}"))
    failed = 0
    for key, passed, text in results:
        if passed:
            print(f"PASS {key}: {text}")
        elif key in listed:
            print(f"OPEN {key}: {text} (listed in {pending_path})")
        else:
            print(f"FAIL {key}: {text}")
            failed += 1
    print("check_route: " + ("all checks passed" if failed == 0 else f"{failed} failed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
