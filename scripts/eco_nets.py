# ============================================================================
# eco_nets.py : nets of the 1.0 netlist that the functional ECO reads
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def read_lib(path):
    opener = gzip.open if path.endswith('.gz') else open
    text = opener(path, 'rt').read()
    cells = {}
    for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = m.group(1)
        start = m.end()
        depth = 1
        i = start
        while depth:
            c = text[i]
            if c == '{':
                depth += 1
            elif c == '}':
                depth -= 1
            i += 1
        body = text[start:i]
        seq = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]', body))
        pins = {}
        for p in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pname = p.group(1)
            j = p.end(); d = 1
            while d:
                if body[j] == '{': d += 1
                elif body[j] == '}': d -= 1
                j += 1
            pb = body[p.end():j]
            dm = re.search(r'direction\s*:\s*"?(\w+)', pb)
            fm = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pb)
            pins[pname] = (dm.group(1) if dm else None, fm.group(1) if fm else None)
        cells[name] = (seq, pins)
    return cells


def all_libs():
    cells = {}
    for f in sorted(glob.glob(NLDM + '/asap7sc7p5t_*_SS_nldm_*.lib*')):
        if 'LVT' in f or 'SLVT' in f:
            cells.update(read_lib(f))
    return cells


def compile_function(expr):
    # liberty: ! not, * & and, + | or, ^ xor, ' postfix not
    e = expr.replace("'", '')  # no postfix forms in this kit
    e = e.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', e)))
    code = 'lambda M, ' + ', '.join(names) + ': (' + e + ') & M'
    return names, eval(code)


TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+\'[bh][0-9a-fA-F]+')


def norm(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = open(path).read()
    insts = []   # (cell, name, {pin: net})
    assigns = []
    body = text
    for m in re.finditer(r'\n\s*assign\s+(.+?)\s*=\s*(.+?);', body):
        assigns.append((norm(m.group(1)), norm(m.group(2))))
    for m in re.finditer(r'\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?\))\s*\);', body, re.S):
        cell, name, conns = m.group(1), norm(m.group(2)), m.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for c in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', conns, re.S):
            conn = c.group(2).strip()
            if not conn:
                continue
            if conn.startswith('{'):
                parts = [norm(x) for x in conn.strip('{} ').split(',')]
                for i, x in enumerate(parts):
                    pins['%s[%d]' % (c.group(1), len(parts) - 1 - i)] = x
            else:
                pins[c.group(1)] = norm(conn)
        insts.append((cell, name, pins))
    ports = {}
    for m in re.finditer(r'\n\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', text):
        names = [norm(n) for n in m.group(5).split(',')]
        for n in names:
            if m.group(2):
                hi, lo = int(m.group(3)), int(m.group(4))
                for b in range(min(hi, lo), max(hi, lo) + 1):
                    ports['%s[%d]' % (n, b)] = m.group(1)
            else:
                ports[n] = m.group(1)
    return insts, assigns, ports


class Netlist:
    def __init__(self, path, cells):
        self.insts, self.assigns, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}      # net -> (inst index, out pin) for comb
        self.sources = set()  # nets driven by seq cells, macros, inputs
        self.loads = {}
        self.inst_by_name = {}
        funcs = {}
        for idx, (cell, name, pins) in enumerate(self.insts):
            self.inst_by_name[name] = idx
            lib = cells.get(cell)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((idx, pin))
            if lib is None:
                # macro or tile: outputs are sources
                for pin, net in pins.items():
                    self.sources.add(net)
                continue
            seq, lpins = lib
            for pin, net in pins.items():
                d, f = lpins.get(pin, (None, None))
                if d == 'output':
                    if seq or f is None:
                        self.sources.add(net)
                    else:
                        self.driver[net] = (idx, pin)
        for p, d in self.ports.items():
            if d == 'input':
                self.sources.add(p)
        self.alias = {}
        for a, b in self.assigns:
            self.alias[a] = b
        self.fcache = {}

    def func(self, cell, pin):
        key = (cell, pin)
        if key not in self.fcache:
            self.fcache[key] = compile_function(self.cells[cell][1][pin][1])
        return self.fcache[key]

    def evaluate(self, values, width, wanted):
        """values: dict source net -> int; returns dict of net values for wanted nets"""
        mask = (1 << width) - 1
        self.unknown = set()
        memo = dict(values)
        memo['1\'b0'] = 0
        memo['1\'b1'] = mask
        sys.setrecursionlimit(100000)

        def val(net):
            if net in memo:
                return memo[net]
            if net in self.alias:
                v = val(self.alias[net])
            elif net in self.driver:
                idx, pin = self.driver[net]
                cell, name, pins = self.insts[idx]
                names, fn = self.func(cell, pin)
                args = [val(pins[n]) for n in names]
                v = fn(mask, *args)
            else:
                self.unknown.add(net)
                v = random.getrandbits(width)   # undriven or unknown source
            memo[net] = v
            return v
        out = {}
        for n in wanted:
            out[n] = val(n)
        return out, memo


# ============================================================================
# Search
# ============================================================================

def pack(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of the routed 1.0 top")
    parser.add_argument("--patterns", type=int, default=2048)
    arguments = parser.parse_args()
    random.seed(1)
    netlist = Netlist(arguments.netlist, all_libs())
    width = arguments.patterns
    mask = (1 << width) - 1

    def inverted(register):
        return netlist.insts[netlist.inst_by_name[register]][2]["QN"]

    # Random register values, with the egress queue holding one to four
    # messages, so that its head is an entry of the queue
    values = {source: random.getrandbits(width) for source in netlist.sources}
    count = [random.randrange(1, 5) for _ in range(width)]
    head = [random.randrange(4) for _ in range(width)]
    for bit in range(3):
        values[inverted(f"u_egress.bio_count_q[{bit}]$_DFF_P_")] = mask ^ pack([(c >> bit) & 1 for c in count])
    for bit in range(2):
        values[inverted(f"u_egress.bio_head_q[{bit}]$_DFFE_PP_")] = mask ^ pack([(h >> bit) & 1 for h in head])
    source = []
    for entry in range(4):
        field = [random.randrange(4) for _ in range(width)]
        source.append(field)
        for bit in range(2):
            values[inverted(f"u_egress.g_bio[{entry}].entry_q[{128 + bit}]$_DFF_P_")] = \
                mask ^ pack([(value >> bit) & 1 for value in field])
    # Nets of the queue's entries alone match as well; the patch takes the
    # ones whose cone also holds the message arriving at an empty queue
    nets = list(netlist.driver)
    found, _ = netlist.evaluate(values, width, nets)
    targets = {
        "head source bit 0": pack([source[head[i]][i] & 1 for i in range(width)]),
        "head source bit 1": pack([source[head[i]][i] >> 1 for i in range(width)]),
    }
    for name, target in targets.items():
        print(f"{name}: equal {sorted(n for n in nets if found[n] == target)}, "
              f"inverted {sorted(n for n in nets if found[n] == mask ^ target)}")

    # The output register's load, with every register free
    values = {source: random.getrandbits(width) for source in netlist.sources}
    found, _ = netlist.evaluate(values, width, nets)
    load = found["_059289_"]
    print(f"load (_059289_): equal {sorted(n for n in nets if found[n] == load)}, "
          f"inverted {sorted(n for n in nets if found[n] == mask ^ load)}")


if __name__ == "__main__":
    main()
