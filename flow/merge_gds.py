"""GDS of a routed level: its DEF with the platform's cell layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, each with the block as its top cell")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths, because the technology file counts its own from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Replace each cell's abstract by its layout; the reader's via cells stay as they are
    masters = set()
    for path in args.lef:
        with open(path) as handle:
            masters |= set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    wanted = {layout.cell(index).name: index for index in top.each_child_cell() if layout.cell(index).name in masters}
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in wanted and cell.name not in replaced:
                target = layout.cell(wanted[cell.name])
                target.clear()
                target.copy_tree(cell)
                replaced.add(cell.name)
        print(f"read {path}: {len(replaced)} of {len(wanted)} cells laid so far")

    # Read each hardened block into the layout itself
    # Overwriting by name replaces the block's abstract and takes its standard cells as the ones
    # already laid, so that the block does not bring a second, renamed copy of each.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.blocks:
        library = db.Layout()
        library.read(path)
        name = library.top_cell().name
        if name not in wanted:
            print(f"error: {path} holds {name}, which the DEF does not place", file=sys.stderr)
            return 1
        layout.read(path, block_options)
        replaced.add(name)
        print(f"read {path}: block {name}")

    # Empty the cells that may stay without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name, index in sorted(wanted.items()):
        if name in replaced:
            continue
        if allowed and allowed.fullmatch(name):
            layout.cell(index).clear()
            print(f"left empty: {name}")
        else:
            missing.append(name)
    if missing:
        print(f"error: no layout for {len(missing)} cells, first {missing[:5]}", file=sys.stderr)
        return 1

    # Drop the abstracts that the cell layouts brought along under other names
    layout.cleanup()
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"error: the layout has top cells {tops[:5]}", file=sys.stderr)
        return 1
    layout.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
