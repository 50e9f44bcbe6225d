# ============================================================================
# finish.tcl
# Fill, final views and parasitics of the top
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
set stage  final
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl

read_db $out/6_5_eco_slew.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
file mkdir $report

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Database and DEF go first, because extraction drops the router's patches.
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction for each corner, with the kit's rules for its RC spread
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner spread} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules.$spread.calibre
  write_spef $out/parasitics_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
read_spef -corner slow $out/parasitics_ss_100C_1v60.spef
read_spef -corner fast $out/parasitics_ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source flow/summary.tcl
