kind = "block"
kit = "sky130hd"
cells = 30000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "met4"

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
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]
modes = ["shift"]
