#!/usr/bin/env python3
# Scan flush simulation

import argparse
import os
import re
import subprocess
import sys
import threading
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell"
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
BENCH = "tests/scan/scan_flush_tb.sv"
CHAINS = 9
EXTRA_CYCLES = 96
RANDOM_CYCLES = 128
SHIFT_PERIOD_NS = 10

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
KIT_MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s.*?^endprimitive", re.S | re.M)

# Cells that pass a scan bit on unchanged or inverted
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def log(message):
    print(f"scan_flush: {message}", flush=True)


def read_netlist(path):
    text = open(path).read()
    module_count = len(re.findall(r"^\s*module\s", text, re.M))
    if module_count != 1:
        raise ValueError(f"{path}: {module_count} modules, expected one flat module")
    body = text[text.index(";") + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not instances:
        raise ValueError(f"{path}: no cell instances found")
    return instances


def build_loads(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads.setdefault(net, []).append((name, pin))
    return loads


def next_stage(net, instances, loads):
    """Follow a net through buffers and inverters to the next SI pin or to a scan output."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, parity))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SI":
                found.append(("flop", name, parity))
            elif pin == "A" and "Y" in pins and BUFFER.match(master):
                frontier.append((pins["Y"], parity))
            elif pin == "A" and "Y" in pins and INVERTER.match(master):
                frontier.append((pins["Y"], parity ^ 1))
    return found


def check_scan_ports(path):
    text = open(path).read(200000)
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(input|output)\s*\[(\d+):0\]\s*{port}\s*;", text, re.M)
        if not match or int(match.group(2)) + 1 != CHAINS:
            raise ValueError(f"{path}: {port} is not a port of {CHAINS} bits")


def trace_chains(instances):
    loads = build_loads(instances)
    scan_flops = {name for name, (master, pins) in instances.items() if "SI" in pins}
    chains = []
    used = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        flops = []
        parity = 0
        net = port
        while True:
            found = next_stage(net, instances, loads)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise ValueError(f"chain {index}: after {len(flops)} flops, net {net} reaches {targets}")
            kind, name, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index}: ends at {name}")
                break
            if name in used:
                raise ValueError(f"chain {index}: flop {name} is reached twice")
            used.add(name)
            flops.append(name)
            master, pins = instances[name]
            if "QN" not in pins:
                raise ValueError(f"chain {index}: {name} ({master}) has no QN connection")
            parity ^= 1
            net = pins["QN"]
        chains.append({"length": len(flops), "invert": parity, "flops": flops})
    return chains, scan_flops - used


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, KIT_MODELS)
    if not os.path.isdir(folder):
        raise ValueError(f"cell models not found in {folder}")
    return folder


def read_kit_models():
    folder = kit_folder()
    modules = {}
    primitives = {}
    for file_name in sorted(os.listdir(folder)):
        if not re.search(r"_RVT_.*\.v$", file_name):
            continue
        text = open(os.path.join(folder, file_name)).read()
        for primitive in PRIMITIVE.findall(text):
            primitives.setdefault(primitive.split("(")[0].split()[1], primitive)
        for match in KIT_MODULE.finditer(text):
            modules[match.group(1)] = match.groups()[1:]
    return modules, primitives


def delayed_state_model(master, pins, body, ties, delay_ns):
    """Return a sequential cell as its kit function under MASTER_state and a wrapper that delays its outputs."""
    outputs = [name.strip() for group in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
               for name in group.split(",")]
    inner = body
    for name in outputs:
        inner = re.sub(rf"^(\s*output\s+){name}\s*;", rf"\g<1>{name}_state;", inner, flags=re.M)
        inner = re.sub(rf"\(\s*{name}\s*,", f"({name}_state,", inner)
    inner_ports = ", ".join(f"{pin}_state" if pin in outputs else pin for pin in pins)
    state = f"\nmodule {master}_state ({inner_ports});{inner}{ties}endmodule"

    declarations = "\n".join(re.findall(r"^\s*(?:input|output)\s+[\w\s,]+;", body, re.M))
    wires = "".join(f"\twire {name}_state;\n\tassign #({delay_ns}) {name} = {name}_state;\n" for name in outputs)
    connections = ", ".join(f".{pin}_state({pin}_state)" if pin in outputs else f".{pin}({pin})" for pin in pins)
    wrapper = (f"\nmodule {master} ({', '.join(pins)});\n{declarations}\n{wires}"
               f"\t{master}_state u_state ({connections});\nendmodule")
    return state + "\n" + wrapper


def write_cell_models(masters, path, output_delay_ns=0.01):
    # Each threshold flavour takes the RVT cell's function under its own name,
    # without the timing part, and the timing checks' delayed pins are tied to
    # the pins. Flop and latch outputs get a small delay, because without one a
    # flop behind a deeper clock branch (a clock gate) takes its predecessor's
    # new value in the same edge.
    kit, primitives = read_kit_models()
    lines = ["`timescale 1ns/1ps", ""]
    lines.extend(primitives.values())
    missing = []
    for master in sorted(masters):
        match = CELL_NAME.match(master)
        base = match.group(1) if match else None
        if base not in kit:
            if base and base.startswith(("TAPCELL", "FILLER", "DECAP")):
                lines.append(f"\nmodule {master};\nendmodule")
            else:
                missing.append(master)
            continue

        # Keep the function and tie the delayed pins
        ports, body = kit[base]
        body = re.split(r"^\s*// Timing\s*$", body, flags=re.M)[0]
        pins = [port.strip() for port in ports.split(",")]
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if f"delayed_{pin}" in body)

        # Delay flop and latch outputs, never a clock gate's
        if re.search(r"\baltos_(dff|latch)", body) and "GCLK" not in pins:
            lines.append(delayed_state_model(master, pins, body, ties, output_delay_ns))
        else:
            lines.append(f"\nmodule {master} ({ports});{body}{ties}endmodule")
    if missing:
        raise ValueError("no cell model for " + ", ".join(missing))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def netlist_masters(instances):
    return {master for master, _ in instances.values()} - {"fakeram_256x128", "fakeram_256x64"}


def simulator_command(template, file_list, seed):
    if "{list}" not in template:
        raise ValueError("the simulator command has no {list} field")
    return template.replace("{list}", file_list).replace("{seed}", str(seed)).split()


def run_simulation(command, log_path, timeout, echo):
    """Run the simulator, echo the bench's progress lines and keep the whole output."""
    started = time.time()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        open(log_path, "w").write(str(error))
        return str(error), None, 0.0
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    for line in process.stdout:
        lines.append(line)
        if echo in line:
            print(f"  {line[line.index(echo):].rstrip()}", flush=True)
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    output = "".join(lines)
    open(log_path, "w").write(output)
    if timed_out:
        return output + f"\nno end after {timeout} s\n", None, time.time() - started
    return output, process.returncode, time.time() - started


def break_chain(netlist, chain, flop, path):
    """Copy the netlist with one flop's scan enable tied low, so that it loads D while shifting."""
    text = open(netlist).read()
    start = text.index(f" {flop} ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        raise ValueError(f"{flop}: no single SE pin to break")
    open(path, "w").write(text[:start] + statement + text[end:])
    log(f"chain {chain} broken at {flop.strip()} (SE tied low) in {path}")


def flush(netlist, work, simulator, seed, timeout):
    """Return the verdict of every chain, or None where the run itself failed."""

    # Trace the chains from the ports
    log(f"reading {netlist}")
    check_scan_ports(netlist)
    instances = read_netlist(netlist)
    log(f"{len(instances)} instances")
    chains, unchained = trace_chains(instances)
    for index, chain in enumerate(chains):
        polarity = "inverted" if chain["invert"] else "true"
        log(f"chain {index}: {chain['length']} flops, output {polarity}, "
            f"{chain['flops'][0].strip() if chain['flops'] else '-'} to "
            f"{chain['flops'][-1].strip() if chain['flops'] else '-'}")
    if any(chain["length"] == 0 for chain in chains):
        raise ValueError("a chain has no flops")
    if unchained:
        raise ValueError(f"{len(unchained)} scan flops are on no chain, for example {sorted(unchained)[0]}")

    # Write the cell models and the run's file list
    models = os.path.join(work, "cell_models.v")
    write_cell_models(netlist_masters(instances), models)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    file_list = os.path.join(work, "scan_flush.f")
    lines = [os.path.abspath(BENCH), os.path.abspath(models)]
    lines += [os.path.abspath(path) for path in SRAM_MODELS]
    lines.append(os.path.abspath(netlist))
    lines.append(f"+cycles={cycles}")
    lines.append(f"+random_cycles={RANDOM_CYCLES}")
    lines.append(f"+period_ns={SHIFT_PERIOD_NS}")
    lines.append(f"+seed={seed}")
    for index, chain in enumerate(chains):
        lines.append(f"+length{index}={chain['length']}")
        lines.append(f"+invert{index}={chain['invert']}")
    open(file_list, "w").write("\n".join(lines) + "\n")

    # Shift and compare
    log(f"simulating {cycles} shift cycles at {SHIFT_PERIOD_NS} ns")
    command = simulator_command(simulator, file_list, seed)
    output, returncode, seconds = run_simulation(command, os.path.join(work, "scan_flush.log"), timeout, "SCAN ")
    log(f"simulation ended after {seconds:.0f} s with exit {returncode}")
    results = {}
    for line in output.splitlines():
        match = re.search(r"SCAN chain (\d+) length (\d+) (\w+) bits (\d+) mismatches (\d+) (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
    if returncode is None or ("SCAN FLUSH PASS" not in output and "SCAN FLUSH FAIL" not in output):
        log("the simulation did not finish, last lines:")
        for line in output.splitlines()[-15:]:
            print(f"  {line}")
        return None
    verdicts = []
    for index, chain in enumerate(chains):
        if index not in results:
            log(f"chain {index}: no result in the simulation log")
            verdicts.append(False)
            continue
        length, polarity, _, mismatches, state = results[index]
        expected = "inverted" if chain["invert"] else "true"
        good = state == "PASS" and int(length) == chain["length"] and polarity == expected and not int(mismatches)
        if not good and int(length) == 0:
            log(f"chain {index}: FAIL, no known bit came out, expected {chain['length']} cycles {expected}")
        elif not good:
            log(f"chain {index}: FAIL, flushed after {length} cycles {polarity} with {mismatches} mismatches, "
                f"expected {chain['length']} {expected}")
        verdicts.append(good)
    if all(verdicts) != (returncode == 0 and "SCAN FLUSH PASS" in output):
        log(f"the simulator's exit {returncode} disagrees with the chain results")
        return None
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="build folder for models, file list and log")
    parser.add_argument("--simulator", default="", help="simulator command with {list} for the file list "
                        "and {seed} for the seed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="self-test: break chain N in a copy of the netlist and expect exactly it to fail")
    args = parser.parse_args()

    verdict = False
    try:
        if not args.simulator:
            raise ValueError("no simulator command given")
        os.makedirs(args.work, exist_ok=True)
        netlist = args.netlist
        if args.break_chain is not None:
            chains, _ = trace_chains(read_netlist(netlist))
            flops = chains[args.break_chain]["flops"]
            netlist = os.path.join(args.work, "broken.v")
            break_chain(args.netlist, args.break_chain, flops[len(flops) // 2], netlist)
        verdicts = flush(netlist, args.work, args.simulator, args.seed, args.timeout)
        if verdicts is None:
            verdict = False
        elif args.break_chain is None:
            verdict = all(verdicts)
        else:
            failing = [index for index, good in enumerate(verdicts) if not good]
            log(f"failing chains {failing}, expected [{args.break_chain}]")
            verdict = failing == [args.break_chain]
    except (OSError, ValueError) as error:
        log(f"error: {error}")
    name = "selftest" if args.break_chain is not None else "flush"
    print(f"scan_flush: {name} {'PASS' if verdict else 'FAIL'} {args.netlist}", flush=True)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
