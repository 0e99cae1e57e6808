#!/bin/bash
# Run as: check/lane_equiv.sh, with REFERENCE (a commit, c5fdc48 by default), LANE, WORK and SECONDS_LIMIT optional.
set -eo pipefail
reference=${REFERENCE:-c5fdc48}
lane=${LANE:-rtl/top/bfr_lane.sv}
export WORK=${WORK:-build/checks/lane_equiv}
seconds_limit=${SECONDS_LIMIT:-1800}
key=lane_equiv.bfr_lane
rm -rf "$WORK"
mkdir -p "$WORK"
root=$(pwd)
work=$(cd "$WORK" && pwd)

verdict() {
  if [ "$1" = PASS ]; then
    printf '%-8s %-34s %s\n' PASS "$key" "$2"
    exit 0
  fi
  if [ -f signoff/pending ] && grep -Eq "^$key([[:space:]]|$)" signoff/pending; then
    printf '%-8s %-34s %s\n' PENDING "$key" "$2"
    exit 0
  fi
  printf '%-8s %-34s %s\n' FAIL "$key" "$2"
  exit 1
}
trap 'verdict FAIL "script stopped at line $LINENO"' ERR

# REFERENCE LANE
git show "$reference:rtl/top/bfr_lane.sv" > "$work/reference.sv" 2> "$work/git.log" \
  || verdict FAIL "no lane at $reference (see $work/git.log)"
sed 's/^module bfr_lane$/module bfr_lane_reference/' "$work/reference.sv" > "$work/bfr_lane_reference.sv"
grep -q '^module bfr_lane_reference$' "$work/bfr_lane_reference.sv" \
  || verdict FAIL "no module bfr_lane in $reference:rtl/top/bfr_lane.sv"

sources=(rtl/common/bfr_pkg.sv rtl/common/bfr_clock_gate.sv rtl/common/bfr_collar.sv rtl/common/bfr_sram_256x32.sv
  rtl/top/bfr_late_select.sv "$lane")
for file in "${sources[@]}"; do
  [ -s "$file" ] || verdict FAIL "missing $file"
done

# CELL MODELS
# Kit logic cells come from their Liberty functions. read_liberty drops the clock gate's state table, so the gate
# is written here as in the four-state check: the enable latch is open while the clock is low, and SE forces it
# open. The adjacency macro stays a black box, which the proof turns into ports.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in INVBUF AO; do
  lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* 2>/dev/null | head -1 || true)
  [ -n "$lib" ] || verdict FAIL "no Liberty file of the $group cells in $lib_dir"
  libs+=("$lib")
done
macro_lib=$lib_dir/fakeram7_256x32.lib
[ -s "$macro_lib" ] || verdict FAIL "missing $macro_lib"

cat > "$work/clock_gate.v" <<EOF
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

# MITER
# Both lanes take the same inputs, and the macro's read data is one input shared by both, so its pins are compared
# as outputs. Every register of the same name is compared too, which closes the induction: a queue entry can
# differ for as long as out_ready stays low before any output shows it. Every register starts at zero in both
# lanes, and reset, clock and inputs are free at every step after that.
slang_files=""
for file in "${sources[@]}"; do
  case $file in
    /*) slang_files="$slang_files $file" ;;
    *) slang_files="$slang_files $root/$file" ;;
  esac
done
cat > "$work/lane_equiv.sby" <<EOF
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc z3

[script]
read_verilog $work/clock_gate.v
read_liberty -ignore_miss_func ${libs[0]}
read_liberty -ignore_miss_func ${libs[1]}
read_liberty -lib $macro_lib
read_slang --top bfr_lane_reference --top bfr_lane --ignore-assertions$slang_files $work/bfr_lane_reference.sv
setattr -mod -unset top bfr_lane_reference bfr_lane
proc
flatten
opt_clean
expose -dff bfr_lane_reference bfr_lane
expose -evert bfr_lane_reference/t:fakeram7_256x32 bfr_lane/t:fakeram7_256x32
tee -q -o $work/compared.txt select -list bfr_lane/o:*
miter -equiv -flatten -make_assert bfr_lane_reference bfr_lane lane_equiv
hierarchy -top lane_equiv
setundef -zero -init
prep -top lane_equiv
EOF

# PROOF
# An undecided proof, a time-out or a missing summary is a failure.
(cd "$work" && timeout "$seconds_limit" sby -f lane_equiv.sby) > "$work/sby.log" 2>&1 || true
compared=$(grep -c . "$work/compared.txt" 2>/dev/null || echo 0)
[ "$compared" -gt 0 ] || verdict FAIL "no compared signals listed (see $work/sby.log)"
done_line=$(grep -m1 'DONE (' "$work/sby.log" || true)
case $done_line in
  *"DONE (PASS, rc=0)"*)
    grep -q 'successful proof by k-induction' "$work/sby.log" || verdict FAIL "PASS without a k-induction proof"
    verdict PASS "lane equal to $reference's by k-induction, $compared signals compared (outputs, macro pins, registers)"
    ;;
  *"DONE (FAIL"*)
    step=$(grep -m1 -o 'failed assertion .* at *step [0-9]*' "$work/sby.log" | grep -o 'step [0-9]*' || true)
    verdict FAIL "lane differs from $reference's at ${step:-an unknown step} (trace in $work/lane_equiv/engine_0)"
    ;;
  "")
    verdict FAIL "no verdict within $seconds_limit s (see $work/sby.log)"
    ;;
  *)
    verdict FAIL "undecided: ${done_line#*DONE } (see $work/sby.log)"
    ;;
esac
