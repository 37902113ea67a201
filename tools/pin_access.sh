#!/bin/sh
# ============================================================================
# pin_access.sh : instances whose pins the router could not reach
# ============================================================================

log=$1

# DRT-0073 stops the route at the last such pin, DRT-0074 names the others
grep -E "\[(WARNING DRT-0074|ERROR DRT-0073)\] No access point for " "$log" \
  | sed -E 's/.*No access point for ([^ ]+)\/[^/ ]+ .*/\1/' | sort -u
