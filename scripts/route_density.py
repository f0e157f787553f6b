#!/usr/bin/env python3
# ============================================================================
# route_density.py  Guide congestion and cell density at global route
# ============================================================================

import argparse
import os
import re
import struct
import sys
import time
import zlib
from array import array

import numpy as np

from check_floorplan import core_box, macro_boxes, read_def, read_lef, row_height, section, statements

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
THRESHOLDS = [0.80, 0.90, 1.00]
EXCLUDED_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
DENSITY_BIN_UM = 5.0
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeregfile_64x64.lef"]


class InputError(RuntimeError):
    pass


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

def parse_adjust(values):
    adjust = {}
    for value in values:
        for item in value.split(","):
            match = re.fullmatch(r"\s*(\w+)\s*=\s*([0-9.]+)\s*", item)
            if match is None:
                raise InputError("cannot read adjustment %r (want LAYER=FRACTION)" % item)
            fraction = float(match.group(2))
            if not 0.0 <= fraction < 1.0:
                raise InputError("adjustment of %s is %s, outside 0 to 1" % (match.group(1), match.group(2)))
            adjust[match.group(1)] = fraction
    missing = [layer for layer in LAYERS if layer not in adjust]
    if missing:
        raise InputError("no adjustment given for %s" % " ".join(missing))
    return adjust


def parse_regions(values, units):
    regions = []
    for value in values:
        match = re.fullmatch(r"(\w+)=([-0-9.]+),([-0-9.]+),([-0-9.]+),([-0-9.]+)", value.strip())
        if match is None:
            raise InputError("cannot read region %r (want NAME=X0,Y0,X1,Y1 in um)" % value)
        x0, y0, x1, y1 = (round(float(number) * units) for number in match.groups()[1:])
        if x1 <= x0 or y1 <= y0:
            raise InputError("region %s is empty" % match.group(1))
        regions.append((match.group(1), (x0, y0, x1, y1)))
    return regions


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        name = None
        routing = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and name is None:
                    name, routing = words[1], False
                elif name is not None and words[0] == "TYPE":
                    routing = words[1] == "ROUTING"
                elif name is not None and words[0] == "DIRECTION" and routing:
                    if words[1] not in ("HORIZONTAL", "VERTICAL"):
                        raise InputError("%s: layer %s has direction %s" % (path, name, words[1]))
                    directions[name] = words[1][0]
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    if not directions:
        raise InputError("no routing layer with a DIRECTION in %s" % " ".join(paths))
    return directions


# ----------------------------------------------------------------------------
# DEF grid, tracks and halos
# ----------------------------------------------------------------------------

def read_grid(path, macros):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)

    tracks = {}
    for line in re.findall(r"^\s*TRACKS\b.*$", text, re.M):
        match = re.fullmatch(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                             r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+?)\s*;\s*", line)
        if match is None:
            raise InputError("unparsed DEF line: " + line.strip())
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        for layer in match.group(5).split():
            tracks.setdefault((layer, axis), set()).update(range(start, start + count * step, step))

    gcell_lines = {"X": set(), "Y": set()}
    for line in re.findall(r"^\s*GCELLGRID\b.*$", text, re.M):
        match = re.fullmatch(r"\s*GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s*;\s*", line)
        if match is None:
            raise InputError("unparsed DEF line: " + line.strip())
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        gcell_lines[axis].update(range(start, start + count * step, step) if step else [start])

    halos = {}
    for statement in statements(section(text, "COMPONENTS")):
        if "HALO" not in statement:
            continue
        match = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if match is None:
            raise InputError("unparsed halo: " + statement[:100])
        name = statement.split()[1]
        if name in macros:
            halos[name] = tuple(int(value) for value in match.groups())
    return (design.group(1) if design else "design"), tracks, gcell_lines, halos


def gcell_edges(gcell_lines, die, guide_sides):
    """Edges of the gcells in x and y, and where the pitch was found."""
    x0, y0, x1, y1 = die
    if gcell_lines["X"] and gcell_lines["Y"]:
        source = "DEF GCELLGRID"
        xs = sorted({value for value in gcell_lines["X"] if x0 <= value <= x1} | {x0, x1})
        ys = sorted({value for value in gcell_lines["Y"] if y0 <= value <= y1} | {y0, y1})
    else:
        source = "smallest guide box side, no GCELLGRID in the DEF"
        pitch = int(guide_sides.min())
        if pitch <= 0:
            raise InputError("guide boxes give no gcell size")
        # The last gcell takes the remainder, as the router's own grid does
        xs = [x0 + index * pitch for index in range(max(1, (x1 - x0) // pitch))] + [x1]
        ys = [y0 + index * pitch for index in range(max(1, (y1 - y0) // pitch))] + [y1]
    return np.array(xs, dtype=np.int64), np.array(ys, dtype=np.int64), source


# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

def read_guides(path, layer_names):
    layer_index = {name.encode(): index for index, name in enumerate(layer_names)}
    nets = {}
    net_column = array("i")
    layer_column = array("b")
    coords = array("q")
    state = "name"
    net = None
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if state == "box":
                if len(words) == 5:
                    layer = layer_index.get(words[4])
                    if layer is None:
                        raise InputError("%s:%d: layer %s is not a routing layer of the LEF"
                                         % (path, number, words[4].decode(errors="replace")))
                    try:
                        box = [int(word) for word in words[:4]]
                    except ValueError:
                        raise InputError("%s:%d: unparsed guide box: %s" % (path, number, line.decode(errors="replace").strip()))
                    if box[2] <= box[0] or box[3] <= box[1]:
                        raise InputError("%s:%d: empty guide box" % (path, number))
                    coords.extend(box)
                    layer_column.append(layer)
                    net_column.append(net)
                elif words == [b")"]:
                    state = "name"
                else:
                    raise InputError("%s:%d: unparsed guide line: %s" % (path, number, line.decode(errors="replace").strip()))
            elif state == "name":
                if not words:
                    continue
                if len(words) != 1 or words[0] in (b"(", b")"):
                    raise InputError("%s:%d: expected a net name: %s" % (path, number, line.decode(errors="replace").strip()))
                net = nets.setdefault(words[0], len(nets))
                state = "open"
            else:
                if words != [b"("]:
                    raise InputError("%s:%d: expected '(' after net %s" % (path, number, list(nets)[net].decode()))
                state = "box"
    if state != "name":
        raise InputError("%s ends inside the guides of net %s (truncated?)" % (path, list(nets)[net].decode()))
    if not layer_column:
        raise InputError("%s holds no guide boxes" % path)
    coords = np.frombuffer(coords, dtype=np.int64).reshape(-1, 4)
    names = [name.decode(errors="replace") for name in nets]
    return names, np.frombuffer(net_column, dtype=np.int32), np.frombuffer(layer_column, dtype=np.int8), coords


def grid_index(edges, values, path, axis):
    index = np.searchsorted(edges, values)
    bad = (index >= len(edges)) | (edges[np.minimum(index, len(edges) - 1)] != values)
    if bad.any():
        raise InputError("%s: guide %s %d is off the gcell grid" % (path, axis, values[bad.argmax()]))
    return index


def demand_map(nets, layers, coords, xs, ys, table_layers, path):
    """Distinct nets per gcell on each table layer, from the guide boxes."""
    ix0 = grid_index(xs, coords[:, 0], path, "x")
    iy0 = grid_index(ys, coords[:, 1], path, "y")
    ix1 = grid_index(xs, coords[:, 2], path, "x")
    iy1 = grid_index(ys, coords[:, 3], path, "y")
    width_count = ix1 - ix0
    height_count = iy1 - iy0

    # Expand every box to its gcells
    counts = width_count * height_count
    box = np.repeat(np.arange(len(counts)), counts)
    offset = np.arange(len(box)) - np.repeat(np.cumsum(counts) - counts, counts)
    gx = ix0[box] + offset % width_count[box]
    gy = iy0[box] + offset // width_count[box]

    # One count per net, layer and gcell, however many boxes overlap there
    columns, rows = len(xs) - 1, len(ys) - 1
    cell = gy * columns + gx
    key = (nets[box].astype(np.int64) * len(table_layers) + layers[box]) * (rows * columns) + cell
    key = np.unique(key)
    layer = (key // (rows * columns)) % len(table_layers)
    cell = key % (rows * columns)
    demand = np.bincount(layer * (rows * columns) + cell, minlength=len(table_layers) * rows * columns)
    return demand.reshape(len(table_layers), rows, columns).astype(np.float64)


def capacity_map(tracks, directions, adjust, xs, ys):
    capacity = []
    track_counts = []
    for layer in LAYERS:
        axis = "Y" if directions[layer] == "H" else "X"
        positions = np.array(sorted(tracks.get((layer, axis), ())), dtype=np.int64)
        if not len(positions):
            raise InputError("the DEF has no TRACKS %s for %s" % (axis, layer))
        edges = ys if axis == "Y" else xs
        per_gcell = np.histogram(positions, bins=edges)[0].astype(np.float64) * (1.0 - adjust[layer])
        if axis == "Y":
            capacity.append(np.repeat(per_gcell[:, None], len(xs) - 1, axis=1))
        else:
            capacity.append(np.repeat(per_gcell[None, :], len(ys) - 1, axis=0))
        track_counts.append(len(positions))
    return np.array(capacity), track_counts


def usage(demand, capacity):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(capacity > 0, demand / capacity, np.where(demand > 0, np.inf, 0.0))
    return ratio


# ----------------------------------------------------------------------------
# Cell density
# ----------------------------------------------------------------------------

def cell_boxes(layout, masters):
    boxes = []
    excluded = 0
    units = layout["units"]
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise InputError("master %s of %s is not in the LEF" % (component["master"], name))
        if master["class"].startswith("BLOCK"):
            continue
        if component["master"].startswith(EXCLUDED_PREFIXES):
            excluded += 1
            continue
        if component["status"] == "UNPLACED":
            raise InputError("cell %s is not placed" % name)
        width, height = (round(value * units) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    if not boxes:
        raise InputError("the DEF holds no standard cells")
    return np.array(boxes, dtype=np.int64), excluded


def free_rows(layout, obstacles, xs_extra, ys_extra):
    """Row area not under an obstacle, on a grid compressed to all edges."""
    height = row_height(layout)
    rows = []
    for x, y, count_x, count_y, step_x, _ in layout["rows"]:
        if count_y != 1 or height <= 0:
            raise InputError("row at (%d %d) is not one site high" % (x, y))
        rows.append((x, y, x + count_x * step_x, y + height))
    rects = rows + obstacles
    xs = np.unique(np.concatenate([[rect[0] for rect in rects], [rect[2] for rect in rects], xs_extra]))
    ys = np.unique(np.concatenate([[rect[1] for rect in rects], [rect[3] for rect in rects], ys_extra]))

    def covered(boxes):
        mask = np.zeros((len(ys) - 1, len(xs) - 1), dtype=bool)
        for x0, y0, x1, y1 in boxes:
            mask[np.searchsorted(ys, y0):np.searchsorted(ys, y1), np.searchsorted(xs, x0):np.searchsorted(xs, x1)] = True
        return mask

    free = covered(rows) & ~covered(obstacles)
    area = np.outer(np.diff(ys), np.diff(xs)).astype(np.float64) * free
    return xs, ys, area


def area_in(xs, ys, area, box):
    x0, y0, x1, y1 = box
    return area[np.searchsorted(ys, y0):np.searchsorted(ys, y1), np.searchsorted(xs, x0):np.searchsorted(xs, x1)].sum()


def cells_in(cells, box):
    x0, y0, x1, y1 = box
    width = np.clip(np.minimum(cells[:, 2], x1) - np.maximum(cells[:, 0], x0), 0, None)
    height = np.clip(np.minimum(cells[:, 3], y1) - np.maximum(cells[:, 1], y0), 0, None)
    return float((width * height).sum())


def binned_cells(cells, bin_xs, bin_ys):
    """Cell area per bin, each cell split where it crosses a bin edge."""
    total = np.zeros((len(bin_ys) - 1, len(bin_xs) - 1))
    column0 = np.clip(np.searchsorted(bin_xs, cells[:, 0], side="right") - 1, 0, len(bin_xs) - 2)
    row0 = np.clip(np.searchsorted(bin_ys, cells[:, 1], side="right") - 1, 0, len(bin_ys) - 2)
    column1 = np.clip(np.searchsorted(bin_xs, cells[:, 2], side="left") - 1, 0, len(bin_xs) - 2)
    row1 = np.clip(np.searchsorted(bin_ys, cells[:, 3], side="left") - 1, 0, len(bin_ys) - 2)
    for dy in range(int((row1 - row0).max()) + 1):
        for dx in range(int((column1 - column0).max()) + 1):
            column = np.minimum(column0 + dx, len(bin_xs) - 2)
            row = np.minimum(row0 + dy, len(bin_ys) - 2)
            take = (column0 + dx <= column1) & (row0 + dy <= row1)
            width = np.minimum(cells[:, 2], bin_xs[column + 1]) - np.maximum(cells[:, 0], bin_xs[column])
            height = np.minimum(cells[:, 3], bin_ys[row + 1]) - np.maximum(cells[:, 1], bin_ys[row])
            share = np.where(take, np.clip(width, 0, None) * np.clip(height, 0, None), 0)
            np.add.at(total, (row, column), share)
    return total


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    ">": "01000 00100 00010 00001 00010 00100 01000",
}
GLYPH_BITS = {char: np.array([[bit == "1" for bit in row] for row in rows.split()]) for char, rows in GLYPHS.items()}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_DATA = (200, 200, 200)
MACRO_LINE = (255, 255, 255)

# Ramp stops as (fraction, colour); values past the last stop take its colour
CONGESTION_RAMP = [(0.0, (20, 30, 100)), (0.5, (30, 150, 90)), (0.8, (240, 220, 40)),
                   (0.9, (245, 140, 30)), (1.0, (215, 25, 25)), (1.2, (150, 0, 150))]
DENSITY_RAMP = [(0.0, (20, 30, 100)), (0.4, (30, 150, 90)), (0.7, (240, 220, 40)),
                (0.85, (245, 140, 30)), (1.0, (215, 25, 25))]


def text_width(text, scale):
    return len(text) * 6 * scale


def draw_text(image, x, y, text, scale=2, colour=BLACK):
    for char in text.upper():
        bits = GLYPH_BITS.get(char, GLYPH_BITS[" "])
        block = np.kron(bits, np.ones((scale, scale), dtype=bool))
        region = image[y:y + block.shape[0], x:x + block.shape[1]]
        region[block[:region.shape[0], :region.shape[1]]] = colour
        x += 6 * scale


def colour_ramp(values, ramp):
    stops = np.array([stop for stop, _ in ramp])
    colours = np.array([colour for _, colour in ramp], dtype=np.float64)
    clipped = np.clip(np.nan_to_num(values, posinf=stops[-1]), stops[0], stops[-1])
    channels = [np.interp(clipped, stops, colours[:, channel]) for channel in range(3)]
    image = np.stack(channels, axis=-1).astype(np.uint8)
    image[np.isnan(values)] = NO_DATA
    return image


def draw_map(image, left, top, values, xs, ys, scale, ramp, outlines):
    """Paints a map whose cells have edges xs and ys in DEF units, north up."""
    width = int(round((xs[-1] - xs[0]) * scale))
    height = int(round((ys[-1] - ys[0]) * scale))
    centre_x = xs[0] + (np.arange(width) + 0.5) / scale
    centre_y = ys[-1] - (np.arange(height) + 0.5) / scale
    column = np.clip(np.searchsorted(xs, centre_x, side="right") - 1, 0, len(xs) - 2)
    row = np.clip(np.searchsorted(ys, centre_y, side="right") - 1, 0, len(ys) - 2)
    image[top:top + height, left:left + width] = colour_ramp(values, ramp)[row[:, None], column[None, :]]
    for x0, y0, x1, y1 in outlines:
        px0 = left + int(round((x0 - xs[0]) * scale))
        px1 = left + int(round((x1 - xs[0]) * scale)) - 1
        py0 = top + int(round((ys[-1] - y1) * scale))
        py1 = top + int(round((ys[-1] - y0) * scale)) - 1
        image[py0:py1 + 1, [px0, px1]] = MACRO_LINE
        image[[py0, py1], px0:px1 + 1] = MACRO_LINE
    image[top - 1:top + height + 1, [left - 1, left + width]] = BLACK
    image[[top - 1, top + height], left - 1:left + width + 1] = BLACK
    return width, height


def draw_legend(image, left, top, ramp, ticks, label):
    width, height = 420, 16
    low, high = ramp[0][0], ramp[-1][0]
    values = low + (np.arange(width) + 0.5) / width * (high - low)
    image[top:top + height, left:left + width] = colour_ramp(values, ramp)[None, :, :]
    image[top - 1:top + height + 1, [left - 1, left + width]] = BLACK
    image[[top - 1, top + height], left - 1:left + width + 1] = BLACK
    for tick in ticks:
        x = left + int(round((tick - low) / (high - low) * (width - 1)))
        image[top + height:top + height + 5, x] = BLACK
        text = "%d%%" % round(100 * tick)
        draw_text(image, max(0, x - text_width(text, 1) // 2), top + height + 7, text, 1)
    draw_text(image, left + width + 16, top + 1, label, 2)


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def congestion_picture(path, title, panels, xs, ys, macros, ramp):
    scale = 680.0 / (xs[-1] - xs[0])
    panel_width = int(round((xs[-1] - xs[0]) * scale))
    panel_height = int(round((ys[-1] - ys[0]) * scale))
    margin, gap = 24, 30
    image = np.full((margin + 40 + 24 + panel_height + 90, 2 * margin + len(panels) * panel_width + (len(panels) - 1) * gap, 3),
                    255, dtype=np.uint8)
    draw_text(image, margin, margin, title, 2)
    top = margin + 40 + 24
    for index, (caption, values) in enumerate(panels):
        left = margin + index * (panel_width + gap)
        draw_text(image, left, top - 22, caption, 2)
        draw_map(image, left, top, values, xs, ys, scale, ramp, macros)
    draw_legend(image, margin, top + panel_height + 30, ramp,
                [stop for stop, _ in ramp], "DEMAND / CAPACITY, MACROS IN WHITE, GREY NO TRACKS")
    write_png(path, image)


def density_picture(path, title, values, xs, ys, macros, ramp):
    scale = 680.0 / (xs[-1] - xs[0])
    panel_height = int(round((ys[-1] - ys[0]) * scale))
    margin = 24
    image = np.full((margin + 40 + panel_height + 90, 2 * margin + 680 + 400, 3), 255, dtype=np.uint8)
    draw_text(image, margin, margin, title, 2)
    top = margin + 40
    draw_map(image, margin, top, values, xs, ys, scale, ramp, macros)
    draw_legend(image, margin, top + panel_height + 30, ramp, [stop for stop, _ in ramp],
                "CELL AREA / FREE ROW AREA")
    draw_text(image, margin + 680 + 20, top, "GREY: NO FREE ROWS", 2)
    draw_text(image, margin + 680 + 20, top + 24, "WHITE: MACRO OUTLINES", 2)
    write_png(path, image)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--adjust", action="append", required=True)
    parser.add_argument("--region", action="append", default=[])
    parser.add_argument("--out-prefix", required=True)
    options = parser.parse_args()

    # A failed run must leave no earlier report that looks current
    outputs = [options.out_prefix + suffix for suffix in (".txt", "_congestion.png", "_density.png")]
    for output in outputs:
        if os.path.exists(output):
            os.remove(output)

    for path in [options.def_file, options.guide] + options.lef:
        if not os.path.isfile(path):
            raise InputError("no such file: %s" % path)
    adjust = parse_adjust(options.adjust)
    directions = read_directions(options.lef)
    for layer in LAYERS:
        if layer not in directions:
            raise InputError("layer %s has no direction in the LEF" % layer)

    # Cells and macros from the platform when no LEF given defines them
    lefs = list(options.lef)
    masters = read_lef(lefs)
    if not masters:
        lefs += [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
        for path in lefs:
            if not os.path.isfile(path):
                raise InputError("no such file: %s" % path)
        masters = read_lef(lefs)

    # Layout
    layout = read_def(options.def_file)
    units = layout["units"]
    macros = macro_boxes(layout, masters, units)
    design, tracks, gcell_lines, halos = read_grid(options.def_file, macros)
    regions = parse_regions(options.region, units)

    # Guides on the gcell grid
    layer_names = sorted(directions)
    net_names, nets, guide_layers, coords = read_guides(options.guide, layer_names)
    sides = np.minimum(coords[:, 2] - coords[:, 0], coords[:, 3] - coords[:, 1])
    xs, ys, grid_source = gcell_edges(gcell_lines, layout["die"], sides)
    table_index = np.array([LAYERS.index(name) if name in LAYERS else -1 for name in layer_names])
    on_table = table_index[guide_layers] >= 0
    if not on_table.any():
        raise InputError("%s holds no guide on %s to %s" % (options.guide, LAYERS[0], LAYERS[-1]))
    demand = demand_map(nets[on_table], table_index[guide_layers[on_table]], coords[on_table], xs, ys,
                        LAYERS, options.guide)
    capacity, track_counts = capacity_map(tracks, directions, adjust, xs, ys)
    ratio = usage(demand, capacity)
    other_layers = np.bincount(guide_layers[~on_table], minlength=len(layer_names))

    # Guide and DEF from one run name the same nets
    guided = set(net_names)
    foreign = len(guided - set(layout["nets"]))
    unguided = sum(1 for name, terms in layout["nets"].items() if len(terms) > 1 and name not in guided)

    # Density
    cells, excluded = cell_boxes(layout, masters)
    obstacles = []
    for name, (x0, y0, x1, y1, _) in macros.items():
        left, bottom, right, top = halos.get(name, (0, 0, 0, 0))
        obstacles.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    hard = [box for box, soft in layout["blockages"] if not soft]
    soft_count = len(layout["blockages"]) - len(hard)
    obstacles += hard
    core = core_box(layout)
    bins_x = max(1, int(round((core[2] - core[0]) / units / DENSITY_BIN_UM)))
    bins_y = max(1, int(round((core[3] - core[1]) / units / DENSITY_BIN_UM)))
    bin_xs = np.round(np.linspace(core[0], core[2], bins_x + 1)).astype(np.int64)
    bin_ys = np.round(np.linspace(core[1], core[3], bins_y + 1)).astype(np.int64)
    region_edges_x = [box[0] for _, box in regions] + [box[2] for _, box in regions]
    region_edges_y = [box[1] for _, box in regions] + [box[3] for _, box in regions]
    free_xs, free_ys, free_area = free_rows(layout, obstacles, np.concatenate([bin_xs, region_edges_x]).astype(np.int64),
                                            np.concatenate([bin_ys, region_edges_y]).astype(np.int64))
    cell_bins = binned_cells(cells, bin_xs, bin_ys)
    free_bins = np.zeros_like(cell_bins)
    column = np.searchsorted(bin_xs, free_xs[:-1], side="right") - 1
    row = np.searchsorted(bin_ys, free_ys[:-1], side="right") - 1
    inside = (row[:, None] >= 0) & (row[:, None] < bins_y) & (column[None, :] >= 0) & (column[None, :] < bins_x)
    rows_grid, columns_grid = np.broadcast_arrays(row[:, None], column[None, :])
    np.add.at(free_bins, (rows_grid[inside], columns_grid[inside]), free_area[inside])
    # Bins with under 1% free row area are drawn grey, as a sliver beside a
    # halo gives a density that means nothing
    with np.errstate(divide="ignore", invalid="ignore"):
        density = np.where(free_bins > 0.01 * (bin_xs[1] - bin_xs[0]) * (bin_ys[1] - bin_ys[0]),
                           cell_bins / free_bins, np.nan)

    # Report
    um2 = units * units
    lines = []
    lines.append("Routing demand and cell density of %s" % design)
    lines.append("DEF    %s" % options.def_file)
    lines.append("guide  %s (%d nets, %d boxes)" % (options.guide, len(net_names), len(coords)))
    lines.append("LEF    %s" % " ".join(os.path.basename(path) for path in lefs))
    lines.append("gcells %d x %d, pitch %s x %s um, from the %s" % (
        len(xs) - 1, len(ys) - 1, pitch_text(xs, units), pitch_text(ys, units), grid_source))
    if foreign or unguided:
        lines.append("note   %d guide nets are not in the DEF and %d DEF nets of two or more pins have no guide," % (
            foreign, unguided))
        lines.append("       so the guide and the DEF may come from different steps")
    lines.append("")
    lines.append("1. Routing demand against capacity by layer")
    lines.append("")
    lines.append("Demand is an estimate from the router's guides, not the router's own usage figures. It counts")
    lines.append("the distinct nets whose guide on a layer covers a gcell, via stacks at pins included. Capacity")
    lines.append("is the layer's preferred-direction tracks crossing the gcell times (1 - adjustment), with no")
    lines.append("deduction for macro obstructions, supply straps or routing blockages.")
    lines.append("")
    header = "%-6s %-4s %7s %7s %8s %11s %10s %8s %7s %7s %7s" % (
        "layer", "dir", "tracks", "adjust", "gcells", "capacity", "demand", "peak %", ">80%", ">90%", ">100%")
    lines.append(header)
    lines.append("-" * len(header))
    for index, layer in enumerate(LAYERS):
        layer_ratio = ratio[index]
        lines.append("%-6s %-4s %7d %7.2f %8d %11.0f %10.0f %8s %7d %7d %7d" % (
            layer, directions[layer], track_counts[index], adjust[layer], layer_ratio.size, capacity[index].sum(),
            demand[index].sum(), peak_text(layer_ratio),
            *[int((layer_ratio > threshold).sum()) for threshold in THRESHOLDS]))
    lines.append("")
    panels = []
    for direction, caption in (("H", "horizontal"), ("V", "vertical")):
        chosen = [index for index, layer in enumerate(LAYERS) if directions[layer] == direction]
        summed = usage(demand[chosen].sum(axis=0), capacity[chosen].sum(axis=0))
        names = " ".join(LAYERS[index] for index in chosen)
        lines.append("%-10s %-9s peak %s%%, gcells over 80%% %d, over 90%% %d, over 100%% %d" % (
            caption, names, peak_text(summed),
            *[int((summed > threshold).sum()) for threshold in THRESHOLDS]))
        shown = summed.copy()
        shown[(capacity[chosen].sum(axis=0) == 0) & (demand[chosen].sum(axis=0) == 0)] = np.nan
        panels.append(("%s %s" % (caption, names), shown))
    skipped = [(layer_names[index], count) for index, count in enumerate(other_layers) if count]
    if skipped:
        lines.append("guide boxes outside the table: %s" % ", ".join(
            "%s %d" % (name, count) for name, count in skipped))
    lines.append("")
    lines.append("2. Maps")
    lines.append("")
    lines.append("congestion  %s" % outputs[1])
    lines.append("density     %s (%d x %d bins of %.2f x %.2f um)" % (
        outputs[2], bins_x, bins_y, (bin_xs[1] - bin_xs[0]) / units, (bin_ys[1] - bin_ys[0]) / units))
    lines.append("")
    lines.append("3. Standard-cell density by region")
    lines.append("")
    halo_set = sorted(set(halos.values()))
    lines.append("Cell area excludes fill, decap and tap cells (%d of them) and macros, and is clipped at the" % excluded)
    lines.append("region edge. Free row area is row area less the %d macros with their halo and less %d hard" % (
        len(macros), len(hard)))
    lines.append("placement blockages. The %d soft blockages are not subtracted. Halo (left bottom right top): %s." % (
        soft_count, ", ".join("%s um" % " ".join("%.3f" % (value / units) for value in halo) for halo in halo_set)
        if halo_set else "none in the DEF"))
    lines.append("")
    header = "%-10s %-32s %12s %12s %10s" % ("region", "box (um)", "cells um2", "free um2", "density %")
    lines.append(header)
    lines.append("-" * len(header))
    for name, box in regions + [("core", core)]:
        free = area_in(free_xs, free_ys, free_area, box)
        used = cells_in(cells, box)
        lines.append("%-10s %-32s %12.1f %12.1f %10s" % (
            name, " ".join("%.2f" % (value / units) for value in box), used / um2, free / um2,
            "%.1f" % (100 * used / free) if free > 0 else "no rows"))
    lines.append("")
    lines.append("run time %.1f s" % (time.time() - started))

    # Pictures and text
    outlines = [box[:4] for box in macros.values()]
    congestion_picture(outputs[1], "%s guide demand / capacity per gcell" % design, panels, xs, ys, outlines,
                       CONGESTION_RAMP)
    density_picture(outputs[2], "%s standard-cell density, %.1f um bins" % (
        design, (bin_xs[1] - bin_xs[0]) / units), density, bin_xs, bin_ys, outlines, DENSITY_RAMP)
    text = "\n".join(lines) + "\n"
    with open(outputs[0], "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


def pitch_text(edges, units):
    steps = np.diff(edges)
    common = np.bincount(steps).argmax()
    text = "%.3f" % (common / units)
    if (steps != common).any():
        text += " (%d at %s)" % ((steps != common).sum(), "/".join("%.3f" % (step / units)
                                                                  for step in sorted(set(steps[steps != common]))))
    return text


def peak_text(ratio):
    peak = ratio.max()
    return "inf" if np.isinf(peak) else "%.1f" % (100 * peak)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, RuntimeError, OSError, ValueError, KeyError, AttributeError, MemoryError) as error:
        print("FAIL  route_density could not run: %s" % error, file=sys.stderr)
        sys.exit(2)
