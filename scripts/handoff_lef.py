# ============================================================================
# handoff_lef.py : top abstract with open pin access and strap pins
# ============================================================================

# The abstract is written with every used layer closed over the die, which
# also covers the signal pins and leaves the supply pins as slivers at the
# edge. It is rewritten so that M1 to M7 stay closed except for a channel in
# front of each signal pin, M8 and M9 are left free, and each supply net's
# pins are its straps on M8 and M9.

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
CLOSED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def parse(path):
    with open(path) as source:
        lines = source.read().split("\n")
    head, pins, tail = [], [], []
    size = None
    index = 0
    while not lines[index].startswith("MACRO"):
        head.append(lines[index])
        index += 1
    head.append(lines[index])
    index += 1
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            name = words[1]
            block = []
            while lines[index].split()[:2] != ["END", name]:
                block.append(lines[index])
                index += 1
            block.append(lines[index])
            pins.append((name, block))
        elif words[:1] == ["OBS"]:
            while lines[index].split() != ["END"]:
                index += 1
        elif words[:1] == ["END"] and len(words) > 1:
            tail = lines[index:]
            break
        elif words:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            head.append(lines[index])
        index += 1
    if size is None or not pins or not tail:
        sys.exit(f"handoff_lef: {path} has no SIZE, pins or end")
    return head, pins, tail, size


def shapes(block):
    found = []
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match:
            found.append((layer, tuple(float(value) for value in match.groups())))
    return found


# ============================================================================
# Obstructions
# ============================================================================

def gaps(length, busy):
    """Intervals of [0, length] that no busy interval covers."""
    free = []
    start = 0.0
    for low, high in sorted(busy):
        if low > start:
            free.append((start, low))
        start = max(start, high)
    if start < length:
        free.append((start, length))
    return free


def obstructions(layer, pins, width, height, halo):
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin_layer, box in pins:
        if pin_layer != layer:
            continue
        x1, y1, x2, y2 = box
        if x1 <= 0.0:
            edges["west"].append(box)
        elif x2 >= width:
            edges["east"].append(box)
        elif y1 <= 0.0:
            edges["south"].append(box)
        elif y2 >= height:
            edges["north"].append(box)
        else:
            sys.exit(f"handoff_lef: a pin on {layer} at {box} is off the die edge")

    def depth(side):
        boxes = edges[side]
        if not boxes:
            return 0.0
        reach = {"west": lambda b: b[2], "east": lambda b: width - b[0],
                 "south": lambda b: b[3], "north": lambda b: height - b[1]}[side]
        return max(reach(box) for box in boxes) + halo

    west, east, south, north = (depth(side) for side in ("west", "east", "south", "north"))
    rects = [(west, south, width - east, height - north)]
    for side, along in (("west", height), ("east", height), ("south", width), ("north", width)):
        if not edges[side]:
            continue
        vertical = side in ("west", "east")
        busy = [((box[1], box[3]) if vertical else (box[0], box[2])) for box in edges[side]]
        busy = [(low - halo, high + halo) for low, high in busy]
        for low, high in gaps(along, busy):
            if side == "west":
                rects.append((0.0, low, west, high))
            elif side == "east":
                rects.append((width - east, low, width, high))
            elif side == "south":
                rects.append((low, 0.0, high, south))
            else:
                rects.append((low, height - north, high, height))
    return rects


# ============================================================================
# Supply pins
# ============================================================================

def supply_pin(name, straps):
    use = "GROUND" if name.upper().startswith("VSS") else "POWER"
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in ("M8", "M9"):
        boxes = [box for strap_layer, box in straps if strap_layer == layer]
        if boxes:
            lines.append(f"      LAYER {layer} ;")
            lines.extend(f"        RECT {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in sorted(boxes))
    lines += ["    END", f"  END {name}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("straps")
    parser.add_argument("output")
    parser.add_argument("--halo", type=float, default=0.048)
    arguments = parser.parse_args()

    head, pins, tail, (width, height) = parse(arguments.raw)
    straps = {}
    with open(arguments.straps) as source:
        for line in source:
            words = line.split()
            if len(words) == 6:
                straps.setdefault(words[0], []).append((words[1], tuple(float(value) for value in words[2:])))
    if not straps:
        sys.exit(f"handoff_lef: {arguments.straps} holds no strap")

    signal_shapes = []
    body = []
    for name, block in pins:
        if name in straps:
            continue
        signal_shapes.extend(shapes(block))
        body.extend(block)
    for name in sorted(straps):
        body.extend(supply_pin(name, straps[name]))

    body.append("  OBS")
    for layer in CLOSED:
        body.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in obstructions(layer, signal_shapes, width, height, arguments.halo):
            body.append(f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    body.append("  END")

    with open(arguments.output, "w") as target:
        target.write("\n".join(head + body + tail))
    print(f"handoff_lef: {len(pins) - len(straps)} signal pins, supply pins {' '.join(sorted(straps))} on "
          f"{sum(len(boxes) for boxes in straps.values())} straps, {' '.join(CLOSED)} closed")


if __name__ == "__main__":
    main()
