#!/usr/bin/env python3
"""Placed cells by kind"""

import argparse
import re
import sys
from collections import Counter

# Kinds by master, then by the instance name that the flow's steps give
BY_MASTER = [
    ("taps", re.compile(r"^TAPCELL")),
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("flops", re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")),
]
BY_NAME = [
    ("hold", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_|cts|macro_clock_)")),
    ("crossing", re.compile(r"^cross_(land|launch)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_cap|max_length|fanout|split|wire\d|gate_clone|place\d|repair|"
                          r"sizing|rsz|buffer\d)")),
]
KINDS = ["logic", "flops", "taps", "clock tree", "hold", "repair", "crossing", "port buffers"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(path):
    """Name and master of every component of a DEF"""
    found = False
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                found = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[1].lstrip("\\"), words[2]
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")


def kind_of(name, master):
    if not STANDARD_CELL.search(master):
        return "blocks and macros"
    for kind, pattern in BY_MASTER:
        if pattern.match(master):
            return kind
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern in BY_NAME:
        if pattern.match(leaf):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", metavar="NAME=DEF", help="a column name and the DEF it counts")
    args = parser.parse_args()

    columns = []
    for item in args.defs:
        if "=" not in item:
            sys.exit(f"cell_kinds: expected NAME=DEF, got {item}")
        label, path = item.split("=", 1)
        print(f"counting cells of {path}", file=sys.stderr)
        counts = Counter()
        try:
            for name, master in components(path):
                counts[kind_of(name, master)] += 1
        except (OSError, ValueError) as error:
            sys.exit(f"cell_kinds: {error}")
        columns.append((label, counts))

    # Table of the placed cells, fill and blocks apart
    rows = KINDS + ["**placed cells**", "fill and decap", "blocks and macros"]
    width = max(len(label) for label, _ in columns) + 2
    rule = "=" * 20 + " " + " ".join("=" * max(width, 10) for _ in columns)
    print(rule)
    print(f"{'kind':20} " + " ".join(f"{label:>{max(width, 10)}}" for label, _ in columns))
    print(rule)
    for row in rows:
        values = []
        for _, counts in columns:
            value = sum(counts[kind] for kind in KINDS) if row == "**placed cells**" else counts[row]
            values.append(f"{value:>{max(width, 10)},}")
        print(f"{row:20} " + " ".join(values))
    print(rule)


if __name__ == "__main__":
    main()
