#!/usr/bin/env python3
# Exuma-WSE revision B test cases

import argparse
import collections
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gen_extra_cases
import gen_part_cases
import wse_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "revb")
PART_FOLDER = "part"
FLOOR = model.EXPONENT_FLOOR["b"]
HEADER = "Written by model/gen_revb_cases.py from the reference model for revision %s. Do not edit."

# Fewest blocks of each exponent next to the floor that the floor case must hold
FLOOR_CLASS_MIN = 8

README = """Revision B test cases
=====================

The case folders below and this file are written by
``model/gen_revb_cases.py`` from the reference model with fixed seeds, and
every file's first line says so. Do not edit them by hand. ``make cases``
writes them again, and ``make cases-check`` compares a fresh set with this
one. The files are those of the other cases, and the partition's cases in
``part/`` are those of the partition port cases.

The inputs are encoded as in revision A, and the expected outputs are what
revision B writes, with every block below the exponent floor of {floor} stored
at width 0 (at the partition's ports, sent with a need of 0). Revision A fails
these cases wherever a block is flushed.

Cases of the top
----------------

Every case of revision A's top-level testbench is here with revision B's
output, and four more. Three of revision A's cases would be flushed whole at
their own scales, which would leave nothing of what they are for (full-width
blocks, the lanes' carries, and the write traffic of the runs with stalls and
resets). They are written with the field scale raised, which moves their
exponents and leaves their mantissas and widths as they are: ``tiles_3x3``
and ``width16`` by 128 and ``lane_carry`` by 16.

=========== ================================================================
case        use
=========== ================================================================
floor       one tile whose output blocks lie on both sides of the floor,
            with at least {floor_min} blocks each at exponents {below}, {floor}
            and {above}
group       one group of four tiles, for the starve flag's jobs
deep        two tiles of 130 planes in one group, so that the plane counts
            of partitions 0 and 1 pass 128
one_plane   two groups of four tiles of one plane, every input block at
            width 0, for the starve flag's jobs
=========== ================================================================

Output blocks by exponent, with the blocks that revision A would have stored
at a width above 0 but revision B flushes:

{table}

Cases of the partition
----------------------

Every partition port case is here with the same tokens and revision B's
output tokens, and ``floor``, whose output blocks lie on both sides of the
floor, with at least {floor_min} blocks each at exponents {below}, {floor} and
{above}.

Output tokens by exponent, with the tokens that revision A would have sent
with a need above 0 but revision B sends with a need of 0:

{part_table}
"""


# Cases

def case_floor():
    # Put the scale 14 above the floor, so that blocks of 10 to 13 bits straddle it.
    case = gen_cases.Case("floor", 1301, 1, 1, 6, scale=134, vel_scale=128, budget=96,
                          image_base=0x0300_0000)
    rng = random.Random(1302)
    current = gen_cases.pulse_field(rng, case.settings, pulses=3, amplitude=3000, sigma=4.0,
                                    wavenumber=0.5, noise=60)
    rng = random.Random(1302)
    previous = gen_cases.pulse_field(rng, case.settings, pulses=3, amplitude=3000, sigma=4.0,
                                     wavenumber=0.5, phase=0.3, noise=60)
    case.fill(current, previous, gen_cases.velocity_field(case.settings, 0.1, 0.2))
    return case


def case_group():
    case = gen_cases.Case("group", 1401, 2, 2, 6, scale=136, vel_scale=128, budget=96,
                          image_base=0x0380_0000)
    rng = random.Random(1402)
    current = gen_cases.pulse_field(rng, case.settings, pulses=3, amplitude=3000, sigma=5.0,
                                    wavenumber=0.5, noise=200)
    rng = random.Random(1402)
    previous = gen_cases.pulse_field(rng, case.settings, pulses=3, amplitude=3000, sigma=5.0,
                                     wavenumber=0.5, phase=0.3, noise=200)
    case.fill(current, previous, gen_cases.velocity_field(case.settings, 0.1, 0.2))
    return case


def case_deep():
    # Give partitions 0 and 1 a tile each for 130 planes, so that their plane counts pass 128.
    case = gen_cases.Case("deep", 1601, 2, 1, 130, scale=140, vel_scale=128, budget=96,
                          image_base=0x0500_0000)
    rng = random.Random(1602)
    current = gen_cases.pulse_field(rng, case.settings, pulses=6, amplitude=20000, sigma=6.0,
                                    wavenumber=0.4, noise=40)
    rng = random.Random(1602)
    previous = gen_cases.pulse_field(rng, case.settings, pulses=6, amplitude=20000, sigma=6.0,
                                     wavenumber=0.4, phase=0.3, noise=40)
    case.fill(current, previous, gen_cases.velocity_field(case.settings, 0.1, 0.2))
    return case


def case_one_plane():
    # Store every block at width 0, so that reads are short and every wait of the lanes is for a tile's
    # first plane.
    case = gen_cases.Case("one_plane", 1701, 4, 2, 1, scale=140, vel_scale=127, budget=0,
                          image_base=0x0700_0000)
    settings = case.settings
    rng = random.Random(1702)
    current = gen_cases.pulse_field(rng, settings, pulses=3, amplitude=3000, sigma=5.0,
                                    wavenumber=0.5, noise=200)
    rng = random.Random(1702)
    previous = gen_cases.pulse_field(rng, settings, pulses=3, amplitude=3000, sigma=5.0,
                                     wavenumber=0.5, phase=0.3, noise=200)
    velocity = gen_cases.velocity_field(settings, 0.1, 0.2)
    case.records = {
        "cur": gen_cases.encode_field(settings, settings.cur_base, current, settings.scale, 0,
                                      case.rng),
        "prev": gen_cases.encode_field(settings, settings.prev_base, previous, settings.scale, 0,
                                       case.rng),
        "vel": gen_cases.encode_field(settings, settings.vel_base, velocity, settings.vel_scale, 0,
                                      case.rng),
    }
    for records in case.records.values():
        gen_cases.write_records(case.image, settings, records)
    return case


def part_case_floor():
    # Put the scale 6 above the floor, so that most output exponents lie within 2 of it.
    return gen_part_cases.PartCase("floor", 1502, 1, 2, 1, 6, scale=134, vel_scale=128,
                                   coefficients=model.RESET_COEFFICIENTS, amplitude=3000,
                                   velocity=(0.1, 0.2))


CASES = dict(gen_cases.CASES)
CASES.update(gen_extra_cases.CASES)
CASES.update({
    "floor": case_floor,
    "group": case_group,
    "deep": case_deep,
    "one_plane": case_one_plane,
})

# Raise the scales of the cases that the floor would flush whole
# Their checks need stored bits: full-width blocks, the lanes' carries and the write traffic of the
# stall and reset runs. Raising the field scale moves the exponents alone.
SCALE_RAISE = {
    "tiles_3x3": (gen_cases.case_tiles_3x3, 128),
    "width16": (gen_cases.case_width16, 128),
    "lane_carry": (gen_extra_cases.case_lane_carry, 16),
}
for name, (make, raise_by) in SCALE_RAISE.items():
    CASES[name] = functools.partial(make, scale_raise=raise_by)

PART_CASES = dict(gen_part_cases.CASES)
PART_CASES["floor"] = part_case_floor


# Output census

def output_blocks(case, result):
    """Yield (exponent, width) of every block that the job wrote."""
    settings = case.settings
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                address = model.record_address(settings.out_base, settings, tile_x, tile_y, plane)
                table = result.read(address)
                widths = model.unpack_table(table)
                beats = [result.read(address + beat * model.BEAT_BYTES)
                         for beat in range(model.record_beats(widths))]
                for (exponent, _), width in zip(model.unpack_record(beats), widths):
                    yield exponent, width


def census(case, revision):
    """Count blocks by exponent next to the floor, and those that the floor flushes."""
    counts = collections.Counter()
    widths = {}
    for name in ("a", revision):
        model.use_revision(name)
        result = case.image.copy()
        model.run_job(result, case.settings)
        widths[name] = list(output_blocks(case, result))
    model.use_revision(revision)
    for (exponent, width_a), (_, width) in zip(widths["a"], widths[revision]):
        if FLOOR - 1 <= exponent <= FLOOR + 1:
            counts[exponent] += 1
        if width_a > 0 and width == 0:
            counts["flushed"] += 1
    return counts


def census_table(rows, last):
    header = ("case", str(FLOOR - 1), str(FLOOR), str(FLOOR + 1), "flushed", last)
    sizes = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * size for size in sizes)
    lines = [rule, " ".join(text.ljust(size) for text, size in zip(header, sizes)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(size) for text, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def part_census(case, revision):
    """Count output tokens by exponent next to the floor, and those that the floor flushes."""
    counts = collections.Counter()
    needs = {}
    for name in ("a", revision):
        model.use_revision(name)
        case.rng = random.Random(0)
        case.build()
        needs[name] = [(int(line[6:8], 16), int(line[2:4], 16)) for line in case.out_lines]
    model.use_revision(revision)
    for (exponent, need_a), (_, need) in zip(needs["a"], needs[revision]):
        if FLOOR - 1 <= exponent <= FLOOR + 1:
            counts[exponent] += 1
        if need_a > 0 and need == 0:
            counts["flushed"] += 1
    return counts


def check_floor_classes(name, counts):
    for exponent in (FLOOR - 1, FLOOR, FLOOR + 1):
        if counts[exponent] < FLOOR_CLASS_MIN:
            raise RuntimeError("%s: %d blocks at exponent %d, fewer than %d"
                               % (name, counts[exponent], exponent, FLOOR_CLASS_MIN))


def main():
    parser = argparse.ArgumentParser(description="Write the revision B test cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--revision", default="b", choices=sorted(model.EXPONENT_FLOOR),
                        help="revision whose output the cases expect")
    parser.add_argument("cases", nargs="*", help="cases to write, part/NAME for a partition case")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES) + [PART_FOLDER + "/" + name for name in PART_CASES]
    header = HEADER % arguments.revision.upper()

    rows = []
    part_rows = []
    for name in names:
        print("case %s: building" % name, flush=True)
        part_name = name[len(PART_FOLDER) + 1:] if name.startswith(PART_FOLDER + "/") else None

        # Encode the inputs as revision A did, then take the output of the chosen revision
        model.use_revision("a")
        if part_name:
            case = PART_CASES[part_name]()
            state = case.rng.getstate()
            counts = part_census(case, arguments.revision)
            case.rng.setstate(state)
            case.build()
            case.write(os.path.join(arguments.output, PART_FOLDER), header)
            if part_name == "floor":
                check_floor_classes(name, counts)
            part_rows.append((part_name, str(counts[FLOOR - 1]), str(counts[FLOOR]),
                              str(counts[FLOOR + 1]), str(counts["flushed"]), str(len(case.out_lines))))
            print("case %s: %d output tokens, %d sent with need 0 by the floor"
                  % (name, len(case.out_lines), counts["flushed"]), flush=True)
            continue

        case = CASES[name]()
        model.use_revision(arguments.revision)
        case.run()
        case.write(arguments.output, header)
        counts = census(case, arguments.revision)
        if name == "floor":
            check_floor_classes(name, counts)
        rows.append((name, str(counts[FLOOR - 1]), str(counts[FLOOR]), str(counts[FLOOR + 1]),
                     str(counts["flushed"]), "%.3f" % case.status.average_width))
        print("case %s: %d beats, average width %.3f, %d blocks flushed by the floor"
              % (name, case.length, case.status.average_width, counts["flushed"]), flush=True)

    if not arguments.cases:
        with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
            handle.write(README.format(
                floor=FLOOR, below=FLOOR - 1, above=FLOOR + 1, floor_min=FLOOR_CLASS_MIN,
                table=census_table(rows, "width"), part_table=census_table(part_rows, "tokens")))


if __name__ == "__main__":
    main()
