#!/usr/bin/env python3
# Exuma-WSE partition port cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import wse_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "part")

UNION = 14
BLOCK_INDEX = {place: index for index, place in enumerate(model.BLOCK_ORDER)}
SETTING_WORDS = 16


# Blocks

def edge_block(rng, scale):
    """Return a block aligned by a left shift whose values sit at the edge of overflow.

    Most values have one bit out of line among the bits that the shift pushes
    to bit 15 and above, so each bit of the aligner's overflow test decides a
    saturation in some value.
    """
    shift = rng.randint(8, 15) if rng.random() < 0.7 else rng.randint(1, 7)
    shift = min(shift, 255 - scale)
    top = ((1 << (shift + 1)) - 1) << (15 - shift)
    mantissas = []
    for _ in range(model.BLOCK_VALUES):
        kind = rng.randrange(10)
        low = rng.getrandbits(15 - shift) if shift < 15 else 0
        odd = 1 << (rng.randint(15, 14 + shift) - shift)
        if kind < 4:
            value = (top & ~odd) | low
        elif kind < 8:
            value = odd | low
        elif kind == 8:
            value = top | low
        else:
            value = low
        mantissas.append(model.to_signed(value, 16))
    return scale + shift, mantissas


def value_block(rng, values, scale, odd_fraction, edge_fraction):
    """Return (exponent, mantissas) as the top would send it for 16 fixed-point values."""
    chance = rng.random()
    if chance < edge_fraction and scale < 255:
        return edge_block(rng, scale)
    if chance < edge_fraction + odd_fraction:
        exponent, _, mantissas = gen_cases.odd_block(rng, scale)
        return exponent, mantissas
    values = [model.saturate(value, 18) for value in values]
    exponent, need, mantissas = model.encode_block(values, scale)
    width = rng.randint(max(0, need - 4), need) if need else 0
    return exponent, [model.round_mantissa(mantissa, width) for mantissa in mantissas]


def field_blocks(rng, settings, values, scale, odd_fraction, edge_fraction):
    """Return {(tile_x, tile_y, plane): 36 blocks} of a field given as values(x, y, z)."""
    blocks = {}
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                record = []
                for index in range(model.BLOCKS):
                    points = [values(tile_x * 24 + x, tile_y * 24 + y, plane)
                              for x, y in model.BLOCK_POINT[index]]
                    record.append(value_block(rng, points, scale, odd_fraction, edge_fraction))
                blocks[tile_x, tile_y, plane] = record
    return blocks


# Union footprint

def union_block(group_x, group_y, row, column):
    """Return (tile_x, tile_y, block index) at a union position, or None at a corner."""
    if row in (0, UNION - 1) and column in (0, UNION - 1):
        return None
    if column == 0:
        tile_x, block_column = 2 * group_x - 1, 5
    elif column <= 6:
        tile_x, block_column = 2 * group_x, column - 1
    elif column <= 12:
        tile_x, block_column = 2 * group_x + 1, column - 7
    else:
        tile_x, block_column = 2 * group_x + 2, 0
    if row == 0:
        tile_y, block_row = 2 * group_y + 2, 5
    elif row <= 6:
        tile_y, block_row = 2 * group_y + 1, row - 1
    elif row <= 12:
        tile_y, block_row = 2 * group_y, row - 7
    else:
        tile_y, block_row = 2 * group_y - 1, 0
    return tile_x, tile_y, BLOCK_INDEX[block_row, block_column]


def token_line(header, mantissas):
    mant = 0
    for index, mantissa in enumerate(mantissas):
        mant |= (mantissa & 0xFFFF) << (16 * index)
    return "%072x" % (header << 256 | mant)


# Case

class PartCase:
    def __init__(self, name, seed, part_index, tiles_x, tiles_y, nz, scale, vel_scale,
                 coefficients, amplitude, velocity, edge_fraction=0.5):
        self.name = name
        self.rng = random.Random(seed)
        self.part_index = part_index
        self.settings = model.Settings(0, 0, 0, 0, tiles_x, tiles_y, nz, scale, vel_scale, 256,
                                       coefficients)
        rng = random.Random(seed + 1000)
        current = gen_cases.pulse_field(rng, self.settings, pulses=3, amplitude=amplitude,
                                        sigma=5.0, wavenumber=0.5, noise=amplitude // 8)
        rng = random.Random(seed + 1000)
        previous = gen_cases.pulse_field(rng, self.settings, pulses=3, amplitude=amplitude,
                                         sigma=5.0, wavenumber=0.5, phase=0.3,
                                         noise=amplitude // 8)
        speed = gen_cases.velocity_field(self.settings, *velocity)
        # Put the edge blocks into the previous field, which reaches g without the Laplacian's saturation
        self.blocks = {
            "cur": field_blocks(self.rng, self.settings, current, scale, 0.03, 0.0),
            "prev": field_blocks(self.rng, self.settings, previous, scale, 0.03, edge_fraction),
            "vel": field_blocks(self.rng, self.settings, speed, vel_scale, 0.03, 0.0),
        }

    def aligned_field(self):
        """Return the aligned current field, zero-padded by the stencil radius."""
        settings = self.settings
        pad = model.STENCIL_RADIUS
        width = settings.tiles_x * 24 + 2 * pad
        height = settings.tiles_y * 24 + 2 * pad
        field = [[[0] * width for _ in range(height)] for _ in range(settings.nz + 2 * pad)]
        for (tile_x, tile_y, plane), record in self.blocks["cur"].items():
            for index, block in enumerate(record):
                values = model.align_block(block, settings.scale)
                for value, (x, y) in zip(values, model.BLOCK_POINT[index]):
                    field[plane + pad][tile_y * 24 + y + pad][tile_x * 24 + x + pad] = value
        return field

    def build(self):
        settings = self.settings
        field = self.aligned_field()
        zero = (0, [0] * model.BLOCK_VALUES)
        self.cur_lines = []
        self.aux_lines = []
        self.out_lines = []
        self.active_planes = 0
        for group_x, group_y in settings.groups():
            tile = settings.partition_tile(group_x, group_y, self.part_index)
            for plane in range(settings.nz):
                # current field, the whole union footprint in a random order
                places = [(row, column) for row in range(UNION) for column in range(UNION)
                          if union_block(group_x, group_y, row, column) is not None]
                self.rng.shuffle(places)
                for row, column in places:
                    tile_x, tile_y, index = union_block(group_x, group_y, row, column)
                    inside = 0 <= tile_x < settings.tiles_x and 0 <= tile_y < settings.tiles_y
                    exponent, mantissas = (self.blocks["cur"][tile_x, tile_y, plane][index]
                                           if inside else zero)
                    self.cur_lines.append(token_line(row << 24 | column << 16 | exponent,
                                                     mantissas))
                if tile is None:
                    continue

                # previous field and velocity of the partition's own tile
                self.active_planes += 1
                previous = self.blocks["prev"][tile + (plane,)]
                velocity = self.blocks["vel"][tile + (plane,)]
                tokens = [(0, index) for index in range(model.BLOCKS)]
                tokens += [(1, index) for index in range(model.BLOCKS)]
                self.rng.shuffle(tokens)
                for select, index in tokens:
                    exponent, mantissas = (velocity if select else previous)[index]
                    self.aux_lines.append(token_line(select << 24 | index << 16 | exponent,
                                                     mantissas))

                # expected output blocks in index order
                encoded = model.compute_tile(field, settings, tile[0], tile[1], plane,
                                             previous, velocity)
                for index, (exponent, need, mantissas) in enumerate(encoded):
                    self.out_lines.append(token_line(index << 24 | need << 16 | exponent,
                                                     mantissas))

    def settings_words(self):
        settings = self.settings
        words = [self.part_index, settings.tiles_x, settings.tiles_y, settings.nz,
                 settings.scale, settings.vel_scale]
        words += [coefficient & 0xFFFFFFFF for coefficient in settings.coefficients]
        words += [len(self.cur_lines), len(self.aux_lines), len(self.out_lines),
                  self.active_planes, settings.group_count()]
        return words + [0] * (SETTING_WORDS - len(words))

    def write(self, output, header=None):
        folder = os.path.join(output, self.name)
        os.makedirs(folder, exist_ok=True)
        gen_cases.write_lines(os.path.join(folder, "settings.hex"),
                              ["%08x" % word for word in self.settings_words()], header)
        gen_cases.write_lines(os.path.join(folder, "cur.hex"), self.cur_lines, header)
        gen_cases.write_lines(os.path.join(folder, "aux.hex"), self.aux_lines, header)
        gen_cases.write_lines(os.path.join(folder, "out.hex"), self.out_lines, header)


def random_coefficients(rng):
    """Return five coefficients of random length, so every Booth digit takes every value."""
    coefficients = []
    for _ in range(5):
        length = rng.randint(6, 20)
        coefficients.append(model.to_signed(rng.getrandbits(length), length))
    return tuple(coefficients)


# Cases

def case_walk():
    # tile (1, 0) in the first group, then a group whose tile lies outside the grid
    rng = random.Random(811)
    return PartCase("walk", 812, 1, 3, 1, 5, scale=120, vel_scale=118,
                    coefficients=random_coefficients(rng), amplitude=3000,
                    velocity=(0.05, 0.3))


def case_deep():
    # 18 planes, so the plane counter passes 16
    rng = random.Random(821)
    return PartCase("deep", 822, 0, 1, 1, 18, scale=200, vel_scale=210,
                    coefficients=random_coefficients(rng), amplitude=1200,
                    velocity=(0.2, 0.9))


def pattern(value):
    return model.to_signed(value, 20)


# Booth digits of one kind, -2 (100), -1 (110) or +2 (011), in every other place
MINUS_TWO_EVEN = pattern(0x22222)
MINUS_TWO_ODD = pattern(0x88888)
MINUS_ONE_EVEN = pattern(0x33333)
MINUS_ONE_ODD = pattern(0xCCCCC)
PLUS_TWO_ODD = pattern(0x66666)
PLUS_TWO_EVEN = pattern(0x99999)


def case_ring():
    # four groups with neighbours inside the grid on two sides
    coefficients = (MINUS_TWO_EVEN, MINUS_TWO_ODD, MINUS_ONE_EVEN, MINUS_TWO_EVEN, PLUS_TWO_ODD)
    return PartCase("ring", 832, 0, 3, 3, 3, scale=60, vel_scale=40, coefficients=coefficients,
                    amplitude=500, velocity=(0.03, 0.2))


def case_full():
    # full-range coefficients and a near-unit V
    rng = random.Random(841)
    coefficients = tuple(rng.randint(-(1 << 19), (1 << 19) - 1) for _ in range(5))
    return PartCase("full", 842, 3, 2, 2, 4, scale=150, vel_scale=160,
                    coefficients=coefficients, amplitude=400, velocity=(0.5, 1.0))


def case_digits():
    coefficients = (MINUS_TWO_ODD, MINUS_TWO_EVEN, MINUS_ONE_ODD, MINUS_TWO_ODD, PLUS_TWO_EVEN)
    return PartCase("digits", 852, 2, 2, 2, 4, scale=90, vel_scale=96, coefficients=coefficients,
                    amplitude=500, velocity=(0.03, 0.2))


def case_signs():
    # tile (0, 1) of a 1x2 grid
    coefficients = (MINUS_ONE_EVEN, MINUS_ONE_ODD, PLUS_TWO_ODD, MINUS_ONE_ODD, MINUS_TWO_ODD)
    return PartCase("signs", 862, 2, 1, 2, 3, scale=170, vel_scale=175,
                    coefficients=coefficients, amplitude=500, velocity=(0.03, 0.2))


def case_flat():
    # one plane in each of four tiles, so that every wait is for a tile's first plane
    rng = random.Random(881)
    return PartCase("flat", 882, 1, 4, 4, 1, scale=170, vel_scale=124,
                    coefficients=random_coefficients(rng), amplitude=2000,
                    velocity=(0.1, 0.4))


def case_load():
    # the size, scales and coefficients of the engine's workload, two groups computed
    return PartCase("load", 872, 0, 4, 2, 16, scale=140, vel_scale=128,
                    coefficients=model.RESET_COEFFICIENTS, amplitude=30000, velocity=(0.1, 0.2),
                    edge_fraction=0.0)


CASES = {
    "load": case_load,
    "walk": case_walk,
    "deep": case_deep,
    "ring": case_ring,
    "full": case_full,
    "digits": case_digits,
    "signs": case_signs,
    "flat": case_flat,
}


def main():
    parser = argparse.ArgumentParser(description="Write the partition port cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.cases:
        print("case %s: building" % name, flush=True)
        case = CASES[name]()
        case.build()
        case.write(arguments.output)
        print("case %s: %d current, %d aux and %d output tokens over %d computed planes"
              % (name, len(case.cur_lines), len(case.aux_lines), len(case.out_lines),
                 case.active_planes), flush=True)


if __name__ == "__main__":
    main()
