# ============================================================================
# groute.tcl
# Global routing, repair and antennas of the top
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
set stage  6_1_groute
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl

read_db $out/5_cts.odb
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
# Global routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Tiles left over capacity after the router's extra iterations do not stop
# the stage: the log and the congestion report give them, and detailed
# routing starts only when they are few and local (Top routing record).
global_route -congestion_report_file $report/congestion.rpt -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# The slew margin leaves room for the antenna diodes that come next. The
# design limit and the freed test mode pin are as in the clock tree stage.
estimate_parasitics -global_routing
set_max_transition $data_slew_limit [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]

# The resizer times its own changes on estimated wires, and nets that the
# router takes around the SRAMs come out far longer. Timing is therefore
# repaired a second time on the routes of the first repair.
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}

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

estimate_parasitics -global_routing
source flow/summary.tcl

write_db $out/6_1_groute.odb
