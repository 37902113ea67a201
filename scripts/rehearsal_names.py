#!/usr/bin/env python3
# ============================================================================
# rehearsal_names.py : spare flops renamed after the RTL registers they replace
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r'\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = ('module', 'input', 'output', 'inout', 'wire', 'assign')
OUTPUTS = ('Y', 'QN', 'Q', 'CON', 'SN')


class Refused(Exception):
    pass


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read(path):
    """Instances of a flat netlist: name to master, pins and the span of the
    name in the text"""
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {pin: bare(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        instances[bare(match.group(2))] = (match.group(1), pins, match.span(2))
    return text, instances


def is_flop(pins):
    return 'CLK' in pins and 'D' in pins


def reached(instances, start):
    """Registers whose data pin the net start reaches through logic"""
    loads = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    found = set()
    seen = {start}
    pending = [start]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins, _ = instances[name]
            if is_flop(pins):
                if pin == 'D':
                    found.add(name)
                continue
            for output in OUTPUTS:
                if output in pins and pins[output] not in seen:
                    seen.add(pins[output])
                    pending.append(pins[output])
    return found


def main():
    parser = argparse.ArgumentParser(description='Gives each working spare flop of a patched netlist copy the name '
                                                 'of the synthesis register that it stands for, found by the '
                                                 'registers that both reach')
    parser.add_argument('--synth', required=True, help='netlist of the rehearsal synthesis')
    parser.add_argument('--layout', required=True, help='netlist of the routed top')
    parser.add_argument('--netlist', required=True, help='patched copy of the routed netlist')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    try:
        _, synth = read(arguments.synth)
        _, layout = read(arguments.layout)
        text, patched = read(arguments.netlist)

        # Registers of the RTL that the routed top lacks, and the spare flops
        # that the patch put to work
        new = {name: reached(synth, pins['QN']) for name, (master, pins, _) in synth.items()
               if is_flop(pins) and 'QN' in pins and name not in layout}
        spares = {name: reached(patched, pins['QN']) for name, (master, pins, _) in patched.items()
                  if name.startswith('spare_') and is_flop(pins) and 'QN' in pins and name not in layout}
        if len(spares) != len(new):
            raise Refused(f'{len(new)} new registers in the synthesis, {len(spares)} spare flops in the copy')

        names = {}
        for spare, targets in spares.items():
            matches = [name for name, reach in new.items() if reach and reach == targets]
            if len(matches) != 1:
                raise Refused(f'{spare} reaches {", ".join(sorted(targets)) or "no register"}, '
                              f'which {len(matches)} new registers of the synthesis reach')
            names[spare] = matches[0]
        if len(set(names.values())) != len(names):
            raise Refused('two spare flops stand for one register')

        # Names from the end, so the spans hold
        for spare in sorted(names, key=lambda name: -patched[name][2][0]):
            start, end = patched[spare][2]
            text = text[:start] + '\\' + names[spare] + ' ' + text[end:]
    except (OSError, Refused) as problem:
        print(f'rehearsal_names: refused: {problem}')
        return 1
    with open(arguments.output, 'w') as output:
        output.write(text)
    if not names:
        print('rehearsal_names: no new register and no spare flop at work, copy unchanged')
    for spare, name in sorted(names.items()):
        print(f'rehearsal_names: {spare} takes the name {name} (both reach {", ".join(sorted(spares[spare]))})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
