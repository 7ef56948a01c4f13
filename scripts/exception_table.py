#!/usr/bin/env python3
# Timing exception summary across modes

import argparse
import json
import sys
import tempfile
from pathlib import Path

CONSTANT_COMMANDS = {"set_case_analysis"}


def read_rows(paths):
    rows = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 7 or not fields[4].isdigit():
                raise ValueError(f"{path}:{number}: not a row of the exception count")
            mode, sdc, sdc_line, command, count, text, endpoints = fields
            rows.append(
                {
                    "mode": mode,
                    "sdc": sdc,
                    "line": int(sdc_line),
                    "command": command,
                    "count": int(count),
                    "text": text,
                    "endpoints": set(endpoints.split()),
                }
            )
    return rows


def summarize(rows, report_path):
    failures = []
    modes = sorted({row["mode"] for row in rows})
    if not modes:
        failures.append("no exception rows")
    print(f"{'mode':6s} {'file:line':22s} {'endpoints':>9s}  command")
    for row in rows:
        where = f"{row['sdc']}:{row['line']}"
        print(f"{row['mode']:6s} {where:22s} {row['count']:9d}  {row['text']}")
        if row["count"] == 0:
            failures.append(f"{where} matches no endpoint")

    total = 0
    distinct_all = set()
    for mode in modes:
        paths = [row for row in rows if row["mode"] == mode and row["command"] not in CONSTANT_COMMANDS]
        constants = [row for row in rows if row["mode"] == mode and row["command"] in CONSTANT_COMMANDS]
        counted = sum(row["count"] for row in paths)
        distinct = set().union(*(row["endpoints"] for row in paths))
        distinct_all |= distinct
        total += counted
        print(
            f"summary: {mode}: {len(paths) + len(constants)} exceptions ({len(constants)} case analysis), "
            f"{counted} endpoints under path exceptions, {len(distinct)} distinct"
        )
    print(f"summary: all modes: {len(rows)} exceptions, {total} endpoints, {len(distinct_all)} distinct")

    if report_path:
        report = Path(report_path)
        if not report.is_file():
            failures.append(f"no sign-off report at {report_path}")
        else:
            figures = json.loads(report.read_text()).get("figures", {})
            for key, counted in (("exceptions", len(rows)), ("excepted_endpoints", total)):
                if key not in figures:
                    failures.append(f"sign-off report has no figure {key}")
                elif figures[key] != counted:
                    failures.append(f"sign-off {key} {figures[key]}, counted {counted}")
                else:
                    print(f"summary: sign-off {key} {figures[key]}, counted {counted}: consistent")
    else:
        print("summary: no sign-off report given, figures not compared")

    for failure in failures:
        print(f"summary: FAIL {failure}")
    print("summary: FAILED" if failures else "summary: PASSED")
    return not failures


def selftest():
    good = "func\tf.sdc\t3\tset_max_delay\t2\tset_max_delay 1 -from x\ta b\n"
    cases = {
        "good": (good, {"exceptions": 1, "excepted_endpoints": 2}, True),
        "sum off by one": (good, {"exceptions": 1, "excepted_endpoints": 3}, False),
        "empty exception": (good.replace("\t2\t", "\t0\t"), {"exceptions": 1, "excepted_endpoints": 0}, False),
        "missing figure": (good, {"exceptions": 1}, False),
    }
    ok = True
    with tempfile.TemporaryDirectory() as work:
        for name, (table, figures, expected) in cases.items():
            print(f"selftest: {name}")
            table_path = Path(work) / "func.tsv"
            report_path = Path(work) / "report.json"
            table_path.write_text(table)
            report_path.write_text(json.dumps({"figures": figures}))
            if summarize(read_rows([table_path]), report_path) != expected:
                ok = False
                print(f"selftest: {name} NOT as expected")
        print("selftest: broken row")
        (Path(work) / "broken.tsv").write_text("func\tf.sdc\t3\n")
        try:
            read_rows([Path(work) / "broken.tsv"])
            ok = False
            print("selftest: broken row NOT as expected")
        except ValueError as error:
            print(f"summary: FAIL {error}")
    print("selftest: PASSED" if ok else "selftest: FAILED")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Sum the endpoints of the timing exceptions over the modes")
    parser.add_argument("tables", nargs="*", help="tables of the exception count, one a mode")
    parser.add_argument("--signoff-report", help="report.json of a sign-off run to compare with")
    parser.add_argument("--selftest", action="store_true", help="show the summary passing and failing")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    try:
        rows = read_rows(args.tables)
    except (OSError, ValueError) as error:
        print(f"summary: FAIL {error}")
        return 1
    return 0 if summarize(rows, args.signoff_report) else 1


if __name__ == "__main__":
    sys.exit(main())
