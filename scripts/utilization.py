#!/usr/bin/env python3
"""Utilization of a routed partition"""

import argparse
import re
import sys

TARGET_PCT = 46.0

# The target counts standard cells, taps and macros; fill and decap cells only occupy what is left
FILL = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(paths):
    """Size of every macro and site in the LEF files"""
    macros = {}
    sites = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] or words[:1] == ["SITE"] and len(words) == 2:
                    current = (words[0], words[1])
                elif words[:1] == ["SIZE"] and current is not None:
                    size = (float(words[1]), float(words[3]))
                    (macros if current[0] == "MACRO" else sites)[current[1]] = size
                elif words[:1] == ["END"] and current is not None and words[1:2] == [current[1]]:
                    current = None
    return macros, sites


def read_def(path, sites):
    """Units, component masters and row boxes of a DEF"""
    units = None
    masters = {}
    rows = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                site, x, y = words[2], float(words[3]), float(words[4])
                columns, lines = int(words[7]), int(words[9])
                width, height = sites[site]
                rows.append((x, y, x + columns * width * units, y + lines * height * units))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[2]] = masters.get(words[2], 0) + 1
    return units, masters, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points either side")
    args = parser.parse_args()

    print(f"reading {len(args.lef)} LEF files")
    macros, sites = lef_sizes(args.lef)
    print(f"reading {args.def_file}")
    units, masters, rows = read_def(args.def_file, sites)
    if units is None or not rows:
        print("UTILIZATION FAIL: no units or no rows in the DEF")
        sys.exit(1)
    missing = sorted(m for m in masters if m not in macros)
    if missing:
        print(f"UTILIZATION FAIL: no LEF size for {len(missing)} masters, first {missing[:3]}")
        sys.exit(1)

    # Core from the rows
    x1 = min(r[0] for r in rows) / units
    y1 = min(r[1] for r in rows) / units
    x2 = max(r[2] for r in rows) / units
    y2 = max(r[3] for r in rows) / units
    core = (x2 - x1) * (y2 - y1)

    # Areas by kind
    areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
    for master, count in masters.items():
        width, height = macros[master]
        if FILL.match(master):
            kind = "fill and decap"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            kind = "standard cells"
        else:
            kind = "macros"
        areas[kind] += count * width * height
    for kind, area in areas.items():
        print(f"{kind:16s} {area:10.1f} um2")
    used = areas["standard cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core
    print(f"core             {core:10.1f} um2 ({x2 - x1:.3f} x {y2 - y1:.3f} um)")
    print(f"utilization      {utilization:10.2f}%  (standard cells, taps and macros over the core)")

    low = args.target - args.tolerance
    high = args.target + args.tolerance
    if low <= utilization < high:
        print(f"UTILIZATION PASS: {utilization:.2f}% rounds to the {args.target:g}% target")
        sys.exit(0)
    print(f"UTILIZATION FAIL: {utilization:.2f}% is outside {low:g} to {high:g}%")
    sys.exit(1)


main()
