#!/usr/bin/env python3
# ============================================================================
# targets.py : utilization, SLVT share and clock arrival across levels
# ============================================================================

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import read_pairs  # noqa: E402


class Failure(Exception):
    pass


def census_of(path):
    if not os.path.exists(path):
        raise Failure(f'missing census {path}')
    pairs, _ = read_pairs(path)
    for key in ('stage', 'tree', 'core_um2', 'cell_um2', 'fill_um2', 'tap_um2', 'memory_um2', 'cells',
                'slvt_cells', 'blocks'):
        if key not in pairs:
            raise Failure(f'{path} has no {key}')
    return pairs


def main():
    parser = argparse.ArgumentParser(description='Targets that the sign-off command does not measure')
    parser.add_argument('--top', default='kvt')
    parser.add_argument('--flat', required=True, help='work folder of the flat timing check')
    parser.add_argument('--slvt-limit', type=float, required=True, help='percent of cells')
    parser.add_argument('--offset-limit', type=float, required=True,
                        help='ps between the mean register arrivals of a block and of the top')
    parser.add_argument('--census', action='append', default=[], help='LEVEL=FILE in place of the measured census')
    arguments = parser.parse_args()

    label = f'targets {arguments.top}'
    try:
        # Census of every level
        paths = {os.path.basename(path)[:-len('.census')]: path
                 for path in glob.glob(os.path.join(arguments.flat, 'inputs', '*.census'))}
        for item in arguments.census:
            level, path = item.split('=', 1)
            paths[level] = path
        if arguments.top not in paths:
            raise Failure(f'no census of {arguments.top} under {arguments.flat}/inputs')
        census = {level: census_of(path) for level, path in paths.items()}
        top = census[arguments.top]
        blocks = top['blocks'].strip('{}').split()
        instances = list(zip(blocks[0::2], blocks[1::2]))
        for _, master in instances:
            if master not in census:
                raise Failure(f'no census of {master}')

        misses = []
        stages = ', '.join(f'{level} {census[level]["stage"]}' for level in sorted(census))

        # Utilization of the top's core as the outline counts it. A block
        # counts with its fill and taps, because no top cell can be placed
        # inside it, while the top's own fill and taps are left out.
        top_cells = float(top['cell_um2'])
        top_memories = float(top['memory_um2'])
        outlines = 0.0
        for _, master in instances:
            block = census[master]
            outlines += sum(float(block[key]) for key in ('cell_um2', 'fill_um2', 'tap_um2', 'memory_um2'))
        used = top_cells + top_memories + outlines
        core = float(top['core_um2'])
        utilization = 100.0 * used / core
        print(f'{label}: utilization {utilization:.1f}% ({used:.0f} of {core:.0f} um2: top cells without fill '
              f'and taps {top_cells:.0f}, top SRAMs {top_memories:.0f}, {len(instances)} blocks with their SRAMs, '
              f'cells, fill and taps {outlines:.0f}); figure only')
        print(f'{label}: top fill {float(top["fill_um2"]):.0f} um2 and taps {float(top["tap_um2"]):.0f} um2, '
              f'not counted')

        # SLVT share of cells over every level
        cells = int(top['cells'])
        slvt = int(top['slvt_cells'])
        for _, master in instances:
            cells += int(census[master]['cells'])
            slvt += int(census[master]['slvt_cells'])
        share = 100.0 * slvt / cells
        verdict = 'PASS' if share <= arguments.slvt_limit else 'FAIL'
        if verdict == 'FAIL':
            misses.append(f'SLVT share {share:.1f}%')
        print(f'{label}: {verdict} SLVT share {share:.1f}% ({slvt} of {cells} cells), limit {arguments.slvt_limit:g}%')

        # Register clock arrivals by level, from the flat timing sessions
        trees = [level for level in census if census[level]['tree'] != 'yes']
        if trees:
            misses.append('clock arrival not measured')
            print(f'{label}: FAIL clock skew and insertion delay not measured: no clock tree at '
                  + ', '.join(f'{level} ({census[level]["stage"]})' for level in trees))
        else:
            for corner in ('SS', 'FF'):
                result = os.path.join(arguments.flat, f'func_{corner}.txt')
                if not os.path.exists(result):
                    raise Failure(f'missing {result}')
                _, multiple = read_pairs(result)
                clocks = {}
                for entry in multiple.get('clock', []):
                    clock, part, count, least, most, mean = entry.split()
                    clocks.setdefault(clock, {})[part] = (int(count), float(least), float(most), float(mean))
                if not clocks:
                    raise Failure(f'{result} has no clock arrivals')
                for clock, parts in sorted(clocks.items()):
                    if arguments.top not in parts:
                        raise Failure(f'{result}: no {arguments.top} registers on {clock}')
                    insertion = max(values[2] for values in parts.values())
                    skew = insertion - min(values[1] for values in parts.values())
                    offsets = []
                    for part, values in sorted(parts.items()):
                        if part == arguments.top:
                            continue
                        offset = values[3] - parts[arguments.top][3]
                        offsets.append(f'{part} {offset:+.1f} ps')
                        if abs(offset) > arguments.offset_limit:
                            misses.append(f'{clock} {corner} {part} offset {offset:+.1f} ps')
                    verdict = 'FAIL' if any(miss.startswith(f'{clock} {corner} ') for miss in misses) else 'PASS'
                    print(f'{label}: {verdict} clock {clock} at {corner}: insertion {insertion:.1f} ps, '
                          f'skew {skew:.1f} ps over {sum(values[0] for values in parts.values())} registers; '
                          f'block registers against the top\'s mean: {", ".join(offsets) or "no blocks"}, '
                          f'limit {arguments.offset_limit:g} ps')

        if misses:
            print(f'{label}: FAIL {"; ".join(misses)} (layouts {stages})')
            return 1
        print(f'{label}: PASS utilization {utilization:.1f}%, SLVT {share:.1f}% (layouts {stages})')
        return 0
    except (Failure, OSError, ValueError) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
