#!/usr/bin/env python3
# ==============================================================================
# xprop.py
# Four-state check of the control outputs after reset
# ==============================================================================

import os

import common


def body():
    folder = common.work_folder("xprop")
    netlist_source = common.setting("XPROP_NETLIST", "build/flow/6_final.v")
    netlist_path = common.copy_input(netlist_source, folder)

    _, sources, renamed = common.simulation_sources(netlist_path, folder, ["xprop_tb.sv"])
    binary = common.icarus_build(folder, ["xprop_tb"], sources, "build.log")
    log = common.icarus_run(binary, [], os.path.join(folder, "run.log"), timeout=1800)

    checked = common.data_lines(log, "xprop checked")
    values = common.data_lines(log, "xprop values")
    if len(checked) != 1 or len(values) != 1:
        raise common.CheckError("the testbench printed no summary")
    unknown = common.data_lines(log, "xprop unknown")
    outputs, start, end = checked[0][0], checked[0][3], checked[0][6]

    figures = (f"{outputs} control outputs checked from {start} ns to {end} ns after minimum resets, "
               f"final values {values[0][0]}, subject netlist {netlist_source} in Icarus four-state")
    if renamed:
        figures += f", {renamed} instances renamed off net names"
    if unknown:
        figures += "; unknown: " + ", ".join(f"{name} from {time} ns" for name, time in unknown[:8])
    return not unknown, figures


if __name__ == "__main__":
    common.main("xprop", body)
