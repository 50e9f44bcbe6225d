# ============================================================================
# floorplan.tcl
# Die, macros, PLL keep-out, rows and pins of the top
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
source flow/platform.tcl
read_verilog $out/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Round a coordinate down to the placement grid
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# The macro instance of a top-level instance: the block itself, or the SRAM
# inside a wrapper, which the flat netlist names "wrapper\/u_macro".
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] in [list $name $name/u_macro]} {
      return $inst
    }
  }
  error "floorplan: no macro for $name"
}

proc master_size {name} {
  set master [[find_macro $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc fix_macro {name x y orient} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
# A 4:1 strip between the converter interface (south) and the modem (north).
set die_width   4280.0
set die_height  1070.0
set site_width  0.46
set row_height  2.72
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list [expr {6 * $site_width}] $row_height \
                   [expr {$die_width - 6 * $site_width}] [expr {$die_height - $row_height}]]
source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Quadrant row
# ----------------------------------------------------------------------------
# Q0 to Q3 west to east above the south strip, each under its own slice of
# the element bus. Positions stay on the met2 and met3 track grids, so that
# the abstract's pins land on the top's tracks.
lassign [master_size u_quad0] quad_width quad_height
set channel    [snap 30.0 $site_width]
set quad_y     [snap 25.0 0.68]
set quad_pitch [expr {$quad_width + $channel}]
set quad_x0    [snap [expr {($die_width - 4 * $quad_width - 3 * $channel) / 2.0}] $site_width]
set quad_x     {}
for {set q 0} {$q < 4} {incr q} {
  set x [expr {$quad_x0 + $q * $quad_pitch}]
  lappend quad_x $x
  fix_macro u_quad$q $x $quad_y R0
}
set band_bottom [expr {$quad_y + $quad_height}]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# West to east: steer0, cal0, chbuf0, chbuf1, cal1, steer1, with 60 um gaps.
# Port 0 faces the band and its west-edge control pins face a gap; the beam 1
# tables are mirrored so that those pins face the gap on their east side. The
# channel buffers face each other so that their port 1 address pins share
# the centre gap. Each top edge lies 0.8 um above a multiple of 6.9 um, the
# offset that global routing passed at in the kit's notes.
set sram_row_x0  250.24
set sram_gap     [snap 60.0 $site_width]
set sram_top     [expr {6.9 * 147 + 0.8}]
set sram_order {
  u_steer0 R0
  u_cal0   R0
  u_chbuf0 R0
  u_chbuf1 MY
  u_cal1   MY
  u_steer1 MY
}
set x $sram_row_x0
set sram_boxes {}
foreach {wrapper orient} $sram_order {
  lassign [master_size $wrapper] width height
  set y [expr {$sram_top - $height}]
  fix_macro $wrapper $x $y $orient
  lappend sram_boxes [list $x $y [expr {$x + $width}] $sram_top]
  set x [expr {$x + [snap [expr {$width + $sram_gap}] $site_width] + $site_width}]
}
set sram_row_x1 [lindex $sram_boxes end 2]

# ----------------------------------------------------------------------------
# PLL and keep-out
# ----------------------------------------------------------------------------
# The PLL sits at the west end of the band. Its zone (body and 20 um on every
# side) holds no rows, no cells and no grid, and its routing obstruction
# leaves corridors only where the PLL's own nets leave the body.
lassign [master_size u_pll] pll_width pll_height
set keep_out  20.0
set pll_x     [snap 20.24 $site_width]
set pll_y     [snap [expr {($band_bottom + [lindex $sram_boxes 0 1]) / 2.0 - $pll_height / 2.0}] 0.68]
fix_macro u_pll $pll_x $pll_y R0
set zone [list 0.0 [expr {$pll_y - $keep_out}] \
               [expr {$pll_x + $pll_width + $keep_out}] [expr {$pll_y + $pll_height + $keep_out}]]
lassign $zone zone_x0 zone_y0 zone_x1 zone_y1

# ----------------------------------------------------------------------------
# Rows around macros
# ----------------------------------------------------------------------------
cut_rows -halo_width_x 1.38 -halo_width_y 1.36

# Rows that cross the PLL zone are cut back to its east edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0  [ord::dbu_to_microns [$box yMin]]
  set y1  [ord::dbu_to_microns [$box yMax]]
  set x0  [ord::dbu_to_microns [$box xMin]]
  set x1  [ord::dbu_to_microns [$box xMax]]
  if {$y1 <= $zone_y0 || $y0 >= $zone_y1 || $x0 >= $zone_x1} {
    continue
  }
  set name   [$row getName]
  set site_m [$row getSite]
  set orient [$row getOrient]
  set start  [expr {int(ceil(($zone_x1 + 1.38) / $site_width))}]
  set sites  [expr {int(floor($x1 / $site_width)) - $start}]
  odb::dbRow_destroy $row
  if {$sites > 30} {
    odb::dbRow_create $block $name $site_m [expr {round($start * $site_width * $dbu)}] [$box yMin] \
      $orient HORIZONTAL $sites [$site_m getWidth]
  }
}

# North strip: a net between the strip and the band runs around an SRAM,
# so only the channel buffers' read registers and the sum port may sit
# there. The strip keeps its three lowest rows over those two macros alone.
set strip_x0 [lindex $sram_boxes 2 0]
set strip_x1 [lindex $sram_boxes 3 2]
set strip_y  [expr {$sram_top + 4 * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $sram_top} {
    continue
  }
  set name   [$row getName]
  set site_m [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {[ord::dbu_to_microns [$box yMax]] <= $strip_y} {
    set start [expr {int(ceil($strip_x0 / $site_width))}]
    set sites [expr {int(floor($strip_x1 / $site_width)) - $start}]
    odb::dbRow_create $block $name $site_m [expr {round($start * $site_width * $dbu)}] [$box yMin] \
      $orient HORIZONTAL $sites [$site_m getWidth]
  }
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
# PLL zone: no cells at all
create_blockage -region $zone

# SRAM gaps: soft, so that only repair buffers go there and the routes into
# the macros' side pins keep their room.
for {set i 0} {$i < [llength $sram_boxes] - 1} {incr i} {
  set west [lindex $sram_boxes $i]
  set east [lindex $sram_boxes [expr {$i + 1}]]
  create_blockage -soft -region [list [lindex $west 2] [lindex $west 1] [lindex $east 0] $sram_top]
}

# South strip: soft, for the element inputs' buffers and hold delays. Any
# other cell there would reach the band only across a quadrant. A hard
# blockage below the Q1-Q2 channel would leave its tap cells off the legal
# sites (DPL-0004), and conv_clk runs there on met4, above any cell.
create_blockage -soft -region [list 0 0 $die_width $quad_y]

# Quadrant channels: soft, for the ring hops and their buffers only
for {set q 0} {$q < 3} {incr q} {
  set x0 [expr {[lindex $quad_x $q] + $quad_width}]
  create_blockage -soft -region [list $x0 $quad_y [expr {$x0 + $channel}] $band_bottom]
}

# PLL zone routing: met1 to met5 blocked over the zone except one corridor
# per PLL pin, from the pin to the zone's edge on its side, on the pin's
# layer. The macro blocks met2 and met4 over its signal pins, so a met3 wire
# is their only way in. The reference also gets met2, where the ECO stage
# draws it for the antenna rule. A corridor keeps the spacing to a wide
# shape around the pin and reaches at least one track pitch either side of
# the pin's centre. The global router counts the pin's track as free only
# then, and with less the gcell rows of the cfg pins overflow.
set tech       [ord::get_db_tech]
set pll        [$block findInst u_pll]
set pll_centre [expr {([[$pll getBBox] xMin] + [[$pll getBBox] xMax]) / 2}]
lassign [$pll getOrigin] pll_origin_x pll_origin_y
lassign [lmap value $zone {expr {round($value * $dbu)}}] zone_west zone_south zone_east zone_north
set extra_layers [dict create ref_clk met2]
set corridors {}
foreach mterm [[$pll getMaster] getMTerms] {
  set pin [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set x0 [expr {[$shape xMin] + $pll_origin_x}]
      set y0 [expr {[$shape yMin] + $pll_origin_y}]
      set x1 [expr {[$shape xMax] + $pll_origin_x}]
      set y1 [expr {[$shape yMax] + $pll_origin_y}]
      set layers [list [[$shape getTechLayer] getName]]
      if {[dict exists $extra_layers $pin]} {
        lappend layers {*}[dict get $extra_layers $pin]
      }
      foreach layer_name $layers {
        set layer   [$tech findLayer $layer_name]
        set spacing [$layer getSpacing [expr {$zone_north - $zone_south}]]
        set reach   [expr {max([$layer getPitch], ($y1 - $y0) / 2 + $spacing)}]
        set low     [expr {($y0 + $y1) / 2 - $reach}]
        set high    [expr {($y0 + $y1) / 2 + $reach}]
        if {$x0 + $x1 > 2 * $pll_centre} {
          set corridor [list [expr {$x0 - $spacing}] $low $zone_east $high]
        } else {
          set corridor [list $zone_west $low [expr {$x1 + $spacing}] $high]
        }
        lappend corridors [list $layer_name {*}$corridor]
        puts [format "floorplan: corridor of u_pll/%s on %s, x %.3f to %.3f um, y %.3f to %.3f um" $pin $layer_name \
          {*}[lmap index {0 2 1 3} {expr {double([lindex $corridor $index]) / $dbu}}]]
      }
    }
  }
}

# Zone less the corridors, band by band
foreach layer_name {met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $layer_name]
  set boxes {}
  set edges [list $zone_south $zone_north]
  foreach corridor $corridors {
    if {[lindex $corridor 0] eq $layer_name} {
      lappend boxes [lrange $corridor 1 4]
      lappend edges [lindex $corridor 2] [lindex $corridor 4]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set edges [lsort -integer -unique $edges]
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set x $zone_west
    foreach box $boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$box_y0 >= $y1 || $box_y1 <= $y0} {
        continue
      }
      if {$box_x0 > $x} {
        odb::dbObstruction_create $block $layer $x $y0 $box_x0 $y1
      }
      set x [expr {max($x, $box_x1)}]
    }
    if {$x < $zone_east} {
      odb::dbObstruction_create $block $layer $x $y0 $zone_east $y1
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus_bits {bus} {
  return [lsort -dictionary [lmap port [get_ports $bus\[*\]] {get_name $port}]]
}

# South edge: each quadrant's slice straight under its element pins, the
# valid and strobe at the centre, between Q1 and Q2.
set elements [bus_bits elem_data]
for {set q 0} {$q < 4} {incr q} {
  set x [lindex $quad_x $q]
  set low  [lrange $elements [expr {64 * $q}] [expr {64 * $q + 31}]]
  set high [lrange $elements [expr {64 * $q + 32}] [expr {64 * $q + 63}]]
  set_io_pin_constraint -group -order -pin_names $low \
    -region bottom:[expr {$x + 0.05 * $quad_width}]-[expr {$x + 0.45 * $quad_width}]
  set_io_pin_constraint -group -order -pin_names $high \
    -region bottom:[expr {$x + 0.55 * $quad_width}]-[expr {$x + 0.95 * $quad_width}]
}
# conv_clk leaves below the channel between Q1 and Q2 on a met4 track of
# its own, so the valid and strobe sit just east of it.
set channel_x [expr {[lindex $quad_x 1] + $quad_width + $channel / 2.0}]
place_pin -pin_name conv_clk -layer met4 -location [list $channel_x 0.0] -pin_size {0.8 1.6} -force_to_die_boundary
set_io_pin_constraint -group -order -pin_names {elem_valid elem_slot} \
  -region bottom:[expr {$channel_x + 20}]-[expr {$channel_x + 40}]

# North edge: the sum port above the channel buffers' read data
set chbuf_gap_x [expr {([lindex $sram_boxes 2 2] + [lindex $sram_boxes 3 0]) / 2.0}]
place_pin -pin_name modem_clk -layer met2 -location [list $chbuf_gap_x $die_height] -pin_size {0.28 1.0} -force_to_die_boundary
set_io_pin_constraint -group -order -pin_names [concat [bus_bits sum_data] sum_beam sum_valid sum_ready] \
  -region top:[expr {$chbuf_gap_x - 200}]-[expr {$chbuf_gap_x + 200}]

# West edge: the ring in front of Q0's ring input, control above the zone
set ring_y [expr {$band_bottom - 60}]
set_io_pin_constraint -group -order -pin_names [concat ring_in_frame [bus_bits ring_in_data]] \
  -region left:$ring_y-[expr {$ring_y + 50}]
set control_y [expr {$zone_y1 + 20}]
set_io_pin_constraint -group -order -pin_names {ring_clk ring_rst_n rst_n test_mode scan_clk scan_en} \
  -region left:$control_y-[expr {$control_y + 60}]
set_io_pin_constraint -group -order -pin_names [concat [bus_bits scan_in] [bus_bits scan_out]] \
  -region left:[expr {$control_y + 80}]-[expr {$control_y + 300}]

# East edge: the ring behind Q3's ring output
set_io_pin_constraint -group -order -pin_names [concat ring_out_frame [bus_bits ring_out_data]] \
  -region right:$ring_y-[expr {$ring_y + 50}]

# The reference enters level with the PLL's own pin, inside its corridor.
set ref_pin [[[$block findInst u_pll] findITerm ref_clk] getBBox]
set ref_y   [expr {([ord::dbu_to_microns [$ref_pin yMin]] + [ord::dbu_to_microns [$ref_pin yMax]]) / 2.0}]
place_pin -pin_name ref_clk -layer met3 -location [list 0.0 $ref_y] -pin_size {0.8 0.4} -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 30 -min_distance 2 -min_distance_in_tracks \
  -exclude left:$zone_y0-$zone_y1 \
  -exclude top:[expr {$chbuf_gap_x - 2}]-[expr {$chbuf_gap_x + 2}] \
  -exclude bottom:[expr {$channel_x - 2}]-[expr {$channel_x + 2}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_replace.tcl

write_db $out/2_floorplan.odb
