#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset simulation of the top
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

# A case folder of sed scripts, one per RTL file (bf_capture.sv.sed), gives a
# patched copy of the RTL in place of rtl/.
case_dir=${1:-}
out=build/checks/reset_x/$(basename "${case_dir:-rtl}")
kit=${PDK_ROOT:?}/sky130A/libs.ref

rm -rf "$out"
mkdir -p "$out/rtl" "$out/models"

fail() {
  echo "RESET X CHECK FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# RTL list
# ----------------------------------------------------------------------------
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/cyclades_bf.json"))["files"]))')

if [ -n "$case_dir" ]; then
  [ -d "$case_dir" ] || fail "no case folder $case_dir"
  patched=0
  for script in "$case_dir"/*.sv.sed; do
    [ -e "$script" ] || fail "no sed script in $case_dir"
    name=$(basename "$script" .sed)
    [ -f "rtl/$name" ] || fail "$script names no file of rtl/"
    sed -f "$script" "rtl/$name" > "$out/rtl/$name"
    cmp -s "rtl/$name" "$out/rtl/$name" && fail "$script changes nothing in rtl/$name"
    rtl_files=${rtl_files//rtl\/$name/$out/rtl/$name}
    patched=$((patched + 1))
  done
  echo "case $case_dir: $patched file(s) patched"
fi

# ----------------------------------------------------------------------------
# Plain Verilog
# ----------------------------------------------------------------------------
# Icarus cannot elaborate every construct of the RTL (functions with array
# outputs, array part-selects in loops), so Yosys writes it out first.
RTL_FILES="$rtl_files" RTL_VERILOG="$out/cyclades_bf_rtl.v" \
  yosys -q -l "$out/yosys.log" -c scripts/reset_x/rtl_to_verilog.tcl > /dev/null ||
  fail "Yosys could not read the RTL (see $out/yosys.log)"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -f scripts/reset_x/sram_model.sed "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/models/$macro.v"
  grep -q '^  reg \[DATA_WIDTH-1:0\] mem ' "$out/models/$macro.v" || fail "model fix missed $macro"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s bf_reset_x_tb -o "$out/bf_reset_x_tb.vvp" \
  scripts/reset_x/bf_reset_x_tb.sv \
  "$out/cyclades_bf_rtl.v" \
  tb/bf_pll_model.sv \
  "$out"/models/*.v \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1 ||
  fail "Icarus could not build the testbench (see $out/iverilog.log)"

vvp -n "$out/bf_reset_x_tb.vvp" > "$out/sim.log" 2>&1 || true
grep -v '\$finish called' "$out/sim.log" || true

verdict=$(grep '^RESET X CHECK' "$out/sim.log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "simulation ended without a verdict (see $out/sim.log)"
[ "$verdict" = "RESET X CHECK PASS" ] || exit 1
