#!/usr/bin/env python3
"""Where the workload power goes, from a sign-off run's power and activity folders."""

import argparse
import collections
import re
import sys

CLOCK_PERIOD_NS = 6.6
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    sys.exit(f"power_analysis: {message}")


def read_power(path):
    power = {}
    with open(path) as table:
        if table.readline().split("\t")[:2] != ["instance", "cell"]:
            fail(f"{path}: no instance table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line!r}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not power:
        fail(f"{path}: empty")
    return power


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for line in lines:
            found = pattern.match(line.rstrip("\n"))
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(2))
            elif line.startswith("set "):
                fail(f"{path}: unparsed line {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = found.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin.group(1): pin.group(2).strip() for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\").strip()] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_net_capacitance(path):
    names, capacitance = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                capacitance[names.get(name, name)] = float(total)
            elif line.startswith("*") and line[1:2].isdigit() and not capacitance:
                key, value = line.split(maxsplit=1)
                names[key] = value.strip().replace("\\", "")
    if not capacitance:
        fail(f"{path}: no nets")
    return capacitance


def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "SRAM"
    if "lgcp" in cell:
        return "clock gate"
    if "_df" in cell or "_sdf" in cell:
        return "register"
    if name.startswith("clkbuf") or name == "clock_root_buffer" or name.startswith("sram_clock"):
        return "clock buffer"
    return "logic"


def group_name(name):
    name = re.sub(r"\$_.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    power = read_power(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    instances = read_netlist(args.netlist)
    capacitance = read_net_capacitance(f"{args.signoff}/parasitics/typ_1p20V_25C.spef")
    clock_rate = 2e9 / CLOCK_PERIOD_NS
    mw = lambda watts: f"{watts * 1e3:8.2f}"

    # Classes and units
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.Counter())
    total = 0.0
    for name, (cell, internal, switching, leakage, whole) in power.items():
        kind = cell_class(name, cell)
        entry = classes[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += whole
        unit = name.split(".")[0] if name.startswith("u_") else "top level"
        if name.startswith("u_lane_array.g_lane"):
            unit = "u_lane_array (lanes)"
        units[unit][kind] += whole
        total += whole
    print(f"Workload power at typical: {total * 1e3:.2f} mW\n")
    print("class            cells   internal  switching     total (mW)")
    for kind, (count, internal, switching, whole) in sorted(classes.items(), key=lambda item: -item[1][3]):
        print(f"{kind:14s} {count:7d} {mw(internal)}   {mw(switching)}   {mw(whole)}")
    print("\nunit                         total   register  clock gate  logic      SRAM (mW)")
    for unit, kinds in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:26s} {mw(sum(kinds.values()))} {mw(kinds['register'])} {mw(kinds['clock gate'])} "
              f"{mw(kinds['logic'])} {mw(kinds['SRAM'])}")

    # Clock tree by level, from each clock port down through buffers and gates
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    for clock in ("clk", "ring_clk"):
        levels = collections.defaultdict(lambda: [collections.Counter(), 0, 0.0, 0.0, 0.0])
        flops = {}
        pending = [(clock, 0, None)]
        while pending:
            net, level, gate = pending.pop()
            for name, pin in loads[net]:
                cell, pins = instances[name]
                kind = cell_class(name, cell)
                if kind == "clock buffer" or (kind == "logic" and "buf" in cell and pin == "A"):
                    output = pins.get("X")
                    entry = levels[(level, gate is not None)]
                    entry[0][cell] += 1
                    entry[1] += len(loads[output])
                    entry[2] += capacitance.get(output, 0.0)
                    entry[3] += power.get(name, (0, 0, 0, 0, 0))[4]
                    entry[4] += activity.get(f"{name}.X", 0.0) / clock_rate
                    pending.append((output, level + 1, gate))
                elif kind == "clock gate" and pin == "CLK":
                    pending.append((pins["GCLK"], level + 1, name))
                elif kind == "register" and pin == "CLK":
                    flops[name] = gate
        print(f"\nClock tree of {clock}: level, behind a gate, buffers by cell, loads per buffer, "
              "net capacitance, power, clock activity")
        for (level, gated), (cells, fanout, net_cap, whole, rate) in sorted(levels.items()):
            count = sum(cells.values())
            sizes = " ".join(f"{cell.replace('sg13g2_', '')}:{number}" for cell, number in sorted(cells.items()))
            print(f"  {level:2d} {'gated' if gated else 'free ':5s} {count:5d}  {sizes:28s} {fanout / count:5.2f} "
                  f"{net_cap * 1e3:8.1f} fF {whole * 1e3:7.2f} mW {rate / count:5.3f}")
        gated = sum(1 for gate in flops.values() if gate)
        print(f"  registers: {len(flops)}, {gated} behind a clock gate, {len(flops) - gated} on the free tree")

        # Register groups on the free tree, and gated ones whose gate is open most cycles
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, False])
        for name, gate in flops.items():
            edges = activity.get(f"{name}.CLK", 0.0) / 2
            entry = groups[group_name(name)]
            entry[0] += 1
            entry[1] += edges
            entry[2] += activity.get(f"{name}.Q", 0.0)
            entry[3] += power[name][4]
            entry[4] |= gate is not None
        print(f"  register groups of {clock}: bits, gate, clock edges per cycle, cycles with D equal to Q "
              "(bit mean, and the word's lower bound), power")
        rows = [(name, entry) for name, entry in groups.items()
                if not entry[4] or entry[1] / entry[0] > 0.5 * clock_rate / 2]
        for name, (bits, edges, q_toggles, whole, gated) in sorted(rows, key=lambda row: -row[1][3])[:args.top]:
            if edges == 0:
                continue
            bit_hold = 1.0 - q_toggles / edges
            word_hold = max(0.0, 1.0 - q_toggles / (edges / bits))
            print(f"  {name[:64]:64s} {bits:5d} {'gated' if gated else 'free ':5s} "
                  f"{edges / bits / (clock_rate / 2):5.3f} {bit_hold:6.1%} {word_hold:6.1%} {mw(whole)}")

    # Nets by switching power, with the accumulator banks' runs and the SRAMs
    print("\nNets by switching power, clock tree aside (the driving cell's switching figure)")
    nets = sorted(((name, entry) for name, entry in power.items()
                   if cell_class(name, entry[0]) not in ("clock buffer", "clock gate")), key=lambda item: -item[1][2])
    for name, (cell, internal, switching, leakage, whole) in nets[:args.top]:
        print(f"  {name[:70]:70s} {cell:24s} {switching * 1e6:8.1f} uW")
    banks = [(name, entry) for name, entry in power.items()
             if re.match(r"u_accumulator_ctrl\.(bank_addr|bank_wdata|g_bank\[\d+\]\.u_ram\.rdata)", name)]
    bank_switching = sum(entry[2] for _, entry in banks)
    print(f"  accumulator bank address, write data and read data registers: {len(banks)} drivers, "
          f"{bank_switching * 1e3:.2f} mW switching")
    sram = sum(entry[4] for entry in power.values() if entry[0].startswith("RM_"))
    print(f"  SRAMs: {sram * 1e3:.2f} mW, {sram / total:.1%} of the total")


if __name__ == "__main__":
    main()
