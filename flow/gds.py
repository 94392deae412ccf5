"""GDS merge of the final layout"""

import os
import re
import sys

import klayout.db as db


def main():
    environment = os.environ
    design = environment["DESIGN"]
    results = environment["RESULTS_DIR"]
    definition = os.path.join(results, "6_final.def")
    output = os.path.join(results, "6_final.gds")
    lef_files = [os.path.abspath(path) for path in environment["LEF_FILES"].split()]
    cell_gds = environment["CELL_GDS"].split()
    empty_cells = environment["EMPTY_CELLS"].split()

    # Read the DEF with the kit's layer map, every cell as an empty stand-in
    # The technology file names its LEF relative to a folder of its own, so the LEFs are given here in full,
    # or the vias would be lost without an error.
    technology = db.Technology()
    technology.load(environment["LAYER_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"gds: reading {definition}", flush=True)
    layout.read(definition, options)

    # Fill the stand-ins from the kit's cell layouts
    for path in cell_gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Stop on a cell that is still empty, unless it may be
    empty = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            if any(re.fullmatch(pattern, cell.name) for pattern in empty_cells):
                cell.ghost_cell = False
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # Keep only the design's tree
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {definition}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Write without time stamps
    # The same inputs then give the same file byte for byte, so a rebuild leaves a signed-off GDS as it was.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(output, save_options)
    print(f"gds: wrote {output} with {layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
