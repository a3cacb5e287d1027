"""Parasitics with one leaf clock net made far too resistive; the clock tree check must fail on skew."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: generate.py LAYOUT_SPEF OUTPUT_SPEF")
source, target = sys.argv[1], sys.argv[2]
factor = 1e5

with open(source) as handle:
    lines = handle.read().split("\n")

# Net names behind their SPEF indexes
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    match = re.match(r"(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)

# The first leaf net of the tree that drives flip-flops takes the factor on every resistor
chosen = None
section = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        index = line.split()[1]
        current = names.get(index, index)
        section = None
        candidate = current.startswith("clknet_leaf_")
    elif line.startswith("*CONN"):
        section = "conn"
    elif line.startswith("*RES"):
        section = "res"
    elif line.startswith("*CAP"):
        section = "cap"
    elif line.startswith("*END"):
        if chosen == current:
            break
        section = None
    elif section == "conn" and candidate and chosen is None and "sg13g2_sdf" in line:
        chosen = current
    elif section == "res" and chosen == current and line.strip():
        fields = line.split()
        fields[3] = f"{float(fields[3]) * factor:g}"
        lines[number] = " ".join(fields)

if chosen is None:
    sys.exit(f"generate.py: no leaf clock net with flip-flops in {source}")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"generate.py: resistance of {chosen} times {factor:g} in {target}")
