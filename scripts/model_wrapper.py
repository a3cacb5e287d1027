"""Wrapper that holds one instance of the block, with the block's own ports, for timing its Liberty model."""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: model_wrapper.py NETLIST BLOCK WRAPPER OUTPUT")
netlist, block, wrapper, output = sys.argv[1:]

# Port declarations of the block, up to its first wire
declarations = []
with open(netlist) as handle:
    inside = False
    for line in handle:
        if re.match(rf"\s*module\s+{re.escape(block)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
if not declarations:
    sys.exit(f"model_wrapper: no ports of {block} in {netlist}")

names = [name for _, _, name in declarations]
lines = [f"module {wrapper} ({', '.join(names)});"]
for direction, width, name in declarations:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
connections = ",\n".join(f"    .{name}({name})" for name in names)
lines.append(f"  {block} u_block (\n{connections});")
lines.append("endmodule")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"model_wrapper: {len(names)} ports of {block}")
