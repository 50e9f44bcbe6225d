# ============================================================================
# edit.tcl
# Logic cells removed, six percent of the core
# ============================================================================

# Synthesised gates only (names _N_), and no buffer, inverter, mux or clock
# cell, so that the scan links and clock nets stay whole
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set target [expr {0.06 * [$core dx] * [$core dy] / $dbu / $dbu}]
set removed 0.0
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {$removed >= $target} {
    break
  }
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^_\d+_$} $name] || [$master getType] ne "CORE" || [regexp {df|buf|inv|mux|clk|dl|conb} [$master getName]]} {
    continue
  }
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  odb::dbInst_destroy $inst
}
puts [format "removed %.0f um2 of cells" $removed]
