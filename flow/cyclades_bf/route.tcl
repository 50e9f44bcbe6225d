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
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $report

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router follows the guides that the global routing stage saved.
detailed_route -output_drc $report/route_drc.rpt -output_maze $report/maze.log -verbose 1

# Antenna rules are repaired in the ECO stage, together with timing, so that
# one more detailed routing pass serves both.
write_db $out/6_route.odb
