#!/usr/bin/env python3
"""Metal spacing over a whole layout.

Measures every gap between drawn shapes of a layer, over the whole die, with the Euclidean metric:
the gap between two edges is the shortest distance between any of their points, so a short edge
(a line end, a jog, a via landing's side) and a corner count as much as a long parallel run. A gap
under the rule's spacing is a marker. Shapes are merged first, so abutting and overlapping shapes
of one net are one polygon, and a notch inside one polygon is a gap as well.

    python3 scripts/metal_spacing.py --gds build/top/final.gds --top dwln_top \
        --rule M3=30/0:0.018 --out build/own/spacing

Each --rule is NAME=LAYER/DATATYPE:SPACING_UM. The layout is read hierarchically, so a block placed
eight times is measured once inside and again at every placement's boundary. The output folder gets
NAME.txt (every marker: the gap, its bounding box and centre in um) and markers.lyrdb (KLayout's
marker database, for the layout viewer). The script ends with status 1 when any rule has a marker
and status 2 when it cannot measure: no such file or top cell, or a layer without shapes.
"""

import argparse
import math
import os
import sys

import klayout.db as kdb
import klayout.rdb as krdb


def fail_to_run(message):
    print(f"metal_spacing: ERROR: {message}")
    sys.exit(2)


def point_to_segment(px, py, edge):
    x0, y0, x1, y1 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
    dx, dy = x1 - x0, y1 - y0
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - x0) * dx + (py - y0) * dy) / length))
    return math.hypot(px - (x0 + t * dx), py - (y0 + t * dy))


def edge_gap(first, second):
    """Shortest distance between two edges that do not cross, in database units"""
    return min(point_to_segment(first.p1.x, first.p1.y, second), point_to_segment(first.p2.x, first.p2.y, second),
               point_to_segment(second.p1.x, second.p1.y, first), point_to_segment(second.p2.x, second.p2.y, first))


def group(boxes):
    """Join boxes that touch or overlap; each group gives its bounding box and smallest gap"""
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(boxes)), key=lambda index: boxes[index][0])
    active = []
    for index in order:
        x0, y0, x1, y1, _ = boxes[index]
        active = [other for other in active if boxes[other][2] >= x0]
        for other in active:
            if boxes[other][1] <= y1 and y0 <= boxes[other][3]:
                parent[root(other)] = root(index)
        active.append(index)
    joined = {}
    for index, (x0, y0, x1, y1, gap) in enumerate(boxes):
        key = root(index)
        if key in joined:
            a0, b0, a1, b1, least = joined[key]
            joined[key] = (min(a0, x0), min(b0, y0), max(a1, x1), max(b1, y1), min(least, gap))
        else:
            joined[key] = (x0, y0, x1, y1, gap)
    return list(joined.values())


def parse_rule(text):
    try:
        name, rest = text.split("=", 1)
        layer, space = rest.split(":", 1)
        number, datatype = layer.split("/", 1)
        return name, int(number), int(datatype), float(space)
    except ValueError:
        fail_to_run(f"cannot parse rule '{text}', expected NAME=LAYER/DATATYPE:SPACING_UM")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=20, help="markers to print for each rule")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail_to_run(f"no layout {args.gds}")
    rules = [parse_rule(text) for text in args.rule]
    os.makedirs(args.out, exist_ok=True)

    layout = kdb.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        fail_to_run(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    dbu = layout.dbu
    print(f"metal_spacing: {args.gds}, top {args.top}, {top.dbbox().width():.3f} x "
          f"{top.dbbox().height():.3f} um, database unit {dbu * 1000:g} nm")

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    database = krdb.ReportDatabase("metal spacing")
    database.top_cell_name = args.top
    rdb_cell = database.create_cell(args.top)

    failed = []
    for name, number, datatype, space in rules:
        index = layout.find_layer(number, datatype)
        if index is None:
            fail_to_run(f"{name}: no layer {number}/{datatype} in {args.gds}")
        region = kdb.Region(top.begin_shapes_rec(index), store)
        count = region.count()
        if count == 0:
            fail_to_run(f"{name}: layer {number}/{datatype} has no shapes under {args.top}")
        limit = int(round(space / dbu))
        # Euclidean metric; edges at right angles to each other are left to the parallel edges that
        # meet at the same corner, which on Manhattan shapes always give the shortest gap
        pairs = region.space_check(limit, False, kdb.Metrics.Euclidian).flatten()
        # A corner-to-corner gap comes as two edge pairs whose boxes touch: pairs whose boxes
        # touch or overlap make one marker, with the smallest gap among them
        boxes = []
        for pair in pairs.each():
            box = pair.bbox()
            boxes.append([box.left, box.bottom, box.right, box.top, edge_gap(pair.first, pair.second)])
        markers = [(gap * dbu, x0 * dbu, y0 * dbu, x1 * dbu, y1 * dbu) for x0, y0, x1, y1, gap in group(boxes)]
        markers.sort(key=lambda marker: (marker[1], marker[2], marker[0]))

        category = database.create_category(f"{name}.space")
        category.description = f"{name} ({number}/{datatype}) gap under {space * 1000:g} nm, Euclidean"
        for pair in pairs.each():
            item = database.create_item(rdb_cell.rdb_id(), category.rdb_id())
            item.add_value(pair.transformed(kdb.CplxTrans(dbu)))

        with open(os.path.join(args.out, f"{name}.txt"), "w") as table:
            table.write(f"# {name} ({number}/{datatype}) gaps under {space * 1000:g} nm in {args.gds} "
                        f"({args.top}), written by scripts/metal_spacing.py\n")
            table.write("# gap_nm x_min y_min x_max y_max x_centre y_centre (um)\n")
            for gap, x0, y0, x1, y1 in markers:
                table.write(f"{gap * 1000:.1f} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} "
                            f"{(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}\n")

        if markers:
            worst = min(marker[0] for marker in markers)
            print(f"metal_spacing: {name}: FAIL, {len(markers)} gaps under {space * 1000:g} nm, "
                  f"smallest {worst * 1000:.1f} nm ({count} shapes measured)")
            for gap, x0, y0, x1, y1 in markers[:args.list]:
                print(f"metal_spacing: {name}:   {gap * 1000:.1f} nm at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um")
            if len(markers) > args.list:
                print(f"metal_spacing: {name}:   ... {len(markers) - args.list} more in {args.out}/{name}.txt")
            failed.append(name)
        else:
            print(f"metal_spacing: {name}: pass, no gap under {space * 1000:g} nm ({count} shapes measured)")

    database.save(os.path.join(args.out, "markers.lyrdb"))
    if failed:
        print(f"metal_spacing: FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("metal_spacing: pass")


if __name__ == "__main__":
    main()
