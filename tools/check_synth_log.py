#!/usr/bin/env python3
# Synthesis log check

import argparse
import re
import sys

# A constraint that fails or names nothing is only a warning in synthesis
CONSTRAINT = re.compile(r"^Warning: \[SDC-\d+\]")
ERROR = re.compile(r"^(Error|ERROR)\b")
WARNING = re.compile(r"^Warning: \[[A-Z]+-\d+\]")
SUMMARY = re.compile(r"^Note: \[FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+); (.*)$")


def judge(lines):
    faults = []
    warnings = []
    summary = None
    for line in lines:
        line = line.rstrip("\n")
        if CONSTRAINT.match(line):
            faults.append(f"constraint: {line}")
        elif ERROR.match(line):
            faults.append(f"error: {line}")
        elif WARNING.match(line):
            warnings.append(line)
        elif SUMMARY.match(line):
            summary = SUMMARY.match(line)
    if summary is None:
        faults.append("no summary of the run (FLOW-040)")
    return faults, warnings, summary


def report(name, lines):
    faults, warnings, summary = judge(lines)
    if summary:
        print(f"check_synth_log: {name}: {summary.group(1)} cells, {summary.group(2)} registers, "
              f"area {summary.group(3)} um2; {summary.group(4)}")
    for warning in warnings:
        print(f"check_synth_log: {name}: warning: {warning}")
    for fault in faults:
        print(f"check_synth_log: {name}: {fault}")
    print(f"check_synth_log: {name}: {'FAIL' if faults else 'PASS'}")
    return not faults


GOOD = """synth: 4 lanes
Note: [FLOW-040] 13557 cells, 4320 of them registers, area 3542.8; the clock of 1176 ps is met with 21 ps to spare
"""
BAD = {
    "unmatched constraint": "Warning: [SDC-002] vdec.sdc:46: get_ports: nothing is named pix_readyy\n" + GOOD,
    "missing summary": "synth: 4 lanes\n",
}


def selftest():
    ok = report("good log", GOOD.splitlines(True))
    for name, text in BAD.items():
        print(f"selftest: log with a fault ({name}), expecting a failure")
        if report(name, text.splitlines(True)):
            ok = False
    print("selftest: PASS" if ok else "selftest: FAIL")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Fail on constraint warnings and errors in a synthesis log.")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if not args.log:
        parser.error("give a log")
    try:
        lines = open(args.log).readlines()
    except OSError as error:
        print(f"check_synth_log: FAIL {error}")
        return 1
    return 0 if report(args.log, lines) else 1


if __name__ == "__main__":
    sys.exit(main())
