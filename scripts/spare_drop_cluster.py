#!/usr/bin/env python3
# ============================================================================
# spare_drop_cluster.py : layout copy without one spare cluster
# ============================================================================

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_coverage import Failure, nearest, read_def, survey  # noqa: E402


def worst_loss(found):
    """Cluster whose loss leaves the farthest cell, and that distance."""
    clusters = found['clusters']
    if len(clusters) < 2:
        raise Failure(f'{len(clusters)} clusters, at least two needed')
    points = [point for _, point in found['cells']]
    first, near, second, other = nearest(points, [entry['center'] for entry in clusters])
    losses = []
    for number in range(len(clusters)):
        moved = first == number
        reach = max(float(other[moved].max()) if moved.any() else 0.0,
                    float(near[~moved].max()) if (~moved).any() else 0.0)
        losses.append(reach)
    chosen = int(numpy.argmax(losses))
    return clusters[chosen]['cluster'], losses[chosen]


def write_without(source, target, prefix):
    """Copy of a DEF without the components and nets named prefix*."""
    dropped = {'COMPONENTS': 0, 'NETS': 0}
    for writing in (False, True):
        section = None
        skipping = False
        with open(source) as text, open(target if writing else os.devnull, 'w') as output:
            for line in text:
                words = line.split()
                if section is None:
                    if words and words[0] in dropped and len(words) == 3:
                        section = words[0]
                        if writing:
                            line = f'{section} {int(words[1]) - dropped[section]} ;\n'
                    output.write(line)
                    continue
                if line.startswith('END '):
                    section = None
                    output.write(line)
                    continue
                if words[:1] == ['-']:
                    skipping = words[1].startswith(prefix)
                    if skipping and not writing:
                        dropped[section] += 1
                if not skipping:
                    output.write(line)
                if line.rstrip().endswith(';'):
                    skipping = False
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    try:
        found = survey(arguments.def_file, arguments.lef)
        cluster, reach = worst_loss(found)
        prefix = f'spare_{cluster}_'

        # A spare already wired into the logic would leave a dangling pin
        _, _, _, pins = read_def(arguments.def_file, prefix)
        wired = sorted(f'{component} {pin} on {net}' for (component, pin), net in pins.items()
                       if not net.startswith(prefix))
        if wired:
            raise Failure(f'cluster {cluster} is wired to other nets: {", ".join(wired[:4])}')

        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        dropped = write_without(arguments.def_file, arguments.output, prefix)
        print(f'spare_drop_cluster: cluster {cluster} left out ({dropped["COMPONENTS"]} cells, '
              f'{dropped["NETS"]} nets), which leaves {reach:.1f} um as the largest distance')
        return 0
    except (Failure, OSError, ValueError) as error:
        print(f'spare_drop_cluster: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
