#!/usr/bin/env python3
# VDEC model self-check

import argparse
import math
import random
import sys
import time

from vdec_model import SliceDecoder, StreamDecoder, ZIGZAG, TRANSFORM, inverse_dct
from vdec_encoder import ContentSource, SliceWriter, header_tuser, slice_beats


class FlippedDcDecoder(SliceDecoder):
    def dc_difference(self, code_value):
        return -super().dc_difference(code_value)


def transposed_inverse_dct(coefficients):
    transposed = tuple(tuple(TRANSFORM[n][k] for n in range(8)) for k in range(8))
    return inverse_dct(coefficients, transposed)


def standard_zigzag():
    order = []
    for diagonal in range(15):
        cells = [(row, diagonal - row) for row in range(8) if 0 <= diagonal - row < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(8 * row + column for row, column in cells)
    return tuple(order)


def check_constants(table):
    problems = []
    for k in range(8):
        scale = math.sqrt(1.0 / 8) if k == 0 else 0.5
        for n in range(8):
            wanted = round(4096 * scale * math.cos((2 * n + 1) * k * math.pi / 16))
            if table[k][n] != wanted:
                problems.append("C[%d][%d] is %d, the formula gives %d" % (k, n, table[k][n], wanted))
    if ZIGZAG != standard_zigzag():
        problems.append("zigzag table differs from the diagonal scan")
    return problems


# compare with double precision

IDCT_TOLERANCE = 2

BASIS = [[(math.sqrt(1.0 / 8) if k == 0 else 0.5) * math.cos((2 * n + 1) * k * math.pi / 16)
          for n in range(8)] for k in range(8)]


def forward_double(samples):
    rows = [[sum(samples[8 * r + n] * BASIS[k][n] for n in range(8)) for k in range(8)] for r in range(8)]
    return [sum(rows[m][l] * BASIS[k][m] for m in range(8)) for k in range(8) for l in range(8)]


def inverse_double(coefficients):
    rows = [[sum(coefficients[8 * r + k] * BASIS[k][n] for k in range(8)) for n in range(8)] for r in range(8)]
    return [sum(rows[k][n] * BASIS[k][m] for k in range(8)) for m in range(8) for n in range(8)]


CONTENT_KINDS = ("uniform noise", "0 and 4095 only", "smooth ramp", "vertical edge")


def test_content(rng, kind):
    if kind == 0:
        return [rng.randint(0, 4095) for _ in range(64)]
    if kind == 1:
        return [rng.choice((0, 4095)) for _ in range(64)]
    if kind == 2:
        base = rng.randint(0, 4095)
        slope = rng.randint(-300, 300)
        return [min(4095, max(0, base + slope * (r + c) + rng.randint(-20, 20))) for r in range(8) for c in range(8)]
    edge = rng.randint(1, 7)
    low, high = rng.randint(0, 4095), rng.randint(0, 4095)
    return [high if c >= edge else low for r in range(8) for c in range(8)]


def check_transform(rng, blocks, transform):
    """Return, for each kind of content, the largest difference, the samples off, the samples off
    by more than the tolerance and the samples compared."""
    results = []
    for kind in range(len(CONTENT_KINDS)):
        worst = 0
        off = 0
        beyond = 0
        for _ in range(blocks):
            samples = test_content(rng, kind)
            coefficients = [int(round(value)) for value in forward_double([s - 2048 for s in samples])]
            exact = [min(4095, max(0, math.floor(value + 2048.5))) for value in inverse_double(coefficients)]
            for got, wanted in zip(transform(coefficients), exact):
                difference = abs(got - wanted)
                worst = max(worst, difference)
                off += difference != 0
                beyond += difference > IDCT_TOLERANCE
        results.append((worst, off, beyond, blocks * 64))
    return results


# run the round trip

def random_slice(rng, mb_count):
    source = ContentSource(rng)
    weights = [rng.randint(1, 255) for _ in range(64)]
    blocks = []
    style = rng.randrange(4)
    for _ in range(12 * mb_count):
        choice = rng.random()
        if choice < 0.2:
            blocks.append(source.dpcm(rng.choice((1, 4, 60, 2000)), rng.choice((0.0, 0.05))))
        elif style == 0 or choice < 0.35:
            blocks.append(source.extreme(rng.choice((0.3, 0.8, 0.97))))
        elif style == 1:
            blocks.append(source.dense(rng.choice((0.3, 0.7, 0.95))))
        else:
            blocks.append(source.natural(weights, rng.randint(1, 63), smooth=rng.choice((3, 30, 300)),
                                         escape_share=0.05, long_run_share=0.1))
    return blocks


def round_trip(rng, slices, decoder_class):
    stream = StreamDecoder(256 | (256 << 16), [0x10101010] * 32, decoder_class)
    intended = []
    coverage = {"k": set(), "escapes": 0, "rice_prefix_max": 0, "dpcm": 0, "wraps": 0, "sizes": set()}
    for number in range(slices):
        mb_count = 1 + number % 8
        writer = SliceWriter()
        for block in random_slice(rng, mb_count):
            writer.write(block)
        if writer.bits.length > 256 * 128:
            continue

        header = (mb_count, rng.randint(0, 256 - mb_count), rng.randrange(256), rng.randint(1, 63),
                  rng.randrange(2), rng.randrange(16))
        for data, user, last in slice_beats(header_tuser(*header), writer.bits, rng=rng, noisy_user=True):
            stream.beat(data, user, last)
        intended.append((header, writer.expected))

        coverage["k"] |= writer.k_used
        coverage["escapes"] += writer.escapes
        coverage["rice_prefix_max"] = max(coverage["rice_prefix_max"], writer.rice_prefix_max)
        coverage["dpcm"] += sum(kind == "dpcm" for kind, _ in writer.expected)
        coverage["sizes"].add(mb_count)

    mismatches = []
    for (header, expected), (parsed, length, result) in zip(intended, stream.slices):
        fields = (parsed.mb_count, parsed.mb_x, parsed.mb_y, parsed.qscale, parsed.msel, parsed.frame)
        if fields != header:
            mismatches.append("header %s parsed as %s" % (header, fields))
        if result.error_block is not None:
            mismatches.append("code error at block %d: %s" % (result.error_block, result.error_reason))
            continue
        previous = 0
        for index, ((kind, values), block) in enumerate(zip(expected, result.blocks)):
            if kind != block.kind or values != block.values:
                mismatches.append("slice %s block %d differs" % (header, index))
            if kind == "transform":
                if abs(values[0] - previous) > 16383:
                    coverage["wraps"] += 1
                previous = values[0]
    if len(stream.slices) != len(intended):
        mismatches.append("%d slices decoded, %d sent" % (len(stream.slices), len(intended)))
    return mismatches, len(intended), coverage


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against its encoder and a "
                                                 "double-precision inverse DCT.")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="use a wrong transform table, a transposed inverse DCT and a decoder with "
                             "the DC sign flipped, to show that every check fails")
    parser.add_argument("--slices", type=int, default=240)
    parser.add_argument("--blocks", type=int, default=600, help="blocks per kind of content")
    arguments = parser.parse_args()

    failures = []
    started = time.time()

    # check constants and scan order
    table = [list(row) for row in TRANSFORM]
    if arguments.broken:
        table[3][5] += 1
    problems = check_constants(table)
    print("constants: %s" % ("; ".join(problems) if problems else "transform table and zigzag scan match"))
    if problems:
        failures.append("constants")

    # check the inverse DCT
    transform = transposed_inverse_dct if arguments.broken else inverse_dct
    results = check_transform(random.Random(11), arguments.blocks, transform)
    for kind, (worst, off, beyond, samples) in zip(CONTENT_KINDS, results):
        print("inverse DCT, %-16s %d blocks, largest difference %d, %d of %d samples off (%.3f%%), "
              "%d by more than %d" % (kind + ":", arguments.blocks, worst, off, samples, 100.0 * off / samples,
                                      beyond, IDCT_TOLERANCE))
    worst = max(result[0] for result in results)
    if worst > IDCT_TOLERANCE:
        print("    largest difference %d is above %d" % (worst, IDCT_TOLERANCE))
        failures.append("inverse DCT")

    # run encoder and decoder
    decoder_class = FlippedDcDecoder if arguments.broken else SliceDecoder
    mismatches, slices, coverage = round_trip(random.Random(12), arguments.slices, decoder_class)
    print("round trip: %d slices, %d escapes, k values %s, Rice prefix up to %d, %d DPCM blocks, "
          "%d DC wraps, slice sizes %s"
          % (slices, coverage["escapes"], sorted(coverage["k"]), coverage["rice_prefix_max"],
             coverage["dpcm"], coverage["wraps"], sorted(coverage["sizes"])))
    for mismatch in mismatches[:5]:
        print("    " + mismatch)
    if mismatches:
        print("    %d mismatches" % len(mismatches))
        failures.append("round trip")
    if (coverage["k"] != set(range(6)) or not coverage["escapes"] or not coverage["dpcm"]
            or coverage["rice_prefix_max"] < 9 or not coverage["wraps"] or coverage["sizes"] != set(range(1, 9))):
        print("    content does not cover every code form")
        failures.append("round trip coverage")

    # prove the round trip catches a broken decoder
    if not arguments.broken:
        caught, _, _ = round_trip(random.Random(13), 16, FlippedDcDecoder)
        print("broken decoder (DC sign flipped): %s" % ("caught, %d mismatches" % len(caught) if caught
                                                        else "NOT caught"))
        if not caught:
            failures.append("broken decoder")

    print("time %.1f s" % (time.time() - started))
    if failures:
        print("FAIL: %s" % ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
