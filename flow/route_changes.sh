#!/bin/sh
# Route an ECO or fix round's changed nets (flow/route_changes.tcl) in sessions of their own, with the
# session's log as $1 and the OpenROAD command line after it. A session that ends with status 3 has
# recorded nets whose pins lost their access points, and the next session removes their wires too.
set -u
log=$1
shift
rm -f "$log"
attempt=1
while :; do
  status=0
  ROUTE_ATTEMPT=$attempt STAGE_LOG=$log "$@" flow/route_changes.tcl >> "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ] || [ "$attempt" -ge 4 ]; then
    echo "route_changes.sh: routing failed with status $status after $attempt attempts, see $log" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done
