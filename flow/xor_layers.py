"""Layout XOR below M1"""

import os
import sys

import klayout.db as db

# Layers compared
# Every GDS layer under M1 (19) in the kit's map: well, fin, gate, dummy poly, gate cut, active, the two
# selects, LIG, LISD and V0, with their pin purposes, and the trench, threshold, boundary and die-area layers
# that the cells and the outline draw. M1 and above, with their vias, may change.
FRONT_END = {1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 100, 110, 235}


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"xor: {path} has {len(layout.top_cells())} top cells")
    return layout


def main():
    before_path, after_path, report_path = sys.argv[1:4]
    threads = int(os.environ.get("THREADS", "4"))
    print(f"xor: reading {before_path}", flush=True)
    before = read(before_path)
    print(f"xor: reading {after_path}", flush=True)
    after = read(after_path)
    if before.dbu != after.dbu:
        sys.exit(f"xor: database units differ ({before.dbu} and {after.dbu})")

    # Gather the layers that either file draws
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in FRONT_END:
                layers.add((info.layer, info.datatype))
    if not layers:
        sys.exit("xor: no layer below M1 in either file")

    # XOR each layer flat, in tiles
    lines = []
    differences = 0
    for layer, datatype in sorted(layers):
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.tile_size(50.0, 50.0)
        processor.dbu = before.dbu
        for name, layout in (("before", before), ("after", after)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                processor.input(name, db.Region())
            else:
                processor.input(name, layout.top_cell().begin_shapes_rec(index))
        found = db.Region()
        processor.output("found", found)
        processor.queue("_output(found, (before ^ after) & _tile)")
        processor.execute(f"xor {layer}/{datatype}")
        count = found.count()
        differences += count
        line = f"{layer}/{datatype}: {count} differences"
        if count:
            box = found.bbox()
            line += f" within ({box.left * before.dbu:.3f} {box.bottom * before.dbu:.3f}) " \
                    f"({box.right * before.dbu:.3f} {box.top * before.dbu:.3f}) um"
        lines.append(line)
        print(f"xor: {line}", flush=True)

    # Report
    verdict = "PASS" if differences == 0 else "FAIL"
    lines.append(f"{verdict} xor: {differences} differences on {len(layers)} layers below M1")
    with open(report_path, "w") as report:
        report.write(f"before {before_path}\nafter {after_path}\n")
        report.write("\n".join(lines) + "\n")
    print(lines[-1], flush=True)
    sys.exit(0 if differences == 0 else 1)


if __name__ == "__main__":
    main()
