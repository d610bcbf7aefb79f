# Signal pin groups of an abstract LEF by edge, layer and span, as a reStructuredText table

import re
import sys

EDGES = ["north", "south", "west", "east", "inside"]
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if y2 == height:
        return "north"
    if y1 == 0:
        return "south"
    if x1 == 0:
        return "west"
    if x2 == width:
        return "east"
    return "inside"


def bits(indices):
    if not indices:
        return ""
    return f"[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"[{indices[0]}]"


def row(cells):
    print(f"   * - {cells[0]}")
    for cell in cells[1:]:
        print(f"     - {cell}")


width = height = None
pins = []
pin = None
with open(sys.argv[1]) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["rects"].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "END" and words[1:] == [pin["name"]]:
            if pin.get("use") not in ("POWER", "GROUND"):
                pins.append(pin)
            pin = None

# Group by bus, edge and layer
groups = {}
for pin in pins:
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
    bus, index = (match[1], int(match[2])) if match else (pin["name"], None)
    layer, rect = pin["rects"][0]
    edge = edge_of(rect, width, height)
    along = (rect[0], rect[2]) if edge in ("north", "south") else (rect[1], rect[3])
    group = groups.setdefault((bus, edge, layer), {"direction": pin["direction"], "indices": [],
                                                   "count": 0, "low": along[0], "high": along[1]})
    group["count"] += 1
    if index is not None:
        group["indices"].append(index)
    group["low"] = min(group["low"], along[0])
    group["high"] = max(group["high"], along[1])

rows = sorted(groups.items(), key=lambda item: (EDGES.index(item[0][1]), item[1]["low"]))

print(".. list-table::")
print("   :header-rows: 1")
print()
row(["port", "dir", "pins", "edge", "layer", "span (um)"])
for (bus, edge, layer), group in rows:
    row([f"``{bus}{bits(group['indices'])}``", DIRECTIONS[group["direction"]], group["count"], edge, layer,
         f"{group['low']:.2f} to {group['high']:.2f}"])
