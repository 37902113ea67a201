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
# comes from the caller's THREADS
poppy sim -f "$files" --top "$top" -nospecify --threads "${THREADS:-4}" "$@" > "$log" 2>&1
