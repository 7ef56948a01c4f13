#!/usr/bin/env python3
# Testbench runs of design.json

import argparse
import json
import os
import shlex
import subprocess
import sys

FAILURES = ("BENCH FAIL", "%Error", "$error", "Assertion failed", "%Fatal")


def judge(output, returncode):
    # The simulator's closing report lines start with "- "
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        return f"exit {returncode}"
    bad = [line for line in lines if any(word in line for word in FAILURES)]
    if bad:
        return bad[0]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run that design.json lists.")
    parser.add_argument("binary")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    os.makedirs(args.logs, exist_ok=True)
    failed = 0
    for number, plusargs in enumerate(runs):
        words = shlex.split(plusargs) + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in shlex.split(plusargs)) or f"run{number}"
        print(f"bench: run {name}", flush=True)
        try:
            result = subprocess.run([args.binary] + words, capture_output=True, text=True, timeout=args.timeout)
            output, fault = result.stdout + result.stderr, judge(result.stdout + result.stderr, result.returncode)
        except subprocess.TimeoutExpired as error:
            output, fault = str(error.stdout or ""), f"no end after {args.timeout} s"
        open(os.path.join(args.logs, name.replace("/", "_") + ".log"), "w").write(output)
        for line in output.splitlines():
            if line.startswith("FIGURE"):
                print(f"bench: {name}: {line}")
        print(f"bench: {name}: {'FAIL, ' + fault if fault else 'PASS'}", flush=True)
        failed += bool(fault)
    if not runs:
        print("bench: FAIL, design.json lists no run")
        return 1
    print(f"bench: {len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
