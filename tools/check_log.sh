#!/bin/sh
# ============================================================================
# check_log.sh : fail a layout log on constraints that match nothing
# ============================================================================

log=$1

# STA-0363 to STA-0366: a pin, cell, net or port not found; STA-0471: an
# exception whose list came out empty
if grep -E "\[WARNING STA-(036[3-6]|0471)\]" "$log"; then
  echo "$log: a constraint matches nothing"
  exit 1
fi
