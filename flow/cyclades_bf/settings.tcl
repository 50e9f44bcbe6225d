# ============================================================================
# settings.tcl
# Flow settings of the beamformer top level
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The quadrant is hardened on its own and the PLL is the analog black box.
set synth_blackboxes {bf_quadrant bf_pll}
set synth_macro_libs [list \
  $kit_libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $kit_libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set synth_args       {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.35
set routing_layers   met1-met5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain 0 on the core clock from the PLL through the clock mux, chain 1 on the
# ring clock; the quadrants' chains are their own and reach the top's ports.
set scan_chains       {0 u_pll/clk_out 1 ring_clk}
set scan_stripe_width 80.0
set scan_north_y      1015.1
