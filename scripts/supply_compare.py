"""Supply wiring of a layout against its base"""

import argparse
import re
import sys
from collections import Counter


def supply_wiring(path):
    """{net: Counter of its special wires and vias, by layer and shape}, for the supply nets of a DEF"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^SPECIALNETS \d+ ;$(.*?)^END SPECIALNETS$", text, re.M | re.S)
    if section is None:
        raise SystemExit(f"SUPPLY FAIL: {path} has no SPECIALNETS section")
    wiring = {}
    for statement in section.group(1).split(" ;")[:-1]:
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        if use is None or use.group(1) not in ("POWER", "GROUND"):
            continue
        shapes = Counter()
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\sNEW\s", statement)[1:]:
            piece = re.split(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", piece)[0].strip()
            shapes[piece] += 1
        wiring[name] = shapes
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout to compare")
    args = parser.parse_args()

    base = supply_wiring(args.base)
    layout = supply_wiring(args.layout)
    print(f"supply nets: {', '.join(sorted(base))} in the base, {', '.join(sorted(layout))} in {args.layout}")
    if not base:
        print("SUPPLY FAIL: the base has no supply wiring to compare")
        return 1

    faults = 0
    for net in sorted(base.keys() | layout.keys()):
        if net not in layout or net not in base:
            print(f"FAIL  {net}: {'missing from the layout' if net not in layout else 'not in the base'}")
            faults += 1
            continue
        gone = base[net] - layout[net]
        new = layout[net] - base[net]
        total = sum(base[net].values())
        if not gone and not new:
            print(f"PASS  {net}: {total} wires and vias as in the base")
            continue
        faults += 1
        layers = sorted({shape.split()[0] for shape in list(gone) + list(new)})
        print(f"FAIL  {net}: {sum(gone.values())} of {total} wires and vias gone, {sum(new.values())} new, "
              f"on {', '.join(layers)}")
        for shape in list(gone)[:3]:
            print(f"      gone: {shape}")
        for shape in list(new)[:3]:
            print(f"      new:  {shape}")
    print("SUPPLY FAIL" if faults else "SUPPLY PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
