#!/bin/bash
# Run as: make signoff (THREADS and RELEASE optional). The summary is build/signoff/summary.txt.
# RELEASE=1 runs the sign-off command with --release, whose bars allow no open item.
#
# Order: the partition to GDS and its views; then the partition's sign-off run beside the top's
# flow, which needs only the partition's views; then the top's sign-off run, whose levels check
# reads the partition's run; then the project's own checks. A sign-off run is kept, not run again,
# when the content of everything it reads is unchanged since it last ended with a verdict, so a
# make signoff that stopped part way goes on from where it stopped.
set -uo pipefail
out=build/signoff
mkdir -p $out
summary=$out/summary.txt
: > $summary
# Verdicts of an earlier make signoff do not count, except those of sign-off runs that are kept.
find $out -maxdepth 1 -name '*.verdict' ! -name 'signoff_bfr_*.verdict' -delete
threads=${THREADS:-8}
release=${RELEASE:-0}
release_flag=
[ "$release" = 1 ] && release_flag=--release
cores=$(nproc)
# Beside the top's flow the partition's run gets the cores that the flow leaves.
side_cores=$((cores - threads - 1))
[ $side_cores -lt 2 ] && side_cores=2

# One summary line per step: verdict, name, seconds, the log's last line.
line() {
  printf '%-5s %-28s %5d s  %s\n' "$1" "$2" "$3" "$4" | tee -a $summary
}

# step NAME COMMAND...: run a step, its verdict from its exit status, and record it in NAME.verdict.
step() {
  local name=$1
  shift
  local start=$SECONDS verdict=PASS
  "$@" > $out/$name.log 2>&1 || verdict=FAIL
  echo $verdict > $out/$name.verdict
  line $verdict $name $((SECONDS - start)) "$(tail -1 $out/$name.log)"
}

# The content key of a level's sign-off run: the command's version, every committed file but the
# README (configuration, limits, pending list, constraints, RTL, bench and the run table that the
# record check reads), and the level's build results that its configuration names.
signoff_key() {
  local level=$1 files
  case $level in
    bfr_part) files="build/bfr_part/synth.v build/bfr_part/final.odb build/bfr_part/final.gds" ;;
    bfr_top) files="build/bfr_top/synth.v build/bfr_top/final.odb build/bfr_top/final.gds
      build/bfr_part/bfr_part.lef build/bfr_part/bfr_part_SS.lib build/bfr_part/bfr_part_FF.lib
      build/bfr_part/bfr_part_TT.lib build/bfr_part/final.gds build/bfr_part/synth.v
      build/bfr_part/final.odb $out/bfr_part.key" ;;
  esac
  {
    signoff --version
    echo "release=$release"
    git ls-files -z | grep -zv '^README.md$' | xargs -0 sha256sum
    for file in $files; do
      [ -f $file ] || { echo "missing $file"; return 1; }
      sha256sum $file
    done
  } | sha256sum | cut -d' ' -f1
}

# signoff_step LEVEL CORES: the sign-off command on one level. Its verdict line decides, since an
# open item on the pending list gives SIGNOFF OPEN with exit 0.
signoff_step() {
  local level=$1 cores=$2 name=signoff_$1 start=$SECONDS key verdict
  if key=$(signoff_key $level) && [ -f $out/$level.key ] && [ "$(cat $out/$level.key)" = "$key" ] \
    && [ -f $out/$name.verdict ] && grep -q '^SIGNOFF ' $out/$name.log 2>/dev/null; then
    verdict=$(cat $out/$name.verdict)
    line $verdict $name 0 "kept from its last run: $(grep '^SIGNOFF ' $out/$name.log | tail -1)"
    return
  fi
  rm -f $out/$level.key $out/$name.verdict
  signoff run -j $cores $release_flag signoff/$level.toml --out $out/$level > $out/$name.log 2>&1
  if grep -q '^SIGNOFF PASS' $out/$name.log; then verdict=PASS; else verdict=FAIL; fi
  echo $verdict > $out/$name.verdict
  # Only a run that ended with a verdict is kept; the key is taken again after it, from the same files.
  if grep -q '^SIGNOFF ' $out/$name.log && [ "$(signoff_key $level)" = "$key" ]; then
    echo $key > $out/$level.key
  fi
  line $verdict $name $((SECONDS - start)) "$(tail -1 $out/$name.log)"
}

# The run's commit and thread count head the summary, since a result repeats only at the same count.
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changed=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
echo "make signoff: commit $commit ($changed files changed since), $threads threads, release $release, $(date -u '+%Y-%m-%d %H:%M UTC')" \
  | tee -a $summary

# LAYOUTS AND SIGN-OFF COMMAND
step build_bfr_part make part THREADS=$threads
if [ "$(cat $out/build_bfr_part.verdict)" = PASS ]; then
  signoff_step bfr_part $side_cores &
  part_run=$!
  step build_bfr_top make top THREADS=$threads
  wait $part_run
  if [ "$(cat $out/build_bfr_top.verdict)" = PASS ]; then
    signoff_step bfr_top $((cores - 1))
  else
    echo FAIL > $out/signoff_bfr_top.verdict
    line FAIL signoff_bfr_top 0 "not run: the top did not build"
  fi
else
  rm -f $out/signoff_bfr_*.verdict
  line FAIL build_bfr_top 0 "not run: the partition did not build"
  line FAIL signoff_bfr_part 0 "not run: the partition did not build"
  line FAIL signoff_bfr_top 0 "not run: the partition did not build"
fi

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

# Every step above wrote its verdict; any FAIL, or a missing verdict, leaves the design not signed off.
status=0
for name in build_bfr_part build_bfr_top signoff_bfr_part signoff_bfr_top scan_lists scan_flush_bfr_part \
  scan_flush_bfr_top xprop vt_share cells floorplan_bfr_part floorplan_bfr_top flat_timing; do
  [ "$(cat $out/$name.verdict 2>/dev/null)" = PASS ] || status=1
done
echo "make signoff: $([ $status -eq 0 ] && echo PASS || echo 'NOT SIGNED OFF, see the lines above')" | tee -a $summary
exit $status
