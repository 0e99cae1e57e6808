#!/bin/bash
# Run as: VIEW=netlist (or rtl) check/xprop.sh, with NETLIST, PART_NETLIST, WORK and CYCLES optional.
set -eo pipefail
view=${VIEW:-netlist}
netlist=${NETLIST:-build/bfr_top/synth.v}
part_netlist=${PART_NETLIST:-build/bfr_part/synth.v}
export WORK=${WORK:-build/checks/xprop_$view}
cycles=${CYCLES:-400}
key=xprop.bfr_top.$view
rm -rf "$WORK"
mkdir -p "$WORK"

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

# DESIGN SOURCES
# Icarus refuses part of the partition RTL, so the RTL view runs the top's RTL around the partition's netlist.
case $view in
  netlist)
    design=("$netlist" "$part_netlist")
    ;;
  rtl)
    design=(rtl/common/bfr_pkg.sv $(ls rtl/common/*.sv | grep -v bfr_pkg.sv) rtl/top/*.sv "$part_netlist")
    ;;
  *)
    verdict FAIL "unknown view $view"
    ;;
esac
for file in "${design[@]}"; do
  [ -s "$file" ] || verdict FAIL "missing $file"
done

# CELL MODELS
# Combinational cells come from the kit's Verilog, renamed for each flavour. Icarus refuses the kit's sequential
# models (edge-sensitive ifnone paths), so flops and clock gates come from check/xprop_cells.tcl.
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for group in AO INVBUF OA SIMPLE; do
  model=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1 || true)
  [ -n "$model" ] || verdict FAIL "no kit model of the $group cells in $kit_models"
  for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >> "$WORK/kit_cells.v"
  done
done
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$WORK/kit_cells.v" | sort -u > "$WORK/kit_masters.txt"

cat "${design[@]}" | sed -n 's/^  \([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\) .*/\1/p' | sort -u > "$WORK/masters.txt"
[ -s "$WORK/masters.txt" ] || verdict FAIL "no kit cells found in ${design[*]}"
comm -23 "$WORK/masters.txt" "$WORK/kit_masters.txt" > "$WORK/liberty_masters.txt"
yosys -q -c check/xprop_cells.tcl > "$WORK/cells.log" 2>&1 || verdict FAIL "cell models failed (see $WORK/cells.log)"

# SIMULATION
iverilog -g2012 -o "$WORK/bench.vvp" -s xprop_bench check/xprop_bench.sv "${design[@]}" "$WORK/kit_cells.v" \
  "$WORK/liberty_cells.v" tb/sram/sram_fault_pkg.sv tb/sram/fakeram7_*.sv > "$WORK/compile.log" 2>&1 \
  || verdict FAIL "Icarus compile failed: $(grep -m1 -i error "$WORK/compile.log") (see $WORK/compile.log)"
timeout 3600 vvp -n "$WORK/bench.vvp" +cycles="$cycles" > "$WORK/sim.log" 2>&1 \
  || verdict FAIL "simulation stopped (see $WORK/sim.log)"

# VERDICT
grep '^xprop: unknown' "$WORK/sim.log" || true
line=$(grep -m1 '^xprop: verdict' "$WORK/sim.log" || true)
case $line in
  "xprop: verdict PASS, "*) verdict PASS "${line#xprop: verdict PASS, }" ;;
  "xprop: verdict FAIL, "*) verdict FAIL "${line#xprop: verdict FAIL, }" ;;
  *) verdict FAIL "no verdict in $WORK/sim.log" ;;
esac
