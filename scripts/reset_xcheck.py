#!/usr/bin/env python3
# Reset unknown-state check

import argparse
import json
import os
import re
import sys

from scan_flush import read_netlist, netlist_masters, run_simulation, simulator_command, write_cell_models

BENCH = "tests/xcheck/reset_xcheck_tb.sv"
RTL_MODELS = "tb/models"
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
RESET_NS = 40.0
CHECK_CYCLES = 200


def log(message):
    print(f"reset_xcheck: {message}", flush=True)


def clock_periods(design):
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    return periods["clk"], periods["ahb_clk"]


def drop_reset(files, target, work):
    """Copy the RTL with the first assignment to one signal removed from a reset branch."""
    file_name, signal = target.split(":")
    copies = []
    dropped = False
    for path in files:
        if os.path.basename(path) != file_name:
            copies.append(path)
            continue
        lines = open(path).read().split("\n")
        for number, line in enumerate(lines):
            if re.match(rf"\s*{re.escape(signal)}\s*<=", line):
                context = "\n".join(lines[max(0, number - 4):number])
                if not re.search(r"if\s*\(\s*rst\s*\)", context):
                    raise ValueError(f"{path}: the first assignment to {signal} is not in a reset branch")
                log(f"removed from {path} line {number + 1}: {line.strip()}")
                del lines[number]
                dropped = True
                break
        copy = os.path.join(work, file_name)
        open(copy, "w").write("\n".join(lines))
        copies.append(copy)
    if not dropped:
        raise ValueError(f"no reset of {signal} found in {file_name}")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    source.add_argument("--netlist", help="simulate a netlist with the kit's cell models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True, help="build folder for models, file list and log")
    parser.add_argument("--simulator", default="", help="simulator command with {list} for the file list "
                        "and {seed} for the seed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="self-test: remove one flop's reset from a copy of the RTL and expect a failure")
    args = parser.parse_args()

    verdict = False
    target = "netlist " + args.netlist if args.netlist else "RTL"
    try:
        verdict = check(args)
    except (OSError, ValueError, KeyError) as error:
        log(f"error: {error}")
    name = "selftest" if args.drop_reset else "check"
    print(f"reset_xcheck: {name} {'PASS' if verdict else 'FAIL'} {target}", flush=True)
    return 0 if verdict else 1


def check(args):
    if not args.simulator:
        raise ValueError("no simulator command given")
    if args.drop_reset and not args.rtl:
        raise ValueError("the self-test runs on the RTL")
    os.makedirs(args.work, exist_ok=True)
    design = json.load(open(args.design))
    clk_period, ahb_period = clock_periods(design)

    # Collect the sources
    files = [os.path.abspath(BENCH)]
    if args.rtl:
        rtl = [os.path.abspath(path) for path in design["files"]]
        if args.drop_reset:
            rtl = drop_reset(rtl, args.drop_reset, args.work)
        models = sorted(os.path.join(RTL_MODELS, name) for name in os.listdir(RTL_MODELS) if name.endswith(".sv"))
        files += [os.path.abspath(path) for path in models] + rtl
        log(f"RTL of {len(rtl)} files")
    else:
        log(f"reading {args.netlist}")
        instances = read_netlist(args.netlist)
        log(f"{len(instances)} instances")
        models = os.path.join(args.work, "cell_models.v")
        write_cell_models(netlist_masters(instances), models)
        files += [os.path.abspath(models)] + [os.path.abspath(path) for path in SRAM_MODELS]
        files.append(os.path.abspath(args.netlist))

    # Write the file list with the run's settings
    file_list = os.path.join(args.work, "reset_xcheck.f")
    settings = [f"+clk_period_ns={clk_period}", f"+ahb_period_ns={ahb_period}", f"+reset_ns={RESET_NS}",
                f"+check_cycles={CHECK_CYCLES}"]
    open(file_list, "w").write("\n".join(files + settings) + "\n")

    # Reset from an unknown state and check
    log(f"both resets for {RESET_NS} ns, clk {clk_period} ns, ahb_clk {ahb_period} ns, "
        f"then {CHECK_CYCLES} clk cycles of checks")
    command = simulator_command(args.simulator, file_list, args.seed)
    output, returncode, seconds = run_simulation(command, os.path.join(args.work, "reset_xcheck.log"), args.timeout,
                                                 "XCHECK ")
    log(f"simulation ended after {seconds:.0f} s with exit {returncode}")
    passed = returncode == 0 and "XCHECK PASS" in output and "XCHECK FAIL" not in output
    failed = returncode not in (0, None) and "XCHECK FAIL" in output
    if not passed and not failed:
        log("the simulation did not finish, last lines:")
        for line in output.splitlines()[-15:]:
            print(f"  {line}")
        return False
    if args.drop_reset:
        signal = args.drop_reset.split(":")[1]
        named = re.search(rf"XCHECK {re.escape(signal)} wrong in \d+ samples", output)
        log(f"the copy without the reset of {signal} " + ("fails on it, as it must" if failed and named else
                                                          "does not fail on it"))
        return bool(failed and named)
    return passed


if __name__ == "__main__":
    sys.exit(main())
