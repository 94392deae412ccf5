#!/usr/bin/env python3
# Exuma-WSE revision B test cases

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import wse_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "revb")
FLOOR = model.EXPONENT_FLOOR["b"]

# Fewest blocks of each exponent next to the floor that the floor case must hold
FLOOR_CLASS_MIN = 8

README = """Revision B test cases
=====================

The case folders below and this file are written by
``model/gen_revb_cases.py`` from the reference model with fixed seeds. Do not
edit them by hand. ``make cases`` writes them again, and ``make cases-check``
compares a fresh set with this one. The files are those of the other cases.

The inputs are encoded as in revision A, and ``mem_out.hex`` is what revision
B writes, with every block below the exponent floor of {floor} stored at width
0. Revision A fails these cases wherever a block is flushed.

=========== ================================================================
case        use
=========== ================================================================
workload    the workload case's inputs, with revision B's output
floor       one tile whose output blocks lie on both sides of the floor,
            with at least {floor_min} blocks each at exponents {below}, {floor}
            and {above}
group       one group of four tiles, for the starve flag's jobs
=========== ================================================================

Output blocks by exponent, with the blocks that revision A would have stored
at a width above 0 but revision B flushes:

{table}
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


CASES = {
    "workload": gen_cases.case_workload,
    "floor": case_floor,
    "group": case_group,
}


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


def census_table(rows):
    header = ("case", str(FLOOR - 1), str(FLOOR), str(FLOOR + 1), "flushed", "width")
    sizes = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * size for size in sizes)
    lines = [rule, " ".join(text.ljust(size) for text, size in zip(header, sizes)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(size) for text, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the revision B test cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--revision", default="b", choices=sorted(model.EXPONENT_FLOOR),
                        help="revision whose output the cases expect")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    rows = []
    for name in arguments.cases:
        print("case %s: building" % name, flush=True)

        # Encode the inputs as revision A did, then run the job as the chosen revision
        model.use_revision("a")
        case = CASES[name]()
        model.use_revision(arguments.revision)
        case.run()
        case.write(arguments.output)

        counts = census(case, arguments.revision)
        if name == "floor":
            for exponent in (FLOOR - 1, FLOOR, FLOOR + 1):
                if counts[exponent] < FLOOR_CLASS_MIN:
                    raise RuntimeError("floor: %d blocks at exponent %d, fewer than %d"
                                       % (counts[exponent], exponent, FLOOR_CLASS_MIN))
        rows.append((name, str(counts[FLOOR - 1]), str(counts[FLOOR]), str(counts[FLOOR + 1]),
                     str(counts["flushed"]), "%.3f" % case.status.average_width))
        print("case %s: %d beats, average width %.3f, %d blocks flushed by the floor"
              % (name, case.length, case.status.average_width, counts["flushed"]), flush=True)

    if sorted(arguments.cases) == sorted(CASES):
        with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
            handle.write(README.format(floor=FLOOR, below=FLOOR - 1, above=FLOOR + 1,
                                       floor_min=FLOOR_CLASS_MIN, table=census_table(rows)))


if __name__ == "__main__":
    main()
