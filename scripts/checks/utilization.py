#!/usr/bin/env python3
# ==============================================================================
# utilization.py
# Core utilization at the floorplan and at the end
# ==============================================================================

import common


# Utilization is cell and macro area over core area, as the floorplan sizes
# the core. The share of the area left beside the macros is given too.
def describe(label, areas):
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / areas["core"]
    beside = 100.0 * areas["cells"] / (areas["core"] - areas["macros"])
    print(f"{label:9} core {areas['core']:.0f} um2, cells {areas['cells']:.0f} um2 ({areas['cell_count']}), "
          f"macros {areas['macros']:.0f} um2 ({areas['macro_count']}), utilization {utilization:.2f}%, "
          f"cells beside the macros {beside:.2f}%")
    return utilization


def body():
    folder = common.work_folder("utilization")
    target = common.limit("UTILIZATION_TARGET_PCT", 53.0)
    tolerance = common.limit("UTILIZATION_TOLERANCE_POINTS", 3.0)
    floorplan_source = common.setting("FLOORPLAN_ODB", "build/flow/2_floorplan.odb")
    final_source = common.setting("FINAL_ODB", "build/flow/6_final.odb")
    floorplan_path = common.copy_input(floorplan_source, folder, "floorplan.odb")
    final_path = common.copy_input(final_source, folder, "final.odb")

    start = describe("floorplan", common.cell_areas(folder, floorplan_path, "floorplan"))
    end = describe("final", common.cell_areas(folder, final_path, "final"))

    passed = abs(start - target) <= tolerance
    figures = (f"floorplan {start:.2f}% against {target:.0f}% +- {tolerance:.0f} points, final {end:.2f}%, "
               f"databases {floorplan_source} and {final_source}")
    return passed, figures


if __name__ == "__main__":
    common.main("utilization", body)
