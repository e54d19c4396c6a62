#!/usr/bin/env python3
"""Broken copy of a stitched netlist"""

import argparse
import json
import re
import sys


def netlist_name(name):
    """Instance name as the netlist writes it, from the name in scan_chains.json"""
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain) else "\\" + plain


def scan_input(text, name):
    """Span of the net on the SI pin of one instance"""
    start = text.find(f" {name} ")
    if start < 0:
        sys.exit(f"no instance {name} in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end + 2)
    if match is None:
        sys.exit(f"no SI pin on {name}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True, help="lines 'swap CHAIN POSITION CHAIN POSITION' or 'cut CHAIN POSITION'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = {c["chain"]: c["flops"] for c in json.load(open(args.chains))}

    # Apply each edit to the SI pins it names
    for line in open(args.edits):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "swap":
            first = netlist_name(chains[int(words[1])][int(words[2])])
            second = netlist_name(chains[int(words[3])][int(words[4])])
            a_start, a_end = scan_input(text, first)
            b_start, b_end = scan_input(text, second)
            a_net = text[a_start:a_end]
            b_net = text[b_start:b_end]
            if a_start < b_start:
                text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
            else:
                text = text[:b_start] + a_net + text[b_end:a_start] + b_net + text[a_end:]
            print(f"swapped the scan inputs of chain {words[1]} flop {words[2]} and chain {words[3]} flop {words[4]}")
        elif words[0] == "cut":
            name = netlist_name(chains[int(words[1])][int(words[2])])
            start, end = scan_input(text, name)
            text = text[:start] + "1'b0" + text[end:]
            print(f"cut chain {words[1]} before flop {words[2]}")
        else:
            sys.exit(f"unknown edit: {line.strip()}")
    open(args.out, "w").write(text)


main()
