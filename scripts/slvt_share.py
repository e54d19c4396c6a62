#!/usr/bin/env python3
"""SLVT share of cells"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Physical cells carry no logic and do not count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def masters_of_netlist(path):
    """Master of every instance of the first module of a flat netlist"""
    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                masters[match.group(1)] += 1
    return masters


def masters_of_def(path):
    """Master of every component of a DEF"""
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[words[2]] += 1
    return masters


def masters_of(path):
    return masters_of_def(path) if path.endswith(".def") else masters_of_netlist(path)


def share(masters):
    """SLVT cells, logic cells and blocks among the masters"""
    slvt = 0
    cells = 0
    blocks = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            continue
        if not STANDARD_CELL.search(master):
            blocks[master] += count
            continue
        cells += count
        if SLVT.search(master):
            slvt += count
    return slvt, cells, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def) of one level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="netlist or DEF of a hardened block, counted once for every instance")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    # Own cells of the level
    print(f"counting cells of {args.design}")
    slvt, cells, blocks = share(masters_of(args.design))
    if cells == 0:
        print("SLVT FAIL: no standard cells found")
        sys.exit(1)
    level_pct = 100.0 * slvt / cells
    print(f"level    {slvt:7d} SLVT of {cells:7d} cells = {level_pct:6.2f}%")
    failed = level_pct > args.limit

    # Whole design, with each block's cells counted per instance
    if args.block:
        total_slvt = slvt
        total_cells = cells
        for entry in args.block:
            master, path = entry.split("=", 1)
            if master not in blocks:
                print(f"SLVT FAIL: {args.design} has no instance of {master}")
                sys.exit(1)
            print(f"counting cells of {path} for {blocks[master]} instances of {master}")
            block_slvt, block_cells, _ = share(masters_of(path))
            print(f"{master}  {block_slvt:7d} SLVT of {block_cells:7d} cells = {100.0 * block_slvt / block_cells:6.2f}%")
            total_slvt += blocks[master] * block_slvt
            total_cells += blocks[master] * block_cells
        total_pct = 100.0 * total_slvt / total_cells
        print(f"flat     {total_slvt:7d} SLVT of {total_cells:7d} cells = {total_pct:6.2f}%")
        failed = failed or total_pct > args.limit

    if failed:
        print(f"SLVT FAIL: above {args.limit}% of cells")
        sys.exit(1)
    print(f"SLVT PASS: at most {args.limit}% of cells")


main()
