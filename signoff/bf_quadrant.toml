# ============================================================================
# bf_quadrant.toml
# Sign-off configuration of the quadrant partition
# ============================================================================
include = "signoff/bf_quadrant.limits.toml"
design  = "designs/bf_quadrant.json"

[files]
synth = "build/bf_quadrant/1_synth.v"
odb   = "build/bf_quadrant/final.odb"
gds   = "build/bf_quadrant/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bf_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bf_quadrant.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's budgets and the floorplan in the quadrant's SDC
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "elem_*"
input_ns = [0.0, 5.0]
modes = ["func"]

[[timing.port]]
name = "wgt_*"
input_ns = [0.0, 5.5]
modes = ["func"]

[[timing.port]]
name = "part_*"
output_ns = [0.0, 6.0]
modes = ["func"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 17.0]
modes = ["func"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 24.0]
modes = ["func"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.5]
modes = ["func"]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 17.0]
modes = ["func"]

[[timing.port]]
name = "scan_in[0]"
input_ns = [0.0, 5.5]
modes = ["func"]

[[timing.port]]
name = "scan_in[1]"
input_ns = [0.0, 18.0]
modes = ["func"]

[[timing.port]]
name = "scan_out[0]"
output_ns = [0.0, 5.5]
modes = ["func"]

[[timing.port]]
name = "scan_out[1]"
output_ns = [0.0, 24.0]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "elem_*"
input_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "wgt_*"
input_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "part_*"
output_ns = [0.0, 19.0]
modes = ["shift"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 19.0]
modes = ["shift"]
