# ============================================================================
# handoff_check_liberty.py : timing models against the full netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# Ports that the functional mode does not time: the clocks, and scan, which
# case analysis holds off
UNTIMED = re.compile(r"^(clk|ahb_hclk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);")


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_declarations(path, module):
    declarations = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    direction, width, names = match.groups()
                    for name in names.replace(",", " ").split():
                        declarations.append((direction, (width or "").strip(), name))
    if not declarations:
        raise Failure(f"module {module} has no ports in {path}")
    return declarations


def port_bits(declarations):
    bits = []
    for direction, width, name in declarations:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            bits.extend((f"{name}[{bit}]", direction) for bit in range(min(low, high), max(low, high) + 1))
        else:
            bits.append((name, direction))
    return bits


def write_wrapper(declarations, path):
    names = [name for _, _, name in declarations]
    lines = [f"module kvt_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  kvt u_kvt ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_undriven(source, target):
    """The constraints that the model was written from: no port drivers."""
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            if not line.strip().startswith("set_driving_cell"):
                copy.write(line)


def run_session(pnr, environment, output, log):
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as record:
        status = subprocess.run(pnr.split() + ["scripts/handoff_check_liberty.tcl"], env=environment,
                                stdout=record, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(output):
        raise Failure(f"session stopped with status {status}, see {log}")
    figures = {}
    through = set()
    ended = False
    with open(output) as text:
        for line in text:
            words = line.split()
            if words[0] == "port":
                port, direction, clock, period = words[1], words[2], words[3], float(words[4])
                rest = words[5:]
                split = rest.index("min")
                setup, hold = rest[1:split], rest[split + 1:]
                figures[port] = {"direction": direction, "clock": clock, "period": period,
                                 "max": None if setup == ["none"] else float(setup[0]),
                                 "min": None if hold == ["none"] else float(hold[0]),
                                 "max_end": setup[1:], "min_end": hold[1:]}
            elif words[0] == "through":
                through.add((words[1], words[2]))
            elif words[0] == "end":
                ended = True
    if not ended:
        raise Failure(f"{output} is cut short")
    return figures, through


# ============================================================================
# Figures
# ============================================================================

# Both runs carry the same clock uncertainty, so it stays in every figure:
# setup is the time before the next edge by which the port must settle, hold
# the time after the edge for which it must stay, and an output's figures
# are its latest and earliest clock-to-output.
def figure_pairs(entry):
    if entry["direction"] == "input":
        setup = None if entry["max"] is None else entry["period"] - entry["max"]
        hold = None if entry["min"] is None else -entry["min"]
        return (("setup", setup), ("hold", hold))
    late = None if entry["max"] is None else entry["period"] - entry["max"]
    early = entry["min"]
    return (("clock-to-output max", late), ("clock-to-output min", early))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True, help="command line of the layout tool")
    parser.add_argument("--views", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--models", default=None, help="folder of the models to judge; default the views")
    parser.add_argument("--sdc", default="constraints/kvt.func.sdc")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--relative", type=float, default=0.03, help="share of the full figure")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    views = arguments.views
    models = arguments.models or views
    faults = []

    def fail(text):
        faults.append(text)
        if len(faults) <= 40:
            print(f"FAIL {text}")

    try:
        declarations = read_declarations(f"{views}/kvt.v", "kvt")
        wrapper = os.path.abspath(os.path.join(arguments.work, "kvt_wrapper.v"))
        write_wrapper(declarations, wrapper)
        sdc = os.path.abspath(os.path.join(arguments.work, "kvt.func.undriven.sdc"))
        write_undriven(arguments.sdc, sdc)
        ports = [(name, "ahb_hclk" if name.startswith("ahb_") else "clk")
                 for name, direction in port_bits(declarations) if not UNTIMED.match(name)]
        port_list = " ".join(f"{{{name}}} {clock}" for name, clock in ports)

        worst_gap = 0.0
        compared = 0
        for corner in arguments.corners.split(","):
            runs = {}
            for run in ("full", "model"):
                environment = dict(os.environ, CHECK_RUN=run, CHECK_CORNER=corner, CHECK_SDC=sdc,
                                   CHECK_PORTS=port_list,
                                   CHECK_OUTPUT=os.path.join(arguments.work, f"{run}_{corner}.txt"),
                                   CHECK_TOP_NETLIST=f"{views}/kvt.v", CHECK_TILE_NETLIST=f"{views}/kvt_table.v",
                                   CHECK_TOP_SPEF=f"{views}/kvt_{corner}.spef",
                                   CHECK_TILE_SPEF=f"{views}/kvt_table_{corner}.spef",
                                   CHECK_MODEL=f"{models}/kvt_{corner}.lib", CHECK_WRAPPER=wrapper)
                for name in ("CHECK_TOP_NETLIST", "CHECK_TILE_NETLIST", "CHECK_TOP_SPEF", "CHECK_TILE_SPEF",
                             "CHECK_MODEL"):
                    if not os.path.isfile(environment[name]):
                        raise Failure(f"{environment[name]} is missing")
                runs[run] = run_session(arguments.pnr, environment, environment["CHECK_OUTPUT"],
                                        os.path.join(arguments.work, f"{run}_{corner}.log"))

            (full, full_through), (model, model_through) = runs["full"], runs["model"]
            table = open(os.path.join(arguments.work, f"compare_{corner}.txt"), "w")
            table.write(f"{'port':24s} {'figure':20s} {'full ps':>10s} {'model ps':>10s} {'gap ps':>8s}\n")
            corner_gap = (0.0, None)
            untimed = 0
            for name, _ in ports:
                if name not in full or name not in model:
                    fail(f"{corner} {name}: missing from the {'full' if name not in full else 'model'} run")
                    continue
                for (kind, expected), (_, seen) in zip(figure_pairs(full[name]), figure_pairs(model[name])):
                    if expected is None and seen is None:
                        untimed += 1
                        continue
                    if expected is None or seen is None:
                        fail(f"{corner} {name} {kind}: timed in the {'model' if expected is None else 'full'} "
                             f"run only")
                        continue
                    gap = seen - expected
                    compared += 1
                    table.write(f"{name:24s} {kind:20s} {expected:10.2f} {seen:10.2f} {gap:8.2f}\n")
                    limit = max(arguments.tolerance, arguments.relative * abs(expected))
                    if abs(gap) > limit:
                        fail(f"{corner} {name} {kind}: model {seen:.1f} ps, full {expected:.1f} ps, "
                             f"gap {gap:+.1f} over {limit:.1f}")
                    if abs(gap) > abs(corner_gap[0]):
                        corner_gap = (gap, f"{name} {kind}")
            table.close()
            worst_gap = max(worst_gap, abs(corner_gap[0]))
            if full_through != model_through:
                fail(f"{corner} through paths: full {sorted(full_through)[:3]}, model {sorted(model_through)[:3]}")
            print(f"corner {corner}: {len(ports)} ports, worst gap {corner_gap[0]:+.1f} ps at {corner_gap[1]}, "
                  f"{untimed} figures untimed in both, {len(full_through)} through paths in the full run and "
                  f"{len(model_through)} in the model")
    except Failure as failure:
        print(f"FAIL liberty: {failure}")
        sys.exit(1)

    summary = (f"{compared} figures of {len(ports)} ports over {arguments.corners}; worst gap {worst_gap:.1f} ps; "
               f"tolerance {arguments.tolerance:g} ps or {100 * arguments.relative:g}% of the figure")
    if faults:
        print(f"FAIL liberty: {len(faults)} faults; {summary}")
        sys.exit(1)
    print(f"PASS liberty: {summary}")


if __name__ == "__main__":
    main()
