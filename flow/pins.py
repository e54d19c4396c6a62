"""Pin placement, bus by bus along the edges"""

import os
import sys
from collections import OrderedDict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db
import settings as flow_settings
import odb

PIN_LENGTH_UM = 0.192
CORNER_KEEP_UM = 2.0


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def expand(spec, by_base, taken):
    """Bterms of one section entry: a bus, a slice of a bus or a pattern of names, lowest bit first"""
    pattern, low, high = flow_settings.port_spec(spec)
    found = []
    for base, bits in by_base.items():
        if not flow_settings.matches(base, [pattern]):
            continue
        for bit, bterm in sorted(bits.items(), key=lambda item: -1 if item[0] is None else item[0]):
            if low is not None and (bit is None or not low <= bit <= high):
                continue
            if bterm.getName() not in taken:
                found.append(bterm)
                taken.add(bterm.getName())
    if not found:
        design_db.fail(f"pin entry {spec} matches no port left to place")
    return found


def near_centre(block, patterns, edge):
    insts = [i for i in block.getInsts()
             if i.isPlaced() and flow_settings.matches(i.getName().replace("\\", ""), patterns)]
    if not insts:
        design_db.fail(f"no placed instance matches {patterns}")
    if edge in ("south", "north"):
        return sum((i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in insts) / len(insts)
    return sum((i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in insts) / len(insts)


def edge_tracks(block, layer, edge):
    grid = block.findTrackGrid(layer)
    die = block.getDieArea()
    keep = design_db.um(block, CORNER_KEEP_UM)
    if edge in ("south", "north"):
        return [x for x in grid.getGridX() if die.xMin() + keep <= x <= die.xMax() - keep]
    return [y for y in grid.getGridY() if die.yMin() + keep <= y <= die.yMax() - keep]


def fit_sections(sections, tracks, stride):
    """Centre each section on its logic, then push sections apart until none overlap"""
    starts = []
    for count, centre in sections:
        span = (count - 1) * stride
        nearest = min(range(len(tracks)), key=lambda k: abs(tracks[k] - centre))
        starts.append(max(0, nearest - span // 2))
    for k in range(1, len(starts)):
        previous_end = starts[k - 1] + (sections[k - 1][0] - 1) * stride
        starts[k] = max(starts[k], previous_end + stride)
    limit = len(tracks) - 1
    for k in reversed(range(len(starts))):
        end = starts[k] + (sections[k][0] - 1) * stride
        if end > limit:
            starts[k] -= end - limit
        limit = starts[k] - stride
    if starts and starts[0] < 0:
        design_db.fail(f"{sum(c for c, _ in sections)} pins do not fit on {len(tracks)} tracks at a stride of {stride}")
    return starts


def add_pin(block, bterm, layer, edge, position):
    die = block.getDieArea()
    half = layer.getWidth() // 2
    length = design_db.um(block, PIN_LENGTH_UM)
    if edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    elif edge == "north":
        box = (position - half, die.yMax() - length, position + half, die.yMax())
    elif edge == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    else:
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def main():
    config = flow_settings.load()
    pins = config["pins"]
    tech, design, block = design_db.open_def(design_db.stage_path("2_macros.def"))

    by_base = OrderedDict()
    for bterm in signal_bterms(block):
        base, bit = flow_settings.bit_of(bterm.getName())
        by_base.setdefault(base, {})[bit] = bterm

    taken = set()
    by_edge = OrderedDict()
    for section in pins["sections"]:
        edge = section.get("edge", next(iter(pins["layers"])))
        members = []
        for spec in section["ports"]:
            members += expand(spec, by_base, taken)
        by_edge.setdefault(edge, []).append((section, members))

    missing = [b.getName() for b in signal_bterms(block) if b.getName() not in taken]
    if missing:
        design_db.fail(f"{len(missing)} ports are in no pin section, for example {missing[:8]}")

    stride = pins["pitch_tracks"]
    for edge, sections in by_edge.items():
        layer = tech.getDB().getTech().findLayer(pins["layers"][edge])
        tracks = edge_tracks(block, layer, edge)
        edge_stride = pins.get("edge_pitch_tracks", {}).get(edge, stride)
        wanted = [(len(members), near_centre(block, section["near"], edge)) for section, members in sections]
        starts = fit_sections(wanted, tracks, edge_stride)
        for (section, members), start in zip(sections, starts):
            for k, bterm in enumerate(members):
                add_pin(block, bterm, layer, edge, tracks[start + k * edge_stride])
            first = tracks[start] / 1000
            last = tracks[start + (len(members) - 1) * edge_stride] / 1000
            print(f"{edge:5s} {layer.getName()} {section['name']:12s} {len(members):5d} pins from {first:8.3f} to {last:8.3f} um")

    design_db.save_def(design, design_db.stage_path("3_pins.def"))


main()
