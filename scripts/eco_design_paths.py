"""Point the copied design files of the ECO revision at the copy's own sources.

The sign-off command reads a design file's paths from the project's root, so the
copy's design.json and designs/*.json must name build/eco/src/rtl/... rather than
rtl/..., or the ECO revision's checks would read the frozen base sources.
Only the folders that the copy holds are rewritten; the specification, the
reference model and the flow settings stay the project's own.
"""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "tests/", "sim/", "designs/")


def rewrite(value, prefix, source, missing):
    if isinstance(value, dict):
        return {key: rewrite(item, prefix, source, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, prefix, source, missing) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        if not os.path.exists(os.path.join(source, value)):
            missing.append(value)
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="the copy, as the project's root names it")
    parser.add_argument("files", nargs="+", help="design files inside the copy")
    args = parser.parse_args()
    prefix = os.path.normpath(args.source)
    status = 0
    for name in args.files:
        with open(name) as handle:
            design = json.load(handle)
        missing = []
        design = rewrite(design, prefix, args.source, missing)
        for path in missing:
            print(f"error: {name} names {path}, which the copy does not hold", file=sys.stderr)
            status = 1
        with open(name, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"{name}: paths point at {prefix}")
    return status


if __name__ == "__main__":
    sys.exit(main())
