#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
import tempfile

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(.*\)$", re.S)
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|supply0|supply1)\b", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}


def count_cells(path):
    counts = {"LVT": 0, "SLVT": 0, "RVT": 0, "other": 0}
    text = COMMENT.sub("", open(path).read())
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        cell = match.group(1)
        flavour = next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), "other")
        counts[flavour] += 1
    return counts


def judge(path, limit):
    try:
        counts = count_cells(path)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL {error}")
        return False
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL no cell instance found in {path}")
        return False
    share = 100.0 * counts["SLVT"] / total
    print(f"slvt_share: {path}: {total} instances, LVT {counts['LVT']}, SLVT {counts['SLVT']}, "
          f"RVT {counts['RVT']}, other {counts['other']}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > limit:
        print(f"slvt_share: FAIL {share:.2f}% SLVT is over the limit of {limit}%")
        return False
    print(f"slvt_share: PASS {share:.2f}% SLVT, limit {limit}%")
    return True


def selftest(limit):
    body = {
        "good": ["INVx1_ASAP7_75t_L u0 (.A(a), .Y(b));", "INVx1_ASAP7_75t_SL u1 (.A(b), .Y(c));",
                 "BUFx2_ASAP7_75t_L u2 (.A(c), .Y(d));"],
        "bad": ["INVx1_ASAP7_75t_SL u0 (.A(a), .Y(b));", "INVx1_ASAP7_75t_SL u1 (.A(b), .Y(c));",
                "BUFx2_ASAP7_75t_L u2 (.A(c), .Y(d));"],
        "empty": [],
        "garbled": ["INVx1_ASAP7_75t_L u0 (.A(a), .Y(b));", "this is no netlist"],
    }
    expected = {"good": True, "bad": False, "empty": False, "garbled": False}
    ok = True
    for name, lines in body.items():
        with tempfile.NamedTemporaryFile("w", suffix=".v") as netlist:
            netlist.write("module t (a, d);\ninput a;\noutput d;\n" + "\n".join(lines) + "\nendmodule\n")
            netlist.flush()
            print(f"selftest: {name} netlist, expecting {'pass' if expected[name] else 'fail'}")
            if judge(netlist.name, limit) != expected[name]:
                print(f"selftest: FAIL on the {name} netlist")
                ok = False
    print("selftest: PASS" if ok else "selftest: FAIL")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed their share of the instances.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--selftest", action="store_true", help="show the check passing and failing")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.limit) else 1
    if not args.netlist:
        parser.error("give a netlist")
    return 0 if judge(args.netlist, args.limit) else 1


if __name__ == "__main__":
    sys.exit(main())
