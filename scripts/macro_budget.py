#!/usr/bin/env python3
"""SRAM clock lead budget per macro class and corner, from the kit's Liberty, as reStructuredText."""

import argparse
import os
import re
import sys

PERIOD_NS = 6.6
SETUP_UNCERTAINTY_NS = 0.25
HOLD_UNCERTAINTY_NS = 0.05
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
# Operating point: clock slew at the tree's limit, data slew of a buffered net, one flop and a
# short wire on each read data bit
CLOCK_SLEW_NS = 0.15
DATA_SLEW_NS = 0.2
READ_LOAD_PF = 0.010
# Wire and slew from the macro pin to its capture register, and the capture register itself
READ_WIRE_NS = 0.10
CAPTURE_FLOP = "sg13g2_sdfrbpq_1"

# The self-test writes the 2P macro on port A and reads it on port B, as the function does. Its
# inputs are timed against the BIST clocks, which the clock tree puts on the same early net as
# A_CLK and B_CLK, so they see the same lead.
CLASSES = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": {"clock": "B_CLK", "read": "B_DOUT",
                                        "inputs": ["B_ADDR", "B_MEN", "B_REN", "A_ADDR", "A_MEN", "A_WEN", "A_DIN"],
                                        "bist_inputs": ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_WEN", "A_BIST_MEN",
                                                        "B_BIST_ADDR", "B_BIST_REN", "B_BIST_MEN"],
                                        "bist_enables": ["A_BIST_EN", "B_BIST_EN"]},
    "RM_IHPSG13_1P_256x64_c2_bm_bist": {"clock": "A_CLK", "read": "A_DOUT",
                                        "inputs": ["A_ADDR", "A_MEN", "A_WEN", "A_REN", "A_DIN"],
                                        "bist_inputs": ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_WEN", "A_BIST_REN",
                                                        "A_BIST_MEN"],
                                        "bist_enables": ["A_BIST_EN"]},
}
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C")}


def body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def table(group, kind):
    match = re.search(kind + r"\s*\(\s*\"?(\w*)\"?\s*\)\s*\{", group)
    if not match:
        return None
    content = body(group, match.end() - 1)
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content)
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
    return (numbers(index_1.group(1)) if index_1 else None, numbers(index_2.group(1)) if index_2 else None, values)


def lookup(found, x, y):
    """Bilinear interpolation in a Liberty table, clamped to its index."""
    index_1, index_2, values = found
    if index_2 is None:
        index_2, y = [0.0], 0.0
    columns = len(index_2)

    def position(index, value):
        value = min(max(value, index[0]), index[-1])
        for number in range(len(index) - 1):
            if value <= index[number + 1]:
                span = index[number + 1] - index[number]
                return number, (value - index[number]) / span if span else 0.0
        return len(index) - 1, 0.0

    row, row_fraction = position(index_1, x)
    column, column_fraction = position(index_2, y)
    row_next = min(row + 1, len(index_1) - 1)
    column_next = min(column + 1, columns - 1)

    def value(r, c):
        return values[r * columns + c]

    top = value(row, column) * (1 - column_fraction) + value(row, column_next) * column_fraction
    bottom = value(row_next, column) * (1 - column_fraction) + value(row_next, column_next) * column_fraction
    return top * (1 - row_fraction) + bottom * row_fraction


def timing_groups(text, pin):
    match = re.search(r"\n\s*(?:pin|bus)\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin, text)
    if not match:
        raise SystemExit(f"no pin {pin}")
    content = body(text, match.end() - 1)
    groups = []
    for found in re.finditer(r"timing\s*\(\s*\)\s*\{", content):
        group = body(content, found.end() - 1)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
        groups.append((kind.group(1) if kind else "combinational", group))
    return groups


def worst(text, pin, kind, first, second, pick):
    results = []
    for timing_type, group in timing_groups(text, pin):
        if timing_type != kind:
            continue
        for edge in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            found = table(group, edge)
            if found:
                results.append(lookup(found, first, second))
    if not results:
        raise SystemExit(f"no {kind} arc on {pin}")
    return pick(results)


def cell_text(text, cell):
    match = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % cell, text)
    if not match:
        raise SystemExit(f"no cell {cell}")
    return body(text, match.end() - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--cell-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--lead", action="append", default=[], metavar="MACRO=NS",
                        help="chosen lead at the slow corner, as in SRAM_CLOCK_LEAD")
    parser.add_argument("--fast-ratio", type=float, default=0.47,
                        help="fast-corner clock arrival over the slow one")
    arguments = parser.parse_args()
    leads = dict(item.split("=") for item in arguments.lead)

    for macro, pins in CLASSES.items():
        if macro not in leads:
            sys.exit(f"no --lead for {macro}")
        lead_slow = float(leads[macro])
        print(macro)
        print("~" * len(macro))
        print()
        rows = []
        for corner, (sram_corner, cell_corner) in CORNERS.items():
            sram = open(os.path.join(arguments.sram_lib, f"{macro}_{sram_corner}.lib")).read()
            cells = cell_text(open(os.path.join(arguments.cell_lib, f"sg13g2_stdcell_{cell_corner}.lib")).read(),
                              CAPTURE_FLOP)
            lead = lead_slow if corner == "slow" else lead_slow * arguments.fast_ratio
            access = worst(sram, pins["read"], "rising_edge", CLOCK_SLEW_NS, READ_LOAD_PF, max)
            access_min = worst(sram, pins["read"], "rising_edge", CLOCK_SLEW_NS, READ_LOAD_PF, min)
            flop_setup = worst(cells, "D", "setup_rising", DATA_SLEW_NS, CLOCK_SLEW_NS, max)
            flop_hold = worst(cells, "D", "hold_rising", DATA_SLEW_NS, CLOCK_SLEW_NS, max)
            input_setup = max(worst(sram, pin, "setup_rising", CLOCK_SLEW_NS, DATA_SLEW_NS, max)
                              for pin in pins["inputs"])
            input_hold = max(worst(sram, pin, "hold_rising", CLOCK_SLEW_NS, DATA_SLEW_NS, max)
                             for pin in pins["inputs"])
            bist_setup = max(worst(sram, pin, "setup_rising", CLOCK_SLEW_NS, DATA_SLEW_NS, max)
                             for pin in pins["bist_inputs"])
            bist_hold = max(worst(sram, pin, "hold_rising", CLOCK_SLEW_NS, DATA_SLEW_NS, max)
                            for pin in pins["bist_inputs"])

            # BIST_EN is checked by no arc, so its rule of an idle cycle on each side of a change
            # is held in the RTL. An arc in a later Liberty would need a line of its own here.
            for pin in pins["bist_enables"]:
                if timing_groups(sram, pin):
                    sys.exit(f"{macro} {sram_corner}: {pin} has timing arcs")
            if corner == "slow":
                read_arrival = access * LATE_DERATE + READ_WIRE_NS
                read_slack = PERIOD_NS + lead - SETUP_UNCERTAINTY_NS - flop_setup - read_arrival
                lead_needed = lead - read_slack
                address_budget = PERIOD_NS - lead - SETUP_UNCERTAINTY_NS - input_setup
                rows.append((corner, "read: clock to output, derated, and wire", f"{read_arrival:.2f}"))
                rows.append((corner, "read: capture setup and uncertainty", f"{flop_setup + SETUP_UNCERTAINTY_NS:.2f}"))
                rows.append((corner, "read: lead needed for zero slack", f"{lead_needed:.2f}"))
                rows.append((corner, "lead chosen", f"{lead:.2f}"))
                rows.append((corner, "read: slack at the chosen lead", f"{read_slack:+.2f}"))
                rows.append((corner, "inputs: worst setup", f"{input_setup:.2f}"))
                rows.append((corner, "inputs: launch and logic budget at the chosen lead", f"{address_budget:.2f}"))
                rows.append((corner, "inputs: worst hold, less the lead", f"{input_hold + HOLD_UNCERTAINTY_NS - lead:+.2f}"))
                bist_budget = PERIOD_NS - lead - SETUP_UNCERTAINTY_NS - bist_setup
                rows.append((corner, "BIST inputs: worst setup", f"{bist_setup:.2f}"))
                rows.append((corner, "BIST inputs: launch and logic budget at the chosen lead", f"{bist_budget:.2f}"))
                rows.append((corner, "BIST inputs: worst hold, less the lead", f"{bist_hold + HOLD_UNCERTAINTY_NS - lead:+.2f}"))
                rows.append((corner, "BIST_EN: setup and hold arcs in the Liberty", "none"))
            else:
                capture_hold = access_min * EARLY_DERATE - lead - flop_hold - HOLD_UNCERTAINTY_NS
                rows.append((corner, "lead (slow lead times the arrival ratio)", f"{lead:.2f}"))
                rows.append((corner, "read: shortest clock to output, derated", f"{access_min * EARLY_DERATE:.2f}"))
                rows.append((corner, "read: capture hold slack at the lead", f"{capture_hold:+.2f}"))
                rows.append((corner, "inputs: worst setup", f"{input_setup:.2f}"))
                rows.append((corner, "inputs: worst hold, less the lead", f"{input_hold + HOLD_UNCERTAINTY_NS - lead:+.2f}"))
                rows.append((corner, "BIST inputs: worst setup", f"{bist_setup:.2f}"))
                rows.append((corner, "BIST inputs: worst hold, less the lead", f"{bist_hold + HOLD_UNCERTAINTY_NS - lead:+.2f}"))
        width = max(len(row[1]) for row in rows)
        print(f"====== {'=' * width} =======")
        print(f"Corner {'Link':{width}s} ns")
        print(f"====== {'=' * width} =======")
        for corner, name, value in rows:
            print(f"{corner:6s} {name:{width}s} {value}")
        print(f"====== {'=' * width} =======")
        print()


if __name__ == "__main__":
    main()
