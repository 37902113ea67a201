#!/bin/sh
# ============================================================================
# equiv_synth.sh : eqcheck of the top's synthesis against its RTL
# ============================================================================

# The RTL's reference proves equal to its own synthesis with every x free.
# The fault "gate" turns one AND2x2 of the synthesis copy into an OR, which
# the proof must refuse.
set -e
synth=$1
work=$2
fault=${3:-}
synth_netlist=$synth/kvt.v

root=$(pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/reference/inputs"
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
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256; do
  libs="$libs'$nldm/$macro.lib', "
done
libs="$libs'$root/build/flow/kvt_table/abstract/kvt_table_SS.lib'"

# ============================================================================
# Netlists
# ============================================================================

# Scan outputs leave the netlist and the tiles' scan inputs are tied low,
# as in the placed top's proof
python3 - "$synth_netlist" "$work/reference/inputs/synth.v" "$fault" <<'PYTHON'
import re
import sys
synth, synth_copy, fault = sys.argv[1:4]

def tie_tiles(text):
    def tie(match):
        return re.sub(r"\.scan_in\([^)]*\)", ".scan_in(1'b0)", match.group(0))
    return re.sub(r"kvt_table\s+\S+\s*\(.*?\);", tie, text, flags=re.S)

text = open(synth).read()
text = text.replace(" scan_out,", "", 1)
text = re.sub(r"\n\s*output \[7:0\] scan_out;", "", text)
text = re.sub(r"\.Y\(scan_out\[(\d)\]\)", r".Y(scan_out_open_\1)", text)
header = text.index(";") + 1
text = text[:header] + "\n  wire " + ", ".join("scan_out_open_%d" % k for k in range(8)) + ";" + text[header:]
if fault == "gate":
    # The AND2 nearest the register block's read data, whose difference
    # reaches a port within a few cycles; a gate deep in the pipeline left
    # the proof undecided at its budget
    drivers = {}
    readers = []
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        for output in ("Y", "QN", "Q"):
            if output in pins:
                drivers[pins[output].strip()] = (master, name, pins)
        if "u_csr.hrdata_q" in name:
            readers.append(pins["D"].strip())
    target = None
    frontier = readers
    for depth in range(4):
        following = []
        for net in frontier:
            if net in drivers and target is None:
                master, name, pins = drivers[net]
                if master == "AND2x2_ASAP7_75t_L":
                    target = name
                following += [value.strip() for pin, value in pins.items() if pin not in ("Y", "QN", "Q")]
        frontier = following
    if target is None:
        sys.exit("equiv_synth.sh: no AND2x2 near the read data for the fault")
    text, count = re.subn(r"AND2x2_ASAP7_75t_L " + re.escape(target) + " ", "OR2x2_ASAP7_75t_L " + target + " ", text)
    if count != 1:
        sys.exit("equiv_synth.sh: the gate of the fault is not in the synthesis")
    print("equiv_synth.sh: fault on " + target)
open(synth_copy, "w").write(tie_tiles(text))
PYTHON

rm -rf "$work/reference/inputs/stages"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/reference/inputs/"
cp -r "$synth/stages" "$work/reference/inputs/stages"

# ============================================================================
# Jobs
# ============================================================================

findings="$synth/findings.txt"
if [ ! -s "$findings" ] || grep -Eq '^(x Index|undriven|full_case|parallel_case) ' "$findings"; then
  echo "equiv_synth.sh: $findings is missing or names a read past an end or an open case" >&2
  exit 1
fi

cat > "$work/reference/job.yaml" <<JOB
input_paths:
  - 'inputs/reference.v'
  - 'inputs/synth.v'
verilog_design1_top: 'kvt'
verilog_design2_top: 'kvt'
clock: ['clk', 'ahb_hclk']
control_rule: off
mode: replace
liberty_files: [$libs]
golden_x: free
coarse_cells: true
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: ${THREADS:-6}
budget_wall_s: 420
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work/reference"
eqcheck --config job.yaml
