#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of a placed netlist against the RTL
# ============================================================================

set -e
level=$1
netlist=$2
synth=$3
work=$4

platform=$FLOW_HOME/platforms/asap7
nldm=$platform/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/inputs"
work=$(cd "$work" && pwd -P)
root=$(pwd)

# ============================================================================
# Libraries and sources
# ============================================================================

libs=""
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs $nldm/asap7sc7p5t_$group"
  done
done

if [ "$level" = kvt ]; then
  macros="fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256"
  sources=$(ls rtl/kvt_pkg.sv; ls rtl/*.sv | grep -v kvt_pkg.sv)
  boxes="--blackbox kvt_table"
else
  macros="fakeram_256x128"
  sources="rtl/kvt_pkg.sv rtl/kvt_table.sv rtl/kvt_sram_256x128.sv"
  boxes=""
fi
lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
for macro in $macros; do
  lib_words="$lib_words --lib $nldm/$macro.lib"
done

# ============================================================================
# Reference and candidate without scan outputs
# ============================================================================

gatesyn ref --top "$level" $lib_words $boxes --remove-port scan_out \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $sources

python3 - "$netlist" "$work/inputs/candidate.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\n\s*output (\[\d+:\d+\] )?scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out(\[\d+\])? = [^;]*;", "", text)
open(sys.argv[2], "w").write(text)
PYTHON

rm -rf "$work/inputs/stages"
cp -r "$synth/stages" "$work/inputs/stages"

# ============================================================================
# Job
# ============================================================================

quoted=""
for lib in $libs; do
  quoted="$quoted'$lib', "
done
for macro in $macros; do
  quoted="$quoted'$nldm/$macro.lib', "
done

clocks="['clk']"
rule=""
if [ "$level" = kvt ]; then
  clocks="['clk', 'ahb_hclk']"
  rule="control_rule: off"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['inputs/stages']
threads: ${THREADS:-6}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
$rule
JOB

cd "$work"
eqcheck --config job.yaml
