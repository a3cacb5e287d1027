#!/usr/bin/env python3
"""Copy of a netlist with one output bit inverted at its port.

Every cell pin on the port's net moves to a new net, and an inverter drives the port from it,
so that only the port sees the change."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="res_data[5]")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1 A Y")
    arguments = parser.parse_args()

    cell, input_pin, output_pin = arguments.inverter.split()
    text = Path(arguments.netlist).read_text()
    if re.search(r"\bassign\b[^;]*" + re.escape(arguments.port), text):
        sys.exit(f"{arguments.port} appears in an assign statement")
    inner = "inverted_" + re.sub(r"\W", "_", arguments.port).strip("_")
    text, count = re.subn(r"\(\s*" + re.escape(arguments.port) + r"\s*\)", f"({inner})", text)
    if count == 0:
        sys.exit(f"no cell pin on {arguments.port}")
    ends = [match.start() for match in re.finditer(r"^\s*endmodule\b", text, re.M)]
    if len(ends) != 1:
        sys.exit(f"{len(ends)} modules in {arguments.netlist}")
    patch = (f"  wire {inner};\n"
             f"  {cell} {inner}_inverter (.{input_pin}({inner}), .{output_pin}({arguments.port}));\n")
    Path(arguments.output).write_text(text[:ends[0]] + patch + text[ends[0]:])
    print(f"{arguments.port}: inverted by {cell}, {count} cell pins moved to {inner}")


if __name__ == "__main__":
    main()
