#!/usr/bin/env python3
"""Scan chains of the stitched netlist for the shift simulation, and its verdict."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import Netlist, NetlistError, read_stitch_report, trace_chain  # noqa: E402


def prepare(arguments):
    lengths = read_stitch_report(arguments.report, arguments.chains)
    lines = []
    inversions = [0] * arguments.chains
    failed = False
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        netlist = None
        lines.append(f"FAIL structure netlist not read: {error}")
        failed = True

    chained = set()
    if netlist is not None:
        for chain in range(arguments.chains):
            try:
                flops, inverted = trace_chain(netlist, chain)
            except NetlistError as error:
                lines.append(f"FAIL trace chain {chain}: {error}")
                failed = True
                continue
            chained.update(flops)
            inversions[chain] = int(inverted)
            verdict = "PASS" if len(flops) == lengths[chain] else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{verdict} trace chain {chain} report {lengths[chain]} netlist {len(flops)}"
                         f"{' inverted' if inverted else ''}")

        # Flops with a used output must all be in a chain; spares have none
        scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
        loose = [name for name in scan_flops if name not in chained
                 and netlist.loads.get(netlist.root(netlist.pins[name].get("Q", "")), [])]
        plain = [name for name in netlist.cells
                 if re.match(r"^(sg13g2_df|sky130_fd_sc_hd__df)", netlist.cells[name])]
        lines.append(f"INFO flops scan {len(scan_flops)} chained {len(chained)} "
                     f"unused {len(scan_flops) - len(chained) - len(loose)}")
        for name in loose[:20]:
            lines.append(f"FAIL unchained flop {name}")
        for name in plain[:20]:
            lines.append(f"FAIL flop without scan {name}")
        failed |= bool(loose) or bool(plain)
        if len(loose) > 20 or len(plain) > 20:
            lines.append(f"FAIL {len(loose)} unchained and {len(plain)} unscanned flops in all")

    lines.append("STRUCTURE FAIL" if failed else "STRUCTURE PASS")
    Path(arguments.structure).write_text("\n".join(lines) + "\n")
    plusargs = [f"+chain_length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+chain_inverted{chain}={inverted}" for chain, inverted in enumerate(inversions)]
    Path(arguments.plusargs).write_text(" ".join(plusargs) + "\n")
    print("\n".join(lines))
    return 0


def judge(arguments):
    problems = []
    structure = Path(arguments.structure)
    if not structure.exists():
        problems.append("no structure report")
    else:
        print(structure.read_text(), end="")
        if "STRUCTURE PASS" not in structure.read_text().splitlines():
            problems.append("chain structure does not match the stitch report")

    log = Path(arguments.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    if not text:
        problems.append(f"no simulation log {log}")
    if arguments.status != 0:
        problems.append(f"simulator exit status {arguments.status}" +
                        (" (time-out)" if arguments.status == 124 else ""))
    results = re.findall(r"^SCAN chain (\d+) length (\d+) observed (-?\d+) errors (\d+)", text, re.M)
    for line in re.findall(r"^SCAN chain .*$", text, re.M):
        print(line)
    if len(results) != arguments.chains:
        problems.append(f"simulation reported {len(results)} of {arguments.chains} chains")
    for chain, length, observed, errors in results:
        if int(errors) != 0 or int(observed) != int(length):
            problems.append(f"chain {chain}: {errors} wrong bits, marker after {observed} shifts, expected {length}")
    lines = text.splitlines()
    if "SCAN PASS" not in lines or "SCAN FAIL" in lines:
        problems.append("simulation did not end with SCAN PASS")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("scan shift check: FAIL")
        return 1
    print(f"scan shift check: PASS, {len(results)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser(
        "prepare", help="chain lengths from the stitch report, traced in the netlist as well")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--report", required=True)
    prepare_parser.add_argument("--chains", type=int, required=True)
    prepare_parser.add_argument("--plusargs", required=True)
    prepare_parser.add_argument("--structure", required=True)
    judge_parser = commands.add_parser("judge", help="verdict from the structure report and the log")
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--status", type=int, required=True)
    judge_parser.add_argument("--chains", type=int, required=True)
    judge_parser.add_argument("--structure", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (OSError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
