#!/usr/bin/env python3
# VDEC reference decoder

import argparse
import os
import sys

BEAT_BITS = 128
SLICE_BEATS_MAX = 256
BLOCKS_PER_MB = 12
BEATS_PER_MB = 192

ERR_RESYNC = 1
ERR_HEADER = 2
ERR_GEOMETRY = 4
ERR_LENGTH = 8
ERR_CODE = 16

DC_PREFIX_MAX = 14
RESIDUAL_PREFIX_MAX = 12
ESCAPE_ZEROS = 10
ESCAPE_BITS = 13
RICE_K_MAX = 5

ZIGZAG = (
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
)

TRANSFORM = (
    (1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448),
    (2009, 1703, 1138, 400, -400, -1138, -1703, -2009),
    (1892, 784, -784, -1892, -1892, -784, 784, 1892),
    (1703, -400, -2009, -1138, 1138, 2009, 400, -1703),
    (1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448),
    (1138, -2009, 400, 1703, -1703, -400, 2009, -1138),
    (784, -1892, 1892, -784, -784, 1892, -1892, 784),
    (400, -1138, 1703, -2009, 2009, -1703, 1138, -400),
)


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed_value(code_value):
    if code_value & 1:
        return (code_value + 1) >> 1
    return -(code_value >> 1)


class SliceHeader:
    def __init__(self, tuser):
        self.sos = tuser & 1
        self.mb_count = ((tuser >> 1) & 7) + 1
        self.mb_x = (tuser >> 4) & 0xFF
        self.mb_y = (tuser >> 12) & 0xFF
        self.qscale = (tuser >> 20) & 0x3F
        self.msel = (tuser >> 26) & 1
        self.frame = (tuser >> 27) & 0xF
        self.reserved = (tuser >> 31) & 1

    def bad(self):
        return self.qscale == 0 or self.reserved == 1

    def outside(self, width, height):
        return self.mb_x + self.mb_count > width or self.mb_y >= height


class CodeError(Exception):
    pass


class BitReader:
    def __init__(self, beats):
        self.length = len(beats) * BEAT_BITS
        self.value = 0
        for data in beats:
            self.value = (self.value << BEAT_BITS) | data
        self.position = 0

    def read(self, width):
        end = self.position + width
        if end > self.length:
            raise CodeError("code runs past the last beat of the slice")
        field = (self.value >> (self.length - end)) & ((1 << width) - 1)
        self.position = end
        return field

    def zeros(self, limit):
        count = 0
        while count < limit:
            if self.position >= self.length:
                raise CodeError("code runs past the last beat of the slice")
            if (self.value >> (self.length - 1 - self.position)) & 1:
                break
            self.position += 1
            count += 1
        return count


class Block:
    TRANSFORM = "transform"
    DPCM = "dpcm"
    FILLED = "filled"

    def __init__(self, kind, values):
        self.kind = kind
        self.values = values


class SliceResult:
    def __init__(self, blocks, error_block, error_reason):
        self.blocks = blocks
        self.error_block = error_block
        self.error_reason = error_reason


class SliceDecoder:
    def __init__(self, beats, mb_count):
        self.reader = BitReader(beats)
        self.block_count = mb_count * BLOCKS_PER_MB
        self.prediction = 0

    def decode(self):
        blocks = []
        try:
            while len(blocks) < self.block_count:
                blocks.append(self.block())
        except CodeError as error:
            error_block = len(blocks)
            while len(blocks) < self.block_count:
                blocks.append(Block(Block.FILLED, [0] * 64))
            return SliceResult(blocks, error_block, str(error))
        return SliceResult(blocks, None, None)

    def exp_golomb(self, prefix_max, what):
        zeros = self.reader.zeros(prefix_max + 1)
        if zeros > prefix_max:
            raise CodeError("%s prefix of more than %d zeros" % (what, prefix_max))
        self.reader.read(1)
        return (1 << zeros) - 1 + self.reader.read(zeros)

    def dc_difference(self, code_value):
        return signed_value(code_value)

    def residual(self, code_value):
        return signed_value(code_value)

    def block(self):
        if self.reader.read(1):
            return self.dpcm_block()
        return self.transform_block()

    def dpcm_block(self):
        residuals = []
        for _ in range(64):
            code_value = self.exp_golomb(RESIDUAL_PREFIX_MAX, "residual")
            residuals.append(self.residual(code_value))
        return Block(Block.DPCM, residuals)

    def transform_block(self):
        reader = self.reader
        levels = [0] * 64

        # read the DC code
        code_value = self.exp_golomb(DC_PREFIX_MAX, "DC")
        self.prediction = wrap16(self.prediction + self.dc_difference(code_value))
        levels[0] = self.prediction
        last = reader.read(1)

        # read the AC codes
        position = 0
        k = 0
        while not last:
            run = reader.read(6) if reader.read(1) else 0
            position += run + 1
            if position > 63:
                raise CodeError("AC position %d above 63" % position)

            zeros = reader.zeros(ESCAPE_ZEROS)
            if zeros == ESCAPE_ZEROS:
                magnitude = reader.read(ESCAPE_BITS)
            else:
                reader.read(1)
                suffix = reader.read(k)
                magnitude = (zeros << k) | suffix

            negative = reader.read(1)
            last = reader.read(1)
            if position == 63 and not last:
                raise CodeError("AC position 63 without last")
            levels[ZIGZAG[position]] = -(magnitude + 1) if negative else magnitude + 1

            # adapt the Rice parameter
            if zeros >= 2:
                k = min(k + 1, RICE_K_MAX)
            elif zeros == 0 and k > 0 and suffix < (1 << (k - 1)):
                k -= 1

        return Block(Block.TRANSFORM, levels)


def dequantize(levels, weights, qscale):
    return [clamp((level * weight * qscale + 8) >> 4, -32768, 32767)
            for level, weight in zip(levels, weights)]


def inverse_dct(coefficients, matrix=TRANSFORM):
    # run the row pass
    rows = []
    for r in range(8):
        row = coefficients[8 * r:8 * r + 8]
        pass_out = [0] * 8
        for k in range(8):
            value = row[k]
            if value:
                basis = matrix[k]
                for n in range(8):
                    pass_out[n] += value * basis[n]
        rows.append([clamp((a + 256) >> 9, -131072, 131071) for a in pass_out])

    # run the column pass
    samples = [0] * 64
    for n in range(8):
        column = [0] * 8
        for k in range(8):
            value = rows[k][n]
            if value:
                basis = matrix[k]
                for m in range(8):
                    column[m] += value * basis[m]
        for m in range(8):
            samples[8 * m + n] = clamp(((column[m] + 16384) >> 15) + 2048, 0, 4095)
    return samples


def dpcm_rebuild(residuals, above):
    samples = [0] * 64
    for r in range(8):
        for c in range(8):
            reference = above[c] if r == 0 else samples[8 * (r - 1) + c]
            samples[8 * r + c] = clamp(reference + residuals[8 * r + c], 0, 4095)
    return samples


def rebuild_macroblock(blocks, weights, qscale, transform=inverse_dct):
    samples = []
    for index, block in enumerate(blocks):
        if block.kind == Block.DPCM:
            if index % 4 < 2:
                above = [2048] * 8
            else:
                above = samples[index - 2][56:64]
            samples.append(dpcm_rebuild(block.values, above))
        else:
            samples.append(transform(dequantize(block.values, weights, qscale)))
    return samples


def macroblock_beats(samples):
    beats = []
    for j in range(BEATS_PER_MB):
        block = samples[4 * (j // 64) + (j // 16) % 4]
        start = 8 * ((j // 2) % 8) + 4 * (j % 2)
        data = 0
        for i in range(4):
            data |= block[start + i] << (12 * i)
        beats.append(data)
    return beats


def unpack_matrices(words):
    matrices = []
    for select in range(2):
        weights = []
        for word in words[16 * select:16 * select + 16]:
            weights.extend((word >> (8 * i)) & 0xFF for i in range(4))
        matrices.append(weights)
    return matrices


class Macroblock:
    def __init__(self, frame, mb_y, mb_x, beats):
        self.frame = frame
        self.mb_y = mb_y
        self.mb_x = mb_x
        self.beats = beats

    def tag(self):
        return (self.frame, self.mb_y, self.mb_x)


class StreamDecoder:
    def __init__(self, geometry, matrix_words, slice_decoder=SliceDecoder):
        self.width = geometry & 0x1FF
        self.height = (geometry >> 16) & 0x1FF
        self.matrices = unpack_matrices(matrix_words)
        self.slice_decoder = slice_decoder
        self.err = 0
        self.drop_count = 0
        self.code_errors = 0
        self.slice_count = 0
        self.mb_count = 0
        self.macroblocks = []
        self.slices = []
        self.state = "start"
        self.header = None
        self.slice_beats = []

    def beat(self, data, user, last):
        if self.state in ("start", "resync"):
            if user & 1:
                self.slice_start(data, user, last)
            else:
                self.err |= ERR_RESYNC
                self.state = "resync"
        elif self.state == "slice":
            self.slice_beats.append(data)
            if last:
                self.slice_end()
                self.state = "start"
            elif len(self.slice_beats) == SLICE_BEATS_MAX:
                self.err |= ERR_LENGTH
                self.slice_end()
                self.state = "drop"
        elif self.state == "drop":
            if last:
                self.state = "start"

    def slice_start(self, data, user, last):
        header = SliceHeader(user)
        if header.bad() or header.outside(self.width, self.height):
            self.err |= ERR_HEADER if header.bad() else ERR_GEOMETRY
            self.drop_count += 1
            self.state = "start" if last else "drop"
            return

        self.slice_count += 1
        self.header = header
        self.slice_beats = [data]
        if last:
            self.slice_end()
            self.state = "start"
        else:
            self.state = "slice"

    def slice_end(self):
        header = self.header
        result = self.slice_decoder(self.slice_beats, header.mb_count).decode()
        self.slices.append((header, len(self.slice_beats), result))
        if result.error_block is not None:
            self.err |= ERR_CODE
            self.code_errors += 1

        weights = self.matrices[header.msel]
        for number in range(header.mb_count):
            blocks = result.blocks[BLOCKS_PER_MB * number:BLOCKS_PER_MB * (number + 1)]
            samples = rebuild_macroblock(blocks, weights, header.qscale)
            self.macroblocks.append(Macroblock(header.frame, header.mb_y, header.mb_x + number,
                                               macroblock_beats(samples)))
        self.mb_count += header.mb_count

    def registers(self):
        return {
            "ERR": self.err,
            "DROP_COUNT": self.drop_count,
            "CODE_ERRORS": self.code_errors,
            "SLICE_COUNT": self.slice_count,
            "MB_COUNT": self.mb_count,
        }


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise SystemExit("%s:%d: not a hex word: %r" % (path, number, text))
    return values


def decode_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    matrix_words = read_hex(os.path.join(folder, "matrix.hex"))
    decoder = StreamDecoder(meta[6], matrix_words)
    for word in read_hex(os.path.join(folder, "stream.hex")):
        decoder.beat(word & ((1 << 128) - 1), (word >> 128) & 0xFFFFFFFF, (word >> 160) & 1)
    if decoder.state not in ("start", "resync"):
        raise SystemExit("%s: stream ends inside a slice" % folder)
    return decoder, meta


def main():
    parser = argparse.ArgumentParser(description="Decode a test case and compare it with its expected files.")
    parser.add_argument("cases", nargs="+", help="case folders holding stream.hex, matrix.hex, meta.hex, expect.hex")
    arguments = parser.parse_args()

    failures = 0
    for folder in arguments.cases:
        decoder, meta = decode_case(folder)
        expected = read_hex(os.path.join(folder, "expect.hex"))
        decoded = []
        for macroblock in decoder.macroblocks:
            tag = (macroblock.frame << 64) | (macroblock.mb_y << 56) | (macroblock.mb_x << 48)
            decoded.extend(tag | data for data in macroblock.beats)

        # compare beats and registers
        problems = []
        if decoded != expected:
            beat = next((i for i, pair in enumerate(zip(decoded, expected)) if pair[0] != pair[1]),
                        min(len(decoded), len(expected)))
            problems.append("output differs from beat %d (%d decoded, %d expected)"
                            % (beat, len(decoded), len(expected)))
        registers = decoder.registers()
        checks = [("stream beats", len(read_hex(os.path.join(folder, "stream.hex"))), meta[0]),
                  ("macroblocks", registers["MB_COUNT"], meta[1]),
                  ("ERR", registers["ERR"], meta[2]),
                  ("DROP_COUNT", registers["DROP_COUNT"], meta[3]),
                  ("CODE_ERRORS", registers["CODE_ERRORS"], meta[4]),
                  ("SLICE_COUNT", registers["SLICE_COUNT"], meta[5])]
        for name, got, want in checks:
            if got != want:
                problems.append("%s is %d, meta.hex gives %d" % (name, got, want))

        status = "FAIL" if problems else "ok"
        print("%-40s %s  %d slices, %d macroblocks, ERR 0x%02x" % (folder, status, registers["SLICE_COUNT"],
                                                                 registers["MB_COUNT"], registers["ERR"]))
        for problem in problems:
            print("    " + problem)
        failures += bool(problems)

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
