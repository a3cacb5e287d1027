"""Judge one mode's hand-off constraints from the log of their timer session, and write its report."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--untimed-inputs", nargs="*", default=[],
                    help="asynchronous inputs of this mode, which set_max_delay bounds alone")
arguments = parser.parse_args()

failures = []

# The SDC stands alone
clocks = set()
propagated = set()
with open(arguments.sdc) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if re.match(r"(source|set|expr|if|foreach|proc)\b", text):
            failures.append(f"{arguments.sdc}:{number} is not plain: {text[:80]}")
        match = re.match(r"create_clock -name (\S+)", text)
        if match:
            clocks.add(match.group(1))
        match = re.match(r"set_propagated_clock \[get_clocks \{(\S+)\}\]", text)
        if match:
            propagated.add(match.group(1))
if not clocks:
    failures.append(f"{arguments.sdc} creates no clock")
for clock in sorted(clocks - propagated):
    failures.append(f"clock {clock} is not propagated")

# Sections of the session's log
with open(arguments.log) as handle:
    lines = handle.read().split("\n")
sections = {}
for name in ("read_sdc", "check_setup", "summary"):
    try:
        start = lines.index(f"handoff: {name} begin")
        end = lines.index(f"handoff: {name} end")
    except ValueError:
        failures.append(f"the log has no complete {name} section")
        continue
    sections[name] = lines[start + 1:end]

for line in lines:
    if re.match(r"\s*(\[?ERROR|Error)", line):
        failures.append(f"session error: {line.strip()}")

for line in sections.get("read_sdc", []):
    if re.search(r"warning|error", line, re.IGNORECASE):
        failures.append(f"reading the SDC: {line.strip()}")

# check_setup: every finding fails, but for inputs that are bounded by set_max_delay alone
finding = None
findings = []
for line in sections.get("check_setup", []):
    if not line.strip():
        continue
    if re.match(r"(Warning|Error)", line):
        finding = [line.strip(), []]
        findings.append(finding)
    elif finding is not None and line.startswith(" "):
        finding[1].append(line.strip())
    else:
        failures.append(f"check_setup: unparsed line: {line.strip()}")
for header, items in findings:
    if "missing set_input_delay" in header and items and set(items) <= set(arguments.untimed_inputs):
        continue
    failures.append(f"check_setup: {header} {' '.join(items[:5])}")

with open(arguments.report, "w") as report:
    report.write(f"mode {arguments.mode}\nsdc {arguments.sdc}\n\ncheck_setup -verbose\n")
    for line in sections.get("check_setup", []):
        report.write(f"  {line}\n")
    report.write("\nsummary\n")
    for line in sections.get("summary", []):
        report.write(f"  {line}\n")
    report.write("\n")
    for line in failures:
        report.write(f"FAIL {line}\n")
    if not failures:
        report.write(f"PASS {arguments.mode}: the SDC reads cleanly, and check_setup finds nothing beyond the"
                     f" asynchronous inputs of the mode\n")

with open(arguments.report) as report:
    print(report.read(), end="")
if failures:
    sys.exit(f"check_handoff: {arguments.mode} failed")
