"""List the run of each bank crossing on a routed layout

Reads the DEF that a routing stage saved and prints, for every crossing wire (nets named
cross_wire*), one line:

    <net> <launch buffer> <x of the run> <length of the run> <layer of the run>

in database units. The run is the crossing's longest straight segment on the named layers, the
part that lies over a bank (on the top layer) or in the channel between two banks (on a lower
one); it must be vertical. The ECO stage of the routed layout (flow/14_fix.tcl) compares it with
the launch buffer's place. A crossing without a wire on the layers, without exactly one launch
buffer named cross_launch*, or whose longest segment is not vertical, is an error.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def segments(line, layer):
    """Straight segments of one routing statement on the layers, as (x1, y1, x2, y2, layer)"""
    found = []
    match = re.search(r"(?:ROUTED|NEW) (" + layer + r") (?:\d+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", line)
    if match:
        name, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((int(x1), int(y1), int(x2), int(y2), name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="routing layers, as a regular expression")
    args = parser.parse_args()

    nets = {}
    section = False
    text = None
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            start = NET_START.match(line)
            if text is None and start and start.group(1).startswith("cross_wire"):
                text = []
            if text is not None:
                text.append(line)
                if line.rstrip().endswith(";"):
                    statement = "".join(text)
                    name = NET_START.match(statement).group(1)
                    head, _, routes = statement.partition("+")
                    runs = []
                    for part in re.split(r"(?=\bNEW\b|\bROUTED\b)", routes):
                        runs += segments(part, args.layers)
                    nets[name] = {"pins": PIN.findall(head), "runs": runs}
                    text = None

    if not nets:
        print(f"no crossing wires in {args.def_file}", file=sys.stderr)
        return 1
    for name in sorted(nets):
        net = nets[name]
        launches = [inst for inst, pin in net["pins"] if inst.startswith("cross_launch")]
        if len(launches) != 1:
            print(f"{name}: {len(launches)} launch buffers", file=sys.stderr)
            return 1
        if not net["runs"]:
            print(f"{name}: no wire on {args.layers}", file=sys.stderr)
            return 1
        run = max(net["runs"], key=lambda s: abs(s[2] - s[0]) + abs(s[3] - s[1]))
        if run[0] != run[2]:
            print(f"{name}: its longest segment is not vertical", file=sys.stderr)
            return 1
        print(f"{name} {launches[0]} {run[0]} {abs(run[3] - run[1])} {run[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
