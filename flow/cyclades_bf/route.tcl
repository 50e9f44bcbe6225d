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
# planned on, but the diodes go in at the ECO stage, after its timing repair
# and its reroute of the trunk nets, which bring violations of their own.
# Rounds here as well cost a detailed route each: in the fourth rebuild the
# first round (171 diodes) ended with one marker after 24 iterations, and
# the third ran minutes an iteration on the PLL reference's detour, which
# the ECO now draws by hand. The report below lists what the ECO takes on.
set handle  [open $report/route_drc.rpt]
set markers [regexp -all -line {violation type} [read $handle]]
close $handle
puts "route: $markers markers after detailed routing"
check_antennas -report_file $report/antennas_route.txt

write_db $out/6_route.odb
