#!/usr/bin/env python3
"""Copy of the code NCO with bit 13 of LAST_HALF_CHIP inverted."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    pattern = r"(localparam logic \[20:0\] LAST_HALF_CHIP = 21'd)(\d+);"
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"{arguments.source}: {len(found)} definitions of LAST_HALF_CHIP")
    value = int(found[0][1])
    changed = value ^ (1 << 13)
    Path(arguments.output).write_text(re.sub(pattern, rf"\g<1>{changed};", text))
    print(f"{arguments.output}: LAST_HALF_CHIP {value} changed to {changed}")


if __name__ == "__main__":
    main()
