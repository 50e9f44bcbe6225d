# ============================================================================
# rtl_to_verilog.tcl
# RTL of the top written out as plain Verilog
# ============================================================================

yosys -import

set kit $::env(PDK_ROOT)/sky130A/libs.ref

# ----------------------------------------------------------------------------
# Cell and macro views
# ----------------------------------------------------------------------------
read_liberty -lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# The PLL stays a black box, so that its behavioural model takes its place.
read_slang --keep-hierarchy --ignore-assertions --top cyclades_bf \
  --blackboxed-module bf_pll {*}$::env(RTL_FILES)
hierarchy -check -top cyclades_bf

# ----------------------------------------------------------------------------
# Processes
# ----------------------------------------------------------------------------
# No optimisation, so that every register and its reset stay as written.
yosys proc

# Icarus has no model of the bit-wise mux that an indexed array write
# becomes, so it is written out as plain logic.
bwmuxmap
opt_clean
write_verilog -noattr $::env(RTL_VERILOG)
