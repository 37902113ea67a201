#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : cluster centers of the spare cells from a routed DEF
# ============================================================================

import argparse
import re
import sys

import numpy

import held_nets

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")
FILL = ("FILLER", "TAPCELL", "DECAP")

# Cluster contents, widest first as they are packed
MEMBERS = [
    ("flop0", "SDFHx1_ASAP7_75t_L"), ("flop1", "SDFHx1_ASAP7_75t_L"),
    ("xor0", "XOR2xp5_ASAP7_75t_L"), ("xnor0", "XNOR2xp5_ASAP7_75t_L"), ("mux0", "AO22x1_ASAP7_75t_L"),
    ("and0", "AND2x2_ASAP7_75t_L"), ("or0", "OR2x2_ASAP7_75t_L"), ("buf0", "BUFx2_ASAP7_75t_L"),
    ("aoi0", "AOI21xp5_ASAP7_75t_L"), ("oai0", "OAI21xp5_ASAP7_75t_L"),
    ("inv0", "INVx2_ASAP7_75t_L"), ("inv1", "INVx2_ASAP7_75t_L"),
    ("nand0", "NAND2xp5_ASAP7_75t_L"), ("nand1", "NAND2xp5_ASAP7_75t_L"),
    ("nor0", "NOR2xp33_ASAP7_75t_L"), ("nor1", "NOR2xp33_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"),
]


# ============================================================================
# Views
# ============================================================================

def cell_views(lefs):
    sizes = {}
    classes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def components(path):
    units = 1000
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    return units, cells


# ============================================================================
# Fillers with no wire above them
# ============================================================================

# A spare sits only where no signal wire or via of M1 and M2 lies over the
# filler, since held wires can't make way for its pins and its own shapes
def open_fillers(def_file, lefs, cells, sizes, units):
    text = open(def_file).read()
    head, entries, tail = held_nets.split_def(text)
    widths = held_nets.layer_widths(lefs)
    rules = held_nets.rule_widths(head)
    row = re.search(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+)", head, re.M)
    site = int(row.group(3))
    height = round(0.27 * units)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    columns = int(die.group(3)) // site + 2
    rows = int(die.group(4)) // height + 2
    taken = numpy.zeros((rows, columns), dtype=bool)
    via_half = round(0.036 * units)
    for entry in entries:
        if held_nets.routing_start(entry) < 0:
            continue
        rects, vias = held_nets.special_wiring(entry, widths, rules, units)
        boxes = []
        for rect in rects:
            words = rect.split()
            if words[2] in ("M1", "M2"):
                boxes.append((int(words[4]), int(words[5]), int(words[8]), int(words[9])))
        for via in vias:
            words = via.split()
            if words[0] in ("M1", "M2"):
                x, y = int(words[3]), int(words[4])
                boxes.append((x - via_half, y - via_half, x + via_half, y + via_half))
        for x1, y1, x2, y2 in boxes:
            taken[max(y1, 0) // height:max(y2 - 1, 0) // height + 1, max(x1, 0) // site:max(x2 - 1, 0) // site + 1] = True
    free = set()
    for name, master, x, y, orient in cells:
        if master.startswith("FILLER"):
            width = round(sizes[master][0] * units)
            column = int(round(x * units)) // site
            line = int(round(y * units)) // height
            if not taken[line, column:column + max(width // site, 1)].any():
                free.add(name)
    return free


# ============================================================================
# Greedy cover
# ============================================================================

# Manhattan balls are squares in rotated coordinates (u = x + y, v = x - y),
# so the number of cells within a radius of any bin is a box sum there
def box_sums(grid, radius):
    prefix = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    prefix[1:, 1:] = grid.cumsum(0).cumsum(1)
    size_u, size_v = grid.shape
    index_u = numpy.arange(size_u)
    index_v = numpy.arange(size_v)
    low_u = numpy.clip(index_u - radius, 0, size_u)
    high_u = numpy.clip(index_u + radius + 1, 0, size_u)
    low_v = numpy.clip(index_v - radius, 0, size_v)
    high_v = numpy.clip(index_v + radius + 1, 0, size_v)
    return (prefix[numpy.ix_(high_u, high_v)] - prefix[numpy.ix_(low_u, high_v)]
            - prefix[numpy.ix_(high_u, low_v)] + prefix[numpy.ix_(low_u, low_v)])


# ============================================================================
# Places of the members
# ============================================================================

# Each member goes to the open stretch of a row nearest to its site, widest
# first, so the cells land exactly where the held wires leave room
def open_runs(args, cells, sizes, units, open_fill):
    text = open(args.def_file).read(2000000)
    rows = {}
    site_width = None
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, orient, count, step = match.groups()
        rows[int(y)] = orient
        site_width = int(step)
    blocked = []
    if args.blocked:
        for line in open(args.blocked):
            if len(line.split()) == 4:
                blocked.append([int(word) for word in line.split()])
    free = {}
    fill_at = {}
    for name, master, x, y, orient in cells:
        if name in open_fill:
            x0 = int(round(x * units))
            y0 = int(round(y * units))
            width = int(round(sizes[master][0] * units))
            height = int(round(sizes[master][1] * units))
            if any(x0 < bx2 and x0 + width > bx1 and y0 < by2 and y0 + height > by1 for bx1, by1, bx2, by2 in blocked):
                continue
            for column in range(x0 // site_width, (x0 + width) // site_width):
                free.setdefault(y0, set()).add(column)
                fill_at[(y0, column)] = name
    runs = []
    for y0, columns in free.items():
        columns = sorted(columns)
        start = columns[0]
        for previous, column in zip(columns, columns[1:] + [None]):
            if column != previous + 1:
                runs.append([y0, start, previous + 1])
                start = column
    return runs, fill_at, rows, site_width


class NoRoom(Exception):
    pass


def pack(args, sites, runs, fill_at, rows, site_width, sizes, units):
    runs = [list(run) for run in runs]
    height = int(round(0.27 * units))
    places = []
    removed = set()
    for index, (x, y, count) in enumerate(sites):
        cx = x * units
        cy = y * units
        for role, master in MEMBERS:
            reach = int(round((args.pack_flop if role.startswith("flop") else args.pack) * units))
            width = int(round(sizes[master][0] * units)) // site_width
            best = None
            for run in runs:
                y0, start, end = run
                if end - start < width or abs(y0 + height / 2 - cy) > reach:
                    continue
                column = min(max(int(cx / site_width - width / 2), start), end - width)
                distance = abs((column + width / 2) * site_width - cx) + abs(y0 + height / 2 - cy)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, run, column)
            if best is None:
                raise NoRoom(index, role)
            distance, run, column = best
            y0, start, end = run
            runs.remove(run)
            if column > start:
                runs.append([y0, start, column])
            if column + width < end:
                runs.append([y0, column + width, end])
            places.append((f"{index:02d}", role, master, column * site_width, y0, rows[y0]))
            for taken in range(column, column + width):
                removed.add(fill_at[(y0, taken)])
    return places, removed


def main():
    parser = argparse.ArgumentParser(description="place spare clusters so that every logic cell is near one")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--radius", type=float, default=30.0, help="planned Manhattan reach in um")
    parser.add_argument("--free", type=float, default=2.0, help="filler area in um2 that a site needs nearby")
    parser.add_argument("--window", type=float, default=8.0, help="half width in um of the site's window")
    parser.add_argument("--pack", type=float, default=12.0, help="Manhattan reach in um of a member from its site")
    parser.add_argument("--pack-flop", type=float, default=20.0, help="Manhattan reach in um of a flop from its site")
    parser.add_argument("--blocked", help="boxes where the router found a spare's pins shut in")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, classes = cell_views(args.lef)
    units, cells = components(args.def_file)
    open_fill = open_fillers(args.def_file, args.lef, cells, sizes, units)
    logic = []
    fillers = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"spare sites: no LEF size for {master}")
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            continue
        if master.startswith("FILLER"):
            if name in open_fill:
                fillers.append((x + width / 2, y + height / 2, width * height, name))
        elif not master.startswith(FILL):
            logic.append((x + width / 2, y + height / 2))
    if not logic:
        sys.exit("spare sites: no logic cells found")
    logic = numpy.array(logic)

    # Rotated grid of 1 um bins over the logic cells
    step = 1.0
    u = logic[:, 0] + logic[:, 1]
    v = logic[:, 0] - logic[:, 1]
    u0, v0 = u.min() - args.radius, v.min() - args.radius
    size_u = int((u.max() + args.radius - u0) / step) + 2
    size_v = int((v.max() + args.radius - v0) / step) + 2
    bin_u = ((u - u0) / step).astype(int)
    bin_v = ((v - v0) / step).astype(int)

    # Candidate sites: bin centers with filler space around them
    grid_u, grid_v = numpy.meshgrid(numpy.arange(size_u), numpy.arange(size_v), indexing="ij")
    site_x = ((grid_u + 0.5) * step + u0 + (grid_v + 0.5) * step + v0) / 2
    site_y = ((grid_u + 0.5) * step + u0 - (grid_v + 0.5) * step - v0) / 2
    free = numpy.zeros(site_x.shape)
    filler_bins = {}
    for fx, fy, area, name in fillers:
        key = (int(fx // args.window), int(fy // args.window))
        filler_bins[key] = filler_bins.get(key, 0.0) + area
    keys_x = (site_x // args.window).astype(int)
    keys_y = (site_y // args.window).astype(int)
    for offset_x in (-1, 0):
        for offset_y in (-1, 0):
            free += numpy.vectorize(lambda a, b: filler_bins.get((a, b), 0.0))(keys_x + offset_x, keys_y + offset_y)
    usable = free >= args.free

    # A site also needs open stretches for the two flops and room for the
    # rest within the members' reach
    runs, fill_at, rows, site_width = open_runs(args, cells, sizes, units, open_fill)
    flop_sites = int(round(sizes["SDFHx1_ASAP7_75t_L"][0] * units)) // site_width
    cluster_sites = sum(int(round(sizes[master][0] * units)) // site_width for role, master in MEMBERS)
    size_x = int(site_x.max()) + 2
    size_y = int(site_y.max()) + 2
    flop_grid = numpy.zeros((size_x, size_y))
    open_grid = numpy.zeros((size_x, size_y))
    for y0, start, end in runs:
        bx = min(int((start + end) / 2 * site_width / units), size_x - 1)
        by = min(int(y0 / units), size_y - 1)
        flop_grid[bx, by] += (end - start) // flop_sites
        open_grid[bx, by] += end - start
    flops_near = box_sums(flop_grid, int(args.pack_flop * 0.7))
    open_near = box_sums(open_grid, int(args.pack * 0.7))
    inside = (site_x >= 0) & (site_y >= 0)
    index_x = numpy.clip(site_x.astype(int), 0, size_x - 1)
    index_y = numpy.clip(site_y.astype(int), 0, size_y - 1)
    usable &= inside & (flops_near[index_x, index_y] >= 2) & (open_near[index_x, index_y] >= 1.2 * cluster_sites)

    for attempt in range(30):
        sites = cover(args, logic, usable, bin_u, bin_v, site_x, site_y, size_u, size_v, step)
        try:
            places, removed = pack(args, sites, runs, fill_at, rows, site_width, sizes, units)
            break
        except NoRoom as failure:
            index, role = failure.args
            x, y, count = sites[index]
            print(f"spare sites: no open room for spare_{index:02d}_{role} at ({x:.1f}, {y:.1f}); site dropped")
            usable &= (numpy.abs(site_x - x) + numpy.abs(site_y - y)) > 3.0
    else:
        sys.exit("spare sites: no plan with room for every cluster")

    with open(args.output, "w") as output:
        output.write("# generated by scripts/spare_sites.py from %s\n" % args.def_file)
        output.write("# cluster  x_um  y_um  cells_nearest\n")
        for index, (x, y, count) in enumerate(sites):
            output.write(f"{index:02d} {x:.3f} {y:.3f} {count}\n")
    with open(args.output.replace(".txt", "_places.txt"), "w") as output:
        output.write("# generated by scripts/spare_sites.py: cluster role master x y orient (DEF units)\n")
        for line in places:
            output.write(" ".join(str(word) for word in line) + "\n")
    with open(args.output.replace(".txt", "_fillers.txt"), "w") as output:
        output.write("# generated by scripts/spare_sites.py: fillers that the spares replace\n")
        for name in sorted(removed):
            output.write(name + "\n")
    print(f"spare sites: {len(sites)} clusters for {len(logic)} logic cells at a reach of {args.radius} um")


# ============================================================================
# Cover
# ============================================================================

def cover(args, logic, usable, bin_u, bin_v, site_x, site_y, size_u, size_v, step):
    radius = int(args.radius / step)
    remaining = numpy.ones(len(logic), dtype=bool)
    sites = []
    while remaining.any():
        grid = numpy.zeros((size_u, size_v))
        numpy.add.at(grid, (bin_u[remaining], bin_v[remaining]), 1)
        counts = numpy.where(usable, box_sums(grid, radius), -1)
        best = numpy.unravel_index(numpy.argmax(counts), counts.shape)
        if counts[best] <= 0:
            sys.exit(f"spare sites: {int(remaining.sum())} cells have no site with filler space within reach")
        x, y = site_x[best], site_y[best]
        covered = (numpy.abs(bin_u - best[0]) <= radius) & (numpy.abs(bin_v - best[1]) <= radius)
        sites.append((x, y, int((covered & remaining).sum())))
        remaining &= ~covered

    # Each site moves to the middle of the cells nearest to it, and a site
    # goes when the others, so moved, still reach every cell
    usable_u, usable_v = numpy.nonzero(usable)

    def settle(centers):
        for _ in range(20):
            distance = numpy.abs(bin_u[:, None] - centers[None, :, 0]) + numpy.abs(bin_v[:, None] - centers[None, :, 1])
            nearest = distance.argmin(1)
            moved = centers.copy()
            for index in range(len(centers)):
                members = nearest == index
                if not members.any():
                    continue
                middle_u = (bin_u[members].min() + bin_u[members].max()) / 2
                middle_v = (bin_v[members].min() + bin_v[members].max()) / 2
                pick = numpy.argmin(numpy.abs(usable_u - middle_u) + numpy.abs(usable_v - middle_v))
                moved[index] = (usable_u[pick], usable_v[pick])
            if (moved == centers).all():
                break
            centers = moved
        distance = numpy.maximum(numpy.abs(bin_u[:, None] - centers[None, :, 0]),
                                 numpy.abs(bin_v[:, None] - centers[None, :, 1]))
        return centers, distance.min(1).max()

    centers = numpy.array([numpy.unravel_index(numpy.argmin((site_x - x) ** 2 + (site_y - y) ** 2), site_x.shape)
                           for x, y, count in sites])
    centers, reach = settle(centers)
    if reach > radius:
        centers = numpy.array([numpy.unravel_index(numpy.argmin((site_x - x) ** 2 + (site_y - y) ** 2), site_x.shape)
                               for x, y, count in sites])
    dropped = True
    while dropped and len(centers) > 1:
        dropped = False
        for index in range(len(centers)):
            trial, reach = settle(numpy.delete(centers, index, 0))
            if reach <= radius:
                centers = trial
                dropped = True
                break
    distance = numpy.maximum(numpy.abs(bin_u[:, None] - centers[None, :, 0]), numpy.abs(bin_v[:, None] - centers[None, :, 1]))
    nearest = distance.argmin(1)
    sites = [(site_x[tuple(center)], site_y[tuple(center)], int((nearest == index).sum()))
             for index, center in enumerate(centers)]

    # Rows from bottom to top, then left to right, so names follow the die
    sites.sort(key=lambda site: (round(site[1] / (2 * args.radius)), site[0]))
    return sites


if __name__ == "__main__":
    main()
