"""Pin table of the block for the integration notes, from a DEF, as a reStructuredText list-table."""

import argparse
import re
import sys

SIDES = ["west", "south", "east", "north"]

# Pin shape corners in the pin's own frame, per DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    try:
        with open(path) as design:
            text = design.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) for value in die.groups())

    pins = []
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("- "):
            fail(f"{path}: unparsed pin record: {record[:60]}")
        words = record.replace("(", " ( ").replace(")", " ) ").split()
        pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                fail(f"{path}: unparsed field '{words[index]}' in pin {pin['name']}")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                match = re.match(r"(\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 " ".join(words[index + 2:index + 16]))
                if not match:
                    fail(f"{path}: unparsed LAYER shape in pin {pin['name']}")
                ports[-1]["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
                index += 2 + len(match.group(0).split())
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                    fail(f"{path}: unparsed placement of pin {pin['name']}")
                ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                fail(f"{path}: pin {pin['name']} has a {keyword} field, which this table does not read")
        for port in ports:
            if port["place"] is None or not port["shapes"]:
                fail(f"{path}: pin {pin['name']} has a port without a placed shape")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                pin["shapes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                      x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        if not pin["shapes"]:
            fail(f"{path}: pin {pin['name']} has no shape")
        pins.append(pin)
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} were read")
    return scale, die, pins


def edge_of(pin, die):
    """The one die edge that every shape of a signal pin touches."""
    sides = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        touched = [side for side, touches in zip(SIDES, (x0 <= die[0], y0 <= die[1], x1 >= die[2], y1 >= die[3]))
                   if touches]
        if len(touched) != 1:
            fail(f"pin {pin['name']} is not on exactly one die edge (it touches {touched or 'none'})")
        sides.update(touched)
    if len(sides) != 1:
        fail(f"pin {pin['name']} has shapes on several edges: {sorted(sides)}")
    return sides.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    args = parser.parse_args()

    scale, die, pins = read_pins(args.design)

    # Buses by name, each on one edge and one direction
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups.setdefault(base, {"bits": [], "pins": []})
        group["bits"].append(bit)
        group["pins"].append(pin)

    rows = []
    for base, group in groups.items():
        members = group["pins"]
        directions = {pin["direction"] for pin in members}
        uses = {pin["use"] for pin in members}
        if len(directions) != 1 or len(uses) != 1:
            fail(f"bus {base} mixes directions or uses")
        layers = sorted({shape[0] for pin in members for shape in pin["shapes"]})
        bits = group["bits"]
        name = base if bits == [None] else f"{base}[{max(bits)}:{min(bits)}]"
        if None in bits and len(bits) > 1:
            fail(f"{base} is both a bus and a single pin")

        if uses & {"POWER", "GROUND"}:
            # Supply pins are straps over the block, not edge pins
            shapes = [shape for pin in members for shape in pin["shapes"]]
            straps = sorted({(shape[1] + shape[3]) // 2 for shape in shapes})
            rows.append((4, 0, name, directions.pop().lower(), len(straps), "straps over the block",
                         ", ".join(layers),
                         f"x {straps[0] / scale:.1f} to {straps[-1] / scale:.1f}"))
            continue

        sides = {edge_of(pin, die) for pin in members}
        if len(sides) != 1:
            fail(f"bus {base} spreads over the {' and '.join(sorted(sides))} edges")
        side = sides.pop()
        along = 1 if side in ("west", "east") else 0
        centres = [(shape[1 + along] + shape[3 + along]) / 2 for pin in members for shape in pin["shapes"]]
        low, high = min(centres) / scale, max(centres) / scale
        span = f"{low:.1f}" if len(members) == 1 else f"{low:.1f} to {high:.1f}"
        rows.append((SIDES.index(side), low, name, directions.pop().lower(), len(members), side,
                     ", ".join(layers), span))

    rows.sort()
    lines = [
        f".. Generated by scripts/pin_table.py from the routed DEF ({args.design}) with make pin-table.",
        "",
        ".. list-table:: Pins",
        "   :header-rows: 1",
        "",
        "   * - Pins",
        "     - Direction",
        "     - Count",
        "     - Side",
        "     - Layer",
        "     - Position along the side (um)",
    ]
    for _, _, name, direction, count, side, layers, span in rows:
        lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {count}", f"     - {side}",
                  f"     - {layers}", f"     - {span}"]
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} pins in {len(rows)} groups")


if __name__ == "__main__":
    main()
