"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells with no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # The technology file names its LEF files relative to the DEF, so the list is
    # given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # LEF cells emptied for the kit's layouts, vias kept
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the top cell's tree alone
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    if errors:
        sys.exit("\n".join(errors))

    # no time stamps, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.gds_file, save)
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    print(f"wrote {args.gds_file}: {result.cells()} cells, empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
