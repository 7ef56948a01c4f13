#!/usr/bin/env python3
# Kit-update ECO checks

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("banned", "macros", "outline")


def say(message):
    print(f"check_eco: {message}", flush=True)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no {name} section")
    return int(match[1]), match[2]


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        raise ValueError(f"{path} has no DIEAREA")
    rows = re.findall(r"^ROW (.*?) ;", text, re.M)
    if not rows:
        raise ValueError(f"{path} has no ROW")
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: unparsed component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)( \( \S+ \S+ \) \S+)?", statement)
        components[fields[1]] = (fields[2], place[0] if place else "")
    if len(components) != count:
        raise ValueError(f"{path}: COMPONENTS gives {count}, {len(components)} read")
    count, body = section(text, "PINS", path)
    pins = {}
    for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = statement.split()[0]
        pins[name] = " ".join(statement.replace(";", " ").split()[1:])
    if len(pins) != count:
        raise ValueError(f"{path}: PINS gives {count}, {len(pins)} read")
    return {"die": " ".join(die[1].split()), "rows": sorted(" ".join(row.split()) for row in rows),
            "components": components, "pins": pins}


def block_masters(lefs):
    found = set()
    for lef in lefs:
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", Path(lef).read_text(), re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK\b", match[2], re.M):
                found.add(match[1])
    return found


def read_banned(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    if not names:
        raise ValueError(f"{path} lists no banned cell")
    return names


def check_banned(layout, banned):
    faults = [f"{name} is {master}" for name, (master, _) in sorted(layout["components"].items()) if master in banned]
    say(f"banned: {len(layout['components'])} instances read, {len(faults)} of {len(banned)} banned cells")
    return faults


def check_macros(frozen, layout, blocks):
    faults = []
    was = {name: entry for name, entry in frozen["components"].items() if entry[0] in blocks}
    now = {name: entry for name, entry in layout["components"].items() if entry[0] in blocks}
    if not was:
        faults.append("the frozen design holds no macro to compare")
    for name in sorted(was.keys() | now.keys()):
        if was.get(name) != now.get(name):
            faults.append(f"macro {name} was {was.get(name)}, is {now.get(name)}")
    say(f"macros: {len(was)} in the frozen design, {len(now)} in the ECO design")
    return faults


def check_outline(frozen, layout):
    faults = []
    if frozen["die"] != layout["die"]:
        faults.append(f"die was {frozen['die']}, is {layout['die']}")
    if frozen["rows"] != layout["rows"]:
        changed = sorted(set(frozen["rows"]) ^ set(layout["rows"]))
        faults.append(f"core rows differ: {len(changed)} rows, first {changed[0]}")
    for name in sorted(frozen["pins"].keys() | layout["pins"].keys()):
        if frozen["pins"].get(name) != layout["pins"].get(name):
            faults.append(f"pin {name} was '{frozen['pins'].get(name)}', is '{layout['pins'].get(name)}'")
    say(f"outline: die, {len(frozen['rows'])} rows and {len(frozen['pins'])} pins compared")
    return faults


def plant(source, kind, target, lefs):
    """Write a copy of a DEF with one fault of the kind given."""
    text = Path(source).read_text()
    if kind == "macro":
        masters = "|".join(re.escape(name) for name in sorted(block_masters(lefs)))
        text, count = re.subn(rf"^(\s*- \S+ (?:{masters}) .*?\+ (?:PLACED|FIXED) \( )(\d+)", lambda match: match[1] + str(int(match[2]) + 1080),
                              text, count=1, flags=re.M | re.S)
    elif kind == "pin":
        text, count = re.subn(r"(^PINS \d+ ;.*?\+ PLACED \( )(\d+)", lambda match: match[1] + str(int(match[2]) + 1000), text, count=1,
                              flags=re.M | re.S)
    else:
        text, count = re.subn(r"^(DIEAREA \( \d+ \d+ \) \( )(\d+)", lambda match: match[1] + str(int(match[2]) + 1080), text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"found nothing to plant a {kind} fault in {source}")
    Path(target).write_text(text)
    say(f"planted a {kind} fault in {target}")


def main():
    parser = argparse.ArgumentParser(description="Kit-update ECO checks")
    parser.add_argument("--frozen", required=True, help="the frozen design's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO design's final DEF")
    parser.add_argument("--banned", required=True, help="the generated list of banned cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the macros")
    parser.add_argument("--only", choices=CHECKS, nargs="+", default=list(CHECKS))
    parser.add_argument("--plant", choices=("macro", "pin", "die"), help="write a copy of --eco with this fault to --out")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.plant:
        plant(arguments.eco, arguments.plant, arguments.out, arguments.lef)
        return 0

    faults = []
    try:
        layout = read_def(arguments.eco)
        frozen = read_def(arguments.frozen) if {"macros", "outline"} & set(arguments.only) else None
        if "banned" in arguments.only:
            faults += [f"banned: {fault}" for fault in check_banned(layout, read_banned(arguments.banned))]
        if "macros" in arguments.only:
            faults += [f"macros: {fault}" for fault in check_macros(frozen, layout, block_masters(arguments.lef))]
        if "outline" in arguments.only:
            faults += [f"outline: {fault}" for fault in check_outline(frozen, layout)]
    except (OSError, ValueError) as error:
        faults.append(f"cannot run: {error}")
    for fault in faults[:40]:
        say(f"FAIL {fault}")
    if len(faults) > 40:
        say(f"and {len(faults) - 40} more faults")
    say(f"{'FAIL' if faults else 'PASS'} {', '.join(arguments.only)} on {arguments.eco}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
