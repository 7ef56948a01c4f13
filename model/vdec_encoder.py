#!/usr/bin/env python3
# VDEC test stream encoder

from vdec_model import ZIGZAG, TRANSFORM

BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1


class Bits:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, width):
        assert 0 <= field < (1 << width)
        self.value = (self.value << width) | field
        self.length += width

    def extend(self, other):
        self.put(other.value, other.length)


def code_value(number):
    return 2 * number - 1 if number > 0 else -2 * number


def put_exp_golomb(bits, value):
    # write q zeros, then the q + 1 bits of value + 1
    prefix = (value + 1).bit_length() - 1
    bits.put(value + 1, 2 * prefix + 1)


def wrap16(value):
    return (value + 0x8000) % 0x10000 - 0x8000


class AcCode:
    def __init__(self, run, level, escape=False, long_run=False):
        self.run = run
        self.level = level
        self.escape = escape
        self.long_run = long_run


class TransformBlock:
    def __init__(self, dc_difference, codes):
        self.dc_difference = dc_difference
        self.codes = codes


class DpcmBlock:
    def __init__(self, residuals):
        self.residuals = residuals


class RawBlock:
    """Arbitrary bits in place of a block, for code errors."""

    def __init__(self, bits):
        self.bits = bits


class SliceWriter:
    def __init__(self, strict=True):
        self.bits = Bits()
        self.strict = strict
        self.prediction = 0
        self.expected = []
        self.k_used = set()
        self.escapes = 0
        self.rice_prefix_max = 0

    def write(self, block):
        if isinstance(block, TransformBlock):
            self.transform(block)
        elif isinstance(block, DpcmBlock):
            self.dpcm(block)
        else:
            self.bits.extend(block.bits)
            self.expected.append(("raw", None))

    def transform(self, block):
        bits = self.bits
        levels = [0] * 64

        # write the flag and DC code
        assert -16383 <= block.dc_difference <= 16383
        bits.put(0, 1)
        put_exp_golomb(bits, code_value(block.dc_difference))
        self.prediction = wrap16(self.prediction + block.dc_difference)
        levels[0] = self.prediction
        bits.put(0 if block.codes else 1, 1)

        # write the AC codes
        position = 0
        k = 0
        for index, code in enumerate(block.codes):
            last = index == len(block.codes) - 1
            position += code.run + 1
            if self.strict:
                assert 0 <= code.run <= 63 and position <= 63
                assert position < 63 or last
                assert code.level != 0 and -8192 <= code.level <= 8192
            if code.long_run or code.run:
                bits.put(1, 1)
                bits.put(code.run, 6)
            else:
                bits.put(0, 1)

            self.k_used.add(k)
            magnitude = abs(code.level) - 1
            if code.escape or magnitude >= (10 << k):
                bits.put(0, 10)
                bits.put(magnitude, 13)
                self.escapes += 1
                k = min(k + 1, 5)
            else:
                quotient = magnitude >> k
                suffix = magnitude & ((1 << k) - 1)
                bits.put(1, quotient + 1)
                bits.put(suffix, k)
                self.rice_prefix_max = max(self.rice_prefix_max, quotient)
                if quotient >= 2:
                    k = min(k + 1, 5)
                elif quotient == 0 and k > 0 and suffix < (1 << (k - 1)):
                    k -= 1

            bits.put(1 if code.level < 0 else 0, 1)
            bits.put(1 if last else 0, 1)
            if position <= 63:
                levels[ZIGZAG[position]] = code.level

        self.expected.append(("transform", levels))

    def dpcm(self, block):
        assert len(block.residuals) == 64
        self.bits.put(1, 1)
        for residual in block.residuals:
            assert -4095 <= residual <= 4095
            put_exp_golomb(self.bits, code_value(residual))
        self.expected.append(("dpcm", list(block.residuals)))


def header_tuser(mb_count, mb_x, mb_y, qscale, msel, frame, sos=1, reserved=0):
    return (sos | (mb_count - 1) << 1 | mb_x << 4 | mb_y << 12 | qscale << 20 | msel << 26
            | frame << 27 | reserved << 31)


def slice_beats(tuser, bits, beats=None, rng=None, noisy_user=False):
    """Cut a payload into beats: random padding after the payload when rng is given,
    a payload longer than the beats is cut short."""
    needed = -(-bits.length // BEAT_BITS)
    count = needed if beats is None else beats
    total = count * BEAT_BITS
    if bits.length >= total:
        payload = bits.value >> (bits.length - total)
    else:
        padding_width = total - bits.length
        padding = rng.getrandbits(padding_width) if rng else 0
        payload = (bits.value << padding_width) | padding

    out = []
    for j in range(count):
        data = (payload >> (BEAT_BITS * (count - 1 - j))) & BEAT_MASK
        if j == 0:
            user = tuser
        elif noisy_user and rng.random() < 0.5:
            user = rng.getrandbits(32)
        else:
            user = 0
        out.append((data, user, 1 if j == count - 1 else 0))
    return out


def beats_needed(bits):
    return -(-bits.length // BEAT_BITS)


# build block content

def forward_dct(samples):
    """Integer forward transform with the inverse's constants, level shifted by 2048."""
    rows = []
    for r in range(8):
        row = [samples[8 * r + n] - 2048 for n in range(8)]
        rows.append([sum(row[n] * TRANSFORM[k][n] for n in range(8)) for k in range(8)])
    out = [0] * 64
    for k in range(8):
        for l in range(8):
            total = sum(rows[m][l] * TRANSFORM[k][m] for m in range(8))
            out[8 * k + l] = (total + (1 << 23)) >> 24
    return out


def natural_samples(rng, smooth):
    base = rng.randrange(200, 3900)
    slope_x = rng.randint(-smooth, smooth)
    slope_y = rng.randint(-smooth, smooth)
    noise = max(1, smooth // 3)
    return [min(4095, max(0, base + slope_x * c + slope_y * r + rng.randint(-noise, noise)))
            for r in range(8) for c in range(8)]


def quantize(coefficients, weights, qscale):
    levels = []
    for index, value in enumerate(coefficients):
        step = weights[index] * qscale
        if step == 0:
            levels.append(0)
            continue
        magnitude = (abs(value) * 16 + step // 2) // step
        levels.append(-magnitude if value < 0 else magnitude)
    return levels


def codes_from_levels(scan_levels, rng=None, escape_share=0.0, long_run_share=0.0):
    codes = []
    run = 0
    for level in scan_levels[1:]:
        if level == 0:
            run += 1
            continue
        level = max(-8192, min(8192, level))
        escape = rng is not None and rng.random() < escape_share
        long_run = rng is not None and run == 0 and rng.random() < long_run_share
        codes.append(AcCode(run, level, escape, long_run))
        run = 0
    return codes


class ContentSource:
    """Tracks the DC prediction of a slice so that blocks can be given absolute DC levels."""

    def __init__(self, rng):
        self.rng = rng
        self.prediction = 0

    def transform(self, dc_level, codes):
        difference = max(-16383, min(16383, dc_level - self.prediction))
        self.prediction = wrap16(self.prediction + difference)
        return TransformBlock(difference, codes)

    def natural(self, weights, qscale, smooth=40, escape_share=0.0, long_run_share=0.0):
        coefficients = forward_dct(natural_samples(self.rng, smooth))
        raster = quantize(coefficients, weights, qscale)
        scan = [raster[ZIGZAG[p]] for p in range(64)]
        codes = codes_from_levels(scan, self.rng, escape_share, long_run_share)
        return self.transform(max(-32768, min(32767, scan[0])), codes)

    def dense(self, growth):
        rng = self.rng
        codes = []
        for _ in range(63):
            magnitude = 1
            while rng.random() < growth and magnitude < 8192:
                magnitude += 1
            codes.append(AcCode(0, magnitude if rng.random() < 0.5 else -magnitude))
        return self.transform(self.prediction + rng.randint(-40, 40), codes)

    def extreme(self, density):
        rng = self.rng
        codes = []
        position = 0
        while rng.random() < density and position < 63:
            if rng.random() < 0.5:
                run = 0
            else:
                run = rng.randint(0, min(63, 62 - position))
            position += run + 1
            choice = rng.random()
            if choice < 0.08:
                magnitude = 8192
            elif choice < 0.25:
                magnitude = rng.randint(1, 8192)
            elif choice < 0.55:
                magnitude = rng.randint(1, 330)
            else:
                magnitude = rng.randint(1, 12)
            level = -magnitude if rng.random() < 0.5 else magnitude
            codes.append(AcCode(run, level, escape=rng.random() < 0.05,
                                long_run=run == 0 and rng.random() < 0.1))
        if position < 63 and rng.random() < 0.15:
            codes.append(AcCode(62 - position, rng.choice((-1, 1, -8192, 8192, 17, -300))))

        # steer the DC level back towards 0 between the large steps
        choice = rng.random()
        if choice < 0.06:
            difference = rng.choice((-16383, 16383))
        elif choice < 0.15:
            difference = rng.randint(-16383, 16383)
        else:
            difference = max(-16383, min(16383, -(self.prediction // 2) + rng.randint(-60, 60)))
        self.prediction = wrap16(self.prediction + difference)
        return TransformBlock(difference, codes)

    def dpcm(self, spread, extreme_share=0.0):
        rng = self.rng
        residuals = []
        for _ in range(64):
            if rng.random() < extreme_share:
                residuals.append(rng.choice((-4095, 4095, rng.randint(-4095, 4095))))
            else:
                residuals.append(sum(rng.randint(-spread, spread) for _ in range(3)) // 2)
        return DpcmBlock(residuals)
