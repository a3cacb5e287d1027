#!/usr/bin/env python3
"""Copy of the result arbiter that starts a report or dwell packet as soon as the skid register is free."""

import argparse
import sys
from pathlib import Path

OLD = "assign next_ready = packet_start ? stream_free : stream_ready;"
NEW = "assign next_ready = stream_ready;"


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
