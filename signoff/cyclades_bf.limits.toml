kind = "block"
kit = "sky130hd"
cells = 51000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
bf_pll = 5.4

[[timing.clock]]
name = "core_clk"
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]
modes = ["func"]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]
modes = ["func"]

[[timing.clock]]
name = "ref_clk"
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]
modes = ["shift"]

[[timing.clock]]
name = "conv_clk"
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]
modes = ["func"]
optional = true

[[timing.clock]]
name = "modem_clk"
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]
modes = ["func"]
optional = true

[[timing.clock]]
name = "conv_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]
modes = ["shift"]
optional = true

[[timing.clock]]
name = "modem_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]
modes = ["shift"]
optional = true

[[timing.port]]
name = "elem_*"
input_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "sum_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
modes = ["shift"]

[[goal]]
figure = "bench_triple_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_sum_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 4579600
