#!/usr/bin/env python3
"""Register-to-register distances of the memory self-test paths on a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict, deque


class InputError(Exception):
    pass


# Units by instance name, first match wins. The flag marks units that exist only for the test.
UNITS = [
    ("register bank", r"u_reg_bank\.", False),
    ("control", r"u_mbist_control\.", True),
    ("record", r"u_mbist_record\.", True),
    ("first delay-line stage", r"u_line_stage\.", True),
    ("expected-word stages", r"u_line_check_stage\.", True),
    ("first bank stage", r"u_bank_stage\.stage\[0\]", True),
    ("second bank stage", r"u_bank_stage\.stage\[1\]", True),
    ("second delay-line stage", r"u_canceller\.u_delay_line\.u_bist_stage\.", True),
    ("capture enables", r"u_canceller\.u_delay_line\.u_capture_stage\.", True),
    ("per-compare stages", r"u_canceller\.u_delay_line\.g_compare\[\d+\]\.u_bank_check_stage\.", True),
    ("delay-line compares", r"u_canceller\.u_delay_line\.g_compare\[\d+\]\.u_compare\.", True),
    ("2P macros", r"u_canceller\.u_delay_line\.u_delay_ram\.g_bank\[\d+\]\.u_macro$", False),
    ("capture registers", r"u_canceller\.u_delay_line\.u_delay_ram\.g_bank\[\d+\]\.captured\[", False),
    ("canceller", r"u_canceller\.", False),
    ("third bank stage", r"u_accumulator_ctrl\.g_bank\[\d+\]\.u_bist_stage\.", True),
    ("bank check stages", r"u_accumulator_ctrl\.g_bank\[\d+\]\.u_check_stage\.", True),
    ("bank compares", r"u_accumulator_ctrl\.g_bank\[\d+\]\.u_compare\.", True),
    ("1P banks", r"u_accumulator_ctrl\.g_bank\[\d+\]\.u_ram\.u_bank$", False),
    ("bank read registers", r"u_accumulator_ctrl\.g_bank\[\d+\]\.u_ram\.rdata\[", False),
    ("accumulator controller", r"u_accumulator_ctrl\.", False),
]

CANCELLER_UNITS = ["second delay-line stage", "capture enables", "per-compare stages", "delay-line compares",
                   "2P macros", "capture registers", "canceller"]

# Rows of the plan's table: title, launching units, reached units
ROWS = [
    ("Register bank to control (start, select, injection)", ["register bank"], ["control"]),
    ("Control to the first delay-line stage", ["control"], ["first delay-line stage"]),
    ("First to second delay-line stage", ["first delay-line stage"], ["second delay-line stage"]),
    ("Second stage to the BIST pins of the eight 2P macros", ["second delay-line stage"], ["2P macros"]),
    ("Second stage to the capture enables", ["second delay-line stage"], ["capture enables"]),
    ("``B_DOUT`` to the capture registers (shared with the function)", ["2P macros"], ["capture registers"]),
    ("Capture registers to the delay-line compares", ["capture registers"], ["delay-line compares"]),
    ("Expected-word stages to the per-compare stages", ["expected-word stages"], ["per-compare stages"]),
    ("Per-compare stages to the compares", ["per-compare stages"], ["delay-line compares"]),
    ("Delay-line compares to the record", ["delay-line compares"], ["record"]),
    ("Control to the first bank stage", ["control"], ["first bank stage"]),
    ("Second bank stage to the third, beside each bank's compare", ["second bank stage"], ["third bank stage"]),
    ("Third bank stage to the BIST pins of the two 1P banks", ["third bank stage"], ["1P banks"]),
    ("``A_DOUT`` to the bank read registers (shared with the function)", ["1P banks"], ["bank read registers"]),
    ("Bank read registers to the bank compares", ["bank read registers"], ["bank compares"]),
    ("Bank compares to the record", ["bank compares"], ["record"]),
    ("Record to the register bank's read data", ["record"], ["register bank"]),
    ("Control to the canceller (hand-over and stage enables)", ["control"], CANCELLER_UNITS),
]

# Register groups whose centres the plan gives, each bank on its own
CENTRES = [
    ("Register bank", r"u_reg_bank\."),
    ("Control and sequencers", r"u_mbist_control\."),
    ("First delay-line stage", r"u_line_stage\."),
    ("Second delay-line stage", r"u_canceller\.u_delay_line\.u_bist_stage\."),
    ("Capture enables", r"u_canceller\.u_delay_line\.u_capture_stage\."),
    ("Expected-word stages", r"u_line_check_stage\."),
    ("Per-compare stages", r"u_canceller\.u_delay_line\.g_compare\[\d+\]\.u_bank_check_stage\."),
    ("Delay-line compares", r"u_canceller\.u_delay_line\.g_compare\[\d+\]\.u_compare\."),
    ("Read select", r"u_canceller\.u_delay_line\.u_delay_ram\.rd_data"),
    ("First bank stage", r"u_bank_stage\.stage\[0\]"),
    ("Second bank stage", r"u_bank_stage\.stage\[1\]"),
    ("Third bank stage, bank 0", r"u_accumulator_ctrl\.g_bank\[0\]\.u_bist_stage\."),
    ("Third bank stage, bank 1", r"u_accumulator_ctrl\.g_bank\[1\]\.u_bist_stage\."),
    ("Check stage and compare, bank 0", r"u_accumulator_ctrl\.g_bank\[0\]\.u_(check_stage|compare)\."),
    ("Check stage and compare, bank 1", r"u_accumulator_ctrl\.g_bank\[1\]\.u_(check_stage|compare)\."),
    ("Failure record", r"u_mbist_record\."),
]

SCAN_PINS = {"SCD", "SCE"}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Masters with their size, class and pins (direction and shape centre in um)."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            master = pin = None
            in_port = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif pin is None:
                    if key == "CLASS":
                        master["class"] = words[1]
                    elif key == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = {"direction": "", "use": "SIGNAL", "box": None}
                        master["pins"][words[1]] = pin
                        pin_name = words[1]
                    elif key == "END" and len(words) > 1 and words[1] == master["name"]:
                        master = None
                else:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1].rstrip(";")
                    elif key == "PORT":
                        in_port = True
                    elif key == "RECT" and in_port:
                        x1, y1, x2, y2 = (float(value) for value in words[1:5])
                        box = pin["box"]
                        if box is None:
                            pin["box"] = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                        else:
                            pin["box"] = [min(box[0], x1, x2), min(box[1], y1, y2),
                                          max(box[2], x1, x2), max(box[3], y1, y2)]
                    elif key == "END" and len(words) > 1 and words[1] == pin_name:
                        pin = None
                        in_port = False
                    elif key == "END":
                        in_port = False
    return masters


def def_statements(lines, end_marker):
    """Statements of one DEF section, each as a list of words, up to its END line."""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end_marker):
            if words:
                raise InputError(f"unterminated statement before '{end_marker}'")
            return
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = []
    raise InputError(f"'{end_marker}' missing")


def read_def(path):
    components = {}
    nets = {}
    units_per_micron = None
    counts = {}
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units_per_micron = float(words[3])
            elif words[0] == "COMPONENTS":
                counts["COMPONENTS"] = int(words[1])
                for statement in def_statements(lines, "END COMPONENTS"):
                    name, master = statement[1], statement[2]
                    placement = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED"):
                            placement = (float(statement[index + 2]), float(statement[index + 3]),
                                         statement[index + 5])
                    if placement is None:
                        raise InputError(f"instance {unescape(name)} is not placed")
                    components[name] = (master, placement)
            elif words[0] == "NETS":
                counts["NETS"] = int(words[1])
                for statement in def_statements(lines, "END NETS"):
                    name = statement[1]
                    connections = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        connections.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    nets[name] = connections
    if units_per_micron is None:
        raise InputError("no UNITS DISTANCE MICRONS line")
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in counts:
            raise InputError(f"no {section} section")
        if counts[section] != found:
            raise InputError(f"{section} declares {counts[section]} entries but holds {found}")
    return components, nets, units_per_micron


def pin_location(component, pin, masters, units_per_micron):
    """Pin shape centre in um, with the instance orientation applied."""
    master_name, (x, y, orientation) = component
    master = masters[master_name]
    width, height = master["size"]
    box = master["pins"][pin]["box"]
    px = (box[0] + box[2]) / 2
    py = (box[1] + box[3]) / 2
    local = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px),
    }[orientation]
    return x / units_per_micron + local[0], y / units_per_micron + local[1]


def classify_master(master):
    pins = master["pins"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
    if master["class"].startswith("BLOCK"):
        return "macro", [pin for pin in outputs if "DOUT" in pin], \
            [pin for pin in inputs if not pin.endswith("CLK")]
    if "GCLK" in outputs:
        return "clock gate", [], ["GATE"]
    if "CLK" in inputs or "GATE" in inputs or "GATE_N" in inputs:
        return "register", outputs, [pin for pin in inputs
                                     if pin not in SCAN_PINS and pin not in ("CLK", "GATE", "GATE_N")]
    return "logic", outputs, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--output", help="RST file to write (default: standard output)")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        components, nets, units_per_micron = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        raise InputError(str(error))

    # Masters, units and pin roles
    kinds = {}
    for master_name in {master for master, _ in components.values()}:
        if master_name not in masters:
            users = sorted(name for name, (master, _) in components.items() if master == master_name)
            raise InputError(f"master {master_name} of instance {unescape(users[0])} is in none of the LEFs")
        kinds[master_name] = classify_master(masters[master_name])

    patterns = [(name, re.compile(pattern), test_only) for name, pattern, test_only in UNITS]
    unit_of = {}
    for instance in components:
        plain = unescape(instance)
        for name, pattern, _ in patterns:
            if pattern.match(plain):
                unit_of[instance] = name
                break
    test_units = {name for name, _, test_only in UNITS if test_only}

    # Connectivity
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in components:
                raise InputError(f"net {unescape(net)} names instance {unescape(instance)}, which is not placed")
            net_of[(instance, pin)] = net

    # Every input of a test register or a BIST input of a macro must be on a net
    for instance, unit in unit_of.items():
        kind, _, endpoints = kinds[components[instance][0]]
        if kind == "macro":
            endpoints = [pin for pin in endpoints if "_BIST_" in pin]
        elif unit not in test_units:
            continue
        for pin in endpoints:
            if (instance, pin) not in net_of:
                raise InputError(f"pin {pin} of {unescape(instance)} is on no net")

    # Trace forward from every launching pin of a unit through logic
    pairs = defaultdict(list)
    for instance, unit in unit_of.items():
        component = components[instance]
        kind, launches, _ = kinds[component[0]]
        if kind not in ("register", "macro"):
            continue
        for launch_pin in launches:
            start_net = net_of.get((instance, launch_pin))
            if start_net is None:
                continue
            launch_point = pin_location(component, launch_pin, masters, units_per_micron)
            seen_nets = {start_net}
            reached = set()
            queue = deque([start_net])
            while queue:
                for sink, sink_pin in nets[queue.popleft()]:
                    if sink == "PIN" or (sink == instance and sink_pin == launch_pin):
                        continue
                    sink_kind, outputs, endpoints = kinds[components[sink][0]]
                    if sink_kind == "logic":
                        if sink_pin in endpoints:
                            for output in outputs:
                                next_net = net_of.get((sink, output))
                                if next_net is not None and next_net not in seen_nets:
                                    seen_nets.add(next_net)
                                    queue.append(next_net)
                    elif sink_pin in endpoints:
                        reached.add((sink, sink_pin))
            for sink, sink_pin in reached:
                sink_unit = unit_of.get(sink)
                if sink_unit is None:
                    continue
                if kinds[components[sink][0]][0] == "macro" and "_BIST_" not in sink_pin:
                    sink_unit += " (functional pins)"
                point = pin_location(components[sink], sink_pin, masters, units_per_micron)
                distance = abs(point[0] - launch_point[0]) + abs(point[1] - launch_point[1])
                pairs[(unit, sink_unit)].append(distance)

    # Rows, then the pairs that touch a test unit but fall in no row
    table = []
    used = set()
    for title, launch_units, reached_units in ROWS:
        distances = []
        for launch_unit in launch_units:
            for reached_unit in reached_units:
                distances.extend(pairs.get((launch_unit, reached_unit), []))
                used.add((launch_unit, reached_unit))
        if not distances:
            raise InputError(f"row '{title}' matched no pin pair")
        table.append((title, distances))
    unmatched = sorted(key for key in pairs if key not in used and (key[0] in test_units or key[1] in test_units))

    lines = [
        ".. list-table:: BIST paths, register to register (placed)",
        "   :header-rows: 1",
        "",
        "   * - Path",
        "     - Pin pairs",
        "     - Mean (mm)",
        "     - Longest (mm)",
    ]
    for title, distances in table:
        lines += [f"   * - {title}",
                  f"     - {len(distances):,}",
                  f"     - {sum(distances) / len(distances) / 1000:.2f}",
                  f"     - {max(distances) / 1000:.2f}"]
    if unmatched:
        lines += ["", "Pairs in no row:", ""]
        for launch_unit, reached_unit in unmatched:
            distances = pairs[(launch_unit, reached_unit)]
            lines.append(f"- {launch_unit} to {reached_unit}: {len(distances):,} pairs, "
                         f"mean {sum(distances) / len(distances) / 1000:.2f} mm, "
                         f"longest {max(distances) / 1000:.2f} mm")

    # Centres of register groups, from the middle of each flip-flop's outline
    lines += [
        "",
        ".. list-table:: Register centres (placed)",
        "   :header-rows: 1",
        "",
        "   * - Registers",
        "     - Flip-flops",
        "     - Centre (um)",
        "     - x range (um)",
        "     - y range (um)",
    ]
    for title, pattern in CENTRES:
        expression = re.compile(pattern)
        points = []
        for instance, (master_name, (x, y, _)) in components.items():
            if kinds[master_name][0] == "register" and expression.match(unescape(instance)):
                width, height = masters[master_name]["size"]
                points.append((x / units_per_micron + width / 2, y / units_per_micron + height / 2))
        if not points:
            raise InputError(f"register group '{title}' matched no flip-flop")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lines += [f"   * - {title}",
                  f"     - {len(points):,}",
                  f"     - ({sum(xs) / len(xs):,.0f}, {sum(ys) / len(ys):,.0f})",
                  f"     - {min(xs):,.0f} to {max(xs):,.0f}",
                  f"     - {min(ys):,.0f} to {max(ys):,.0f}"]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"bist_distances: {error}", file=sys.stderr)
        sys.exit(1)
