#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cell map of a layout, and its check
# ============================================================================

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_coverage import CLASSES, Failure, read_def, spare_parts  # noqa: E402

COLUMNS = ['name', 'class', 'master', 'x_um', 'y_um', 'orientation', 'cluster']


def layout_rows(def_file):
    """Map rows of every spare cell of a DEF, by name."""
    design, units, components, _ = read_def(def_file)
    rows = {}
    for name, master, status, x, y, orientation in components:
        if not name.startswith('spare_'):
            continue
        parts = spare_parts(name)
        if parts is None:
            raise Failure(f'{name}: spare name without a cluster and class')
        if status == 'UNPLACED':
            raise Failure(f'{name} is not placed')
        cluster, kind = parts
        rows[name] = {'name': name, 'class': kind, 'master': master, 'x_um': f'{x / units:.3f}',
                      'y_um': f'{y / units:.3f}', 'orientation': orientation, 'cluster': cluster}
    if not rows:
        raise Failure(f'{def_file} holds no spare cells')
    return design, rows


def order(row):
    return row['cluster'], row['name']


def check(layout, map_file):
    """Faults of a map against the layout's spare cells."""
    with open(map_file, newline='') as text:
        reader = csv.DictReader(text)
        if reader.fieldnames != COLUMNS:
            raise Failure(f'{map_file}: columns {",".join(reader.fieldnames or [])}, '
                          f'expected {",".join(COLUMNS)}')
        listed = {}
        faults = []
        for row in reader:
            if None in row or None in row.values():
                faults.append(f'{map_file} line {reader.line_num}: {len(COLUMNS)} fields expected')
                continue
            if row['name'] in listed:
                faults.append(f'{row["name"]} is listed twice')
            listed[row['name']] = row

    for name in sorted(set(layout) - set(listed)):
        faults.append(f'{name} of the layout is not in the map')
    for name in sorted(set(listed) - set(layout)):
        faults.append(f'{name} of the map is not in the layout')
    for name in sorted(set(listed) & set(layout)):
        mapped, placed = listed[name], layout[name]
        if (mapped['x_um'], mapped['y_um'], mapped['orientation']) != \
                (placed['x_um'], placed['y_um'], placed['orientation']):
            faults.append(f'{name} is at ({mapped["x_um"]}, {mapped["y_um"]}) {mapped["orientation"]} in the map, '
                          f'({placed["x_um"]}, {placed["y_um"]}) {placed["orientation"]} in the layout')
        for key in ('master', 'class', 'cluster'):
            if mapped[key] != placed[key]:
                faults.append(f'{name}: {key} {mapped[key]} in the map, {placed[key]} in the layout')

    clusters = {}
    for row in listed.values():
        clusters.setdefault(row['cluster'], set()).add(row['class'])
    for cluster, classes in sorted(clusters.items()):
        missing = [kind for kind in CLASSES if kind not in classes]
        if missing:
            faults.append(f'cluster {cluster} of the map lacks {" ".join(missing)}')
    return faults, len(listed), len(clusters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument('--output', help='map to write')
    action.add_argument('--check', help='map to compare with the layout')
    arguments = parser.parse_args()

    label = 'spare_map'
    try:
        design, layout = layout_rows(arguments.def_file)
        label = f'spare_map {design}'
        if arguments.output:
            with open(arguments.output, 'w', newline='') as text:
                writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator='\n')
                writer.writeheader()
                for row in sorted(layout.values(), key=order):
                    writer.writerow(row)
            clusters = len({row['cluster'] for row in layout.values()})
            print(f'{label}: {len(layout)} spare cells in {clusters} clusters written to {arguments.output}')
            return 0

        faults, rows, clusters = check(layout, arguments.check)
        for fault in faults:
            print(f'{label}: FAIL {fault}')
        if faults:
            print(f'{label}: FAIL {len(faults)} fault{"s" if len(faults) > 1 else ""} in {arguments.check}')
            return 1
        print(f'{label}: PASS {rows} rows of {arguments.check} match the layout\'s spare cells in place, '
              f'orientation and master, {clusters} clusters of every class')
        return 0
    except (Failure, OSError, ValueError, csv.Error) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
