# ============================================================================
# netlist.py : reader of structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'unreadable netlist text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind != 'space':
            found.append((kind, match.group(kind)))
    return found


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    rest = rest.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    width = int(width) if width else 32
    if base == 2:
        bits = list(digits.lower())
    elif any(character in 'xXzZ?' for character in digits):
        raise ValueError(f'unsupported constant {text}')
    else:
        value = int(digits, base)
        bits = [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
    bits = ['0'] * (width - len(bits)) + bits
    return bits[-width:]


def parse(text):
    """Modules of a netlist by name."""
    items = tokens(text)
    modules = {}
    position = 0

    def peek(offset=0):
        index = position + offset
        return items[index] if index < len(items) else (None, None)

    def take(expected=None):
        nonlocal position
        item = items[position]
        position += 1
        if expected is not None and item[1] != expected:
            raise ValueError(f'expected {expected!r}, found {item[1]!r}')
        return item

    def identifier():
        kind, value = take()
        if kind not in ('name', 'escaped'):
            raise ValueError(f'expected a name, found {value!r}')
        return value

    def expression(module):
        kind, value = peek()
        if value == '{':
            take('{')
            bits = []
            while True:
                bits.extend(expression(module))
                if peek()[1] == ',':
                    take(',')
                    continue
                take('}')
                return bits
        if kind == 'number':
            take()
            return constant_bits(value)
        name = identifier()
        if peek()[1] == '[':
            take('[')
            high = int(take()[1])
            if peek()[1] == ':':
                take(':')
                low = int(take()[1])
                take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            take(']')
            return [f'{name}[{high}]']
        return module.bits(name)

    while position < len(items):
        kind, value = take()
        if value != 'module':
            raise ValueError(f'expected module, found {value!r}')
        module = Module(identifier())
        modules[module.name] = module
        if peek()[1] == '(':
            take('(')
            while peek()[1] != ')':
                name = identifier()
                module.ports.append(name)
                if peek()[1] == ',':
                    take(',')
            take(')')
        take(';')

        while True:
            kind, value = take()
            if value == 'endmodule':
                break
            if value in ('input', 'output', 'inout', 'wire'):
                span = None
                if peek()[1] == '[':
                    take('[')
                    high = int(take()[1])
                    take(':')
                    low = int(take()[1])
                    take(']')
                    span = (high, low)
                while True:
                    name = identifier()
                    if span:
                        module.ranges[name] = span
                    if value != 'wire':
                        module.directions[name] = value
                    if peek()[1] == ',':
                        take(',')
                        continue
                    take(';')
                    break
                continue
            if value == 'assign':
                left = expression(module)
                take('=')
                right = expression(module)
                take(';')
                module.assigns.append((left, right))
                continue
            if kind in ('name', 'escaped'):
                instance = Instance(value, identifier())
                take('(')
                while peek()[1] != ')':
                    take('.')
                    pin = identifier()
                    take('(')
                    bits = [] if peek()[1] == ')' else expression(module)
                    take(')')
                    instance.pins[pin] = bits
                    if peek()[1] == ',':
                        take(',')
                take(')')
                take(';')
                module.instances.append(instance)
                continue
            raise ValueError(f'unexpected {value!r} in module {module.name}')
    return modules


def read(path):
    with open(path) as text:
        return parse(text.read())
