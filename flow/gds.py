"""Stream the final DEF to GDS with the kit's cell layouts merged in.

Run as: python3 flow/gds.py DEF OUT.gds LYT TECH_LEF CELL_LEF... -- CELL_GDS...
"""
import sys

import klayout.db as db


def main(argv):
    split = argv.index("--")
    def_file, out_file, lyt_file, *lefs = argv[:split]
    cell_gds = argv[split + 1:]

    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    # cells come as empty shells from the DEF and take their layout from the kit's GDS below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    for path in cell_gds:
        layout.read(path)

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0)
    # the srams have abstracts only, as every fakeram of the kit does
    missing = [name for name in empty if not name.startswith("fakeram_")]
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
        return 1
    for name in empty:
        print(f"gds: {name} has no layout and stays an empty cell")

    extra_tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra_tops:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    layout.write(out_file)
    print(f"gds: wrote {out_file}, top {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
