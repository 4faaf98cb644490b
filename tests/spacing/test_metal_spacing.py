#!/usr/bin/env python3
"""Self-test of scripts/metal_spacing.py on small layouts written here.

The bad layout has four gaps under 18 nm on 30/0 that the check must find, each of a kind that
a check of long parallel runs alone would pass: two line ends' corners 10 nm apart on both axes
(14.1 nm), a line end 15 nm from the side of a crossing wire, a 12 nm notch inside one polygon,
and two placements of one cell whose shapes stand 12 nm apart. Beside them stand gaps of exactly
18 nm, which pass, and a 10 nm gap on another layer, which the rule does not read. The clean
layout is the bad one without its four gaps. A layout without the layer must end the check with
status 2, not with a pass.
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "metal_spacing.py")
RULE = "M3=30/0:0.018"


def box(cell, layer, x0, y0, x1, y1):
    # coordinates in nm, database unit 1 nm
    cell.shapes(layer).insert(kdb.Box(x0, y0, x1, y1))


def write(path, bad, with_layer=True):
    layout = kdb.Layout()
    layout.dbu = 0.001
    m3 = layout.layer(30, 0) if with_layer else layout.layer(40, 0)
    m4 = layout.layer(40, 0)
    top = layout.create_cell("TOP")
    # Long parallel wires exactly 18 nm apart: no marker
    box(top, m3, 0, 0, 18, 2000)
    box(top, m3, 36, 0, 54, 2000)
    # Line ends facing each other 18 nm apart: no marker
    box(top, m3, 200, 0, 218, 500)
    box(top, m3, 200, 518, 218, 1000)
    # A 10 nm gap on another layer: not read
    box(top, m4, 400, 0, 424, 1000)
    box(top, m4, 434, 0, 458, 1000)
    if bad:
        # Corner to corner, 10 nm on both axes
        box(top, m3, 600, 0, 618, 500)
        box(top, m3, 628, 510, 646, 1000)
        # A line end 15 nm below the side of a crossing wire
        box(top, m3, 800, 0, 818, 500)
        box(top, m3, 700, 515, 1000, 533)
        # A 12 nm notch inside one polygon (a U)
        box(top, m3, 1200, 0, 1218, 500)
        box(top, m3, 1230, 0, 1248, 500)
        box(top, m3, 1200, 0, 1248, 18)
    # One cell placed twice, its shapes 12 nm apart across the placements when bad
    sub = layout.create_cell("SUB")
    box(sub, m3, 0, 0, 18, 300)
    step = 30 if bad else 36
    top.insert(kdb.CellInstArray(sub.cell_index(), kdb.Trans(kdb.Point(1600, 0))))
    top.insert(kdb.CellInstArray(sub.cell_index(), kdb.Trans(kdb.Point(1600 + step, 0))))
    layout.write(path)


def run(path, out):
    result = subprocess.run([sys.executable, SCRIPT, "--gds", path, "--top", "TOP", "--rule", RULE,
                             "--out", out, "--threads", "1"], capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode


def markers(out):
    with open(os.path.join(out, "M3.txt")) as table:
        return [line.split() for line in table if not line.startswith("#")]


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        bad = os.path.join(work, "bad.gds")
        clean = os.path.join(work, "clean.gds")
        empty = os.path.join(work, "no_layer.gds")
        write(bad, True)
        write(clean, False)
        write(empty, False, with_layer=False)

        status = run(bad, os.path.join(work, "bad"))
        found = markers(os.path.join(work, "bad"))
        gaps = sorted(float(row[0]) for row in found)
        if status != 1:
            failures.append(f"bad layout: status {status}, expected 1")
        if gaps != [12.0, 12.0, 14.1, 15.0]:
            failures.append(f"bad layout: gaps {gaps}, expected [12.0, 12.0, 14.1, 15.0]")

        status = run(clean, os.path.join(work, "clean"))
        if status != 0 or markers(os.path.join(work, "clean")):
            failures.append(f"clean layout: status {status}, expected 0 and no marker")

        status = run(empty, os.path.join(work, "empty"))
        if status != 2:
            failures.append(f"layout without the layer: status {status}, expected 2")

    for failure in failures:
        print(f"test_metal_spacing: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("test_metal_spacing: pass (bad layout 4 markers, clean layout none, missing layer an error)")


if __name__ == "__main__":
    main()
