#!/usr/bin/env python3
"""Tables of timing paths from OpenSTA path reports.

    worst_paths.py table SIGNOFF_TIMING_DIR      worst path of each mode, corner and side (setup, hold)
                                                 from the sign-off command's setup.rpt and hold.rpt
    worst_paths.py paths REPORT [--distinct N]   the worst path of each of the N worst distinct
                                                 start and end pairs, with cell and wire delay and skew
    worst_paths.py macros REPORT                 the worst read path of each SRAM macro

A path report must list input pins (report_checks -fields input_pins) for the cell and wire split:
a line with a fanout is a driver's output, whose delay is the cell's; a line without one is a
load's input, whose delay is the wire's. The clock skew is the capture clock's arrival at the
endpoint, less the edge, minus the launch clock's arrival at the startpoint. Two paths are alike
when their start and end differ only in the bit of a bus.

Nothing is judged; the script stops with an error on a report that holds no path, a path whose
slack, start, end or clock arrival it cannot read, or a missing mode, corner or report.
"""

import argparse
import os
import re
import sys

ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+|\d+)(?:\s+(?:-?\d+\.\d+|\d+))*)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
BUS_BIT = re.compile(r"\[\d+\](?=(\$_|/|$))")


class ReportError(Exception):
    pass


def check_kind(group, endpoint_kind, side):
    if group == "path delay":
        return "bound"
    if "recovery" in endpoint_kind:
        return "recovery"
    if "removal" in endpoint_kind:
        return "removal"
    if "gating" in endpoint_kind:
        return "gating " + side
    return side


def parse_paths(path, side="setup"):
    text = open(path, encoding="utf-8").read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ReportError(f"{path}: no path")
    paths = []
    for block in blocks:
        lines = block.split("\n")
        start = lines[0].split(" (")[0].strip()
        end_index = next((i for i, line in enumerate(lines) if line.startswith("Endpoint: ")), None)
        if end_index is None:
            raise ReportError(f"{path}: a path from {start} has no endpoint")
        end = lines[end_index].split()[1]
        kind_line = lines[end_index].split(None, 2)[2] if len(lines[end_index].split(None, 2)) > 2 else ""
        if lines[end_index + 1].strip().startswith("("):
            kind_line += lines[end_index + 1].strip()
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            raise ReportError(f"{path}: cannot read the group or slack of {start} -> {end}")
        arrival_part, _, required_part = block.partition("data arrival time")
        rows = [m for m in (ROW.match(line) for line in arrival_part.split("\n")) if m]
        capture_rows = [m for m in (ROW.match(line) for line in required_part.split("\n")) if m]
        edge = re.search(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", required_part, re.M)
        crpr = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", required_part, re.M)
        record = {
            "start": start, "end": end, "group": group.group(1).strip(),
            "check": check_kind(group.group(1).strip(), kind_line, side),
            "slack": float(slack.group(1)), "rows": rows,
        }
        # Launch: the startpoint's own clock pin, where there is one
        start_rows = [i for i, m in enumerate(rows) if m.group("pin").startswith(start + "/")]
        if start_rows and len(start_rows) >= 2:
            clock_row = start_rows[0]
            record["launch"] = float(rows[clock_row].group("numbers").split()[-1])
            data_rows = rows[clock_row + 1:]
        else:
            record["launch"] = None
            data_rows = rows
        cell = wire = 0.0
        macro_pins = []
        for m in data_rows:
            numbers = m.group("numbers").split()
            delay = float(numbers[-2]) if len(numbers) >= 2 else 0.0
            has_fanout = len(numbers) >= 3 and "." not in numbers[0]
            if has_fanout:
                cell += delay
            else:
                wire += delay
            if m.group("cell").startswith("RM_IHPSG13_"):
                macro_pins.append(m.group("pin"))
        record["cell"] = cell
        record["wire"] = wire
        record["macro_pins"] = macro_pins
        end_rows = [m for m in capture_rows if m.group("pin").startswith(end.rsplit("/", 1)[0] + "/")]
        if edge and end_rows:
            record["capture"] = float(end_rows[-1].group("numbers").split()[-1]) - float(edge.group(2))
        else:
            record["capture"] = None
        record["crpr"] = float(crpr.group(1)) if crpr else 0.0
        if record["launch"] is not None and record["capture"] is not None:
            record["skew"] = record["capture"] - record["launch"]
        else:
            record["skew"] = None
        paths.append(record)
    return paths


def unit(name):
    parts = name.split(".")
    kept = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(kept[:4]) if kept else "top"


def alike(name):
    return BUS_BIT.sub("[*]", name)


def fmt(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}" if digits else str(value)


def table(rows, header):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    out += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


def command_table(options):
    rows = []
    for mode in options.modes:
        for corner in options.corners:
            for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = os.path.join(options.directory, mode, corner, name)
                if not os.path.exists(report):
                    raise ReportError(f"no report {report}")
                paths = parse_paths(report, side)
                worst = min(paths, key=lambda p: p["slack"])
                rows.append([mode, corner, side, worst["check"], f"{worst['slack']:+.3f}", worst["start"], worst["end"]])
    return table(rows, ["mode", "corner", "side", "check", "slack ns", "startpoint", "endpoint"])


def command_paths(options):
    paths = sorted(parse_paths(options.report), key=lambda p: p["slack"])
    paths = [p for p in paths if p["group"] not in options.skip_groups]
    chosen, seen = [], set()
    for p in paths:
        key = (alike(p["start"]), alike(p["end"]))
        if key in seen:
            continue
        seen.add(key)
        chosen.append((p, sum(1 for q in paths if (alike(q["start"]), alike(q["end"])) == key)))
        if len(chosen) == options.distinct:
            break
    lines = []
    rows = []
    for index, (p, number) in enumerate(chosen, 1):
        rows.append([index, f"{p['slack']:+.3f}", p["check"], f"{p['cell']:.3f}", f"{p['wire']:.3f}",
                     fmt(p["launch"]), fmt(p["capture"]), fmt(p["skew"]), f"{p['crpr']:.3f}", number])
        lines.append(f"{index}. {p['start']} -> {p['end']}")
        lines.append(f"   units {unit(p['start'])} -> {unit(p['end'])}; macro pins: "
                     f"{', '.join(p['macro_pins']) if p['macro_pins'] else 'none'}")
    header = ["path", "slack ns", "check", "cell ns", "wire ns", "launch clk ns", "capture clk ns", "skew ns",
              "CRPR ns", "alike endpoints"]
    return table(rows, header) + "\n\n" + "\n".join(lines)


def command_macros(options):
    paths = parse_paths(options.report)
    rows = []
    for p in sorted(paths, key=lambda p: p["start"]):
        rows.append([p["start"].replace("u_canceller.u_delay_line.u_delay_ram.", "").replace(
            "u_lane_array.u_accumulator_ctrl.", ""), f"{p['slack']:+.3f}", fmt(p["launch"]), fmt(p["capture"]),
            fmt(p["skew"]), p["end"].split(".")[-1]])
    return table(rows, ["macro", "read slack ns", "macro clock ns", "capture clock ns", "skew ns", "endpoint"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("table")
    one.add_argument("directory")
    one.add_argument("--modes", nargs="+", default=["func", "shift"])
    one.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    two = commands.add_parser("paths")
    two.add_argument("report")
    two.add_argument("--distinct", type=int, default=4)
    two.add_argument("--skip-groups", nargs="*", default=[])
    three = commands.add_parser("macros")
    three.add_argument("report")
    for command in (one, two, three):
        command.add_argument("--output", help="write the table here as well as to standard output")
    options = parser.parse_args()
    try:
        text = {"table": command_table, "paths": command_paths, "macros": command_macros}[options.command](options)
    except ReportError as error:
        raise SystemExit(f"error: {error}")
    sys.stdout.write(text + "\n")
    if options.output:
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
