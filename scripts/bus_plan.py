#!/usr/bin/env python3

# ============================================================================
# bus_plan.py : long buses of the top level and their document
# ============================================================================

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import Failure, latest_stage, read_pairs, run_session  # noqa: E402


def layout_folder(level):
    """The final layout of a level: the spared one of release 1.2."""
    return f'build/flow/{level}/spare'

DESCRIPTIONS = {
    'cmd_data':      'Command beats from the west edge through the ingress skid into the hasher',
    'lookup_table0': 'Lookup request (b0 and fingerprint) from the hasher to u_table0',
    'lookup_table1': 'Lookup request (b1 and fingerprint) from the hasher to u_table1',
    'update_table0': 'Row update request from the row-update path to u_table0',
    'update_table1': 'Row update request from the row-update path to u_table1',
    'result_table0': 'Row, slot match and hit from u_table0 to the merge and the row-update path',
    'result_table1': 'Row, slot match and hit from u_table1 to the merge and the row-update path',
    'completion':    'Completion data from the probe to the egress queues',
    'cache_line':    'Value-cache line from the four data banks to the egress response register',
    'rsp_data':      'Response data from the egress output buffer to the east edge',
    'bio_data':      'Block I/O commands from the egress output buffer to the east edge',
    'rfl_data':      'Bucket refill data from the east edge to the refill port register',
}


def digest(path):
    hashed = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            hashed.update(block)
    return hashed.hexdigest()[:12]


# ============================================================================
# Figures by bus
# ============================================================================

def summarize(rows):
    buses = {}
    for row in rows:
        bus = buses.setdefault(row['bus'], {'bits': {}, 'unreached': [], 'unread': []})
        if row['start'] == '-':
            # A bit that drives or loads nothing is left out, not failed
            if row['end'] == 'unread':
                bus['unread'].append(row['bit'])
            else:
                bus['unreached'].append((row['bit'], row['end']))
            continue
        stage = {
            'index': int(row['stage']),
            'slack': float(row['slack_ps']),
            'placed': float(row['placed_um']),
            'routed': float(row['routed_um']),
            'layers': [layer for layer in row['layers'].split(',') if layer],
            'span': abs(float(row['end_x']) - float(row['start_x'])) + abs(float(row['end_y']) - float(row['start_y'])),
            'end': row['end'],
        }
        bus['bits'].setdefault(row['bit'], []).append(stage)

    figures = {}
    for name, bus in buses.items():
        if not bus['bits']:
            figures[name] = {'bits': 0, 'unreached': bus['unreached'], 'unread': bus['unread']}
            continue
        spans = {bit: sum(stage['span'] for stage in stages) for bit, stages in bus['bits'].items()}
        wires = {bit: sum(stage['placed'] for stage in stages) for bit, stages in bus['bits'].items()}
        routes = {bit: sum(stage['routed'] for stage in stages) for bit, stages in bus['bits'].items()}
        stations = [len(stages) - 1 for stages in bus['bits'].values()]
        registers = sorted({re.sub(r'\[\d+\]|\$.*', '', stage['end'].rsplit('/', 1)[0])
                            for stages in bus['bits'].values() for stage in sorted(stages, key=lambda item: item['index'])[:-1]})
        worst_bit, worst_stage = min(((bit, stage) for bit, stages in bus['bits'].items() for stage in stages),
                                     key=lambda item: item[1]['slack'])
        longest = max(spans, key=spans.get)
        figures[name] = {
            'bits': len(bus['bits']),
            'unreached': bus['unreached'],
            'unread': bus['unread'],
            'span': spans[longest],
            'longest': longest,
            'wire': max(wires.values()),
            'routed': max(routes.values()),
            'stations': (min(stations), max(stations)),
            'station_registers': registers,
            'layers': sorted({layer for stages in bus['bits'].values() for stage in stages for layer in stage['layers']},
                             key=lambda layer: int(layer.lstrip('M')) if layer.lstrip('M').isdigit() else 99),
            'slack': worst_stage['slack'],
            'worst_bit': worst_bit,
            'worst_end': worst_stage['end'],
        }
    return figures


# ============================================================================
# Document
# ============================================================================

def stations_text(figure):
    least, most = figure['stations']
    return str(least) if least == most else f'{least} to {most}'


def write_document(path, figures, info, database, fingerprint, routed):
    width = float(info['core_width'])
    third = width / 3
    long_buses = sorted((name for name, figure in figures.items() if figure['bits'] and figure['span'] > third),
                        key=lambda name: -figures[name]['span'])
    short_buses = sorted(name for name, figure in figures.items() if figure['bits'] and figure['span'] <= third)
    wire_heading = 'Wire, routed (um)' if routed else 'Wire, estimated (um)'

    lines = [
        '.. ============================================================================',
        '.. bus_plan.rst : long buses of the top level',
        '.. ============================================================================',
        '',
        '=====================',
        'Poblano-KVT Bus Plan',
        '=====================',
        '',
        f'This document is generated by ``scripts/bus_plan.py`` (``make bus-plan``) from '
        f'``{database}`` (stage ``{info["stage"]}``, SHA-256 ``{fingerprint}``), so it is '
        'regenerated rather than edited. '
        + ('Lengths and layers are those of the routed wires, and slack comes from the '
           f'{info["parasitics"]} parasitics with {info["clocks"]} clocks, at the 1.1 GHz grade '
           'at which the top is closed.' if routed else
           'The database is placed but not routed, so every length is an estimate from the placed '
           'pin positions, no layer is known yet, and slack comes from parasitics '
           f'{info["parasitics"]} with {info["clocks"]} clocks.'),
    ]
    lines += [
        '',
        '1. Long Buses',
        '=============',
        '',
        f'The core is {width:.1f} um wide, so every bus whose longest bit spans more than '
        f'{third:.1f} um between its source and its far end is listed below. The span is the '
        'Manhattan distance from the start to the end of each stage, summed over the stages, and the '
        'wire is the distance along the timed path through every cell on it. A station is a register '
        'that the bus passes between its source and its far end.',
        '',
    ]
    if long_buses:
        header = ('Bus', 'Bits', 'Span (um)', wire_heading, 'Stations', 'Layers', 'Worst stage (ps)')
        body = [(name, str(figures[name]['bits']), f'{figures[name]["span"]:.1f}',
                 f'{figures[name]["routed"] if routed else figures[name]["wire"]:.1f}',
                 stations_text(figures[name]), ' '.join(figures[name]['layers']) or 'not routed',
                 f'{figures[name]["slack"]:+.1f}') for name in long_buses]
        lines += table(header, body)
        lines += ['', 'The buses carry the following signals.', '']
        lines += table(('Bus', 'Signals'), [(name, DESCRIPTIONS.get(name, '')) for name in long_buses])
    else:
        lines.append('No traced bus is longer than a third of the core width.')
    lines += [
        '',
        '2. Station Placement',
        '====================',
        '',
        'A station register sits on two nets, one from the source and one to the far end. Its total '
        'half-perimeter wirelength is the same anywhere inside the bounding box of the two ends, so '
        'the wirelength term of the analytic placer, a log-sum-exp approximation of that length in '
        '"A Multilevel Analytical Placement for 3D ICs" (Cong and Luo, Section III.B), does not fix '
        'where along the bus the station lands. The density penalty of the same paper (Section III.D) '
        'decides it, and moves the station towards free area. Fixed macros enter that density as '
        'blocked area with a margin kept clear around them ("Analytic Placement Optimization Using '
        'Nonlinear Methodologies", Lu, slide "Density Scaling for Fixed Macros"), and filler cells take '
        'up the spare area so that movable cells are not spread over the whole core (Lu, slide "Dummy '
        'Cell Insertion", and Cong and Luo, Section V). A station between the macro rows therefore '
        'lands in the logic band, but its position along the bus is left to the timing weights and to '
        'density. Where two stages of a bus must be balanced, the station is given a fixed location or '
        'a placement region in the band rather than left to the placer.',
        '',
    ]
    with_stations = [name for name in long_buses if figures[name]['stations'][1] > 0]
    if with_stations:
        lines.append('The long buses below pass stations in this run.')
        lines.append('')
        lines += table(('Bus', 'Station registers'),
                       [(name, ', '.join(figures[name]['station_registers'])) for name in with_stations])
    else:
        lines.append('In this run no long bus passes a station.')
    lines += [
        '',
        '3. Shorter Buses',
        '================',
        '',
        'The buses below were traced as well and span no more than a third of the core width.',
        '',
    ]
    if short_buses:
        body = [(name, str(figures[name]['bits']), f'{figures[name]["span"]:.1f}', stations_text(figures[name]),
                 f'{figures[name]["slack"]:+.1f}') for name in short_buses]
        lines += table(('Bus', 'Bits', 'Span (um)', 'Stations', 'Worst stage (ps)'), body)
    else:
        lines.append('None.')
    # Paragraphs are wrapped, tables and headings are not
    wrapped = []
    for line in lines:
        if len(line) > 78 and not line.startswith(('=', '..')) and '  ' not in line:
            wrapped.extend(textwrap.wrap(line, 78, break_on_hyphens=False))
        else:
            wrapped.append(line)
    with open(path, 'w') as document:
        document.write('\n'.join(wrapped) + '\n')


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Bus plan of the top level')
    parser.add_argument('--top', default='kvt')
    parser.add_argument('--work', required=True)
    parser.add_argument('--pnr', required=True, help='command that runs a Tcl script')
    parser.add_argument('--document', help='reStructuredText file to write')
    parser.add_argument('--case', help='constraints sourced after the functional SDC')
    arguments = parser.parse_args()

    label = f'bus_plan {arguments.top}'
    try:
        os.makedirs(arguments.work, exist_ok=True)
        stage = latest_stage(arguments.top)
        database = f'{layout_folder(arguments.top)}/{stage}.odb'
        table_path = os.path.join(arguments.work, 'buses.tsv')
        for stale in (table_path, table_path + '.info'):
            if os.path.exists(stale):
                os.remove(stale)
        run_session(arguments.pnr, 'scripts/bus_plan.tcl',
                    {'FLOW_LEVEL': arguments.top, 'FLOW_BUILD': layout_folder(arguments.top),
                     'CHECK_STAGE': stage, 'CHECK_OUTPUT': table_path,
                     'CHECK_SPEF': f'build/signoff/{arguments.top}/parasitics/SS.spef',
                     'CHECK_CASE': os.path.abspath(arguments.case) if arguments.case else '',
                     'THREADS': os.environ.get('THREADS', '4')},
                    os.path.join(arguments.work, 'bus_plan.log'))
        info, _ = read_pairs(table_path + '.info')
        with open(table_path) as text:
            rows = list(csv.DictReader(text, delimiter='\t'))
        figures = summarize(rows)
        routed = int(info['routed_nets']) > 0
        state = 'routed' if routed else f'estimated, {stage} not routed'
        third = float(info['core_width']) / 3

        misses = []
        for name in sorted(figures, key=lambda item: -figures[item].get('span', 0)):
            figure = figures[name]
            for bit, reason in figure['unreached'][:3]:
                misses.append(f'{name} {bit}: {reason}')
            if figure['unreached']:
                print(f'{label}: FAIL {name}: {len(figure["unreached"])} bits not traced')
                continue
            long = figure['span'] > third
            verdict = 'FAIL' if long and figure['slack'] < 0 else 'PASS'
            if verdict == 'FAIL':
                misses.append(f'{name} stage slack {figure["slack"]:+.1f} ps at {figure["worst_end"]}')
            wire = figure['routed'] if routed else figure['wire']
            unread = f' ({len(figure["unread"])} unread bits left out)' if figure['unread'] else ''
            print(f'{label}: {verdict} {name}: {figure["bits"]} bits{unread}, span {figure["span"]:.1f} um '
                  f'({"long" if long else "short"}), wire {wire:.1f} um, '
                  f'{stations_text(figure)} stations, layers {" ".join(figure["layers"]) or "none"}, '
                  f'worst stage {figure["slack"]:+.1f} ps')

        if arguments.document and not misses:
            write_document(arguments.document, figures, info, database, digest(database), routed)
            print(f'{label}: wrote {arguments.document}')
        long_count = sum(1 for figure in figures.values() if figure['bits'] and figure['span'] > third)
        if misses:
            for miss in misses:
                print(f'{label}: miss {miss}')
            print(f'{label}: FAIL ({state}) {len(misses)} misses over {len(figures)} buses')
            return 1
        print(f'{label}: PASS ({state}) {long_count} of {len(figures)} buses longer than {third:.1f} um, '
              f'every stage slack met')
        return 0
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
