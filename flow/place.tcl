# ============================================================================
# place.tcl
# Placement, scan chains and electrical repair of one level
# ============================================================================

set design $::env(DESIGN)
set out    $::env(OUT)
set report $out/reports
source flow/kit.tcl
source flow/$design/settings.tcl
if {[file exists flow/$design/views.tcl]} {
  source flow/$design/views.tcl
}

read_db $out/3_pdn.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
read_sdc constraints/$design.func.sdc
set_dont_use $dont_use

# The functional mode holds scan_en low. As a constant its net would get no
# buffers from the resizer, so the flow lifts that case.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $routing_layers -clock $routing_layers
file mkdir $report

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect

# A level may build some nets' buffering itself after the electrical repair,
# and set the margin of the setup repair below
# (flow/<design>/place_repair.tcl gives its reasons).
set place_setup_margin 0.0
if {[file exists flow/$design/place_repair.tcl]} {
  source flow/$design/place_repair.tcl
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Setup only (the slow corner binds), so that placed timing is
# judged after the same kind of repair the later stages make.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report/place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 > $report/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/place_electrical.txt
set handle [open $report/place_summary.txt w]
puts $handle "setup_wns_ns [format %.3f [sta::worst_slack -corner slow -max]]"
puts $handle "setup_tns_ns [format %.3f [sta::total_negative_slack -corner slow -max]]"
puts $handle "hold_wns_ns  [format %.3f [sta::worst_slack -corner fast -min]]"
puts $handle "hold_tns_ns  [format %.3f [sta::total_negative_slack -corner fast -min]]"

set block [ord::get_db_block]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
puts $handle "cells        [llength [$block getInsts]]"
puts $handle "area_um2     [format %.0f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]"
puts $handle "utilisation  [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]"
close $handle

# A copy for debugging stays behind when a check below stops the stage.
write_db $out/4_place_unchecked.odb

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# The stage fails on an unconstrained endpoint or a supply pin left open;
# check_placement above has already failed on an illegal cell or macro.
# The scan_en case goes back first, as the mode's SDC has it, since the
# lifted case leaves every scan enable pin without a constraint.
# A forwarded clock's output port is the source of its generated clock and
# has no data constraint of its own, so it is taken off the endpoint list.
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report/place_check_setup.txt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set handle   [open $report/place_check_setup.txt]
set problems {}
foreach line [split [string trimright [read $handle]] "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && $name in $clock_ports} {
    continue
  }
  lappend problems $line
}
close $handle
if {[llength $problems] > 0} {
  error "place: check_setup reports problems in $report/place_check_setup.txt"
}

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "place: [llength $open_supplies] supply pins are open, first [lindex $open_supplies 0]"
}

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report/4_place.png

write_db $out/4_place.odb
