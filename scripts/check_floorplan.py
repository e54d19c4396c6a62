"""Floorplan and scan check of a placed level"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import design_db
import settings as flow_settings

# The specification's targets (Gorget-L2S specification, Bank floorplan, Test; Gorget-L2S requirements, Floorplan)
TARGETS = {
    "l2s_bank": {
        "utilization_pct": 46.0,
        "aspect": (1.3, 1.7),
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "supply_top_layer": "M6",
        "pin_edges": [("*", "south")],
        "max_chain": 700,
        "chains": 16,
        "halo_um": 2.16,
    },
    "l2s_slice": {
        "top_layer": "M7",
        "supply_top_layer": "M9",
        "pin_edges": [("up*", "north"), ("mem_*", "south"), ("ahb_*", "west"), ("scan_*", "west"),
                      ("*_clk", "west"), ("*_rst_n", "west")],
        "max_chain": 700,
        "chains": 32,
        "block_chains": 64,
        "halo_um": 2.16,
        "bank_gap_um": 12.0,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, passed, what, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failures.append(what)


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def edge_of(block, box):
    die = block.getDieArea()
    distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                 "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
    return min(distances, key=distances.get)


def check_settings(config, target, findings):
    floorplan = config["floorplan"]
    findings.check(floorplan["signal_layers"][1] == target["top_layer"], "signal routing ends on the top layer",
                   f"{floorplan['signal_layers'][1]}, target {target['top_layer']}")
    findings.check(layer_index(floorplan["clock_layers"][1]) <= layer_index(target["top_layer"]),
                   "clock routing stays under the top layer", floorplan["clock_layers"][1])
    findings.check(config["macros"]["halo_um"] >= target["halo_um"], "macro keep-out setting",
                   f"{config['macros']['halo_um']} um, target {target['halo_um']} um")
    findings.check(config["scan"]["max_length"] <= target["max_chain"], "chain length setting",
                   f"{config['scan']['max_length']}, target at most {target['max_chain']}")
    if "utilization_pct" in target:
        low, high = floorplan["placed_utilization_band_pct"]
        findings.check(high <= target["utilization_pct"] and floorplan["utilization_pct"] == target["utilization_pct"],
                       "utilization setting", f"placed {low} to {high}%, routed {floorplan['utilization_pct']}%, "
                       f"target {target['utilization_pct']}%")


def check_outline(block, config, target, findings):
    core = block.getCoreArea()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    if "aspect" in target:
        aspect = core.dx() / core.dy()
        low, high = target["aspect"]
        findings.check(low <= aspect <= high, "core near 1.5:1", f"{aspect:.3f}")

    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        if inst.isBlock():
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    if "utilization_pct" in target:
        low, high = config["floorplan"]["placed_utilization_band_pct"]
        findings.check(low <= utilization <= high, "placed utilization within the band that leaves room for the "
                       f"tree and repair", f"{utilization:.2f}%, band {low} to {high}%")
    print(f"      core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, "
          f"cells {cell_area / dbu / dbu:.1f} um2, macros {macro_area / dbu / dbu:.1f} um2")


def check_macros(block, config, target, findings):
    core = block.getCoreArea()
    halo = design_db.um(block, target["halo_um"])
    macros = [i for i in block.getInsts() if i.isBlock()]
    for inst in macros:
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        findings.check(inst.isFixed() and inside, f"macro {inst.getName()} fixed inside the core")
        kept = inst.getHalo()
        findings.check(kept is not None and min(kept.xMin(), kept.yMin(), kept.xMax(), kept.yMax()) >= halo,
                       f"macro {inst.getName()} keeps out {target['halo_um']} um")

    # Keep-outs
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                intruders.append(f"{inst.getName()} in {name}")
                break
    findings.check(not intruders, "no cell inside a macro keep-out", f"{len(intruders)}, first {intruders[:3]}" if intruders else "")
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                rows.append(f"{row.getName()} in {name}")
                break
    findings.check(not rows, "no row inside a macro keep-out", f"{len(rows)}, first {rows[:3]}" if rows else "")

    if config["design"] == "l2s_bank":
        check_bank_macros(block, config["macros"], findings)
    else:
        check_slice_macros(block, config, target, findings)


def check_bank_macros(block, config, findings):
    # Data row and logic band
    core = block.getCoreArea()
    data = [i for i in block.getInsts() if i.getMaster().getName() == config["data_master"]]
    findings.check(len(data) == 8, "eight data macros", str(len(data)))
    for pattern in config["data_channels"]:
        pair = sorted((i for i in data if flow_settings.matches(i.getName().replace("\\", ""), [pattern])),
                      key=lambda i: i.getBBox().xMin())
        if len(pair) != 2:
            findings.check(False, f"channel {pattern} holds two data macros", str(len(pair)))
            continue
        orients = [i.getOrient() for i in pair]
        findings.check(orients == ["MY", "R0"], f"channel {pattern} pair faces its channel", " and ".join(orients))
    tops = {i.getBBox().yMax() for i in data}
    findings.check(len(tops) == 1 and core.yMax() - max(tops) < design_db.um(block, 5.0),
                   "data macros in one row along the north edge")
    for master, orient in ((config["tag_master"], "MY"), (config["state_master"], "R0")):
        found = [i for i in block.getInsts() if i.getMaster().getName() == master]
        findings.check(len(found) == 1 and found[0].getOrient() == orient, f"{master} stands {orient}",
                       " ".join(i.getOrient() for i in found))
    tags = [i for i in block.getInsts() if i.getMaster().getName() == config["tag_master"]]
    states = [i for i in block.getInsts() if i.getMaster().getName() == config["state_master"]]
    if tags and states and data:
        findings.check(tags[0].getBBox().xMax() < states[0].getBBox().xMin(),
                       "tag and state pin edges face each other across the B2 logic")
        findings.check(max(tags[0].getBBox().yMax(), states[0].getBBox().yMax()) < min(i.getBBox().yMin() for i in data),
                       "tag and state macros in the logic band below the data row")


def check_slice_macros(block, config, target, findings):
    # Bank arrangement
    banks = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == config["floorplan"]["block_master"]}
    findings.check(len(banks) == 4, "four banks", str(len(banks)))
    if len(banks) != 4:
        return
    boxes = {name: inst.getBBox() for name, inst in banks.items()}
    for name, corner in config["macros"]["banks"].items():
        row, column = corner.split()
        orient = banks[name].getOrient()
        findings.check(orient == ("R0" if row == "north" else "MX"), f"{name} in the {corner} faces the spine", orient)
    north = [boxes[n] for n, c in config["macros"]["banks"].items() if c.startswith("north")]
    south = [boxes[n] for n, c in config["macros"]["banks"].items() if c.startswith("south")]
    spine_low = max(b.yMax() for b in south)
    spine_high = min(b.yMin() for b in north)
    findings.check(spine_high > spine_low, "spine between the bank rows",
                   f"{spine_low / 1000:.3f} to {spine_high / 1000:.3f} um")
    for pair in (north, south):
        west, east = sorted(pair, key=lambda b: b.xMin())
        gap = (east.xMin() - west.xMax()) / 1000
        findings.check(0 <= gap <= target["bank_gap_um"], "gap between west and east bank",
                       f"{gap:.3f} um, at most {target['bank_gap_um']}")

    # Buffer macros
    centre = sum((b.xMin() + b.xMax()) / 2 for b in boxes.values()) / 4
    for buffer in config["macros"]["buffers"]:
        macros = [i for i in block.getInsts()
                  if i.isBlock() and flow_settings.matches(i.getName().replace("\\", ""), [buffer["pattern"]])]
        on_cut = [i.getName() for i in macros if i.getBBox().xMin() <= centre <= i.getBBox().xMax()]
        inside = all(spine_low <= i.getBBox().yMin() and i.getBBox().yMax() <= spine_high for i in macros)
        west_end = all(i.getBBox().xMax() < centre for i in macros)
        east_end = all(i.getBBox().xMin() > centre for i in macros)
        at_end = west_end if buffer["end"] == "west" else east_end
        findings.check(macros and not on_cut and inside and at_end,
                       f"{buffer['name']} buffer macros in the spine at its {buffer['end']} end", f"{len(macros)} macros")


def check_pins(block, config, target, findings):
    wrong_edge = []
    wrong_layer = []
    unplaced = []
    top = layer_index(target["top_layer"])
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != target.get("supply_pin_layer", box.getTechLayer().getName()):
                        wrong_layer.append(bterm.getName() + " on " + box.getTechLayer().getName())
            continue
        if not pins:
            unplaced.append(bterm.getName())
            continue
        wanted = next(edge for pattern, edge in target["pin_edges"] if flow_settings.matches(bterm.getName(), [pattern]))
        for pin in pins:
            for box in pin.getBoxes():
                if edge_of(block, box) != wanted:
                    wrong_edge.append(f"{bterm.getName()} on {edge_of(block, box)}")
                if layer_index(box.getTechLayer().getName()) > top:
                    wrong_layer.append(bterm.getName() + " on " + box.getTechLayer().getName())
    findings.check(not unplaced, "every signal port has a pin", f"{len(unplaced)} without, first {unplaced[:3]}" if unplaced else "")
    findings.check(not wrong_edge, "pins on their edges", f"{len(wrong_edge)} off, first {wrong_edge[:3]}" if wrong_edge else "")
    findings.check(not wrong_layer, f"pins on allowed layers", f"{len(wrong_layer)} off, first {wrong_layer[:3]}" if wrong_layer else "")

    # Supply layers
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_index(layer.getName()) > layer_index(target["supply_top_layer"]):
                    above.add(layer.getName())
    findings.check(not above, f"supply wires at or below {target['supply_top_layer']}", ", ".join(sorted(above)))


def scan_reach(net, depth=32):
    """Scan inputs and output ports that a net reaches, through buffers and inverters that repair added"""
    loads = []
    ports = {b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"}
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SI":
            loads.append(inst)
        elif depth and name == "A" and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            output = next((t.getNet() for t in inst.getITerms() if t.isOutputSignal()), None)
            if output is not None:
                more_loads, more_ports = scan_reach(output, depth - 1)
                loads += more_loads
                ports |= more_ports
    return loads, ports


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def ends_of(net, depth=32):
    """Loads of a net, looking through buffers"""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        output = next((t.getNet() for t in inst.getITerms() if t.isOutputSignal()), None)
        if depth and is_buffer(inst) and output is not None:
            found += ends_of(output, depth - 1)
        else:
            found.append(iterm)
    return found


def drivers_of(net, depth=32):
    """Driver of a net, looking back through buffers"""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            source = inst.findITerm("A")
            if depth and is_buffer(inst) and source is not None and source.getNet() is not None:
                return drivers_of(source.getNet(), depth - 1)
            return [iterm]
    return []


def check_chains(block, config, target, findings):
    scan = config["scan"]
    flops = {i.getName(): i for i in block.getInsts() if i.findITerm("SI") is not None}
    seen = set()
    chains = 0
    for spec in scan["chains"]:
        for bit in range(spec["first_bit"], spec["first_bit"] + spec["count"]):
            port = block.findBTerm(f"{spec['in']}[{bit}]")
            end = block.findBTerm(f"{spec['out']}[{bit}]")
            if port is None or end is None or port.getNet() is None:
                findings.check(False, f"chain {bit} has its ports")
                continue
            chains += 1
            net = port.getNet()
            chain = []
            reaches = False
            while net is not None:
                loads, ports = scan_reach(net)
                reaches = end.getName() in ports
                if len(loads) != 1 or loads[0].getName() in seen:
                    break
                flop = loads[0]
                seen.add(flop.getName())
                chain.append(flop)
                net = flop.findITerm("QN").getNet()
            clocks = {design_db.clock_source(f.findITerm("CLK")) for f in chain}
            findings.check(reaches and chain, f"chain {bit} runs from {port.getName()} to {end.getName()}",
                           f"{len(chain)} flops")
            findings.check(len(chain) <= target["max_chain"], f"chain {bit} within {target['max_chain']} flops",
                           str(len(chain)))
            findings.check(clocks == {spec["clock"]}, f"chain {bit} stays on {spec['clock']}",
                           ", ".join(map(str, sorted(clocks, key=str))))
            if chain:
                findings.check(not flow_settings.matches(chain[-1].getName(), scan["sync_first_stage"]),
                               f"chain {bit} does not end on a synchronizer's first stage", chain[-1].getName())
    findings.check(chains == target["chains"], "chain count", f"{chains}, target {target['chains']}")

    # Passing block chains
    passing = 0
    for bit in range(target.get("block_chains", 0)):
        port_in = block.findBTerm(f"scan_in[{bit}]")
        port_out = block.findBTerm(f"scan_out[{bit}]")
        into = port_in is not None and port_in.getNet() is not None and any(
            t.getInst().isBlock() and t.getMTerm().getName().startswith("scan_in") for t in ends_of(port_in.getNet()))
        out_of = port_out is not None and port_out.getNet() is not None and any(
            t.getInst().isBlock() and t.getMTerm().getName().startswith("scan_out") for t in drivers_of(port_out.getNet()))
        passing += into and out_of
    if "block_chains" in target:
        findings.check(passing == target["block_chains"], "block chains pass through the top",
                       f"{passing} of {target['block_chains']}")
    loose = sorted(set(flops) - seen)
    findings.check(not loose, "every scan flop on a chain", f"{len(loose)} left, first {loose[:3]}" if loose else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--no-chains", action="store_true", help="for a layout before stitching")
    args = parser.parse_args()

    config = flow_settings.load(args.settings)
    target = TARGETS.get(config["design"])
    if target is None:
        design_db.fail(f"no targets for {config['design']}")
    print(f"checking {args.def_file} against the targets of {config['design']}")
    tech, design, block = design_db.open_def(args.def_file)

    findings = Findings()
    check_settings(config, target, findings)
    check_outline(block, config, target, findings)
    check_macros(block, config, target, findings)
    check_pins(block, config, target, findings)
    if not args.no_chains:
        check_chains(block, config, target, findings)

    if findings.failures:
        print(f"floorplan check failed: {len(findings.failures)} violations")
        sys.exit(1)
    print("floorplan check passed")


main()
