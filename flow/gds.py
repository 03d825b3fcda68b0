import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF
    # Every cell comes in as an empty ghost, to be filled from the cell layouts.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    # The cell libraries bring every cell; those the design doesn't use go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    missing = [name for name in ghosts if name not in args.empty]
    if missing:
        print(f"gds: {len(missing)} cells without a layout: {', '.join(missing[:10])}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"gds: {len(layout.top_cells())} top cells: {', '.join(c.name for c in layout.top_cells()[:10])}")
        return 1

    layout.write(args.output)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {args.output}, top {top.name}, {instances} instances, {layout.cells()} cells, "
          f"empty macros {', '.join(ghosts) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
