#!/usr/bin/env python3
# Image difference report

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wse_model as model


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            words += line.split("//")[0].split()
    return [int(word, 16) for word in words]


def locate(settings, address):
    """Return (field, tile_x, tile_y, plane, beat) or None for an address outside the fields."""
    records = settings.tiles_x * settings.tiles_y * settings.nz
    fields = (("out", settings.out_base), ("cur", settings.cur_base),
              ("prev", settings.prev_base), ("vel", settings.vel_base))
    for name, base in fields:
        slot, offset = divmod(address - base, model.SLOT_BYTES)
        if 0 <= slot < records:
            tile_x = slot % settings.tiles_x
            tile_y = (slot // settings.tiles_x) % settings.tiles_y
            plane = slot // (settings.tiles_x * settings.tiles_y)
            return name, tile_x, tile_y, plane, offset // model.BEAT_BYTES
    return None


def decode(beats):
    """Return the record's widths and blocks, or the widths alone when a code is above 16."""
    widths = model.unpack_table(beats[0])
    if max(widths) > model.WIDTH_MAX:
        return widths, None
    return widths, model.unpack_record(beats[:model.record_beats(widths)])


def compare_record(expected, actual, limit):
    expected_widths, expected_blocks = decode(expected)
    actual_widths, actual_blocks = decode(actual)
    if actual_blocks is None:
        print("    width table holds codes above 16: %s" % actual_widths)
        return
    shown = 0
    for index in range(model.BLOCKS):
        want = (expected_blocks[index][0], expected_widths[index])
        got = (actual_blocks[index][0], actual_widths[index])
        if want == got and expected_blocks[index][1] == actual_blocks[index][1]:
            continue
        row, column = model.BLOCK_ORDER[index]
        values = [value for value in range(model.BLOCK_VALUES)
                  if expected_blocks[index][1][value] != actual_blocks[index][1][value]]
        detail = ""
        if values:
            value = values[0]
            detail = ", m%d 0x%04x, expected 0x%04x" % (
                value, actual_blocks[index][1][value] & 0xFFFF,
                expected_blocks[index][1][value] & 0xFFFF)
        print("    block %2d (row %d, column %d): e %d w %d, expected e %d w %d%s"
              % (index, row, column, got[0], got[1], want[0], want[1], detail))
        shown += 1
        if shown == limit:
            print("    ...")
            return


def main():
    parser = argparse.ArgumentParser(
        description="Explain how an image differs from a case's mem_out.hex.")
    parser.add_argument("case", help="case folder")
    parser.add_argument("actual", help="image after the job, in the format of mem_out.hex")
    parser.add_argument("--blocks", type=int, default=6, help="blocks shown for each record")
    parser.add_argument("--records", type=int, default=8, help="records shown")
    arguments = parser.parse_args()

    # load the case
    words = read_hex(os.path.join(arguments.case, "settings.hex"))
    settings = model.Settings(words[0], words[1], words[2], words[3], words[4] & 0xFF,
                              (words[4] >> 8) & 0xFF, (words[4] >> 16) & 0xFFF,
                              words[5] & 0xFF, (words[5] >> 8) & 0xFF, words[6])
    base = words[13]
    expected = read_hex(os.path.join(arguments.case, "mem_out.hex"))
    actual = read_hex(arguments.actual)
    if len(actual) != len(expected):
        print("image holds %d beats, expected %d" % (len(actual), len(expected)))
        return 1

    # group differing beats by record
    records = {}
    others = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want == got:
            continue
        address = base + index * model.BEAT_BYTES
        place = locate(settings, address)
        if place and place[0] == "out":
            records.setdefault(place[1:4], []).append(place[4])
        else:
            others.append((address, place))
    if not records and not others:
        print("images match")
        return 0

    # report writes outside the output records
    for address, place in others[:arguments.records]:
        where = "%s record (%d, %d, %d) beat %d" % place if place else "guard"
        print("beat 0x%08x in %s differs" % (address, where))
    if len(others) > arguments.records:
        print("... %d beats outside the output field differ" % len(others))

    # report records
    order = sorted(records, key=lambda record: (record[2], record[1], record[0]))
    for tile_x, tile_y, plane in order:
        beats = records[tile_x, tile_y, plane]
        if arguments.records <= 0:
            print("... %d records in all differ" % len(records))
            break
        arguments.records -= 1
        address = model.record_address(settings.out_base, settings, tile_x, tile_y, plane)
        first = (address - base) // model.BEAT_BYTES
        print("record (%d, %d, %d) at 0x%08x: beats %s differ"
              % (tile_x, tile_y, plane, address, beats))
        compare_record(expected[first:first + model.SLOT_BEATS],
                       actual[first:first + model.SLOT_BEATS], arguments.blocks)
    return 1


if __name__ == "__main__":
    sys.exit(main())
