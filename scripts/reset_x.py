#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the top RTL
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
    parser = argparse.ArgumentParser(description='Four-state check of control outputs after reset')
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulator', required=True, help='command: LOG TOP FILELIST')
    parser.add_argument('--bench', default='scripts/reset_x_bench.sv')
    parser.add_argument('--replace', action='append', default=[],
                        help='RTL=CASE: simulate CASE in place of the RTL file')
    arguments = parser.parse_args()

    label = 'reset_x kvt'
    try:
        os.makedirs(arguments.work, exist_ok=True)
        with open('design.json') as text:
            design = json.load(text)

        # RTL in design order, macro models first
        files = list(design['files'])
        for item in arguments.replace:
            original, case = item.split('=', 1)
            if original not in files:
                raise ValueError(f'{original} is not an RTL file of design.json')
            files[files.index(original)] = case
        # A hardened block among the macros is simulated as its RTL
        models = [f'model/macros/{name}.sv' for name in design.get('macros') or []
                  if os.path.exists(f'model/macros/{name}.sv')]
        for path in models + files + [arguments.bench]:
            if not os.path.exists(path):
                raise ValueError(f'missing file {path}')
        # Kit cells that the RTL names, such as the clock gate, get models
        # written from Liberty
        cells = set()
        for path in files:
            with open(path) as text:
                cells.update(re.findall(r'\b\w+_ASAP7_75t_[A-Z]+\b', text.read()))
        if cells:
            listing = os.path.join(arguments.work, 'cells.txt')
            with open(listing, 'w') as text:
                text.write('\n'.join(sorted(cells)) + '\n')
            cell_models = os.path.join(arguments.work, 'cells.v')
            result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), 'liberty_models.py'),
                                     '--output', cell_models, '--cells', listing]
                                    + [os.path.join(NLDM, name) for name in LIBERTY])
            if result.returncode != 0:
                raise ValueError('cell models could not be written')
            models.append(cell_models)

        file_list = os.path.join(arguments.work, 'files.f')
        with open(file_list, 'w') as text:
            text.write('\n'.join(models + files + [arguments.bench]) + '\n')

        log = os.path.join(arguments.work, 'simulation.log')
        result = subprocess.run(arguments.simulator.split() + [log, 'reset_x_bench', file_list])

        verdicts = []
        unknown = []
        failed = []
        with open(log) as text:
            for line in text:
                if re.match(r'RESET_X (PASS|FAIL) ', line):
                    verdicts.append(line.strip())
                elif line.startswith('RESET_X unknown'):
                    unknown.append(line.strip())
                elif line.startswith('RESET_X error'):
                    failed.append(line.strip())
        for line in unknown[:5] + failed[:5]:
            print(f'{label}: {line[len("RESET_X "):]}')
        if result.returncode != 0:
            raise ValueError(f'simulation exited with {result.returncode}, see {log}')
        if len(verdicts) != 1:
            raise ValueError(f'{len(verdicts)} verdict lines in {log}')
        verdict = verdicts[0][len('RESET_X '):]
        print(f'{label}: {verdict}')
        return 0 if verdict.startswith('PASS') else 1
    except (OSError, ValueError, KeyError) as error:
        print(f'{label}: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
