# ============================================================================
# handoff_check_netlist.py : netlist against the routed database, SPEF nets
# ============================================================================

import argparse
import os
import subprocess
import sys


def layout_folder(level):
    """The final layout of a level: the spared one of release 1.2."""
    return f'build/flow/{level}/spare'

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def dump(pnr, level, source, netlist, output, log):
    environment = dict(os.environ, FLOW_LEVEL=level, FLOW_BUILD=layout_folder(level),
                       CHECK_SOURCE=source, CHECK_OUTPUT=output)
    if netlist:
        environment["CHECK_NETLIST"] = netlist
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as record:
        status = subprocess.run(pnr.split() + ["scripts/handoff_check_netlist.tcl"], env=environment,
                                stdout=record, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(output):
        subprocess.run(["tail", "-20", log])
        sys.exit(f"FAIL netlist {level}: the {source} session stopped with status {status}, see {log}")


def read_dump(path):
    instances = {}
    nets = {}
    names = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "inst":
                instances[words[1]] = words[2]
            elif words[0] == "pin":
                nets.setdefault(words[1], set()).add(f"{words[2]}/{words[3]}")
            elif words[0] == "port":
                nets.setdefault(words[1], set()).add(words[2])
            elif words[0] == "net":
                names.add(words[1])
    return instances, nets, names


def spef_nets(path):
    """Net names of every D_NET, with the name map applied."""
    mapping = {}
    found = set()
    divider = "/"
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                mapping[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                name = line.split()[1]
                found.add(mapping.get(name, name))
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    return {name.replace("\\", "") for name in found}


def clean(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True, help="command line of the layout tool")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    level = arguments.level
    faults = []

    def fail(text):
        faults.append(text)
        if len(faults) <= 30:
            print(f"FAIL {text}")

    database_dump = os.path.join(arguments.work, f"{level}.db.txt")
    netlist_dump = os.path.join(arguments.work, f"{level}.netlist.txt")
    dump(arguments.pnr, level, "db", None, database_dump, os.path.join(arguments.work, f"{level}.db.log"))
    dump(arguments.pnr, level, "netlist", os.path.abspath(arguments.netlist), netlist_dump,
         os.path.join(arguments.work, f"{level}.netlist.log"))
    database_instances, database_nets, _ = read_dump(database_dump)
    netlist_instances, netlist_nets, netlist_names = read_dump(netlist_dump)
    if not netlist_instances or not netlist_nets:
        sys.exit(f"FAIL netlist {level}: the netlist session found no instances or nets")

    # ========================================================================
    # Instances
    # ========================================================================

    physical = {name for name, master in database_instances.items() if master.startswith(PHYSICAL)}
    logic = database_instances
    for name in sorted(set(logic) - set(netlist_instances))[:10]:
        fail(f"instance {name} ({logic[name]}) of the database is missing from the netlist")
    for name in sorted(set(netlist_instances) - set(logic))[:10]:
        fail(f"instance {name} of the netlist is not in the database")
    for name in sorted(set(logic) & set(netlist_instances)):
        if logic[name] != netlist_instances[name]:
            fail(f"instance {name}: {netlist_instances[name]} in the netlist, {logic[name]} in the database")
    missing_instances = len(set(logic) ^ set(netlist_instances))
    if missing_instances > 10:
        fail(f"{missing_instances} instances differ in all")

    # ========================================================================
    # Connections, as the set of pins on each net
    # ========================================================================

    database_groups = {frozenset(pins): name for name, pins in database_nets.items()}
    netlist_groups = {frozenset(pins): name for name, pins in netlist_nets.items()}
    only_database = set(database_groups) - set(netlist_groups)
    only_netlist = set(netlist_groups) - set(database_groups)
    for group in sorted(only_netlist, key=sorted)[:10]:
        fail(f"net {netlist_groups[group]} of the netlist joins {' '.join(sorted(group)[:4])}"
             f"{' ...' if len(group) > 4 else ''}, which no net of the database joins")
    if only_database or only_netlist:
        fail(f"{len(only_netlist)} nets of the netlist and {len(only_database)} of the database have no match")
    renamed = sum(1 for group in set(database_groups) & set(netlist_groups)
                  if database_groups[group] != netlist_groups[group])

    # ========================================================================
    # Parasitics
    # ========================================================================

    # Every net of the netlist that joins two pins or more must be named in
    # each corner's SPEF. A net of one pin (a tie cell left without loads) has
    # no wire to extract.
    wired = {clean(name) for name, pins in netlist_nets.items() if len(pins) > 1}
    single = sum(1 for pins in netlist_nets.values() if len(pins) == 1)
    for path in arguments.spef:
        if not os.path.isfile(path):
            fail(f"spef {path} is missing")
            continue
        named = spef_nets(path)
        absent = sorted(wired - named)
        for name in absent[:5]:
            fail(f"spef {os.path.basename(path)}: net {name} of the netlist is not named")
        if absent:
            fail(f"spef {os.path.basename(path)}: {len(absent)} of {len(wired)} nets not named")
        else:
            print(f"spef {os.path.basename(path)}: all {len(wired)} nets named, {len(named)} D_NET sections")

    summary = (f"{len(netlist_instances)} instances ({len(physical)} of them fill and tap cells), "
               f"{len(netlist_nets)} nets with pins ({single} of one pin), {renamed} named otherwise "
               f"in the database; {len(arguments.spef)} SPEF files")
    if faults:
        print(f"FAIL netlist {level}: {len(faults)} faults; {summary}")
        sys.exit(1)
    print(f"PASS netlist {level}: connections equal the database; {summary}")


if __name__ == "__main__":
    main()
