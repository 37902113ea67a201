#!/bin/sh
# ============================================================================
# eco_points.sh : strict eqcheck of a netlist against a synthesis
# ============================================================================

# The register-by-register job of release 1.1's layout proof, for a rehearsal
# RTL's synthesis against the routed top or a patched copy of it. With a fourth word
# "points" eqcheck makes one sweep that lists every differing point (search:
# points), else it searches for the proof. It prints the points that differ
# and exits 0 when the proof passes, 1 when eqcheck names differing points
# and 2 on any other end, an undecided point or a refused input among them.
netlist=$1
synth=$2
work=$3
mode=${4:-prove}

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd)
mkdir -p "$work/inputs" || exit 2
work=$(cd "$work" && pwd -P) || exit 2
for file in "$netlist" "$synth/kvt.v" "$root/build/flow/kvt_table/abstract/kvt_table_SS.lib"; do
  if [ ! -s "$file" ]; then
    echo "eco_points.sh: $file is missing" >&2
    exit 2
  fi
done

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
# as in the proof of the functional ECO. For a sweep, a register of the
# synthesis that the routed top lacks is added to the layout copy under its
# own name with its data low, because eqcheck pairs nothing with it and would
# compare none of its loads. Its data point then shows what it needs.
python3 - "$synth/kvt.v" "$work/inputs/synth.v" "$netlist" "$work/inputs/layout.v" "$mode" <<'PYTHON' || exit 2
import re
import sys
synth, synth_copy, layout, layout_copy, mode = sys.argv[1:6]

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
open(synth_copy, "w").write(tie_tiles(text))

registers = {}
inputs = set()
if mode == "points":
    for match in re.finditer(r"\n\s*input\s+([^;\[]+);", text):
        inputs.update(name.strip().lstrip("\\").strip() for name in match.group(1).split(","))
    for match in re.finditer(r"\n\s*((?:DFF|SDF)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        registers[match.group(2).lstrip("\\")] = (match.group(1), pins)

text = open(layout).read()
if registers:
    names = set(m.group(1).lstrip("\\") for m in re.finditer(r"\n\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text))
    added = ""
    wires = ""
    for number, name in enumerate(sorted(set(registers) - names)):
        master, pins = registers[name]
        clock = pins.get("CLK", "").lstrip("\\").strip()
        if clock not in inputs or "QN" not in pins:
            sys.exit("eco_points.sh: new register %s has no clock port or no QN, so no stand-in is made" % name)
        wires += "\n wire eco_points_new_%d_net;" % number
        added += " %s \\%s  (.CLK(%s),\n    .D(1'b0),\n    .QN(eco_points_new_%d_net));\n" % (master, name, clock, number)
        print("eco_points: new register %s stands in the routed copy with its data low" % name)
    if added:
        header = text.index(";") + 1
        text = text[:header] + wires + text[header:]
        end = text.rindex("endmodule")
        text = text[:end] + added + text[end:]
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\s*scan_out\);", ");", text, count=1)
text = re.sub(r"\n\s*output (\[\d+:\d+\] )?scan_out;", "", text)
text = re.sub(r"\n\s*assign scan_out(\[\d+\])? = [^;]*;", "", text)
open(layout_copy, "w").write(tie_tiles(text))
PYTHON

# ============================================================================
# Job
# ============================================================================

cat > "$work/job.yaml" <<JOB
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
threads: ${THREADS:-4}
budget_wall_s: 420
report_json: 'report.json'
log_file: 'equiv.log'
JOB
if [ "$mode" = points ]; then
  printf "search: points\nmax_reported_differences: 400\n" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?

# ============================================================================
# Result
# ============================================================================

grep "Verdict" equiv.log | sed 's/^.*\] //'

# The report's reasons list every differing point of a sweep. The log's
# diagnosis names them only in some runs, and a search that stops at its
# first difference names that one in the verdict alone.
points=$(python3 - report.json <<'PYTHON'
import json
import sys
try:
    reasons = json.load(open(sys.argv[1])).get("reasons") or []
except (OSError, ValueError):
    sys.exit(0)
for reason in reasons:
    objects = reason.get("objects") or []
    if len(objects) != reason.get("objects_count", len(objects)):
        print("%d more" % (reason["objects_count"] - len(objects)))
    for item in objects:
        if item.startswith("differs "):
            print(item.split(" ", 1)[1])
PYTHON
)
if [ -z "$points" ]; then
  points=$(grep -h "diagnosis: points that differ" equiv.log | sed 's/^.*differ[^:]*: //' | tr ',' '\n' | sed 's/^ *//' | grep -v '^$')
fi
if [ -z "$points" ]; then
  points=$(grep -h "Verdict: .*unmatched-registers .* differs" equiv.log | sed 's/^.*unmatched-registers \([^ ]*\) differs.*$/\1/')
fi
if [ "$status" -eq 0 ] && [ "$mode" != points ]; then
  echo "eco_points: no point differs, proved ($work/equiv.log)"
  exit 0
fi
if [ "$mode" = points ] && [ -z "$points" ] && { [ "$status" -eq 0 ] ||
   grep -q "Verdict: .* 0 compare points seem to differ and 0 are not decided" equiv.log; }; then
  echo "eco_points: no point differs in the sweep ($work/equiv.log)"
  exit 0
fi
if [ -z "$points" ] || { [ "$status" -ne 1 ] && [ "$status" -ne 2 ]; }; then
  tail -5 run.log
  echo "eco_points: the comparison ended with exit $status and named no differing point ($work/equiv.log)"
  exit 2
fi

# A sweep that leaves points undecided or names more than it lists is no
# full list
if [ "$mode" = points ] && ! grep -q "Verdict: .*points-left.* and 0 are not decided" equiv.log; then
  echo "eco_points: the sweep left points undecided ($work/equiv.log)"
  exit 2
fi
if echo "$points" | grep -Eq "(^| and )[0-9]+ more"; then
  echo "$points" | sed 's/^/point /'
  echo "eco_points: more points differ than are listed ($work/equiv.log)"
  exit 2
fi
echo "$points" | sed 's/^/point /'
grep -h "diagnosis: suspect" equiv.log | sed 's/^.*diagnosis: /  /'
echo "eco_points: $(echo "$points" | wc -l) points differ ($work/equiv.log)"
exit 1
