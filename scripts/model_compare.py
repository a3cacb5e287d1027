"""Table of the Liberty models' port timing against the routed block's, corner by corner."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--figures", nargs="+", required=True, help="figure lines of every session")
parser.add_argument("--libs", nargs="+", required=True, help="CORNER=MODEL.lib")
parser.add_argument("--clock", default="clk")
arguments = parser.parse_args()

# figure CORNER SOURCE ITEM PORT VALUE
figures = {}
for path in arguments.figures:
    with open(path) as handle:
        for line in handle:
            if not line.startswith("figure "):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"model_compare: unparsed line in {path}: {line.strip()}")
            _, corner, source, item, port, value = fields
            figures[(corner, source, item, port)] = float(value)


# Clock tree arcs of the model's clock pin, at zero input slew
def tree_paths(path, clock):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        sys.exit(f"model_compare: no pin {clock} in {path}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([-0-9.]+)", body)
        if not match:
            sys.exit(f"model_compare: no {kind}_clock_tree_path on {clock} in {path}")
        found[kind] = float(match.group(1))
    return found


for entry in arguments.libs:
    corner, path = entry.split("=", 1)
    for kind, value in tree_paths(path, arguments.clock).items():
        figures[(corner, "model", f"insertion_{kind}", arguments.clock)] = value

# Rows as the routed sessions list them
rows = []
for corner in arguments.corners:
    keys = [(item, port) for (c, source, item, port) in figures if c == corner and source == "routed"]
    if not keys:
        sys.exit(f"model_compare: no routed figures at {corner}")
    for item, port in keys:
        rows.append((corner, item, port))

failed = []
print(f"{'corner':<6} {'figure':<20} {'port':<18} {'model ns':>9} {'routed ns':>9} {'diff ps':>8}")
for corner, item, port in rows:
    routed = figures[(corner, "routed", item, port)]
    model = figures.get((corner, "model", item, port))
    if item == "insertion_mean":
        print(f"{corner:<6} {item:<20} {port:<18} {'-':>9} {routed:>9.4f} {'-':>8}")
        continue
    if model is None:
        failed.append(f"{corner} {item} {port}: no model figure")
        continue
    difference = (model - routed) * 1000
    mark = ""
    if abs(difference) > arguments.tolerance_ps:
        failed.append(f"{corner} {item} {port}: {difference:+.1f} ps")
        mark = " over"
    print(f"{corner:<6} {item:<20} {port:<18} {model:>9.4f} {routed:>9.4f} {difference:>8.1f}{mark}")

for line in failed:
    print(f"FAIL {line}")
if failed:
    sys.exit(f"model_compare: {len(failed)} figures off by more than {arguments.tolerance_ps} ps or missing")
print(f"PASS {len(rows)} figures, every model figure within {arguments.tolerance_ps} ps of the routed block")
