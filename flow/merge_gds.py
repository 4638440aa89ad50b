#!/usr/bin/env python3
"""Stream a finished DEF to GDS with KLayout, keeping each standard cell's own layout as an instance."""

import argparse
import sys

import klayout.db as db

CELL_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to a flow folder, and a LEF that is not found costs only
    # the vias and a warning, so every LEF is passed with its full path.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    children = [layout.cell(index) for index in top.each_child_cell()]
    missing = sorted(cell.name for cell in children
                     if cell.name.endswith(CELL_SUFFIXES) and (cell.is_ghost_cell() or cell.is_empty()))
    if missing:
        sys.exit(f"standard cells without a layout: {', '.join(missing[:10])}")
    vias = 0
    for info in layout.layer_infos():
        if info.layer in VIA_LAYERS:
            shapes = db.RecursiveShapeIterator(layout, top, layout.layer(info))
            vias += 0 if shapes.at_end() else 1
    if vias == 0:
        sys.exit("no via shapes in the routing: the technology LEF was not read")

    # Memories have no layout of their own and stay empty cells under their LEF names.
    black_boxes = sorted(cell.name for cell in children if cell.is_ghost_cell())
    layout.write(args.out)
    print(f"{args.out}: {top.child_instances()} instances of {len(children)} cells under {args.top}, "
          f"vias on {vias} layers, black boxes {', '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
