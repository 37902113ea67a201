#!/usr/bin/env python3
# ============================================================================
# known_miss.py : runs a listed known-miss bench run and holds it listed
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import LIBERTY, NLDM  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Run a known-miss bench run and check that it is listed')
    parser.add_argument('--work', required=True)
    parser.add_argument('--run', required=True, help='plusargs of the run, e.g. "+test=s1"')
    parser.add_argument('--row', required=True, help='key of its row in signoff/pending')
    parser.add_argument('--threads', default='4')
    arguments = parser.parse_args()

    label = f'known miss {arguments.run}'
    try:
        os.makedirs(arguments.work, exist_ok=True)
        with open('design.json') as text:
            design = json.load(text)
        with open('signoff/pending') as text:
            rows = [line.split()[0] for line in text if line.strip() and not line.startswith('#')]
        if arguments.row not in rows:
            raise ValueError(f'row {arguments.row} is missing from signoff/pending')

        # Macro models, kit cells written from Liberty, RTL, bench
        files = list(design['files'])
        models = [f'model/macros/{name}.sv' for name in design['macros'] if os.path.exists(f'model/macros/{name}.sv')]
        cells = set()
        for path in files:
            with open(path) as text:
                cells.update(re.findall(r'\b\w+_ASAP7_75t_[A-Z]+\b', text.read()))
        listing = os.path.join(arguments.work, 'cells.txt')
        with open(listing, 'w') as text:
            text.write('\n'.join(sorted(cells)) + '\n')
        cell_models = os.path.join(arguments.work, 'cells.v')
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), 'liberty_models.py'),
                                 '--output', cell_models, '--cells', listing]
                                + [os.path.join(NLDM, name) for name in LIBERTY])
        if result.returncode != 0:
            raise ValueError('cell models could not be written')
        bench = design['bench']
        sources = models + [cell_models] + files + bench['files']

        build = os.path.join(arguments.work, 'obj')
        command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                   '-j', arguments.threads, '-MAKEFLAGS', 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0', '--top-module', bench['top'], '-Mdir', build, '-o', 'bench'] + sources
        with open(os.path.join(arguments.work, 'build.log'), 'w') as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise ValueError(f'bench did not build, see {arguments.work}/build.log')

        run_log = os.path.join(arguments.work, 'run.log')
        with open(run_log, 'w') as log:
            subprocess.run([os.path.join(build, 'bench')] + arguments.run.split() + ['+period_ns=1'],
                           stdout=log, stderr=subprocess.STDOUT, timeout=120)
        with open(run_log) as text:
            lines = [line.rstrip() for line in text]
        if not lines:
            raise ValueError(f'no output in {run_log}')

        # The run must still fail, and for the listed reason only
        misses = [line for line in lines if line.startswith('KNOWN MISS')]
        if lines[-1].startswith('BENCH PASS'):
            print(f'{label}: FAIL the run now passes; remove row {arguments.row} and add the run to the bench')
            return 1
        if not misses:
            raise ValueError(f'the run fails without a known-miss line, see {run_log}')
        for line in misses:
            print(f'{label}: {line}')
        print(f'{label}: still failing as listed under {arguments.row}')
        return 0
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
