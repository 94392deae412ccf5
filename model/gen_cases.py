#!/usr/bin/env python3
# Exuma-WSE test case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wse_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")


# Guard and filler patterns

def guard_beat(address):
    """Return the known non-zero pattern of an untouched beat."""
    beat = 0
    tag = (address >> 5) & 0xFFFF
    for word in range(8):
        beat |= (0xA5000000 | tag << 8 | 0x10 + word) << (32 * word)
    return beat


def add_filler(beats, rng):
    """Fill the bits that every reader must ignore with random data."""
    beats = list(beats)
    beats[0] |= rng.getrandbits(model.BEAT_BITS - model.TABLE_BITS) << model.TABLE_BITS
    stream_bits = model.block_offsets(model.unpack_table(beats[0]))[-1]
    used = stream_bits % model.BEAT_BITS
    if used:
        beats[-1] |= rng.getrandbits(model.BEAT_BITS - used) << used
    return beats


# Input records

def odd_block(rng, scale):
    """Return a block whose exponent lands in one alignment class of its own."""
    kind = rng.randrange(6)
    if kind == 0:
        exponent = scale - rng.randint(16, 40)
    elif kind == 1:
        exponent = scale - rng.randint(1, 15)
    elif kind == 2:
        exponent = scale
    elif kind == 3:
        exponent = scale + rng.randint(1, 6)
    elif kind == 4:
        exponent = 0
    else:
        exponent = 255
    exponent = max(0, min(255, exponent))
    width = rng.randint(0, model.WIDTH_MAX)
    mantissas = [model.round_mantissa(rng.randint(-32768, 32767), width)
                 for _ in range(model.BLOCK_VALUES)]
    return exponent, width, mantissas


def encode_field(settings, base, values, scale, budget, rng, odd_fraction=0.0):
    """Encode a field given as values(x, y, z) in fixed point under scale.

    Return {(tile_x, tile_y, plane): (base, beats)}. A budget of None keeps
    every block at its needed width.
    """
    rate = model.RateController(budget if budget is not None else 256)
    records = {}
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                blocks = []
                for index in range(model.BLOCKS):
                    if rng.random() < odd_fraction:
                        blocks.append(odd_block(rng, scale))
                        continue
                    points = model.BLOCK_POINT[index]
                    block_values = [values(tile_x * 24 + x, tile_y * 24 + y, plane)
                                    for x, y in points]
                    block_values = [model.saturate(value, 18) for value in block_values]
                    exponent, need, mantissas = model.encode_block(block_values, scale)
                    width = rate.width(need)
                    mantissas = [model.round_mantissa(mantissa, width) for mantissa in mantissas]
                    blocks.append((exponent, width, mantissas))
                beats = add_filler(model.pack_record(blocks), rng)
                records[tile_x, tile_y, plane] = base, beats
    return records


def write_records(image, settings, records):
    for (tile_x, tile_y, plane), (base, beats) in records.items():
        address = model.record_address(base, settings, tile_x, tile_y, plane)
        for beat, value in enumerate(beats):
            image.write(address + beat * model.BEAT_BYTES, value)


# Fields

def pulse_field(rng, settings, pulses, amplitude, sigma, wavenumber, phase=0.0, noise=0,
                background=0.0):
    """Return values(x, y, z) for Gaussian wave packets over a few plane waves."""
    width = settings.tiles_x * 24
    height = settings.tiles_y * 24
    packets = []
    for _ in range(pulses):
        centre = (rng.uniform(0, width), rng.uniform(0, height), rng.uniform(0, settings.nz))
        direction = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(value * value for value in direction))
        direction = [wavenumber * value / norm for value in direction]
        size = sigma * rng.uniform(0.7, 1.3)
        peak = amplitude * rng.uniform(0.5, 1.0) * rng.choice((-1, 1))
        packets.append((centre, direction, size, peak))
    waves = []
    for _ in range(3):
        direction = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(value * value for value in direction))
        size = rng.uniform(0.2, 0.6)
        waves.append(([size * value / norm for value in direction], rng.uniform(0, 2 * math.pi)))
    seed = rng.getrandbits(32)

    def values(x, y, z):
        total = 0.0
        for direction, offset in waves:
            total += background * math.cos(direction[0] * x + direction[1] * y
                                           + direction[2] * z + offset + phase)
        for centre, direction, size, peak in packets:
            dx, dy, dz = x - centre[0], y - centre[1], z - centre[2]
            envelope = math.exp(-(dx * dx + dy * dy + dz * dz) / (2 * size * size))
            total += peak * envelope * math.cos(direction[0] * dx + direction[1] * dy
                                                + direction[2] * dz + phase)
        if noise:
            total += random.Random(seed ^ (x << 20) ^ (y << 8) ^ z).randint(-noise, noise)
        return int(round(total))
    return values


def velocity_field(settings, low, high):
    """Return values(x, y, z) of V * 32768 growing with depth."""
    def values(x, y, z):
        depth = z / max(1, settings.nz - 1)
        ripple = math.sin(x / 9.0) * math.cos(y / 7.0)
        velocity = low + (high - low) * (0.2 + 0.6 * depth + 0.2 * ripple)
        return int(round(velocity * 32768))
    return values


def random_field(seed, low, high):
    def values(x, y, z):
        return random.Random(seed ^ (x << 20) ^ (y << 8) ^ z).randint(low, high)
    return values


# Case assembly

class Case:
    def __init__(self, name, seed, tiles_x, tiles_y, nz, scale, vel_scale, budget,
                 image_base, coefficients=model.RESET_COEFFICIENTS):
        self.name = name
        self.rng = random.Random(seed)
        self.image_base = image_base
        self.read_errors = []
        self.write_errors = []
        self.expected_status = 0

        # lay out guard, output, guard, current, previous, velocity
        records = tiles_x * tiles_y * nz
        guard_after = max(1, idle_slot_limit(tiles_x, tiles_y, nz) - records)
        out_base = image_base + model.SLOT_BYTES
        cur_base = out_base + (records + guard_after) * model.SLOT_BYTES
        prev_base = cur_base + records * model.SLOT_BYTES
        vel_base = prev_base + records * model.SLOT_BYTES
        self.length = (vel_base + records * model.SLOT_BYTES - image_base) // model.BEAT_BYTES
        self.settings = model.Settings(cur_base, prev_base, vel_base, out_base, tiles_x, tiles_y,
                                       nz, scale, vel_scale, budget, coefficients)
        self.image = model.Image(image_base, self.length, guard_beat)

    def fill(self, current, previous, velocity, odd_fraction=0.0, vel_budget=None):
        settings = self.settings
        self.records = {
            "cur": encode_field(settings, settings.cur_base, current, settings.scale,
                                settings.budget, self.rng, odd_fraction),
            "prev": encode_field(settings, settings.prev_base, previous, settings.scale,
                                 settings.budget, self.rng, odd_fraction),
            "vel": encode_field(settings, settings.vel_base, velocity, settings.vel_scale,
                                vel_budget, self.rng, odd_fraction),
        }
        for records in self.records.values():
            write_records(self.image, settings, records)

    def record(self, field, tile_x, tile_y, plane):
        base, beats = self.records[field][tile_x, tile_y, plane]
        return model.record_address(base, self.settings, tile_x, tile_y, plane), beats

    def run(self):
        self.result = self.image.copy()
        self.status = model.run_job(self.result, self.settings, self.read_errors, self.write_errors)
        if self.status.bits != self.expected_status:
            raise RuntimeError("%s: status 0x%x, intended 0x%x"
                               % (self.name, self.status.bits, self.expected_status))

    def settings_words(self):
        settings = self.settings
        words = [settings.cur_base, settings.prev_base, settings.vel_base, settings.out_base,
                 settings.geometry(), settings.scales(), settings.budget]
        words += [coefficient & 0xFFFFFFFF for coefficient in settings.coefficients]
        words += [self.status.bits, self.image_base, self.length, len(self.read_errors),
                  len(self.write_errors), settings.points(), settings.group_count()]
        words += [0] * (32 - len(words))
        return words

    def write(self, output, header=None):
        folder = os.path.join(output, self.name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "settings.hex"),
                    ["%08x" % word for word in self.settings_words()], header)
        write_lines(os.path.join(folder, "mem_in.hex"),
                    ["%064x" % beat for beat in self.image.beats], header)
        write_lines(os.path.join(folder, "mem_out.hex"),
                    ["%064x" % beat for beat in self.result.beats], header)
        write_lines(os.path.join(folder, "rd_err.hex"),
                    ["%08x" % address for address in self.read_errors] or ["00000000"], header)
        write_lines(os.path.join(folder, "wr_err.hex"),
                    ["%08x" % address for address in self.write_errors] or ["00000000"], header)


def idle_slot_limit(tiles_x, tiles_y, nz):
    """Return one past the highest slot that an idle partition's tile would map to."""
    limit = 0
    for tile_y in range(tiles_y + tiles_y % 2):
        for tile_x in range(tiles_x + tiles_x % 2):
            if tile_x >= tiles_x or tile_y >= tiles_y:
                index = ((nz - 1) * tiles_y + tile_y) * tiles_x + tile_x
                limit = max(limit, index + 1)
    return limit


def write_lines(path, lines, header=None):
    # Put a header in as a comment line, which $readmemh skips
    if header:
        lines = ["// " + header] + list(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Cases

def case_workload():
    case = Case("workload", 101, 4, 2, 16, scale=140, vel_scale=128, budget=96,
                image_base=0x4010_0000)
    rng = random.Random(1101)
    current = pulse_field(rng, case.settings, pulses=4, amplitude=30000, sigma=4.0,
                          wavenumber=0.55, background=12)
    rng = random.Random(1101)
    previous = pulse_field(rng, case.settings, pulses=4, amplitude=30000, sigma=4.0,
                           wavenumber=0.55, phase=0.35, background=12)
    # Store the velocity at the job's budget, as the traffic budget assumes.
    case.fill(current, previous, velocity_field(case.settings, 0.1, 0.2),
              vel_budget=case.settings.budget)
    return case


def small_case(name, seed, tiles_x, tiles_y, nz, scale, vel_scale, budget, image_base,
               coefficients=model.RESET_COEFFICIENTS, odd_fraction=0.08, sigma=6.0,
               velocity=(0.1, 0.2)):
    case = Case(name, seed, tiles_x, tiles_y, nz, scale, vel_scale, budget, image_base,
                coefficients)
    rng = random.Random(seed + 1000)
    current = pulse_field(rng, case.settings, pulses=3, amplitude=20000, sigma=sigma,
                          wavenumber=0.4, noise=40)
    rng = random.Random(seed + 1000)
    previous = pulse_field(rng, case.settings, pulses=3, amplitude=20000, sigma=sigma,
                           wavenumber=0.4, phase=0.3, noise=40)
    case.fill(current, previous, velocity_field(case.settings, *velocity), odd_fraction,
              vel_budget=None)
    return case


def case_tiles_1x1():
    return small_case("tiles_1x1", 201, 1, 1, 5, scale=6, vel_scale=0, budget=96,
                      image_base=0x0000_8000, sigma=2.5)


def case_tiles_1x2():
    # keep V small so that a saturated Laplacian still shows in g
    coefficients = (524287, 524287, 524287, 524287, -524288)
    return small_case("tiles_1x2", 301, 1, 2, 4, scale=254, vel_scale=255, budget=120,
                      image_base=0x8000_0000, coefficients=coefficients, velocity=(0.0005, 0.0025))


def case_tiles_3x3(scale_raise=0):
    coefficients = (-120000, 30000, -5000, 700, -60)
    return small_case("tiles_3x3", 401, 3, 3, 3, scale=100 + scale_raise, vel_scale=120, budget=80,
                      image_base=0x0123_0000, coefficients=coefficients)


def case_width16(scale_raise=0):
    case = Case("width16", 501, 2, 2, 6, scale=60 + scale_raise, vel_scale=140, budget=256,
                image_base=0x2000_0000)
    case.fill(random_field(5011, -32768, 32767), random_field(5012, -32768, 32767),
              random_field(5013, 0, 32767), vel_budget=None)
    return case


def case_errors():
    case = small_case("errors", 601, 2, 2, 5, scale=142, vel_scale=128, budget=96,
                      image_base=0x0640_0000, odd_fraction=0.0)

    # table beat of a current record
    address, _ = case.record("cur", 1, 0, 2)
    case.read_errors.append(address)

    # middle data beat of a previous-field record
    address, beats = case.record("prev", 0, 1, 3)
    case.read_errors.append(address + (len(beats) // 2) * model.BEAT_BYTES)

    # velocity record with every width code 31
    address, beats = case.record("vel", 1, 1, 1)
    codes = model.pack_table([31] * model.BLOCKS)
    case.image.write(address, codes | (beats[0] >> model.TABLE_BITS << model.TABLE_BITS))
    case.expected_status = model.RD_ERR | model.FMT_ERR
    return case


def case_wr_error():
    case = small_case("wr_error", 701, 1, 1, 4, scale=142, vel_scale=128, budget=96,
                      image_base=0x0000_0000, odd_fraction=0.0)
    last = model.record_address(case.settings.out_base, case.settings, 0, 0, case.settings.nz - 1)
    case.write_errors.append(last)
    case.expected_status = model.WR_ERR
    return case


CASES = {
    "workload": case_workload,
    "tiles_1x1": case_tiles_1x1,
    "tiles_1x2": case_tiles_1x2,
    "tiles_3x3": case_tiles_3x3,
    "width16": case_width16,
    "errors": case_errors,
    "wr_error": case_wr_error,
}


README = """\
Generated test cases
====================

The case folders listed below and this file are written by
``model/gen_cases.py`` from the reference model with fixed seeds. Do not edit
them by hand. ``make cases`` writes them again and gives identical files, and
``make cases-check`` compares a fresh set with this one.

Each case is one job. Its folder holds the settings, the memory image before
and after the job, and the beats whose responses carry an error. All files
can be read with ``$readmemh``.

Files
-----

================ ==============================================================
file             content
================ ==============================================================
``settings.hex`` 32 words of 8 hex digits, listed below
``mem_in.hex``   the image before the job, one 256-bit beat a line, most
                 significant digit first, from the image base
``mem_out.hex``  the expected image after the job, same range
``rd_err.hex``   byte addresses of beats whose every read returns SLVERR with
                 the data of ``mem_in.hex``
``wr_err.hex``   byte addresses of the first beats of write bursts whose
                 response is SLVERR, the data still being stored
================ ==============================================================

Line ``n`` of an image holds the beat at byte address ``base + 32 n``, and
bit 0 of the line's value is bit 0 of ``axi_rdata`` (byte lane 0). Every byte
of the image is compared after the job. An error list with no entries holds
the single line ``00000000``.

When a simulated image differs, write it in the format of ``mem_out.hex`` and
run ``python3 model/explain_diff.py tests/cases/CASE IMAGE``. It names the
records that differ and, for each, the blocks whose exponent, width or
mantissas are wrong.

========= ==========================================================
word      content
========= ==========================================================
0 to 3    CUR_BASE, PREV_BASE, VEL_BASE, OUT_BASE
4 to 6    GEOMETRY, SCALE, BUDGET
7 to 11   COEF0 to COEF4, sign-extended to 32 bits
12        expected STATUS bits 2 to 4 (RD_ERR, FMT_ERR, WR_ERR) in
          their STATUS positions, other bits zero
13        image base, a byte address aligned to 2 KiB
14        image length in beats
15        number of entries in ``rd_err.hex``
16        number of entries in ``wr_err.hex``
17        interior points written, active tiles times 576 times NZ
18        number of tile groups
19 to 31  zero
========= ==========================================================

Image layout
------------

The image holds, from its base, one guard slot, the output field, a guard
region, and the current, previous-field and velocity fields. The guard region
after the output field covers every slot that a partition outside the tile
grid would address. Beats that the job must not write hold a pattern that
differs from beat to beat (word ``k`` of the beat at address ``A`` is
``0xA5000000 | A[20:5] << 8 | 0x10 + k``). This includes the beats of each
output slot past the record's length, so a write of a whole slot shows up.

Input records carry random filler in table bits 255 to 180 and in the stream
bits past the last block, which the engine must ignore. The small cases also
mix in blocks with random exponents and widths, so that alignment sees every
class of ``d`` that the scale allows, including saturation.

Cases
-----

{table}

The width column is the average width that the rate controller gave and the
need column the average needed width, both in bits per block.

=========== ================================================================
case        what it exercises
=========== ================================================================
workload    two tile groups of four partitions and 16 planes of a smooth
            field with peaks at about 80% of the 16-bit range, so the rate
            controller holds 6 bits against a need of about 7.7
tiles_1x1   three idle partitions, the exponent floor at 0 (S = 6) and a
            velocity scale of 0
tiles_1x2   two idle partitions, the exponent ceiling at 255 (S = 254),
            extreme coefficients that saturate the Laplacian and g, and a
            small V so that the saturation shows
tiles_3x3   four groups with idle partitions on the east and north edges,
            side runs between groups, and other coefficients
width16     rough data at the full budget, so that every block is 16 bits
            wide and every record 39 beats long
errors      SLVERR on the table beat of current record (1, 0, 2) and on a
            data beat of previous-field record (0, 1, 3), and a velocity
            record (1, 1, 1) whose width codes are all 31
wr_error    SLVERR on the table beat of the last record, the job's last
            write
=========== ================================================================
"""


def case_table(cases):
    header = ("case", "tiles", "nz", "budget", "beats", "status", "width", "need")
    rows = []
    for case in cases:
        settings = case.settings
        rows.append((case.name, "%dx%d" % (settings.tiles_x, settings.tiles_y), str(settings.nz),
                     str(settings.budget), str(case.length), "0x%02x" % case.status.bits,
                     "%.3f" % case.status.average_width, "%.3f" % case.status.average_need))
    sizes = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * size for size in sizes)
    lines = [rule, " ".join(text.ljust(size) for text, size in zip(header, sizes)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(size) for text, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    done = []
    for name in arguments.cases:
        print("case %s: building" % name, flush=True)
        case = CASES[name]()
        case.run()
        case.write(arguments.output)
        print("case %s: %d beats, status 0x%02x, average width %.3f (need %.3f)"
              % (name, case.length, case.status.bits, case.status.average_width,
                 case.status.average_need), flush=True)
        done.append(case)
    if sorted(arguments.cases) == sorted(CASES):
        with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
            handle.write(README.format(table=case_table(done)))


if __name__ == "__main__":
    main()
