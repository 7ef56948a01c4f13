#!/usr/bin/env python3
# DPCM rate on mixed and all-DPCM content

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor, as_completed

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from gen_cases import FILES, Case, dpcm_block, encode, filled_slice, flat_matrix, natural_matrix  # noqa: E402
from run_bench import judge  # noqa: E402
from vdec_encoder import AcCode, ContentSource, DpcmBlock, beats_needed  # noqa: E402
from vdec_model import SLICE_BEATS_MAX  # noqa: E402

FLOOR = 3980
SLICES = 48
EXTREME_SHARE = 0.002
PROCESSES = 4
MB_SAMPLES = 768

# content, seed, DPCM every n-th block, filled length in beats (None: as drawn); spreads in sixteenths
CASES = (
    ("every fourth block DPCM", 2001, 4, None),
    ("every second block DPCM", 2002, 2, SLICE_BEATS_MAX),
    ("all DPCM, 136 beats", 2003, 1, 136),
    ("all DPCM, 192 beats", 2004, 1, 192),
    ("all DPCM, 256 beats", 2005, 1, SLICE_BEATS_MAX),
)

# Low-level content, slices as drawn: content, seed, share of DPCM blocks in percent, coded
# coefficients of a transform block, percent of cycles with s_axis_tvalid, macroblocks that
# bound the timed span (None: first to last output beat). A stream at random fills and drains
# the lanes slowly, so its cases are timed from the end of macroblock 64 to the end of 320.
LOW_LEVEL_CASES = (
    ("a quarter of the blocks DPCM at random, low levels", 3003, 25, 64, 100, None),
    ("a quarter of the blocks DPCM at random, low levels", 3007, 25, 64, 100, None),
    ("a quarter of the blocks DPCM at random, low levels", 3008, 25, 64, 100, None),
    ("48 codes a block, input valid in 50% of cycles", 3103, 0, 48, 50, (64, 320)),
    ("48 codes a block, input valid in 50% of cycles", 3110, 0, 48, 50, (64, 320)),
    ("48 codes a block, input valid in 40% of cycles", 3105, 0, 48, 40, (64, 320)),
    ("48 codes a block, input valid in 40% of cycles", 3106, 0, 48, 40, (64, 320)),
)
FULL_RATE_REASON = "though four lanes can decode this content at full rate"


def slice_blocks(rng, every, spread, growth):
    source = ContentSource(rng)
    return [dpcm_block(source, spread, EXTREME_SHARE) if block % every == 0 else source.dense(growth)
            for block in range(96)]


def dense_slices(rng, every, beats):
    spread = 16 if beats is None else 4 * 16
    for _ in range(SLICES):
        if beats is None:
            # Spread the dense blocks' levels so that slices run from about 178 to 193 beats.
            writer = encode(slice_blocks(rng, every, spread, rng.uniform(0.1, 0.3)))
            assert beats_needed(writer.bits) <= SLICE_BEATS_MAX
        else:
            writer, spread = filled_slice(rng, lambda spread: slice_blocks(rng, every, spread, 0.2), beats, spread)
        yield writer


def low_level_slices(rng, share, codes):
    for _ in range(SLICES):
        source = ContentSource(rng)
        blocks = []
        for _ in range(96):
            # Draw residuals of -3 to 3, and levels of 1 to 3 in the first scan positions.
            if rng.randrange(100) < share:
                blocks.append(DpcmBlock([rng.randint(-3, 3) for _ in range(64)]))
            else:
                levels = [rng.choice((-3, -2, -1, 1, 2, 3)) for _ in range(codes - 1)]
                blocks.append(source.transform(source.prediction + rng.randint(-3, 3),
                                               [AcCode(0, level) for level in levels]))
        writer = encode(blocks)
        assert beats_needed(writer.bits) <= SLICE_BEATS_MAX
        yield writer


def write_case(seed, folder, slices, *content):
    # Name the case "workload", because the bench's workload run times its own case.
    case = Case("workload", seed, 32, 12, [natural_matrix(), flat_matrix()])
    rng = case.rng
    lengths = []
    for writer in slices(rng, *content):
        lengths.append(beats_needed(writer.bits))
        case.emit(writer, 8, rng.randint(1, 63), rng.randrange(2), 5)

    files, _, _ = case.render()
    path = os.path.join(folder, "tests", "cases", "workload")
    os.makedirs(path, exist_ok=True)
    for name in FILES:
        with open(os.path.join(path, name), "w") as handle:
            handle.write(files[name])
    return min(lengths), max(lengths)


def window_rate(output, period, window):
    # Take the span from the bench's progress notes, printed at every 64th macroblock.
    times = {int(count): float(time) for time, count in
             re.findall(r"^\[([0-9.]+) ns\] workload: (\d+) of \d+ macroblocks checked$", output, re.M)}
    first, last = window
    if first not in times or last not in times:
        return None
    cycles = round((times[last] - times[first]) / period)
    return (last - first) * MB_SAMPLES * 1000 // cycles


def run_case(binary, period, folder, seed, slices, content, valid=100, window=None):
    low, high = write_case(seed, folder, slices, *content)
    command = [binary, "+test=workload", f"+period_ns={period}"]
    if valid < 100:
        command += [f"+valid_percent={valid}", f"+seed={seed}"]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
        fault = judge(output, result.returncode)
    except subprocess.TimeoutExpired as error:
        output, fault = str(error.stdout or ""), "no end after 900 s"
    except OSError as error:
        output, fault = "", f"cannot start the bench: {error}"
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)

    if window is None:
        figures = re.findall(r"^FIGURE samples_per_kcycle (\d+)$", output, re.M)
        rate = int(figures[-1]) if figures else None
    else:
        rate = window_rate(output, period, window)
    return low, high, rate, fault


def main():
    parser = argparse.ArgumentParser(description="Time mixed and all-DPCM cases of full length on the bench binary.")
    parser.add_argument("binary", help="testbench binary built from design.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for the generated cases and the run logs")
    args = parser.parse_args()

    binary = os.path.abspath(args.binary)
    period = json.load(open(args.design))["clocks"][0]["period_ns"]
    total = len(CASES) + len(LOW_LEVEL_CASES)
    print(f"dpcm_rate: {total} cases of {SLICES} slices, floor {FLOOR} samples per 1,000 cycles, "
          f"into {args.out}", flush=True)

    # Generate and time the cases side by side, reporting each as it ends.
    failed = False
    with ProcessPoolExecutor(PROCESSES) as pool:
        jobs = {}
        for number, (content, seed, every, beats) in enumerate(CASES):
            folder = os.path.abspath(os.path.join(args.out, f"case{number}"))
            job = pool.submit(run_case, binary, period, folder, seed, dense_slices, (every, beats))
            jobs[job] = (content, None, None)
        for number, (content, seed, share, codes, valid, window) in enumerate(LOW_LEVEL_CASES, len(CASES)):
            folder = os.path.abspath(os.path.join(args.out, f"case{number}"))
            job = pool.submit(run_case, binary, period, folder, seed, low_level_slices, (share, codes), valid, window)
            jobs[job] = (f"{content}, seed {seed}", window, FULL_RATE_REASON)
        for job in as_completed(jobs):
            content, window, reason = jobs[job]
            try:
                low, high, rate, fault = job.result()
            except Exception as error:
                print(f"dpcm_rate: {content}: FAIL, the case was not made: {error!r}", flush=True)
                failed = True
                continue
            if fault:
                verdict = f"FAIL, the run did not pass: {fault}"
            elif rate is None:
                verdict = "FAIL, the run gave no figure"
            elif rate < FLOOR:
                verdict = f"FAIL, under {FLOOR}" + (f" {reason}" if reason else "")
            else:
                verdict = "PASS"
            failed |= verdict != "PASS"
            figure = "no figure" if rate is None else f"{rate} samples per 1,000 cycles"
            if window is not None:
                figure += f" from macroblock {window[0]} to {window[1]}"
            print(f"dpcm_rate: {content}, slices of {low} to {high} beats: {figure}, {verdict}", flush=True)

    print("dpcm_rate: FAIL" if failed else "dpcm_rate: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
