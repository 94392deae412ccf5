#!/usr/bin/env python3
# Exuma-WSE extra test cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gen_part_cases
import wse_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")


def encode_field(settings, base, values, scale, rng, odd_fraction, edge_fraction):
    """Encode a field at its needed widths, with odd blocks and blocks at the edge of overflow."""
    records = {}
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                blocks = []
                for index in range(model.BLOCKS):
                    chance = rng.random()
                    if chance < edge_fraction and scale < 255:
                        exponent, mantissas = gen_part_cases.edge_block(rng, scale)
                        blocks.append((exponent, model.WIDTH_MAX, mantissas))
                        continue
                    if chance < edge_fraction + odd_fraction:
                        blocks.append(gen_cases.odd_block(rng, scale))
                        continue
                    points = [values(tile_x * 24 + x, tile_y * 24 + y, plane)
                              for x, y in model.BLOCK_POINT[index]]
                    points = [model.saturate(value, 18) for value in points]
                    blocks.append(model.encode_block(points, scale))
                beats = gen_cases.add_filler(model.pack_record(blocks), rng)
                records[tile_x, tile_y, plane] = base, beats
    return records


def case_coefs_2x2():
    # Use six planes, so that the z neighbours at distance 4 fall inside the field, and a
    # large V, so that a change in a low bit of the Laplacian reaches g.
    rng = random.Random(901)
    coefficients = gen_part_cases.random_coefficients(rng)
    case = gen_cases.Case("coefs_2x2", 902, 2, 2, 6, scale=130, vel_scale=136, budget=256,
                          image_base=0x0A00_0000, coefficients=coefficients)
    settings = case.settings
    rng = random.Random(903)
    current = gen_cases.pulse_field(rng, settings, pulses=3, amplitude=2500, sigma=5.0,
                                    wavenumber=0.5, noise=300)
    rng = random.Random(903)
    previous = gen_cases.pulse_field(rng, settings, pulses=3, amplitude=2500, sigma=5.0,
                                     wavenumber=0.5, phase=0.3, noise=300)
    velocity = gen_cases.velocity_field(settings, 0.3, 0.9)
    case.records = {
        "cur": encode_field(settings, settings.cur_base, current, settings.scale, case.rng,
                            0.05, 0.05),
        "prev": encode_field(settings, settings.prev_base, previous, settings.scale, case.rng,
                             0.05, 0.05),
        "vel": encode_field(settings, settings.vel_base, velocity, settings.vel_scale, case.rng,
                            0.0, 0.0),
    }
    for records in case.records.values():
        gen_cases.write_records(case.image, settings, records)
    return case


def case_rd_tables():
    # Read errors on the tables of a previous-field and a velocity record, which
    # the errors case leaves out, and on a data beat of another velocity record.
    case = gen_cases.small_case("rd_tables", 1001, 2, 2, 5, scale=142, vel_scale=128, budget=96,
                                image_base=0x0C80_0000, odd_fraction=0.0)

    # table beat of a previous-field record
    address, _ = case.record("prev", 1, 0, 2)
    case.read_errors.append(address)

    # table beat of a velocity record
    address, _ = case.record("vel", 0, 1, 3)
    case.read_errors.append(address)

    # middle data beat of a velocity record
    address, beats = case.record("vel", 1, 1, 1)
    case.read_errors.append(address + (len(beats) // 2) * model.BEAT_BYTES)
    case.expected_status = model.RD_ERR
    return case


def case_rate_burst():
    # Three planes of zeros and then three of rough data, stored at their needed widths.
    # The credit reaches its clamp over the zero planes, so the first rough blocks that
    # need 16 bits take the cap at a full credit, and the credit that is left decides the
    # widths of the blocks after them.
    case = gen_cases.Case("rate_burst", 1101, 2, 2, 6, scale=150, vel_scale=0, budget=96,
                          image_base=0x0E00_0000)
    settings = case.settings
    rough_current = gen_cases.random_field(11011, -32768, 32767)
    rough_previous = gen_cases.random_field(11012, -32768, 32767)

    def current(x, y, z):
        return 0 if z < 3 else rough_current(x, y, z)

    def previous(x, y, z):
        return 0 if z < 3 else rough_previous(x, y, z)

    def velocity(x, y, z):
        return 0

    case.records = {
        "cur": gen_cases.encode_field(settings, settings.cur_base, current, settings.scale,
                                      None, case.rng),
        "prev": gen_cases.encode_field(settings, settings.prev_base, previous, settings.scale,
                                       None, case.rng),
        "vel": gen_cases.encode_field(settings, settings.vel_base, velocity, settings.vel_scale,
                                      None, case.rng),
    }
    for records in case.records.values():
        gen_cases.write_records(case.image, settings, records)
    return case


def case_prev_slot():
    # One tile of twelve planes with a read error on the table of the previous-field record
    # of plane 10. Run first after a reset, that table is the eleventh that the
    # previous-field unpacker queues, so its error flag passes through slot 10 of the
    # sixteen-slot descriptor ring, and it is the job's only error.
    case = gen_cases.small_case("prev_slot", 1201, 1, 1, 12, scale=142, vel_scale=128, budget=96,
                                image_base=0x0F00_0000, odd_fraction=0.0)
    address, _ = case.record("prev", 0, 0, 10)
    case.read_errors.append(address)
    case.expected_status = model.RD_ERR
    return case


def case_lane_carry(scale_raise=0):
    # Fields that hold one value each, with coefficients chosen in the reference model so
    # that at points whose neighbours all lie in the field, the low bits of the distance 1
    # to 3 products make the lanes' accumulator trees carry into bit 6, and the sum lies
    # within 64 of a rounding step of the Laplacian. A wrong carry there changes g by one.
    # With nine planes that holds in plane 4, and P = 2 U keeps g equal to the velocity term.
    value = -1136
    case = gen_cases.Case("lane_carry", 1301, 2, 2, 9, scale=130 + scale_raise, vel_scale=136,
                          budget=256,
                          image_base=0x1000_0000, coefficients=(373, 99, -3737, -2159, 9933))
    settings = case.settings

    def current(x, y, z):
        return value

    def previous(x, y, z):
        return 2 * value

    def velocity(x, y, z):
        return 32000

    case.records = {
        "cur": gen_cases.encode_field(settings, settings.cur_base, current, settings.scale,
                                      None, case.rng),
        "prev": gen_cases.encode_field(settings, settings.prev_base, previous, settings.scale,
                                       None, case.rng),
        "vel": gen_cases.encode_field(settings, settings.vel_base, velocity, settings.vel_scale,
                                      None, case.rng),
    }
    for records in case.records.values():
        gen_cases.write_records(case.image, settings, records)
    return case


def case_late_tile():
    # Three tiles of one plane, so that tile (2, 0) is alone in the second group. The testbench answers
    # its reads late, so partition 0 waits long for the first plane of its second tile.
    return gen_cases.small_case("late_tile", 1401, 3, 1, 1, scale=140, vel_scale=127, budget=64,
                                image_base=0x0780_0000, odd_fraction=0.0)


CASES = {
    "coefs_2x2": case_coefs_2x2,
    "rd_tables": case_rd_tables,
    "rate_burst": case_rate_burst,
    "prev_slot": case_prev_slot,
    "lane_carry": case_lane_carry,
    "late_tile": case_late_tile,
}


def main():
    parser = argparse.ArgumentParser(description="Write the extra test cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        print("case %s: building" % name, flush=True)
        case = CASES[name]()
        case.run()
        case.write(arguments.output)
        print("case %s: %d beats, status 0x%02x, average width %.3f (need %.3f), coefficients %s"
              % (name, case.length, case.status.bits, case.status.average_width,
                 case.status.average_need, case.settings.coefficients), flush=True)


if __name__ == "__main__":
    main()
