#!/usr/bin/env python3
"""Summarize a static IR drop result from the sign-off command's ir/NET.voltage.csv and ir/NET.current.csv."""
import argparse
import collections
import csv
import heapq
import math
import os
import re
import struct
import sys
import tomllib
import zlib

# LETTERING
# 3 x 5 pixel glyphs, one string of three characters per row
GLYPHS = {
    "0": ["###", "#.#", "#.#", "#.#", "###"], "1": [".#.", "##.", ".#.", ".#.", "###"],
    "2": ["###", "..#", "###", "#..", "###"], "3": ["###", "..#", ".##", "..#", "###"],
    "4": ["#.#", "#.#", "###", "..#", "..#"], "5": ["###", "#..", "###", "..#", "###"],
    "6": ["###", "#..", "###", "#.#", "###"], "7": ["###", "..#", ".#.", ".#.", ".#."],
    "8": ["###", "#.#", "###", "#.#", "###"], "9": ["###", "#.#", "###", "..#", "###"],
    "A": [".#.", "#.#", "###", "#.#", "#.#"], "B": ["##.", "#.#", "##.", "#.#", "##."],
    "C": ["###", "#..", "#..", "#..", "###"], "D": ["##.", "#.#", "#.#", "#.#", "##."],
    "E": ["###", "#..", "##.", "#..", "###"], "F": ["###", "#..", "##.", "#..", "#.."],
    "G": ["###", "#..", "#.#", "#.#", "###"], "H": ["#.#", "#.#", "###", "#.#", "#.#"],
    "I": ["###", ".#.", ".#.", ".#.", "###"], "K": ["#.#", "#.#", "##.", "#.#", "#.#"],
    "L": ["#..", "#..", "#..", "#..", "###"], "M": ["#.#", "###", "###", "#.#", "#.#"],
    "N": ["##.", "#.#", "#.#", "#.#", "#.#"], "O": ["###", "#.#", "#.#", "#.#", "###"],
    "P": ["###", "#.#", "###", "#..", "#.."], "R": ["##.", "#.#", "##.", "#.#", "#.#"],
    "S": [".##", "#..", ".#.", "..#", "##."], "T": ["###", ".#.", ".#.", ".#.", ".#."],
    "U": ["#.#", "#.#", "#.#", "#.#", "###"], "V": ["#.#", "#.#", "#.#", "#.#", ".#."],
    "W": ["#.#", "#.#", "###", "###", "#.#"], "X": ["#.#", "#.#", ".#.", "#.#", "#.#"],
    "Y": ["#.#", "#.#", ".#.", ".#.", ".#."], ".": ["...", "...", "...", "...", ".#."],
    "%": ["#.#", "..#", ".#.", "#..", "#.#"], "-": ["...", "...", "###", "...", "..."],
    ",": ["...", "...", "...", ".#.", "#.."],
    " ": ["...", "...", "...", "...", "..."],
}
NO_DATA = (96, 96, 96)
OVER = (255, 255, 255)


# RESISTANCE
# Ohms per square and per cut of the ASAP7 kit, as the sign-off IR check reads it (M8 and M9 as M7).
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
              "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8, "M6": 8.2, "M7": 8.2, "M8": 6.3}
MACRO_PIN_WIDTH = 0.096    # supply rails of the banks and link memories, M4
BIN = 5.0

GENERATED_VIA = re.compile(r"CUTSIZE (\d+) (\d+) .*LAYERS (\w+) \w+ (\w+) .*CUTSPACING (\d+) (\d+) .*ROWCOL (\d+) (\d+)")
FIXED_RECT = re.compile(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
SHAPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?")


# GRID FROM THE DEF
def read_via_masters(lines, units):
    masters = {}
    for line in lines:
        line = line.strip()
        if not line.startswith("- "):
            continue
        name = line.split()[1]
        generated = GENERATED_VIA.search(line)
        if generated:
            cut_x, cut_y, lower, upper, space_x, space_y, rows, columns = generated.groups()
            rows, columns = int(rows), int(columns)
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2 / units
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2 / units
            # An oblong cut counts as the square cuts that its area holds.
            squares = max(int(cut_x), int(cut_y)) // min(int(cut_x), int(cut_y))
            masters[name] = (lower, upper, rows * columns * squares, half_x, half_y)
            continue
        rects = FIXED_RECT.findall(line)
        cuts = [rect for rect in rects if rect[0].startswith("V")]
        metals = sorted({rect[0] for rect in rects if rect[0].startswith("M")}, key=layer_number)
        if cuts and len(metals) == 2:
            half_x = max(max(abs(int(rect[1])), abs(int(rect[3]))) for rect in cuts) / units
            half_y = max(max(abs(int(rect[2])), abs(int(rect[4]))) for rect in cuts) / units
            masters[name] = (metals[0], metals[1], len(cuts), half_x, half_y)
    return masters


def read_grid(path, net):
    """Strap widths by layer and the placed vias of one supply net, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    vias_match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    nets_match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units_match or not nets_match:
        sys.exit(f"{path}: no UNITS or SPECIALNETS")
    units = int(units_match.group(1))
    masters = read_via_masters(vias_match.group(1).splitlines() if vias_match else [], units)
    body = re.search(rf"^\s*- {net} (.*?)(?=^\s*- |\Z)", nets_match.group(1), re.M | re.S)
    if not body:
        sys.exit(f"{path}: no special net {net}")
    widths = collections.defaultdict(collections.Counter)
    vias = []
    for layer, width, x, y, x2, y2, via in SHAPE.findall(body.group(1)):
        if via and via in masters:
            lower, upper, cuts, half_x, half_y = masters[via]
            vias.append([lower, upper, cuts, int(x) / units, int(y) / units, half_x, half_y, 0])
        elif x2:
            widths[layer][int(width) / units] += 1
    return {layer: counts.most_common(1)[0][0] for layer, counts in widths.items()}, vias


def via_index(vias):
    index = collections.defaultdict(list)
    for number, (lower, upper, _, x, y, half_x, half_y, _) in enumerate(vias):
        for i in range(int((x - half_x) // BIN), int((x + half_x) // BIN) + 1):
            for j in range(int((y - half_y) // BIN), int((y + half_y) // BIN) + 1):
                index[(lower, upper, i, j)].append(number)
    return index


def find_via(vias, index, lower, upper, x, y):
    for number in index.get((lower, upper, int(x // BIN), int(y // BIN)), ()):
        _, _, _, via_x, via_y, half_x, half_y, _ = vias[number]
        if abs(x - via_x) <= half_x + 0.05 and abs(y - via_y) <= half_y + 0.05:
            return number
    return None


# DROP BY LAYER
def read_network(path, widths, vias):
    """The net's segments and vias as edges (node, node, amperes, ohms, layer).

    A placed via array is shared evenly among the solver's via segments that fall on it.
    """
    index = via_index(vias)
    nodes = {}
    edges = []
    unmatched = 0
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or not header[0].startswith("Node0"):
            sys.exit(f"{path}: not a current file")
        for layer_a, x_a, y_a, layer_b, x_b, y_b, amps in rows:
            a = nodes.setdefault((layer_a, x_a, y_a), len(nodes))
            b = nodes.setdefault((layer_b, x_b, y_b), len(nodes))
            amps = float(amps)
            if layer_a == layer_b:
                length = abs(float(x_a) - float(x_b)) + abs(float(y_a) - float(y_b))
                width = widths.get(layer_a, MACRO_PIN_WIDTH)
                edges.append((a, b, amps, SHEET_OHMS[layer_a] * length / width, layer_a, None))
                continue
            lower, upper = sorted((layer_a, layer_b), key=layer_number)
            via = find_via(vias, index, lower, upper, (float(x_a) + float(x_b)) / 2, (float(y_a) + float(y_b)) / 2)
            if via is None:
                unmatched += 1
            else:
                vias[via][7] += 1
            edges.append((a, b, amps, None, f"{lower}-{upper}", via))
    resolved = []
    for a, b, amps, ohms, layer, via in edges:
        if ohms is None:
            lower = layer.split("-")[0]
            shares = vias[via][7] / vias[via][2] if via is not None else 1.0
            ohms = CUT_OHMS[lower] * shares
        resolved.append((a, b, amps, ohms, layer))
    return nodes, resolved, unmatched


def drop_tree(nodes, edges, sources):
    """Drop from the nearest source to every node, summing current times resistance.

    With ideal sources and sinks only, the smallest such sum over the paths that never climb a
    layer is the node's drop. Climbing paths are left out, so that an error in a rebuilt via
    resistance cannot send the path down to the cell rails and up again.
    """
    level = [0] * len(nodes)
    for (layer, _, _), number in nodes.items():
        level[number] = layer_number(layer)
    neighbours = [[] for _ in range(len(nodes))]
    for number, (a, b, amps, ohms, _) in enumerate(edges):
        neighbours[a].append((b, number))
        neighbours[b].append((a, number))
    drop = [math.inf] * len(nodes)
    parent = [None] * len(nodes)
    queue = []
    for node in sources:
        drop[node] = 0.0
        queue.append((0.0, node))
    heapq.heapify(queue)
    while queue:
        volts, node = heapq.heappop(queue)
        if volts > drop[node]:
            continue
        for other, number in neighbours[node]:
            if level[other] > level[node]:
                continue
            _, _, amps, ohms, _ = edges[number]
            candidate = volts + amps * ohms
            if candidate < drop[other]:
                drop[other] = candidate
                parent[other] = number
                heapq.heappush(queue, (candidate, other))
    return drop, parent


def path_by_layer(edges, parent, node):
    share = collections.defaultdict(float)
    while parent[node] is not None:
        a, b, amps, ohms, layer = edges[parent[node]]
        share[layer] += amps * ohms * 1000.0
        node = a if b == node else b
    return share


def read_sources(path, net):
    with open(path, "rb") as handle:
        points = tomllib.load(handle).get("power", {}).get("sources", {}).get(net)
    if not points:
        sys.exit(f"{path}: no sources for {net}")
    return points


def layer_drop_table(options, net, pins):
    widths, vias = read_grid(options.def_file, net)
    nodes, edges, unmatched = read_network(os.path.join(options.ir, f"{net}.current.csv"), widths, vias)
    # Each bump feeds the net over a 2 um square on its layer.
    points = collections.defaultdict(list)
    for layer, x, y in read_sources(options.sources, net):
        points[layer].append((x, y))
    sources = [number for (layer, x, y), number in nodes.items()
               if any(abs(float(x) - point_x) <= 1.0 and abs(float(y) - point_y) <= 1.0
                      for point_x, point_y in points.get(layer, ()))]
    if not sources:
        sys.exit(f"{net}: no node of the current file lies on a source")
    drop, parent = drop_tree(nodes, edges, sources)

    errors = []
    cell_nodes = {}
    for name, x, y, measured in pins:
        node = nodes.get(("M1", f"{x:.4f}", f"{y:.4f}"))
        if node is not None and not math.isinf(drop[node]):
            errors.append(drop[node] * 1000.0 - measured)
            cell_nodes[(name, x, y)] = node
    if not errors:
        sys.exit(f"{net}: no pin is a node of the current file")
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    lines = [f"drop by layer on the path from the bumps, mV, with resistances rebuilt from the DEF "
             f"({rms:.2f} mV rms error over {len(errors)} cell pins, {unmatched} via segments on no placed via)"]

    # A macro's pin is reported at its centre, away from its supply rails, so its path ends at the
    # node of largest drop on the macro rail layer near that point.
    ends = []
    name, x, y, measured = max(pins, key=lambda pin: pin[3])
    if (name, x, y) in cell_nodes:
        ends.append(("worst pin", name, measured, cell_nodes[(name, x, y)]))
    else:
        near = [number for (layer, node_x, node_y), number in nodes.items()
                if layer == options.macro_layer and abs(float(node_x) - x) <= options.radius
                and abs(float(node_y) - y) <= options.radius]
        ends.append(("worst pin", name, measured, max(near, key=lambda number: drop[number])))
        cell = max(cell_nodes, key=lambda key: drop[cell_nodes[key]])
        measured_cell = next(pin[3] for pin in pins if pin[:3] == cell)
        ends.append(("worst cell pin", cell[0], measured_cell, cell_nodes[cell]))

    shares = [path_by_layer(edges, parent, node) for _, _, _, node in ends]
    lines.append("  layer   " + "".join(f"{label:>16}" for label, _, _, _ in ends))
    for layer in sorted(set().union(*shares), key=lambda name: (layer_number(name.split("-")[0]), "-" in name)):
        lines.append(f"  {layer:7} " + "".join(f"{share.get(layer, 0.0):16.2f}" for share in shares))
    lines.append("  rebuilt " + "".join(f"{drop[node] * 1000:16.2f}" for _, _, _, node in ends))
    lines.append("  solved  " + "".join(f"{measured:16.2f}" for _, _, measured, _ in ends))
    for label, name, _, _ in ends:
        lines.append(f"  {label}: {name}")
    return lines


# SOLVER RESULTS
def read_pins(path, supply):
    pins = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"]:
            sys.exit(f"{path}: not a voltage file")
        for row in rows:
            name = row[0].replace("\\", "")
            drop = abs(supply - float(row[5])) * 1000.0
            pins.append((name, float(row[3]), float(row[4]), drop))
    if not pins:
        sys.exit(f"{path}: no pins")
    return pins


def read_vias(path):
    vias = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or not header[0].startswith("Node0"):
            sys.exit(f"{path}: not a current file")
        for row in rows:
            if row[0] != row[3]:
                x = (float(row[1]) + float(row[4])) / 2
                y = (float(row[2]) + float(row[5])) / 2
                lower, upper = sorted((row[0], row[3]), key=layer_number)
                vias.append((lower, upper, x, y, float(row[6])))
    if not vias:
        sys.exit(f"{path}: no vias")
    return vias


def layer_number(layer):
    return int(layer[1:]) if layer[1:].isdigit() else 99


# PICTURE
def color(drop, limit):
    if drop > limit:
        return OVER
    level = drop / limit
    # dark blue through green and yellow to red at the limit
    stops = [(0.0, (20, 30, 110)), (0.4, (30, 150, 90)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text(image, x, y, words, rgb, scale=2):
    for glyph_char in words.upper():
        glyph = GLYPHS.get(glyph_char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "#":
                    for dy in range(scale):
                        for dx in range(scale):
                            put(image, x + column * scale + dx, y + row * scale + dy, rgb)
        x += 4 * scale


def put(image, x, y, rgb):
    if 0 <= y < len(image) and 0 <= x < len(image[0]):
        image[y][x] = rgb


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, title, maps, limit, scale):
    width_um = max(math.ceil(max(x for _, x, _, _ in pins)) for _, pins in maps) + 1
    height_um = max(math.ceil(max(y for _, _, y, _ in pins)) for _, pins in maps) + 1
    panel_width = width_um * scale
    panel_height = height_um * scale
    gap = 12
    top = 34
    bar = 30
    width = len(maps) * panel_width + (len(maps) - 1) * gap
    image = [[(0, 0, 0)] * width for _ in range(top + panel_height + bar)]
    text(image, 2, 2, title, (255, 255, 255))

    for index, (net, pins) in enumerate(maps):
        left = index * (panel_width + gap)
        worst = {}
        for _, x, y, drop in pins:
            key = (int(x * scale), int(y * scale))
            worst[key] = max(worst.get(key, 0.0), drop)
        for row in range(panel_height):
            for column in range(panel_width):
                image[top + row][left + column] = NO_DATA
        for (column, row), drop in worst.items():
            put(image, left + column, top + panel_height - 1 - row, color(drop, limit))
        peak = max(drop for _, _, _, drop in pins)
        text(image, left + 2, 18, f"{net} WORST {peak:.1f} MV", (255, 255, 255))

    # colour scale from 0 to the limit, white beyond it
    bar_top = top + panel_height + 6
    for column in range(200):
        for row in range(8):
            put(image, 2 + column, bar_top + row, color(limit * column / 199, limit))
    for row in range(8):
        for column in range(10):
            put(image, 206 + column, bar_top + row, OVER)
    text(image, 222, bar_top - 1, f"0 TO {limit:.1f} MV, WHITE OVER", (255, 255, 255))
    write_png(path, image)


# TABLES
def region_table(pins, tile, limit):
    worst = {}
    for _, x, y, drop in pins:
        key = (int(x // tile), int(y // tile))
        worst[key] = max(worst.get(key, 0.0), drop)
    columns = max(i for i, _ in worst) + 1
    rows = max(j for _, j in worst) + 1
    lines = [f"worst drop (mV) in {tile:g} um tiles, north at the top, '*' over {limit:.1f} mV"]
    lines.append("  y\\x " + "".join(f"{i * tile:>7g}" for i in range(columns)))
    for j in reversed(range(rows)):
        cells = []
        for i in range(columns):
            if (i, j) in worst:
                drop = worst[(i, j)]
                cells.append(f"{drop:6.1f}{'*' if drop > limit else ' '}")
            else:
                cells.append("      -")
        lines.append(f"{j * tile:>5g} " + "".join(cells))
    return lines


def macro_table(pins):
    macros = collections.defaultdict(float)
    for name, _, _, drop in pins:
        if name.endswith(".u_ram"):
            macros[name] = max(macros[name], drop)
    return [f"  {drop:6.2f} mV  {name}" for name, drop in sorted(macros.items(), key=lambda item: -item[1])]


def stack_table(vias, near, radius, count):
    # Vias within a micron of each other form one stack; a stack is ranked by its largest via current.
    stacks = collections.defaultdict(lambda: collections.defaultdict(float))
    for lower, upper, x, y, amps in vias:
        if near and math.hypot(x - near[0], y - near[1]) > radius:
            continue
        stacks[(round(x), round(y))][f"{lower}-{upper}"] += amps
    ranked = sorted(stacks.items(), key=lambda item: -max(item[1].values()))[:count]
    lines = []
    for (x, y), layers in ranked:
        parts = "  ".join(f"{pair} {amps * 1e3:.2f}" for pair, amps in sorted(
            layers.items(), key=lambda item: layer_number(item[0].split("-")[0])))
        lines.append(f"  ({x:>4}, {y:>4})  {parts}")
    return lines


def layer_table(vias):
    # Current that climbs through each via layer, and the largest single via current on it.
    total = collections.defaultdict(float)
    largest = {}
    for lower, upper, x, y, amps in vias:
        pair = f"{lower}-{upper}"
        total[pair] += amps
        if amps > largest.get(pair, (0.0,))[0]:
            largest[pair] = (amps, x, y)
    lines = []
    for pair in sorted(total, key=lambda name: layer_number(name.split("-")[0])):
        amps, x, y = largest[pair]
        lines.append(f"  {pair:7} {total[pair] * 1e3:9.1f} mA   largest {amps * 1e3:6.2f} mA at ({x:.1f}, {y:.1f})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("--title", required=True, help="run and workload, printed on the map")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--tile", type=float, default=25.0)
    parser.add_argument("--radius", type=float, default=15.0, help="stacks are listed this far from the worst pin")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for the drop by layer")
    parser.add_argument("--macro-layer", default="M4", help="layer of the macros' supply rails")
    parser.add_argument("--sources", default="signoff/swc_core.bumps.toml", help="bump feed points")
    parser.add_argument("--png", help="drop map to write")
    parser.add_argument("--scale", type=int, default=1, help="pixels per micron in the map")
    options = parser.parse_args()

    limit = options.supply * options.limit_pct / 100 * 1000
    maps = []
    print(options.title)
    for net, supply in (("VDD", options.supply), ("VSS", 0.0)):
        voltage = os.path.join(options.ir, f"{net}.voltage.csv")
        current = os.path.join(options.ir, f"{net}.current.csv")
        if not os.path.exists(voltage) or not os.path.exists(current):
            sys.exit(f"{options.ir}: no {net} results")
        pins = read_pins(voltage, supply)
        vias = read_vias(current)
        name, x, y, peak = max(pins, key=lambda pin: pin[3])
        mean = sum(pin[3] for pin in pins) / len(pins)
        verdict = "over" if peak > limit else "within"
        print()
        print(f"{net}: worst {peak:.2f} mV ({peak / options.supply / 10:.2f}%) at {name} ({x:.1f}, {y:.1f}), "
              f"mean {mean:.2f} mV over {len(pins)} pins, {verdict} {limit:.1f} mV")
        print()
        print("\n".join(region_table(pins, options.tile, limit)))
        print()
        print("macros, worst pin first")
        print("\n".join(macro_table(pins)))
        print()
        if options.def_file:
            print("\n".join(layer_drop_table(options, net, pins)))
            print()
        print("via current by layer pair, summed over the solver's via segments, and the largest segment")
        print("\n".join(layer_table(vias)))
        print()
        print(f"via stacks within {options.radius:g} um of the worst pin, current in mA by layer pair")
        print("\n".join(stack_table(vias, (x, y), options.radius, 8)))
        maps.append((net, pins))

    if options.png:
        draw(options.png, options.title, maps, limit, options.scale)
        print()
        print(f"wrote {options.png}")


if __name__ == "__main__":
    main()
