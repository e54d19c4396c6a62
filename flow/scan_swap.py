"""Scan flop swap"""

import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db
import settings as flow_settings
import odb


def main():
    config = flow_settings.load()["scan"]
    tech, design, block = design_db.open_def(design_db.stage_path("5_taps.def"))
    db = tech.getDB()

    enable = block.findBTerm(config["enable_port"])
    if enable is None or enable.getNet() is None:
        design_db.fail(f"no net on the scan enable port {config['enable_port']}")
    enable_net = enable.getNet()

    swapped = Counter()
    kept = Counter()
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = re.fullmatch(r"(\w+?)(_ASAP7_75t_\w+)", master.getName())
        if not match:
            continue
        cell, library = match.groups()
        if cell not in config["flop_swap"]:
            if re.match(r"(DFF|ASYNC|DHL|DLL)", cell):
                kept[master.getName()] += 1
            continue
        scan_master = db.findMaster(config["flop_swap"][cell] + library)
        if scan_master is None:
            design_db.fail(f"no scan cell {config['flop_swap'][cell] + library} for {master.getName()}")

        # Rebuild as the scan twin
        nets = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND"):
                nets[iterm.getMTerm().getName()] = iterm.getNet()
        name = inst.getName()
        group = inst.getGroup()
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, scan_master, name)
        # Keep the flop in its fenced strip, which the new instance would otherwise leave
        if group is not None:
            group.addInst(scan)
        for pin, net in nets.items():
            scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(enable_net)
        swapped[f"{master.getName()} -> {scan_master.getName()}"] += 1

    for change, count in sorted(swapped.items()):
        print(f"swapped {count:6d} {change}")
    for cell, count in sorted(kept.items()):
        print(f"kept    {count:6d} {cell} (no scan twin)")
    if not swapped:
        design_db.fail("no flop was swapped")
    design_db.save_def(design, design_db.stage_path("6_scan_swap.def"))


main()
