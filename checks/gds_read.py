#!/usr/bin/env python3
"""Read-back of a hand-off GDS against its abstract"""
import argparse
import fnmatch
import sys

import klayout.db as db


def abstract_size(path):
    """Return the width and height of the macro in an abstract"""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise ValueError(f"{path} gives no SIZE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--design", required=True)
    parser.add_argument("--empty", default="fakeram*", help="cells that may be empty, as patterns separated by spaces")
    arguments = parser.parse_args()

    faults = []
    layout = db.Layout()
    layout.read(arguments.gds)
    print(f"gds: read {arguments.gds}, {layout.cells()} cells", flush=True)

    # Expect one top cell of the design's name
    tops = [cell.name for cell in layout.top_cells()]
    print(f"figure top_cells {len(tops)}")
    if tops != [arguments.design]:
        faults.append(f"top cells {', '.join(tops) or 'none'}, not {arguments.design} alone")

    # Compare the outline with the abstract's
    width, height = abstract_size(arguments.lef)
    cell = layout.cell(arguments.design)
    if cell is not None:
        box = cell.dbbox()
        print(f"figure gds_width_um {box.width():.3f}")
        print(f"figure gds_height_um {box.height():.3f}")
        if box.left != 0 or box.bottom != 0 or abs(box.width() - width) > layout.dbu \
                or abs(box.height() - height) > layout.dbu:
            faults.append(f"extent {box} differs from the abstract's {width} x {height} um")

    # Find empty cells other than the memories
    patterns = arguments.empty.split()
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
    print(f"figure empty_cells {len(empty)}")
    if unexpected:
        faults.append(f"{len(unexpected)} empty cells, such as {', '.join(sorted(unexpected)[:5])}")

    for fault in faults:
        print(f"mismatch {fault}")
    print("gds: done")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
