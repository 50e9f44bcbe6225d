# ============================================================================
# kit.tcl
# Kit views and cell choices for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set kit_libs     $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

set lib_slow     $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast     $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Enable flops are left out because their scan twin (sedfxtp) costs about
# 0.4 ns at the slow corner; a mux in front of a plain flop is faster.
set dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1
  sky130_fd_sc_hd__edfxbp_1
}

set tie_cell     sky130_fd_sc_hd__conb_1
set buffer_cell  sky130_fd_sc_hd__buf_2
set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set site         unithd
