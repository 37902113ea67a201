#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : Verilog cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys


# ============================================================================
# Liberty reading
# ============================================================================

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(path):
    """Cells as dictionaries of pins, registers, latches and clock gating."""
    cells = {}
    stack = []
    cell = pin = storage = None
    continued = False

    def close(count):
        nonlocal cell, pin, storage
        for _ in range(count):
            kind = stack.pop() if stack else None
            if kind == 'cell':
                cell = None
            elif kind == 'pin':
                pin = None
            elif kind in ('ff', 'latch'):
                storage = None

    with open_text(path) as text:
        for line in text:
            # Statetable rows run over several lines ending in a backslash
            if continued:
                continued = line.rstrip().endswith('\\')
                if not continued:
                    close(line.count('}'))
                continue

            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == 'cell':
                    cell = {'name': name, 'pins': {}, 'order': [], 'ff': None, 'latch': None,
                            'gating': None}
                    cells[name] = cell
                elif kind == 'pin' and cell is not None and stack[-2] == 'cell':
                    pin = {'direction': None, 'function': None, 'role': None}
                    cell['pins'][name] = pin
                    cell['order'].append(name)
                elif kind in ('ff', 'latch') and cell is not None:
                    storage = {'states': [part.strip() for part in name.split(',')]}
                    cell[kind] = storage
                if line.rstrip().endswith('\\'):
                    continued = True
                else:
                    close(line[match.end():].count('}'))
                continue

            if '}' in line:
                close(line.count('}'))
                continue

            match = ATTRIBUTE.match(line)
            if not match or cell is None or not stack:
                continue
            key, value = match.group(1), match.group(2).strip().strip('"')
            if storage is not None and stack[-1] in ('ff', 'latch'):
                storage[key] = value
            elif pin is not None and stack[-1] == 'pin':
                if key == 'direction':
                    pin['direction'] = value
                elif key in ('function', 'state_function'):
                    pin['function'] = value
                elif key.startswith('clock_gate_') and key.endswith('_pin') and value == 'true':
                    pin['role'] = key[len('clock_gate_'):-len('_pin')]
            elif key == 'clock_gating_integrated_cell' and stack[-1] == 'cell':
                cell['gating'] = value
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokens(text):
    position = 0
    found = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read function "{text}" at {position}')
        found.append(match.group(1))
        position = match.end()
    return found


def to_verilog(text):
    """Liberty expression to a Verilog expression, by recursive descent."""
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        item = items[position[0]]
        position[0] += 1
        return item

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def exclusive():
        terms = [both()]
        while peek() == '^':
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def both():
        terms = [unary()]
        # Juxtaposition is a product in Liberty
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def unary():
        if peek() == '!':
            take()
            return '(~' + unary() + ')'
        value = primary()
        while peek() == "'":
            take()
            value = '(~' + value + ')'
        return value

    def primary():
        item = take()
        if item == '(':
            value = either()
            if take() != ')':
                raise ValueError(f'unbalanced function "{text}"')
            return value
        if item in ('0', '1'):
            return "1'b" + item
        return item

    value = either()
    if position[0] != len(items):
        raise ValueError(f'trailing text in function "{text}"')
    return value


def evaluate(text, values):
    """Value of a Liberty expression for 0 or 1 inputs."""
    python = to_verilog(text).replace("1'b0", '0').replace("1'b1", '1').replace('~', '1 ^ ')
    return eval(python, {'__builtins__': {}}, dict(values)) & 1


def edge(expression):
    """Event control of a clocked_on expression."""
    text = expression.replace(' ', '')
    if re.fullmatch(r'[A-Za-z_]\w*', text):
        return 'posedge ' + text
    match = re.fullmatch(r"!([A-Za-z_]\w*)|([A-Za-z_]\w*)'", text)
    if match:
        return 'negedge ' + (match.group(1) or match.group(2))
    raise ValueError(f'unsupported clock "{expression}"')


# ============================================================================
# Module text
# ============================================================================

def module(cell):
    name = cell['name']
    pins = cell['pins']
    ports = [pin for pin in cell['order'] if pins[pin]['direction'] in ('input', 'output', 'inout')]
    lines = [f'module {name} ({", ".join(ports)});']
    for pin in ports:
        lines.append(f'  {pins[pin]["direction"]} {pin};')

    # Storage
    if cell['gating']:
        if not cell['gating'].startswith('latch_posedge'):
            raise ValueError(f'{name}: unsupported clock gate {cell["gating"]}')
        clock = [pin for pin in ports if pins[pin]['role'] == 'clock']
        enables = [pin for pin in ports if pins[pin]['role'] in ('enable', 'test')]
        output = [pin for pin in ports if pins[pin]['role'] == 'out']
        if len(clock) != 1 or len(output) != 1 or not enables:
            raise ValueError(f'{name}: clock gate pins not marked')
        lines.append('  reg enabled;')
        lines.append(f'  always @(*) if (!{clock[0]}) enabled = {" | ".join(enables)};')
        lines.append(f'  assign {output[0]} = {clock[0]} & enabled;')
        lines.append('endmodule')
        return '\n'.join(lines)

    if cell['ff']:
        storage = cell['ff']
        state, complement = (storage['states'] + [None])[:2]
        lines.append(f'  reg {state};')
        events = [edge(storage['clocked_on'])]
        body = f'{state} <= {to_verilog(storage["next_state"])};'
        # Clear wins over preset, as the kit's models resolve both
        guards = []
        if 'clear' in storage:
            lines.append(f'  wire clear_active = {to_verilog(storage["clear"])};')
            events.append('posedge clear_active')
            guards.append(('clear_active', "1'b0"))
        if 'preset' in storage:
            lines.append(f'  wire preset_active = {to_verilog(storage["preset"])};')
            events.append('posedge preset_active')
            guards.append(('preset_active', "1'b1"))
        statement = body
        for guard, value in reversed(guards):
            statement = f'if ({guard}) {state} <= {value}; else {statement}'
        lines.append(f'  always @({" or ".join(events)}) {statement}')
        if complement:
            lines.append(f'  wire {complement} = ~{state};')
    elif cell['latch']:
        storage = cell['latch']
        state, complement = (storage['states'] + [None])[:2]
        lines.append(f'  reg {state};')
        lines.append(f'  always @(*) if ({to_verilog(storage["enable"])}) {state} = {to_verilog(storage["data_in"])};')
        if complement:
            lines.append(f'  wire {complement} = ~{state};')

    for pin in ports:
        if pins[pin]['direction'] == 'output':
            function = pins[pin]['function']
            if function is None:
                raise ValueError(f'{name}: output {pin} has no function')
            lines.append(f'  assign {pin} = {to_verilog(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of Liberty cells')
    parser.add_argument('--output', required=True)
    parser.add_argument('--cells', help='file of cell names to write; all cells if absent')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path))

    wanted = sorted(cells)
    if arguments.cells:
        with open(arguments.cells) as listing:
            wanted = sorted({line.strip() for line in listing if line.strip()})

    missing = [name for name in wanted if name not in cells]
    if missing:
        print(f'models: FAIL no Liberty cell for {" ".join(missing[:10])}', file=sys.stderr)
        return 1

    texts = []
    for name in wanted:
        try:
            texts.append(module(cells[name]))
        except ValueError as error:
            print(f'models: FAIL {error}', file=sys.stderr)
            return 1

    with open(arguments.output, 'w') as output:
        output.write('// Cell models written from Liberty at run time\n\n')
        output.write('\n\n'.join(texts) + '\n')
    print(f'models: {len(texts)} cells written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
