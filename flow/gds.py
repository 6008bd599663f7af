#!/usr/bin/env python3
"""Stream the routed DEF to GDS, with the kit's cell layouts merged in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

THRESHOLDS = ("L", "R", "SL")
CUT_LAYERS = {"VIA12": 21, "VIA23": 25, "VIA34": 35, "VIA45": 45, "VIA56": 55, "VIA67": 65}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("gds_file", help="GDS to write")
    parser.add_argument("--top", default="dsce")
    parser.add_argument("--macro", action="append", required=True,
                        help="macro that has a LEF view only")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in THRESHOLDS]
    lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in args.macro]
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

    # the layer map and reader options come from the platform's technology,
    # and every LEF path is absolute, so the DEF can be read from any folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # every standard cell must come from the kit's GDS, and only the macros
    # without a layout may keep their LEF shapes
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in args.macro:
            continue
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # a via that the reader cannot resolve is dropped with only a warning, so
    # each cut layer must hold at least as many shapes as the DEF routes with
    # vias of that layer
    with open(args.def_file) as handle:
        text = handle.read()
    routing = text[text.find("\nNETS "):text.find("END NETS")]
    for name, cut_layer in CUT_LAYERS.items():
        needed = len(re.findall(rf"\) {name}\w*", routing))
        found = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == cut_layer:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    found += 1
                    shapes.next()
        if found < needed:
            sys.exit(f"gds: {needed} {name} vias routed, {found} shapes on layer {cut_layer}")

    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
