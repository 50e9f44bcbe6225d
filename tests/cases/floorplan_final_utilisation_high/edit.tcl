# ============================================================================
# edit.tcl
# Spare buffers added, four percent of the core
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set target [expr {0.04 * [$core dx] * [$core dy] / $dbu / $dbu}]
set added  0.0
for {set index 0} {$added < $target} {incr index} {
  set inst [odb::dbInst_create $block $master spare_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set added [expr {$added + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "added %.0f um2 of cells" $added]
