#!/usr/bin/env python3
# ============================================================================
# spare_blocked.py : places of spares whose pins the router could not reach
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="write the boxes of listed instances")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instances", required=True, help="file with one instance name a line")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    names = set(open(args.instances).read().split())
    if not names:
        sys.exit("spare blocked: no instances given")
    units = 1000
    found = 0
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"^\s*- (\S+) (\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1) in names:
            if not match.group(1).startswith("spare_"):
                sys.exit(f"spare blocked: {match.group(1)} is not a spare")
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)), int(match.group(4))
            print(x, y, x + round(width * units), y + round(height * units))
            found += 1
    if found != len(names):
        sys.exit(f"spare blocked: {found} of {len(names)} instances found")


if __name__ == "__main__":
    main()
