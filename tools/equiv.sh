#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of a placed netlist against the RTL
# ============================================================================

set -e
level=$1
netlist=$2
synth=$3
work=$4

root=$(pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/inputs"
work=$(cd "$work" && pwd -P)

# ============================================================================
# Libraries
# ============================================================================

libs=""
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs'$nldm/asap7sc7p5t_$group', "
  done
done
if [ "$level" = kvt ]; then
  for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256; do
    libs="$libs'$nldm/$macro.lib', "
  done
  # The tiles are read by their slow view, which the synthesis stages name
  libs="$libs'$root/build/flow/kvt_table/abstract/kvt_table_SS.lib', "
else
  libs="$libs'$nldm/fakeram_256x128.lib', "
fi

# ============================================================================
# Reference, candidate and hints
# ============================================================================

# The reference was written beside the netlist, from the same sources
cp "$synth/reference.v.boxes" "$work/inputs/"

# The flip-flops that the flow builds (DFFHQN, then SDFH) store the complement
# of their data (IQN), so the copy of the reference stores each register
# inverted too. A register keeps its name, and its readers take the value
# through an inverter. Without this eqcheck has to find the polarity of each
# register by simulation, and at the top it missed those that never toggle.
python3 - "$synth/reference.v" "$work/inputs/reference.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
name = r"\\\S+|[A-Za-z_][\w$]*"

kinds = set(re.findall(r"^\s*\\\$(\w+)\s", text, re.M))
storage = sorted(kind for kind in kinds
                 if kind != "dff" and ("dff" in kind or "latch" in kind or kind.startswith("mem")))
if storage:
    sys.exit("equiv.sh: the reference holds storage cells that are not inverted: " + " ".join(storage))

flop = re.compile(r"\\\$dff\s+#\(\s*\.CLK_POLARITY\((?P<polarity>[^)]*)\),\s*\.WIDTH\(32'd(?P<width>\d+)\)\s*\)"
                  r"\s*(?P<cell>\S+)\s*\(\s*\.CLK\((?P<clock>.*?)\),\s*\.D\((?P<data>.*?)\),"
                  r"\s*\.Q\((?P<output>.*?)\)\s*\);", re.S)
if len(flop.findall(text)) != len(re.findall(r"^\s*\\\$dff\s", text, re.M)):
    sys.exit("equiv.sh: the reference holds flip-flops in another form")

ports = set(re.findall(r"^\s*(?:input|output|inout)\s*(?:\[[^\]]*\])?\s*(" + name + r")\s*;", text, re.M))
ranges = {wire: span for span, wire in
          re.findall(r"^\s*wire\s*(\[\d+:\d+\])?\s*(" + name + r")\s*;", text, re.M)}

def target(match):
    return re.fullmatch(r"(" + name + r")\s*(\[\d+\])?", match.group("output").strip())

# A register that drives a port keeps its polarity
registers = set()
for match in flop.finditer(text):
    found = target(match)
    if found and found.group(1) in ranges and found.group(1) not in ports:
        registers.add(found.group(1))

def stored(register):
    return register + " " if register.startswith("\\") else register

def value(register):
    return "\\" + register.lstrip("\\") + "$value "

def loaded(register):
    return "\\" + register.lstrip("\\") + "$next "

word = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|" + name)

def to_value(source):
    return word.sub(lambda match: value(match.group(0)) if match.group(0) in registers else match.group(0), source)

def inverter(cell, width, source, sink):
    return (f"  \\$not  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd{width}),\n    .Y_WIDTH(32'd{width})\n"
            f"  ) {cell} (\n    .A({source}),\n    .Y({sink})\n  );\n")

# Flip-flops
pieces = []
cursor = 0
for number, match in enumerate(flop.finditer(text)):
    found = target(match)
    if not found or found.group(1) not in registers:
        continue
    register, bit = found.group(1), found.group(2) or ""
    width = match.group("width")
    pieces.append(to_value(text[cursor:match.start()]))
    pieces.append(inverter(f"\\inverted_data${number} ", width, to_value(match.group("data").strip()) + " ",
                           loaded(register) + bit).lstrip())
    pieces.append(f"  \\$dff  #(\n    .CLK_POLARITY({match.group('polarity')}),\n    .WIDTH(32'd{width})\n"
                  f"  ) {match.group('cell')} (\n    .CLK({to_value(match.group('clock').strip())} ),\n"
                  f"    .D({loaded(register)}{bit}),\n    .Q({stored(register)}{bit})\n  );")
    cursor = match.end()
pieces.append(to_value(text[cursor:]))
text = "".join(pieces)

# Stored nets and their values
declarations = []
inverters = []
for number, register in enumerate(sorted(registers)):
    span = ranges[register]
    width = 1
    if span:
        high, low = re.match(r"\[(\d+):(\d+)\]", span).groups()
        width = abs(int(high) - int(low)) + 1
    declarations.append(f"  wire {span} {stored(register)};\n  wire {span} {loaded(register)};\n")
    inverters.append(inverter(f"\\inverted_value${number} ", width, stored(register), value(register)))

head = text.index(";", text.index("module")) + 1
tail = text.rindex("endmodule")
text = text[:head] + "\n" + "".join(declarations) + text[head:tail] + "".join(inverters) + text[tail:]
open(sys.argv[2], "w").write(text)
PYTHON

# The scan outputs leave the candidate. The tiles are compared at their pins:
# their scan inputs are tied low in the RTL and stitched into a core chain in
# layout, and with scan_en held at 0 a tile never reads that pin, which the
# tile's own proof covers, so the copy ties it low again.
python3 - "$netlist" "$work/inputs/candidate.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\s*scan_out\);", ");", text, count=1)
text = re.sub(r"\n\s*output (\[\d+:\d+\] )?scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out(\[\d+\])? = [^;]*;", "", text)
def tie_tile(match):
    return re.sub(r"\.scan_in\([^)]*\)", ".scan_in(1'b0)", match.group(0))
text = re.sub(r"kvt_table\s+\S+\s*\(.*?\);", tie_tile, text, flags=re.S)
open(sys.argv[2], "w").write(text)
PYTHON

rm -rf "$work/inputs/stages"
cp -r "$synth/stages" "$work/inputs/stages"

# ============================================================================
# Job
# ============================================================================

# Both levels are proved from power-up with free registers. Synthesis drops
# registers that no output needs (u_ingress.current_len_q), which the reference
# still reads, so a strict one-to-one pairing stays open at the top.
if [ "$level" = kvt ]; then
  cat > "$work/job.yaml" <<JOB
input_paths:
  - 'inputs/reference.v'
  - 'inputs/candidate.v'
verilog_design1_top: 'kvt'
verilog_design2_top: 'kvt'
clock: ['clk', 'ahb_hclk']
control_rule: off
JOB
else
  cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'kvt_table'
verilog_design2_top: 'kvt_table'
clock: ['clk']
JOB
fi

cat >> "$work/job.yaml" <<JOB
mode: replace
liberty_files: [${libs%, }]
golden_x: free
coarse_cells: true
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['inputs/stages']
threads: ${THREADS:-6}
budget_wall_s: 420
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
