#!/usr/bin/env python3
"""Write a level's rows of runs/signoff.csv from a whole sign-off run's report.json.

The record check of the sign-off command compares a run's main figures with runs/signoff.csv.
This script rewrites the rows of one level with the figures of a run, keeping the figure names
that the file already lists for that level, so that a recorded figure changes only with a run.
It fails on a run that is not whole, that lacks a listed figure, or that is of another level.

    python3 scripts/record_figures.py build/signoff/dwln_top/report.json
"""

import argparse
import csv
import json
import sys


def fail(message):
    print(f"record_figures: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--record", default="runs/signoff.csv")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    level = report.get("name")
    figures = report.get("figures")
    if not level or not isinstance(figures, dict):
        fail(f"{args.report} has no name or no figures")
    if report.get("verdict") == "PARTIAL" or report.get("not_run"):
        fail(f"{args.report} is not a whole run (not run: {report.get('not_run')})")

    try:
        with open(args.record, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {args.record}: {error}")
    if not rows or rows[0] != ["name", "figure", "value"]:
        fail(f"{args.record} does not start with the header name,figure,value")
    names = [row[1] for row in rows[1:] if row[0] == level]
    if not names:
        fail(f"{args.record} lists no figure of {level}")

    values = {}
    for name in names:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{args.report} has no figure {name}")
        values[name] = f"{value:.6g}"

    changed = 0
    for row in rows[1:]:
        if row[0] == level and row[2] != values[row[1]]:
            print(f"record_figures: {level} {row[1]}: {row[2]} -> {values[row[1]]}")
            row[2] = values[row[1]]
            changed += 1
    with open(args.record, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"record_figures: {level}: {len(names)} figures, {changed} changed")


if __name__ == "__main__":
    main()
