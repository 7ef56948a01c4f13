#!/usr/bin/env python3
# DPCM rate against slice length

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from gen_cases import FILES, Case, encode, flat_matrix, natural_matrix  # noqa: E402
from vdec_encoder import ContentSource, beats_needed  # noqa: E402

GOAL = 3980
FULL_RATE_BEATS = 136
SLICES = 16


def write_case(spread, growth, folder):
    # Name the case "workload", because the bench's workload run measures its own case with no gaps
    case = Case("workload", 2000 + spread, 32, 8, [natural_matrix(), flat_matrix()])
    rng = case.rng
    sizes = []
    for _ in range(SLICES):
        source = ContentSource(rng)
        while True:
            if growth is None:
                blocks = [source.dpcm(spread) for _ in range(96)]
            else:
                blocks = [source.dpcm(spread) if block % 4 == 0 else source.dense(growth) for block in range(96)]
            writer = encode(blocks)
            if beats_needed(writer.bits) <= 256:
                break
        sizes.append(beats_needed(writer.bits))
        case.emit(writer, 8, rng.randint(1, 63), rng.randrange(2), 5)
    files, _, _ = case.render()
    path = os.path.join(folder, "tests", "cases", "workload")
    os.makedirs(path, exist_ok=True)
    for name in FILES:
        with open(os.path.join(path, name), "w") as handle:
            handle.write(files[name])
    return min(sizes), max(sizes)


def measure(binary, folder, period):
    result = subprocess.run([os.path.abspath(binary), "+test=workload", f"+period_ns={period}"],
                            cwd=folder, capture_output=True, text=True, timeout=300)
    lines = (result.stdout + result.stderr).splitlines()
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE samples_per_kcycle")]
    passed = result.returncode == 0 and "BENCH PASS" in lines
    return (int(figures[0]) if figures else None), passed


def main():
    parser = argparse.ArgumentParser(description="Measure the all-DPCM rate for slices of growing length.")
    parser.add_argument("binary", help="testbench binary built from design.json")
    parser.add_argument("--out", required=True, help="folder for the generated cases and the logs")
    parser.add_argument("--spreads", default="1 2 3 5 8", help="residual spreads, one all-DPCM case each")
    parser.add_argument("--mixed", default="0.1 0.3",
                        help="level growths of dense transform blocks, one case each with every fourth block DPCM")
    parser.add_argument("--period", default="1.176")
    args = parser.parse_args()

    cases = [(f"all DPCM, spread {word}", int(word), None) for word in args.spreads.split()]
    cases += [(f"every fourth block DPCM, growth {word}", 1, float(word)) for word in args.mixed.split()]
    failed = False
    for number, (name, spread, growth) in enumerate(cases):
        folder = os.path.join(args.out, f"case{number}")
        low, high = write_case(spread, growth, folder)
        rate, passed = measure(args.binary, folder, args.period)
        if rate is None or not passed:
            print(f"dpcm_slice_rate: {name}, slices of {low} to {high} beats: FAIL, the run did not pass or "
                  "gave no figure")
            failed = True
            continue
        verdict = "measured"
        if growth is None and high <= FULL_RATE_BEATS:
            verdict = "PASS" if rate >= GOAL else f"FAIL, under {GOAL}"
            failed |= rate < GOAL
        print(f"dpcm_slice_rate: {name}, slices of {low} to {high} beats: {rate} samples per 1,000 cycles, "
              f"{verdict}", flush=True)
    print("dpcm_slice_rate: FAIL" if failed else "dpcm_slice_rate: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
