#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py
# PNG picture of a DEF with the kit's layer colours
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--hide", action="append", default=[],
                        help="layer names left out of the picture")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area in um, default the whole layout")
    arguments = parser.parse_args()

    kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(kit_tech, "sg13g2.map")
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(arguments.def_file, options, True)
    view.load_layer_props(os.path.join(kit_tech, "sg13g2.lyp"))
    view.max_hier()

    hidden = set(arguments.hide)
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        if any(name in properties.source or name in properties.name for name in hidden):
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()

    if arguments.window:
        view.zoom_box(db.DBox(*arguments.window))
    else:
        view.zoom_fit()
    box = view.box()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.png_file, arguments.width, height)
    if not os.path.exists(arguments.png_file):
        sys.exit(f"no picture written to {arguments.png_file}")


if __name__ == "__main__":
    main()
