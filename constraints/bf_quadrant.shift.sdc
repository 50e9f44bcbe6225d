# ============================================================================
# bf_quadrant.shift.sdc
# Scan shift mode of the quadrant partition
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
# The top's clock muxes pass the scan clock into both of the quadrant's clock
# ports, so one clock has two sources here.
create_clock -name scan_clk -period 40.0 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 0.35 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift, with the reset bypass selected and every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# 16 ns of the period at the top's west pins and 3 ns for up to 4 mm of the
# top's wiring to this block's north edge.
set_input_delay  {*}$scan -max 19.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 19.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In shift the reset pins reach every flop through the bypass muxes.
set_input_delay {*}$scan -max 19.0 [get_ports {rst_n ring_rst_n both_rst_n}]
set_input_delay {*}$scan -min 0.0  [get_ports {rst_n ring_rst_n both_rst_n}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# Driven and read by the neighbouring levels during shift, budgeted like the
# chains
set_input_delay  {*}$scan -max 19.0 [get_ports {elem_data[*] elem_valid elem_slot wgt_valid wgt_beam wgt_elem[*] wgt_data[*] ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$scan -min 0.0  [get_ports {elem_data[*] elem_valid elem_slot wgt_valid wgt_beam wgt_elem[*] wgt_data[*] ring_in_data[*] ring_in_frame}]
set_output_delay {*}$scan -max 19.0 [get_ports {part_data[*] part_valid part_beam part_slot ring_out_data[*] ring_out_frame}]
set_output_delay {*}$scan -min 0.0  [get_ports {part_data[*] part_valid part_beam part_slot ring_out_data[*] ring_out_frame}]

# ----------------------------------------------------------------------------
# Quadrant number
# ----------------------------------------------------------------------------
# quad_id is tied at the top and has no launching clock. The bound keeps its
# decoders timed; hold has no meaning for it.
set_max_delay 40.0 -from [get_ports {quad_id[*]}]
set_false_path -hold -from [get_ports {quad_id[*]}]
