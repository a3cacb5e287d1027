#!/usr/bin/env python3
"""Group endpoint slacks (slack, startpoint, endpoint a line) by path class and unit."""

import collections
import re
import sys

# Path classes, first match wins: (name, startpoint pattern, endpoint pattern)
CLASSES = [
    ("delay-line read (macro to capture)", r"u_delay_ram\.g_bank\[\d\]\.u_macro/B_DOUT", r""),
    ("delay-line address and enables", r"", r"u_delay_ram\.g_bank\[\d\]\.u_macro/B_"),
    ("delay-line write port", r"", r"u_delay_ram\.g_bank\[\d\]\.u_macro/A_"),
    ("bank read (macro to register)", r"u_bank/A_DOUT", r""),
    ("bank address, data and enables", r"", r"u_bank/A_"),
    ("lane integrate and dump", r"u_lane_array", r"u_lane_array\.g_lane\["),
    ("result stream ports", r"^res_ready$", r""),
    ("result stream ports", r"", r"^res_(data|type|last|valid)"),
    ("other input ports", r"^[a-z_]+(\[\d+\])?$", r""),
    ("other output ports", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("clock-gate enables", r"", r"clockgate|_gate\b|/GATE$"),
    ("canceller", r"^u_canceller", r"^u_canceller"),
    ("canceller to chip-timing loop", r"^u_canceller", r"^u_chip_timing_loop"),
    ("chip-timing loop", r"^u_chip_timing_loop", r"^u_chip_timing_loop"),
    ("register bank to units", r"^u_reg_bank", r""),
]


def unit(name):
    parts = re.sub(r"\\", "", name).split(".")
    if parts[0] in ("u_canceller", "u_chip_timing_loop", "u_accumulator_ctrl") and len(parts) > 2:
        return parts[0] + "." + parts[1].split("[")[0]
    return parts[0].split("[")[0].split("/")[0]


def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: group_endpoints.py ENDPOINTS.tsv")
    rows = []
    with open(sys.argv[1]) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{sys.argv[1]}:{number}: not slack, startpoint and endpoint")
            rows.append((float(fields[0]), fields[1], fields[2]))

    failing = [row for row in rows if row[0] < 0]
    groups = collections.defaultdict(list)
    for row in failing:
        groups[(path_class(row[1], row[2]), unit(row[2]))].append(row)

    print(f"{len(failing)} failing endpoints of {len(rows)} listed")
    print(f"{'endpoints':>9} {'worst ns':>9} {'TNS ns':>9}  class / endpoint unit, worst path")
    for key, members in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
        worst = min(members)
        total = sum(row[0] for row in members)
        print(f"{len(members):9d} {worst[0]:9.3f} {total:9.2f}  {key[0]} / {key[1]}")
        print(f"{'':30s}{worst[1]} -> {worst[2]}")

    # Histogram of setup slack in 0.1 ns bins
    print("slack histogram (ns, endpoints)")
    bins = collections.Counter(int((row[0] // 0.1)) for row in rows)
    for index in sorted(bins):
        low = index * 0.1
        print(f"  {low:6.2f} .. {low + 0.1:5.2f} {bins[index]:6d} {'#' * min(60, (bins[index] + 9) // 10)}")


if __name__ == "__main__":
    main()
