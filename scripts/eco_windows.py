# ============================================================================
# eco_windows.py : layout boxes that an ECO changed, from two DEFs
# ============================================================================

import argparse
import re
import sys

# A cell's place is its lower-left corner, so each box is grown by the
# widest cell the patch uses and a few tracks of wire around it
MARGIN_UM = 3.0


def sections(path):
    """Components and nets by name, and the rest of the file in order."""
    text = open(path).read()
    parts = {}
    rest = []
    position = 0
    for name in ("COMPONENTS", "NETS"):
        start = re.compile(r"^%s \d+ ;$" % name, re.M).search(text, position)
        end = text.index("\nEND %s" % name, start.end())
        rest.append(text[position:start.start()])
        body = text[start.end():end]
        entries = {}
        for entry in body.split(";")[:-1]:
            words = entry.split()
            if words and words[0] == "-":
                entries[words[1]] = " ".join(words)
        parts[name] = entries
        position = end
    rest.append(text[position:])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return parts, rest, units


def points(entry, units):
    # RECT patches give offsets from the last point, not places
    entry = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", "", entry)
    values = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", entry)]
    return [(x / units, y / units) for x, y in values]


def segments(entry):
    if not entry:
        return set()
    return set(piece.strip() for piece in re.split(r"\bNEW\b|\+ ROUTED", entry))


def box(coordinates):
    xs = [x for x, _ in coordinates]
    ys = [y for _, y in coordinates]
    return (min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--boxes", required=True, help="file of changed boxes in um")
    arguments = parser.parse_args()

    base, base_rest, units = sections(arguments.base)
    changed, changed_rest, _ = sections(arguments.changed)

    # Everything outside the component and net lists must be the same text
    different = [index for index, (old, new) in enumerate(zip(base_rest, changed_rest)) if old != new]
    if different:
        # The header names the counts of the two lists, which may differ
        for index in different:
            old = re.sub(r"^(COMPONENTS|NETS) \d+ ;$", "", base_rest[index], flags=re.M)
            new = re.sub(r"^(COMPONENTS|NETS) \d+ ;$", "", changed_rest[index], flags=re.M)
            if old != new:
                sys.exit(f"FAIL eco_windows: DEF section {index} outside components and nets differs")

    boxes = []
    counts = {}
    for kind in ("COMPONENTS", "NETS"):
        old, new = base[kind], changed[kind]
        for name in sorted(set(old) | set(new)):
            if old.get(name) == new.get(name):
                continue
            label = "added" if name not in old else "removed" if name not in new else "changed"
            counts[(kind, label)] = counts.get((kind, label), 0) + 1
            # Only the wire segments that differ count, since a net that
            # gains a load keeps the rest of its route
            pieces = [segments(entry) for entry in (old.get(name), new.get(name))]
            for entry, other in ((pieces[0], pieces[1]), (pieces[1], pieces[0])):
                for piece in entry - other:
                    found = points(piece, units)
                    if found:
                        boxes.append((kind, name, label) + box(found))
    with open(arguments.boxes, "w") as listing:
        for kind, name, label, x0, y0, x1, y1 in boxes:
            listing.write(f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {kind.lower()} {label} {name}\n")
    for (kind, label), count in sorted(counts.items()):
        print(f"eco_windows: {kind.lower()} {label}: {count}")
    print(f"eco_windows: {len(boxes)} boxes; the DEF is otherwise the same text")


if __name__ == "__main__":
    main()
