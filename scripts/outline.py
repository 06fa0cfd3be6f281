#!/usr/bin/env python3
"""Core and die outline for a utilization target, from the cell area of a routed database."""

import argparse
import math
import re
import sys

SITE = 0.48
ROW = 3.78
MARGIN_X = 20.16
MARGIN_Y = 22.68


def cell_area(report):
    """Standard-cell and macro area from a layout figures report."""
    text = open(report).read()
    cells = re.search(r"^cells\s+(\d+) um2 in (\d+) cells", text, re.M)
    macros = re.search(r"^macros\s+(\d+) um2", text, re.M)
    if not cells or not macros:
        sys.exit(f"FAIL outline: no cell or macro area in {report}")
    return float(cells.group(1)), int(cells.group(2)), float(macros.group(1))


def outline(cells, macros, utilization, aspect):
    core = cells / utilization + macros
    width = math.sqrt(core * aspect)
    sites = round(width / SITE)
    rows = round(width / aspect / ROW)
    return sites, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="layout figures report of the routed base database")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--extra-cells", type=int, default=2500, help="cells that the next drop adds")
    args = parser.parse_args()

    cells, count, macros = cell_area(args.report)
    sites, rows = outline(cells, macros, args.utilization / 100.0, args.aspect)
    core_w, core_h = sites * SITE, rows * ROW
    die_w, die_h = core_w + 2 * MARGIN_X, core_h + 2 * MARGIN_Y
    free = core_w * core_h - macros
    extra = cells / count * args.extra_cells
    print(f"cells {cells:.0f} um2 in {count} cells, macros {macros:.0f} um2")
    print(f"core {sites} sites x {rows} rows = {core_w:.2f} x {core_h:.2f} um ({core_w / core_h:.3f}:1)")
    print(f"die {die_w:.2f} x {die_h:.2f} um = {die_w * die_h:.0f} um2")
    print(f"utilization {100 * cells / free:.1f}% of {free:.0f} um2")
    print(f"with {args.extra_cells} more cells ({extra:.0f} um2 at the mean cell area) "
          f"{100 * (cells + extra) / free:.1f}%")


if __name__ == "__main__":
    main()
