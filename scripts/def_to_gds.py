#!/usr/bin/env python3
# ==============================================================================
# def_to_gds.py
# GDS of a routed DEF with the kit's cell layouts
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    arguments = parser.parse_args()

    kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(kit_tech, "sg13g2.map")
    lefdef.macro_layout_files = arguments.gds
    # Cell layouts always come from the kit's GDS, never from LEF outlines
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # Every placed cell must have a layout of its own
    empty = []
    top = layout.top_cell()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
            empty.append(cell.name)
    if empty:
        sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

    layout.write(arguments.gds_file)


if __name__ == "__main__":
    main()
