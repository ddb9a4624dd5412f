#!/usr/bin/env python3
# ==============================================================================
# wide_space_test.py
# Runs the wide_space check on a layout that breaks TM2.bR and on one that
# keeps it, and fails unless the check fails and passes on them in turn
# ==============================================================================

import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOPMETAL2 = (134, 0)


# Two lines of the given widths side by side at the given space over the given
# run, the second drawn in a subcell placed with a rotation, so that the check
# is seen to read a hierarchy
def write_layout(path, space, first, second, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_top")
    sub = layout.create_cell("wide_sub")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, 120.0, first))
    # Drawn upright in the subcell, turned by 90 degrees into a line along x
    sub.shapes(layer).insert(db.DBox(-second, -run, 0.0, 0.0))
    top.insert(db.DCellInstArray(sub.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(0.0, first + space + second))))
    layout.write(path)


def run_check(folder, gds):
    environment = dict(os.environ, FINAL_GDS=gds, FINAL_TOP="wide_top", CHECK_DIR=folder)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "checks", "wide_space.py")],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    return result.returncode


def main():
    folder = os.path.join(ROOT, os.environ.get("CHECK_DIR", "build/checks"), "wide_space_test")
    os.makedirs(folder, exist_ok=True)
    failures = []
    cases = (("wide_wide_space_3um", 3.0, 10.0, 10.0, 120.0, 1),
             ("wide_narrow_space_3um", 3.0, 10.0, 4.0, 120.0, 1),
             ("narrow_wide_space_3um", 3.0, 5.0, 5.01, 120.0, 1),
             ("wide_wide_space_4.99um", 4.99, 10.0, 10.0, 120.0, 1),
             ("wide_wide_run_50.1um", 3.0, 10.0, 10.0, 50.1, 1),
             ("wide_wide_space_5um", 5.0, 10.0, 10.0, 120.0, 0),
             ("wide_wide_run_50um", 3.0, 10.0, 10.0, 50.0, 0),
             ("narrow_narrow_space_3um", 3.0, 5.0, 5.0, 120.0, 0))
    for name, space, first, second, run, expected in cases:
        gds = os.path.join(folder, f"{name}.gds")
        write_layout(gds, space, first, second, run)
        code = run_check(os.path.join(folder, name), gds)
        word = {0: "passed", 1: "failed"}.get(code, f"exited with {code}")
        print(f"wide_space_test: {name}: check {word}, expected {'to fail' if expected else 'to pass'}")
        if code != expected:
            failures.append(name)
    print(f"wide_space_test: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
