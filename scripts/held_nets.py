#!/usr/bin/env python3
# ============================================================================
# held_nets.py : hold routed wires as special wires, and splice routes back
# ============================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# ============================================================================
# DEF sections
# ============================================================================

def split_def(text):
    """Text before NETS, the net entries, and the text after END NETS."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("held nets: no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if entry.strip():
            entries.append(entry)
    return text[:start.start()], entries, text[end.end():]


def net_name(entry):
    return entry.split(None, 2)[1]


def routing_start(entry):
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    return match.start() if match else -1


def layer_widths(lef_files):
    widths = {}
    for path in lef_files:
        layer = None
        kind = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
                kind = None
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                kind = words[1]
            elif layer and kind == "ROUTING" and len(words) >= 2 and words[0] == "WIDTH":
                widths.setdefault(layer, float(words[1]))
            elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def rule_widths(head):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", head, re.M | re.S)
    if not section:
        return rules
    name = None
    for line in section.group(1).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif name and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rules[name][words[2]] = int(words[4])
    return rules


# ============================================================================
# Regular wiring to special wiring
# ============================================================================

def special_wiring(entry, widths, rules, units):
    """Statements of a net's regular routing, written as special wiring of
    the same shapes: each path gets its end extensions made explicit."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    rule = rules.get(rule.group(1), {}) if rule else {}
    routing = entry[routing_start(entry):]
    routing = re.sub(r"\+ (USE|WEIGHT|SOURCE|NONDEFAULTRULE|PROPERTY) \S+", "", routing)
    routing = routing.rstrip().rstrip(";")
    statements = re.split(r"\+ ROUTED|\bNEW\b", routing)
    rects = []
    vias = []
    for statement in statements:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        rest = words[1:]
        taper = False
        if rest and rest[0] == "TAPER":
            taper = True
            rest = rest[1:]
        if rest and rest[0] in ("MASK", "STYLE", "TAPERRULE"):
            sys.exit(f"held nets: {rest[0]} in net {net_name(entry)} is not handled")
        width = widths.get(layer)
        if not taper and layer in rule:
            width = rule[layer] / units
        if width is None:
            sys.exit(f"held nets: no width for layer {layer}")
        width = int(round(width * units))
        points = []
        via = None
        rect = None
        index = 0
        while index < len(rest):
            word = rest[index]
            if word == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                if rect is not None:
                    rect = [int(value) for value in values]
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    points.append((x, y, extension))
                index = close + 1
            elif word == "RECT":
                rect = []
                index += 1
            elif word == "VIRTUAL":
                sys.exit(f"held nets: VIRTUAL in net {net_name(entry)} is not handled")
            else:
                via = word
                index += 1
        if rect:
            x, y = points[-1][0], points[-1][1]
            x1, y1, x2, y2 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            ea = width // 2 if ea is None else ea
            eb = width // 2 if eb is None else eb
            half_low, half_high = width // 2, width - width // 2
            if ya == yb:
                low, high = sorted((xa, xb))
                rects.append(f"+ RECT {layer} ( {low - (ea if xa <= xb else eb)} {ya - half_low} ) "
                             f"( {high + (eb if xa <= xb else ea)} {ya + half_high} )")
            elif xa == xb:
                low, high = sorted((ya, yb))
                rects.append(f"+ RECT {layer} ( {xa - half_low} {low - (ea if ya <= yb else eb)} ) "
                             f"( {xa + half_high} {high + (eb if ya <= yb else ea)} )")
            else:
                sys.exit(f"held nets: diagonal segment in net {net_name(entry)}")
        if via:
            x, y = points[-1][0], points[-1][1]
            vias.append(f"{layer} 0 ( {x} {y} ) {via}")
    return rects, vias


def hold(args):
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    head, entries, tail = split_def(text)
    widths = layer_widths(args.lef)
    rules = rule_widths(head)
    routed = set(open(args.nets).read().split())
    kept = []
    held = []
    found = set()
    for entry in entries:
        name = net_name(entry)
        start = routing_start(entry)
        if name in routed:
            found.add(name)
            kept.append(entry if start < 0 else entry[:start].rstrip() + " ;\n")
        elif start < 0:
            kept.append(entry)
        else:
            rects, vias = special_wiring(entry, widths, rules, units)
            connections = entry[:start].rstrip()
            connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections)
            wiring = "".join("\n      " + rect for rect in rects)
            if vias:
                wiring += "\n      + ROUTED " + "\n      NEW ".join(vias)
            held.append(connections + wiring + " ;\n")
    missing = routed - found
    if missing:
        sys.exit(f"held nets: {len(missing)} nets to route are not in the DEF, first {sorted(missing)[0]}")
    special = re.search(r"^SPECIALNETS (\d+) ;\n", head + tail, re.M)
    if not special:
        sys.exit("held nets: no SPECIALNETS section")
    output = head + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + tail
    count = int(special.group(1)) + len(held)
    output = re.sub(r"^SPECIALNETS \d+ ;\n", lambda match: f"SPECIALNETS {count} ;\n" + "".join(held), output,
                    count=1, flags=re.M)
    open(args.output, "w").write(output)
    print(f"held nets: {len(held)} nets held as special wires, {len(found)} left to route")


# ============================================================================
# Splice
# ============================================================================

def splice(args):
    target = open(args.def_file).read()
    head, entries, tail = split_def(target)
    routed_head, routed_entries, routed_tail = split_def(open(args.routed).read())
    routes = {net_name(entry): entry for entry in routed_entries}
    names = set(open(args.nets).read().split())
    result = []
    spliced = 0
    for entry in entries:
        name = net_name(entry)
        if name in names:
            if name not in routes:
                sys.exit(f"held nets: {name} is not in the routed DEF")
            new = routes[name]
            if routing_start(new) < 0:
                start = routing_start(entry)
                if (entry if start < 0 else entry[:start]).count("( ") > 1:
                    sys.exit(f"held nets: {name} has no route")
                result.append(entry if start < 0 else entry[:start].rstrip() + " ;\n")
                spliced += 1
                continue
            start = routing_start(entry)
            connections = entry if start < 0 else entry[:start].rstrip() + "\n"
            connections = connections.rstrip().rstrip(";").rstrip()
            result.append(connections + "\n      " + new[routing_start(new):].lstrip())
            spliced += 1
        else:
            result.append(entry)
    if spliced != len(names):
        sys.exit(f"held nets: {spliced} of {len(names)} nets spliced")
    open(args.output, "w").write(head + f"NETS {len(result)} ;\n" + "".join(result) + "END NETS\n" + tail)
    print(f"held nets: {spliced} routed nets spliced into {args.output}")


# ============================================================================
# Comparison
# ============================================================================

def compare(args):
    start = {net_name(entry): entry for entry in split_def(open(args.def_file).read())[1]}
    final = {net_name(entry): entry for entry in split_def(open(args.routed).read())[1]}
    names = set(open(args.nets).read().split())
    routed = sorted(name for name in final if name in names)
    new = sorted(name for name in final if name not in start and name not in names)
    gone = sorted(name for name in start if name not in final)
    others = sorted(name for name in final if name in start and name not in names
                    and final[name] != start[name])
    with open(args.output, "w") as output:
        for name in routed:
            output.write(f"routed {name}\n")
        for name in new:
            output.write(f"new_unrouted {name}\n")
        for name in gone:
            output.write(f"removed {name}\n")
        for name in others:
            output.write(f"other_changed {name}\n")
    print(f"held nets: {len(routed)} listed nets routed, {len(others)} other nets changed, "
          f"{len(new)} other new nets, {len(gone)} nets removed")
    if others or gone:
        sys.exit("held nets: nets outside the list changed")


def main():
    parser = argparse.ArgumentParser(description="route a few nets while every other wire is held")
    parser.add_argument("mode", choices=["hold", "splice", "compare"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", help="routed scratch DEF for splice, final DEF for compare")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        hold(args)
    elif args.mode == "splice":
        splice(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
