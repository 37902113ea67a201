#!/usr/bin/env python3
# ============================================================================
# bench_bad.py : testbench run on RTL with one planted fault
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import LIBERTY, NLDM  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Runs the testbench on a copy of the RTL with one sed case applied')
    parser.add_argument('--case', required=True, help='sed file; its banner names the RTL file it changes')
    parser.add_argument('--run', required=True, help='bench run that must fail')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulator', required=True, help='command: LOG TOP FILELIST PLUSARGS')
    arguments = parser.parse_args()

    try:
        with open(arguments.case) as text:
            banner = text.read().splitlines()[1]
        found = re.search(r': (rtl/\S+\.sv) ', banner)
        if not found:
            raise ValueError(f'{arguments.case}: no RTL file named in its banner')
        original = found.group(1)

        with open('design.json') as text:
            design = json.load(text)
        files = list(design['files'])
        if original not in files:
            raise ValueError(f'{original} is not an RTL file of design.json')

        # Planted fault
        os.makedirs(arguments.work, exist_ok=True)
        changed = os.path.join(arguments.work, os.path.basename(original))
        with open(changed, 'w') as output:
            subprocess.run(['sed', '-f', arguments.case, original], stdout=output, check=True)
        with open(original) as a, open(changed) as b:
            if a.read() == b.read():
                raise ValueError(f'{arguments.case} changes nothing in {original}')
        files[files.index(original)] = changed

        # Macro models, RTL and bench
        models = [f'model/macros/{name}.sv' for name in design.get('macros') or []
                  if os.path.exists(f'model/macros/{name}.sv')]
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
            subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'liberty_models.py'),
                            '--output', cell_models, '--cells', listing]
                           + [os.path.join(NLDM, name) for name in LIBERTY], check=True)
            models.append(cell_models)

        bench = design['bench']['files']
        file_list = os.path.join(arguments.work, 'files.f')
        with open(file_list, 'w') as text:
            text.write('\n'.join(models + files + bench) + '\n')

        log = os.path.join(arguments.work, 'run.log')
        subprocess.run(arguments.simulator.split() + [log, design['bench']['top'], file_list,
                        f'+test={arguments.run}', f'+seed={arguments.seed}', '+period_ns=1'])
        with open(log) as text:
            output = text.read()
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f'bench-bad: cannot run: {error}')
        return 2

    if 'BENCH FAIL' in output:
        print(f'bench-bad: {arguments.case} refused by run {arguments.run}')
        return 0
    if 'BENCH PASS' in output:
        print(f'bench-bad: {arguments.case} passed run {arguments.run}')
        return 1
    print(f'bench-bad: run {arguments.run} ended without a verdict, see {log}')
    return 2


if __name__ == '__main__':
    sys.exit(main())
