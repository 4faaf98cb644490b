#!/usr/bin/env python3
"""Congestion map of a global route, or map of a detailed route's violations.

Reads the global router's congestion report (global_route -congestion_report_file), sums the
overflow of its congested cells into square bins, prints the horizontal and vertical overflow by
10 um of x and of y and the worst window, and draws a PNG: red for horizontal overflow, blue for
vertical. Given the detailed router's violation report (detailed_route -output_drc) instead, it
counts one for each violation marker and draws them in green. Written with the standard library
alone, so that it runs wherever the flow runs.

    congestion_map.py REPORT --die WIDTH HEIGHT [--png OUT] [--bin UM] [--window W H]

Stops with an error on a report line that it cannot read and on a report without a
congested cell.
"""

import argparse
import re
import struct
import sys
import zlib

ITEM = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:")
COMMENT = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)$")
KINDS = {"Horizontal congestion": "H", "Vertical congestion": "V"}
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_report(path, width, height, step):
    columns = int(width / step) + 1
    rows = int(height / step) + 1
    grids = {kind: [[0] * columns for _ in range(rows)] for kind in ("H", "V", "D")}
    kind = None
    overflow = None
    cells = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ITEM.match(line)
            if match:
                kind = KINDS.get(match.group(1), "D")
                overflow = None if kind != "D" else 1
                continue
            if SOURCES.match(line) or not line.strip():
                continue
            match = COMMENT.match(line)
            if match:
                overflow = int(match.group(3))
                continue
            match = BOX.match(line)
            if match and kind is not None and overflow is not None:
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                if not (0 <= x <= width and 0 <= y <= height):
                    sys.exit(f"congestion_map: {path}:{number}: cell at ({x}, {y}) outside the die")
                grids[kind][int(y / step)][int(x / step)] += overflow
                cells += 1
                kind = None
                continue
            sys.exit(f"congestion_map: {path}:{number}: unreadable line: {line}")
    if cells == 0:
        sys.exit(f"congestion_map: {path}: no congested cell or violation marker")
    return grids, cells


def profile(grid, step, axis):
    size = 10.0
    per = max(1, int(round(size / step)))
    if axis == "x":
        sums = [sum(row[i] for row in grid) for i in range(len(grid[0]))]
    else:
        sums = [sum(row) for row in grid]
    return [sum(sums[i:i + per]) for i in range(0, len(sums), per)]


def worst_window(grids, step, window):
    wide = max(1, int(round(window[0] / step)))
    tall = max(1, int(round(window[1] / step)))
    total = [[sum(grids[kind][j][i] for kind in grids) for i in range(len(grids["H"][0]))] for j in range(len(grids["H"]))]
    best = (-1, 0, 0)
    for j in range(0, len(total) - tall + 1):
        for i in range(0, len(total[0]) - wide + 1):
            value = sum(sum(total[jj][i:i + wide]) for jj in range(j, j + tall))
            if value > best[0]:
                best = (value, i, j)
    return best[0], best[1] * step, best[2] * step


def write_png(path, grids, scale):
    horizontal, vertical, markers = grids["H"], grids["V"], grids["D"]
    rows, columns = len(horizontal), len(horizontal[0])
    raw = bytearray()
    for j in range(rows - 1, -1, -1):
        line = bytearray()
        for i in range(columns):
            h, v, d = horizontal[j][i], vertical[j][i], markers[j][i]
            pixel = bytes((min(255, h * 30), min(255, (h + v) * 5 + d * 8), min(255, v * 30)))
            line += pixel * scale
        raw += (b"\0" + bytes(line)) * scale

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw))) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--window", nargs=2, type=float, default=(30.0, 20.0), metavar=("W", "H"))
    parser.add_argument("--png")
    args = parser.parse_args()
    grids, cells = read_report(args.report, args.die[0], args.die[1], args.bin)
    print(f"congestion_map: {cells} congested cells or violation markers")
    for kind, name in (("H", "horizontal overflow"), ("V", "vertical overflow"), ("D", "violation markers")):
        total = sum(map(sum, grids[kind]))
        if total == 0:
            continue
        print(f"{name} {total}")
        print(f"  by x, 10 um bins from 0: {profile(grids[kind], args.bin, 'x')}")
        print(f"  by y, 10 um bins from 0: {profile(grids[kind], args.bin, 'y')}")
    value, x, y = worst_window(grids, args.bin, args.window)
    print(f"worst {args.window[0]:g} x {args.window[1]:g} um window: {value} at x {x:.0f}, y {y:.0f} um")
    if args.png:
        write_png(args.png, grids, 3)
        print(f"congestion_map: wrote {args.png}")


if __name__ == "__main__":
    main()
