#!/usr/bin/env python3
"""Copy of the memory self-test compare that drops the injected inversion at bit 55."""

import argparse
import sys
from pathlib import Path

OLD = "if (inject && (inject_bit == 6'(bit_index))) begin"
NEW = "if (inject && (inject_bit == 6'(bit_index)) && (bit_index != 55)) begin"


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
