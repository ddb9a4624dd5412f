#!/usr/bin/env python3
# ==============================================================================
# wide_space.py
# Kit rule TM2.bR, space beside wide TopMetal2 lines, on the final GDS
# ==============================================================================

import os

import klayout.db as db

import common

# TM2.bR is one of the kit's recommended rules, which the sign-off's DRC does
# not run: at least 5.0 um of space beside a TopMetal2 line wider than 5.0 um,
# where the two run side by side for more than 50 um. The kit's deck measures
# the rule from the wide parts to all of TopMetal2 in one two-layer check,
# which skips a pair where both facing edges lie on wide parts (two 10 um
# lines 3 um apart give it no marker), so this check measures the rule as the
# kit's table states it: the space check of all TopMetal2 drawing with a
# projection over 50 um, kept where either facing edge lies on a wide part.
LAYER = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def body():
    folder = common.work_folder("wide_space")
    gds_source = common.setting("FINAL_GDS", "build/flow/6_final.gds")
    top_name = common.setting("FINAL_TOP", "blumenau_chip")
    gds_path = common.copy_input(gds_source, folder, "final.gds")

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    if top is None:
        raise common.CheckError(f"{gds_source} has no cell {top_name}")
    index = layout.find_layer(*LAYER)
    if index is None:
        raise common.CheckError(f"{gds_source} has no TopMetal2 drawing ({LAYER[0]}/{LAYER[1]})")
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise common.CheckError(f"{gds_source} holds no TopMetal2 drawing in {top_name}")

    # Parts wider than 5.0 um: a line of exactly 5.0 um shrinks to nothing
    half = units(WIDTH_UM / 2)
    wide = metal.sized(-half).sized(half) & metal
    wide_touch = wide.sized(1)

    # Space under 5.0 um with more than 50 um of projection, between shapes
    # and within one (notches)
    pairs = metal.space_check(units(SPACE_UM), False, db.Region.Euclidian, None, units(RUN_UM) + 1, None)

    markers = []
    for pair in pairs.each():
        on_wide = db.Edges([pair.first, pair.second]).inside_part(wide_touch)
        if on_wide.length() == 0:
            continue
        box = pair.bbox()
        markers.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, pair.distance() * dbu))
    for x0, y0, x1, y1, distance in sorted(markers):
        print(f"marker TM2.bR space {distance:.2f} um between ({x0:.2f}, {y0:.2f}) and ({x1:.2f}, {y1:.2f}) um, "
              f"centre ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}) um")

    figures = (f"{len(markers)} markers of TM2.bR (space {SPACE_UM:g} um beside TopMetal2 wider than "
               f"{WIDTH_UM:g} um, run over {RUN_UM:g} um) in {top_name}, {pairs.count()} space pairs with such a "
               f"run, {wide.count()} wide parts, layout {gds_source}")
    return not markers, figures


if __name__ == "__main__":
    common.main("wide_space", body)
