#!/usr/bin/env python3
"""Copy of a netlist in which one flop has its reset pin tied inactive."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", default="\\u_result_arbiter.res_valid$_DFFE_PP0P_")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    heads = list(re.finditer(r"\s" + re.escape(arguments.flop) + r"\s+\(", text))
    if len(heads) != 1:
        sys.exit(f"{len(heads)} instances named {arguments.flop}")
    start = heads[0].end()
    end = text.index(";", start)
    statement, count = re.subn(r"\.RESET_B\((?:\\\S+\s|[^()])*\)", ".RESET_B(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"{arguments.flop} has {count} RESET_B connections")
    Path(arguments.output).write_text(text[:start] + statement + text[end:])
    print(f"{arguments.flop}: RESET_B tied high")


if __name__ == "__main__":
    main()
