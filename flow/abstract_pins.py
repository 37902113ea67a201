# ============================================================================
# abstract_pins.py : tile wires under each pin become pin shapes
# ============================================================================

# The abstract writes the tile's own wire under a north pin as an obstruction.
# A top wire that ends on the pin then has that obstruction inside its
# end-of-line keep-out, although both are one net. Each obstruction on the
# pin's layer and track that touches the pin, directly or through another
# such obstruction, is the same metal, so it moves into the pin's port.
#
# The abstract holds no cuts, so a top via that lands on a pin beside one of
# the tile's own vias breaks cut spacing. The layers below the pins are
# closed over the whole outline, and top wires reach the pins from above.

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def parse(lines):
    pins = []
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
            pin = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        match = RECT.match(line)
        if match and section:
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            entry = {"line": number, "layer": layer, "box": box, "indent": match.group(1)}
            if section == "pin":
                entry["pin"] = pin
                pins.append(entry)
            else:
                obstructions.append(entry)
    return pins, obstructions


def touches(a, b):
    return a[0] == b[0] and a[2] == b[2] and a[1] <= b[3] and b[1] <= a[3]


def main(path, layer, closed):
    with open(path) as source:
        lines = source.read().split("\n")
    pins, obstructions = parse(lines)
    if not pins or not obstructions:
        sys.exit(f"abstract_pins: {path} has no pins or no obstructions")

    moved = set()
    grown = 0
    for pin in pins:
        if pin["layer"] != layer:
            continue
        box = list(pin["box"])
        found = True
        while found:
            found = False
            for index, shape in enumerate(obstructions):
                if index in moved or shape["layer"] != layer:
                    continue
                if touches(tuple(box), shape["box"]):
                    box[1] = min(box[1], shape["box"][1])
                    box[3] = max(box[3], shape["box"][3])
                    moved.add(index)
                    found = True
        if tuple(box) != pin["box"]:
            grown += 1
            lines[pin["line"]] = f"{pin['indent']}RECT {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"

    for index in moved:
        lines[obstructions[index]["line"]] = None

    size = next(line.split() for line in lines if line and line.split()[0] == "SIZE")
    width, height = size[1], size[3]
    opening = next(number for number, line in enumerate(lines) if line and line.split() == ["OBS"])
    cover = []
    for name in closed.split(","):
        cover.append(f"      LAYER {name} ;")
        cover.append(f"        RECT 0 0 {width} {height} ;")
    lines[opening + 1:opening + 1] = cover
    with open(path, "w") as target:
        target.write("\n".join(line for line in lines if line is not None))
    print(f"abstract_pins: {grown} of {len(pins)} pin shapes grown, {len(moved)} obstructions moved, "
          f"{closed} closed over {width} x {height} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
