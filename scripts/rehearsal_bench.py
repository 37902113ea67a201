#!/usr/bin/env python3
# ============================================================================
# rehearsal_bench.py : bench runs of a rehearsal and the released RTL
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import LIBERTY, NLDM  # noqa: E402

TIME_LIMIT = 900


def header(patch):
    """Bench case and expected first error from the patch's header lines"""
    case = failure = None
    with open(patch) as text:
        for line in text:
            if line.startswith(('diff ', '--- ')):
                break
            if line.startswith('Bench-case:'):
                case = line.split(':', 1)[1].split()
            elif line.startswith('Bench-failure:'):
                failure = line.split(':', 1)[1].strip()
    if not case or not failure:
        raise ValueError(f'{patch}: no Bench-case or Bench-failure line before the diff')
    return case, re.compile(failure)


def file_list(design_path, work):
    with open(design_path) as text:
        design = json.load(text)
    files = list(design['files'])
    bench = design['bench']['files']

    # Macro models beside the design's own model, kit cells from Liberty
    macros = os.path.join(os.path.dirname(design['model']), 'macros')
    models = [os.path.join(macros, f'{name}.sv') for name in design.get('macros') or []
              if os.path.exists(os.path.join(macros, f'{name}.sv'))]
    cells = set()
    for path in files:
        with open(path) as text:
            cells.update(re.findall(r'\b\w+_ASAP7_75t_[A-Z]+\b', text.read()))
    os.makedirs(work, exist_ok=True)
    if cells:
        listing = os.path.join(work, 'cells.txt')
        with open(listing, 'w') as text:
            text.write('\n'.join(sorted(cells)) + '\n')
        cell_models = os.path.join(work, 'cells.v')
        subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'liberty_models.py'),
                        '--output', cell_models, '--cells', listing]
                       + [os.path.join(NLDM, name) for name in LIBERTY], check=True, stdout=subprocess.DEVNULL)
        models.append(cell_models)
    listing = os.path.join(work, 'files.f')
    with open(listing, 'w') as text:
        text.write('\n'.join(models + files + bench) + '\n')
    return design['bench']['top'], listing, design['bench']['plusargs']


def run(simulator, top, listing, plusargs, log, period):
    words = list(plusargs)
    if not any(word.startswith('+seed=') for word in words):
        words.append('+seed=1')
    # A run that hangs past the limit has no verdict, and the simulator under
    # the hook is ended with it
    process = subprocess.Popen(simulator.split() + [log, top, listing] + words + [f'+period_ns={period}'],
                               start_new_session=True)
    try:
        process.wait(timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return 'none', f'no verdict within {TIME_LIMIT} s'
    with open(log) as text:
        output = text.read()
    errors = re.findall(r'^ERROR cycle \d+: (.*)$', output, re.M)
    if 'BENCH PASS' in output and not errors:
        return 'pass', None
    if 'BENCH FAIL' in output:
        return 'fail', errors[0] if errors else None
    return 'none', None


def main():
    parser = argparse.ArgumentParser(description='Runs a rehearsal case on the released and the rehearsal RTL')
    parser.add_argument('--patch', required=True, help='rehearsal patch with the Bench-case and Bench-failure lines')
    parser.add_argument('--released', required=True, help='design file of the released sources')
    parser.add_argument('--rehearsal', required=True, help='design file of the rehearsal copy')
    parser.add_argument('--work', required=True)
    parser.add_argument('--period', default='1')
    parser.add_argument('--simulator', required=True, help='command: LOG TOP FILELIST PLUSARGS')
    arguments = parser.parse_args()

    try:
        case, failure = header(arguments.patch)
        # The new case takes the rehearsal's bench and model, with the RTL of
        # either side
        top, rehearsal_list, plusargs = file_list(arguments.rehearsal, os.path.join(arguments.work, 'rehearsal'))
        with open(arguments.released) as text:
            released_files = json.load(text)['files']
        with open(arguments.rehearsal) as text:
            rehearsal = json.load(text)
        released_list = os.path.join(arguments.work, 'released', 'files.f')
        os.makedirs(os.path.dirname(released_list), exist_ok=True)
        with open(rehearsal_list) as text:
            entries = text.read().split()
        swapped = [released_files[rehearsal['files'].index(entry)] if entry in rehearsal['files'] else entry
                   for entry in entries]
        if len(released_files) != len(rehearsal['files']):
            raise ValueError('the rehearsal adds or removes RTL files, which this check does not follow')
        with open(released_list, 'w') as text:
            text.write('\n'.join(swapped) + '\n')

        status = 0
        name = '_'.join(word.lstrip('+').replace('=', '_') for word in case)
        verdict, error = run(arguments.simulator, top, released_list, case,
                             os.path.join(arguments.work, 'released', f'{name}.log'), arguments.period)
        if verdict == 'fail' and error is not None and failure.search(error):
            print(f'released RTL, {" ".join(case)}: BENCH FAIL as expected: {error}')
        else:
            print(f'released RTL, {" ".join(case)}: expected a failure matching "{failure.pattern}", '
                  f'got {verdict}{": " + error if error else ""}')
            status = 1

        runs = [case] + [words.split() for words in plusargs]
        for words in runs:
            name = '_'.join(word.lstrip('+').replace('=', '_') for word in words)
            verdict, error = run(arguments.simulator, top, rehearsal_list, words,
                                 os.path.join(arguments.work, 'rehearsal', f'{name}.log'), arguments.period)
            print(f'rehearsal RTL, {" ".join(words)}: {"BENCH PASS" if verdict == "pass" else verdict}'
                  f'{": " + error if error else ""}')
            if verdict != 'pass':
                status = 1
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as problem:
        print(f'rehearsal_bench: cannot run: {problem}')
        return 2
    return status


if __name__ == '__main__':
    sys.exit(main())
