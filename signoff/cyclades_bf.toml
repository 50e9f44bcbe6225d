# ============================================================================
# cyclades_bf.toml
# Sign-off configuration of the beamformer top level
# ============================================================================
include = "signoff/cyclades_bf.limits.toml"
design  = "designs/cyclades_bf.json"
patience = 4

[files]
synth = "build/cyclades_bf/1_synth.v"
odb   = "build/cyclades_bf/final.odb"
gds   = "build/cyclades_bf/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cyclades_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cyclades_bf.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "bf_quadrant"
lef  = "build/bf_quadrant/bf_quadrant.lef"
gds  = "build/bf_quadrant/final.gds"
lib  = { slow = "build/bf_quadrant/bf_quadrant_ss_100C_1v60.lib", typical = "build/bf_quadrant/bf_quadrant_tt_025C_1v80.lib", fast = "build/bf_quadrant/bf_quadrant_ff_n40C_1v95.lib" }

[[macro]]
name  = "bf_pll"
lef   = "views/bf_pll.lef"
lib   = { slow = "views/bf_pll_ss.lib", typical = "views/bf_pll_tt.lib", fast = "views/bf_pll_ff.lib" }
model = ["tb/bf_pll_model.sv"]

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
# Beyond the locked limits: scan chains in func, every port in shift
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]
modes = ["func"]

[[timing.port]]
name = "elem_*"
input_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "sum_ready"
input_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "sum_*"
output_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 16.0]
modes = ["shift"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload's sustained traffic, without the table loads before it
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
