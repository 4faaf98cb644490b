#!/usr/bin/env python3
"""The nets of metal spacing markers.

Reads a routed DEF with its LEFs and a marker table of scripts/metal_spacing.py, and names for each
marker the nets whose shapes on the layer touch the marker's box: routing, special routing and pins
carry their net; a via's metal takes the nets of the wires on its own and the adjacent metals that
it touches; macro pins and obstructions have none.

    python3 scripts/spacing_nets.py --def final.def --lef tech.lef --lef cells.lef ... \
        --layer M3 --markers spacing/M3.txt --out spacing/M3_nets.txt

Each output line is the marker's centre (um), its gap (nm) and the names of the nets, '-' standing
for a shape without a net. With --router-report (the detailed router's -output_drc file), each line
ends with 'router:' and the types of the router's markers on the layer that touch the marker's box
grown by 10 nm, or 'router: none'. The script ends with status 2 when a file is missing, the table has a
line that it cannot read, or a marker touches no shape of the layer, since the marker then does
not lie on this DEF.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb


def fail_to_run(message):
    print(f"spacing_nets: ERROR: {message}")
    sys.exit(2)


def adjacent(layer, step):
    """M3 and -1 give M2; a name without a number gives itself"""
    digits = "".join(character for character in layer if character.isdigit())
    if not digits:
        return layer
    return layer[:len(layer) - len(digits)] + str(int(digits) + step)


def read_markers(path):
    markers = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                fail_to_run(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            try:
                markers.append(tuple(float(field) for field in fields[:5]))
            except ValueError:
                fail_to_run(f"{path}:{number}: cannot read '{line.strip()}'")
    return markers


BBOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)"
                  r"\s*on Layer\s+(\S+)\s*$")


def read_router_report(path, layer):
    """The router's markers on one layer: (type, x0, y0, x1, y1) in um"""
    found = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text.startswith("comment:"):
                continue
            elif text.startswith("bbox"):
                match = BBOX.match(text)
                if not match or kind is None:
                    fail_to_run(f"{path}:{number}: cannot read '{text}'")
                if match.group(5) == layer:
                    found.append((kind,) + tuple(float(match.group(index)) for index in range(1, 5)))
                kind = None
            else:
                fail_to_run(f"{path}:{number}: cannot read '{text}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--router-report")
    args = parser.parse_args()

    for path in [args.def_file, args.markers] + args.lef:
        if not os.path.isfile(path):
            fail_to_run(f"no file {path}")
    markers = read_markers(args.markers)
    router = None
    if args.router_report:
        if not os.path.isfile(args.router_report):
            fail_to_run(f"no file {args.router_report}")
        router = read_router_report(args.router_report, args.layer)

    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.net_property_name = "net"
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    def layers_of(names):
        return [index for index in layout.layer_indexes() if layout.get_info(index).name.split(".")[0] in names]

    # Every layer whose name is the metal's, whatever the shape's kind (routing, pins, vias, blockages)
    layers = layers_of([args.layer])
    if not layers:
        fail_to_run(f"no layer {args.layer} in {args.def_file}")
    metals = layers_of([args.layer, adjacent(args.layer, -1), adjacent(args.layer, 1)])

    def nets_touching(indexes, box, through_vias):
        nets = set()
        for index in indexes:
            shapes = top.begin_shapes_rec_touching(index, box)
            while not shapes.at_end():
                value = shapes.shape().property("net")
                if value is not None:
                    nets.add(str(value))
                elif through_vias and shapes.path():
                    # A via's metal lies in the via's cell, which the reader places without a net
                    placed = shapes.shape().bbox().transformed(shapes.trans())
                    nets |= nets_touching(metals, placed, False) or {"-"}
                elif through_vias:
                    nets.add("-")
                shapes.next()
        return nets

    with open(args.out, "w") as out:
        out.write(f"# nets at the {args.layer} markers of {args.markers} in {args.def_file}, "
                  f"written by scripts/spacing_nets.py\n")
        out.write("# x_centre y_centre (um) gap_nm nets ('-': a shape without a net)\n")
        seen = 0
        for gap, x0, y0, x1, y1 in markers:
            box = kdb.Box(int(round(x0 / dbu)) - 1, int(round(y0 / dbu)) - 1,
                          int(round(x1 / dbu)) + 1, int(round(y1 / dbu)) + 1)
            nets = nets_touching(layers, box, True)
            if not nets:
                fail_to_run(f"the marker at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um touches no "
                            f"{args.layer} shape of {args.def_file}")
            line = f"{(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f} {gap:.1f} {' '.join(sorted(nets))}"
            if router is not None:
                kinds = sorted({kind for kind, a0, b0, a1, b1 in router
                                if a0 <= x1 + 0.01 and x0 - 0.01 <= a1 and b0 <= y1 + 0.01 and y0 - 0.01 <= b1})
                line += " router: " + (", ".join(kinds) if kinds else "none")
                seen += 1 if kinds else 0
            out.write(line + "\n")
    print(f"spacing_nets: {len(markers)} markers, nets written to {args.out}")
    if router is not None:
        print(f"spacing_nets: {seen} of {len(markers)} markers touch one of the router's {len(router)} "
              f"markers on {args.layer}")


if __name__ == "__main__":
    main()
