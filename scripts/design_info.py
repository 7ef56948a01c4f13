#!/usr/bin/env python3
# Fields of design.json

import json
import sys

KEYS = {
    "files": lambda design: design["files"],
    "top": lambda design: [design["top"]],
    "bench_top": lambda design: [design["bench"]["top"]],
    "bench_files": lambda design: design["bench"]["files"],
    "bench_inc": lambda design: design["bench"].get("inc") or [],
    "plusargs": lambda design: design["bench"]["plusargs"],
    "period_ns": lambda design: [str(design["clocks"][0]["period_ns"])],
    "timescale": lambda design: [design["bench"].get("timescale") or "1ns/1ps"],
}

if len(sys.argv) != 3 or sys.argv[2] not in KEYS:
    sys.exit(f"usage: design_info.py DESIGN_JSON {'|'.join(KEYS)}")
try:
    design = json.load(open(sys.argv[1]))
    values = KEYS[sys.argv[2]](design)
except (OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f"design_info: {sys.argv[1]}: {error!r}")
print("\n".join(values))
