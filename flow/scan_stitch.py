"""Scan chain stitching by location"""

import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db
import settings as flow_settings
import odb

def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def order_chain(flops):
    """Up the left half of a column and down the right, so the chain ends near where it starts"""
    xs = sorted(centre(f)[0] for f in flops)
    middle = xs[len(xs) // 2]
    up = sorted((f for f in flops if centre(f)[0] < middle), key=lambda f: (centre(f)[1], centre(f)[0]))
    down = sorted((f for f in flops if centre(f)[0] >= middle), key=lambda f: (-centre(f)[1], centre(f)[0]))
    return up + down


def output_net(block, flop):
    pin = flop.findITerm("QN")
    if pin.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{flop.getName()}_QN")
        pin.connect(net)
    return pin.getNet()


def drive_port(block, port, net):
    """Hang an output port on a chain's last flop, removing its constant driver"""
    old = port.getNet()
    if old is not None and old != net:
        port.disconnect()
        remove_unloaded(old)
    port.connect(net)


def remove_unloaded(net):
    """Remove a net that now drives nothing, with its driver and that driver's own unloaded inputs"""
    if net.getBTerms() or any(not t.isOutputSignal() for t in net.getITerms()):
        return
    drivers = [t.getInst() for t in net.getITerms()]
    odb.dbNet_destroy(net)
    for inst in drivers:
        inputs = [t.getNet() for t in inst.getITerms()
                  if t.getNet() is not None and t.getSigType() not in ("POWER", "GROUND") and not t.isOutputSignal()]
        odb.dbInst_destroy(inst)
        for upstream in inputs:
            remove_unloaded(upstream)


def main():
    config = flow_settings.load()["scan"]
    tech, design, block = design_db.open_def(design_db.stage_path("7_place.def"))

    domains = defaultdict(list)
    for inst in block.getInsts():
        if inst.findITerm("SI") is None or inst.findITerm("SE") is None:
            continue
        domains[design_db.clock_source(inst.findITerm("CLK"))].append(inst)
    for clock, flops in sorted(domains.items(), key=lambda item: str(item[0])):
        print(f"clock {clock}: {len(flops)} scan flops")
    if None in domains:
        design_db.fail(f"{len(domains[None])} scan flops have no clock port behind them, "
                       f"for example {domains[None][0].getName()}")

    record = []
    for spec in config["chains"]:
        flops = domains.pop(spec["clock"], [])
        count = spec["count"]
        # Stitch chains over the length limit all the same, so that placement goes on, and leave
        # the limit to the floorplan check, which fails on them
        if len(flops) > count * config["max_length"]:
            print(f"error: {len(flops)} flops on {spec['clock']} need more than the {count} chains "
                  f"of at most {config['max_length']} that the ports allow", file=sys.stderr)

        # One column per chain
        flops.sort(key=lambda f: centre(f))
        columns = [flops[k * len(flops) // count:(k + 1) * len(flops) // count] for k in range(count)]
        for k, column in enumerate(columns):
            bit = spec["first_bit"] + k
            chain = order_chain(column)

            # Never end on a synchronizer's first stage: trade it with an earlier flop
            last = len(chain) - 1
            while last > 0 and flow_settings.matches(chain[last].getName(), config["sync_first_stage"]):
                last -= 1
            chain.append(chain.pop(last))
            if flow_settings.matches(chain[-1].getName(), config["sync_first_stage"]):
                design_db.fail(f"chain {bit} holds only synchronizer first stages")

            scan_in = block.findBTerm(f"{spec['in']}[{bit}]")
            scan_out = block.findBTerm(f"{spec['out']}[{bit}]")
            if scan_in is None or scan_out is None:
                design_db.fail(f"no port {spec['in']}[{bit}] or {spec['out']}[{bit}]")
            if scan_in.getNet() is None:
                scan_in.connect(odb.dbNet_create(block, scan_in.getName()))
            previous = scan_in.getNet()
            for flop in chain:
                flop.findITerm("SI").connect(previous)
                previous = output_net(block, flop)
            drive_port(block, scan_out, previous)
            print(f"chain {bit:3d}: {len(chain):4d} flops on {spec['clock']}, "
                  f"{spec['in']}[{bit}] to {spec['out']}[{bit}]")
            record.append({"chain": bit, "clock": spec["clock"], "in": scan_in.getName(),
                           "out": scan_out.getName(), "flops": [f.getName() for f in chain]})

    if domains:
        left = {str(clock): len(flops) for clock, flops in domains.items()}
        design_db.fail(f"scan flops on clocks without chains: {left}")

    with open(design_db.stage_path("scan_chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    design_db.save_def(design, design_db.stage_path("8_scan_stitch.def"))


main()
