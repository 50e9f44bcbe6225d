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
source flow/$design/ports.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $report

# ----------------------------------------------------------------------------
# South strip
# ----------------------------------------------------------------------------
# The element bus needs no met4 or met5 below the quadrants, and any other
# net that ran along the strip would have to cross a quadrant to reach it.
# met4 stays open below the Q1-Q2 channel for conv_clk. The obstructions go
# in after the power grid, whose met4 straps reach the south edge.
set block     [ord::get_db_block]
set strip_top [[[$block findInst u_quad1] getBBox] yMin]
set channel_x0 [[[$block findInst u_quad1] getBBox] xMax]
set channel_x1 [[[$block findInst u_quad2] getBBox] xMin]
set die_x1    [[$block getDieArea] xMax]
foreach {layer_name x0 x1} [list met5 0 $die_x1 met4 0 $channel_x0 met4 $channel_x1 $die_x1] {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x0 0 $x1 $strip_top
}

# ----------------------------------------------------------------------------
# Port and SRAM pin buffers
# ----------------------------------------------------------------------------
# The buffers of flow/cyclades_bf/pin_buffers.tcl are do-not-touch, so that
# timing repair neither removes nor resizes them. Electrical repair must
# still buffer the nets that feed them, which it refuses at a do-not-touch
# load (RSZ-3006), and so may hold repair; the mark is lifted around both.
proc pin_buffers_touch {mark} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]]} {
      $inst setDoNotTouch $mark
    }
  }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The stage stops on any tile left over capacity, so that detailed routing
# starts only from a global route without overflow.
global_route -congestion_report_file $report/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# The slew margin leaves room for the antenna diodes that come next. The
# design limit and the freed test mode pin are as in the clock tree stage.
estimate_parasitics -global_routing
set_max_transition $data_slew_limit [current_design]
unset_case_analysis [get_ports test_mode]
pin_buffers_touch 0
repair_design -slew_margin $slew_margin
pin_buffers_touch 1
set_case_analysis 0 [get_ports test_mode]

# The resizer times its own changes on estimated wires, and nets that the
# router takes around the SRAMs come out far longer. Timing is therefore
# repaired a second time on the routes of the first repair.
# Repair buffers go where the routes run, and a long net's route can pass
# over an SRAM's top edge, where the north strip has no rows above the
# steering and calibration tables. Legalisation may therefore move a cell
# down past the macro (427 um), beyond its default reach of 100 rows.
set legal_reach {300 600}
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin
  pin_buffers_touch 0
  repair_timing -hold -hold_margin $hold_margin
  pin_buffers_touch 1
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental -congestion_report_file $report/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes only: with layer jumpers too (843 on 745 nets), the incremental
# pass after them overflowed (GRT-0232). One more incremental pass routes
# the diodes.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -diode_only
check_placement -verbose
global_route -start_incremental
drop_reference_diodes
global_route -end_incremental -congestion_report_file $report/congestion_antennas.rpt
check_antennas -report_file $report/antennas_global.txt

estimate_parasitics -global_routing
source flow/summary.tcl

write_db $out/6_1_groute.odb
