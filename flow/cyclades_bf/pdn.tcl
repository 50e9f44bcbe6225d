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
# Core grid
# ----------------------------------------------------------------------------
# met4 runs across the strip and met5 along it. The met5 pitch also sets the
# feed points of each quadrant's own drop analysis, where these straps cross
# its met4 straps. The chip feeds the met4 strap ends on both long edges.
set met4_width  3.0
set met4_pitch  100.0
set met5_width  3.0
set met5_pitch  60.0
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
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
