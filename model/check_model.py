#!/usr/bin/env python3
# Exuma-WSE reference model checks

import argparse
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gen_revb_cases
import wse_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def expect_equal(actual, expected, what):
    if actual != expected:
        raise CheckFailed("%s: got %r, expected %r" % (what, actual, expected))


# Format

def check_pack_round_trip():
    rng = random.Random(11)
    mask = (1 << model.BEAT_BITS) - 1

    # one record per width, then mixed widths
    width_sets = [[width] * model.BLOCKS for width in range(model.WIDTH_MAX + 1)]
    for _ in range(40):
        width_sets.append([rng.randint(0, model.WIDTH_MAX) for _ in range(model.BLOCKS)])
    for widths in width_sets:
        blocks = []
        for width in widths:
            mantissas = [model.round_mantissa(rng.randint(-32768, 32767), width)
                         for _ in range(model.BLOCK_VALUES)]
            blocks.append((rng.randint(0, 255), width, mantissas))
        beats = model.pack_record(blocks)
        stream_bits = model.block_offsets(widths)[-1]
        expect_equal(len(beats), 1 + math.ceil(stream_bits / 256), "record length")
        expect(len(beats) <= 39, "record longer than 39 beats")
        expect(all(0 <= beat <= mask for beat in beats), "beat wider than 256 bits")
        expect_equal(beats[0] >> model.TABLE_BITS, 0, "table bits 255:180")
        used = stream_bits % 256
        if used:
            expect_equal(beats[-1] >> used, 0, "padding after the last block")
        expect_equal(model.unpack_table(beats[0]), widths, "width table")
        decoded = model.unpack_record(beats)
        expect_equal(decoded, [(exponent, mantissas) for exponent, _, mantissas in blocks],
                     "unpacked blocks")
    print("  %d records, widths 0 to 16" % len(width_sets))

    # hand-worked bit positions
    zero = [0] * model.BLOCK_VALUES
    first = [-32768] + [0] * 15
    blocks = [(0x5A, 1, first)] + [(0x01, 2, [0x4000 * (index == 15) for index in range(16)])]
    blocks += [(0, 0, zero)] * 34
    beats = model.pack_record(blocks)
    expect_equal(beats[0], 1 | 2 << 5, "table of widths 1 and 2")
    expect_equal(beats[1], 0x15A | 0x01 << 24 | 1 << (24 + 8 + 16 + 15),
                 "stream bits of two blocks")
    expect_equal(len(beats), 3, "length of a 336-bit stream")


def check_rne():
    cases = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (5, 2, 1), (6, 2, 2), (10, 2, 2), (14, 2, 4), (7, 2, 2), (-6, 2, -2), (-10, 2, -2),
        (-7, 2, -2), (-32768, 16, 0), (32768, 16, 0), (98304, 16, 2), (-98304, 16, -2),
        (0x17FFF, 16, 1), (0x18000, 16, 2),
    ]
    for value, shift, expected in cases:
        expect_equal(model.rne(value, shift), expected, "rne(%d, %d)" % (value, shift))
    print("  %d ties and near-ties" % len(cases))


def check_alignment():
    scale = 100
    cases = [
        # d < 0
        (103, 1000, 8000), (103, 4096, 32767), (103, -4096, -32768), (103, -4097, -32768),
        (101, -16384, -32768), (101, 16383, 32766), (255, 1, 32767), (255, 0, 0),
        # d = 0
        (100, 12345, 12345), (100, -32768, -32768),
        # 0 < d < 16
        (97, 20, 2), (97, 28, 4), (97, -20, -2), (97, -28, -4), (99, 32767, 16384),
        (85, 16384, 0), (85, -16384, 0), (85, 16385, 1), (85, -32768, -1),
        # d >= 16
        (84, -32768, 0), (84, 32767, 0), (84, 32768 - 1, 0), (60, -32768, 0), (0, 32767, 0),
    ]
    for exponent, mantissa, expected in cases:
        got = model.align(exponent, mantissa, scale)
        expect_equal(got, expected, "align e=%d m=%d at S=%d" % (exponent, mantissa, scale))
    print("  %d blocks over d < 0, 0, 0 < d < 16, >= 16" % len(cases))


def check_encoder():
    zero = [0] * 15
    cases = [
        # (values, S, e, need, first mantissa)
        ([0] * 16, 100, 0, 0, 0),
        ([5] + zero, 100, 88, 4, 20480),
        ([-1] + zero, 100, 85, 1, -32768),
        ([1] + zero, 100, 86, 2, 16384),
        ([-131072] + zero, 100, 102, 1, -32768),
        ([131071] + zero, 100, 102, 16, 32767),
        ([6] + [1] + [0] * 14, 100, 88, 4, 24576),
        ([1] + zero, 3, 0, 13, 8),
        ([100000] + zero, 255, 255, 16, 32767),
        ([3] + [-3] + [0] * 14, 40, 27, 3, 24576),
        ([32767] + zero, 0, 0, 16, 32767),
        ([65532] + zero, 100, 101, 15, 32766),
        ([65535] + zero, 100, 101, 16, 32767),
        ([-65536] + zero, 100, 101, 1, -32768),
    ]
    for values, scale, exponent, need, mantissa in cases:
        got = model.encode_block(values, scale)
        expect_equal((got[0], got[1], got[2][0]), (exponent, need, mantissa),
                     "encode %r at S=%d" % (values[:2], scale))
    print("  %d hand-worked blocks" % len(cases))


def check_exponent_floor():
    zero = [0] * 15
    cases = [
        # (values, S, e, need in revision A, need in revision B)
        ([0] * 16, 140, 0, 0, 0),
        ([3] + zero, 140, 127, 3, 0),
        ([-4] + zero, 140, 127, 1, 0),
        ([4] + zero, 140, 128, 2, 2),
        ([8] + zero, 140, 129, 2, 2),
        ([1000] + zero, 20, 15, 8, 0),
        ([131071] + zero, 110, 112, 16, 0),
        ([131071] + zero, 126, 128, 16, 16),
    ]
    try:
        for values, scale, exponent, need_a, need_b in cases:
            for revision, need in (("a", need_a), ("b", need_b)):
                model.use_revision(revision)
                got = model.encode_block(values, scale)
                expect_equal((got[0], got[1]), (exponent, need),
                             "revision %s: encode %r at S=%d" % (revision, values[:2], scale))
            model.use_revision("a")
            mantissas_a = model.encode_block(values, scale)[2]
            model.use_revision("b")
            expect_equal(model.encode_block(values, scale)[2], mantissas_a,
                         "revision B mantissas of %r at S=%d" % (values[:2], scale))
    finally:
        model.use_revision("a")
    print("  %d hand-worked blocks in both revisions" % len(cases))


def check_rate_controller():
    # hand-worked credit sequence
    rate = model.RateController(96)
    widths = [rate.width(0) for _ in range(6)] + [rate.width(16) for _ in range(6)]
    expect_equal(widths, [0] * 6 + [16, 16, 16, 8, 6, 6], "widths after idle blocks")

    # long random sequences
    rng = random.Random(23)
    for budget in (0, 16, 40, 96, 120, 160, 200):
        rate = model.RateController(budget)
        lowest = max(0, budget // 16 - 2)
        for _ in range(200000):
            need = rng.randint(lowest, model.WIDTH_MAX)
            width = rate.width(need)
            expect(0 <= width <= need, "width above need")
            expect(0 <= rate.credit <= model.CREDIT_MAX, "credit out of range")
        error = rate.average() - budget / 16
        expect(abs(error) <= 1 / 16, "budget %d: average %.4f" % (budget, rate.average()))
        print("  budget %3d: average width %.4f bits, %+.5f from the budget"
              % (budget, rate.average(), error))
    rate = model.RateController(256)
    expect(all(rate.width(16) == 16 for _ in range(1000)), "full budget caps a width")


def check_packer_rounding():
    cases = [
        (0x1234, 16, 0x1234), (-32768, 0, 0), (0x4000, 1, 0), (0x4001, 1, 0), (-0x4000, 1, 0),
        (-0x4001, 1, -32768),
        (0x0800, 4, 0x0000), (0x1800, 4, 0x2000), (0x2800, 4, 0x2000), (0x7FFF, 4, 0x7000),
        (-0x0800, 4, 0), (-0x1800, 4, -0x2000), (0x7FFF, 15, 0x7FFE), (0x7FFF, 8, 0x7F00),
    ]
    for mantissa, width, expected in cases:
        got = model.round_mantissa(mantissa, width)
        expect_equal(got, expected, "round 0x%x to %d bits" % (mantissa & 0xFFFF, width))
    print("  %d mantissas" % len(cases))


def check_stencil():
    def run(coefficients, centre, rings, previous, velocity):
        field = [[[0] * 9 for _ in range(9)] for _ in range(9)]
        field[4][4][4] = centre
        for distance, value in enumerate(rings, 1):
            for offset in (-distance, distance):
                field[4][4][4 + offset] = value
                field[4][4 + offset][4] = value
                field[4 + offset][4][4] = value
        return model.stencil_point(field, 4, 4, 4, coefficients, previous, velocity)

    # worked through by hand
    got = run(model.RESET_COEFFICIENTS, 1000, (10, -4, 2, 1), 500, 4915)
    expect_equal(got, 234, "default coefficients")

    # saturate the Laplacian at 24 bits with a small velocity
    got = run((524287,) * 5, 30000, (30000,) * 4, 0, 100)
    expect_equal(got, 85600, "Laplacian saturation")

    # saturate g at 18 bits
    got = run((524287,) * 5, -32768, (-32768,) * 4, 32767, 32767)
    expect_equal(got, -131072, "g saturation")
    print("  3 hand-worked points")


# Reads with errors

def check_read_errors():
    rng = random.Random(31)
    widths = [rng.randint(0, 16) for _ in range(model.BLOCKS)]
    blocks = [(rng.randint(1, 255), width,
               [model.round_mantissa(rng.randint(-32768, 32767), width) for _ in range(16)])
              for width in widths]
    beats = model.pack_record(blocks)
    image = model.Image(0x1000, 64)
    for beat, value in enumerate(beats):
        image.write(0x1000 + 32 * beat, value)

    # clean read
    status = model.Status()
    decoded = model.fetch_record(image, 0x1000, set(), status)
    expect_equal(decoded, [(exponent, mantissas) for exponent, _, mantissas in blocks],
                 "clean read")
    expect_equal(status.bits, 0, "clean read status")

    # data-beat error zeroes exactly the blocks that touch the beat
    offsets = model.block_offsets(widths)
    for beat in range(1, len(beats)):
        status = model.Status()
        decoded = model.fetch_record(image, 0x1000, {0x1000 + 32 * beat}, status)
        zeroed = [index for index, block in enumerate(decoded) if block is None]
        low = 256 * (beat - 1)
        touching = [index for index in range(model.BLOCKS)
                    if offsets[index] < low + 256 and offsets[index + 1] > low]
        expect_equal(zeroed, touching, "blocks zeroed by a beat-%d error" % beat)
        expect_equal(status.bits, model.RD_ERR, "data error status")
        kept = [block for block in decoded if block is not None]
        expect_equal(kept, [(exponent, mantissas) for index, (exponent, _, mantissas)
                            in enumerate(blocks) if index not in touching], "blocks kept")

    # table error and format error zero the record
    status = model.Status()
    decoded = model.fetch_record(image, 0x1000, {0x1000}, status)
    expect(all(block is None for block in decoded), "table error keeps a block")
    expect_equal(status.bits, model.RD_ERR, "table error status")
    image.write(0x1000, beats[0] | 17 << (5 * 35))
    status = model.Status()
    decoded = model.fetch_record(image, 0x1000, set(), status)
    expect(all(block is None for block in decoded), "format error keeps a block")
    expect_equal(status.bits, model.FMT_ERR, "format error status")

    # error on a beat past the record is never read
    status = model.Status()
    image.write(0x1000, beats[0])
    model.fetch_record(image, 0x1000, {0x1000 + 32 * len(beats)}, status)
    expect_equal(status.bits, 0, "error past the record")
    print("  data-beat errors on beats 1 to %d, table and format errors" % (len(beats) - 1))


# Jobs

def make_settings(tiles_x, tiles_y, nz, slot_base=0, scale=140, vel_scale=128, budget=96):
    records = tiles_x * tiles_y * nz
    bases = [slot_base + field * records * model.SLOT_BYTES for field in range(4)]
    return model.Settings(bases[0], bases[1], bases[2], bases[3], tiles_x, tiles_y, nz,
                          scale, vel_scale, budget)


def write_field(image, settings, base, values, scale, budget=256):
    rate = model.RateController(budget)
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                blocks = []
                for index in range(model.BLOCKS):
                    block = [values(tile_x * 24 + x, tile_y * 24 + y, plane)
                             for x, y in model.BLOCK_POINT[index]]
                    exponent, need, mantissas = model.encode_block(block, scale)
                    width = rate.width(need)
                    rounded = [model.round_mantissa(mantissa, width) for mantissa in mantissas]
                    blocks.append((exponent, width, rounded))
                address = model.record_address(base, settings, tile_x, tile_y, plane)
                for beat, value in enumerate(model.pack_record(blocks)):
                    image.write(address + 32 * beat, value)


def read_field(image, settings, base, scale):
    values = {}
    status = model.Status()
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                address = model.record_address(base, settings, tile_x, tile_y, plane)
                blocks = model.fetch_record(image, address, set(), status)
                for index, block in enumerate(blocks):
                    aligned = model.align_block(block, scale)
                    for value, (x, y) in zip(aligned, model.BLOCK_POINT[index]):
                        values[tile_x * 24 + x, tile_y * 24 + y, plane] = value
    return values


def check_idle_partitions():
    rng = random.Random(41)
    for tiles_x, tiles_y in ((3, 3), (1, 2), (3, 1), (1, 1)):
        settings = make_settings(tiles_x, tiles_y, 2, slot_base=0x10000)
        records = tiles_x * tiles_y * settings.nz
        length = (4 * records + 8) * model.SLOT_BEATS
        image = model.Image(0x10000, length)
        image.beats = [rng.getrandbits(256) | 1 for _ in range(length)]
        for base in (settings.cur_base, settings.prev_base, settings.vel_base):
            write_field(image, settings, base, lambda x, y, z: rng.randint(-3000, 3000), 140, 96)
        before = list(image.beats)
        status = model.run_job(image, settings)

        # every changed beat lies in a record of the output field
        allowed = set()
        for plane in range(settings.nz):
            for tile_y in range(tiles_y):
                for tile_x in range(tiles_x):
                    address = model.record_address(settings.out_base, settings,
                                                   tile_x, tile_y, plane)
                    widths = model.unpack_table(image.read(address))
                    first = image.index(address)
                    allowed.update(range(first, first + model.record_beats(widths)))
        changed = {index for index, beat in enumerate(image.beats) if beat != before[index]}
        expect(changed <= allowed, "%dx%d: a beat outside the records changed" % (tiles_x, tiles_y))
        expect_equal(status.records_written, records, "%dx%d records" % (tiles_x, tiles_y))
        print("  tiles %dx%d: %d records, %d beats written, nothing else changed"
              % (tiles_x, tiles_y, records, status.beats_written))

    # empty geometry completes without traffic
    settings = make_settings(0, 2, 2)
    image = model.Image(0, 1)
    status = model.run_job(image, settings)
    expect_equal((status.bits, status.records_written), (0, 0), "empty job")


def float_step(current, previous, velocity, coefficients, size):
    width, height, planes = size
    weights = [coefficient / 16384 for coefficient in coefficients]

    def at(x, y, z):
        if 0 <= x < width and 0 <= y < height and 0 <= z < planes:
            return current[x, y, z]
        return 0.0

    result = {}
    for (x, y, z), centre in current.items():
        laplacian = weights[0] * centre
        for distance in range(1, 5):
            laplacian += weights[distance] * (
                at(x - distance, y, z) + at(x + distance, y, z) + at(x, y - distance, z)
                + at(x, y + distance, z) + at(x, y, z - distance) + at(x, y, z + distance))
        result[x, y, z] = 2 * centre - previous[x, y, z] + velocity[x, y, z] / 32768 * laplacian
    return result


def leapfrog_errors(rounding, steps, budget):
    """Return per-step (mean error, rms error, rms field) of the model against float.

    A rounding of None runs the packer as the model has it.
    """
    settings = make_settings(1, 1, 6, budget=budget)
    size = (24, 24, 6)
    image = model.Image(0, 4 * 6 * model.SLOT_BEATS)

    # place two pulses off centre to avoid mirrored, correlated rounding errors
    def pulse(x, y, z):
        first = (x - 9.3) ** 2 + (y - 13.6) ** 2 + (z - 2.2) ** 2
        second = (x - 16.8) ** 2 + (y - 7.1) ** 2 + (z - 3.4) ** 2
        return int(round(12000 * math.exp(-first / 18.0) - 7000 * math.exp(-second / 10.0)))

    def velocity(x, y, z):
        return 4915

    write_field(image, settings, settings.cur_base, pulse, settings.scale)
    write_field(image, settings, settings.prev_base, pulse, settings.scale)
    write_field(image, settings, settings.vel_base, velocity, settings.vel_scale)
    current = {key: float(value) for key, value in read_field(image, settings, settings.cur_base,
                                                              settings.scale).items()}
    previous = dict(current)
    speeds = read_field(image, settings, settings.vel_base, settings.vel_scale)

    # rotate the bases after every step
    errors = []
    for _ in range(steps):
        if rounding is None:
            model.run_job(image, settings)
        else:
            model.run_job(image, settings, rounding=rounding)
        following = float_step(current, previous, speeds, settings.coefficients, size)
        current, previous = following, current
        output = read_field(image, settings, settings.out_base, settings.scale)
        differences = [output[key] - current[key] for key in current]
        mean = sum(differences) / len(differences)
        rms = math.sqrt(sum(value * value for value in differences) / len(differences))
        field = math.sqrt(sum(value * value for value in current.values()) / len(current))
        errors.append((mean, rms, field))
        settings.cur_base, settings.prev_base, settings.out_base = (
            settings.out_base, settings.cur_base, settings.prev_base)
    return errors


MANY_STEPS = 20


def check_many_steps():
    nearest = leapfrog_errors(None, MANY_STEPS, 96)
    truncated = leapfrog_errors(model.truncate, MANY_STEPS, 96)
    print("  step  mean (rne)  rms (rne)  mean (trunc)  rms (trunc)  rms field")
    for step, (near, trunc) in enumerate(zip(nearest, truncated), 1):
        print("  %4d  %10.3f %10.2f  %12.3f %12.2f %10.1f"
              % (step, near[0], near[1], trunc[0], trunc[1], near[2]))

    # rounding stays below the bias that truncation adds in one step
    worst = max(abs(mean) for mean, _, _ in nearest)
    first = abs(truncated[0][0])
    expect(worst < first, "mean error %.3f with rounding reaches one truncation step %.3f"
           % (worst, first))

    # truncation drifts further every step
    drift = [abs(mean) for mean, _, _ in truncated]
    expect(all(later > earlier for earlier, later in zip(drift, drift[1:])),
           "truncation error does not grow every step")
    expect(drift[-1] > 20 * first, "truncation drift %.3f too small" % drift[-1])
    print("  largest mean error %.3f with rounding; with truncation %.3f after one step, "
          "%.3f after %d" % (worst, first, drift[-1], MANY_STEPS))


# Generated cases

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            words += line.split("//")[0].split()
    return [int(word, 16) for word in words]


def check_case_folders(root, names):
    for name in names:
        folder = os.path.join(root, name)
        expect(os.path.isdir(folder), "case %s is missing" % name)
        words = read_hex(os.path.join(folder, "settings.hex"))
        expect_equal(len(words), 32, "%s settings words" % name)
        coefficients = [model.to_signed(word, 32) for word in words[7:12]]
        settings = model.Settings(words[0], words[1], words[2], words[3],
                                  words[4] & 0xFF, (words[4] >> 8) & 0xFF, (words[4] >> 16) & 0xFFF,
                                  words[5] & 0xFF, (words[5] >> 8) & 0xFF, words[6], coefficients)
        read_errors = read_hex(os.path.join(folder, "rd_err.hex"))[:words[15]]
        write_errors = read_hex(os.path.join(folder, "wr_err.hex"))[:words[16]]
        before = read_hex(os.path.join(folder, "mem_in.hex"))
        after = read_hex(os.path.join(folder, "mem_out.hex"))
        expect_equal((len(before), len(after)), (words[14], words[14]), "%s image length" % name)
        expect_equal(words[17], settings.points(), "%s point count" % name)
        expect_equal(words[18], settings.group_count(), "%s group count" % name)
        image = model.Image(words[13], 0)
        image.beats = before
        status = model.run_job(image, settings, read_errors, write_errors)
        expect_equal(status.bits, words[12], "%s status" % name)
        wrong = [index for index, beat in enumerate(image.beats) if beat != after[index]]
        expect(not wrong, "%s: %d beats differ from mem_out, first at line %d"
               % (name, len(wrong), wrong[0] + 1 if wrong else 0))
        print("  %-10s %6d beats, status 0x%02x, average width %.3f"
              % (name, len(before), status.bits, status.average_width))


def check_cases():
    check_case_folders(CASES, gen_cases.CASES)


def check_revb_cases():
    model.use_revision("b")
    try:
        check_case_folders(os.path.join(CASES, "revb"), gen_revb_cases.CASES)
    finally:
        model.use_revision("a")


CHECKS = [
    ("pack and unpack", check_pack_round_trip),
    ("round to nearest even", check_rne),
    ("alignment", check_alignment),
    ("encoder", check_encoder),
    ("exponent floor", check_exponent_floor),
    ("rate controller", check_rate_controller),
    ("packer rounding", check_packer_rounding),
    ("stencil", check_stencil),
    ("read errors", check_read_errors),
    ("idle partitions", check_idle_partitions),
    ("many steps", check_many_steps),
    ("generated cases", check_cases),
    ("revision B cases", check_revb_cases),
]


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--only", action="append", help="run only checks whose name contains this")
    arguments = parser.parse_args()

    failed = []
    for name, check in CHECKS:
        if arguments.only and not any(word in name for word in arguments.only):
            continue
        print("check %s" % name, flush=True)
        try:
            check()
        except CheckFailed as error:
            print("  FAIL %s" % error, flush=True)
            failed.append(name)
        except Exception:
            traceback.print_exc()
            print("  FAIL %s raised" % name, flush=True)
            failed.append(name)
        else:
            print("  pass", flush=True)
    if failed:
        print("FAILED: %s" % ", ".join(failed))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
