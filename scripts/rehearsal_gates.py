#!/usr/bin/env python3
# ============================================================================
# rehearsal_gates.py : spare-cell gate patch on a routed netlist copy
# ============================================================================

import argparse
import re
import sys

# Spare classes of the routed top, their masters and pins
SPARES = {
    'inv':   ('INVx2_ASAP7_75t_L',    ['A'], 'Y'),
    'buf':   ('BUFx2_ASAP7_75t_L',    ['A'], 'Y'),
    'nand':  ('NAND2xp5_ASAP7_75t_L', ['A', 'B'], 'Y'),
    'nor':   ('NOR2xp33_ASAP7_75t_L', ['A', 'B'], 'Y'),
    'and':   ('AND2x2_ASAP7_75t_L',   ['A', 'B'], 'Y'),
    'or':    ('OR2x2_ASAP7_75t_L',    ['A', 'B'], 'Y'),
    'aoi':   ('AOI21xp5_ASAP7_75t_L', ['A1', 'A2', 'B'], 'Y'),
    'oai':   ('OAI21xp5_ASAP7_75t_L', ['A1', 'A2', 'B'], 'Y'),
    'xor':   ('XOR2xp5_ASAP7_75t_L',  ['A', 'B'], 'Y'),
    'xnor':  ('XNOR2xp5_ASAP7_75t_L', ['A', 'B'], 'Y'),
    'mux':   ('AO22x1_ASAP7_75t_L',   ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'flop':  ('SDFHx1_ASAP7_75t_L',   ['CLK', 'D', 'SE', 'SI'], 'QN'),
}

# Inputs of NAND2 and AND2 are tied high, every other input low
TIED_HIGH = ('nand', 'and')

# Class swaps of the bad case, each one the complement of the other
COMPLEMENT = {'and': 'nand', 'nand': 'and', 'or': 'nor', 'nor': 'or', 'xor': 'xnor', 'xnor': 'xor',
              'inv': 'buf', 'buf': 'inv', 'aoi': 'oai', 'oai': 'aoi'}

IDENTIFIER = re.compile(r'^[A-Za-z_][A-Za-z0-9_]*$')
STATEMENT = re.compile(r'\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


class Refused(Exception):
    pass


def bare(net):
    net = net.strip()
    return net[1:].strip() if net.startswith('\\') else net


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.raw = {}
        for match in STATEMENT.finditer(self.text):
            cell, name = match.group(1), bare(match.group(2))
            if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                if connection.group(2):
                    pins[connection.group(1)] = connection.group(2)
                    self.raw.setdefault(bare(connection.group(2)), connection.group(2))
            self.instances[name] = {'cell': cell, 'pins': pins, 'span': match.span(3), 'edits': {}}
        for match in re.finditer(r'\n\s*(?:input|output|wire)\s+(\[\d+:\d+\]\s*)?([^;]+);', self.text):
            for name in match.group(2).split(','):
                name = bare(name)
                if match.group(1):
                    high, low = (int(x) for x in re.findall(r'\d+', match.group(1)))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.raw.setdefault(f'{name}[{bit}]', f'{name}[{bit}]')
                else:
                    self.raw.setdefault(name, name)

    def pin_net(self, reference):
        instance, pin = self.split(reference)
        if pin not in self.instances[instance]['pins']:
            raise Refused(f'{reference}: the pin is not connected in the routed netlist')
        return self.instances[instance]['pins'][pin]

    def split(self, reference):
        if '/' not in reference:
            raise Refused(f'{reference}: not INST/PIN')
        instance, pin = reference.rsplit('/', 1)
        if instance not in self.instances:
            raise Refused(f'{reference}: no such instance')
        return instance, pin


# ============================================================================
# Patch file
# ============================================================================

def read_gates(path):
    lines = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split('#', 1)[0].split()
            if words:
                lines.append((number, words))
    if not lines:
        raise Refused(f'{path}: no gate lines')
    return lines


def change_one(lines):
    """The bad case: one class swapped for its complement, or else one input
    of the first spare tied the other way"""
    for index, (number, words) in enumerate(lines):
        if words[0] in ('spare', 'insert') and len(words) > 2 and words[2] in COMPLEMENT:
            changed = list(words)
            changed[2] = COMPLEMENT[words[2]]
            lines[index] = (number, changed)
            return f'line {number}: class {words[2]} taken as {changed[2]}'
    for index, (number, words) in enumerate(lines):
        if words[0] == 'spare':
            for position, word in enumerate(words[3:], 3):
                pin, _, net = word.partition('=')
                if pin in SPARES.get(words[2], ((), [], ''))[1]:
                    changed = list(words)
                    changed[position] = f'{pin}={"high" if net == "low" else "low"}'
                    lines[index] = (number, changed)
                    return f'line {number}: pin {pin} tied instead of {net}'
    raise Refused('no gate line that the bad case can change')


# ============================================================================
# Patch
# ============================================================================

def apply(netlist, lines):
    roles = {}
    new_nets = {}
    drivers = {}
    loads = {}

    def resolve(net):
        if net in ('high', 'low'):
            return "1'b1" if net == 'high' else "1'b0"
        if net.startswith('@'):
            return netlist.pin_net(net[1:])
        if net in netlist.raw:
            return netlist.raw[net]
        if not IDENTIFIER.match(net) or net.startswith('spare_'):
            raise Refused(f'{net}: a new net needs a plain name without the spare_ prefix')
        if net in netlist.instances or f'spare_{net}' in roles:
            raise Refused(f'{net}: a new net may not take an instance name')
        new_nets[net] = True
        return net

    def new_spare(number, role, kind, connections):
        if kind not in SPARES:
            raise Refused(f'line {number}: unknown spare class {kind}')
        if role in roles:
            raise Refused(f'line {number}: role {role} given twice')
        if not IDENTIFIER.match(role):
            raise Refused(f'line {number}: role {role} is not a plain name')
        master, inputs, output = SPARES[kind]
        pins = {pin: ("1'b1" if kind in TIED_HIGH else "1'b0") for pin in inputs}
        pins[output] = None
        for pin, net in connections.items():
            if pin not in pins:
                raise Refused(f'line {number}: {kind} has no pin {pin}')
            if pin == output:
                if net in netlist.raw or net.startswith('@') or net in ('high', 'low'):
                    raise Refused(f'line {number}: output {pin} must drive a new net, not {net}')
                net = resolve(net)
                if net in drivers:
                    raise Refused(f'line {number}: net {net} has two drivers')
                drivers[net] = role
            else:
                net = resolve(net)
                loads.setdefault(net, []).append(role)
            pins[pin] = net
        roles[role] = (master, pins)

    def move(number, reference, net):
        instance, pin = netlist.split(reference)
        if pin not in netlist.instances[instance]['pins']:
            raise Refused(f'line {number}: {reference} is not connected in the routed netlist')
        if pin in netlist.instances[instance]['edits']:
            raise Refused(f'line {number}: {reference} is moved twice')
        netlist.instances[instance]['edits'][pin] = net
        loads.setdefault(net, []).append(reference)

    for number, words in lines:
        verb = words[0]
        if verb == 'spare' and len(words) >= 4:
            connections = dict(word.split('=', 1) for word in words[3:] if '=' in word)
            if len(connections) != len(words) - 3:
                raise Refused(f'line {number}: every pin is written PIN=NET')
            new_spare(number, words[1], words[2], connections)
        elif verb == 'insert' and len(words) >= 6:
            role, kind, reference, pin_in, pin_out = words[1], words[2], words[3], words[4], words[-1]
            connections = dict(word.split('=', 1) for word in words[5:-1] if '=' in word)
            if len(connections) != len(words) - 6:
                raise Refused(f'line {number}: every extra pin is written PIN=NET')
            old = netlist.pin_net(reference)
            out_net = f'{role}_net'
            connections[pin_in] = '@' + reference
            connections[pin_out] = out_net
            new_spare(number, role, kind, connections)
            roles[role][1][pin_in] = old
            move(number, reference, out_net)
        elif verb == 'move' and len(words) == 3:
            move(number, words[1], resolve(words[2]))
        else:
            raise Refused(f'line {number}: cannot read "{" ".join(words)}"')

    for net in new_nets:
        if net not in drivers:
            raise Refused(f'new net {net} has no driver')
        if net not in loads:
            raise Refused(f'new net {net} drives nothing')

    # Edits of existing pins, from the end so the offsets hold
    text = netlist.text
    edited = sorted((item for item in netlist.instances.values() if item['edits']), key=lambda item: -item['span'][0])
    for item in edited:
        start, end = item['span']
        body = text[start:end]
        for pin, net in item['edits'].items():
            body, count = re.subn(r'\.' + pin + r'\s*\(\s*[^()]*?\s*\)', f'.{pin}({net})', body)
            if count != 1:
                raise Refused(f'{pin}: not found once on its instance')
        text = text[:start] + body + text[end:]

    # New nets and spare instances before the end of the module
    header = text.index(';') + 1
    declarations = ''.join(f'\n wire {net};' for net in new_nets)
    text = text[:header] + declarations + text[header:]
    cells = ''
    for role, (master, pins) in roles.items():
        connections = ',\n    '.join(f'.{pin}({net if net else ""})' for pin, net in pins.items())
        cells += f' {master} spare_{role} ({connections});\n'
    end = text.rindex('endmodule')
    return text[:end] + cells + text[end:], roles, new_nets


# ============================================================================
# Places
# ============================================================================

def placement(netlist, roles, path):
    """Mean place of the routed cells on each spare's nets, as the layout
    stage takes it, and how far those cells lie from it"""
    members = {}
    for name, item in netlist.instances.items():
        for pin, net in item['pins'].items():
            members.setdefault(bare(item['edits'].get(pin, net)), set()).add(name)
    wanted = set()
    joined = {}
    for role, (master, pins) in roles.items():
        cells = set()
        for net in pins.values():
            if net and not net.startswith("1'b"):
                cells |= members.get(bare(net), set())
        joined[role] = cells
        wanted |= cells
    places = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                found = re.match(r'\s*-\s+(\S+)\s+\S+.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if found and found.group(1).replace('\\', '') in wanted:
                    places[found.group(1).replace('\\', '')] = (int(found.group(2)) / 1000, int(found.group(3)) / 1000)
    centers = []
    for role, cells in joined.items():
        points = [places[cell] for cell in cells if cell in places]
        if not points:
            raise Refused(f'{role}: no placed cell on its nets')
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        farthest = max(abs(p[0] - x) + abs(p[1] - y) for p in points)
        centers.append((x, y))
        print(f'rehearsal_gates: {role:<20} {len(points):3d} cells around ({x:7.1f}, {y:7.1f}) um, farthest {farthest:5.1f} um')
    x = sum(c[0] for c in centers) / len(centers)
    y = sum(c[1] for c in centers) / len(centers)
    spread = max(abs(c[0] - x) + abs(c[1] - y) for c in centers)
    print(f'rehearsal_gates: spares placed around ({x:.1f}, {y:.1f}) um, each within {spread:.1f} um of it')


def main():
    parser = argparse.ArgumentParser(description='Applies a spare-cell gate patch to a copy of a routed netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--gates', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--change-one', action='store_true', help='bad case: one gate line changed')
    parser.add_argument('--def', dest='layout', help='routed DEF, for the places of the cells that each spare joins')
    arguments = parser.parse_args()

    try:
        lines = read_gates(arguments.gates)
        if arguments.change_one:
            print(f'rehearsal_gates: bad case, {change_one(lines)}')
        netlist = Netlist(arguments.netlist)
        text, roles, new_nets = apply(netlist, lines)
        if arguments.layout:
            placement(netlist, roles, arguments.layout)
    except (OSError, Refused, ValueError) as problem:
        print(f'rehearsal_gates: refused: {problem}')
        return 1
    with open(arguments.output, 'w') as output:
        output.write(text)
    print(f'rehearsal_gates: {len(roles)} spares, {len(new_nets)} new nets, written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
