#!/usr/bin/env python3
# Kit-update views

import argparse
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
CAP_LAYERS = (1, 2, 3, 4)
CAP_SCALE = 1.10
BANNED_DRIVE = "xp33"
STACK_LIMIT = 3

# Cells that build an equivalent of a banned AOI or OAI cell. Each has at most
# two devices in series in either network, so the new logic carries no stack
# that the ban is aimed at.
AOI_PARTS = {"pair_pair": ("AO22x1", "AOI22x1"), "pair_single": ("AO21x1", "AOI21x1"),
             "single_single": ("OR2x2", "NOR2x1"), "group": "AND2x2"}
OAI_PARTS = {"pair_pair": ("OA22x2", "OAI22x1"), "pair_single": ("OA21x2", "OAI21x1"),
             "single_single": ("AND2x2", "NAND2x1"), "group": "OR2x2"}
PAIR_PINS = ("A1", "A2", "B1", "B2")


def say(message):
    print(f"kit_views: {message}", flush=True)


def fail(message):
    print(f"kit_views: ERROR {message}", flush=True)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_cells(text):
    """(head, [(name, body)], tail) of a Liberty library, cells at two spaces."""
    starts = [match.start() for match in re.finditer(r"^  cell \(", text, re.M)]
    if not starts:
        return text, [], ""
    end = text.rstrip().rfind("}")
    head, cells = text[:starts[0]], []
    for start, stop in zip(starts, starts[1:] + [end]):
        body = text[start:stop]
        cells.append((re.match(r"  cell \(\"?([\w.]+)", body)[1], body))
    return head, cells, text[end:]


def outputs_of(body):
    """{output pin: function} and the input pin names of one cell."""
    functions, inputs = {}, []
    for match in re.finditer(r"^    pin \((\w+)\) \{(.*?)^    \}", body, re.M | re.S):
        pin, text = match[1], match[2]
        direction = re.search(r"direction : (\w+);", text)
        function = re.search(r'function : "([^"]*)";', text)
        if direction and direction[1] == "output" and function:
            functions[pin] = function[1]
        elif direction and direction[1] == "input":
            inputs.append(pin)
    return functions, inputs


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {}, dict(values)))


def truth_table(function, inputs):
    return tuple(evaluate(function, zip(inputs, bits)) for bits in itertools.product((False, True), repeat=len(inputs)))


def minimal_true_sets(table, inputs):
    """Prime implicants of a positive function, as sets of input names."""
    found = []
    for size in range(len(inputs) + 1):
        for chosen in itertools.combinations(range(len(inputs)), size):
            if any(set(chosen) >= other for other in found):
                continue
            index = sum(1 << (len(inputs) - 1 - position) for position in chosen)
            if table[index]:
                found.append(set(chosen))
    return [{inputs[position] for position in chosen} for chosen in found]


def inverting_structure(function, inputs):
    """The pull-down function's prime implicants and those of its dual, where the cell is one inverting stage."""
    table = truth_table(function, inputs)
    count = len(inputs)
    pull_down = tuple(not table[index] for index in range(1 << count))
    for position in range(count):
        bit = 1 << (count - 1 - position)
        if any(pull_down[index] and not pull_down[index | bit] for index in range(1 << count)):
            return None
    dual = tuple(not pull_down[(1 << count) - 1 - index] for index in range(1 << count))
    return minimal_true_sets(pull_down, inputs), minimal_true_sets(dual, inputs)


def combinational(function, inputs):
    return set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs)


def stack_depths(function, inputs):
    if not combinational(function, inputs):
        return None
    structure = inverting_structure(function, inputs)
    if structure is None:
        return None
    series, parallel = structure
    if not series or not parallel or not inputs:
        return None
    return max(map(len, series)), max(map(len, parallel)), series, parallel


def is_complex_inverting(depths):
    """AOI and OAI cells: one inverting stage that has series and parallel devices, so neither a NAND nor a NOR."""
    if depths is None:
        return False
    depth_down, depth_up = depths[:2]
    return depth_down > 1 and depth_up > 1


def ban_reason(name, functions, inputs):
    if re.search(rf"{BANNED_DRIVE}_ASAP7", name):
        return f"drive {BANNED_DRIVE}"
    if len(functions) != 1:
        return None
    depths = stack_depths(next(iter(functions.values())), inputs)
    if is_complex_inverting(depths) and max(depths[:2]) >= STACK_LIMIT:
        return f"AOI/OAI stack {depths[0]} down {depths[1]} up"
    return None


def base_of(name):
    return re.sub(r"_ASAP7_75t_\w+$", "", name)


def suffix_of(name):
    return re.search(r"_ASAP7_75t_\w+$", name)[0]


def drive_of(name):
    match = re.search(r"(x(p?)(\d+)(?:p(\d+))?f?)$", base_of(name))
    if not match:
        return 0.0
    if match[2]:
        return float("0." + match[3])
    return float(match[3] + ("." + match[4] if match[4] else ""))


def read_widths(lefs):
    widths = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY", read_text(lef), re.M | re.S):
            widths[match[1]] = float(match[2])
    return widths


def transversals(sets, members):
    """Minimal sets that meet every set given: the prime implicants of the dual."""
    found = []
    for size in range(1, len(members) + 1):
        for chosen in itertools.combinations(members, size):
            chosen = set(chosen)
            if all(chosen & other for other in sets) and not any(chosen >= other for other in found):
                found.append(chosen)
    return found


def components(sets, members):
    groups = []
    for member in members:
        joined = [group for group in groups if any(member in one and group & one for one in sets)]
        merged = {member}.union(*joined)
        groups = [group for group in groups if group not in joined] + [merged]
    changed = True
    while changed:
        changed = False
        for first, second in itertools.combinations(groups, 2):
            if any(one & first and one & second for one in sets):
                groups.remove(first)
                groups.remove(second)
                groups.append(first | second)
                changed = True
                break
    return groups


def factor(implicants, members):
    """A read-once formula of a positive function: ("or"|"and", parts) or an input name, or None."""
    if len(members) == 1:
        return members[0]
    for kind, sets in (("or", implicants), ("and", transversals(implicants, members))):
        groups = components(sets, members)
        if len(groups) > 1:
            parts = []
            for group in sorted(groups, key=lambda group: min(map(members.index, group))):
                inside = [one for one in sets if one <= group]
                order = [member for member in members if member in group]
                part = factor(inside if kind == "or" else transversals(inside, order), order)
                if part is None:
                    return None
                parts.append(part)
            return kind, parts
    return None


def decomposition(name, functions, inputs, cells):
    """Cells of allowed kinds that give the banned cell's function, or None."""
    function = next(iter(functions.values()))
    series = inverting_structure(function, inputs)[0]
    tree = factor(series, list(inputs))
    if tree is None or isinstance(tree, str):
        return None
    steps, count = [], itertools.count(1)

    def new_net():
        return f"n{next(count)}"

    def join(parts, first, second, output, final):
        if len(first) < len(second):
            first, second = second, first
        kind = {(2, 2): "pair_pair", (2, 1): "pair_single", (1, 1): "single_single"}[(len(first), len(second))]
        cell = parts[kind][1 if final else 0]
        if kind == "single_single":
            pins = {"A": first[0], "B": second[0]}
        elif kind == "pair_pair":
            pins = dict(zip(PAIR_PINS, first + second))
        else:
            pins = {"A1": first[0], "A2": first[1], "B": second[0]}
        steps.append((cell, pins | {"Y": output}))

    def reduce(nets, cell):
        while len(nets) > 2:
            net = new_net()
            steps.append((cell, {"A": nets[0], "B": nets[1], "Y": net}))
            nets = [net] + nets[2:]
        return nets

    def build(node, final):
        if isinstance(node, str):
            return node
        kind, children = node
        parts = AOI_PARTS if kind == "or" else OAI_PARTS
        items = [[child] if isinstance(child, str) else reduce([build(grandchild, False) for grandchild in child[1]], parts["group"])
                 for child in children]
        while len(items) > 2:
            net = new_net()
            join(parts, items[-2], items[-1], net, False)
            items = items[:-2] + [[net]]
        output = "Y" if final else new_net()
        join(parts, items[0], items[1], output, final)
        return output

    build(tree, True)
    suffix = suffix_of(name)
    for cell, _ in steps:
        if cell + suffix not in cells:
            fail(f"{name}: the equivalent needs {cell + suffix}, which the kit lacks")
    return [(cell + suffix, pins) for cell, pins in steps]


def simulate(steps, inputs, cells, values):
    nets = dict(values)
    for cell, pins in steps:
        functions, _ = cells[cell]
        output = next(iter(functions))
        nets[pins[output]] = evaluate(functions[output], {pin: nets[net] for pin, net in pins.items() if pin != output})
    return nets["Y"]


def plan_replacements(banned, cells, widths):
    """{banned cell: ("swap", cell) or ("split", steps)}."""
    plans = {}
    for name in sorted(banned):
        functions, inputs = cells[name]
        if len(functions) != 1:
            fail(f"{name} has {len(functions)} outputs, and no replacement rule covers that")
        table = {pin: truth_table(function, inputs) for pin, function in functions.items()}
        twins = [other for other, (other_functions, other_inputs) in cells.items()
                 if other not in banned and suffix_of(other) == suffix_of(name) and sorted(other_inputs) == sorted(inputs)
                 and other_functions.keys() == functions.keys()
                 and all(combinational(other_functions[pin], inputs)
                         and truth_table(other_functions[pin], inputs) == table[pin] for pin in functions)]
        if twins:
            width = widths.get(name)
            twins.sort(key=lambda other: (widths.get(other) != width, drive_of(other), other))
            plans[name] = ("swap", twins[0])
            continue
        steps = decomposition(name, functions, inputs, cells)
        if steps is None:
            fail(f"{name}: no allowed cell of the same function and no rule to build one")
        for bits in itertools.product((False, True), repeat=len(inputs)):
            values = dict(zip(inputs, bits))
            if simulate(steps, inputs, cells, values) != evaluate(functions["Y"], values):
                fail(f"{name}: the equivalent differs at {values}")
        plans[name] = ("split", steps)
    return plans


def scale_rules(source, target):
    """Raise the capacitance columns of the chosen metals' rule tables."""
    scaled, metal, section = [], None, None
    lines = read_text(source).splitlines()
    changed = 0
    for line in lines:
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            metal, section = int(header[1]), header[2]
        fields = line.split()
        if (metal in CAP_LAYERS and section != "RESOVER" and len(fields) == 4
                and all(re.fullmatch(r"[-+\d.eE]+", field) for field in fields)):
            fields[1] = f"{float(fields[1]) * CAP_SCALE:.6g}"
            fields[2] = f"{float(fields[2]) * CAP_SCALE:.6g}"
            line = " ".join(fields)
            changed += 1
        scaled.append(line)
    if not changed:
        fail(f"no capacitance row of metals {CAP_LAYERS} found in {source}")
    target.write_text("\n".join(scaled) + "\n")
    return changed


def scale_layer_rc(source, target):
    lines, changed = [], 0
    for line in read_text(source).splitlines():
        match = re.match(r"^(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)\s*$", line)
        if match and int(match[2]) in CAP_LAYERS:
            line = f"{match[1]}{float(match[3]) * CAP_SCALE:.6g}"
            changed += 1
        lines.append(line)
    if changed != len(CAP_LAYERS):
        fail(f"found {changed} of the {len(CAP_LAYERS)} layer capacitances in {source}")
    target.write_text("\n".join(lines) + "\n")


def link(target, source):
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source)


def selftest(cells, banned, plans):
    """The rule must keep its known cases, and a wrong equivalent must fail the proof."""
    expected = {"AOI211xp5_ASAP7_75t_L": True, "AOI31xp67_ASAP7_75t_L": True, "O2A1O1Ixp5_ASAP7_75t_L": True,
                "NAND2xp33_ASAP7_75t_L": True, "AOI21xp5_ASAP7_75t_L": False, "AOI22x1_ASAP7_75t_L": False,
                "NAND3x1_ASAP7_75t_L": False, "AO32x1_ASAP7_75t_L": False, "MAJIxp5_ASAP7_75t_L": False}
    faults = [f"{name} is {'allowed' if name not in banned else 'banned'}" for name, ban in expected.items() if (name in banned) != ban]
    name = "AOI211xp5_ASAP7_75t_L"
    functions, inputs = cells[name]
    steps = [(cell.replace("AOI21x1", "OAI21x1"), pins) for cell, pins in plans[name][1]]
    wrong = any(simulate(steps, inputs, cells, dict(zip(inputs, bits))) != evaluate(functions["Y"], dict(zip(inputs, bits)))
                for bits in itertools.product((False, True), repeat=len(inputs)))
    if not wrong:
        faults.append(f"a wrong equivalent of {name} (OAI21 as its last stage) passed the proof")
    for fault in faults:
        print(f"kit_views: selftest FAIL {fault}")
    if faults:
        sys.exit(1)
    say(f"selftest PASS: {len(expected)} known cells classed right, a wrong equivalent of {name} failed the proof")


def main():
    parser = argparse.ArgumentParser(description="Kit-update views")
    parser.add_argument("--kit", required=True, help="the installed platform folder")
    parser.add_argument("--out", required=True, help="variant platform folder to write")
    parser.add_argument("--selftest", action="store_true", help="check the rule and the proof on known cases, and write no view")
    arguments = parser.parse_args()
    kit, out = Path(arguments.kit).resolve(), Path(arguments.out)
    libraries = out / "lib" / "NLDM"
    libraries.mkdir(parents=True, exist_ok=True)

    # Read every cell of the libraries that the flow loads
    sources = {}
    for group, flavour, corner in itertools.product(GROUPS, FLAVOURS.values(), CORNERS):
        found = sorted(kit.glob(f"lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
        if not found:
            fail(f"no Liberty file for {group} {flavour} {corner} in {kit}")
        sources[group, flavour, corner] = found[0]
    cells, split = {}, {}
    for key, path in sources.items():
        split[key] = split_cells(read_text(path))
        if key[2] == "SS":
            for name, body in split[key][1]:
                cells[name] = outputs_of(body)
    say(f"read {len(sources)} Liberty files, {len(cells)} cells per corner")

    # Derive the banned cells
    banned = {}
    for name, (functions, inputs) in sorted(cells.items()):
        reason = ban_reason(name, functions, inputs)
        if reason:
            banned[name] = reason
    if not banned:
        fail("the rules ban no cell of the kit")
    if not arguments.selftest:
        with open(out / "banned_cells.txt", "w") as handle:
            handle.write("# cell reason, generated by eco/kit_views.py from the installed kit's Liberty\n")
            for name, reason in banned.items():
                handle.write(f"{name} {reason}\n")
    kinds = sorted({base_of(name) for name in banned})
    say(f"banned {len(banned)} cells, {len(kinds)} kinds: {' '.join(kinds)}")

    # Plan a replacement for each banned cell
    widths = read_widths(sorted(kit.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    plans = plan_replacements(banned, cells, widths)
    if arguments.selftest:
        selftest(cells, banned, plans)
        return
    with open(out / "replacements.tcl", "w") as handle:
        handle.write("# Replacement of each banned cell, generated by eco/kit_views.py\n")
        handle.write("# swap CELL: same function and pins; split {{CELL {PIN NET ...}} ...}: nets n1, n2 are new, Y is the output\n")
        for name, (kind, plan) in plans.items():
            if kind == "swap":
                handle.write(f"dict set kit_replacements {name} {{swap {plan}}}\n")
            else:
                steps = " ".join("{" + cell + " {" + " ".join(f"{pin} {net}" for pin, net in pins.items()) + "}}" for cell, pins in plan)
                handle.write(f"dict set kit_replacements {name} {{split {{{steps}}}}}\n")
    with open(out / "replacements.json", "w") as handle:
        json.dump({name: {"kind": kind, "plan": plan} for name, (kind, plan) in plans.items()}, handle, indent=1)
    say(f"planned {sum(kind == 'swap' for kind, _ in plans.values())} swaps and "
        f"{sum(kind == 'split' for kind, _ in plans.values())} splits")

    # Write the Liberty without the banned cells, and link the files that hold none
    written = 0
    for (group, flavour, corner), path in sources.items():
        head, members, tail = split[group, flavour, corner]
        target = libraries / path.name
        kept = [body for name, body in members if name not in banned]
        if len(kept) == len(members):
            link(target, path)
            continue
        if target.is_symlink():
            target.unlink()
        with gzip.open(target, "wt", compresslevel=1) if path.suffix == ".gz" else open(target, "w") as handle:
            handle.write(head.replace("library (", "/* banned cells removed by eco/kit_views.py */\nlibrary (", 1))
            handle.writelines(kept)
            handle.write(tail)
        written += 1
    for macro in kit.glob("lib/NLDM/fakeram*.lib"):
        link(libraries / macro.name, macro)
    say(f"wrote {written} Liberty files without banned cells")

    # Raise the wire capacitance on the lower metals
    scale_layer_rc(kit / "setRC.tcl", out / "setRC.tcl")
    rows = scale_rules(kit / "rcx_patterns.rules", out / "rcx_patterns.rules")
    say(f"scaled M{CAP_LAYERS[0]} to M{CAP_LAYERS[-1]} capacitance by {CAP_SCALE:g}: layer RC and {rows} extraction rows")

    # Link the views that the update leaves alone
    for name in ("lef", "gds", "KLayout"):
        link(out / name, kit / name)
    say("done")


if __name__ == "__main__":
    main()
