#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold by mode and corner
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys


def layout_folder(level):
    """The final layout of a level: the spared one of release 1.2."""
    return f'build/flow/{level}/spare'

# Setup is judged at the slow corner, hold at both
JUDGED = {'SS': ('setup', 'hold'), 'FF': ('hold',)}


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def latest_stage(level):
    stages = []
    for path in glob.glob(f'{layout_folder(level)}/*.odb'):
        match = re.match(r'(\d+)_\w+\.odb$', os.path.basename(path))
        if match:
            name = os.path.basename(path)[:-4]
            stages.append((int(match.group(1)), name.endswith('_final'), name))
    if not stages:
        raise Failure(f'no layout database of {level} under build/flow')
    return max(stages)[2]


def signoff_files(level, corner, grade):
    """Sign-off's final netlist and extracted parasitics of a whole run."""
    run = f'{level}_{grade}' if grade else level
    netlist = f'build/signoff/{run}/layout/final.v'
    spef = f'build/signoff/{run}/parasitics/{corner}.spef'
    if os.path.exists(netlist) and os.path.exists(spef):
        return netlist, spef
    return None


def sdc_file(top, mode, grade):
    """The functional SDC of a grade; scan shift runs at one rate in both."""
    if grade and mode == 'func':
        return f'constraints/{top}_{grade}.{mode}.sdc'
    return f'constraints/{top}.{mode}.sdc'


def read_pairs(path):
    pairs = {}
    multiple = {}
    with open(path) as text:
        for line in text:
            parts = line.split(None, 1)
            if not parts or parts[0].startswith('#'):
                continue
            value = parts[1].strip() if len(parts) > 1 else ''
            pairs[parts[0]] = value
            multiple.setdefault(parts[0], []).append(value)
    return pairs, multiple


def run_session(command, script, environment, log):
    with open(log, 'w') as output:
        result = subprocess.run(command.split() + [script], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f'{script} exited with {result.returncode}, see {log}')


def prepare_levels(arguments):
    """Netlist, estimated parasitics and census of every level."""
    inputs = os.path.join(arguments.work, 'inputs')
    os.makedirs(inputs, exist_ok=True)
    # Design files of a grade (designs/NAME_1100.json) name no level of their own
    blocks = (os.path.basename(path)[:-5] for path in glob.glob('designs/*.json'))
    levels = [arguments.top] + sorted(name for name in blocks if not re.search(r'_\d{4}$', name))
    census = {}
    for level in levels:
        stage = latest_stage(level)
        run_session(arguments.pnr, 'scripts/level_inputs.tcl',
                    {'FLOW_LEVEL': level, 'FLOW_BUILD': layout_folder(level), 'CHECK_STAGE': stage,
                     'CHECK_OUTPUT': inputs, 'THREADS': os.environ.get('THREADS', '4')},
                    os.path.join(inputs, f'{level}.log'))
        pairs, _ = read_pairs(os.path.join(inputs, f'{level}.census'))
        census[level] = pairs
    return inputs, census


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Flat timing of the top with its hardened blocks')
    parser.add_argument('--top', default='kvt')
    parser.add_argument('--work', required=True)
    parser.add_argument('--pnr', required=True, help='command that runs a Tcl script')
    parser.add_argument('--modes', default='func,shift')
    parser.add_argument('--corners', default='SS,FF')
    parser.add_argument('--case', help='constraints sourced after the mode\'s SDC')
    parser.add_argument('--grade', help='clock grade, such as 1100, whose SDC and sign-off runs are read')
    arguments = parser.parse_args()

    label = f'flat_timing {arguments.top}'
    try:
        os.makedirs(arguments.work, exist_ok=True)
        inputs, census = prepare_levels(arguments)
        blocks = census[arguments.top]['blocks'].strip('{}').split()
        instances = list(zip(blocks[0::2], blocks[1::2]))
        if not instances:
            raise Failure(f'{arguments.top} holds no hardened block')

        trees = {level: census[level]['tree'] == 'yes' for level in census}
        propagated = all(trees.values())
        clocks = 'propagated' if propagated else \
            'ideal, no clock tree at ' + ', '.join(f'{level} ({census[level]["stage"]})'
                                                  for level in census if not trees[level])

        failures = []
        rows = []
        estimated = not propagated
        for corner in arguments.corners.split(','):
            # Whole sign-off runs where they exist, else the flow's estimate
            sources = {}
            for level in census:
                found = signoff_files(level, corner, arguments.grade)
                if found:
                    sources[level] = (found[0], found[1], 'extracted')
                else:
                    sources[level] = (os.path.join(inputs, f'{level}.v'), os.path.join(inputs, f'{level}.spef'),
                                      f'estimated from {census[level]["stage"]}')
            parasitics = '; '.join(f'{level} {sources[level][2]}' for level in census)
            estimated = estimated or any(source[2] != 'extracted' for source in sources.values())

            for mode in arguments.modes.split(','):
                environment = {
                    'CHECK_MODE': mode, 'CHECK_CORNER': corner, 'CHECK_OUTPUT': arguments.work,
                    'CHECK_SDC': sdc_file(arguments.top, mode, arguments.grade),
                    'CHECK_TOP': arguments.top, 'CHECK_PROPAGATED': '1' if propagated else '0',
                    'CHECK_TOP_NETLIST': sources[arguments.top][0], 'CHECK_TOP_SPEF': sources[arguments.top][1],
                    'CHECK_BLOCK_NETLISTS': ' '.join(f'{master} {sources[master][0]}'
                                                     for master in sorted({master for _, master in instances})),
                    'CHECK_BLOCK_SPEFS': ' '.join(f'{instance} {sources[master][1]}' for instance, master in instances),
                    'CHECK_CASE': os.path.abspath(arguments.case) if arguments.case else '',
                    'THREADS': os.environ.get('THREADS', '4'),
                }
                name = f'{mode}_{corner}'
                run_session(arguments.pnr, 'scripts/flat_timing.tcl', environment,
                            os.path.join(arguments.work, f'{name}.log'))
                result = os.path.join(arguments.work, f'{name}.txt')
                if not os.path.exists(result):
                    raise Failure(f'{result} was not written')
                pairs, multiple = read_pairs(result)

                # Every level annotated
                for entry in multiple.get('annotation', []):
                    part, loaded, bare = entry.split()
                    if int(bare) > 0:
                        failures.append(f'{name}: {bare} of {loaded} loaded nets in {part} have no parasitics')
                if not multiple.get('annotation'):
                    failures.append(f'{name}: no annotation figures')

                figures = {}
                for side in ('setup', 'hold'):
                    value = pairs.get(f'{side}_ps')
                    if value is None or value == 'none':
                        failures.append(f'{name}: no {side} path was timed')
                        continue
                    figures[side] = float(value)
                    if side in JUDGED.get(corner, ()) and figures[side] < 0:
                        failures.append(f'{name}: {side} {figures[side]:+.1f} ps at {pairs.get(side + "_to")}')
                through = ', '.join(f'{entry.split()[0]} {float(entry.split()[1]):+.1f} ps'
                                    for entry in multiple.get('through', []))
                rows.append((mode, corner, figures.get('setup'), figures.get('hold'), pairs.get('tns_ps'),
                             pairs.get('setup_to'), pairs.get('hold_to'), through))
                print(f'{label}: {mode} {corner}: setup {figures.get("setup", float("nan")):+.1f} ps '
                      f'(TNS {pairs.get("tns_ps")} ps, at {pairs.get("setup_to")}), '
                      f'hold {figures.get("hold", float("nan")):+.1f} ps (at {pairs.get("hold_to")}); '
                      f'worst setup through blocks: {through or "none"}')
            print(f'{label}: {corner} parasitics: {parasitics}')
        print(f'{label}: clocks {clocks}')

        for failure in failures:
            print(f'{label}: miss {failure}')
        summary = ', '.join(f'{mode} {corner} setup {setup:+.1f} hold {hold:+.1f}'
                            for mode, corner, setup, hold, *_ in rows if setup is not None and hold is not None)
        note = ' (estimated)' if estimated else ''
        if failures:
            print(f'{label}: FAIL{note} {len(failures)} misses; {summary}')
            return 1
        print(f'{label}: PASS{note} {summary}')
        return 0
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
