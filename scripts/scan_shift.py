#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift patterns through every scan chain of a netlist
# ============================================================================

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402
import netlist  # noqa: E402


def layout_folder(level):
    """The final layout of a level: the spared one of release 1.2."""
    return f'build/flow/{level}/spare'

NLDM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
LIBERTY = [f'asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}'
           for vt in ('LVT', 'SLVT')
           for group, stamp in (('AO', '211120.lib.gz'), ('OA', '211120.lib.gz'),
                                ('SIMPLE', '211120.lib.gz'), ('INVBUF', '220122.lib.gz'),
                                ('SEQ', '220123.lib'))]

# Margin of compared cycles after the longest chain
TAIL = 200

# Spare cells and the constants they are tied to
SPARE_PREFIX = 'spare_'
TIE_NET = re.compile(r'spare_\d+_(low|high)$')


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def latest_netlist(level):
    """Sign-off's final netlist of a level, else the flow's latest stage."""
    final = f'build/signoff/{level}/layout/final.v'
    if os.path.exists(final):
        return final
    stages = []
    for path in glob.glob(f'{layout_folder(level)}/*.v'):
        match = re.match(r'(\d+)_\w+\.v$', os.path.basename(path))
        if match:
            stages.append((int(match.group(1)), path))
    if not stages:
        raise Failure(f'no netlist of {level} under build/signoff or build/flow')
    return max(stages)[1]


def design_clocks():
    clocks = set()
    for path in ['design.json'] + sorted(glob.glob('designs/*.json')):
        with open(path) as text:
            for clock in json.load(text).get('clocks') or []:
                clocks.add(clock['port'])
    return clocks


# ============================================================================
# Cell behaviour
# ============================================================================

class Library:
    def __init__(self, cells):
        self.cells = cells

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell and pin in cell['pins']:
            return cell['pins'][pin]['direction']
        return None

    def repeater(self, master):
        """Input, output and inversion of a one-input buffer or inverter."""
        cell = self.cells.get(master)
        if not cell or cell['ff'] or cell['latch'] or cell['gating']:
            return None
        inputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'input']
        outputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'output']
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell['pins'][outputs[0]]['function']
        low = liberty_models.evaluate(function, {inputs[0]: 0})
        high = liberty_models.evaluate(function, {inputs[0]: 1})
        if low == high:
            return None
        return inputs[0], outputs[0], low == 1

    def clock_pin(self, master):
        """Clock input of a flop, or clock input and output of a clock gate."""
        cell = self.cells.get(master)
        if not cell:
            return None
        if cell['gating']:
            pins = cell['pins']
            clock = [pin for pin in pins if pins[pin]['role'] == 'clock']
            output = [pin for pin in pins if pins[pin]['role'] == 'out']
            return (clock[0], output[0]) if clock and output else None
        if cell['ff']:
            return (re.sub(r"[!' ]", '', cell['ff']['clocked_on']), None)
        return None

    def scan_flop(self, master):
        """Output pin and inversion from SI to that output in shift."""
        cell = self.cells.get(master)
        if not cell or not cell['ff'] or 'SI' not in cell['pins'] or 'SE' not in cell['pins']:
            return None
        storage = cell['ff']
        state, complement = (storage['states'] + [None])[:2]
        outputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'output']
        if len(outputs) != 1:
            raise Failure(f'{master}: scan flop with {len(outputs)} outputs')
        inverted = None
        for value in (0, 1):
            inputs = {pin: 0 for pin, data in cell['pins'].items() if data['direction'] == 'input'}
            inputs.update({'SE': 1, 'SI': value})
            captured = liberty_models.evaluate(storage['next_state'], inputs)
            held = {state: captured}
            if complement:
                held[complement] = 1 - captured
            seen = liberty_models.evaluate(cell['pins'][outputs[0]]['function'], held)
            inverted = seen != value
        return outputs[0], inverted


# ============================================================================
# Chain tracing
# ============================================================================

class Level:
    """Connectivity of one module, with hardened modules traced recursively."""

    def __init__(self, module, modules, library):
        self.module = module
        self.modules = modules
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    net = self.resolve(bit)
                    self.loads.setdefault(net, []).append((instance, pin, len(bits) - 1 - index))
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.output(instance, pin):
                    for bit in bits:
                        self.drivers[self.resolve(bit)] = (instance, pin)
        self.port_nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_nets.setdefault(self.resolve(bit), []).append(bit)

    def output(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].directions.get(pin) == 'output'
        return self.library.direction(instance.master, pin) == 'output'

    def clock_root(self, net, levels_roots=None):
        """Clock port that drives a net through buffers and clock gates."""
        for _ in range(64):
            ports = [bit for bit in self.port_nets.get(net, []) if self.module.directions.get(bit.split('[')[0]) == 'input']
            if ports:
                return ports[0]
            if net not in self.drivers:
                return None
            instance, pin = self.drivers[net]
            repeater = self.library.repeater(instance.master)
            gate = self.library.clock_pin(instance.master)
            if repeater and pin == repeater[1]:
                net = self.pin_net(instance, repeater[0])
            elif gate and gate[1] == pin:
                net = self.pin_net(instance, gate[0])
            else:
                return None
        return None

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) != 1:
            raise Failure(f'{instance.name}: pin {pin} is not connected to one net')
        return self.resolve(bits[0])

    def endpoints(self, net, scan_out, inverted, path):
        """Scan endpoints reached from a net through repeaters."""
        found = []
        if scan_out in self.port_nets.get(net, []):
            found.append(('port', None, inverted))
        for instance, pin, _ in self.loads.get(net, []):
            master = instance.master
            if master in self.modules and pin == 'scan_in':
                found.append(('level', instance, inverted))
            elif pin == 'SI' and self.library.scan_flop(master):
                found.append(('flop', instance, inverted))
            else:
                repeater = self.library.repeater(master)
                if repeater and pin == repeater[0]:
                    if instance.name in path:
                        raise Failure(f'loop through {instance.name}')
                    output = self.pin_net(instance, repeater[1])
                    found.extend(self.endpoints(output, scan_out, inverted ^ repeater[2],
                                                path | {instance.name}))
        return found

    def trace(self, scan_in, scan_out, levels, members):
        """Registers, inversion and clock roots from scan_in to scan_out."""
        net = self.resolve(scan_in)
        length = 0
        inverted = False
        roots = set()
        while True:
            found = self.endpoints(net, scan_out, inverted, frozenset())
            if len(found) != 1:
                names = ', '.join(f'{kind} {item.name if item else scan_out}' for kind, item, _ in found)
                raise Failure(f'{scan_in}: net {net} reaches {len(found)} scan endpoints ({names or "none"})')
            kind, instance, inverted = found[0]
            if kind == 'port':
                return length, inverted, roots
            if instance.name in members:
                raise Failure(f'{scan_in}: {instance.name} is reached twice')
            members.add(instance.name)
            if kind == 'flop':
                output, flips = self.library.scan_flop(instance.master)
                length += 1
                inverted ^= flips
                clock = self.library.clock_pin(instance.master)[0]
                roots.add(self.clock_root(self.pin_net(instance, clock)))
                net = self.pin_net(instance, output)
            else:
                inner_length, inner_inverted, inner_roots = levels[instance.master]
                length += inner_length
                inverted ^= inner_inverted
                for root in inner_roots:
                    roots.add(self.clock_root(self.pin_net(instance, root)) if root else None)
                net = self.pin_net(instance, 'scan_out')

    def scan_flops(self, levels_flops):
        count = 0
        for instance in self.module.instances:
            if self.library.scan_flop(instance.master):
                count += 1
            elif instance.master in levels_flops:
                count += levels_flops[instance.master]
        return count

    def off_chain(self, members):
        """Scan flops of this module that no chain reaches."""
        return [instance for instance in self.module.instances
                if self.library.scan_flop(instance.master) and instance.name not in members]

    def tied(self, instance):
        """True when the clock and data pins of a flop sit on constants."""
        clock = self.library.clock_pin(instance.master)[0]
        pins = [clock] + [pin for pin in instance.pins
                          if pin not in (clock, 'SE', 'SI') and self.library.direction(instance.master, pin) == 'input']
        for pin in pins:
            bits = instance.pins.get(pin) or []
            if len(bits) != 1:
                return False
            net = self.resolve(bits[0])
            if net not in ('0', '1') and not TIE_NET.match(net):
                return False
        return True


def chain_ports(module):
    inputs = module.bits('scan_in') if 'scan_in' in module.directions else []
    outputs = module.bits('scan_out') if 'scan_out' in module.directions else []
    if len(inputs) != len(outputs) or not inputs:
        raise Failure(f'{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs')
    # Both lists run from the most significant bit
    return list(reversed(list(zip(inputs, outputs))))


# ============================================================================
# Simulation
# ============================================================================

def write_bench(path, module, chains, clocks, cycles, pattern_file):
    width = len(chains)
    lines = ['module scan_bench;',
             '  reg clock;',
             f'  reg [{width - 1}:0] scan_in_bits;',
             f'  wire [{width - 1}:0] scan_out_bits;',
             f'  reg [{width - 1}:0] pattern [0:{cycles - 1}];',
             '  integer cycle;',
             '']
    connections = []
    for port in module.ports:
        bits = module.bits(port)
        direction = module.directions[port]
        if port in clocks:
            connections.append(f'.{port}(clock)')
        elif port == 'scan_en':
            connections.append(f'.{port}(1\'b1)')
        elif port == 'scan_in':
            connections.append(f'.{port}(scan_in_bits)')
        elif port == 'scan_out':
            connections.append(f'.{port}(scan_out_bits)')
        elif direction == 'input':
            connections.append(f'.{port}({len(bits)}\'b0)')
        else:
            connections.append(f'.{port}()')
    lines.append(f'  {module.name} dut (')
    lines.append(',\n'.join(f'    {item}' for item in connections))
    lines.append('  );')
    lines += ['',
              '  initial begin',
              '    clock = 1\'b0;',
              f'    $readmemb("{pattern_file}", pattern);',
              f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
              '      scan_in_bits = pattern[cycle];',
              '      #4 $display("shift %0d %b", cycle, scan_out_bits);',
              '      #1 clock = 1\'b1;',
              '      #5 clock = 1\'b0;',
              '    end',
              '    $display("shift done");',
              '    $finish;',
              '  end',
              '',
              'endmodule']
    with open(path, 'w') as bench:
        bench.write('\n'.join(lines) + '\n')


def observed(log, width, cycles):
    rows = {}
    done = False
    with open(log) as text:
        for line in text:
            match = re.match(r'\s*shift (\d+) ([01xzXZ]+)\s*$', line)
            if match:
                bits = match.group(2).lower()
                if len(bits) != width:
                    raise Failure(f'unreadable line in {log}: {line.strip()}')
                rows[int(match.group(1))] = bits
            elif line.strip() == 'shift done':
                done = True
    if not done or len(rows) != cycles:
        raise Failure(f'{log}: simulation ended after {len(rows)} of {cycles} cycles')
    return [rows[cycle] for cycle in range(cycles)]


def measured_latency(sent, seen, cycles):
    """Latency and inversion at which the sent pattern reappears, if any."""
    for delay in range(0, cycles - TAIL + 1):
        for inverted in (False, True):
            if all(seen[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of every chain')
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--netlist', action='append', default=[],
                        help='netlist files; default: the latest of the level and its hardened blocks')
    parser.add_argument('--chains', required=True,
                        help='planned chains by clock, such as clk=7,ahb_hclk=1')
    parser.add_argument('--clocks', help='comma-separated clock ports; default: from design.json')
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulator', required=True, help='command: LOG TOP FILELIST')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--functional-off-chain', nargs='+', default=[], metavar='NAME',
                        help='registers in use that are accepted off the chains')
    arguments = parser.parse_args()

    label = f'scan_shift {arguments.top}'
    try:
        os.makedirs(arguments.work, exist_ok=True)

        # Netlists, including the latest netlist of each hardened block
        files = list(arguments.netlist) or [latest_netlist(arguments.top)]
        modules = {}
        for path in files:
            modules.update(netlist.read(path))
        if arguments.top not in modules:
            raise Failure(f'module {arguments.top} not found in {" ".join(files)}')
        cells = {}
        for name in LIBERTY:
            cells.update(liberty_models.read_cells(os.path.join(NLDM, name)))
        library = Library(cells)

        pending = [arguments.top]
        while pending:
            for instance in modules[pending.pop()].instances:
                master = instance.master
                if master in modules or master in cells:
                    continue
                if os.path.exists(f'model/macros/{master}.sv') or not instance.pins:
                    continue
                if arguments.netlist:
                    raise Failure(f'no netlist, model or Liberty cell for {master}')
                path = latest_netlist(master)
                files.append(path)
                modules.update(netlist.read(path))
                pending.append(master)

        # Chains by structure, hardened blocks first
        levels = {}
        levels_flops = {}
        order = [name for name in modules if name != arguments.top] + [arguments.top]
        expected = {}
        listed = set(arguments.functional_off_chain)
        spares = {}
        functional = {}
        for name in order:
            level = Level(modules[name], modules, library)
            members = set()
            chains = chain_ports(modules[name])
            results = []
            for scan_in, scan_out in chains:
                results.append(level.trace(scan_in, scan_out, levels, members))
            flops = level.scan_flops(levels_flops)
            stitched = sum(length for length, _, _ in results)

            # Spare registers stay off the chains with their pins tied. A
            # spare put to work, and any other register, must be on a chain
            # unless it is listed.
            spares[name] = []
            functional[name] = []
            unstitched = []
            for instance in level.off_chain(members):
                plain = instance.name.lstrip('\\')
                if plain in listed:
                    functional[name].append(plain)
                elif plain.startswith(SPARE_PREFIX) and level.tied(instance):
                    spares[name].append(plain)
                else:
                    unstitched.append(plain)
            if unstitched:
                raise Failure(f'{name}: {stitched} of {flops} scan registers are on a chain, and '
                              f'{len(unstitched)} others are neither tied spares nor listed '
                              f'({", ".join(sorted(unstitched)[:5])})')
            if stitched + len(spares[name]) + len(functional[name]) != flops:
                raise Failure(f'{name}: {stitched} of {flops} scan registers are on a chain')
            levels_flops[name] = stitched
            if name != arguments.top:
                if len(results) != 1:
                    raise Failure(f'hardened {name} has {len(results)} chains, one expected')
                levels[name] = results[0]
            else:
                expected = dict(zip(chains, results))
        chains = list(expected)

        # Registers off the chains over the hierarchy
        found = {plain for names in functional.values() for plain in names}
        if listed - found:
            raise Failure(f'listed off the chains but not an unstitched register: '
                          f'{", ".join(sorted(listed - found))}')
        copies = {arguments.top: 1}
        for name in reversed(order):
            for instance in modules[name].instances:
                if instance.master in modules:
                    copies[instance.master] = copies.get(instance.master, 0) + copies.get(name, 0)
        spare_count = sum(len(spares[name]) * copies.get(name, 0) for name in order)
        parts = ', '.join(f'{name} {len(spares[name])}'
                          + (f' in each of {copies[name]}' if copies.get(name, 0) > 1 else '')
                          for name in order if spares[name])
        print(f'{label}: {spare_count} spare registers off the chains'
              + (f' ({parts})' if len(order) > 1 and parts else ''))
        for name in order:
            if functional[name]:
                count = len(functional[name]) * copies.get(name, 0)
                print(f'{label}: {count} functional register{"s" if count > 1 else ""} off the chains: '
                      f'{", ".join(sorted(functional[name]))}' + (f' in {name}' if name != arguments.top else '')
                      + ' (neither loaded nor observed by scan)')

        # Each chain on one clock, and as many chains on each clock as planned
        planned = {}
        for item in arguments.chains.split(','):
            clock, count = item.split('=')
            planned[clock] = int(count)
        counted = {}
        for (scan_in, _), (_, _, roots) in expected.items():
            if len(roots) != 1 or None in roots:
                names = ', '.join(sorted(root or 'unknown' for root in roots))
                raise Failure(f'{scan_in}: registers clocked by {names or "nothing"}')
            root = next(iter(roots))
            counted[root] = counted.get(root, 0) + 1
        if counted != planned:
            found = ', '.join(f'{clock} {count}' for clock, count in sorted(counted.items()))
            raise Failure(f'chains by clock: {found}, planned {arguments.chains}')

        # Models, patterns and bench
        used = set()
        for module in modules.values():
            used.update(instance.master for instance in module.instances)
        listing = os.path.join(arguments.work, 'cells.txt')
        with open(listing, 'w') as text:
            text.write('\n'.join(sorted(master for master in used if master in cells)) + '\n')
        models = os.path.join(arguments.work, 'cells.v')
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), 'liberty_models.py'),
                                 '--output', models, '--cells', listing] + [os.path.join(NLDM, name) for name in LIBERTY])
        if result.returncode != 0:
            raise Failure('cell models could not be written')
        stubs = os.path.join(arguments.work, 'stubs.v')
        with open(stubs, 'w') as text:
            for master in sorted(used):
                if master not in modules and master not in cells and not os.path.exists(f'model/macros/{master}.sv'):
                    text.write(f'module {master};\nendmodule\n')

        longest = max(length for length, _, _ in expected.values())
        cycles = longest + TAIL
        generator = random.Random(arguments.seed)
        sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
        pattern_file = os.path.abspath(os.path.join(arguments.work, 'pattern.mem'))
        with open(pattern_file, 'w') as text:
            for cycle in range(cycles):
                text.write(''.join(str(sent[index][cycle]) for index in reversed(range(len(chains)))) + '\n')

        clocks = set(arguments.clocks.split(',')) if arguments.clocks else design_clocks()
        bench = os.path.join(arguments.work, 'scan_bench.v')
        write_bench(bench, modules[arguments.top], chains, clocks, cycles, pattern_file)

        file_list = os.path.join(arguments.work, 'files.f')
        macros = sorted(f'model/macros/{master}.sv' for master in used if os.path.exists(f'model/macros/{master}.sv'))
        with open(file_list, 'w') as text:
            text.write('\n'.join(macros + [models, stubs] + files + [bench]) + '\n')

        log = os.path.join(arguments.work, 'simulation.log')
        print(f'{label}: netlists {" ".join(files)}, {len(chains)} chains, {cycles} shift cycles')
        sys.stdout.flush()
        result = subprocess.run(arguments.simulator.split() + [log, 'scan_bench', file_list])
        if result.returncode != 0:
            raise Failure(f'simulation exited with {result.returncode}, see {log}')
        rows = observed(log, len(chains), cycles)

        # Each chain against its traced length and inversion
        failures = 0
        total = 0
        for index, (scan_in, scan_out) in enumerate(chains):
            length, inverted, roots = expected[(scan_in, scan_out)]
            total += length
            column = len(chains) - 1 - index
            seen = [row[column] for row in rows]
            found = measured_latency(sent[index], seen, cycles)
            polarity = 'inverted' if inverted else 'true'
            if found == (length, inverted):
                verdict = 'PASS'
                detail = f'pattern seen {polarity} after {length} cycles'
            elif found is None:
                verdict = 'FAIL'
                unknown = sum(1 for bit in seen[length:] if bit not in '01')
                detail = f'pattern not seen ({unknown} unknown bits after the flush)'
            else:
                verdict = 'FAIL'
                detail = f'pattern seen {"inverted" if found[1] else "true"} after {found[0]} cycles'
            if verdict == 'FAIL':
                failures += 1
            print(f'{label}: {verdict} chain {scan_in} -> {scan_out}: {length} registers on {next(iter(roots))}, '
                  f'{polarity}; {detail}')

        if failures:
            raise Failure(f'{failures} of {len(chains)} chains failed')
        print(f'{label}: PASS {len(chains)} chains, {total} registers shifted, {spare_count} spare registers '
              f'off the chains, netlists {" ".join(files)}')
        return 0
    except (Failure, OSError, ValueError) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
