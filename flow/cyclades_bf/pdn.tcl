# ============================================================================
# pdn.tcl
# Power grid of the top and the PLL supplies
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl

read_db $out/2_floorplan.odb
source flow/platform.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return [lsort -real -index 0 $boxes]
}
set quadrants [macro_boxes bf_quadrant]
set srams     [macro_boxes sky130_sram_*]
set quad_y0   [lindex $quadrants 0 1]
set sram_top  [lindex $srams 0 3]

# Openings of both rows: the die ends, the quadrant channels and the SRAM
# gaps. Where the two rows' openings overlap (the die ends), the pair of
# wide straps goes where both are open.
set openings {}
foreach row [list $quadrants $srams] {
  set x $core_x0
  foreach box $row {
    lappend openings [list $x [lindex $box 0]]
    set x [lindex $box 2]
  }
  lappend openings [list $x $core_x1]
}
set merged {}
foreach opening [lsort -real -index 0 $openings] {
  lassign $opening x0 x1
  if {[llength $merged] > 0 && $x0 < [lindex $merged end 1]} {
    lassign [lindex $merged end] last_x0 last_x1
    set merged [lreplace $merged end end [list [expr {max($x0, $last_x0)}] [expr {min($x1, $last_x1)}]]]
  } else {
    lappend merged $opening
  }
}

# ----------------------------------------------------------------------------
# Strap plan
# ----------------------------------------------------------------------------
# The macros block the top's met4, so current from the chip's feed points on
# the long edges reaches the band and the quadrants only through the
# openings. Each opening therefore carries one wide strap per net from edge
# to edge, while the band keeps the narrow straps of the rest of the grid.
set lane_width     10.0
set lane_spacing   2.0
set lane_margin    3.0
set band_width     3.0
set band_pitch     100.0
set row_width      3.0
set row_pitch      60.0
set bus_spacing    2.0
set north_width    18.0
set narrow_opening 70.0
set narrow_width   5.0

# In a narrow opening between macros (a quadrant channel or an SRAM gap),
# two 10 um straps side by side took the middle's met4, and global routing
# overflowed there on the ring hops, conv_clk and the cells in the gaps.
# Such an opening gets narrower straps at its quarter points, which leaves
# the middle free.
set verticals {}
foreach opening $merged {
  lassign $opening x0 x1
  if {$x1 - $x0 <= $narrow_opening && $x0 > $core_x0 && $x1 < $core_x1} {
    set quarter [expr {($x1 - $x0) / 4.0}]
    lappend verticals [list VPWR [expr {$x0 + $quarter}] $narrow_width] [list VGND [expr {$x1 - $quarter}] $narrow_width]
    continue
  }
  set width  [expr {min($lane_width, ($x1 - $x0 - $lane_spacing) / 2.0 - $lane_margin)}]
  set centre [expr {($x0 + $x1) / 2.0}]
  set shift  [expr {($width + $lane_spacing) / 2.0}]
  lappend verticals [list VPWR [expr {$centre - $shift}] $width] [list VGND [expr {$centre + $shift}] $width]
}

# Band straps where no opening is
set net_index 0
for {set x [expr {$core_x0 + $band_pitch / 2}]} {$x < $core_x1 - $band_width} {set x [expr {$x + $band_pitch / 2}]} {
  set net [lindex {VPWR VGND} [expr {$net_index % 2}]]
  incr net_index
  set free 1
  foreach opening $merged {
    if {$x > [lindex $opening 0] - $lane_width && $x < [lindex $opening 1] + $lane_width} {
      set free 0
    }
  }
  if {$free} {
    lappend verticals [list $net $x $band_width]
  }
}

# met5 rows keep the 60 um pitch from 30 um above the core origin, VPWR
# first, since they set the quadrant's own feed points.
set horizontals {}
set net_index 0
for {set y [expr {$core_y0 + $row_pitch / 2}]} {$y < $sram_top - $row_width} {set y [expr {$y + $row_pitch / 2}]} {
  lappend horizontals [list [lindex {VPWR VGND} [expr {$net_index % 2}]] $y $row_width]
  incr net_index
}

# Edge buses: the south strip and the north strip each hold one bus per net
# that joins every strap end there.
set south_width [expr {($quad_y0 - 3 * $bus_spacing) / 2.0}]
set south_y     [expr {$bus_spacing + $south_width / 2}]
lappend horizontals [list VPWR $south_y $south_width] \
                    [list VGND [expr {$south_y + $south_width + $bus_spacing}] $south_width]
set north_y [expr {$sram_top + $bus_spacing + $north_width / 2}]
lappend horizontals [list VGND $north_y $north_width] \
                    [list VPWR [expr {$north_y + $north_width + $bus_spacing}] $north_width]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
foreach strap $verticals {
  lassign $strap net x width
  add_pdn_stripe -grid core -layer met4 -nets $net -width $width -offset [expr {$x - $core_x0}] -pitch $core_x1 \
    -number_of_straps 1 -extend_to_boundary
}
foreach strap $horizontals {
  lassign $strap net y width
  add_pdn_stripe -grid core -layer met5 -nets $net -width $width -offset [expr {$y - $core_y0}] -pitch $core_x1 \
    -number_of_straps 1 -allow_out_of_core
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Quadrants and SRAMs bring their supply on met4; the core's met5 straps
# cross them and drop vias onto those pins.
define_pdn_grid -name quadrants -macro -cells bf_quadrant -grid_over_boundary
add_pdn_connect -grid quadrants -layers {met4 met5}

define_pdn_grid -name srams -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# PLL supplies
# ----------------------------------------------------------------------------
# VDDA and VSSA run on met4 from their west-edge pins to the PLL's pins and
# never touch the digital grid, which stops at the keep-out.
set pll        [$block findInst u_pll]
set pll_origin [$pll getOrigin]
foreach {net_name signal_type} {VDDA POWER VSSA GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setSpecial
  $net setSigType $signal_type

  set mterm [[$pll getMaster] findMTerm $net_name]
  set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set y0    [expr {[$box yMin] + [lindex $pll_origin 1]}]
  set y1    [expr {[$box yMax] + [lindex $pll_origin 1]}]
  set x1    [expr {[$box xMax] + [lindex $pll_origin 0]}]

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer 0 $y0 $x1 $y1 STRIPE

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $signal_type
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  odb::dbBox_create $pin $layer 0 $y0 [expr {round(2.0 * $dbu)}] $y1
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VPWR VGND VDDA VSSA} {
  check_power_grid -net $net
}

write_db $out/3_pdn.odb
