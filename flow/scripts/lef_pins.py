#!/usr/bin/env python3
"""Pins of an abstract LEF macro, grouped by edge, port and layer."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = "WENS"
EDGE_NAMES = {"W": "west", "E": "east", "N": "north", "S": "south"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_lef(path, macro_name):
    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
                continue
            if macro is None or (macro_name and macro != macro_name):
                continue
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions[layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif key == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        sys.exit(f"lef_pins: no macro {macro_name or ''} with a SIZE in {path}")
    return macro, size, pins, obstructions


def edge_of(box, size, tolerance=0.001):
    x_low, y_low, x_high, y_high = box
    width, height = size
    if x_low <= tolerance:
        return "W", (y_low + y_high) / 2
    if x_high >= width - tolerance:
        return "E", (y_low + y_high) / 2
    if y_low <= tolerance:
        return "S", (x_low + x_high) / 2
    if y_high >= height - tolerance:
        return "N", (x_low + x_high) / 2
    return None, None


def split_name(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def bit_text(base, bits):
    if bits == [None]:
        return base
    bits = sorted(bits)
    if len(bits) == 1:
        return f"{base}[{bits[0]}]"
    steps = {high - low for low, high in zip(bits, bits[1:])}
    span = f"{base}[{bits[-1]}:{bits[0]}]"
    if steps == {1}:
        return span
    if steps == {2}:
        return f"{span}, {'even' if bits[0] % 2 == 0 else 'odd'} bits"
    return f"{len(bits)} bits of {span}"


def signal_groups(pins, size, merge_layers, gap):
    unplaced = []
    keyed = defaultdict(list)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        # An abstract pin has one shape, on the die edge.
        layer, box = pin["shapes"][0]
        edge, along = edge_of(box, size)
        if edge is None:
            unplaced.append(pin["name"])
            continue
        base, bit = split_name(pin["name"])
        key = (edge, base) if merge_layers else (edge, base, layer)
        keyed[key].append((along, bit, layer, pin["direction"]))

    # split where the edge has a gap
    groups = []
    for key, members in keyed.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:]:
            if member[0] - cluster[-1][0] > gap:
                groups.append((key, cluster))
                cluster = []
            cluster.append(member)
        groups.append((key, cluster))

    rows = []
    for key, cluster in groups:
        edge, base = key[0], key[1]
        layer_count = defaultdict(int)
        for member in cluster:
            layer_count[member[2]] += 1
        layers = ", ".join(sorted(layer_count))
        directions = sorted({DIRECTIONS.get(member[3], member[3].lower()) for member in cluster})
        rows.append({
            "edge": edge,
            "pins": bit_text(base, [member[1] for member in cluster]),
            "direction": "/".join(directions),
            "count": len(cluster),
            "layer": layers,
            "from": cluster[0][0],
            "to": cluster[-1][0],
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["from"], row["pins"]))
    return rows, unplaced


def supply_rows(pins):
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            widths = sorted({round(min(b[2] - b[0], b[3] - b[1]), 3) for b in boxes})
            vertical = all(b[3] - b[1] > b[2] - b[0] for b in boxes)
            centers = sorted(((b[0] + b[2]) / 2 if vertical else (b[1] + b[3]) / 2) for b in boxes)
            pitches = sorted({round(high - low, 3) for low, high in zip(centers, centers[1:])})
            rows.append({
                "net": pin["name"],
                "layer": layer,
                "shapes": len(boxes),
                "direction": "vertical" if vertical else "horizontal",
                "width": ", ".join(f"{w:g}" for w in widths),
                "pitch": ", ".join(f"{p:g}" for p in pitches) if pitches else "-",
                "from": centers[0],
                "to": centers[-1],
            })
    return rows


def whole_outline(boxes, size):
    return any(b[0] <= 0 and b[1] <= 0 and b[2] >= size[0] and b[3] >= size[1] for b in boxes)


def print_text(macro, size, rows, supplies, obstructions, unplaced):
    print(f"{macro}: {size[0]:g} x {size[1]:g} um")
    print()
    header = f"{'edge':<6}{'pins':<36}{'dir':<8}{'count':>6}  {'layer':<10}{'along the edge (um)':>22}"
    print(header)
    for row in rows:
        span = span_text(row)
        print(f"{EDGE_NAMES[row['edge']]:<6}{row['pins']:<36}{row['direction']:<8}{row['count']:>6}  "
              f"{row['layer']:<10}{span:>22}")
    total = sum(row["count"] for row in rows)
    print(f"{total} signal pins on the edges, {len(unplaced)} elsewhere")
    for name in unplaced:
        print(f"  not on an edge: {name}")
    print()
    for row in supplies:
        print(f"{row['net']:<5}{row['layer']:<5}{row['shapes']:>4} {row['direction']} shapes, "
              f"width {row['width']} um, pitch {row['pitch']} um, centers {row['from']:.3f} to {row['to']:.3f} um")
    print()
    for layer, boxes in obstructions.items():
        if whole_outline(boxes, size):
            print(f"OBS {layer}: whole outline")
            continue
        low_x, low_y = min(b[0] for b in boxes), min(b[1] for b in boxes)
        high_x, high_y = max(b[2] for b in boxes), max(b[3] for b in boxes)
        print(f"OBS {layer}: {len(boxes)} shape{'s' if len(boxes) > 1 else ''} "
              f"within {low_x:g} {low_y:g} {high_x:g} {high_y:g}")


def span_text(row):
    if abs(row["to"] - row["from"]) < 0.0005:
        return f"{row['from']:.2f}"
    return f"{row['from']:.2f} to {row['to']:.2f}"


def print_rst(rows, title):
    print(f".. list-table:: {title}".rstrip())
    print("   :header-rows: 1")
    print()
    table = [["Edge", "Pins", "Dir", "Count", "Layer", "Along the edge (um)"]]
    for row in rows:
        name, _, note = row["pins"].partition(", ")
        pins = f"``{name}``" + (f", {note}" if note else "")
        table.append([EDGE_NAMES[row["edge"]].capitalize(), pins, row["direction"],
                      str(row["count"]), row["layer"], span_text(row)])
    for cells in table:
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro name, the first in the file by default")
    parser.add_argument("--merge-layers", action="store_true",
                        help="one row per port and edge, with its layers listed")
    parser.add_argument("--gap", type=float, default=10.0,
                        help="a gap along the edge, in um, that starts a new group")
    parser.add_argument("--rst", action="store_true", help="print the signal pins as an RST list-table")
    parser.add_argument("--title", default="", help="title of the RST table")
    args = parser.parse_args()

    macro, size, pins, obstructions = read_lef(args.lef, args.macro)
    rows, unplaced = signal_groups(pins, size, args.merge_layers, args.gap)
    if args.rst:
        print_rst(rows, args.title)
    else:
        print_text(macro, size, rows, supply_rows(pins), obstructions, unplaced)


if __name__ == "__main__":
    main()
