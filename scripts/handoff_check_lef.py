# ============================================================================
# handoff_check_lef.py : top abstract against netlist, tracks and pin order
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
TRACKS = re.compile(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;")
EPSILON = 1e-6
CLOSED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}


class Checks:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        if len(self.failures) <= 40:
            print(f"FAIL {text}")


# ============================================================================
# Inputs
# ============================================================================

def read_lef(path):
    pins = {}
    obstructions = []
    size = None
    pin = None
    section = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                pins.setdefault(words[1], []).append(pin)
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            match = RECT.match(line)
            if match:
                box = tuple(float(value) for value in match.groups())
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.append((layer, box))
    if size is None:
        sys.exit(f"FAIL lef: {path} has no SIZE")
    return size, pins, obstructions


def read_ports(path, module):
    """Port bits and directions of one module of a netlist."""
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if words[0] == "endmodule":
                break
            if words[0] in ("input", "output", "inout"):
                direction = words[0]
                rest = words[1:]
                low = high = None
                if rest and rest[0].startswith("["):
                    high, low = (int(value) for value in rest[0].strip("[]").split(":"))
                    rest = rest[1:]
                for name in rest:
                    if low is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = direction
    if not ports:
        sys.exit(f"FAIL lef: module {module} has no ports in {path}")
    return ports


def read_tracks(path):
    """Track coordinates in um from the DEF header, by layer and direction."""
    tracks = {}
    units = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = TRACKS.match(line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
            if line.startswith("COMPONENTS"):
                break
    if not tracks or not units:
        sys.exit(f"FAIL lef: no tracks or units in {path}")
    return tracks, units


def on_track(tracks, units, layer, axis, coordinate):
    value = round(coordinate * units)
    for start, count, step in tracks.get((layer, axis), []):
        if (value - start) % step == 0 and 0 <= (value - start) // step < count:
            return True
    return False


def read_back(pnr, lef):
    """Size, pin, shape and obstruction counts as the layout tool reads them."""
    environment = dict(os.environ, CHECK_LEF=lef)
    result = subprocess.run(pnr.split() + ["scripts/handoff_check_lef.tcl"], env=environment,
                            capture_output=True, text=True)
    for line in result.stdout.split("\n"):
        if line.startswith("readback: size"):
            words = line.split()
            return float(words[2]), float(words[3]), int(words[5]), int(words[7]), int(words[9])
    sys.exit(f"FAIL lef: the layout tool did not read {lef} back (status {result.returncode})\n"
             f"{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_order(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.strip().startswith("#")]


# ============================================================================
# Checks
# ============================================================================

def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if x1 < -EPSILON or y1 < -EPSILON or x2 > width + EPSILON or y2 > height + EPSILON:
        return None
    if abs(x1) < EPSILON:
        return "west"
    if abs(x2 - width) < EPSILON:
        return "east"
    if abs(y1) < EPSILON:
        return "south"
    if abs(y2 - height) < EPSILON:
        return "north"
    return None


def overlaps(a, b, spacing):
    return (a[0] - spacing < b[2] - EPSILON and b[0] < a[2] + spacing - EPSILON and
            a[1] - spacing < b[3] - EPSILON and b[1] < a[3] + spacing - EPSILON)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="kvt")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for its tracks")
    parser.add_argument("--west", required=True)
    parser.add_argument("--east", required=True)
    parser.add_argument("--pin-layer", default="M4", help="layer of the west and east pins")
    parser.add_argument("--spacing", type=float, default=0.024, help="free metal kept around each pin")
    parser.add_argument("--pnr", required=True, help="command line of the layout tool")
    arguments = parser.parse_args()

    checks = Checks()
    (width, height), pins, obstructions = read_lef(arguments.lef)
    ports = read_ports(arguments.netlist, arguments.top)
    tracks, units = read_tracks(arguments.def_file)

    # The layout tool must read the same macro
    read = read_back(arguments.pnr, arguments.lef)
    parsed = (width, height, len(pins), sum(len(found[0]["shapes"]) for found in pins.values()), len(obstructions))
    if any(abs(a - b) > EPSILON for a, b in zip(read, parsed)):
        checks.fail(f"readback: the layout tool reads size, pins, shapes and obstructions {read}, the file holds {parsed}")

    # One pin of one shape for each port, at the die edge, on a track
    placed = {"west": [], "east": [], "south": [], "north": []}
    for name, direction in sorted(ports.items()):
        found = pins.get(name, [])
        if len(found) != 1:
            checks.fail(f"pin {name}: {len(found)} pins in the abstract")
            continue
        pin = found[0]
        if (pin["direction"] or "").lower() != direction:
            checks.fail(f"pin {name}: direction {pin['direction']}, netlist {direction}")
        if len(pin["shapes"]) != 1:
            checks.fail(f"pin {name}: {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge is None:
            checks.fail(f"pin {name}: {layer} {box} is not on the die edge")
            continue
        axis, centre = ("Y", (box[1] + box[3]) / 2) if edge in ("west", "east") else ("X", (box[0] + box[2]) / 2)
        if not on_track(tracks, units, layer, axis, centre):
            checks.fail(f"pin {name}: {layer} centre {centre:.4f} is off the {axis} tracks")
        placed[edge].append((centre, name, layer, box))

    for name, found in sorted(pins.items()):
        if name not in ports and found[0]["use"] not in ("POWER", "GROUND"):
            checks.fail(f"pin {name}: no port of that name in the netlist")

    # Pin order of the neighbours' edges, south to north
    for edge, path in (("west", arguments.west), ("east", arguments.east)):
        wanted = read_order(path)
        got = [name for _, name, _, _ in sorted(placed[edge])]
        if got != wanted:
            first = next((index for index, (a, b) in enumerate(zip(got, wanted)) if a != b), min(len(got), len(wanted)))
            seen = got[first] if first < len(got) else "nothing"
            expected = wanted[first] if first < len(wanted) else "nothing"
            checks.fail(f"order {edge}: position {first} holds {seen}, {path} gives {expected} "
                        f"({len(got)} pins, {len(wanted)} names)")
        for _, name, layer, _ in placed[edge]:
            if layer != arguments.pin_layer:
                checks.fail(f"pin {name}: on {layer}, not {arguments.pin_layer}")

    # Supply pins on the top layers only
    supplies = {name: found[0] for name, found in pins.items() if found[0]["use"] in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        if name not in supplies or not supplies[name]["shapes"]:
            checks.fail(f"supply {name}: no pin")
        elif {layer for layer, _ in supplies[name]["shapes"]} - SUPPLY_LAYERS:
            checks.fail(f"supply {name}: shapes below M8")

    # Obstructions close M1 to M7 and keep clear of every signal pin
    closed = {layer for layer, _ in obstructions}
    for layer in CLOSED:
        if layer not in closed:
            checks.fail(f"obstruction: {layer} is not closed")
    for layer in sorted(closed - set(CLOSED)):
        checks.fail(f"obstruction: {layer} is closed, leaving the chip no room above the block")
    blocked = 0
    for edge in placed.values():
        for _, name, layer, box in edge:
            if any(obstruction_layer == layer and overlaps(box, shape, arguments.spacing)
                   for obstruction_layer, shape in obstructions):
                blocked += 1
                checks.fail(f"pin {name}: an obstruction on {layer} lies within {arguments.spacing} um")

    counts = " ".join(f"{edge} {len(names)}" for edge, names in placed.items())
    if checks.failures:
        print(f"FAIL lef: {len(checks.failures)} faults; {len(ports)} ports, pins by edge: {counts}")
        sys.exit(1)
    print(f"PASS lef: read back with {read[2]} pins and {read[4]} obstructions; "
          f"{len(ports)} ports with one pin each on the edge and on track ({counts}); "
          f"west and east in pin-order file order; supplies on M8 and M9; "
          f"{len(obstructions)} obstructions on M1 to M7 clear of the pins")


if __name__ == "__main__":
    main()
