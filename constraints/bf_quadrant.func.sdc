# ============================================================================
# bf_quadrant.func.sdc
# Functional mode of the quadrant partition
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation: test multiplexers on their functional inputs and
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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each budget is the top's budget at its own pins plus the top's wiring to
# this pin, at the slow corner and about 0.45 ns/mm of buffered wire:
#   elem_data   input    5.0   4.4 at the top's pins, 50 um and a port buffer
#   elem_slot,  input    5.5   4.4 at the top's pin at x 2,174 um, up to
#   elem_valid                 1,643 um and a port buffer
#   wgt_*       input    5.5   engine register, up to 3.6 mm along the band
#   rst_n       input    5.5   top synchroniser at the west end, up to 4 mm
#   ring_rst_n  input   17.0   as ring_in_*
#   both_rst_n  input   17.0   as ring_in_*
#   part_*      output   6.0   crossbar register at the band centre, 1.8 mm
#   ring_in_*   input   17.0   16 ns at the top's pins and 1 ns of margin
#   ring_out_*  output  24.0   16 ns at the top's pins and 1 ns of margin;
#                              with ring_in_* it leaves 1.3 ns for the hop
#                              between neighbouring nodes in one period
#   scan_*[0]   both     5.5   3.0 at the top's west pins, up to 4 mm
#   scan_in[1]  input   18.0   16 ns at the top's west pins, up to 4 mm
#   scan_out[1] output  24.0   as ring_out_*

# ----------------------------------------------------------------------------
# Element bus
# ----------------------------------------------------------------------------
# The data pins of the die lie straight below their quadrant pins. The slot
# and valid pins are single die pins at x 2,174 um shared by all four
# quadrants, up to 1,643 um of wire from a quadrant's pin (elem_valid to
# u_quad0): 4.4 + 0.45 x 1.643 + 0.15 + 0.2 = 5.49 ns. Their earliest
# arrival stays at 0 ns: the nearest copy (u_quad2, 505 um) gains about
# 0.1 ns of wire at the fast corner, less than conv_clk's 0.2 ns tolerance.
set_input_delay {*}$core -max 5.0 [get_ports {elem_data[*]}]
set_input_delay {*}$core -max 5.5 [get_ports {elem_valid elem_slot}]
set_input_delay {*}$core -min 0.0 [get_ports {elem_data[*] elem_valid elem_slot}]

# ----------------------------------------------------------------------------
# Weight bus
# ----------------------------------------------------------------------------
set_input_delay {*}$core -max 5.5 [get_ports {wgt_valid wgt_beam wgt_elem[*] wgt_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {wgt_valid wgt_beam wgt_elem[*] wgt_data[*]}]

# ----------------------------------------------------------------------------
# Partial bus
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 6.0 [get_ports {part_data[*] part_valid part_beam part_slot}]
set_output_delay {*}$core -min 0.0 [get_ports {part_data[*] part_valid part_beam part_slot}]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 17.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 24.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_data[*] ring_out_frame}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core -max 5.5  [get_ports rst_n]
set_input_delay {*}$core -min 0.0  [get_ports rst_n]
set_input_delay {*}$ring -max 17.0 [get_ports {ring_rst_n both_rst_n}]
set_input_delay {*}$ring -min 0.0  [get_ports {ring_rst_n both_rst_n}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 5.5  [get_ports {scan_in[0]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 5.5  [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[0]}]
set_input_delay  {*}$ring -max 18.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 24.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0  [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Quadrant number
# ----------------------------------------------------------------------------
# quad_id is tied at the top and has no launching clock. A bound of one core
# period keeps its decoders timed in both domains; hold has no meaning for it.
set_max_delay 11.111 -from [get_ports {quad_id[*]}]
set_false_path -hold -from [get_ports {quad_id[*]}]

# ----------------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------------
# Request and replay acknowledge enter two-flop synchronisers. The bound of
# one core period keeps the foreign level's arrival predictable; the clocks
# are asynchronous, so hold is not checked.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] \
  -to [get_pins {u_regs/u_mute_link/u_request_sync/stage*/D u_regs/u_mute_link/g_replay.u_replay_acknowledge_sync/stage*/D}]
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins {u_regs/u_mute_link/u_request_sync/stage*/D u_regs/u_mute_link/g_replay.u_replay_acknowledge_sync/stage*/D}]

# The mute payload is held while the request is up and is taken two core
# cycles after the request is seen, so one core period bounds it safely.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] \
  -to [get_pins {u_regs/u_mute_link/core_data*/D}]
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_pins {u_regs/u_mute_link/core_data*/D}]

# ----------------------------------------------------------------------------
# Core to ring crossings
# ----------------------------------------------------------------------------
# Acknowledge and replay request enter two-flop synchronisers on the ring
# clock, bounded like the other direction.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins {u_regs/u_mute_link/u_acknowledge_sync/stage*/D u_regs/u_mute_link/g_replay.u_replay_request_sync/stage*/D}]
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins {u_regs/u_mute_link/u_acknowledge_sync/stage*/D u_regs/u_mute_link/g_replay.u_replay_request_sync/stage*/D}]
