#!/usr/bin/env python3
# ==============================================================================
# clock_skew.py
# Skew within clk from measured arrivals in func
# ==============================================================================

import common


# Skew is the spread of measured late arrivals over every clk sink, so that
# both ends carry the same derate. report_clock_skew is not used.
def body():
    folder = common.work_folder("clock_skew")
    odb_source = common.setting("CLOCK_ODB", "build/flow/6_final.odb")
    odb_path = common.copy_input(odb_source, folder)
    skew_limit = common.limit("CLOCK_SKEW_LIMIT_NS", 0.6)
    parasitics, described = common.clock_parasitics(odb_path)
    arrivals = common.clock_arrivals(folder, odb_path, parasitics, "func")

    problems = []
    results = []
    for corner in common.CORNERS:
        clocked = arrivals[corner]["clocked"]
        missing_srams = [name for kind, name in arrivals[corner]["unclocked"] if kind == "sram"]
        srams = sum(kind == "sram" for kind, name, early, late in clocked)
        if missing_srams or not srams:
            problems.append(f"{corner} has {srams} SRAM clock pins on clk and {len(missing_srams)} off it")
        if not clocked:
            problems.append(f"{corner} has no clk sink")
            continue
        latest = max(clocked, key=lambda row: row[3])
        earliest = min(clocked, key=lambda row: row[3])
        skew = latest[3] - earliest[3]
        print(f"func {corner:5} skew {skew:.3f} ns over {len(clocked)} sinks, "
              f"latest {latest[3]:.3f} ns at {latest[1]}, earliest {earliest[3]:.3f} ns at {earliest[1]}")
        results.append(f"{corner} {skew:.3f} ns")
        if skew > skew_limit:
            problems.append(f"{corner} skew {skew:.3f} ns")

    figures = (f"skew {', '.join(results)} (limit {skew_limit:.2f} ns), late arrivals over flip-flops and "
               f"SRAM clock pins in func, parasitics {described}, database {odb_source}")
    if problems:
        figures += "; " + "; ".join(problems)
    return not problems, figures


if __name__ == "__main__":
    common.main("clock_skew", body)
