#!/usr/bin/env python3
"""Writes a patched copy's design description with its source paths taken from the project root."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_paths.py COPY/design.json COPY_FOLDER")
    path, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    # Sources, bench and model come from the copy; the case data, the specification and the flow
    # settings stay those of the root, which the patches do not change
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
    design["bench"]["inc"] = [f"{folder}/{name}" for name in design["bench"]["inc"]]
    design["model"] = f"{folder}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
