#!/bin/sh
# ============================================================================
# spare_stage.sh : spare clusters added to a routed level
# ============================================================================

# Arguments: level, folder of the routed level, spare folder, then the LEF
# files. The make rule passes the layout command in PNR_RUN, the log check in
# LOG_CHECK and the pin access report in PIN_ACCESS.
set -e
level=$1
base=$2
build=$3
shift 3
lefs=""
for lef in "$@"; do
  lefs="$lefs --lef $lef"
done
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
attempts=6

mkdir -p "$build/held" "$build/reports"
: > "$build/spare_blocked.txt"
export FLOW_LEVEL=$level FLOW_BUILD=$build

# ============================================================================
# Clusters placed and tie nets routed among the held wires
# ============================================================================

# A spare whose pin the held wires shut in is barred from its place, and the
# clusters are placed again
attempt=1
while :; do
  python3 scripts/spare_sites.py --def "$base/6_final.def" $lefs --blocked "$build/spare_blocked.txt" \
    --output "$build/spare_sites.txt" > "$build/spare_sites.log" 2>&1 || { cat "$build/spare_sites.log"; exit 1; }
  cat "$build/spare_sites.log"

  FLOW_BASE=$base $PNR_RUN flow/spare_cells.tcl > "$build/spare_cells.log" 2>&1 \
    || { tail -20 "$build/spare_cells.log"; exit 1; }
  $LOG_CHECK "$build/spare_cells.log"

  python3 scripts/held_nets.py hold --def "$build/6_spared.def" --nets "$build/spare_tie_nets.txt" \
    --lef "$tech_lef" --output "$build/held/scratch.def"

  if $PNR_RUN flow/held_route.tcl > "$build/held_route.log" 2>&1; then
    echo "spare stage: attempt $attempt routed"
    break
  fi

  $PIN_ACCESS "$build/held_route.log" > "$build/held/shut_in.txt"
  if [ ! -s "$build/held/shut_in.txt" ] || [ $attempt -eq $attempts ]; then
    tail -20 "$build/held_route.log"
    exit 1
  fi
  echo "spare stage: attempt $attempt, pins shut in on $(wc -l < "$build/held/shut_in.txt") spares"
  python3 scripts/spare_blocked.py --def "$build/6_spared.def" $lefs --instances "$build/held/shut_in.txt" \
    >> "$build/spare_blocked.txt"
  attempt=$((attempt + 1))
done

# ============================================================================
# Routed ties spliced into the spared layout
# ============================================================================

python3 scripts/held_nets.py splice --def "$build/6_spared.def" --nets "$build/spare_tie_nets.txt" \
  --routed "$build/held/routed.def" --output "$build/6_final.def"
python3 scripts/held_nets.py compare --def "$base/6_final.def" --routed "$build/6_final.def" \
  --nets "$build/spare_tie_nets.txt" --output "$build/reports/spare_nets.txt"

$PNR_RUN flow/held_final.tcl > "$build/held_final.log" 2>&1 || { tail -20 "$build/held_final.log"; exit 1; }

# ============================================================================
# Reports at SS and FF
# ============================================================================

FLOW_CORNER=SS $PNR_RUN flow/report.tcl > "$build/6_report.log" 2>&1 || { tail -20 "$build/6_report.log"; exit 1; }
FLOW_CORNER=FF $PNR_RUN flow/report.tcl > "$build/6_report_hold.log" 2>&1 || { tail -20 "$build/6_report_hold.log"; exit 1; }
$LOG_CHECK "$build/6_report.log"
