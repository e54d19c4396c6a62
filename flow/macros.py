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
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"  {inst.getName():50s} {inst.getMaster().getName():20s} {orient:3s} "
          f"({box.xMin() / 1000:.3f}, {box.yMin() / 1000:.3f}) to ({box.xMax() / 1000:.3f}, {box.yMax() / 1000:.3f})")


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

    # Find the data channels, each two data macros under one channel instance
    data = instances_of(block, config["data_master"])
    channels = []
    for pattern in config["data_channels"]:
        pair = [i for i in data if fnmatchcase(i.getName().replace("\\", ""), pattern)]
        if len(pair) != 2:
            design_db.fail(f"channel {pattern} holds {len(pair)} {config['data_master']} macros, not 2")
        channels.append(pair)
    if sum(map(len, channels)) != len(data):
        design_db.fail(f"{len(data)} {config['data_master']} macros, but the channels name {sum(map(len, channels))}")

    # Spread the row over the core width: the pin channels take what the macros leave
    width = data[0].getMaster().getWidth()
    margin = design_db.um(block, config["edge_margin_um"])
    gap = design_db.um(block, config["pair_gap_um"])
    channel = (core.dx() - 2 * margin - 8 * width - 3 * gap) / 4
    if channel < 2 * halo + design_db.um(block, 10.0):
        design_db.fail(f"pin channel of {channel / 1000:.3f} um between data macros is too narrow")
    print(f"data row: 4 mirrored pairs, pin channels {channel / 1000:.3f} um, gaps {gap / 1000:.3f} um")

    # Stand the row along the north edge, each pair's pin edges facing its channel
    y = on_rows(core.yMin() + design_db.um(block, config["data_y_um"]))
    x = core.xMin() + margin
    for left, right in channels:
        place(left, on_sites(x), y, "MY", halo)
        place(right, on_sites(x + width + channel), y, "R0", halo)
        x += 2 * width + channel + gap

    # Face the tag and state macros across the B2 logic, centred in the logic band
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

    # Hold space free above the state macro for the sector-overlap ECO, one micron in from the
    # halos so that the rows' end caps stay outside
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


def main():
    config = flow_settings.load()
    tech, design, block = design_db.open_def(design_db.stage_path("1_floorplan.def"))
    if config["design"] == "l2s_bank":
        place_bank(block, config["macros"])
    else:
        import slice_macros
        slice_macros.place_slice(block, config["macros"])
    unplaced = [i.getName() for i in block.getInsts() if i.isBlock() and not i.isPlaced()]
    if unplaced:
        design_db.fail(f"macros left unplaced: {unplaced}")
    design_db.save_def(design, design_db.stage_path("2_macros.def"))


main()
