#!/bin/sh
# ============================================================================
# equiv_eco.sh : eqcheck of the functional ECO against the current RTL
# ============================================================================

# Two conclusive proofs chain the routed, patched top to the RTL. The RTL's
# reference proves equal to its own synthesis with every x free, and that
# netlist proves equal to the patched layout register by register. A
# routed netlist proved against the reference alone stays undecided
# (eqcheck finds no relation once clock gates are split and repaired).
#
# A netlist of "-" runs the first proof alone, as CI does without a routed
# top. The fault "gate" turns one AND of the synthesis copy into an OR,
# which the first proof must refuse; any other fault word undoes one bit of
# the patch in the layout copy.
set -e
netlist=$1
synth=$2
work=$3
fault=${4:-}
synth_netlist=$synth/kvt.v

root=$(pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/reference/inputs" "$work/layout/inputs"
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

# Scan outputs leave both netlists and the tiles' scan inputs are tied low,
# as in the placed top's proof. A fault copy puts one bit of the patch back.
python3 - "$synth_netlist" "$work/reference/inputs/synth.v" "$netlist" "$work/layout/inputs/layout.v" "$fault" <<'PYTHON'
import re
import sys
synth, synth_copy, layout, layout_copy, fault = sys.argv[1:6]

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
    text, count = re.subn(r"AND2x2_ASAP7_75t_L _070636_ ", "OR2x2_ASAP7_75t_L _070636_ ", text)
    if count != 1:
        sys.exit("equiv_eco.sh: the gate of the fault is not in the synthesis")
open(synth_copy, "w").write(tie_tiles(text))

if layout == "-":
    sys.exit(0)
text = open(layout).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\s*scan_out\);", ");", text, count=1)
text = re.sub(r"\n\s*output (\[\d+:\d+\] )?scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out(\[\d+\])? = [^;]*;", "", text)
if fault and fault != "gate":
    cell = re.search(r"OA21x2_ASAP7_75t_L eco_beat_zero_5 \((.*?)\);", text, re.S).group(1)
    old = re.search(r"\.B\(([^)]*)\)", cell).group(1)
    text = text.replace("(eco_net_beat_zero_5)", "(" + old + ")")
    text = re.sub(r"\n OA21x2_ASAP7_75t_L eco_beat_zero_5 \(.*?\);", "", text, flags=re.S)
open(layout_copy, "w").write(tie_tiles(text))
PYTHON

rm -rf "$work/reference/inputs/stages"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/reference/inputs/"
cp -r "$synth/stages" "$work/reference/inputs/stages"
cp "$work/reference/inputs/synth.v" "$work/layout/inputs/synth.v"

# ============================================================================
# Jobs
# ============================================================================

findings="$synth/findings.txt"
if [ ! -s "$findings" ] || grep -Eq '^(x Index|undriven|full_case|parallel_case) ' "$findings"; then
  echo "equiv_eco.sh: $findings is missing or names a read past an end or an open case" >&2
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

cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - 'inputs/synth.v'
  - 'inputs/layout.v'
verilog_design1_top: 'kvt'
verilog_design2_top: 'kvt'
clock: ['clk', 'ahb_hclk']
control_rule: off
mode: strict
registers: paired
cloned_gates: allow
liberty_files: [$libs]
coarse_cells: true
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
threads: ${THREADS:-6}
budget_wall_s: 420
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work/reference"
eqcheck --config job.yaml
if [ "$netlist" = - ]; then
  exit 0
fi
cd "$work/layout"
eqcheck --config job.yaml
