#!/usr/bin/env python3
"""Draws the nets that the ECO routed again, by layer, with the spare cells of the groups it used."""

import re
import sys

LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#d62728", "Metal3": "#2ca02c",
                 "Metal4": "#9467bd", "Metal5": "#ff7f0e"}


def read_def(path, wanted):
    units = 1000.0
    components = []
    wires = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and (match.group(2).startswith("RM_") or re.match(r"spare_(29|7|5|6)_", match.group(1))):
                    components.append((match.group(1), match.group(2),
                                       int(match.group(3)) / units, int(match.group(4)) / units))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1] if stripped.split()[1] in wanted else None
                if current is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(.*)", stripped)
                if not match:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else int(x_text) / units
                    y = previous[1] if y_text == "*" else int(y_text) / units
                    if previous is not None:
                        wires.append((match.group(1), previous, (x, y)))
                    previous = (x, y)
    return components, wires


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: nets_picture.py DEF NETS_FILE OUTPUT.svg")
    wanted = set(line.strip() for line in open(sys.argv[2]) if line.strip())
    components, wires = read_def(sys.argv[1], wanted)
    if not wires:
        sys.exit("nets_picture: none of the listed nets has wires")

    # Region round the wires, in microns, with y upwards
    xs = [point[0] for _, start, end in wires for point in (start, end)]
    ys = [point[1] for _, start, end in wires for point in (start, end)]
    left, right = min(xs) - 40, max(xs) + 40
    bottom, top = min(ys) - 40, max(ys) + 40
    scale = 1100.0 / (right - left)
    width, height = 1100, int((top - bottom) * scale) + 1

    def to_picture(x, y):
        return (x - left) * scale, (top - y) * scale

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height + 30}">',
             f'<rect width="{width}" height="{height + 30}" fill="white"/>']
    for name, master, x, y in components:
        if master.startswith("RM_"):
            continue
        x0, y0 = to_picture(x, y)
        lines.append(f'<circle cx="{x0:.1f}" cy="{y0:.1f}" r="3" fill="black"/>')
    for layer, start, end in wires:
        x0, y0 = to_picture(*start)
        x1, y1 = to_picture(*end)
        # Wires are straight and upright or level, so each is drawn as a bar three pixels wide
        x_low, y_low = min(x0, x1) - 1.5, min(y0, y1) - 1.5
        lines.append(f'<rect x="{x_low:.1f}" y="{y_low:.1f}" width="{abs(x1 - x0) + 3:.1f}" '
                     f'height="{abs(y1 - y0) + 3:.1f}" fill="{LAYER_COLOURS.get(layer, "black")}"/>')
    # Layer key as coloured bars along the bottom, Metal1 to Metal5 from the left
    for index, colour in enumerate(LAYER_COLOURS.values()):
        lines.append(f'<rect x="{10 + 60 * index}" y="{height + 10}" width="50" height="12" fill="{colour}"/>')
    lines.append("</svg>")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
