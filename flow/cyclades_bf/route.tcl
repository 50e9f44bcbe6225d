# ============================================================================
# route.tcl
# Detailed routing of the top
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
set stage  6_route
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl

read_db $out/6_1_groute.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/$design/ports.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $report

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router follows the guides that the global routing stage saved. It
# stops after 24 iterations, so that a route that does not converge ends
# with its markers reported rather than running for hours.
detailed_route -output_drc $report/route_drc.rpt -output_maze $report/maze.log -verbose 1 \
  -droute_end_iter 24
write_db $out/6_route_wires.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The detailed routes differ from the global ones that the diodes were
# planned on. Diodes go in where the routed wires break the rule, and the
# router then repairs around them, for up to three rounds. The rounds run
# only on clean routes, because each one repeats the router's iterations on
# every marker left, which takes hours where markers do not clear. The
# diodes' incremental route may end over capacity near the pins it serves
# (GRT-0232 after 304 diodes on a clean route), and the detailed router
# that follows clears it. Markers that remain show in the routing check.
set handle  [open $report/route_drc.rpt]
set markers [regexp -all -line {violation type} [read $handle]]
close $handle
puts "route: $markers markers after detailed routing"
if {$markers > 0} {
  set antenna_rounds 0
}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_route_margin -diode_only -allow_congestion]} {
    break
  }
  drop_reference_diodes
  check_placement -verbose
  detailed_route -output_drc $report/route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $report/antennas_route.txt

write_db $out/6_route.odb
