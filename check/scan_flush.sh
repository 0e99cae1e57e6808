#!/bin/bash
# Run as: LEVEL=bfr_part check/scan_flush.sh, with DB, WORK, BLOCK_WORK, THREADS and CUT optional.
set -eo pipefail
level=${LEVEL:?LEVEL is not set}
export LEVEL
export DB=${DB:-build/$level/place.odb}
export WORK=${WORK:-build/$level/scan_flush}
export THREADS=${THREADS:-4}
export BLOCK_WORK=${BLOCK_WORK:-build/%/scan_flush}
rm -rf "$WORK"
mkdir -p "$WORK"

fail() {
  echo "scan_flush: verdict FAIL, $1"
  exit 1
}

# CHAIN LIST
# The chains are traced in the database under test, and a hardened block's scan ports come from the list
# that the block's own flush traced. A chain that cannot be traced fails the flush by name.
BLOCK_CHAINS="$BLOCK_WORK/scan_chains.txt" OUT="$WORK/scan_chains.txt" \
  openroad -no_init -exit flow/scan_trace.tcl > "$WORK/trace.log" 2>&1 || {
  sed -n 's/^scan_trace: FAIL \([^,]*\), /scan_flush: FAIL \1, not traced, /p' "$WORK/trace.log"
  fail "chains of $DB not traced (see $WORK/trace.log)"
}
grep '^scan_trace: [0-9]* chains' "$WORK/trace.log" || fail "no chain summary in $WORK/trace.log"

# NETLIST AND BENCH
openroad -no_init -exit check/scan_flush.tcl > "$WORK/netlist.log" 2>&1 || fail "netlist step failed (see $WORK/netlist.log)"
grep '^scan_flush:' "$WORK/netlist.log" || true
chains=$(sed -n 's/^scan_flush: \([0-9]*\) chains, .*/\1/p' "$WORK/netlist.log")
[ -n "$chains" ] || fail "no chain count in $WORK/netlist.log"

# CELL MODELS
yosys -q -c check/scan_flush_cells.tcl > "$WORK/cells.log" 2>&1 || fail "cell models failed (see $WORK/cells.log)"

# SIMULATION
mapfile -t blocks < <(grep -v '^$' "$WORK/blocks.txt" || true)
iverilog -g2012 -o "$WORK/bench.vvp" -s scan_flush_bench "$WORK/bench.sv" "$WORK/netlist.v" "${blocks[@]}" \
  "$WORK/cells.v" tb/sram/sram_fault_pkg.sv tb/sram/fakeram7_*.sv > "$WORK/compile.log" 2>&1 \
  || fail "compile failed (see $WORK/compile.log)"
timeout 3600 vvp -n "$WORK/bench.vvp" > "$WORK/sim.log" 2>&1 || fail "simulation stopped (see $WORK/sim.log)"

# VERDICT
grep '^scan_flush: FAIL' "$WORK/sim.log" || true
passed=$(grep -c '^scan_flush: PASS .*flops' "$WORK/sim.log" || true)
if grep -q '^scan_flush: verdict PASS' "$WORK/sim.log" && [ "$passed" = "$chains" ]; then
  echo "scan_flush: verdict PASS, $passed of $chains chains of $level flushed"
  exit 0
fi
grep '^scan_flush: verdict FAIL' "$WORK/sim.log" && exit 1
fail "$passed of $chains chains passed and the bench gave no failing verdict (see $WORK/sim.log)"
