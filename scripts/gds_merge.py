# ============================================================================
# gds_merge.py : stream a DEF to GDS with the kit's cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", default="", help="pattern of cells that have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, since the technology file names them
    # relative to the folder of the DEF, and vias go missing without them.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages and regions have no layer of the kit's map and
    # would land on a free layer number.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Cells from LEF are emptied and then filled from the kit's layouts;
    # vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the design's tree goes out
    output = kdb.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    black_boxes = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if black_box is not None and black_box.fullmatch(cell.name):
                black_boxes += 1
            else:
                print(f"gds_merge: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed")
            errors += 1

    cells = sum(1 for _ in output.each_cell())
    print(f"gds_merge: {cells} cells, {black_boxes} black boxes, {errors} errors")
    if errors:
        sys.exit(1)
    # The format is given, since the file may be written under a scratch name
    save_options = kdb.SaveLayoutOptions()
    save_options.format = "GDS2"
    output.write(args.output, save_options)


if __name__ == "__main__":
    main()
