#!/usr/bin/env python3
"""Write the pin table of the block, by edge, from its LEF abstract.

usage: pin_table.py LEF RUN > doc/integration_pins.rst
"""

import re
import sys
import textwrap
from collections import defaultdict

EDGES = ["west", "north", "east", "south"]


def read_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "OBS":
                break
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins


def place(size, shape):
    width, height = size
    layer, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    sys.exit(f"pin shape {shape} touches no edge")


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    path, run = sys.argv[1:]
    size, pins = read_lef(path)

    # group the signal pins by edge and bus
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{name}: {len(pin['shapes'])} shapes, expected one")
        shape = pin["shapes"][0]
        edge, position = place(size, shape)
        bus, bit = bus_of(name)
        width = round(min(shape[3] - shape[1], shape[4] - shape[2]), 3)
        depth = round(max(shape[3] - shape[1], shape[4] - shape[2]), 3)
        groups[(edge, bus)].append((bit, position, shape[0], pin["direction"], width, depth))

    rows = []
    pin_sizes = set()
    for edge in EDGES:
        buses = sorted((key for key in groups if key[0] == edge),
                       key=lambda key: min(item[1] for item in groups[key]))
        for key in buses:
            items = sorted(groups[key], key=lambda item: (item[0] is None, item[0]))
            bus = key[1]
            layers = sorted({item[2] for item in items})
            directions = {item[3] for item in items}
            if len(directions) != 1:
                sys.exit(f"{bus}: bits differ in direction")
            pin_sizes |= {(item[4], item[5]) for item in items}
            low, high = items[0], items[-1]
            if low[0] is None:
                name, first, last, pitch = f"``{bus}``", f"{low[1]:.2f}", "", ""
            elif len(items) == 1:
                name, first, last, pitch = f"``{bus}[{low[0]}]``", f"{low[1]:.2f}", "", ""
            else:
                name = f"``{bus}[{high[0]}:{low[0]}]``"
                first, last = f"{low[1]:.2f}", f"{high[1]:.2f}"
                steps = {round(b[1] - a[1], 3) for a, b in zip(items, items[1:])}
                pitch = f"{steps.pop():.2f}" if len(steps) == 1 else "uneven"
            rows.append((edge, name, directions.pop(), ", ".join(layers), len(items), first, last, pitch))

    width, height = size
    text = ("Pin positions are in um from the lower left corner of the block, along the edge "
            "(y on the west and east edges, x on the north and south edges). "
            f"The outline is {width:.2f} by {height:.2f} um. ")
    if len(pin_sizes) == 1:
        pin_width, pin_depth = pin_sizes.pop()
        text += f"Every pin is a rectangle {pin_width:.2f} um wide reaching {pin_depth:.2f} um into the block. "
    text += "For a bus, First is the position of the lowest bit and Last that of the highest."
    print(f".. generated by scripts/pin_table.py from the LEF abstract of run {run}, do not edit")
    print()
    print(textwrap.fill(text, 78))
    print()
    print(table(("Edge", "Pins", "Direction", "Layer", "Count", "First (um)", "Last (um)", "Pitch (um)"), rows))


if __name__ == "__main__":
    main()
