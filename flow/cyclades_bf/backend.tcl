# ============================================================================
# backend.tcl
# Clock tree, routing and finish settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_layers         met3-met5
set clock_wire_layer     met3
set trunk_buffer         sky130_fd_sc_hd__clkbuf_16
set trunk_step           1100.0
set quadrant_tap_buffer  sky130_fd_sc_hd__clkbuf_8
set delay_buffer         sky130_fd_sc_hd__clkdlybuf4s50_2
set trim_buffer          sky130_fd_sc_hd__clkbuf_4
set cts_root_buffer      sky130_fd_sc_hd__clkbuf_16
set cts_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set setup_margin         0.05
set hold_margin          0.05
set data_slew_limit      0.5
set slew_margin          10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# met2 holds back a quarter: at 0.35 global routing left 24 tiles over on
# met2 at macro edges and in the quadrant channels, with met2 38% used.
set layer_adjustments    {met1 0.35 met2 0.25 met3 0.1 met4 0.1 met5 0.1}
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_iterations   5
set antenna_margin       30
set antenna_gate_area    0.06
set antenna_rounds       3
set antenna_route_margin 10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Antenna diodes off the PLL reference
# ----------------------------------------------------------------------------
# The reference runs from its west-edge pin to the PLL through a corridor in
# the PLL zone's routing obstruction. Diodes that the antenna repair put on
# it stand outside the zone, and their routes crossed the obstruction (two
# met2 shorts in the third rebuild) and made the net long enough to break
# the rule it was meant to meet. Each repair's diodes on it are taken out
# again, with the net's wire, so that it routes straight in its corridor.
proc drop_reference_diodes {} {
  set block   [ord::get_db_block]
  set net     [$block findNet ref_clk]
  set dropped 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  if {$dropped > 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "antennas: $dropped diodes taken off ref_clk"
  return $dropped
}
