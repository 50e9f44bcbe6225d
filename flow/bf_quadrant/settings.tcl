# ============================================================================
# settings.tcl
# Flow settings of the quadrant partition
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_blackboxes     {}
set synth_macro_libs     {}
set synth_args           {}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set macro_libs           {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_size             {1020.0 244.8}
set core_margin          5.44
set pin_layer_horizontal met3
set pin_layer_vertical   met2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_width          1.6
set strap_pitch          40.48
set strap_offset         20.24

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains          {0 clk 1 ring_clk}
set scan_stripe_width    40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.60
set routing_layers       met1-met4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_layers         met3-met4
set clock_wire_layer     met3
set cts_root_buffer      sky130_fd_sc_hd__clkbuf_16
set cts_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_branches         5
set cts_branch_pull      0.5
set cts_gate_cell        sky130_fd_sc_hd__sdlclkp_4
# A gate leaf on 24 of the capture registers, which run along the element
# pins, gave 161 ps of clock pin slew at tt (limit 150).
set cts_gate_leaf_sinks  16
set cts_leaf_buffer      sky130_fd_sc_hd__clkbuf_16
set setup_margin         0.0
set hold_margin          0.05

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# In mode shift the top's ring tap and core tap reach a quadrant's two clock
# ports from separate trees. In the flat timing of the fourth rebuild's
# second ECO pass (make check-flat-timing) they set the quadrants' ring and
# core registers up to 0.27 ns apart at ff, either way round, and the mute
# link's synchronisers missed shift hold by up to 0.082 ns in both
# directions. A delay cell (about 0.35 ns at ff) in front of each first stage
# covers that difference.
set crossing_inputs {
  u_regs/u_mute_link/u_request_sync/stage*/D
  u_regs/u_mute_link/g_replay.u_replay_acknowledge_sync/stage*/D
  u_regs/u_mute_link/u_acknowledge_sync/stage*/D
  u_regs/u_mute_link/g_replay.u_replay_request_sync/stage*/D
}
set crossing_delay_cell  sky130_fd_sc_hd__dlygate4sd3_1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set layer_adjustments    {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_iterations   5
set antenna_margin       30
set slew_margin          10
set cap_margin           10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
