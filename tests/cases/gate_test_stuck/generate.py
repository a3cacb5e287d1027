#!/usr/bin/env python3
"""Copy of the IHP delay RAM with the test enable of every clock gate tied low."""

import argparse
import sys
from pathlib import Path

OLD = ".test_enable(gate_test)"
NEW = ".test_enable(1'b0)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    count = text.count(OLD)
    if count != 2:
        sys.exit(f"{arguments.source}: {count} connections {OLD}, expected 2")
    Path(arguments.output).write_text(text.replace(OLD, NEW))
    print(f"{arguments.output}: {count} connections {NEW}")


if __name__ == "__main__":
    main()
