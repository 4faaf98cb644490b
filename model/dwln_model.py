#!/usr/bin/env python3
# Veleta-DWLN reference model

import argparse
import math
import random
import re
import sys
from collections import namedtuple
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARAMS_FILE = ROOT / "rtl" / "dwln_params.vh"
SEED_FILE = ROOT / "rtl" / "dwln_rsqrt_seed.vh"

PIXELS = 16
TAPS = 7
COLUMNS = PIXELS + TAPS - 1
TILES = 8
MIN_CHANNELS = 96
MAX_CHANNELS = 384

Record = namedtuple("Record", "weights bias gamma beta")
Statistics = namedtuple("Statistics", "s1 s2 mean8 msq8 sq8 difference var8 v8 index rstd rsh")
RunResult = namedtuple("RunResult", "words statistics acc x y")


def read_lanes(path=PARAMS_FILE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+integer\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no LANES definition")
    lanes = int(match.group(1))
    if lanes not in (2, 3):
        raise ValueError(f"{path}: LANES = {lanes} is not 2 or 3")
    return lanes


# Rounding and saturation

def rne(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat8(value):
    return saturate(value, 8)


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


def check_width(name, value, bits, signed):
    if signed:
        fits = -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    else:
        fits = 0 <= value < (1 << bits)
    if not fits:
        kind = "signed" if signed else "unsigned"
        raise OverflowError(f"{name} = {value} does not fit {kind} {bits} bits")


# Channel mapping

def group_size(lanes):
    return TILES * lanes


def legal_counts(lanes):
    return list(range(MIN_CHANNELS, MAX_CHANNELS + 1, group_size(lanes)))


def channel_tile(channel, lanes):
    return (channel % group_size(lanes)) // lanes


def channel_of(group, tile, lane, lanes):
    return group * group_size(lanes) + tile * lanes + lane


# Reciprocal of the channel count

def reciprocal_table(lanes):
    return {count: round(Fraction(1 << 24, count)) for count in legal_counts(lanes)}


def reciprocal(channels, lanes):
    table = reciprocal_table(lanes)
    if channels not in table:
        raise ValueError(f"C = {channels} is not a legal count at LANES = {lanes}")
    return table[channels]


# Reciprocal square root seed

def seed_midpoint(index):
    fraction = index % 32
    scale = 1 if index < 32 else 2
    return Fraction(scale * (65 + 2 * fraction), 64)


def nearest_sqrt(square):
    # Round sqrt(square) to the nearest integer, ties to even, without floats
    twice = math.isqrt(4 * square.numerator // square.denominator)
    if twice * twice == 4 * square and twice % 2 == 1:
        low = twice // 2
        return low if low % 2 == 0 else low + 1
    return (twice + 1) // 2


def seed_table():
    return [nearest_sqrt(Fraction(1 << 30) / seed_midpoint(index)) for index in range(64)]


SEEDS = seed_table()


def leading_one(value):
    return value.bit_length() - 1


def seed_index(v8):
    position = leading_one(v8)
    fraction = ((v8 << 5) >> position) & 31
    return 32 * (position % 2) + fraction


def reciprocal_sqrt(v8, seeds=SEEDS):
    position = leading_one(v8)
    exponent = position // 2
    y0 = seeds[seed_index(v8)]
    a = rne(y0 * y0, 15)
    q = rne(v8 * a, 2 * exponent)
    y1 = rne(y0 * (3 * (1 << 15) - q), 16)
    return y1, 11 + exponent


# Convolution

def conv_channel(record, columns, shift):
    results = []
    for pixel in range(PIXELS):
        acc = record.bias
        for i in range(TAPS):
            column = columns[pixel + i]
            for r in range(TAPS):
                acc += record.weights[r][i] * column[r]
        check_width("acc", acc, 26, True)
        results.append((acc, sat16(rne(acc, shift))))
    return results


def tile_partial_sums(x, lanes):
    sums = [[[0, 0] for _ in range(PIXELS)] for _ in range(TILES)]
    for channel, values in enumerate(x):
        tile = channel_tile(channel, lanes)
        for pixel, value in enumerate(values):
            sums[tile][pixel][0] += value
            sums[tile][pixel][1] += value * value
    for tile_sums in sums:
        for sum_x, sum_sq in tile_sums:
            check_width("tile sum of x", sum_x, 22, True)
            check_width("tile sum of x squared", sum_sq, 36, False)
    return sums


# Statistics of one pixel

def statistics(s1, s2, channels, lanes, seeds=SEEDS):
    check_width("S1", s1, 25, True)
    check_width("S2", s2, 39, False)
    r = reciprocal(channels, lanes)
    check_width("R", r, 18, False)

    # Clamp the mean because R is rounded up for some counts, which takes
    # an all -32768 pixel just below the 24-bit range.
    mean8 = sat24(rne(s1 * r, 16))
    msq8 = rne(s2 * r, 16)
    check_width("msq8", msq8, 39, False)
    sq8 = rne(mean8 * mean8, 8)
    check_width("sq8", sq8, 39, False)

    # Clamp the variance and add epsilon
    difference = msq8 - sq8
    var8 = max(difference, 0)
    v8 = var8 + 1
    check_width("v8", v8, 40, False)

    rstd, rsh = reciprocal_sqrt(v8, seeds)
    return Statistics(s1, s2, mean8, msq8, sq8, difference, var8, v8, seed_index(v8), rstd, rsh)


# Normalization

def normalize(x, mean8, rstd, rsh, gamma, beta):
    d8 = 256 * x - mean8
    check_width("d8", d8, 26, True)
    z8 = sat16(rne(d8 * rstd, rsh))
    return sat8(rne(z8 * gamma + 256 * beta, 16))


def pack_output(values):
    word = 0
    for pixel, value in enumerate(values):
        word |= (value & 0xFF) << (8 * pixel)
    return word


# Whole run

def run(channels, shift, records, columns, lanes):
    if len(records) != channels or len(columns) != channels:
        raise ValueError(f"a run of C = {channels} needs {channels} records and column sets")

    conv = [conv_channel(records[c], columns[c], shift) for c in range(channels)]
    acc = [[pair[0] for pair in pixels] for pixels in conv]
    x = [[pair[1] for pair in pixels] for pixels in conv]

    # Reduce the tile sums per pixel
    sums = tile_partial_sums(x, lanes)
    stats = []
    for pixel in range(PIXELS):
        s1 = sum(sums[tile][pixel][0] for tile in range(TILES))
        s2 = sum(sums[tile][pixel][1] for tile in range(TILES))
        stats.append(statistics(s1, s2, channels, lanes))

    y = []
    for c in range(channels):
        record = records[c]
        y.append([normalize(x[c][p], stats[p].mean8, stats[p].rstd, stats[p].rsh, record.gamma, record.beta)
                  for p in range(PIXELS)])
    words = [pack_output(values) for values in y]
    return RunResult(words, stats, acc, x, y)


# Stream encoders

def encode_weights(records):
    beats = []
    for record in records:
        field = (record.bias & 0xFFFFFF) | (record.gamma & 0xFFFF) << 24 | (record.beta & 0xFFFF) << 40
        for i in range(TAPS):
            beat = ((field >> (8 * i)) & 0xFF) << 56
            for r in range(TAPS):
                beat |= (record.weights[r][i] & 0xFF) << (8 * r)
            beats.append(beat)
    return beats


def encode_activations(columns, lanes, rng):
    # Fill the reserved byte of every slot with a nonzero value, so that a
    # design that reads it is caught.
    group = group_size(lanes)
    beats = []
    for k in range(len(columns) // group):
        for j in range(COLUMNS):
            for lane in range(lanes):
                beat = 0
                for tile in range(TILES):
                    column = columns[channel_of(k, tile, lane, lanes)][j]
                    slot = rng.randint(1, 255) << 56
                    for r in range(TAPS):
                        slot |= (column[r] & 0xFF) << (8 * r)
                    beat |= slot << (64 * tile)
                beats.append(beat)
    return beats


def encode_statistics(stats):
    return [(s.mean8 & 0xFFFFFF) << 24 | s.rstd << 8 | s.rsh for s in stats]


# Seed table include

def write_seed_table(path=SEED_FILE):
    lines = [
        "// Reciprocal square root seed, generated by model/dwln_model.py --seed-table",
        "function automatic [15:0] rsqrt_seed(input [5:0] index);",
        "    case (index)",
    ]
    for index, seed in enumerate(SEEDS):
        lines.append(f"        6'd{index}: rsqrt_seed = 16'd{seed};")
    lines += ["    endcase", "endfunction", ""]
    Path(path).write_text("\n".join(lines))


# Self-test

SPEC_RECIPROCALS = {
    96: 174763, 112: 149797, 120: 139810, 128: 131072, 144: 116508,
    160: 104858, 168: 99864, 176: 95325, 192: 87381, 208: 80660,
    216: 77672, 224: 74898, 240: 69905, 256: 65536, 264: 63550,
    272: 61681, 288: 58254, 304: 55188, 312: 53773, 320: 52429,
    336: 49932, 352: 47663, 360: 46603, 368: 45590, 384: 43691,
}


def check_rounding():
    cases = [
        ((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4),
        ((12, 3), 2), ((20, 3), 2), ((-12, 3), -2), ((-20, 3), -2),
        ((13, 3), 2), ((11, 3), 1), ((-13, 3), -2), ((-11, 3), -1),
        ((-1, 15), 0), ((1 << 14, 15), 0), ((3 << 14, 15), 2), ((123, 0), 123),
    ]
    for (value, shift), expected in cases:
        got = rne(value, shift)
        assert got == expected, f"rne({value}, {shift}) = {got}, expected {expected}"


def check_saturation():
    cases = [
        (sat16, 32767, 32767), (sat16, 32768, 32767), (sat16, -32768, -32768), (sat16, -32769, -32768),
        (sat8, 127, 127), (sat8, 128, 127), (sat8, -128, -128), (sat8, -129, -128),
        (sat24, -(1 << 23) - 96, -(1 << 23)), (sat24, (1 << 23), (1 << 23) - 1),
    ]
    for function, value, expected in cases:
        got = function(value)
        assert got == expected, f"{function.__name__}({value}) = {got}, expected {expected}"


def check_reciprocals():
    for lanes in (2, 3):
        table = reciprocal_table(lanes)
        for count, value in table.items():
            assert count in SPEC_RECIPROCALS, f"C = {count} is legal at LANES = {lanes} but not in the table"
            assert value == SPEC_RECIPROCALS[count], f"R({count}) = {value}, table has {SPEC_RECIPROCALS[count]}"
            assert 2 * abs(value * count - (1 << 24)) < count, f"R({count}) = {value} is not the nearest"
            check_width("R", value, 18, False)
    union = set(legal_counts(2)) | set(legal_counts(3))
    assert union == set(SPEC_RECIPROCALS), "the table holds a count that is legal at neither lane count"


def check_seeds(seeds=SEEDS):
    assert len(seeds) == 64, f"{len(seeds)} seeds"
    for index, seed in enumerate(seeds):
        assert 16384 <= seed <= 32768, f"SEED[{index}] = {seed} is out of range"

        # Confirm nearest rounding, (2s - 1)^2 < 4 * 2^30 / m < (2s + 1)^2
        midpoint = seed_midpoint(index)
        target = Fraction(1 << 32) / midpoint
        assert (2 * seed - 1) ** 2 < target < (2 * seed + 1) ** 2, f"SEED[{index}] = {seed} is not the nearest"


def newton_samples():
    # Take every v8 below 2^16, the ends of every seed interval at every
    # leading-one position, and random large values. The ends bound rstd,
    # because rstd never rises with v8 inside one interval.
    samples = list(range(1, 1 << 16))
    for position in range(39):
        for fraction in range(32):
            low = (32 + fraction) << position >> 5
            high = ((33 + fraction) << position >> 5) - 1
            samples += [max(low, 1 << position), max(high, 1 << position)]
    rng = random.Random(1729)
    samples += [rng.randrange(1, 1 << 39) for _ in range(20000)]
    return samples


def check_newton(seeds=SEEDS):
    worst = 0.0
    bound = 1 << 12
    for v8 in newton_samples():
        rstd, rsh = reciprocal_sqrt(v8, seeds)
        assert 16384 <= rstd <= 32768, f"rstd = {rstd} at v8 = {v8}"
        assert 11 <= rsh <= 30, f"rsh = {rsh} at v8 = {v8}"

        # Hold rstd^2 * v8 / 2^(2 rsh + 8) within (1 +- 2^-12)^2 of one, exactly
        product = rstd * rstd * v8 << 24
        reference = 1 << (2 * rsh + 8)
        within = (bound - 1) ** 2 * reference <= product <= (bound + 1) ** 2 * reference
        assert within, f"rstd = {rstd}, rsh = {rsh} at v8 = {v8} is more than 2^-12 off"
        error = abs(rstd * math.sqrt(v8 / 256.0) / 2.0 ** rsh - 1.0)
        worst = max(worst, error)
    print(f"    largest relative error 2^{math.log2(worst):.2f}")


def extreme_run(channels, lanes, pattern):
    # Drive every channel with a zero-weight record whose bias sets x directly
    records = []
    columns = [[(0,) * TAPS] * COLUMNS] * channels
    for c in range(channels):
        bias = pattern(c) << 8
        records.append(Record([[0] * TAPS for _ in range(TAPS)], bias, 32767, -32768))
    return run(channels, 8, records, columns, lanes)


def check_widths():
    lanes = read_lanes()
    patterns = [
        lambda c: 32767,
        lambda c: -32768,
        lambda c: 32767 if c % 2 else -32768,
        lambda c: 32767 if c == 0 else -32768,
    ]
    for channels in (MIN_CHANNELS, MAX_CHANNELS):
        for pattern in patterns:
            result = extreme_run(channels, lanes, pattern)
            for stats in result.statistics:
                check_width("mean8", stats.mean8, 24, True)


def random_case(rng, channels, bias_range):
    records = []
    for _ in range(channels):
        weights = [[rng.randint(-128, 127) for _ in range(TAPS)] for _ in range(TAPS)]
        records.append(Record(weights, rng.randint(-bias_range, bias_range),
                              rng.randint(-1024, 1024), rng.randint(-4096, 4096)))
    columns = [[tuple(rng.randint(-128, 127) for _ in range(TAPS)) for _ in range(COLUMNS)]
               for _ in range(channels)]
    return records, columns


def exact_output(x, s1, s2, channels, gamma, beta):
    mean = Fraction(s1, channels)
    variance = Fraction(s2, channels) - mean * mean
    v = variance + Fraction(1, 256)

    # Take 1 / sqrt(v) to 2^-64
    scale = 64
    inverse_root = Fraction(math.isqrt((v.numerator * v.denominator) << (2 * scale)), v.numerator << scale)
    value = (x - mean) * inverse_root * gamma / 256 + Fraction(beta, 256)
    return sat8(round(value))


def check_exact_reference():
    lanes = read_lanes()
    rng = random.Random(4242)
    runs = [(MIN_CHANNELS, 5, 1 << 19), (MAX_CHANNELS, 6, 1 << 19), (MIN_CHANNELS, 12, 1 << 19),
            (legal_counts(lanes)[4], 15, 1 << 14)]
    for channels, shift, bias_range in runs:
        records, columns = random_case(rng, channels, bias_range)
        result = run(channels, shift, records, columns, lanes)
        largest = 0
        differing = 0
        for c in range(channels):
            for p in range(PIXELS):
                stats = result.statistics[p]
                exact = exact_output(result.x[c][p], stats.s1, stats.s2, channels, records[c].gamma, records[c].beta)
                difference = abs(exact - result.y[c][p])
                largest = max(largest, difference)
                differing += difference != 0
        print(f"    C = {channels}, SHIFT = {shift}: largest difference {largest} LSB, "
              f"{differing} of {channels * PIXELS} outputs differ")
        assert largest <= 1, f"C = {channels}, SHIFT = {shift}: {largest} LSB from the exact result"


def selftest():
    checks = [
        ("rounding ties", check_rounding),
        ("saturation limits", check_saturation),
        ("reciprocal table", check_reciprocals),
        ("seed table", check_seeds),
        ("Newton step", check_newton),
        ("format widths at extremes", check_widths),
        ("exact rational reference", check_exact_reference),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        print(f"check {name}")
        try:
            check()
        except (AssertionError, OverflowError, ValueError) as error:
            print(f"    FAIL {error}")
            failed += 1
        else:
            print("    pass")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Veleta-DWLN reference model")
    parser.add_argument("--seed-table", action="store_true", help=f"write {SEED_FILE.relative_to(ROOT)}")
    parser.add_argument("--selftest", action="store_true", help="check the model's formats and tables")
    arguments = parser.parse_args()
    if not (arguments.seed_table or arguments.selftest):
        parser.error("give --seed-table or --selftest")

    if arguments.seed_table:
        write_seed_table()
        print(f"wrote {SEED_FILE.relative_to(ROOT)} with {len(SEEDS)} seeds")

    if arguments.selftest and not selftest():
        sys.exit(1)


if __name__ == "__main__":
    main()
