#!/usr/bin/env python3
# Placed design check on the flow log

import argparse
import re
import sys

SECTIONS = ["read", "sdc", "check_setup", "macros", "supply", "placement", "end"]
INFO = re.compile(r"^\[INFO [A-Z]+-\d+\]")
READ = re.compile(r"^read \S+ generated-by: .*$")
HARMLESS = re.compile(r"^\[WARNING [A-Z]+-\d+\] .* was read before\.$")
TOOL_MESSAGE = re.compile(r"^\[(WARNING|ERROR) [A-Z]+-\d+\]|^(Error|Warning)\b")
SETUP_HEADER = re.compile(r"^Warning: There (is|are) (\d+) (.*)\.$")
LISTED = re.compile(r"^\s+\S")
COUNT = re.compile(r"^CHECK-COUNT (\w+) (\d+)$")
FAULT = re.compile(r"^CHECK-FAULT (.*)$")
EXIT = re.compile(r"^CHECK-EXIT (\d+)$")


def judge(lines):
    faults = []
    counts = {}
    seen = []
    section = None
    exit_code = None
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip("\n")
        if line.startswith("CHECK-SECTION "):
            section = line.split()[1]
            seen.append(section)
            continue
        if section is None or not line.strip() or INFO.match(line) or line.startswith("generated-by:"):
            continue
        if EXIT.match(line):
            exit_code = int(EXIT.match(line).group(1))
        elif FAULT.match(line):
            faults.append(FAULT.match(line).group(1))
        elif COUNT.match(line):
            counts[COUNT.match(line).group(1)] = int(COUNT.match(line).group(2))
        elif section in ("read", "sdc") and (READ.match(line) or HARMLESS.match(line)):
            continue
        elif section == "sdc" and TOOL_MESSAGE.match(line):
            faults.append(f"constraint: {line}")
        elif section == "check_setup" and SETUP_HEADER.match(line):
            match = SETUP_HEADER.match(line)
            faults.append(f"check_setup: {match.group(2)} {match.group(3)}")
        elif section in ("check_setup", "placement") and LISTED.match(line):
            continue
        elif section in ("macros", "supply", "placement") and TOOL_MESSAGE.match(line):
            faults.append(f"{section}: {line}")
        else:
            faults.append(f"unparsed line {number}: {line}")
    if exit_code != 0:
        faults.append(f"the check session ended with exit {exit_code}")
    if seen != SECTIONS:
        faults.append(f"sections {seen} instead of {SECTIONS}")
    for name in ("macros", "supply_pins"):
        if counts.get(name, 0) == 0:
            faults.append(f"no {name} were checked")
    return faults, counts


def report(name, lines):
    faults, counts = judge(lines)
    for key, value in counts.items():
        print(f"check_flow_log: {name}: {value} {key} checked")
    for fault in faults[:50]:
        print(f"check_flow_log: {name}: {fault}")
    if len(faults) > 50:
        print(f"check_flow_log: {name}: {len(faults) - 50} more faults")
    print(f"check_flow_log: {name}: {'FAIL' if faults else 'PASS'} with {len(faults)} faults")
    return not faults


GOOD = """CHECK-SECTION read
read lib.lib generated-by: unknown
[WARNING STA-1140] fakeram.lib: a library named fakeram was read before.
[INFO ODB-0227] LEF file: tech.lef, created 1 layers
CHECK-SECTION sdc
read constraints/vdec_func.sdc generated-by: unknown
CHECK-SECTION check_setup
CHECK-SECTION macros
CHECK-COUNT macros 8
CHECK-SECTION supply
CHECK-COUNT supply_pins 1000
CHECK-SECTION placement
CHECK-SECTION end
CHECK-EXIT 0
"""

BAD = {
    "unmatched constraint": ("CHECK-SECTION sdc\nread", "CHECK-SECTION sdc\nWarning: port 'pix_readyy' not found.\nread"),
    "unconstrained endpoint": ("CHECK-SECTION check_setup\n",
                               "CHECK-SECTION check_setup\nWarning: There are 2 unconstrained endpoints.\n  u_sync.stage/D\n"),
    "illegal macro": ("CHECK-COUNT macros 8\n", "CHECK-FAULT macro u_ring lies outside the core\nCHECK-COUNT macros 8\n"),
    "unconnected supply": ("CHECK-COUNT supply_pins", "CHECK-FAULT supply pin u_1/VDD is not on a POWER net\nCHECK-COUNT supply_pins"),
    "missing section": ("CHECK-SECTION end\n", ""),
    "unparsed line": ("CHECK-SECTION end\n", "Segmentation fault\nCHECK-SECTION end\n"),
    "crash": ("CHECK-EXIT 0", "CHECK-EXIT 139"),
}


def selftest():
    ok = report("good log", GOOD.splitlines(True))
    for name, (old, new) in BAD.items():
        print(f"selftest: log with a fault ({name}), expecting a failure")
        if report(name, GOOD.replace(old, new, 1).splitlines(True)):
            ok = False
            print(f"selftest: FAIL, the {name} passed")
    print("selftest: PASS" if ok else "selftest: FAIL")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Fail on any fault that the placed design checks logged.")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--selftest", action="store_true", help="show the check passing and failing")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if not args.log:
        parser.error("give a log")
    try:
        lines = open(args.log).readlines()
    except OSError as error:
        print(f"check_flow_log: FAIL {error}")
        return 1
    return 0 if report(args.log, lines) else 1


if __name__ == "__main__":
    sys.exit(main())
