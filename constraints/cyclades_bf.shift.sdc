# ============================================================================
# cyclades_bf.shift.sdc
# Scan shift mode of the beamformer top level
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
# The clock muxes after the PLL and on the ring tree pass it to both trees.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
# The clock mux after the PLL also feeds both forwarded clock ports, so in
# shift they carry the scan clock.
create_generated_clock -name conv_clk -source [get_ports scan_clk] -master_clock scan_clk \
  -combinational [get_ports conv_clk]
create_generated_clock -name modem_clk -source [get_ports scan_clk] -master_clock scan_clk \
  -combinational [get_ports modem_clk]
set_clock_uncertainty -setup 0.35 [get_clocks {conv_clk modem_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {conv_clk modem_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: scan clock through both muxes, reset bypass, every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# As in the functional mode, for the SRAM inputs
set_max_transition -data_path 0.5 [get_clocks scan_clk]

# The same 0.5 ns holds for the whole design, so that the SRAM input pins,
# whose own 0.04 ns limit no cell meets and which the sign-off configuration
# lists as macro pins, are held to it.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set_input_delay  {*}$scan -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# In shift the reset pins reach every flop through the bypass muxes.
set_input_delay {*}$scan -max 16.0 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$scan -min 0.0  [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Element bus
# ----------------------------------------------------------------------------
# Driven and read by the tester during shift and budgeted like the chains,
# from the forwarded clock pin as in the functional mode
set_input_delay -clock conv_clk -max 16.0 [get_ports {elem_data[*] elem_valid elem_slot}]
set_input_delay -clock conv_clk -min 0.0  [get_ports {elem_data[*] elem_valid elem_slot}]

# ----------------------------------------------------------------------------
# Sum port
# ----------------------------------------------------------------------------
set_output_delay -clock modem_clk -max 16.0 [get_ports {sum_data[*] sum_beam sum_valid}]
set_output_delay -clock modem_clk -min 0.0  [get_ports {sum_data[*] sum_beam sum_valid}]
set_input_delay  -clock modem_clk -max 16.0 [get_ports sum_ready]
set_input_delay  -clock modem_clk -min 0.0  [get_ports sum_ready]

# ----------------------------------------------------------------------------
# Register ring ports
# ----------------------------------------------------------------------------
# Driven and read by the tester during shift, budgeted like the chains
set_input_delay  {*}$scan -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$scan -min 0.0  [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$scan -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$scan -min 0.0  [get_ports {ring_out_data[*] ring_out_frame}]

# ----------------------------------------------------------------------------
# PLL lock
# ----------------------------------------------------------------------------
# The reference is held idle during shift, so the PLL stays unlocked and its
# lock output is held low; the core reset's lock term is masked in test mode.
set_case_analysis 0 [get_ports ref_clk]
set_case_analysis 0 [get_pins u_pll/lock]
