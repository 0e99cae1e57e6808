#!/bin/bash
# Run as: make signoff (THREADS optional). The summary is build/signoff/summary.txt.
set -uo pipefail
out=build/signoff
mkdir -p $out
summary=$out/summary.txt
: > $summary
status=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-5s %-28s %5d s  %s\n' $verdict $name $((SECONDS - start)) "$(tail -1 $out/$name.log)" | tee -a $summary
}

# LAYOUTS
step build make part top THREADS=${THREADS:-8}

# SIGN-OFF COMMAND
# An open item on the pending list gives SIGNOFF OPEN with exit 0, so the verdict line decides.
for level in bfr_part bfr_top; do
  step signoff_$level signoff run signoff/$level.toml --out $out/$level
  if ! grep -q '^SIGNOFF PASS' $out/signoff_$level.log; then
    status=1
  fi
done

# OWN CHECKS
final_dbs="PART_DB=build/bfr_part/final.odb TOP_DB=build/bfr_top/final.odb"
step scan_lists make scan-lists-bfr_top
step scan_flush_bfr_part env LEVEL=bfr_part DB=build/bfr_part/final.odb check/scan_flush.sh
step scan_flush_bfr_top env LEVEL=bfr_top DB=build/bfr_top/final.odb check/scan_flush.sh
step xprop make check-xprop
step vt_share env $final_dbs make check-vt-share
step cells env $final_dbs make check-cells
step floorplan_bfr_part make check-floorplan-bfr_part
step floorplan_bfr_top make check-floorplan-bfr_top
step flat_timing make flat-timing

echo "make signoff: $([ $status -eq 0 ] && echo PASS || echo 'NOT SIGNED OFF, see the lines above')" | tee -a $summary
exit $status
