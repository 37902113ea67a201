#!/usr/bin/env python3
# ============================================================================
# rehearsal_design.py : design file of a rehearsal's source copy
# ============================================================================

import argparse
import json
import os
import sys

# Keys whose paths name the copied sources
COPIED = ('rtl/', 'tb/', 'model/')


def moved(path, root):
    if path.startswith(COPIED):
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser(description='Writes the design file of a rehearsal with paths into its copy')
    parser.add_argument('design', help='patched design file of the copy')
    parser.add_argument('--root', required=True, help='folder of the copy, from the repository root')
    parser.add_argument('--output', required=True)
    parser.add_argument('--grade', help='design file whose clocks and flow constraints the copy takes')
    arguments = parser.parse_args()

    with open(arguments.design) as text:
        design = json.load(text)
    root = arguments.root.rstrip('/')

    if arguments.grade:
        with open(arguments.grade) as text:
            grade = json.load(text)
        design['clocks'] = grade['clocks']
        design['flow']['sdc'] = grade['flow']['sdc']

    design['files'] = [moved(path, root) for path in design['files']]
    design['inc'] = [moved(path, root) for path in design.get('inc', [])]
    design['model'] = moved(design['model'], root)
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [moved(path, root) for path in bench.get(key, [])]

    missing = [path for path in design['files'] + bench['files'] + [design['model']] if not os.path.exists(path)]
    if missing:
        print(f'rehearsal_design: missing in the copy: {", ".join(missing)}')
        return 1
    with open(arguments.output, 'w') as text:
        json.dump(design, text, indent=2)
        text.write('\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
