"""Scan chains of an ECO revision: the base chains for the layout script, and the chains after its splices"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["list", "splice"])
    parser.add_argument("--chains", required=True, help="scan_chains.json of the base")
    parser.add_argument("--splices", help="lines 'FLOP NEW_FLOP': the new flop follows FLOP")
    parser.add_argument("--out")
    args = parser.parse_args()

    with open(args.chains) as handle:
        record = json.load(handle)

    # One line a chain: its bit, clock, ports and flops in order
    if args.command == "list":
        for chain in record:
            print(" ".join([str(chain["chain"]), chain["clock"], chain["in"], chain["out"]] + chain["flops"]))
        return 0

    # Insert each new flop behind its predecessor, in the order the layout script spliced them
    where = {}
    for chain in record:
        for flop in chain["flops"]:
            where[flop.replace("\\", "")] = chain
    with open(args.splices) as handle:
        for line in handle:
            if not line.strip():
                continue
            before, new = line.split()
            before = before.replace("\\", "")
            chain = where.get(before)
            if chain is None:
                print(f"error: {before} is in no chain", file=sys.stderr)
                return 1
            flops = [flop.replace("\\", "") for flop in chain["flops"]]
            chain["flops"].insert(flops.index(before) + 1, new)
            where[new.replace("\\", "")] = chain
            print(f"chain {chain['chain']}: {new} after {before}, {len(chain['flops'])} flops")
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
