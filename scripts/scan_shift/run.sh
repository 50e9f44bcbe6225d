#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation through every chain of a level
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

# A case folder of sed scripts, one per netlist (bf_quadrant.v.sed), edits
# the written netlists before the simulation.
level=${1:?level: bf_quadrant or cyclades_bf}
case_dir=${2:-}
out=build/checks/scan_shift/$(basename "${case_dir:-$level}")
quadrant_db=${SCAN_QUADRANT_DB:-build/bf_quadrant/4_place.odb}
top_db=${SCAN_TOP_DB:-build/cyclades_bf/4_place.odb}
kit=${PDK_ROOT:?}/sky130A/libs.ref

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

case $level in
  bf_quadrant | cyclades_bf) ;;
  *) fail "unknown level $level" ;;
esac

rm -rf "$out"
mkdir -p "$out/models"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_netlist() {
  [ -f "$1" ] || fail "no database $1"
  DATABASE=$1 NETLIST=$2 openroad -no_init -no_splash -exit -threads 1 \
    scripts/scan_shift/write_netlist.tcl > "${2%.v}.log" 2>&1 ||
    fail "OpenROAD could not write $2 (see ${2%.v}.log)"
  [ -s "$2" ] || fail "empty netlist $2"
}

write_netlist "$quadrant_db" "$out/bf_quadrant.v"
netlists=("$out/bf_quadrant.v")
if [ "$level" = cyclades_bf ]; then
  write_netlist "$top_db" "$out/cyclades_bf.v"
  netlists+=("$out/cyclades_bf.v")
fi

if [ -n "$case_dir" ]; then
  [ -d "$case_dir" ] || fail "no case folder $case_dir"
  for script in "$case_dir"/*.v.sed; do
    [ -e "$script" ] || fail "no sed script in $case_dir"
    netlist=$out/$(basename "$script" .sed)
    [ -f "$netlist" ] || fail "$script names no netlist of this level"
    sed -f "$script" "$netlist" > "$netlist.edited"
    cmp -s "$netlist" "$netlist.edited" && fail "$script changes nothing in $netlist"
    diff "$netlist" "$netlist.edited" || true
    mv "$netlist.edited" "$netlist"
  done
fi

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Chain 0 holds the core clock's flops and chain 1 the ring clock's, at both
# levels. Top chains 2 + 2q and 3 + 2q run through quadrant q.
quadrant_lengths=$(python3 scripts/scan_shift/chain_lengths.py "$out/bf_quadrant.v" bf_quadrant \
  --chain 0=clk --chain 1=ring_clk) || fail "scan flops of bf_quadrant outside both domains"

plusargs=()
if [ "$level" = bf_quadrant ]; then
  while read -r chain length; do
    plusargs+=("+length$chain=$length")
  done <<< "$quadrant_lengths"
else
  top_lengths=$(python3 scripts/scan_shift/chain_lengths.py "$out/cyclades_bf.v" cyclades_bf \
    --chain 0=u_pll/clk_out --chain 1=ring_clk) || fail "scan flops of cyclades_bf outside both domains"
  while read -r chain length; do
    plusargs+=("+length$chain=$length")
  done <<< "$top_lengths"
  for quadrant in 0 1 2 3; do
    while read -r chain length; do
      plusargs+=("+length$((2 + 2 * quadrant + chain))=$length")
    done <<< "$quadrant_lengths"
  done
fi
echo "chain lengths: ${plusargs[*]}"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Flops and latches get 1 ns from clock to output and every other cell none,
# so that a flop behind more clock buffers never sees its neighbour's new
# value in the same edge.
models=()
if [ "$level" = cyclades_bf ]; then
  for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed -f scripts/reset_x/sram_model.sed "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/models/$macro.v"
    models+=("$out/models/$macro.v")
  done
  models+=(tb/bf_pll_model.sv)
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s "${level}_shift_tb" -o "$out/shift.vvp" \
  scripts/scan_shift/bf_scan_shift.sv \
  "scripts/scan_shift/${level}_shift_tb.sv" \
  "${netlists[@]}" \
  "${models[@]}" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1 ||
  fail "Icarus could not build the testbench (see $out/iverilog.log)"

vvp -n "$out/shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
grep -v '\$finish called' "$out/sim.log" || true

verdict=$(grep '^SCAN SHIFT' "$out/sim.log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "simulation ended without a verdict (see $out/sim.log)"
[ "$verdict" = "SCAN SHIFT PASS" ] || exit 1
