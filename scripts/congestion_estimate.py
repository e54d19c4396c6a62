#!/usr/bin/env python3
# Probabilistic congestion estimate

import argparse
import fnmatch
import itertools
import json
import math
import re
import struct
import sys
import zlib
from functools import lru_cache

import numpy as np


class InputError(Exception):
    pass


# Route counts
#
# The functions below follow "A Combinatorial Congestion Estimation", sections 2
# and 3. A route runs from the start bin (0, 0) to the end bin (m, n) with m and
# n at least 0. Its reverse segments are all vertical (down) or all horizontal
# (left), l bins in total.
#
#   comb      section 2, notation (10)
#   monotonic section 3.1.1, Theorem 1, v(m, n)
#   p_vr      section 3.1.2, Theorem 2; p_hr(m, n, l) = p_vr(n, m, l)
#   q_vr_hf, q_vr_vf, q_vr_vr, q_hr_vf   section 3.1.2, the four start-segment counts
#   total     section 3.1.3, t_n(m, n, l)
#   crossing_vertical    section 3.2, Theorem 3, n_v(x, y, m, n, l), cases 3.1 to 3.5
#   crossing_horizontal  section 3.2, n_h(x, y, m, n, l) = n_v(y, x, n, m, l)
#   density   section 3.3, den_v and den_h
#
# Two corrections keep the counts equal to an enumeration of the routes
# (run --check-counts). The closed forms of Theorem 2 and of the start-segment
# counts place f forward unit lines into g gaps in C(g+f-1, f) ways, which is
# 0 at f = 0 where there is one way, so spread() gives 1 there. At l = 0 the
# monotonic routes belong to both the vertical and the horizontal class, and
# t_n would count them twice while Case 3.2 counts them once, so total()
# counts them once.


def comb(a, b):
    if b < 0 or a < 0 or b > a:
        return 0
    return math.comb(a, b)


def spread(gaps, items):
    """Ways to put items into any of the gaps as non-empty groups in order"""
    if gaps < 0:
        return 0
    if items == 0:
        return 1
    return comb(gaps + items - 1, items)


@lru_cache(maxsize=None)
def monotonic(m, n):
    return comb(m + n, m)


@lru_cache(maxsize=None)
def p_vr(m, n, l):
    if l == 0:
        return monotonic(m, n)
    return sum(comb(m + 1, j) * spread(m + 1 - j, n + l) * comb(l - 1, j - 1) for j in range(1, l + 1))


def p_hr(m, n, l):
    return p_vr(n, m, l)


@lru_cache(maxsize=None)
def q_vr_hf(m, n, l):
    if l == 0:
        return monotonic(m - 1, n)
    return sum(comb(m, j) * spread(m - j, n + l) * comb(l - 1, j - 1) for j in range(1, l + 1))


@lru_cache(maxsize=None)
def q_vr_vf(m, n, l):
    if l == 0:
        return monotonic(m, n - 1)
    return sum(comb(m, j) * comb(m + n + l - j - 1, n + l - 1) * comb(l - 1, j - 1) for j in range(1, l + 1))


@lru_cache(maxsize=None)
def q_vr_vr(m, n, l):
    if l == 0:
        return 0
    return sum(comb(m, j - 1) * spread(m - j + 1, n + l) * comb(l - 1, j - 1) for j in range(1, l + 1))


def q_hr_vf(m, n, l):
    return q_vr_hf(n, m, l)


def total(m, n, l):
    if l == 0:
        return monotonic(m, n)
    return p_vr(m, n, l) + p_hr(m, n, l)


class CountTables:
    """Theorem 3's factors as arrays over a range of end points, so a net's box is summed in whole arrays"""

    def __init__(self, width, height, detour):
        self.low = -detour - 2
        self.size_x = width + 2 * detour + 5
        self.size_y = height + 2 * detour + 5
        self.tables = {}
        functions = {"p_hr": p_hr, "q_vr_hf": q_vr_hf, "q_vr_vf": q_vr_vf, "q_vr_vr": q_vr_vr, "q_hr_vf": q_hr_vf,
                     "v": lambda a, b, c: monotonic(a, b)}
        for name, function in functions.items():
            for c in range(detour + 1):
                table = np.zeros((self.size_x, self.size_y))
                for i in range(self.size_x):
                    for k in range(self.size_y):
                        table[i, k] = float(function(i + self.low, k + self.low, c))
                self.tables[name, c] = table

    def get(self, name, c, a, b):
        i = a - self.low
        k = b - self.low
        inside = (i >= 0) & (i < self.size_x) & (k >= 0) & (k < self.size_y)
        values = np.zeros(np.broadcast(i, k).shape)
        i, k = np.broadcast_arrays(i, k)
        values[inside] = self.tables[name, c][i[inside], k[inside]]
        return values


def crossing_vertical(tables, x, y, m, n, l):
    """Routes of reverse length l from (0, 0) to (m, n) through the vertical unit line (x, y-1)-(x, y)"""
    get = tables.get
    outside = ((x < -l) | (x > m + l) | (y < 1 - l) | (y > n + l) | (y - x > n + l) | (x + y <= -l)
               | (x + y > m + n + l) | (x - y >= m + l))
    # Case 3.2: a monotonic route
    if l == 0:
        inside = (x >= 0) & (x <= m) & (y > 0) & (y <= n)
        count = get("v", 0, x, y - 1) * get("v", 0, m - x, n - y)
        return np.where(inside, count, 0.0)

    # Case 3.5.1: vertical reverses, line in a forward segment
    count = np.zeros(np.broadcast(x, y).shape)
    for c in range(l + 1):
        before = get("q_vr_hf", c, x, y - 1) + get("q_vr_vf", c, x, y - 1)
        after = get("q_vr_hf", l - c, m - x, n - y) + get("q_vr_vf", l - c, m - x, n - y)
        count += before * after

    # Case 3.5.2: vertical reverses, line in a reverse segment
    for t in range(l):
        before = get("q_vr_hf", t, x, y) + get("q_vr_vr", t, x, y)
        after = get("q_vr_hf", l - t - 1, m - x, n - y + 1) + get("q_vr_vr", l - t - 1, m - x, n - y + 1)
        count += before * after

    # Case 3.5.3: horizontal reverses
    for c in range(l + 1):
        count += get("p_hr", c, x, y - 1) * get("p_hr", l - c, m - x, n - y)

    # Cases 3.3 and 3.4: lines at the start and end points
    start_forward = ((x == 0) & (y == 1)) | ((x == m) & (y == n))
    start_reverse = ((x == 0) & (y == 0)) | ((x == m) & (y == n + 1))
    count = np.where(start_forward, float(q_vr_vf(m, n, l) + q_hr_vf(m, n, l)), count)
    count = np.where(start_reverse, float(q_vr_vr(m, n, l)), count)

    # Case 3.1: outside the usage area
    return np.where(outside, 0.0, count)


def crossing_horizontal(tables, x, y, m, n, l):
    """Routes through the horizontal unit line (x-1, y)-(x, y), by symmetry with the vertical case"""
    return crossing_vertical(tables, y, x, n, m, l)


def route_weights(m, n, detour, share):
    """w_l of section 3.3: each unit of reverse length takes the given share of the routes before it"""
    weights = []
    for l in range(detour + 1):
        routes = total(m, n, l)
        weights.append(share ** l / routes if routes else 0.0)
    return weights


@lru_cache(maxsize=4096)
def density(tables, m, n, detour, share):
    """Crossing probabilities of every unit line of one connection, in the connection's own frame"""
    weights = route_weights(m, n, detour, share)
    normal = sum(w * total(m, n, l) for l, w in enumerate(weights))

    # Vertical lines: x from -d to m+d, y from 1-d to n+d
    vx, vy = np.meshgrid(np.arange(-detour, m + detour + 1), np.arange(1 - detour, n + detour + 1), indexing="ij")
    vertical = sum(w * crossing_vertical(tables, vx, vy, m, n, l) for l, w in enumerate(weights) if w) / normal

    # Horizontal lines: x from 1-d to m+d, y from -d to n+d
    hx, hy = np.meshgrid(np.arange(1 - detour, m + detour + 1), np.arange(-detour, n + detour + 1), indexing="ij")
    horizontal = sum(w * crossing_horizontal(tables, hx, hy, m, n, l) for l, w in enumerate(weights) if w) / normal
    return vertical, horizontal


# Route enumeration for --check-counts

def enumerate_routes(m, n, l):
    """Every route of reverse length l from (0, 0) to (m, n), as its list of unit lines"""
    routes = set()
    for moves, reverse in (("URD", "D"), ("URL", "L")):
        forward_x = m + (l if reverse == "L" else 0)
        forward_y = n + (l if reverse == "D" else 0)

        def walk(point, used, last, counts, path):
            if counts == (0, 0, 0):
                if point == (m, n):
                    routes.add(tuple(path))
                return
            for move in moves:
                index = moves.index(move)
                if counts[index] == 0:
                    continue
                if {last, move} in ({"U", "D"}, {"R", "L"}):
                    continue
                dx, dy = {"U": (0, 1), "D": (0, -1), "R": (1, 0), "L": (-1, 0)}[move]
                nxt = (point[0] + dx, point[1] + dy)
                if move in "UD":
                    line = ("V", point[0], max(point[1], nxt[1]))
                else:
                    line = ("H", max(point[0], nxt[0]), point[1])
                rest = list(counts)
                rest[index] -= 1
                walk(nxt, used, move, tuple(rest), path + [line])

        walk((0, 0), None, "", (forward_y if moves[0] == "U" else 0, forward_x, l), [])
    return routes


def check_counts(size, detour):
    tables = CountTables(size, size, detour)
    failures = 0
    cases = 0
    for m, n, l in itertools.product(range(size + 1), range(size + 1), range(detour + 1)):
        if m == 0 and n == 0:
            continue
        routes = enumerate_routes(m, n, l)
        cases += 1
        if len(routes) != total(m, n, l):
            print(f"  t_n({m}, {n}, {l}) = {total(m, n, l)}, enumeration {len(routes)}")
            failures += 1
        for x in range(-l - 1, m + l + 2):
            for y in range(-l - 1, n + l + 3):
                counted = sum(("V", x, y) in route for route in routes)
                formula = crossing_vertical(tables, np.array(x), np.array(y), m, n, l)
                if counted != round(float(formula)):
                    print(f"  n_v({x}, {y}, {m}, {n}, {l}) = {float(formula):.0f}, enumeration {counted}")
                    failures += 1
                counted = sum(("H", x, y) in route for route in routes)
                formula = crossing_horizontal(tables, np.array(x), np.array(y), m, n, l)
                if counted != round(float(formula)):
                    print(f"  n_h({x}, {y}, {m}, {n}, {l}) = {float(formula):.0f}, enumeration {counted}")
                    failures += 1
    print(f"route counts: {cases} boxes up to {size} x {size} bins, reverse length up to {detour}, "
          f"{failures} mismatches")
    return failures == 0


# LEF and DEF reading

def statements(text):
    """Split LEF or DEF text into statements, each a list of tokens, with comments removed"""
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        section = None
        macro = None
        pin = None
        layer = None
        for raw in lines:
            tokens = raw.split("#")[0].replace(";", " ").split()
            if not tokens:
                continue
            word = tokens[0]
            if section and section[0] == "other":
                if tokens[:2] == ["END", section[1]]:
                    section = None
            elif word == "LAYER" and section is None:
                section = ("layer", tokens[1])
                layers[tokens[1]] = {}
            elif section is None and word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                section = ("other", tokens[1])
            elif section is None and word in ("UNITS", "PROPERTYDEFINITIONS"):
                section = ("other", word)
            elif word == "MACRO":
                macro = {"size": None, "pins": {}, "obs": []}
                macros[tokens[1]] = macro
                section = ("macro", tokens[1])
            elif section and section[0] == "layer":
                if word == "END" and len(tokens) > 1 and tokens[1] == section[1]:
                    section = None
                elif word == "TYPE":
                    layers[section[1]]["type"] = tokens[1]
                elif word == "DIRECTION":
                    layers[section[1]]["direction"] = tokens[1]
                elif word == "PITCH" and "pitch" not in layers[section[1]]:
                    layers[section[1]]["pitch"] = [float(t) for t in tokens[1:3] if re.fullmatch(r"[\d.]+", t)]
            elif macro is not None:
                if word == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif word == "PIN":
                    pin = tokens[1]
                    macro["pins"][pin] = []
                elif word == "OBS":
                    pin = "OBS"
                elif word == "LAYER" and pin:
                    layer = tokens[1]
                elif word == "RECT" and pin:
                    rect = tuple(float(t) for t in tokens[1:5])
                    if pin == "OBS":
                        macro["obs"].append((layer, rect))
                    else:
                        macro["pins"][pin].append((layer, rect))
                elif word == "END" and len(tokens) > 1:
                    if tokens[1] == section[1]:
                        macro = None
                        section = None
                    elif tokens[1] == pin:
                        pin = None
                elif word == "END" and pin == "OBS":
                    pin = None
    return layers, macros


def orient_point(x, y, width, height, orient):
    """Macro point to placed offset, for a macro whose placed box starts at the DEF location"""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def orient_rect(rect, width, height, orient):
    x1, y1 = orient_point(rect[0], rect[1], width, height, orient)
    x2, y2 = orient_point(rect[2], rect[3], width, height, orient)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_def(path, macros):
    with open(path) as handle:
        # Close each section's END line, which carries no semicolon
        text = re.sub(r"^(\s*END\s+\w+)", r"\1 ;", handle.read(), flags=re.MULTILINE)
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": [], "stripes": []}
    section = None
    for tokens in statements(text):
        word = tokens[0]
        if section is None:
            if word == "UNITS":
                design["units"] = float(tokens[3])
            elif word == "DIEAREA":
                numbers = [float(t) for t in tokens if re.fullmatch(r"-?\d+(\.\d+)?", t)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = word
            continue
        if word == "END" and len(tokens) > 1 and tokens[1] == section:
            section = None
            continue
        if word != "-":
            continue
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            if master not in macros:
                raise InputError(f"component {name} has master {master}, which no LEF defines")
            location = None
            for k, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    location = (float(tokens[k + 2]), float(tokens[k + 3]), tokens[k + 5])
            design["components"][name] = (master, location)
        elif section == "PINS":
            name = tokens[1]
            rect = None
            location = None
            for k, token in enumerate(tokens):
                if token == "LAYER" and rect is None:
                    rect = [float(tokens[k + i]) for i in (3, 4, 7, 8)]
                elif token in ("PLACED", "FIXED", "COVER"):
                    location = (float(tokens[k + 2]), float(tokens[k + 3]))
            if location is not None:
                x, y = location
                if rect is not None:
                    x += (rect[0] + rect[2]) / 2
                    y += (rect[1] + rect[3]) / 2
                design["pins"][name] = (x, y)
            else:
                design["pins"][name] = None
        elif section == "NETS":
            name = tokens[1]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            members = []
            k = 2
            while k < len(tokens) and tokens[k] == "(":
                members.append((tokens[k + 1], tokens[k + 2]))
                k += 4
            design["nets"].append((name, use, members))
        elif section == "SPECIALNETS":
            read_stripes(tokens, design["stripes"])
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path} states no UNITS or no DIEAREA")
    return design


def read_stripes(tokens, stripes):
    """Straight wires of a special net as (layer, width, x1, y1, x2, y2) in DEF units"""
    k = 0
    while k < len(tokens):
        if tokens[k] in ("ROUTED", "NEW", "FIXED", "COVER") and k + 2 < len(tokens):
            layer = tokens[k + 1]
            width = float(tokens[k + 2])
            points = []
            j = k + 3
            while j < len(tokens) and tokens[j] not in ("NEW",):
                if tokens[j] == "(":
                    points.append((tokens[j + 1], tokens[j + 2]))
                    j += 4
                else:
                    j += 1
            if len(points) >= 2 and width > 0:
                x1, y1 = float(points[0][0]), float(points[0][1])
                x2 = x1 if points[1][0] == "*" else float(points[1][0])
                y2 = y1 if points[1][1] == "*" else float(points[1][1])
                stripes.append((layer, width, x1, y1, x2, y2))
            k = j
        else:
            k += 1


# Grid, capacities and terminals

class Grid:
    def __init__(self, die, units, bin_um):
        self.units = units
        self.x0, self.y0 = die[0] / units, die[1] / units
        self.bin = bin_um
        self.width = max(1, int(math.ceil((die[2] - die[0]) / units / bin_um - 1e-9)))
        self.height = max(1, int(math.ceil((die[3] - die[1]) / units / bin_um - 1e-9)))

    def index(self, x_um, y_um):
        i = int((x_um - self.x0) // self.bin)
        k = int((y_um - self.y0) // self.bin)
        return min(max(i, 0), self.width - 1), min(max(k, 0), self.height - 1)

    def cover(self, rect_um):
        """Share of every bin that a rectangle covers"""
        edges_x = self.x0 + self.bin * np.arange(self.width + 1)
        edges_y = self.y0 + self.bin * np.arange(self.height + 1)
        over_x = np.clip(np.minimum(edges_x[1:], rect_um[2]) - np.maximum(edges_x[:-1], rect_um[0]), 0, None)
        over_y = np.clip(np.minimum(edges_y[1:], rect_um[3]) - np.maximum(edges_y[:-1], rect_um[1]), 0, None)
        return np.outer(over_x, over_y) / (self.bin * self.bin)


def layer_range(layers, first, last):
    names = [name for name, layer in layers.items() if layer.get("type") == "ROUTING"]
    if first not in names or last not in names:
        raise InputError(f"routing layers {first} to {last} are not both in the technology LEF")
    return names[names.index(first):names.index(last) + 1]


def capacities(grid, design, layers, macros, routing):
    """Tracks per bin for each direction, after macro obstructions and supply stripes"""
    blocked = {name: np.zeros((grid.width, grid.height)) for name in routing}
    units = design["units"]
    block_cover = np.zeros((grid.width, grid.height))

    # Block tracks under macro obstructions
    for name, (master, location) in design["components"].items():
        lef = macros[master]
        if location is None or not (lef["obs"]):
            continue
        x, y, orient = location
        width, height = lef["size"]
        obstructed = set()
        for layer, rect in lef["obs"]:
            if layer not in blocked:
                continue
            placed = orient_rect(rect, width, height, orient)
            box = (x / units + placed[0], y / units + placed[1], x / units + placed[2], y / units + placed[3])
            blocked[layer] += grid.cover(box)
            obstructed.add(layer)
        if len(obstructed) == len(routing) - 1 or len(obstructed) == len(routing):
            block_cover += grid.cover((x / units, y / units, x / units + (width if orient in "N S FN FS".split() else height),
                                       y / units + (height if orient in "N S FN FS".split() else width)))

    # Block tracks under supply stripes, each taking its width plus one pitch
    for layer, width, x1, y1, x2, y2 in design["stripes"]:
        if layer not in blocked:
            continue
        pitch = track_pitch(layers[layer])
        half = (width / units + pitch) / 2
        box = (min(x1, x2) / units - half if x1 == x2 else min(x1, x2) / units,
               min(y1, y2) / units - half if y1 == y2 else min(y1, y2) / units,
               max(x1, x2) / units + half if x1 == x2 else max(x1, x2) / units,
               max(y1, y2) / units + half if y1 == y2 else max(y1, y2) / units)
        along = "VERTICAL" if x1 == x2 else "HORIZONTAL"
        if along == layers[layer]["direction"]:
            blocked[layer] += grid.cover(box)

    horizontal = np.zeros((grid.width, grid.height))
    vertical = np.zeros((grid.width, grid.height))
    for name in routing:
        tracks = grid.bin / track_pitch(layers[name]) * (1 - np.clip(blocked[name], 0, 1))
        if layers[name]["direction"] == "HORIZONTAL":
            horizontal += tracks
        else:
            vertical += tracks
    return horizontal, vertical, block_cover > 0.5


def track_pitch(layer):
    pitch = layer["pitch"]
    if len(pitch) == 2:
        return pitch[1] if layer["direction"] == "HORIZONTAL" else pitch[0]
    return pitch[0]


def terminals(design, macros, grid, skip):
    """Bins of every placed terminal of every signal net"""
    units = design["units"]
    nets = []
    unplaced = 0
    for name, use, members in design["nets"]:
        if use in ("POWER", "GROUND") or any(fnmatch.fnmatchcase(name, pattern) for pattern in skip):
            continue
        bins = set()
        for owner, pin in members:
            if owner == "PIN":
                if pin not in design["pins"]:
                    raise InputError(f"net {name} names port {pin}, which the DEF does not list")
                point = design["pins"][pin]
            else:
                if owner not in design["components"]:
                    raise InputError(f"net {name} names component {owner}, which the DEF does not list")
                point = component_pin(design["components"][owner], macros, pin, units)
            if point is None:
                unplaced += 1
                continue
            bins.add(grid.index(point[0] / units, point[1] / units))
        if len(bins) > 1:
            nets.append(sorted(bins))
    return nets, unplaced


def component_pin(component, macros, pin, units):
    master, location = component
    if location is None:
        return None
    x, y, orient = location
    lef = macros[master]
    width, height = lef["size"]
    shapes = lef["pins"].get(pin)
    # Place a pin of a small cell at the cell's centre and a macro pin at its first shape
    if shapes and max(width, height) > 5.0:
        rect = orient_rect(shapes[0][1], width, height, orient)
        return x + units * (rect[0] + rect[2]) / 2, y + units * (rect[1] + rect[3]) / 2
    cx, cy = orient_point(width / 2, height / 2, width, height, orient)
    return x + units * cx, y + units * cy


def spanning_tree(points):
    """Two-pin connections of a net by Prim's minimum spanning tree under the Manhattan distance"""
    xy = np.array(points)
    count = len(xy)
    inside = np.zeros(count, bool)
    inside[0] = True
    best = np.abs(xy - xy[0]).sum(axis=1).astype(float)
    parent = np.zeros(count, int)
    best[0] = np.inf
    pairs = []
    for _ in range(count - 1):
        nxt = int(np.argmin(best))
        pairs.append((points[parent[nxt]], points[nxt]))
        inside[nxt] = True
        best[nxt] = np.inf
        distance = np.abs(xy - xy[nxt]).sum(axis=1)
        closer = (~inside) & (distance < best)
        best[closer] = distance[closer]
        parent[closer] = nxt
    return pairs


def demand(grid, nets, detour, share):
    """Sum of section 3.3's densities of all two-pin connections on the grid's unit lines"""
    tables = CountTables(grid.width, grid.height, detour)
    pad = detour + 1
    # vertical[i, k] is the line between bins (i, k-1) and (i, k); horizontal[i, k] between (i-1, k) and (i, k)
    vertical = np.zeros((grid.width + 2 * pad, grid.height + 1 + 2 * pad))
    horizontal = np.zeros((grid.width + 1 + 2 * pad, grid.height + 2 * pad))
    connections = 0
    for bins in nets:
        for (x1, y1), (x2, y2) in spanning_tree(bins):
            if x1 > x2:
                x1, y1, x2, y2 = x2, y2, x1, y1
            m = x2 - x1
            n = abs(y2 - y1)
            local_vertical, local_horizontal = density(tables, m, n, detour, share)
            connections += 1
            if y2 >= y1:
                vertical[x1 - detour + pad:x2 + detour + 1 + pad, y1 + 1 - detour + pad:y1 + n + detour + 1 + pad] += \
                    local_vertical
                horizontal[x1 + 1 - detour + pad:x2 + detour + 1 + pad, y1 - detour + pad:y1 + n + detour + 1 + pad] += \
                    local_horizontal
            else:
                # Mirror the frame: local row y is global row y1 - y
                vertical[x1 - detour + pad:x2 + detour + 1 + pad, y1 - n - detour + 1 + pad:y1 + detour + 1 + pad] += \
                    local_vertical[:, ::-1]
                horizontal[x1 + 1 - detour + pad:x2 + detour + 1 + pad, y1 - n - detour + pad:y1 + detour + 1 + pad] += \
                    local_horizontal[:, ::-1]
    # Drop lines on and beyond the die edge, where routes that leave the die would run
    vertical = vertical[pad:pad + grid.width, pad:pad + grid.height + 1]
    horizontal = horizontal[pad:pad + grid.width + 1, pad:pad + grid.height]
    vertical[:, [0, -1]] = 0
    horizontal[[0, -1], :] = 0
    return vertical, horizontal, connections


# Figures and picture

def bin_ratios(vertical, horizontal, capacity_h, capacity_v):
    """Demand over capacity of each unit line, and each bin's worst line in each direction"""
    # A line with less than half a track is closed: demand on it shows as an infinite ratio
    line_cap_v = np.zeros_like(vertical)
    line_cap_v[:, 1:-1] = np.minimum(capacity_v[:, :-1], capacity_v[:, 1:])
    line_cap_v[line_cap_v < 0.5] = 0.0
    line_cap_h = np.zeros_like(horizontal)
    line_cap_h[1:-1, :] = np.minimum(capacity_h[:-1, :], capacity_h[1:, :])
    line_cap_h[line_cap_h < 0.5] = 0.0
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio_v = np.where(vertical > 0, vertical / line_cap_v, 0.0)
        ratio_h = np.where(horizontal > 0, horizontal / line_cap_h, 0.0)
    bin_v = np.maximum(ratio_v[:, :-1], ratio_v[:, 1:])
    bin_h = np.maximum(ratio_h[:-1, :], ratio_h[1:, :])
    overflow = np.clip(vertical - line_cap_v, 0, None).sum() + np.clip(horizontal - line_cap_h, 0, None).sum()
    return bin_v, bin_h, float(overflow)


def colour(ratio):
    if not np.isfinite(ratio):
        return (150, 0, 150)
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 150, 80)), (0.8, (240, 220, 40)), (1.0, (240, 120, 20)),
             (1.5, (180, 0, 0))]
    if ratio >= stops[-1][0]:
        return stops[-1][1]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, ratios, scale):
    """Map of bin ratios, north up, purple where demand meets a closed direction"""
    width, height = ratios.shape
    rows = []
    for k in reversed(range(height)):
        line = bytearray()
        for i in range(width):
            line += bytes(colour(ratios[i, k])) * scale
        rows.extend([b"\x00" + bytes(line)] * scale)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
                     + chunk(b"IEND", b""))


def summarize(grid, bin_v, bin_h, over_block, vertical, horizontal, capacity_h, capacity_v, overflow, worst_count):
    ratios = np.maximum(bin_v, bin_h)
    finite = np.where(np.isfinite(ratios), ratios, 0.0)
    open_bins = ~over_block
    closed_h = (capacity_h[:-1, :] < 0.5) | (capacity_h[1:, :] < 0.5)
    closed_v = (capacity_v[:, :-1] < 0.5) | (capacity_v[:, 1:] < 0.5)
    closed_demand = float(horizontal[1:-1, :][closed_h].sum() + vertical[:, 1:-1][closed_v].sum())
    # Rank the bins outside blocks, whose capacity the router can use
    order = np.argsort(np.where(open_bins, finite, -1.0), axis=None)[::-1][:worst_count]
    worst = []
    for flat in order:
        i, k = np.unravel_index(flat, ratios.shape)
        direction = "horizontal" if bin_h[i, k] >= bin_v[i, k] else "vertical"
        worst.append({"x_um": round(grid.x0 + (i + 0.5) * grid.bin, 2), "y_um": round(grid.y0 + (k + 0.5) * grid.bin, 2),
                      "ratio": round(float(finite[i, k]), 3), "direction": direction,
                      "capacity_tracks": round(float(capacity_h[i, k] if direction == "horizontal"
                                                     else capacity_v[i, k]), 1)})
    return {
        "bins": [grid.width, grid.height], "bin_um": grid.bin,
        "share_over_100_pct": round(100.0 * float((ratios > 1).mean()), 2),
        "share_over_100_open_pct": round(100.0 * float((ratios[open_bins] > 1).mean()), 2) if open_bins.any() else 0.0,
        "worst_open_ratio": round(float(finite[open_bins].max()), 3) if open_bins.any() else 0.0,
        "overflow_tracks": round(overflow, 1),
        "demand_on_closed_lines": round(closed_demand, 1),
        "total_demand": round(float(vertical.sum() + horizontal.sum()), 1),
        "worst_bins": worst,
    }


def main():
    parser = argparse.ArgumentParser(description="probabilistic congestion estimate of a placed DEF")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--layers", default="M2-M7", help="routing layers, first-last")
    parser.add_argument("--bin-um", type=float, default=5.4)
    parser.add_argument("--detour", type=int, default=2, help="largest total reverse length d, in bins")
    parser.add_argument("--detour-share", type=float, default=0.2,
                        help="weight of each further unit of reverse length against the routes before it")
    parser.add_argument("--skip-net", action="append", default=[], help="net name pattern to leave out")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--json")
    parser.add_argument("--png")
    parser.add_argument("--png-scale", type=int, default=4)
    parser.add_argument("--expect", help="JSON of figures that the summary must match, for the test case")
    parser.add_argument("--check-counts", type=int, metavar="SIZE",
                        help="compare the route counts with an enumeration on boxes up to SIZE bins")
    args = parser.parse_args()

    if args.check_counts is not None:
        return 0 if check_counts(args.check_counts, args.detour) else 1
    if not args.def_path or not args.lef:
        parser.error("--def and --lef are needed")

    try:
        # Read the layout
        layers, macros = read_lef(args.lef)
        design = read_def(args.def_path, macros)
        first, last = args.layers.split("-")
        routing = layer_range(layers, first, last)
        grid = Grid(design["die"], design["units"], args.bin_um)
        print(f"read {args.def_path}: {len(design['components'])} components, {len(design['nets'])} nets, "
              f"grid {grid.width} x {grid.height} bins of {grid.bin} um", flush=True)

        # Find capacities and terminals
        capacity_h, capacity_v, over_block = capacities(grid, design, layers, macros, routing)
        nets, unplaced = terminals(design, macros, grid, args.skip_net)
        if not nets:
            raise InputError("no net has placed terminals in two bins")
        print(f"{len(nets)} nets span two or more bins, {unplaced} terminals unplaced; "
              f"layers {', '.join(routing)}", flush=True)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # Sum the densities
    vertical, horizontal, connections = demand(grid, nets, args.detour, args.detour_share)
    bin_v, bin_h, overflow = bin_ratios(vertical, horizontal, capacity_h, capacity_v)
    summary = summarize(grid, bin_v, bin_h, over_block, vertical, horizontal, capacity_h, capacity_v, overflow,
                        args.worst)
    summary.update({"def": args.def_path, "connections": connections, "detour": args.detour,
                    "detour_share": args.detour_share, "layers": routing})

    # Report
    print(f"{connections} two-pin connections, reverse length up to {args.detour} bins")
    print(f"bins over 100%: {summary['share_over_100_pct']}% of the die, "
          f"{summary['share_over_100_open_pct']}% of the bins outside blocks")
    print(f"worst bin outside blocks: {summary['worst_open_ratio']:.0%}; overflow {summary['overflow_tracks']} tracks, "
          f"{summary['demand_on_closed_lines']} of {summary['total_demand']} tracks of demand on closed lines")
    print("worst bins outside blocks:")
    for spot in summary["worst_bins"]:
        print(f"  ({spot['x_um']:8.2f}, {spot['y_um']:8.2f}) um  {spot['ratio']:7.1%}  {spot['direction']:10s} "
              f"{spot['capacity_tracks']:6.1f} tracks")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
        print(f"wrote {args.json}")
    if args.png:
        write_png(args.png, np.maximum(bin_v, bin_h), args.png_scale)
        print(f"wrote {args.png}")
    if args.expect:
        return 0 if matches_expected(summary, args.expect) else 1
    return 0


def matches_expected(summary, path):
    with open(path) as handle:
        expected = json.load(handle)
    good = True
    for key, value in expected.items():
        found = summary.get(key)
        same = found is not None and abs(found - value) <= 0.01 * max(1.0, abs(value))
        print(f"{'match' if same else 'MISMATCH':8s} {key}: expected {value}, found {found}")
        good = good and same
    return good


if __name__ == "__main__":
    sys.exit(main())
