#!/usr/bin/env python3
"""Flat shape counts of layout layers in GDS files, for comparing two layouts' DRC work.

Each GDS is read with KLayout's Python module. Every cell's shapes on a layer are multiplied by
the number of times the cell is placed under the top cell (arrays counted in full), so the count
is that of the flattened layout without flattening it. The shapes are split by where they are
drawn: the top cell itself (wires, pins, the power grid), filler cells, other standard cells,
the SRAM macros with their subcells, and other cells (the via cells that the DEF's vias become). Layer names come from the kit's KLayout layer-properties file.

The script counts; it judges nothing. It stops with an error on a missing or unreadable file, a
layout without exactly one top cell, or a layer asked for that is in no file and no name list.

    gds_shape_counts.py --lyp KIT.lyp 1.4=A.gds 1.3=B.gds [--layers Metal1.drawing ...] [--output FILE]
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as kdb

FILLER = re.compile(r"^sg13g2_(fill|decap)_")
STANDARD = re.compile(r"^sg13g2_")
MACRO = re.compile(r"^RM_IHPSG13_")
CLASSES = ("top", "filler", "standard", "macro", "other")


def layer_names(lyp_path):
    """(layer, datatype) -> name, from the <source> and <name> of each <properties> block."""
    text = open(lyp_path, encoding="utf-8").read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>([^<]+)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    if not names:
        raise SystemExit(f"error: no layer names in {lyp_path}")
    return names


def cell_class(layout, cell, top):
    if cell.cell_index() == top.cell_index():
        return "top"
    name = cell.name
    if FILLER.match(name):
        return "filler"
    if STANDARD.match(name):
        return "standard"
    if MACRO.match(name):
        return "macro"
    return "other"


def count(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError subclasses
        raise SystemExit(f"error: cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise SystemExit(f"error: {path} has {len(tops)} top cells, expected one")
    top = tops[0]

    # Placements of every cell under the top cell, by the class of the top-level instance that
    # holds it (a macro's own subcells count as the macro's), top-down so that parents are complete
    placed = defaultdict(int)
    instances = defaultdict(int)
    for instance in top.each_inst():
        kind = cell_class(layout, instance.cell, top)
        placed[(instance.cell_index, kind)] += instance.size()
        instances[kind] += instance.size()
    for index in layout.each_cell_top_down():
        if index == top.cell_index():
            continue
        for kind in CLASSES:
            times = placed.get((index, kind), 0)
            if times == 0:
                continue
            for instance in layout.cell(index).each_inst():
                placed[(instance.cell_index, kind)] += times * instance.size()

    shapes = defaultdict(lambda: defaultdict(int))
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        number = top.shapes(layer_index).size()
        if number:
            shapes[key]["top"] += number
        for (index, kind), times in placed.items():
            number = layout.cell(index).shapes(layer_index).size()
            if number:
                shapes[key][kind] += number * times
    return top.name, instances, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer-properties file")
    parser.add_argument("gds", nargs="+", help="LABEL=PATH for each GDS")
    parser.add_argument("--layers", nargs="*", default=[], help="names to list first, such as Metal1.drawing")
    parser.add_argument("--output", help="write the table here as well as to standard output")
    options = parser.parse_args()
    pairs = []
    for item in options.gds:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            raise SystemExit(f"error: {item}: give each GDS as LABEL=PATH")
        pairs.append((label, path))

    names = layer_names(options.lyp)
    results = [(label, path, *count(path)) for label, path in pairs]

    keys = sorted(set().union(*(set(result[4]) for result in results)))
    by_name = {names.get(key, f"{key[0]}/{key[1]}"): key for key in keys}
    for name in options.layers:
        if name not in by_name:
            raise SystemExit(f"error: layer {name} is in none of the files")

    lines = []
    for label, path, top_name, instances, _ in results:
        parts = ", ".join(f"{instances[kind]:,} {kind}" for kind in CLASSES[1:] if instances[kind])
        parts = parts.replace(" other", " vias/other")
        lines.append(f"{label}: {path}, top cell {top_name}; top-level instances: {parts}")
    lines.append("")
    header = ["layer", "layer/datatype"]
    for label, *_ in results:
        header += [f"{label} {column}" for column in ("total", "top", "filler", "standard", "macro", "vias/other")]
    if len(results) == 2:
        header.append(f"{results[0][0]} / {results[1][0]}")
    rows = []
    ordered = [by_name[name] for name in options.layers] + [key for key in keys if names.get(key) not in options.layers]
    for key in ordered:
        row = [names.get(key, "(unnamed)"), f"{key[0]}/{key[1]}"]
        totals = []
        for *_, shapes in results:
            counts = shapes.get(key, {})
            total = sum(counts.values())
            totals.append(total)
            row += [f"{total:,}"] + [f"{counts.get(kind, 0):,}" for kind in CLASSES]
        if len(results) == 2:
            row.append(f"{totals[0] / totals[1]:.3f}" if totals[1] else "new")
        rows.append(row)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)), rule]
    lines += ["  ".join(item.ljust(width) for item, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
