#!/usr/bin/env python3
"""Run times read from the kit DRC deck's logs in sign-off folders, side by side.

    drc_log_times.py LABEL=SIGNOFF_DRC_FOLDER ... [--top N] [--output FILE]

Each folder is the drc/ folder of a sign-off run. For every *.log there, the script reads:
- the set's own total ("completed in N seconds"), where the deck wrote one;
- for logs that stamp their rules ("Executing rule NAME"), each rule's time, taken as the time to
  the next stamped line (one-second resolution), and the N slowest rules;
- the polygon count that the deck gives for each layer it reads ("NAME has N polygons");
- the rules that a set reports without a time ("Rule NAME: N error(s)").

It reads logs and judges nothing. It stops with an error on a missing folder, a folder without
logs, or a set whose log holds no total (a set still running or stopped).
"""

import argparse
import datetime
import glob
import os
import re
import sys

STAMP = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) [+-]\d{4}: Memory Usage \((\d+)K\) : (.*)$")
TOTAL = re.compile(r"completed in ([\d.]+) seconds")
EXECUTING = re.compile(r"^Executing rule (\S+)")
POLYGONS = re.compile(r"^(\S+) has (\d+) polygons")
REPORTED = re.compile(r"^Rule (\S+): (\d+) error")


def read_log(path):
    sets = {"total": None, "rules": [], "polygons": {}, "reported": [], "peak_kb": 0}
    stamped = []
    for line in open(path, encoding="utf-8", errors="replace"):
        line = line.rstrip("\n")
        match = STAMP.match(line)
        if match:
            when = datetime.datetime.strptime(match.group(1), "%Y-%m-%d %H:%M:%S")
            sets["peak_kb"] = max(sets["peak_kb"], int(match.group(2)))
            message = match.group(3)
            stamped.append((when, message))
            total = TOTAL.search(message)
            if total:
                sets["total"] = float(total.group(1))
            polygons = POLYGONS.match(message)
            if polygons:
                sets["polygons"][polygons.group(1)] = int(polygons.group(2))
            continue
        reported = REPORTED.match(line)
        if reported:
            sets["reported"].append(reported.group(1))
    for (when, message), (after, _) in zip(stamped, stamped[1:]):
        rule = EXECUTING.match(message)
        if rule:
            sets["rules"].append((rule.group(1), (after - when).total_seconds()))
    return sets


def read_folder(folder):
    if not os.path.isdir(folder):
        raise SystemExit(f"error: no folder {folder}")
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        raise SystemExit(f"error: no deck log in {folder}")
    result = {}
    for log in logs:
        name = os.path.basename(log)[:-4]
        result[name] = read_log(log)
        if result[name]["total"] is None:
            raise SystemExit(f"error: {log} holds no total: the set is still running or was stopped")
    return result


def table(rows, header):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folders", nargs="+", help="LABEL=FOLDER, the drc/ folder of a sign-off run")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--output")
    options = parser.parse_args()
    runs = []
    for item in options.folders:
        label, separator, folder = item.partition("=")
        if not separator or not label or not folder:
            raise SystemExit(f"error: {item}: give each folder as LABEL=FOLDER")
        runs.append((label, read_folder(folder)))

    out = []
    names = sorted(set().union(*(set(sets) for _, sets in runs)))
    rows = []
    for name in names:
        row = [name]
        for _, sets in runs:
            entry = sets.get(name)
            row += ["-", "-", "-"] if entry is None else [
                f"{entry['total']:,.0f}", f"{entry['peak_kb'] / 1048576:.1f}",
                f"{len(entry['rules'])} timed" if entry["rules"] else f"{len(entry['reported'])} untimed"]
        rows.append(row)
    header = ["set"]
    for label, _ in runs:
        header += [f"{label} s", f"{label} peak GB", f"{label} rules"]
    out += ["Sets", "", table(rows, header), ""]

    for label, sets in runs:
        timed = sorted(((rule, seconds, name) for name, entry in sets.items() for rule, seconds in entry["rules"]),
                       key=lambda item: -item[1])[:options.top]
        out += [f"Slowest stamped rules, {label}", "",
                table([[rule, name, f"{seconds:,.0f}"] for rule, seconds, name in timed], ["rule", "set", "s"]), ""]

    layers = sorted(set().union(*(set(entry["polygons"]) for _, sets in runs for entry in sets.values())))
    rows = []
    for layer in layers:
        counts = []
        for _, sets in runs:
            values = [entry["polygons"][layer] for entry in sets.values() if layer in entry["polygons"]]
            counts.append(max(values) if values else None)
        if not any(counts):
            continue
        row = [layer] + [f"{count:,}" if count is not None else "-" for count in counts]
        if len(counts) == 2 and counts[0] and counts[1]:
            row.append(f"{counts[0] / counts[1]:.3f}")
        rows.append(row)
    header = ["layer"] + [f"{label} polygons" for label, _ in runs] + (["ratio"] if len(runs) == 2 else [])
    out += ["Polygons the deck reports for each layer it reads (layers with none left out)", "", table(rows, header), ""]

    for label, sets in runs:
        for name, entry in sorted(sets.items()):
            if entry["reported"] and not entry["rules"]:
                out.append(f"{label} {name}: {len(entry['reported'])} rules without a time: "
                           + ", ".join(entry["reported"]))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
