# ============================================================================
# timing_model.tcl
# Liberty view of a hardened block at one corner
# ============================================================================

set design $::env(DESIGN)
set out    $::env(OUT)
set stage  $::env(STAGE)
set corner $::env(CORNER)
source flow/kit.tcl
source flow/$design/settings.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set lib [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
read_liberty $kit_libs/sky130_fd_sc_hd/lib/$lib

# A level with macros reads their views at the same corner. The SRAMs have
# a typical view only.
if {[file exists flow/$design/views.tcl]} {
  source flow/$design/views.tcl
  foreach view $macro_libs {
    read_liberty $view
  }
  read_liberty $quad_views/bf_quadrant_$corner.lib
  read_liberty views/bf_pll_[string range $corner 0 1].lib
}
read_db $out/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final layout brings extracted parasitics and a built tree, whose
# latency the view carries into every arc.
if {$stage eq "final"} {
  read_spef $out/parasitics_$corner.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written without the port drivers, which would otherwise be
# counted into every arc.
set handle [open constraints/$design.func.sdc]
set sdc    [read $handle]
close $handle
set view_sdc $out/view_$corner.sdc
set handle [open $view_sdc w]
puts $handle [regsub -all -line {^set_driving_cell.*$} $sdc ""]
close $handle
read_sdc $view_sdc

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
