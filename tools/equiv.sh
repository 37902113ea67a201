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

# The reference was written beside the netlist, from the same sources. It is
# copied as written: a copy that stores its registers inverted no longer
# matches the synthesis stages, and eqcheck then drops the ladder of hints.
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/inputs/"

# Values that the RTL leaves open (reads past the end of an array, cases
# without a default) are x in the reference, and synthesis chose a value for
# each. golden_x: free can never pass on such a design, so the findings of the
# reference writer decide: any x, undriven net, full_case or parallel_case
# there lets the golden's x take the value that the netlist holds.
findings="$synth/findings.txt"
if [ ! -s "$findings" ]; then
  echo "equiv.sh: $findings is missing or empty" >&2
  exit 1
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$findings"; then
  golden_x=dont_care
fi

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
# register bits that no output needs (u_displace.u_row_update.displace_slot
# [12:0] and 17 more), which the reference still holds, so a strict
# one-to-one pairing stays open at the top.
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
golden_x: $golden_x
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
