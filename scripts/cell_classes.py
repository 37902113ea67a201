#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : placed cells of a level by class
# ============================================================================

import argparse
import re
import sys

# Instance name prefixes that the flow's steps give the cells they add
TREE_PREFIXES   = ('clkbuf_', 'clkload', 'sram_clock_')
HOLD_PREFIXES   = ('hold',)
REPAIR_PREFIXES = ('rebuffer', 'load_slew', 'max_length', 'split', 'wire', 'gain', 'buffer')
PORT_PREFIXES   = ('port_buffer_', 'input', 'output')

CLASSES = ('logic', 'scan registers', 'clock tree buffers and gates', 'hold buffers',
           'other repair buffers', 'port buffers', 'taps and ties', 'fillers', 'blocks')


class Failure(Exception):
    pass


def classify(name, master, blocks):
    plain = name.lstrip('\\')
    if master.startswith(('FILLER', 'DECAP')):
        return 'fillers'
    if master.startswith(('TAPCELL', 'TIE')):
        return 'taps and ties'
    if master in blocks:
        return 'blocks'
    if master.startswith(('SDFH', 'DFF', 'DHL', 'DLL')):
        return 'scan registers'
    if master.startswith('ICG') or plain.startswith(TREE_PREFIXES):
        return 'clock tree buffers and gates'
    if plain.startswith(HOLD_PREFIXES):
        return 'hold buffers'
    if plain.startswith(PORT_PREFIXES):
        return 'port buffers'
    if plain.startswith(REPAIR_PREFIXES):
        return 'other repair buffers'
    return 'logic'


def read_components(path):
    """Pairs of instance name and master from the COMPONENTS section."""
    components = []
    declared = None
    inside = False
    pending = ''
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r'COMPONENTS\s+(\d+)\s*;', line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            pending += line
            if ';' not in line:
                continue
            statement, pending = pending.strip(), ''
            match = re.match(r'-\s+(\S+)\s+(\S+)', statement)
            if not match:
                raise Failure(f'{path}: unparsed component line: {statement[:80]}')
            components.append(match.groups())
    if declared is None:
        raise Failure(f'{path}: no COMPONENTS section')
    if len(components) != declared:
        raise Failure(f'{path}: {len(components)} components read, {declared} declared')
    return components


def synthesized_cells(path, top):
    """Cell instances of the top module of a flat netlist."""
    count = 0
    inside = False
    keywords = {'input', 'output', 'inout', 'wire', 'assign', 'reg', 'module'}
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf'module\s+{re.escape(top)}\s*\(', line) is not None
                continue
            if line.startswith('endmodule'):
                return count
            match = re.match(r'\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', line)
            if match and match.group(1) not in keywords:
                count += 1
    raise Failure(f'{path}: module {top} not found or not closed')


def main():
    parser = argparse.ArgumentParser(description='Placed cells of a level by class')
    parser.add_argument('def_file')
    parser.add_argument('--synth', help='synthesized netlist to compare against')
    parser.add_argument('--top', default='kvt')
    parser.add_argument('--blocks', default='kvt_table,fakeram_256x128,fakeram_256x64,fakeram7_256x32,fakeram7_64x256')
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
        blocks = set(args.blocks.split(','))
        counts = dict.fromkeys(CLASSES, 0)
        for name, master in components:
            counts[classify(name, master, blocks)] += 1
        synthesized = synthesized_cells(args.synth, args.top) if args.synth else None
    except (Failure, OSError) as error:
        print(f'cell_classes: FAIL {error}')
        return 1

    placed = sum(counts.values()) - counts['taps and ties'] - counts['fillers']
    print(f'{"class":32s} {"cells":>8s}')
    for name in CLASSES:
        print(f'{name:32s} {counts[name]:8d}')
    print(f'{"placed without taps and fillers":32s} {placed:8d}')
    if synthesized is not None:
        print(f'{"synthesized":32s} {synthesized:8d}')
        print(f'{"ratio":32s} {placed / synthesized:8.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
