"""Stream a routed DEF to GDS, with the kit's cell and SRAM layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's DEF-to-GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ
    # Cells take their layouts from the kit's GDS files, never from their LEF abstracts, and
    # outlines of placed cells are left out, since they would add shapes over the cells.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 0
    lefdef.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECKS
    # Every placed cell must have come with a layout from the GDS files.
    top = layout.cell(args.top)
    if top is None:
        print(f"GDS FAIL no top cell {args.top}")
        return 1
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).is_ghost_cell()})
    if empty:
        print(f"GDS FAIL {len(empty)} cells without a layout: {' '.join(empty[:20])}")
        return 1

    layout.write(args.out)
    print(f"GDS wrote {args.out}: {len(list(top.called_cells()))} cells below {args.top}, "
          f"dbu {layout.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
