#!/usr/bin/env python3
"""Gap between the banks of each pair at the top"""

import argparse
import sys

LIMIT_UM = 12.0
BLOCK = "l2s_bank"

# Orientations that turn the block by a quarter, swapping width and height
QUARTER_TURNS = {"E", "W", "FE", "FW"}


def block_size(lef_path, master):
    """Width and height of a macro from its LEF"""
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", master]:
                break
    sys.exit(f"CHANNEL FAIL: no SIZE of {master} in {lef_path}")


def placed_blocks(def_path, master):
    """Name, lower-left corner in um and orientation of every placed instance of a master"""
    units = None
    found = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) >= 3 and words[0] == "-" and words[2] == master:
                statement = words
                while ";" not in statement:
                    statement += next(handle).split()
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        found.append((words[1], float(statement[at + 2]), float(statement[at + 3]), statement[at + 5]))
                        break
                else:
                    sys.exit(f"CHANNEL FAIL: {words[1]} is not placed")
    if units is None:
        sys.exit(f"CHANNEL FAIL: no UNITS in {def_path}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top")
    parser.add_argument("--lef", required=True, help="LEF abstract of the bank")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    width, height = block_size(args.lef, BLOCK)
    print(f"{BLOCK} is {width:.3f} x {height:.3f} um")
    banks = placed_blocks(args.def_file, BLOCK)
    print(f"{len(banks)} instances of {BLOCK} in {args.def_file}")
    if len(banks) != 4:
        print(f"CHANNEL FAIL: expected 4 banks")
        sys.exit(1)

    # Footprints
    boxes = []
    for name, x, y, orient in banks:
        dx, dy = (height, width) if orient in QUARTER_TURNS else (width, height)
        boxes.append((name, x, y, x + dx, y + dy))

    # Pairs by row, west to east
    boxes.sort(key=lambda box: box[2])
    failed = False
    for row, pair in (("south", boxes[:2]), ("north", boxes[2:])):
        west, east = sorted(pair, key=lambda box: box[1])
        if min(west[4], east[4]) <= max(west[2], east[2]):
            print(f"FAIL  {row} pair {west[0]} and {east[0]} do not share a row")
            failed = True
            continue
        gap = east[1] - west[3]
        passed = 0.0 <= gap <= args.limit
        failed = failed or not passed
        print(f"{'pass' if passed else 'FAIL'}  {row} pair: {west[0]} to {east[0]} gap {gap:.3f} um, "
              f"limit 0 to {args.limit} um")

    if failed:
        print("CHANNEL FAIL")
        sys.exit(1)
    print("CHANNEL PASS")


main()
