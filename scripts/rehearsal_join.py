#!/usr/bin/env python3
# ============================================================================
# rehearsal_join.py : reference netlist of a rehearsal, joined from the
#                     release synthesis and the rehearsal synthesis
# ============================================================================

# A metal-only ECO is proved against a reference netlist of the patched RTL.
# A synthesis of the whole patched RTL maps every unit anew, so the cones of
# units that the patch leaves alone no longer match the routed netlist
# cell by cell, and the proof of the routed netlist against it has to work
# through them. The joined reference keeps the release synthesis and takes
# from the rehearsal synthesis only the cones of the points that the patch
# moves (the register inputs of the sweep against the routed top): each such
# cone is copied from the rehearsal synthesis back to register outputs,
# ports and macro pins, which both netlists name alike, and the register
# input is moved onto the copy. A register that only the rehearsal has is
# copied under its own name. Cells of the release synthesis that then drive
# nothing are removed. The joined netlist is proved against the rehearsal
# synthesis register by register, and that synthesis against the patched RTL.

import argparse
import re
import sys

sys.path.insert(0, __import__('os').path.dirname(__file__))
import netlist as reader

# Output pins of the kit's cells that the synthesis uses
CELL_OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
REGISTER = re.compile(r'^(DFF|SDF)\w*_ASAP7_75t_\w+$')
STATEMENT = re.compile(r'\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
PREFIX = 'eco_join'


class Refused(Exception):
    pass


def is_cell(master):
    return '_ASAP7_75t_' in master


def is_constant(bit):
    return bit in ('0', '1', 'x', 'z')


def written(bit):
    """A bit name as netlist text"""
    if is_constant(bit):
        return "1'b" + bit
    return bit + ' ' if bit.startswith('\\') else bit


def bare(name):
    return name[1:] if name.startswith('\\') else name


class Design:
    def __init__(self, path):
        modules = reader.read(path)
        if len(modules) != 1:
            raise Refused(f'{path}: {len(modules)} modules, one expected')
        self.module = next(iter(modules.values()))
        self.instances = {bare(item.name): item for item in self.module.instances}
        self.inputs = set()
        self.outputs = set()
        for name, direction in self.module.directions.items():
            (self.inputs if direction == 'input' else self.outputs).update(self.module.bits(name))
        self.drivers = {}
        self.loads = {}
        macro_pins = {}
        for name, item in self.instances.items():
            cell = is_cell(item.master)
            if cell and not CELL_OUTPUTS & set(item.pins):
                raise Refused(f'{path}: {name} ({item.master}) has no known output pin')
            for pin, bits in item.pins.items():
                for index, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    if cell and pin in CELL_OUTPUTS:
                        if bit in self.drivers:
                            raise Refused(f'{path}: net {bit} has two drivers')
                        self.drivers[bit] = (name, pin, index)
                    elif cell:
                        self.loads.setdefault(bit, []).append((name, pin, index))
                    else:
                        macro_pins.setdefault(bit, []).append((name, pin, index))
        # A macro pin drives its net where no cell and no port does
        for bit, pins in macro_pins.items():
            if bit in self.drivers or bit in self.inputs:
                for item in pins:
                    self.loads.setdefault(bit, []).append(item)
            elif len(pins) == 1:
                self.drivers[bit] = pins[0]
            else:
                raise Refused(f'{path}: net {bit} has no cell driver and {len(pins)} macro pins')

    def pin_bit(self, name, pin, index):
        item = self.instances.get(name)
        if item is None or pin not in item.pins or index >= len(item.pins[pin]):
            return None
        return item.pins[pin][index]


def read_points(path):
    points = []
    with open(path) as text:
        for line in text:
            if line.startswith('point '):
                point = line.split(None, 1)[1].strip()
                register, _, kind = point.rpartition(':')
                if kind != 'data' or not register:
                    raise Refused(f'{path}: point {point} is not a register input')
                points.append(register)
    if not points:
        raise Refused(f'{path}: no point')
    return points


def join(release, rehearsal, points):
    copies = {}        # new instance name -> (master, {pin: [bits]})
    mapped = {}        # rehearsal net -> joined net
    new_nets = []
    new_registers = []
    stack_guard = set()

    def map_net(bit):
        if is_constant(bit) or bit in rehearsal.inputs:
            return bit
        if bit in mapped:
            return mapped[bit]
        if bit not in rehearsal.drivers:
            raise Refused(f'rehearsal net {bit} has no driver')
        name, pin, index = rehearsal.drivers[bit]
        item = rehearsal.instances[name]
        if not is_cell(item.master) or REGISTER.match(item.master):
            if name in release.instances:
                twin = release.pin_bit(name, pin, index)
                if twin is None:
                    raise Refused(f'{name}/{pin}[{index}] is not connected in the release synthesis')
                if not is_cell(item.master) and release.instances[name].master != item.master:
                    raise Refused(f'{name}: {item.master} in the rehearsal, {release.instances[name].master} in the release')
                mapped[bit] = twin
                return twin
            if not REGISTER.match(item.master):
                raise Refused(f'macro {name} is not in the release synthesis')
            # A register of the rehearsal alone keeps its name
            new_registers.append(name)
            pins = {}
            copies[name] = (item.master, pins, item.name)
            for other, bits in item.pins.items():
                if other in CELL_OUTPUTS:
                    pins[other] = [new_output(b) for b in bits]
            for other, bits in item.pins.items():
                if other not in CELL_OUTPUTS:
                    pins[other] = [map_net(b) for b in bits]
            return mapped[bit]
        # A logic cell of the rehearsal is copied under a new name
        if name in stack_guard:
            raise Refused(f'loop through {name}')
        stack_guard.add(name)
        copy = f'{PREFIX}_cell_{len(copies)}'
        pins = {}
        copies[copy] = (item.master, pins, copy)
        for other, bits in item.pins.items():
            if other in CELL_OUTPUTS:
                pins[other] = [new_output(b) for b in bits]
        for other, bits in item.pins.items():
            if other not in CELL_OUTPUTS:
                pins[other] = [map_net(b) for b in bits]
        stack_guard.discard(name)
        return mapped[bit]

    def new_output(bit):
        if is_constant(bit):
            raise Refused(f'a cell output is tied to {bit}')
        if bit not in mapped:
            mapped[bit] = f'{PREFIX}_{len(new_nets)}'
            new_nets.append(mapped[bit])
        return mapped[bit]

    sys.setrecursionlimit(1000000)
    moves = {}
    for register in points:
        item = rehearsal.instances.get(register)
        if item is None or not REGISTER.match(item.master):
            raise Refused(f'point {register} is no register of the rehearsal synthesis')
        if 'D' not in item.pins:
            raise Refused(f'point {register} has no D pin')
        data = map_net(item.pins['D'][0])
        if register in release.instances:
            moves[register] = data
        elif register not in new_registers:
            # A new register named as a point only
            map_net(item.pins['QN'][0])
    return copies, new_nets, moves, new_registers


def sweep(release, moves):
    """Logic cells of the release synthesis that drive nothing once the
    points are moved, found by counting loads"""
    loads = {bit: len(items) for bit, items in release.loads.items()}
    for name, data in moves.items():
        old = release.instances[name].pins['D'][0]
        loads[old] = loads.get(old, 0) - 1
    removed = set()
    work = [bit for bit, count in loads.items() if count == 0]
    while work:
        bit = work.pop()
        if bit in release.outputs or bit not in release.drivers:
            continue
        name, pin, _ = release.drivers[bit]
        item = release.instances[name]
        if name in removed or not is_cell(item.master) or REGISTER.match(item.master):
            continue
        outputs = [b for p, bits in item.pins.items() if p in CELL_OUTPUTS for b in bits]
        if any(loads.get(b, 0) > 0 or b in release.outputs for b in outputs):
            continue
        removed.add(name)
        for p, bits in item.pins.items():
            if p in CELL_OUTPUTS:
                continue
            for b in bits:
                if not is_constant(b) and b in loads:
                    loads[b] -= 1
                    if loads[b] == 0:
                        work.append(b)
    return removed


def write(release_path, output, copies, new_nets, moves, removed):
    text = open(release_path).read()
    pieces = []
    last = 0
    moved = 0
    dropped = 0
    for match in STATEMENT.finditer(text):
        master, name = match.group(1), bare(match.group(2))
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        if name in removed:
            pieces.append(text[last:match.start()])
            last = match.end()
            dropped += 1
        elif name in moves:
            start, end = match.span(3)
            body, count = re.subn(r'\.D\s*\(\s*[^()]*?\s*\)', f'.D({written(moves[name])})', text[start:end])
            if count != 1:
                raise Refused(f'{name}: D not found once')
            pieces.append(text[last:start] + body)
            last = end
            moved += 1
    pieces.append(text[last:])
    text = ''.join(pieces)
    if moved != len(moves) or dropped != len(removed):
        raise Refused(f'{moved} of {len(moves)} points moved, {dropped} of {len(removed)} cells removed')
    header = text.index(';') + 1
    text = text[:header] + ''.join(f'\n  wire {net};' for net in new_nets) + text[header:]
    cells = ''
    for key, (master, pins, name) in copies.items():
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.append(f'.{pin}({written(bits[0])})')
            else:
                connections.append(f'.{pin}({{ ' + ', '.join(written(b) for b in bits) + ' })')
        cells += f'  {master} {written(name) if name.startswith(chr(92)) else name} (\n    ' + ',\n    '.join(connections) + '\n  );\n'
    end = text.rindex('endmodule')
    with open(output, 'w') as target:
        target.write(text[:end] + cells + text[end:])


def main():
    parser = argparse.ArgumentParser(description='Joins a rehearsal reference netlist from the release synthesis '
                                                 'and the rehearsal synthesis')
    parser.add_argument('--release', required=True, help='release synthesis netlist')
    parser.add_argument('--rehearsal', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--points', required=True, help='sweep of the rehearsal synthesis against the routed top')
    parser.add_argument('--output', required=True)
    parser.add_argument('--drop-first', action='store_true',
                        help='bad case: the first point keeps the cone of the release synthesis')
    arguments = parser.parse_args()
    try:
        points = read_points(arguments.points)
        if arguments.drop_first:
            print(f'rehearsal_join: bad case, point {points[0]} keeps the release cone')
            points = points[1:]
            if not points:
                raise Refused('the bad case needs two points')
        release = Design(arguments.release)
        rehearsal = Design(arguments.rehearsal)
        if release.inputs != rehearsal.inputs or release.outputs != rehearsal.outputs:
            raise Refused('the two syntheses have different ports')
        copies, new_nets, moves, new_registers = join(release, rehearsal, points)
        removed = sweep(release, moves)
        write(arguments.release, arguments.output, copies, new_nets, moves, removed)
    except (OSError, ValueError, Refused) as problem:
        print(f'rehearsal_join: refused: {problem}')
        return 1
    logic = len(copies) - len(new_registers)
    print(f'rehearsal_join: {len(points)} points ({", ".join(points)})')
    print(f'rehearsal_join: {logic} logic cells and {len(new_registers)} registers copied from the rehearsal synthesis'
          f'{" (" + ", ".join(new_registers) + ")" if new_registers else ""}, {len(removed)} release cells removed')
    total = len(release.instances) - len(removed) + len(copies)
    print(f'rehearsal_join: {total} cells in the joined netlist against {len(release.instances)} in the release '
          f'and {len(rehearsal.instances)} in the rehearsal synthesis, written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
