# ============================================================================
# summary.tcl
# Reports and figures at the end of a stage
# ============================================================================

# Sourced by a stage with stage and report set.

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report/${stage}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 3 > $report/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/${stage}_electrical.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $report/${stage}_latency_$corner.txt
  report_clock_skew -setup -scenes $corner > $report/${stage}_skew_$corner.txt
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set handle [open $report/${stage}_summary.txt w]
puts $handle "setup_wns_slow_ns [format %.3f [sta::worst_slack -corner slow -max]]"
puts $handle "setup_tns_slow_ns [format %.3f [sta::total_negative_slack -corner slow -max]]"
puts $handle "setup_wns_fast_ns [format %.3f [sta::worst_slack -corner fast -max]]"
puts $handle "hold_wns_slow_ns  [format %.3f [sta::worst_slack -corner slow -min]]"
puts $handle "hold_wns_fast_ns  [format %.3f [sta::worst_slack -corner fast -min]]"
puts $handle "hold_tns_fast_ns  [format %.3f [sta::total_negative_slack -corner fast -min]]"

# Fill cells are left out of the cell count and the area.
set block [ord::get_db_block]
set area  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  incr cells
}
set core [$block getCoreArea]
puts $handle "cells             $cells"
puts $handle "area_um2          [format %.0f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]"
puts $handle "utilisation       [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]"
close $handle
