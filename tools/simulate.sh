#!/bin/sh
# ============================================================================
# simulate.sh : four-state poppy run of a file list
# ============================================================================

# Arguments: log, top module, file list, then plusargs
log=$1
top=$2
files=$3
shift 3

# Netlists run with their cells' specify blocks off, and the thread count
# comes from the caller's THREADS. Sources without a timescale take 1ns/1ps,
# because poppy otherwise rounds the bench's delays to whole units, which
# stops a 0.909 ns clock at time 0 and runs the fabric clock at the core's.
poppy sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" "$@" > "$log" 2>&1
