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
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/inputs/"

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

# The top pairs registers one to one by name, which synthesis keeps: a search
# for a relation between free registers found none within 900 s there
if [ "$level" = kvt ]; then
  cat > "$work/job.yaml" <<JOB
input_paths:
  - 'inputs/reference.v'
  - 'inputs/candidate.v'
verilog_design1_top: 'kvt'
verilog_design2_top: 'kvt'
clock: ['clk', 'ahb_hclk']
control_rule: off
registers: paired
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

if [ "$level" = kvt_table ]; then
  echo "mode: replace" >> "$work/job.yaml"
fi

cat >> "$work/job.yaml" <<JOB
liberty_files: [${libs%, }]
golden_x: free
coarse_cells: true
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['inputs/stages']
threads: ${THREADS:-6}
budget_wall_s: 720
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
