#!/usr/bin/env python3
"""Copy of the correlator lane with the dump register inputs no longer gated by the dump strobe."""

import argparse
import sys
from pathlib import Path

OLD = "assign dump_sum = {sum_i, sum_q} & {58{dump}};"
NEW = "assign dump_sum = {sum_i, sum_q};"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    count = text.count(OLD)
    if count != 1:
        sys.exit(f"{arguments.source}: {count} lines {OLD}, expected 1")
    Path(arguments.output).write_text(text.replace(OLD, NEW))
    print(f"{arguments.output}: {NEW}")


if __name__ == "__main__":
    main()
