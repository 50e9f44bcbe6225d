# ============================================================================
# floorplan.tcl
# Outline, pins, taps and scan flops of the quadrant
# ============================================================================

set design bf_quadrant
set out    $::env(OUT)
source flow/kit.tcl
source flow/$design/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
source flow/platform.tcl
read_verilog $out/1_synth.v
link_design $design

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
lassign $die_size width height
initialize_floorplan -site $site \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Bits of a bus, least significant first
proc bus_bits {bus} {
  return [lsort -dictionary [lmap port [get_ports $bus\[*\]] {get_name $port}]]
}

# Pins spread evenly in the given order over a stretch of one edge, from and
# to in microns along it (west to east, or south to north)
proc spread_pins {edge from to names} {
  global width height pin_layer_horizontal pin_layer_vertical
  set step [expr {double($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      south { set layer $pin_layer_vertical;   set location [list $along 0] }
      north { set layer $pin_layer_vertical;   set location [list $along $height] }
      west  { set layer $pin_layer_horizontal; set location [list 0 $along] }
      east  { set layer $pin_layer_horizontal; set location [list $width $along] }
    }
    set size [expr {$layer eq $pin_layer_vertical ? {0.28 1.0} : {1.0 0.3}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# South edge: the element slice straight up from the top's south strip
set elements [bus_bits elem_data]
spread_pins south [expr {0.05 * $width}] [expr {0.45 * $width}] [lrange $elements 0 31]
spread_pins south [expr {0.48 * $width}] [expr {0.52 * $width}] {elem_valid elem_slot}
spread_pins south [expr {0.55 * $width}] [expr {0.95 * $width}] [lrange $elements 32 end]

# North edge: weight bus, clocks and resets, partial, scan at the ends
spread_pins north [expr {0.02 * $width}] [expr {0.08 * $width}] [concat [bus_bits scan_in] [bus_bits quad_id]]
spread_pins north [expr {0.12 * $width}] [expr {0.42 * $width}] [concat wgt_valid wgt_beam [bus_bits wgt_elem] [bus_bits wgt_data]]
spread_pins north [expr {0.47 * $width}] [expr {0.53 * $width}] {test_mode scan_en rst_n clk ring_clk ring_rst_n both_rst_n}
spread_pins north [expr {0.58 * $width}] [expr {0.90 * $width}] [concat part_valid part_beam part_slot [bus_bits part_data]]
spread_pins north [expr {0.94 * $width}] [expr {0.98 * $width}] [bus_bits scan_out]

# West and east edges: the ring hops across the channels near the north corners
spread_pins west [expr {$height - 60}] [expr {$height - 10}] [concat ring_in_frame [bus_bits ring_in_data]]
spread_pins east [expr {$height - 60}] [expr {$height - 10}] [concat ring_out_frame [bus_bits ring_out_data]]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_replace.tcl

write_db $out/2_floorplan.odb
