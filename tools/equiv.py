#!/usr/bin/env python3
# Equivalence of a netlist with the RTL

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CLOCKS = ["clk", "ahb_clk"]

# Both resets pass two synchronizer stages and a crossing before every
# control register is cleared, so ten ticks cover them with margin.
RESET_CYCLES = 10


def libraries():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            files.append(sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))[0])
    return files + [f"{LIB_DIR}/fakeram_256x128.lib", f"{LIB_DIR}/fakeram_256x64.lib"]


def strip_output(text, port):
    """Turn an output port of a flat netlist into a wire."""
    header_end = text.index(";", text.index("module"))
    header = re.sub(rf",\s*{port}(?=\s*[,)])", "", text[:header_end])
    header = re.sub(rf"\(\s*{port}\s*,\s*", "(", header)
    declared = re.search(rf"^\s*wire(\s+\[[^\]]+\])?\s+{port}\s*;", text[header_end:], flags=re.M)
    replacement = "" if declared else rf"\1wire\2 {port};"
    body = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", replacement, text[header_end:], flags=re.M)
    if body == text[header_end:] or header == text[:header_end]:
        raise ValueError(f"the netlist has no output port {port}")
    return header + body


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the proof, also behind a link")
    parser.add_argument("--lanes", default="4")
    parser.add_argument("--stages", help="stages of the synthesis run, as hints")
    parser.add_argument("--words", help="word-level reference of the synthesis run; without it the RTL is the "
                                        "reference and registers are free")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="change one gate of the netlist and expect the proof to fail")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    print(f"equiv: proving {args.netlist} in {work}", flush=True)

    # Chains are stitched once scan flops are in
    text = open(args.netlist).read()
    scan = re.search(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.M) is not None
    print(f"equiv: {'scan chains stitched' if scan else 'no scan flops'}", flush=True)

    # Write the reference: the synthesis run's word-level design, or the RTL
    if args.words:
        reference = open(args.words).read()
        if scan:
            reference = strip_output(reference, "scan_out")
        open(f"{inputs}/ref.v", "w").write(reference)
    command = ["gatesyn", "ref", "--top", "vdec", "-G", f"N_LANES={args.lanes}", "--ignore-assertions",
               "-o", f"{inputs}/rtl.v", "--findings", f"{inputs}/findings.txt"]
    for library in libraries():
        command += ["--lib", library]
    if scan:
        command += ["--remove-port", "scan_out"]
    subprocess.run(command + args.sources, check=True)
    if not args.words:
        os.rename(f"{inputs}/rtl.v", f"{inputs}/ref.v")
    os.rename(f"{inputs}/rtl.v.boxes", f"{inputs}/ref.v.boxes")

    # Copy the netlist, without the scan outputs when chains are stitched
    if scan:
        text = strip_output(text, "scan_out")
    if args.broken:
        text, changed = re.subn(r"^(\s*)AND2x2_ASAP7_75t_(\w+)\s", r"\1OR2x2_ASAP7_75t_\2 ", text, count=1, flags=re.M)
        if not changed:
            raise ValueError("the netlist has no AND2x2 cell to change")
        print("equiv: one AND2x2 cell changed to OR2x2, expecting a failure", flush=True)
    open(f"{inputs}/net.v", "w").write(text)
    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, f"{inputs}/stages")
        hints = ["in/stages"]

    # Write the job
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'vdec'",
        "verilog_design2_top: 'vdec'",
        f"liberty_files: {quoted(libraries())}",
    ]
    if args.words:
        job += ["registers: paired", "coarse_cells: words"]
    else:
        job += ["mode: reset", "golden_x: free", "coarse_cells: true", "reset: {rst_n: 0, ahb_rst_n: 0}",
                f"reset_cycles: {RESET_CYCLES}", "unset_registers: chosen_after_reset"]
    job += [
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {test_mode: 0, scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        job.append(f"hints: {quoted(hints)}")
    open(f"{work}/job.yaml", "w").write("\n".join(job) + "\n")

    # Run the proof; only an exit of 0 is a pass
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    proved = result.returncode == 0
    if args.broken:
        print(f"equiv: selftest {'FAIL, the changed netlist was proved' if proved else 'PASS'} "
              f"with exit {result.returncode}", flush=True)
        return 1 if proved else 0
    print(f"equiv: {'PASS' if proved else 'FAIL'} with exit {result.returncode}", flush=True)
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
