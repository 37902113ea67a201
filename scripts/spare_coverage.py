#!/usr/bin/env python3
# ============================================================================
# spare_coverage.py : spare-cell clusters and their reach
# ============================================================================

import argparse
import re
import sys

import numpy

CLASSES = ('inv', 'buf', 'nand', 'nor', 'and', 'or', 'aoi', 'oai', 'xor', 'xnor', 'mux', 'flop',
           'tiehi', 'tielo')
HIGH_CLASSES = ('nand', 'and')
TIE_CLASSES = {'tiehi': 'high', 'tielo': 'low'}
SPARE_NAME = re.compile(r'spare_(\d+)_([a-z]+?)(\d*)$')
OTHER_PREFIXES = ('FILLER', 'TAPCELL', 'DECAP')
ROTATED = ('E', 'W', 'FE', 'FW')


class Failure(Exception):
    pass


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lefs(paths):
    """Size, class and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for name, body in re.findall(r'^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', content, re.M | re.S):
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, re.M)
            kind = re.search(r'^\s*CLASS\s+(\S+)', body, re.M)
            if not size or not kind:
                raise Failure(f'{path}: macro {name} has no SIZE or CLASS')
            pins = {}
            for pin, pin_body in re.findall(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                use = re.search(r'^\s*USE\s+(\S+)', pin_body, re.M)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'^\s*DIRECTION\s+(\S+)', pin_body, re.M)
                pins[pin] = direction.group(1) if direction else 'INOUT'
            masters[name] = {'size': (float(size.group(1)), float(size.group(2))),
                             'class': kind.group(1), 'pins': pins}
    return masters


def read_def(path, net_prefix='spare_'):
    """Design name, units, components, and the nets of every pin of a spare.

    Components are (name, master, status, x, y, orientation) with places in
    database units. Pins maps (component, pin) to its net for components
    whose name starts with net_prefix."""
    design = None
    units = None
    components = []
    pins = {}
    declared = {}
    section = None
    statement = ''
    net = None
    connecting = False
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'DESIGN':
                    design = words[1]
                elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = int(words[3])
                elif words[0] in ('COMPONENTS', 'NETS') and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                    statement = ''
                    count = 0
                continue
            if line.startswith('END '):
                if line.split()[1] != section:
                    raise Failure(f'{path}: {line.strip()} inside {section}')
                if count != declared[section]:
                    raise Failure(f'{path}: {count} {section.lower()} read, {declared[section]} declared')
                section = None
                continue

            if section == 'COMPONENTS':
                statement += line
                if ';' not in line:
                    continue
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*);', statement, re.S)
                statement = ''
                if not match:
                    raise Failure(f'{path}: unparsed component {line.strip()[:80]}')
                count += 1
                name, master, rest = match.groups()
                place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
                if place:
                    status, x, y, orientation = place.groups()
                    components.append((name, master, status, int(x), int(y), orientation))
                else:
                    components.append((name, master, 'UNPLACED', None, None, None))
                continue

            # Nets: only the connection list ahead of the first option
            stripped = line.lstrip()
            if stripped.startswith('- '):
                count += 1
                net = stripped.split()[1]
                connecting = True
                stripped = stripped[2 + len(net) + 1:]
            if connecting:
                head = stripped.split('+', 1)[0].split(';', 1)[0]
                for component, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                    if component.startswith(net_prefix):
                        pins[(component, pin)] = net
                if '+' in stripped or ';' in stripped:
                    connecting = False
    if design is None or units is None:
        raise Failure(f'{path}: no DESIGN or UNITS line')
    for name in ('COMPONENTS', 'NETS'):
        if name not in declared:
            raise Failure(f'{path}: no {name} section')
    if section is not None:
        raise Failure(f'{path}: {section} section not closed')
    return design, units, components, pins


def spare_parts(name):
    """Cluster and class of a spare cell name, or None."""
    match = SPARE_NAME.match(name)
    if not match:
        return None
    return match.group(1), match.group(2)


def center(component, masters, units):
    name, master, _, x, y, orientation = component
    width, height = masters[master]['size']
    if orientation in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# ============================================================================
# Coverage
# ============================================================================

def nearest(points, centers):
    """Index and Manhattan distance of the nearest and second nearest center."""
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    centers = numpy.asarray(centers, dtype=float).reshape(-1, 2)
    distances = (numpy.abs(points[:, None, 0] - centers[None, :, 0])
                 + numpy.abs(points[:, None, 1] - centers[None, :, 1]))
    order = numpy.argsort(distances, axis=1)
    rows = numpy.arange(len(points))
    first = order[:, 0]
    if len(centers) > 1:
        second = order[:, 1]
        return first, distances[rows, first], second, distances[rows, second]
    return first, distances[rows, first], None, None


def survey(def_file, lefs):
    """Clusters, covered cells and the faults of the spare cells of a layout."""
    masters = read_lefs(lefs)
    design, units, components, pins = read_def(def_file)
    faults = []
    clusters = {}
    cells = []
    standard = 0
    for component in components:
        name, master = component[0], component[1]
        if master not in masters:
            raise Failure(f'{name}: master {master} is in no LEF')
        if master.startswith(OTHER_PREFIXES) or masters[master]['class'] == 'BLOCK':
            continue
        standard += 1
        if component[2] == 'UNPLACED':
            faults.append(f'{name} is not placed')
            continue
        parts = spare_parts(name)
        if name.startswith('spare_') and parts is None:
            faults.append(f'{name}: spare name without a cluster and class')
            continue
        if parts:
            clusters.setdefault(parts[0], []).append((component, parts[1]))
        else:
            cells.append((name, center(component, masters, units)))

    # Classes and tie nets of each cluster
    summary = []
    for cluster in sorted(clusters):
        members = clusters[cluster]
        points = [center(component, masters, units) for component, _ in members]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(abs(x - middle[0]) + abs(y - middle[1]) for x, y in points)
        classes = {kind for _, kind in members}
        missing = [kind for kind in CLASSES if kind not in classes]
        if missing:
            faults.append(f'cluster {cluster} lacks {" ".join(missing)}')
        for component, kind in members:
            name, master = component[0], component[1]
            for pin, direction in sorted(masters[master]['pins'].items()):
                net = pins.get((name, pin))
                if kind in TIE_CLASSES:
                    if direction != 'OUTPUT':
                        continue
                    wanted = f'spare_{cluster}_{TIE_CLASSES[kind]}'
                elif direction == 'INPUT':
                    wanted = f'spare_{cluster}_{"high" if kind in HIGH_CLASSES else "low"}'
                else:
                    continue
                if net != wanted:
                    faults.append(f'{name} {pin} is on {net or "no net"}, not on {wanted}')
        summary.append({'cluster': cluster, 'center': middle, 'spread': spread, 'size': len(members),
                        'classes': classes, 'missing': missing})
    return {'design': design, 'clusters': summary, 'cells': cells, 'standard': standard,
            'spares': sum(len(members) for members in clusters.values()), 'faults': faults}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--limit', type=float, default=35.0, help='um, Manhattan, cell centers')
    arguments = parser.parse_args()

    label = f'spare_coverage {arguments.def_file}'
    try:
        found = survey(arguments.def_file, arguments.lef)
        label = f'spare_coverage {found["design"]}'
        clusters = found['clusters']
        cells = found['cells']
        if not clusters:
            raise Failure('no spare cells (spare_K_*) in the layout')
        if not cells:
            raise Failure('no register or logic cells in the layout')
        faults = found['faults']

        # Nearest cluster of every register and logic cell
        centers = [entry['center'] for entry in clusters]
        index, distance, _, _ = nearest([point for _, point in cells], centers)
        for number, entry in enumerate(clusters):
            served = numpy.flatnonzero(index == number)
            entry['served'] = len(served)
            if len(served):
                worst = served[numpy.argmax(distance[served])]
                entry['farthest'] = (float(distance[worst]), cells[worst][0])

        for entry in clusters:
            x, y = entry['center']
            held = f'{len(CLASSES) - len(entry["missing"])} of {len(CLASSES)} classes'
            if entry['missing']:
                held += ', lacks ' + ' '.join(entry['missing'])
            farthest = entry.get('farthest')
            reach = f'farthest {farthest[0]:.1f} um ({farthest[1]})' if farthest else 'nearest to no cell'
            print(f'{label}: cluster {entry["cluster"]} at ({x:.2f}, {y:.2f}) um, {entry["size"]} cells, '
                  f'{held}, spread {entry["spread"]:.2f} um; nearest for {entry["served"]} cells, {reach}')

        worst = int(numpy.argmax(distance))
        reach = float(distance[worst])
        name = cells[worst][0]
        cluster = clusters[int(index[worst])]['cluster']
        share = 100.0 * found['spares'] / found['standard']
        print(f'{label}: {found["spares"]} spare cells in {len(clusters)} clusters, {share:.2f}% of '
              f'{found["standard"]} placed standard cells without fill, taps and decaps')
        print(f'{label}: largest distance {reach:.1f} um from {name} to cluster {cluster}, over '
              f'{len(cells)} register and logic cells, limit {arguments.limit:g} um')
        if reach > arguments.limit:
            faults.insert(0, f'distance {reach:.1f} um over the limit of {arguments.limit:g} um at {name} '
                             f'(nearest cluster {cluster})')
        for fault in faults:
            print(f'{label}: FAIL {fault}')
        if faults:
            print(f'{label}: FAIL {len(faults)} fault{"s" if len(faults) > 1 else ""}; largest distance {reach:.1f} um, '
                  f'{len(clusters)} clusters')
            return 1
        print(f'{label}: PASS largest distance {reach:.1f} um (limit {arguments.limit:g} um), '
              f'{len(clusters)} clusters of every class, {found["spares"]} spare cells ({share:.2f}%)')
        return 0
    except (Failure, OSError, ValueError) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
