"""Macro placement"""

import os
import sys
from fnmatch import fnmatchcase

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db
import settings as flow_settings
import odb

def place(inst, x, y, orient, halo):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    if halo is not None:
        odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"  {inst.getName():50s} {inst.getMaster().getName():20s} {orient:3s} "
          f"({box.xMin() / 1000:.3f}, {box.yMin() / 1000:.3f}) to ({box.xMax() / 1000:.3f}, {box.yMax() / 1000:.3f})")


def between_tracks(block, inst, layer_name):
    """Shift a placed macro in x so that its pin column lies midway between two tracks of a layer"""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    origin, _, step = block.findTrackGrid(layer).getGridPatternX(0)
    columns = {(term.getBBox().xMin(), term.getBBox().xMax())
               for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins()}
    if len(columns) != 1:
        design_db.fail(f"{inst.getName()}: pins in {len(columns)} columns, expected one")
    left, right = columns.pop()
    shift = (origin + step // 2 - (left + right) // 2) % step
    if shift > step // 2:
        shift -= step
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus("FIRM")
    print(f"  {inst.getName()}: pins at {(left + shift) / 1000:.3f} um, between {layer_name} tracks ({shift:+d} nm)")


def instances_of(block, master):
    return sorted((i for i in block.getInsts() if i.getMaster().getName() == master), key=lambda i: i.getName())


def place_bank(block, config):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()
    halo = design_db.um(block, config["halo_um"])

    def on_sites(x):
        return core.xMin() + site_width * round((x - core.xMin()) / site_width)

    def on_rows(y):
        return core.yMin() + row_height * round((y - core.yMin()) / row_height)

    # Find the data channels
    data = instances_of(block, config["data_master"])
    channels = []
    for pattern in config["data_channels"]:
        pair = [i for i in data if fnmatchcase(i.getName().replace("\\", ""), pattern)]
        if len(pair) != 2:
            design_db.fail(f"channel {pattern} holds {len(pair)} {config['data_master']} macros, not 2")
        channels.append(pair)
    if sum(map(len, channels)) != len(data):
        design_db.fail(f"{len(data)} {config['data_master']} macros, but the channels name {sum(map(len, channels))}")

    # Size the pin channels
    width = data[0].getMaster().getWidth()
    margin = design_db.um(block, config["edge_margin_um"])
    gap = design_db.um(block, config["pair_gap_um"])
    channel = (core.dx() - 2 * margin - 8 * width - 3 * gap) / 4
    if channel < 2 * halo + design_db.um(block, 10.0):
        design_db.fail(f"pin channel of {channel / 1000:.3f} um between data macros is too narrow")
    print(f"data row: 4 mirrored pairs, pin channels {channel / 1000:.3f} um, gaps {gap / 1000:.3f} um")

    # Stand the data row
    y = on_rows(core.yMin() + design_db.um(block, config["data_y_um"]))
    x = core.xMin() + margin
    for left, right in channels:
        place(left, on_sites(x), y, "MY", halo)
        place(right, on_sites(x + width + channel), y, "R0", halo)
        x += 2 * width + channel + gap

    # Face tag and state macros
    tags = instances_of(block, config["tag_master"])
    states = instances_of(block, config["state_master"])
    if len(tags) != 1 or len(states) != 1:
        design_db.fail(f"expected one tag and one state macro, found {len(tags)} and {len(states)}")
    tag = tags[0]
    state = states[0]
    logic = design_db.um(block, config["logic_region_um"])
    middle = (core.xMin() + core.xMax()) / 2
    y = on_rows(core.yMin() + design_db.um(block, config["logic_y_um"]))
    place(tag, on_sites(middle - logic / 2 - tag.getMaster().getWidth()), y, "MY", halo)
    place(state, on_sites(middle + logic / 2), y, "R0", halo)

    # Reserve the ECO whitespace one micron inside the halos, so the rows' end caps stay out of it
    space = config["eco_whitespace"]
    inset = design_db.um(block, 1.0)
    x1 = tag.getBBox().xMax() + halo + inset
    y1 = state.getBBox().yMax() + halo + inset
    x2 = min(x1 + design_db.um(block, space["width_um"]), state.getBBox().xMin() - halo - inset)
    y2 = y1 + design_db.um(block, space["height_um"])
    blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
    blockage.setMaxDensity(space["max_density_pct"])
    print(f"ECO whitespace: ({x1 / 1000:.3f}, {y1 / 1000:.3f}) to ({x2 / 1000:.3f}, {y2 / 1000:.3f}) "
          f"at most {space['max_density_pct']}% full")


def strip_members(block, strip):
    """Registers named for the strip, and the unnamed logic that talks only to them and the strip's ports"""
    members = {i.getName() for i in block.getInsts()
               if not i.isBlock() and flow_settings.matches(i.getName().replace("\\", ""), strip["instances"])}

    # Note each instance's drivers and loads, and bar those on other ports or on blocks
    drivers = {}
    loads = {}
    barred = set()
    net_ends = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        sources = {i.getInst().getName() for i in net.getITerms() if i.isOutputSignal()}
        sinks = {i.getInst().getName() for i in net.getITerms() if not i.isOutputSignal()}
        outside = any(not flow_settings.matches(b.getName(), strip["ports"]) for b in net.getBTerms())
        net_ends[net.getName()] = (sources, sinks, outside)
    for inst in block.getInsts():
        name = inst.getName()
        drivers[name] = set()
        loads[name] = set()
        # Registers join only by name
        if inst.isBlock() or inst.getMaster().isSequential():
            barred.add(name)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            sources, sinks, outside = net_ends[net.getName()]
            if outside:
                barred.add(name)
            if iterm.isOutputSignal():
                loads[name] |= sinks - {name}
            else:
                drivers[name] |= sources - {name}

    # Take in logic that only feeds the strip, or only listens to it
    def joins(name):
        if name in members or name in barred:
            return False
        if loads[name] and loads[name] <= members:
            return True
        return bool(drivers[name]) and drivers[name] <= members

    users = {}
    for name in drivers:
        for other in drivers[name] | loads[name]:
            users.setdefault(other, set()).add(name)
    pending = [name for name in drivers if joins(name)]
    while pending:
        name = pending.pop()
        if not joins(name):
            continue
        members.add(name)
        pending += [other for other in users.get(name, ()) if joins(other)]
    return [block.findInst(name) for name in sorted(members)]


def place_slice(block, config):
    core = block.getCoreArea()
    halo = design_db.um(block, config["halo_um"])
    floorplan = flow_settings.load()["floorplan"]

    # Place the banks
    banks = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == floorplan["block_master"]}
    if sorted(banks) != sorted(config["banks"]):
        design_db.fail(f"expected banks {sorted(config['banks'])}, found {sorted(banks)}")
    height = next(iter(banks.values())).getMaster().getHeight()
    width = next(iter(banks.values())).getMaster().getWidth()
    south = core.yMin() + design_db.um(block, floorplan["south_strip_um"])
    north = core.yMax() - design_db.um(block, floorplan["north_strip_um"]) - height
    spine = (south + height, north)
    # The banks of a side whose strip runs its rows up to them keep no halo of their own: the grid
    # stage cuts the rows on their other sides and gives the supply grid their halos side by side
    open_sides = floorplan.get("strip_rows_to_blocks", [])
    for name, corner in config["banks"].items():
        row, column = corner.split()
        x = core.xMin() if column == "west" else core.xMax() - width
        if row == "north":
            place(banks[name], x, north, "R0", None if "north" in open_sides else halo)
        else:
            place(banks[name], x, south, "MX", None if "south" in open_sides else halo)
    print(f"spine from {spine[0] / 1000:.3f} to {spine[1] / 1000:.3f} um, "
          f"gap between columns {(core.dx() - 2 * width) / 1000:.3f} um")

    # Place the buffer macros
    y = spine[0] + design_db.um(block, config["buffer_y_in_spine_um"])
    centre = (core.xMin() + core.xMax()) / 2
    for buffer in config["buffers"]:
        macros = sorted((i for i in block.getInsts()
                         if i.isBlock() and flow_settings.matches(i.getName().replace("\\", ""), [buffer["pattern"]])),
                        key=lambda i: i.getName())
        if len(macros) != len(buffer["offsets_um"]):
            design_db.fail(f"{buffer['name']} buffer: {len(macros)} macros for {len(buffer['offsets_um'])} places")
        macro_width = macros[0].getMaster().getWidth()
        if buffer["end"] == "west":
            places = [core.xMin() + design_db.um(block, offset) for offset in buffer["offsets_um"]]
        else:
            places = sorted(core.xMax() - design_db.um(block, offset) - macro_width for offset in buffer["offsets_um"])
        for k, (inst, x) in enumerate(zip(macros, places)):
            place(inst, x, y, "MY" if k % 2 == 0 else "R0", halo)
            # A pin column that an upper-layer track runs through is reached only by vias whose
            # enclosure meets the macro's own supply shapes, unless a strap happens to lie beside it
            between_tracks(block, inst, config["pin_track_layer"])
            if inst.getBBox().xMin() <= centre <= inst.getBBox().xMax():
                design_db.fail(f"{inst.getName()} lies on the central cut")

    # Fence the port registers into the strips, so their wires cross the banks straight on M7
    for strip in config["strips"]:
        depth = design_db.um(block, strip["depth_um"])
        y1, y2 = (core.yMin(), core.yMin() + depth) if strip["edge"] == "south" else (core.yMax() - depth, core.yMax())
        x1, x2 = core.xMin(), core.xMax()

        # Hold a strip to its part of a bank's width, under the pins that the pin stage puts there
        if "over" in strip:
            bank = banks[strip["over"]].getBBox()
            start, end = strip["span"]
            x1 = core.xMin() if start == 0 and bank.xMin() <= core.xMin() + halo else bank.xMin() + round(start * (bank.xMax() - bank.xMin()))
            x2 = core.xMax() if end == 1 and bank.xMax() >= core.xMax() - halo else bank.xMin() + round(end * (bank.xMax() - bank.xMin()))
        region = odb.dbRegion_create(block, strip["name"])
        odb.dbBox_create(region, x1, y1, x2, y2)
        region.setRegionType(strip.get("region_type", "EXCLUSIVE"))
        group = odb.dbGroup_create(region, strip["name"])
        members = strip_members(block, strip)
        for inst in members:
            group.addInst(inst)
        print(f"{strip['name']}: {len(members)} instances held in ({x1 / 1000:.3f}, {y1 / 1000:.3f}) "
              f"to ({x2 / 1000:.3f}, {y2 / 1000:.3f})")


def main():
    config = flow_settings.load()
    tech, design, block = design_db.open_def(design_db.stage_path("1_floorplan.def"))
    if config["design"] == "l2s_bank":
        place_bank(block, config["macros"])
    else:
        place_slice(block, config["macros"])
    unplaced = [i.getName() for i in block.getInsts() if i.isBlock() and not i.isPlaced()]
    if unplaced:
        design_db.fail(f"macros left unplaced: {unplaced}")
    design_db.save_def(design, design_db.stage_path("2_macros.def"))


main()
