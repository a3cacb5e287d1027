#!/usr/bin/env python3
"""Copy of a stitched netlist in which one flop of one chain takes its scan input from the
flop two places before it, so that the chain is one flop short."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))

from netlist import Netlist, trace_chain  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    flops, _ = trace_chain(netlist, arguments.chain)
    middle = len(flops) // 2
    skipped = flops[middle - 1]
    rewired = flops[middle]
    source = netlist.pins[skipped]["SCD"]

    text = Path(arguments.netlist).read_text()
    head = re.compile(r"\s" + re.escape(rewired) + r"\s*\(")
    match = head.search(text)
    if not match:
        sys.exit(f"instance {rewired} not found")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    changed, count = re.subn(r"\.SCD\((?:\\\S+\s|[^()])*\)", lambda _: f".SCD({source} )", statement)
    if count != 1:
        sys.exit(f"instance {rewired} has {count} SCD connections")
    Path(arguments.output).write_text(text[:match.end()] + changed + text[end:])
    print(f"chain {arguments.chain}: {rewired} now takes its scan input from {source}, "
          f"which bypasses {skipped}; the chain has {len(flops) - 1} flops instead of {len(flops)}")


if __name__ == "__main__":
    main()
