# ============================================================================
# power_sources.tcl
# Quadrant feed points under the top's met5 straps
# ============================================================================
# Usage: openroad -exit flow/power_sources.tcl > sources.toml

# ----------------------------------------------------------------------------
# Top's met5 straps
# ----------------------------------------------------------------------------
# As flow/cyclades_bf/pdn.tcl and floorplan.tcl build them: 3.0 um straps,
# each net at a 60 um pitch from 30 um above the top's core origin, VPWR
# first, and the quadrant row 24.48 um above the die's origin.
set met5_pitch     60.0
set met5_offset    30.0
set top_core_y     2.72
set quadrant_y     24.48

read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_db  build/bf_quadrant/3_pdn.odb
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Crossings with the quadrant's met4 straps
# ----------------------------------------------------------------------------
foreach {net_name first} [list VPWR 0.0 VGND [expr {$met5_pitch / 2}]] {
  set points {}
  set y_top [expr {$top_core_y + $met5_offset + $first}]
  while {$y_top - $quadrant_y < $height} {
    set y [expr {$y_top - $quadrant_y}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          lappend points [format {["met4", %.3f, %.3f]} $x $y]
        }
      }
    }
    set y_top [expr {$y_top + $met5_pitch}]
  }
  puts "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
}
