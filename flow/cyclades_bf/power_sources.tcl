# ============================================================================
# power_sources.tcl
# Feed points of the top's supplies for sign-off
# ============================================================================
# Usage: openroad -exit flow/cyclades_bf/power_sources.tcl > sources.toml

read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [list build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                  build/bf_quadrant/bf_quadrant.lef views/bf_pll.lef] {
  read_lef $lef
}
read_db build/cyclades_bf/3_pdn.odb
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# ----------------------------------------------------------------------------
# Core supplies
# ----------------------------------------------------------------------------
# The chip feeds every met4 strap end on both long edges, 1 um inside the die.
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDX] >= [$box getDY]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$box yMin] <= [$die yMin]} {
        lappend points [format {["met4", %.3f, %.3f]} $x [expr {[$die yMin] / double($dbu) + 1.0}]]
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend points [format {["met4", %.3f, %.3f]} $x [expr {[$die yMax] / double($dbu) - 1.0}]]
      }
    }
  }
  puts "sources.$net_name = \[\n  [join [lsort -dictionary -unique $points] ",\n  "],\n\]"
}

# ----------------------------------------------------------------------------
# PLL supplies
# ----------------------------------------------------------------------------
# Fed at their west-edge pins
foreach net_name {VDDA VSSA} {
  set box [lindex [[lindex [[$block findBTerm $net_name] getBPins] 0] getBoxes] 0]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts [format {sources.%s = [["met4", %.3f, %.3f]]} $net_name [expr {[$box xMin] / double($dbu) + 1.0}] $y]
}
