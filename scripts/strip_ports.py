#!/usr/bin/env python3
"""Copies a netlist with the named output ports of its top module turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        print("usage: strip_ports.py IN.v OUT.v TOP PORT [PORT ...]")
        return 2
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        print(f"strip_ports: no module {top} in {source}")
        return 1
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");")
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, found = re.subn(rf"\s*,?\s*\b{re.escape(port)}\b(?=\s*[,)]|\s*$)", "", header, count=1)
        rest, declared = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                                 rf"wire\1{port};", rest, count=1)
        if not found or not declared:
            print(f"strip_ports: output {port} of {top} not found")
            return 1
    header = re.sub(r"\(\s*,", "(", header)
    open(target, "w").write(text[:start.start()] + header + rest + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
