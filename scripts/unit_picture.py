"""Placement picture coloured by unit, with cell counts and the lengths of the links between units."""

import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNIT_NAMES = [
    (r"u_canceller\.u_delay_line\.", "delay"),
    (r"u_canceller\.u_sign_line\.", "sign"),
    # The canceller splits at the replay read: input, integrator, queue and replay control ahead of it,
    # the read pipeline, trackers with the subtract, output register and events behind it
    (r"u_canceller\.(in_|u_symbol_integrator\.|u_descriptor_queue\.|read_ptr|remaining|run_)", "front"),
    (r"u_canceller\.", "back"),
    (r"u_chip_timing_loop\.", "loop"),
    (r"u_lane_array\.u_broadcast\.", "broadcast"),
    (r"u_lane_array\.", "lanes"),
    (r"u_acq_sequencer\.", "sequencer"),
    (r"u_accumulator_ctrl\.", "accumulator"),
    (r"u_result_arbiter\.", "results"),
    (r"u_(ring_node|reg_bank)\.", "ring"),
    (r"(clkbuf_|clock_root_buffer|sram_clock_buffer_|reset_tree_|scan_enable_buffer_|scan_out_gate_"
     r"|u_core_reset_sync\.|u_ring_reset_sync\.)", "trees"),
    (r"(rebuffer|fanout|hold|max_cap|load_slew|input|output)\d+$", "repair"),
    (r"ANTENNA_\d+$", "repair"),
    (r"spare_", "spares"),
    # Synthesized cells carry no hierarchy and take their unit from their connections
    (r"(_\d+_|clockgate\$_\d+|remap\d+)$", None),
]

# Legend order, label and colour
UNITS = [
    ("front", "Canceller front", 0x1F4FD0),
    ("delay", "Delay line", 0x00B8C8),
    ("sign", "Sign line", 0x8040C0),
    ("back", "Canceller back", 0xF070C0),
    ("loop", "Chip-timing loop", 0xD02020),
    ("broadcast", "Sample broadcast", 0xFF8000),
    ("lanes", "Lanes", 0xF0D000),
    ("sequencer", "Sequencer", 0x905020),
    ("accumulator", "Accumulator", 0x30B030),
    ("results", "Result arbiter", 0x005000),
    ("ring", "Ring node, registers", 0x202060),
    ("trees", "Clock, reset, scan trees", 0x404040),
    ("repair", "Repair and hold buffers, diodes", 0x8C8C8C),
    ("spares", "Spares", 0xB8B8B8),
    ("fill", "Fill", 0xECECEC),
    ("unassigned", "Reaching no unit", 0x000000),
]
LOGIC_UNITS = [key for key, _, _ in UNITS if key not in ("trees", "repair", "spares", "fill", "unassigned")]

# Pins that carry no data of the unit: clocks, resets and the scan path
SKIPPED_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}

# Unit pairs whose links are measured, driver first
LINKS = [
    ("front", "delay_macros"), ("delay", "delay_macros"), ("delay_macros", "delay"), ("front", "delay"),
    ("front", "sign"), ("delay", "back"), ("sign", "back"), ("front", "back"),
    ("back", "loop"), ("back", "broadcast"), ("loop", "broadcast"), ("broadcast", "lanes"),
    ("sequencer", "broadcast"), ("lanes", "accumulator"), ("sequencer", "accumulator"),
    ("accumulator", "accumulator_macros"), ("accumulator_macros", "accumulator"),
    ("accumulator", "results"), ("loop", "results"), ("ring", "results"), ("ring", "loop"),
    ("ring", "front"), ("ring", "sequencer"),
]


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "outputs": set(), "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                    corners = [float(word) for word in words[1:5]]
                    masters[name]["pins"][pin] = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    """Die, components and the pin connections of every signal net."""
    scale = None
    die = None
    components = {}
    nets = []
    section = None
    current = None
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    words = stripped.split()
                    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                    if not match:
                        fail(f"unplaced or unparsed component: {stripped[:80]}")
                    components[words[1].replace("\\", "")] = (words[2], int(match.group(2)), int(match.group(3)),
                                                             match.group(4))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = {"name": stripped.split()[1], "pins": [], "open": True}
                    nets.append(current)
                    stripped = stripped[len(current["name"]) + 2:]
                if current is None or not current["open"]:
                    continue
                text = stripped.split("+")[0].split(";")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    current["pins"].append((inst.replace("\\", ""), pin))
                if "+" in stripped or ";" in stripped:
                    current["open"] = False
    if scale is None or die is None or not components or not nets:
        fail(f"{path}: no units, die area, components or nets")
    return scale, die, components, nets


def name_unit(name, master, masters):
    if masters[master]["class"].startswith("CORE SPACER") or name.startswith("FILLER"):
        return "fill"
    for pattern, unit in UNIT_NAMES:
        if re.match(pattern, name):
            return unit
    fail(f"no unit for instance {name}")


def assign_units(components, nets, masters):
    """Named cells by prefix; the synthesized ones take the unit of the registers they feed."""
    units = {name: name_unit(name, master, masters) for name, (master, *_) in components.items()}
    logic = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, net in enumerate(nets):
        for inst, pin in net["pins"]:
            if inst == "PIN" or inst not in components:
                continue
            if pin in masters[components[inst][0]]["outputs"]:
                drivers[index] = (inst, pin)
            elif pin not in SKIPPED_PINS:
                sinks[index].append((inst, pin))
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for index, (driver, _) in drivers.items():
        outputs[driver].append(index)
        for sink, _ in sinks[index]:
            inputs[sink].append(index)

    for name, unit in units.items():
        if unit in LOGIC_UNITS:
            logic[name] = unit
    transit = {name for name, unit in units.items() if unit in ("repair", None)}

    # Backwards from the labelled cells, one level of logic at a time, by majority of the loads
    frontier = set(logic)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for index in inputs[name]:
                driver = drivers.get(index, (None, None))[0]
                if driver in transit and driver not in logic:
                    votes[driver][logic[name]] += 1
        for name, counter in votes.items():
            logic[name] = max(sorted(counter), key=counter.get)
        frontier = set(votes)

    # What feeds no register takes the unit of its drivers
    frontier = set(logic)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for index in outputs[name]:
                for sink, _ in sinks[index]:
                    if sink in transit and sink not in logic:
                        votes[sink][logic[name]] += 1
        for name, counter in votes.items():
            logic[name] = max(sorted(counter), key=counter.get)
        frontier = set(votes)

    for name in transit:
        if units[name] is None:
            units[name] = logic.get(name, "unassigned")
    return units, logic, drivers, sinks, outputs


def cell_box(master, x, y, orientation, masters):
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def link_lengths(components, units, logic, drivers, sinks, outputs, masters, scale):
    """Driver to load distances between units, through repair buffers."""
    def position(name, pin):
        master, x, y, orientation = components[name]
        x0, y0, width, height = cell_box(master, x, y, orientation, masters)
        x0 /= scale
        y0 /= scale
        if pin not in masters[master]["pins"] or orientation not in ("N", "S", "FN", "FS"):
            return x0 + width / 2, y0 + height / 2
        pin_x, pin_y = masters[master]["pins"][pin]
        if orientation in ("S", "FN"):
            pin_x = width - pin_x
        if orientation in ("S", "FS"):
            pin_y = height - pin_y
        return x0 + pin_x, y0 + pin_y

    # Macros count apart from the logic of their unit
    def link_unit(name):
        unit = logic.get(name)
        if unit and masters[components[name][0]]["class"].startswith("BLOCK"):
            return unit + "_macros"
        return unit

    lengths = collections.defaultdict(list)
    for index, (driver, driver_pin) in drivers.items():
        source = link_unit(driver)
        if source is None or units[driver] == "repair":
            continue
        start = position(driver, driver_pin)
        pending = list(sinks[index])
        seen = set()
        while pending:
            sink, sink_pin = pending.pop()
            if sink in seen:
                continue
            seen.add(sink)
            if units[sink] == "repair":
                for following in outputs[sink]:
                    pending.extend(sinks[following])
                continue
            target = link_unit(sink)
            if target is None or target == source:
                continue
            end = position(sink, sink_pin)
            lengths[(source, target)].append(abs(start[0] - end[0]) + abs(start[1] - end[1]))
    return lengths


def draw(path, width, die, components, units, masters, scale):
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(UNITS)}
    macro_layers = {key: layout.layer(index + 1, 1) for index, (key, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)

    for name, (master, x, y, orientation) in components.items():
        x0, y0, cell_width, cell_height = cell_box(master, x, y, orientation, masters)
        box = db.Box(x0, y0, x0 + round(cell_width * scale), y0 + round(cell_height * scale))
        unit = units[name]
        if unit not in layers:
            fail(f"{name} is left without a unit")
        if masters[master]["class"].startswith("BLOCK"):
            top.shapes(macro_layers[unit]).insert(box)
        else:
            top.shapes(layers[unit]).insert(box)
    x0, y0, x1, y1 = die
    top.shapes(outline).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1),
                                        db.Point(x0, y0)], round(4 * scale)))

    # Legend, east of the die
    generator = db.TextGenerator.default_generator()
    size = (y1 - y0) / len(UNITS) * 0.62
    step = (y1 - y0) / len(UNITS)
    left = x1 + 0.04 * (x1 - x0)
    letter_height = generator.text("X", layout.dbu).bbox().height()
    for index, (key, label, _) in enumerate(UNITS):
        row = y1 - (index + 1) * step + (step - size) / 2
        top.shapes(layers[key]).insert(db.Box(round(left), round(row), round(left + size), round(row + size)))
        letters = generator.text(label.upper(), layout.dbu).transformed(db.ICplxTrans(0.6 * size / letter_height))
        top.shapes(text).insert(letters.moved(round(left + 1.5 * size), round(row + 0.2 * size)))

    # Scale bar under the south-west corner, a round length near a quarter of the die width
    die_width = (x1 - x0) / scale
    bar = 10 ** math.floor(math.log10(die_width / 4))
    bar *= 5 if 5 * bar <= die_width / 4 else 2 if 2 * bar <= die_width / 4 else 1
    bar_y = y0 - 0.6 * step
    thickness = 0.06 * step
    tick = 0.25 * step
    top.shapes(outline).insert(db.Box(x0, round(bar_y - thickness / 2), x0 + round(bar * scale),
                                      round(bar_y + thickness / 2)))
    for end in (x0, x0 + round(bar * scale)):
        top.shapes(outline).insert(db.Box(round(end - thickness / 2), round(bar_y - tick),
                                          round(end + thickness / 2), round(bar_y + tick)))
    letters = generator.text(f"{bar} UM", layout.dbu).transformed(db.ICplxTrans(0.6 * size / letter_height))
    top.shapes(text).insert(letters.moved(round(x0 + bar * scale + 0.5 * size), round(bar_y - 0.3 * size)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(source, fill, frame, pattern, line=1):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)

    # The view paints later layers over earlier ones, so fill goes first and the units last
    for index, (key, _, colour) in reversed(list(enumerate(UNITS))):
        add_layer(f"{index + 1}/0", colour, colour, 0)
    for index, (key, _, colour) in enumerate(UNITS):
        add_layer(f"{index + 1}/1", colour, 0x000000, 5, 3)
    add_layer("100/0", 0x000000, 0x000000, 0)
    add_layer("101/0", 0x000000, 0x000000, 0)

    view.zoom_box(top.dbbox().enlarged(20.0))
    height = round(width * top.bbox().height() / top.bbox().width())
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    scale, die, components, nets = read_def(args.design)
    for name, (master, *_) in components.items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} of {name}")
    units, logic, drivers, sinks, outputs = assign_units(components, nets, masters)

    # Count and area per unit
    count = collections.Counter()
    area = collections.Counter()
    macro_count = collections.Counter()
    macro_area = collections.Counter()
    x_sum = collections.Counter()
    y_sum = collections.Counter()
    xs = collections.defaultdict(list)
    ys = collections.defaultdict(list)
    for name, (master, x, y, orientation) in components.items():
        x0, y0, cell_width, cell_height = cell_box(master, x, y, orientation, masters)
        cell_area = cell_width * cell_height
        unit = units[name]
        if masters[master]["class"].startswith("BLOCK"):
            macro_count[unit] += 1
            macro_area[unit] += cell_area
            continue
        count[unit] += 1
        area[unit] += cell_area
        centre_x = x0 / scale + cell_width / 2
        centre_y = y0 / scale + cell_height / 2
        x_sum[unit] += centre_x * cell_area
        y_sum[unit] += centre_y * cell_area
        xs[unit].append(centre_x)
        ys[unit].append(centre_y)
    if count["unassigned"]:
        lost = sorted(name for name, unit in units.items() if unit == "unassigned")
        print(f"unit_picture: {len(lost)} cells reach no unit, such as {' '.join(lost[:5])}")

    def percentile(values, fraction):
        values = sorted(values)
        return values[min(len(values) - 1, int(fraction * len(values)))]

    lengths = link_lengths(components, units, logic, drivers, sinks, outputs, masters, scale)
    with open(args.table, "w") as table:
        table.write(f"# {args.design}\n")
        table.write(f"{'unit':<26}{'cells':>8}{'area_um2':>11}{'macros':>7}{'macro_um2':>11}"
                    f"{'centre_x':>10}{'centre_y':>10}{'x10-x90':>14}{'y10-y90':>14}\n")
        for key, label, _ in UNITS:
            if not count[key] and not macro_count[key]:
                continue
            centre = (x_sum[key] / area[key], y_sum[key] / area[key]) if area[key] else (0, 0)
            spread_x = f"{percentile(xs[key], 0.1):.0f}-{percentile(xs[key], 0.9):.0f}" if xs[key] else ""
            spread_y = f"{percentile(ys[key], 0.1):.0f}-{percentile(ys[key], 0.9):.0f}" if ys[key] else ""
            table.write(f"{label:<26}{count[key]:>8}{area[key]:>11.0f}{macro_count[key]:>7}{macro_area[key]:>11.0f}"
                        f"{centre[0]:>10.0f}{centre[1]:>10.0f}{spread_x:>14}{spread_y:>14}\n")
        table.write(f"{'Total':<26}{sum(count.values()):>8}{sum(area.values()):>11.0f}"
                    f"{sum(macro_count.values()):>7}{sum(macro_area.values()):>11.0f}\n")
        table.write("\n# links between units, driver to load through repair buffers, Manhattan um\n")
        table.write(f"{'from':<20}{'to':<20}{'links':>8}{'mean':>8}{'p90':>8}{'max':>8}\n")
        for source, target in LINKS:
            values = lengths.get((source, target))
            if not values:
                table.write(f"{source:<20}{target:<20}{0:>8}\n")
                continue
            table.write(f"{source:<20}{target:<20}{len(values):>8}{sum(values) / len(values):>8.0f}"
                        f"{percentile(values, 0.9):>8.0f}{max(values):>8.0f}\n")

    draw(args.picture, args.width, die, components, units, masters, scale)


if __name__ == "__main__":
    main()
