#!/usr/bin/env python3
# ==============================================================================
# hold_share.py
# Hold buffer area as a share of cell area
# ==============================================================================

import re

import common

DELAY_CELLS = re.compile(r"^sg13g2_(dlygate|buf)")


def body():
    folder = common.work_folder("hold_share")
    odb_source = common.setting("HOLD_ODB", "build/flow/6_final.odb")
    odb_path = common.copy_input(odb_source, folder)
    share_limit = common.limit("HOLD_SHARE_LIMIT_PCT", 8.0)
    areas = common.cell_areas(folder, odb_path, "final")

    holds = areas["holds"]
    hold_area = sum(area for name, master, area in holds)
    share = 100.0 * hold_area / areas["cells"]
    masters = {}
    for name, master, area in holds:
        masters[master] = masters.get(master, 0) + 1
    print("hold buffers by cell: " + (", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
                                      or "none"))

    problems = []
    odd = sorted(master for master in masters if not DELAY_CELLS.match(master))
    if odd:
        problems.append(f"hold-named instances of {', '.join(odd)}, not buffers")
    if share > share_limit:
        problems.append(f"share {share:.2f}% over {share_limit:.2f}%")

    figures = (f"{len(holds)} hold buffers, {hold_area:.0f} um2 of {areas['cells']:.0f} um2 standard cells "
               f"({areas['cell_count']} cells, fillers and decaps left out) = {share:.2f}% "
               f"(limit {share_limit:.2f}%), database {odb_source}")
    if problems:
        figures += "; " + "; ".join(problems)
    return not problems, figures


if __name__ == "__main__":
    common.main("hold_share", body)
