# ============================================================================
# route.tcl
# Antennas and detailed routing of the top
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
# Global routes
# ----------------------------------------------------------------------------
# The routes of the repaired design are built again, since the database
# keeps only their guides.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report/congestion_route.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The diodes and jumpers can leave a few tiles over capacity, which the
# detailed router clears. One more incremental pass reports what remains.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $report/congestion_antennas.rpt
check_antennas -report_file $report/antennas_global.txt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $report/route_drc.rpt -output_maze $report/maze.log -verbose 1

set rounds 0
while {[check_antennas -report_file $report/antennas.txt] > 0 && $rounds < $antenna_iterations} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $report/route_drc.rpt -output_maze $report/maze.log -verbose 1
  incr rounds
}

estimate_parasitics -global_routing
source flow/summary.tcl

write_db $out/6_route.odb
