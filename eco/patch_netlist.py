#!/usr/bin/env python3
# Banned cells out of a netlist copy

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Banned cells out of a netlist copy")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--replacements", required=True, help="replacements.json of the kit-update views")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    plans = json.loads(Path(arguments.replacements).read_text())
    text = Path(arguments.netlist).read_text()

    # Rewrite each banned instance by its plan
    wires, count = [], {"swap": 0, "split": 0}

    def rewrite(match):
        cell, name, body = match[1], match[2], match[3]
        if cell not in plans:
            return match[0]
        plan = plans[cell]
        count[plan["kind"]] += 1
        if plan["kind"] == "swap":
            return f"  {plan['plan']} {name} (\n{body}\n  );\n"
        nets = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        index = sum(count.values())
        lines = []
        for step, (part, pins) in enumerate(plan["plan"], 1):
            connections = []
            for pin, net in pins.items():
                if net not in nets:
                    if not re.fullmatch(r"n\d+", net):
                        sys.exit(f"patch_netlist: ERROR {name} has no net on pin {net}")
                    nets[net] = f"kit_eco_{index}_{net}"
                    wires.append(nets[net])
                connections.append(f"    .{pin}({nets[net]})")
            lines.append(f"  {part} kit_eco_{index}_{step} (\n" + ",\n".join(connections) + "\n  );\n")
        return "".join(lines)

    text = INSTANCE.sub(rewrite, text)
    first_wire = text.find("\n  wire ")
    if wires and first_wire < 0:
        sys.exit("patch_netlist: ERROR no wire declaration to put the new nets beside")
    text = text[:first_wire + 1] + "".join(f"  wire {wire};\n" for wire in wires) + text[first_wire + 1:]
    left = [cell for cell in set(INSTANCE_CELLS.findall(text)) if cell in plans]
    if left:
        sys.exit(f"patch_netlist: ERROR banned cells left: {' '.join(sorted(left))}")
    Path(arguments.out).write_text(text)
    print(f"patch_netlist: {count['swap']} swapped, {count['split']} split, {len(wires)} new nets, written to {arguments.out}")
    return 0


INSTANCE_CELLS = re.compile(r"^  (\S+) \S+ \(\n", re.M)

if __name__ == "__main__":
    sys.exit(main())
