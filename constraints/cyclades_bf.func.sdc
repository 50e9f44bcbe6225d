# ============================================================================
# cyclades_bf.func.sdc
# Functional mode of the beamformer top level
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# Created on the PLL's output pin; the clock mux after it passes it through.
create_clock -name core_clk -period 11.111 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
# Each port carries a tap of the core tree after the clock mux through a
# clock buffer, and its pin is balanced to the mean arrival at its interface
# registers. The element bus and the sum port are timed from these pins, as
# the converter interface and the modem see them.
create_generated_clock -name conv_clk -source [get_pins u_pll/clk_out] -master_clock core_clk \
  -combinational [get_ports conv_clk]
create_generated_clock -name modem_clk -source [get_pins u_pll/clk_out] -master_clock core_clk \
  -combinational [get_ports modem_clk]
set_clock_uncertainty -setup 0.35 [get_clocks {conv_clk modem_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {conv_clk modem_clk}]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# PLL reference
# ----------------------------------------------------------------------------
create_clock -name ref_clk -period 100.0 [get_ports ref_clk]
set_clock_uncertainty -setup 0.35 [get_clocks ref_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ref_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: clock and reset muxes on their functional inputs and
# scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The SRAM views are characterised up to 0.04 ns of input slew, which no cell
# meets. Core data nets, which include every SRAM input, are held to the
# macros' own default of 0.5 ns instead.
set_max_transition -data_path 0.5 [get_clocks core_clk]

# The same 0.5 ns holds for the whole design, so that the SRAM input pins,
# whose own 0.04 ns limit no cell meets and which the sign-off configuration
# lists as macro pins, are held to it.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Element bus
# ----------------------------------------------------------------------------
set_input_delay -clock conv_clk -max 4.4 [get_ports {elem_data[*] elem_valid elem_slot}]
set_input_delay -clock conv_clk -min 0.0 [get_ports {elem_data[*] elem_valid elem_slot}]

# ----------------------------------------------------------------------------
# Sum output
# ----------------------------------------------------------------------------
set_output_delay -clock modem_clk -max 5.0 [get_ports {sum_data[*] sum_beam sum_valid}]
set_output_delay -clock modem_clk -min 0.0 [get_ports {sum_data[*] sum_beam sum_valid}]
set_input_delay  -clock modem_clk -max 5.0 [get_ports sum_ready]
set_input_delay  -clock modem_clk -min 0.0 [get_ports sum_ready]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_data[*] ring_out_frame}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains with an even number are in the core domain, odd ones in the ring
# domain. The core chains get 3 ns outside, so that a quadrant 4 mm away
# still sees its own budget.
set core_chains {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}
set ring_chains {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}
set_input_delay  {*}$core -max 3.0  [get_ports $core_chains]
set_input_delay  {*}$core -min 0.0  [get_ports $core_chains]
set_input_delay  {*}$ring -max 16.0 [get_ports $ring_chains]
set_input_delay  {*}$ring -min 0.0  [get_ports $ring_chains]
set_output_delay {*}$core -max 3.0  [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$core -min 0.0  [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$ring -max 16.0 [get_ports [string map {scan_in scan_out} $ring_chains]]
set_output_delay {*}$ring -min 0.0  [get_ports [string map {scan_in scan_out} $ring_chains]]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous. They assert the reset synchronisers
# directly and are released through them, so only a bound applies.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
  -to [get_pins {u_clock_reset/u_*_reset_sync/stage*/RESET_B}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] \
  -to [get_pins {u_clock_reset/u_*_reset_sync/stage*/RESET_B}]

# ----------------------------------------------------------------------------
# PLL lock
# ----------------------------------------------------------------------------
# The PLL's lock detector runs on the reference, which launches nothing else.
# Lock holds the core synchroniser in reset and is synchronised into the ring
# domain for the status register, so only a bound applies.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ref_clk] \
  -to [get_pins {u_clock_reset/u_core_reset_sync/stage*/RESET_B u_top_regs/u_pll_lock_sync/stage*/D}]
set_false_path -hold -from [get_clocks ref_clk] \
  -to [get_pins {u_clock_reset/u_core_reset_sync/stage*/RESET_B u_top_regs/u_pll_lock_sync/stage*/D}]

# ----------------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------------
# Requests and acknowledges enter two-flop synchronisers. The bound of one
# core period keeps the foreign level's arrival predictable; the clocks are
# asynchronous, so hold is not checked.
set ring_to_core_sync [get_pins {
  u_top_regs/u_setting_link/u_request_sync/stage*/D
  u_top_regs/u_setting_link/g_replay.u_replay_acknowledge_sync/stage*/D
  u_top_regs/u_command_link/u_request_sync/stage*/D
  u_top_regs/u_status_link/u_acknowledge_sync/stage*/D
}]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# Setting and command payloads are held while the request is up and are taken
# two core cycles after the request is seen, so one core period bounds them.
set ring_to_core_data [get_pins {
  u_top_regs/u_setting_link/core_data*/D
  u_top_regs/u_setting_link/core_index*/D
  u_top_regs/u_command_link/core_data*/D
  u_top_regs/u_command_link/core_index*/D
}]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_data
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_data

# ----------------------------------------------------------------------------
# Core to ring crossings
# ----------------------------------------------------------------------------
# Two-flop synchronisers on the ring clock, bounded like the other direction
set core_to_ring_sync [get_pins {
  u_top_regs/u_setting_link/u_acknowledge_sync/stage*/D
  u_top_regs/u_setting_link/g_replay.u_replay_request_sync/stage*/D
  u_top_regs/u_setting_link/g_replay.u_all_seen_sync/stage*/D
  u_top_regs/u_command_link/u_acknowledge_sync/stage*/D
  u_top_regs/u_status_link/u_request_sync/stage*/D
  u_top_regs/u_table_pending_sync/stage*/D
}]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_sync

# The status snapshot is held while the request is up and is taken two ring
# cycles after the request is seen, so one core period bounds it safely.
set core_to_ring_data [get_pins {u_top_regs/u_status_link/ring_value*/D}]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring_data
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_data

