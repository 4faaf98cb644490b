#!/usr/bin/env python3
# Veleta-DWLN test case generator

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import dwln_model as model
from dwln_model import COLUMNS, PIXELS, TAPS, Record

CASES_DIR = model.ROOT / "tests" / "cases"
SIZE_LIMIT = 4 << 20
CONTROL_ROWS = (3, 4)
WIDE_STEP = 28
TIGHT_VARIANCES = (57549, 73888)


def nearest_legal(channels, lanes):
    return min(model.legal_counts(lanes), key=lambda count: (abs(count - channels), count))


# Random layers

def random_record(rng):
    weights = [[rng.randint(-128, 127) for _ in range(TAPS)] for _ in range(TAPS)]
    return Record(weights, rng.randint(-(1 << 19), 1 << 19), rng.randint(-1024, 1024), rng.randint(-4096, 4096))


def random_columns(rng, channels):
    return [[tuple(rng.randint(-128, 127) for _ in range(TAPS)) for _ in range(COLUMNS)]
            for _ in range(channels)]


def random_case(rng, channels, runs, lanes):
    records = [random_record(rng) for _ in range(channels)]
    return records, [random_columns(rng, channels) for _ in range(runs)]


# Steered accumulators

def set_control_rows(rng, weights, coarse_low):
    # Leave the control rows zero but for column 6, so that column j of
    # those rows reaches pixel j - 6 alone and can set its accumulator.
    for r in CONTROL_ROWS:
        weights[r][:6] = [0] * 6
    weights[3][6] = rng.choice((-1, 1))
    weights[4][6] = rng.choice((-1, 1)) * rng.randint(coarse_low, 127)


def partial_acc(record, columns, pixel):
    acc = record.bias
    for i in range(TAPS):
        for r in range(TAPS):
            if r not in CONTROL_ROWS:
                acc += record.weights[r][i] * columns[pixel + i][r]
    return acc


def steer(record, columns, pixel, target):
    # Set the control rows of column pixel + 6 so that the pixel's
    # accumulator is exactly target
    needed = target - partial_acc(record, columns, pixel)
    coarse_weight = record.weights[4][6]
    coarse = max(-128, min(127, round(needed / coarse_weight)))
    fine = (needed - coarse_weight * coarse) * record.weights[3][6]
    assert -128 <= fine <= 127, f"accumulator target {target} out of reach at pixel {pixel}"
    column = list(columns[pixel + 6])
    column[3] = fine
    column[4] = coarse
    columns[pixel + 6] = tuple(column)


# Corner layer

def corner_record(rng, channel):
    # Give half the channels large weights whose sign depends on the row
    # only, so that one activation pattern drives every pixel to one end.
    large = channel % 4 in (0, 1)
    weights = [[0] * TAPS for _ in range(TAPS)]
    signs = [rng.choice((-1, 1)) for _ in range(TAPS)]
    for r in range(TAPS):
        if r in CONTROL_ROWS:
            continue
        for i in range(TAPS):
            weights[r][i] = signs[r] * rng.randint(96, 127) if large else rng.randint(-16, 16)

    set_control_rows(rng, weights, 64)
    gamma = rng.choice((-1, 1)) * rng.randint(24576, 32767) if channel % 4 in (0, 2) else rng.randint(-1024, 1024)
    if rng.randrange(3):
        beta = (2 * rng.randint(-16, 15) + 1) * 128
    else:
        beta = rng.randint(-4096, 4096)
    return Record(weights, rng.randint(-2048, 2047), gamma, beta), large, signs


def corner_columns(rng, record, large, signs, run_index, levels):
    columns = [[rng.randint(-128, 127) for _ in range(TAPS)] for _ in range(COLUMNS)]

    # Run 0, drive large channels to one end at every pixel
    if run_index == 0:
        if large:
            direction = rng.choice((-1, 1))
            for column in columns:
                for r in range(TAPS):
                    if r not in CONTROL_ROWS:
                        column[r] = 127 if direction * signs[r] > 0 else -128
        return [tuple(column) for column in columns]

    # Run 5, raise the free rows of large channels to a step that is positive
    # on the first eleven columns and negative on the rest
    if run_index == 5:
        for j, column in enumerate(columns):
            side = 1 if j < COLUMNS // 2 else -1
            for r in range(TAPS):
                if r not in CONTROL_ROWS:
                    column[r] = side * WIDE_STEP * signs[r] if large else rng.randint(-8, 8)
        columns = [tuple(column) for column in columns]
        for pixel in range(PIXELS):
            rest = partial_acc(record, columns, pixel)
            side = 1 if pixel < PIXELS // 2 else -1
            spread = rng.randint(-4000, 4000) if large else side * rng.randint(2000, 6000)
            steer(record, columns, pixel, rest + spread)
        return columns

    # Runs 2 to 4 and 6, keep the free rows small so that the control rows can cancel them
    if run_index >= 2:
        for column in columns:
            for r in range(TAPS):
                if r not in CONTROL_ROWS:
                    column[r] = 0 if large else rng.randint(-8, 8)
    columns = [tuple(column) for column in columns]

    for pixel in range(PIXELS):
        rest = partial_acc(record, columns, pixel)

        # Run 1, place the accumulator on a rounding tie or next to one
        if run_index == 1:
            quotient = rest >> 3
            if (quotient & 1) != rng.randrange(2):
                quotient += 1
            offset = rng.choice((4, 4, 4, 3, 5))
            target = 8 * quotient + offset

        # Runs 2 to 4 and 6, give the channel its level at the pixel
        else:
            value = levels[pixel]
            spread = 4 if value % 2 == 0 else 3
            target = 8 * value + rng.randint(-spread, spread)
        steer(record, columns, pixel, target)
    return columns


def odd_mean_levels(rng, channels):
    # Raise C x odd / 16 channels one step off the pixel's base, so that
    # mean8 is an odd multiple of 16 and its square has no fraction bits
    assert channels % 16 == 0, f"C = {channels} cannot give mean8 an odd multiple of 16"
    levels = [[0] * PIXELS for _ in range(channels)]
    for pixel in range(PIXELS):
        base = rng.randint(-20, 20)
        step = rng.choice((-1, 1))
        odd = 2 * rng.randrange(8) + 1
        raised = set(rng.sample(range(channels), channels * odd // 16))
        for c in range(channels):
            levels[c][pixel] = base + step if c in raised else base
    return levels


def newton_rstd(v8, error):
    # Repeat the model's Newton step with its product lowered by error
    exponent = model.leading_one(v8) // 2
    y0 = model.SEEDS[model.seed_index(v8)]
    a = model.rne(y0 * y0, 15)
    q = model.rne(v8 * a, 2 * exponent)
    return model.rne(y0 * (3 * (1 << 15) - q) - error, 16)


def rstd_moves(records, x, mean8, stats):
    # Count the outputs that change when rstd is one lower
    return sum(model.normalize(value, mean8, stats.rstd - 1, stats.rsh, record.gamma, record.beta)
               != model.normalize(value, mean8, stats.rstd, stats.rsh, record.gamma, record.beta)
               for value, record in zip(x, records))


def tight_variance_pixel(rng, records, lanes, target):
    # Draw a spread of the right size, then walk single channels by one until
    # var8 is exactly target and some output follows a one lower rstd
    channels = len(records)
    scale = (target / 256) ** 0.5
    for attempt in range(200):
        base = rng.randint(-20, 20)
        values = [base + round(max(-3.0, min(3.0, rng.gauss(0, 1))) * scale) for _ in range(channels)]
        for step in range(4000):
            s1 = sum(values)
            stats = model.statistics(s1, sum(v * v for v in values), channels, lanes)
            if stats.var8 == target:
                break
            channel = rng.randrange(channels)
            outward = (stats.var8 < target) == (256 * values[channel] >= stats.mean8)
            values[channel] += 1 if outward else -1
        if stats.var8 == target and rstd_moves(records, values, stats.mean8, stats):
            return values
    raise AssertionError(f"no spread reaches var8 = {target} with an output that follows rstd")


def corner_case(rng, channels, runs, lanes):
    layer = [corner_record(rng, c) for c in range(channels)]
    records = [entry[0] for entry in layer]
    constants = [rng.randint(-32, 32) for _ in range(PIXELS)]
    run_columns = []
    for run_index in range(runs):
        # Pick each channel's level per pixel for runs 2 to 4
        if run_index == 2:
            levels = [constants] * channels
        elif run_index == 3:
            levels = [[0] * PIXELS] * channels
        elif run_index == 4:
            levels = odd_mean_levels(rng, channels)
        elif run_index == 6:
            pixels = [tight_variance_pixel(rng, records, lanes, TIGHT_VARIANCES[p % 2]) for p in range(PIXELS)]
            levels = [[pixels[p][c] for p in range(PIXELS)] for c in range(channels)]
        else:
            levels = [None] * channels
        run_columns.append([corner_columns(rng, record, large, signs, run_index, level)
                            for (record, large, signs), level in zip(layer, levels)])
    return records, run_columns


def moved_outputs(records, result, pixel, error):
    # Count the pixel's outputs that change when sq8 is off by error
    stats = result.statistics[pixel]
    v8 = max(stats.msq8 - stats.sq8 - error, 0) + 1
    rstd, rsh = model.reciprocal_sqrt(v8)
    return sum(model.normalize(result.x[c][pixel], stats.mean8, rstd, rsh, record.gamma, record.beta)
               != result.y[c][pixel] for c, record in enumerate(records))


def check_corner(records, results):
    saturated, ties, constant, zero, odd_mean, wide, tight = results
    x_high = sum(all(v == 32767 for v in row) for row in saturated.x)
    x_low = sum(all(v == -32768 for v in row) for row in saturated.x)
    y_high = sum(v == 127 for row in saturated.y for v in row)
    y_low = sum(v == -128 for row in saturated.y for v in row)
    print(f"    run 0: {x_high} channels at x = 32767, {x_low} at -32768, "
          f"{y_high} outputs at 127, {y_low} at -128")
    assert min(x_high, x_low) >= 10 and min(y_high, y_low) >= 10, "run 0 does not saturate both ends"

    classes = {}
    for row in ties.acc:
        for acc in row:
            if acc & 7 == 4 and abs(acc) < 8 * 32767:
                key = ("even" if (acc >> 3) % 2 == 0 else "odd", "positive" if acc > 0 else "negative")
                classes[key] = classes.get(key, 0) + 1
    print(f"    run 1: {sum(classes.values())} ties, " +
          ", ".join(f"{count} {parity} {sign}" for (parity, sign), count in sorted(classes.items())))
    assert len(classes) == 4, "run 1 misses a class of rounding tie"

    for pixel in range(PIXELS):
        assert len({row[pixel] for row in constant.x}) == 1, f"run 2 pixel {pixel} is not constant"
        assert constant.statistics[pixel].difference == 0, f"run 2 pixel {pixel} has nonzero variance"
    print(f"    run 2: constant pixels {[constant.x[0][p] for p in range(PIXELS)]}, var8 = 0")

    assert all(v == 0 for row in zero.x for v in row), "run 3 is not all zero"
    down = sum((r.beta // 128) % 4 == 1 for r in records if r.beta % 256 == 128)
    up = sum((r.beta // 128) % 4 == 3 for r in records if r.beta % 256 == 128)
    print(f"    run 3: x = 0, beta ties rounding {down} down and {up} up")
    assert up and down, "run 3 misses a direction of the beta tie"

    odd = [entry.mean8 // 16 for entry in odd_mean.statistics]
    assert all(value % 2 == 1 for value in odd), "run 4 has a mean8 that is not an odd multiple of 16"
    moved = [min(moved_outputs(records, odd_mean, p, error) for error in (-1, 1)) for p in range(PIXELS)]
    print(f"    run 4: mean8 = 16 x {odd}, sq8 one off moves {min(moved)} to {max(moved)} outputs a pixel")
    assert min(moved) > 0, "run 4 has a pixel whose outputs ignore an error of one in sq8"

    # An error in the product of the top nibbles of |mean8| shifts sq8 by 2^35 or more
    far = [p for p, entry in enumerate(wide.statistics) if abs(entry.mean8) >= 1 << 20]
    signs = {wide.statistics[p].mean8 > 0 for p in far}
    moved = [moved_outputs(records, wide, p, 1 << 35) for p in far]
    means = [round(entry.mean8 / 256) for entry in wide.statistics]
    print(f"    run 5: mean {means}, {len(far)} pixels at |mean| >= 4096, "
          f"sq8 2^35 high moves {min(moved)} to {max(moved)} outputs a pixel")
    assert len(far) >= 8 and len(signs) == 2, "run 5 has too few pixels at |mean| >= 4096 of both signs"
    assert all(wide.statistics[p].var8 > 0 for p in far), "run 5 has a far pixel with zero variance"
    assert min(moved) > 0, "run 5 has a far pixel whose outputs ignore sq8"

    # Every pixel sits within 16 / 65536 above a rounding step of y1
    moved = []
    for p, entry in enumerate(tight.statistics):
        assert entry.var8 == TIGHT_VARIANCES[p % 2], f"run 6 pixel {p} has var8 = {entry.var8}"
        assert newton_rstd(entry.v8, 0) == entry.rstd, f"run 6 pixel {p} does not repeat the model's rstd"
        assert newton_rstd(entry.v8, 16) == entry.rstd - 1, f"run 6 pixel {p} keeps rstd with the Newton sum 16 low"
        moved.append(rstd_moves(records, [row[p] for row in tight.x], entry.mean8, entry))
    print(f"    run 6: var8 = {TIGHT_VARIANCES[0]} and {TIGHT_VARIANCES[1]} in turn, "
          f"rstd one low moves {min(moved)} to {max(moved)} outputs a pixel")
    assert min(moved) > 0, "run 6 has a pixel whose outputs ignore an rstd one low"


# Constant layer with negative variance, then a saturated one

def row_conv(record, pattern):
    return sum(record.weights[r][i] * pattern[r] for r in range(TAPS) for i in range(TAPS))


def negative_variance_case(rng, channels, runs, lanes):
    # Pick a constant whose rounded mean square falls below the squared mean
    r = model.reciprocal(channels, lanes)
    value = None
    for candidate in [-46] + sorted(range(-2000, 2001), key=abs):
        mean8 = model.sat24(model.rne(channels * candidate * r, 16))
        difference = model.rne(channels * candidate * candidate * r, 16) - model.rne(mean8 * mean8, 8)
        if difference < 0:
            value = candidate
            break
    assert value is not None, f"no constant gives a negative variance at C = {channels}"

    # Hold each channel's activations constant along the row and cancel them
    # in the bias. Draw again until a column against the weight signs takes
    # the channel below -32768 for the second run.
    records = []
    constant_columns = []
    low_columns = []
    for _ in range(channels):
        while True:
            record = random_record(rng)
            pattern = tuple(rng.randint(-128, 127) for _ in range(TAPS))
            low = tuple(-128 if sum(record.weights[r]) > 0 else 127 for r in range(TAPS))
            bias = value - row_conv(record, pattern)
            if bias + row_conv(record, low) < -32768:
                break
        records.append(record._replace(bias=bias))
        constant_columns.append([pattern] * COLUMNS)
        low_columns.append([low] * COLUMNS)
    assert runs == 2, "the case has a constant run and a saturated run"
    return records, [constant_columns, low_columns]


def check_negative_variance(records, results):
    stats = results[0].statistics
    negative = sum(s.difference < 0 for s in stats)
    print(f"    run 0: x = {results[0].x[0][0]} everywhere, msq8 - sq8 = {stats[0].difference} "
          f"at {negative} of {PIXELS} pixels")
    assert negative > 0, "no pixel has a negative variance before the clamp"

    low = results[1]
    channels = len(records)
    unclamped = model.rne(low.statistics[0].s1 * model.reciprocal(channels, model.read_lanes()), 16)
    print(f"    run 1: x = -32768 everywhere, rne(S1 x R, 16) = {unclamped}, mean8 = {low.statistics[0].mean8}")
    assert all(v == -32768 for row in low.x for v in row), "run 1 is not saturated at every channel"
    assert all(s.mean8 == -(1 << 23) for s in low.statistics), "run 1 does not clamp mean8"
    assert unclamped < -(1 << 23), "run 1 mean lies inside the 24-bit range before the clamp"


# Seed sweep layer

def seed_interval(index):
    # Spread the 64 seed indices over leading-one positions 8 to 31
    position = 8 + 2 * (index % 12) + index // 32
    low = (32 + index % 32) << position >> 5
    high = ((33 + index % 32) << position >> 5) - 1
    return low, high


def sweep_pixel(rng, channels, lanes, low, high):
    # Scale a random spread to the target variance, then nudge single
    # channels until v8 lands in the seed interval
    mean = rng.randint(-500, 500)
    shape = [rng.uniform(-1.7, 1.7) for _ in range(channels)]
    goal = (low + high) / 2
    scale = (goal / 256) ** 0.5
    for attempt in range(20000):
        values = [mean + round(scale * u) for u in shape]
        s1 = sum(values)
        s2 = sum(v * v for v in values)
        v8 = model.statistics(s1, s2, channels, lanes).v8
        if low <= v8 <= high:
            return values
        ratio = goal / v8
        if attempt < 20 and abs(ratio - 1) > 0.01:
            scale *= ratio ** 0.5
            continue
        channel = rng.randrange(channels)
        outward = (v8 < low) == (shape[channel] >= 0)
        shape[channel] += (1 if outward else -1) / scale
    raise AssertionError(f"no spread reaches v8 in [{low}, {high}]")


def seed_sweep_case(rng, channels, runs, lanes):
    records = []
    for _ in range(channels):
        weights = [[rng.randint(-16, 16) for _ in range(TAPS)] for _ in range(TAPS)]
        set_control_rows(rng, weights, 100)
        records.append(Record(weights, rng.randint(-2048, 2047), rng.randint(-1024, 1024), rng.randint(-4096, 4096)))

    run_columns = []
    for run_index in range(runs):
        targets = [sweep_pixel(rng, channels, lanes, *seed_interval(PIXELS * run_index + p)) for p in range(PIXELS)]
        columns = []
        for c, record in enumerate(records):
            channel_columns = [tuple(rng.randint(-4, 4) for _ in range(TAPS)) for _ in range(COLUMNS)]
            for pixel in range(PIXELS):
                steer(record, channel_columns, pixel, targets[pixel][c])
            columns.append(channel_columns)
        run_columns.append(columns)
    return records, run_columns


def check_seed_sweep(records, results):
    reached = [entry.index for result in results for entry in result.statistics]
    expected = list(range(len(reached)))
    shifts = sorted({entry.rsh for result in results for entry in result.statistics})
    print(f"    seed indices {min(reached)} to {max(reached)} in order, rsh {shifts[0]} to {shifts[-1]}")
    assert reached == expected, "a pixel misses its seed index"


# Low-variance layer

def z8_quarter_low(d8, rstd, rsh):
    # z8 with the product d8 x rstd a quarter of a z8 step low
    return model.sat16(model.rne(d8 * rstd - (1 << (rsh - 2)), rsh))


def normalize_quarter_low(x, mean8, rstd, rsh, gamma, beta):
    z8 = z8_quarter_low(256 * x - mean8, rstd, rsh)
    return model.sat8(model.rne(z8 * gamma + 256 * beta, 16))


def low_variance_pixel(rng, channels, lanes):
    # Move a few channels one step off a common value, and keep the draw when
    # rsh is 11 and the common value's product d8 x rstd lies less than a
    # quarter step above a rounding step of z8
    for attempt in range(100000):
        base = rng.randint(-100, 100)
        count = rng.randint(1, 4)
        step = rng.choice((-1, 1))
        s1 = channels * base + count * step
        s2 = (channels - count) * base * base + count * (base + step) ** 2
        stats = model.statistics(s1, s2, channels, lanes)
        d8 = 256 * base - stats.mean8
        z8 = model.sat16(model.rne(d8 * stats.rstd, stats.rsh))
        if stats.rsh == 11 and stats.difference > 0 and z8_quarter_low(d8, stats.rstd, stats.rsh) != z8:
            values = [base] * channels
            for channel in rng.sample(range(channels), count):
                values[channel] = base + step
            return values
    raise AssertionError("no draw of a few channels off a common value reaches rsh = 11 next to a z8 step")


def low_variance_case(rng, channels, runs, lanes):
    # Give every channel a large gamma, so that one step of z8 reaches the INT8 result
    records = []
    for _ in range(channels):
        weights = [[rng.randint(-16, 16) for _ in range(TAPS)] for _ in range(TAPS)]
        set_control_rows(rng, weights, 100)
        gamma = rng.choice((-1, 1)) * rng.randint(16384, 32767)
        records.append(Record(weights, rng.randint(-2048, 2047), gamma, rng.randint(-4096, 4096)))

    run_columns = []
    for run_index in range(runs):
        targets = [low_variance_pixel(rng, channels, lanes) for _ in range(PIXELS)]
        columns = []
        for c, record in enumerate(records):
            channel_columns = [tuple(rng.randint(-4, 4) for _ in range(TAPS)) for _ in range(COLUMNS)]
            for pixel in range(PIXELS):
                steer(record, channel_columns, pixel, targets[pixel][c])
            columns.append(channel_columns)
        run_columns.append(columns)
    return records, run_columns


def check_low_variance(records, results):
    variances = set()
    deviations = set()
    moved = []
    for result in results:
        for pixel, stats in enumerate(result.statistics):
            values = [row[pixel] for row in result.x]
            common = max(set(values), key=values.count)
            assert stats.rsh == 11 and stats.difference > 0, \
                f"pixel {pixel} has rsh = {stats.rsh}, msq8 - sq8 = {stats.difference}"
            variances.add(stats.var8)
            deviations.add(256 * common - stats.mean8)
            lowered = [normalize_quarter_low(value, stats.mean8, stats.rstd, stats.rsh, record.gamma, record.beta)
                       for value, record in zip(values, records)]
            moved.append(sum(low != row[pixel] for low, row in zip(lowered, result.y)))
    print(f"    var8 in {sorted(variances)}, common d8 in {sorted(deviations)}, "
          f"a product a quarter z8 step low moves {min(moved)} to {max(moved)} outputs a pixel")
    assert min(moved) > 0, "a pixel's outputs ignore a product a quarter z8 step low"


# Case list

CASES = [
    ("c96_random", 96, 5, 6, 96001, random_case, None),
    ("c384_random", 384, 6, 3, 384001, random_case, None),
    ("c192_layer", 192, 4, 2, 192001, random_case, None),
    ("corner", 96, 3, 7, 96003, corner_case, check_corner),
    ("c120_negvar", 120, 0, 2, 120001, negative_variance_case, check_negative_variance),
    ("seed_sweep", 96, 0, 4, 96064, seed_sweep_case, check_seed_sweep),
    ("low_variance", 384, 0, 1, 384011, low_variance_case, check_low_variance),
]


def shown(path):
    return path.relative_to(model.ROOT) if path.is_relative_to(model.ROOT) else path


def write_mem(path, title, values, digits):
    mask = (1 << (4 * digits)) - 1
    lines = [f"// {title}"] + [f"{value & mask:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")
    return path.stat().st_size


def generate(name, channels, shift, runs, seed, build, check, lanes, output):
    channels = nearest_legal(channels, lanes)
    print(f"case {name}: C = {channels}, SHIFT = {shift}, RUNS = {runs}, LANES = {lanes}")
    rng = random.Random(seed)
    records, run_columns = build(rng, channels, runs, lanes)

    # Run the model
    results = []
    for index, columns in enumerate(run_columns):
        results.append(model.run(channels, shift, records, columns, lanes))
        print(f"    run {index} done")
    if check is not None:
        check(records, results)

    # Encode the streams
    activations = []
    for columns in run_columns:
        activations += model.encode_activations(columns, lanes, rng)
    assert len(activations) == runs * 11 * channels // 4
    words = [word for result in results for word in result.words]
    stats = [entry for result in results for entry in model.encode_statistics(result.statistics)]

    # Write the memory files
    folder = output / name
    folder.mkdir(parents=True, exist_ok=True)
    title = f"Generated by model/gen_cases.py for case {name} at LANES = {lanes}"
    size = write_mem(folder / "cfg.mem", title, [channels, shift, runs], 4)
    size += write_mem(folder / "wgt.mem", title, model.encode_weights(records), 16)
    size += write_mem(folder / "act.mem", title, activations, 128)
    size += write_mem(folder / "out.mem", title, words, 32)
    size += write_mem(folder / "stats.mem", title, stats, 12)
    indices = {entry.index for result in results for entry in result.statistics}
    print(f"    wrote {shown(folder)}, {len(activations)} activation beats, "
          f"{len(words)} output words, {size // 1024} KiB")
    return size, indices


def main():
    parser = argparse.ArgumentParser(description="Veleta-DWLN test case generator")
    parser.add_argument("--output", type=Path, default=CASES_DIR, help="folder for the case folders")
    arguments = parser.parse_args()
    lanes = model.read_lanes()

    total = 0
    indices = set()
    for case in CASES:
        size, reached = generate(*case, lanes, arguments.output.resolve())
        total += size
        indices |= reached
    print(f"seed indices reached by all cases: {len(indices)} of 64")
    print(f"wrote {len(CASES)} cases, {total // 1024} KiB in all")
    if total > SIZE_LIMIT:
        print(f"FAIL the cases take {total} bytes, more than {SIZE_LIMIT}")
        sys.exit(1)


if __name__ == "__main__":
    main()
