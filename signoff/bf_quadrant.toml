# ============================================================================
# bf_quadrant.toml
# Sign-off configuration of the quadrant partition
# ============================================================================
include = "signoff/bf_quadrant.limits.toml"
design  = "designs/bf_quadrant.json"

# The layout signed off is the quadrant after its sizing stage
# (flow/bf_quadrant/eco.tcl), which the top's GDS takes in.
[files]
synth = "build/bf_quadrant/1_synth.v"
odb   = "build/bf_quadrant_eco/final.odb"
gds   = "build/bf_quadrant_eco/final.gds"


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
# Bench macros
# ----------------------------------------------------------------------------
# The quadrant is tested inside the top's bench, whose SRAMs and PLL are
# simulated from their own models.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name  = "bf_pll"
model = ["tb/bf_pll_model.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_mute_link.request", "u_regs.u_mute_link.g_replay.replay_acknowledge"]
reason = "mute transfer, ring to core: request and replay acknowledge are levels of the four-phase handshake, each into a two-flop bf_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_mute_link.acknowledge", "u_regs.u_mute_link.g_replay.replay_request"]
reason = "mute transfer, core to ring: acknowledge and replay request are levels of the four-phase handshake, each into a two-flop bf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_mute_link.payload_data"]
to     = ["u_regs.u_mute_link.core_data"]
reason = "mute payload, loaded only while request and synchronised acknowledge are low and held while the request is up; the core captures it only on the synchronised request"

[[crossing]]
scheme = "static"
from   = ["quad_id"]
reason = "quadrant number, tied to a constant at the top and never changed while a clock runs"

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
name = "both_rst_n"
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
name = "both_rst_n"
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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The top feeds the quadrant where its met5 straps cross the quadrant's met4
# straps. The points below are generated by flow/power_sources.tcl; run it
# again after a change to either grid.
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
sources.VPWR = [
  ["met4", 46.000, 8.240],
  ["met4", 46.000, 68.240],
  ["met4", 46.000, 128.240],
  ["met4", 46.000, 188.240],
  ["met4", 86.480, 8.240],
  ["met4", 86.480, 68.240],
  ["met4", 86.480, 128.240],
  ["met4", 86.480, 188.240],
  ["met4", 126.960, 8.240],
  ["met4", 126.960, 68.240],
  ["met4", 126.960, 128.240],
  ["met4", 126.960, 188.240],
  ["met4", 167.440, 8.240],
  ["met4", 167.440, 68.240],
  ["met4", 167.440, 128.240],
  ["met4", 167.440, 188.240],
  ["met4", 207.920, 8.240],
  ["met4", 207.920, 68.240],
  ["met4", 207.920, 128.240],
  ["met4", 207.920, 188.240],
  ["met4", 248.400, 8.240],
  ["met4", 248.400, 68.240],
  ["met4", 248.400, 128.240],
  ["met4", 248.400, 188.240],
  ["met4", 288.880, 8.240],
  ["met4", 288.880, 68.240],
  ["met4", 288.880, 128.240],
  ["met4", 288.880, 188.240],
  ["met4", 329.360, 8.240],
  ["met4", 329.360, 68.240],
  ["met4", 329.360, 128.240],
  ["met4", 329.360, 188.240],
  ["met4", 369.840, 8.240],
  ["met4", 369.840, 68.240],
  ["met4", 369.840, 128.240],
  ["met4", 369.840, 188.240],
  ["met4", 410.320, 8.240],
  ["met4", 410.320, 68.240],
  ["met4", 410.320, 128.240],
  ["met4", 410.320, 188.240],
  ["met4", 450.800, 8.240],
  ["met4", 450.800, 68.240],
  ["met4", 450.800, 128.240],
  ["met4", 450.800, 188.240],
  ["met4", 491.280, 8.240],
  ["met4", 491.280, 68.240],
  ["met4", 491.280, 128.240],
  ["met4", 491.280, 188.240],
  ["met4", 531.760, 8.240],
  ["met4", 531.760, 68.240],
  ["met4", 531.760, 128.240],
  ["met4", 531.760, 188.240],
  ["met4", 572.240, 8.240],
  ["met4", 572.240, 68.240],
  ["met4", 572.240, 128.240],
  ["met4", 572.240, 188.240],
  ["met4", 612.720, 8.240],
  ["met4", 612.720, 68.240],
  ["met4", 612.720, 128.240],
  ["met4", 612.720, 188.240],
  ["met4", 653.200, 8.240],
  ["met4", 653.200, 68.240],
  ["met4", 653.200, 128.240],
  ["met4", 653.200, 188.240],
  ["met4", 693.680, 8.240],
  ["met4", 693.680, 68.240],
  ["met4", 693.680, 128.240],
  ["met4", 693.680, 188.240],
  ["met4", 734.160, 8.240],
  ["met4", 734.160, 68.240],
  ["met4", 734.160, 128.240],
  ["met4", 734.160, 188.240],
  ["met4", 774.640, 8.240],
  ["met4", 774.640, 68.240],
  ["met4", 774.640, 128.240],
  ["met4", 774.640, 188.240],
  ["met4", 815.120, 8.240],
  ["met4", 815.120, 68.240],
  ["met4", 815.120, 128.240],
  ["met4", 815.120, 188.240],
  ["met4", 855.600, 8.240],
  ["met4", 855.600, 68.240],
  ["met4", 855.600, 128.240],
  ["met4", 855.600, 188.240],
  ["met4", 896.080, 8.240],
  ["met4", 896.080, 68.240],
  ["met4", 896.080, 128.240],
  ["met4", 896.080, 188.240],
  ["met4", 936.560, 8.240],
  ["met4", 936.560, 68.240],
  ["met4", 936.560, 128.240],
  ["met4", 936.560, 188.240],
  ["met4", 977.040, 8.240],
  ["met4", 977.040, 68.240],
  ["met4", 977.040, 128.240],
  ["met4", 977.040, 188.240],
]
sources.VGND = [
  ["met4", 25.760, 38.240],
  ["met4", 25.760, 98.240],
  ["met4", 25.760, 158.240],
  ["met4", 25.760, 218.240],
  ["met4", 66.240, 38.240],
  ["met4", 66.240, 98.240],
  ["met4", 66.240, 158.240],
  ["met4", 66.240, 218.240],
  ["met4", 106.720, 38.240],
  ["met4", 106.720, 98.240],
  ["met4", 106.720, 158.240],
  ["met4", 106.720, 218.240],
  ["met4", 147.200, 38.240],
  ["met4", 147.200, 98.240],
  ["met4", 147.200, 158.240],
  ["met4", 147.200, 218.240],
  ["met4", 187.680, 38.240],
  ["met4", 187.680, 98.240],
  ["met4", 187.680, 158.240],
  ["met4", 187.680, 218.240],
  ["met4", 228.160, 38.240],
  ["met4", 228.160, 98.240],
  ["met4", 228.160, 158.240],
  ["met4", 228.160, 218.240],
  ["met4", 268.640, 38.240],
  ["met4", 268.640, 98.240],
  ["met4", 268.640, 158.240],
  ["met4", 268.640, 218.240],
  ["met4", 309.120, 38.240],
  ["met4", 309.120, 98.240],
  ["met4", 309.120, 158.240],
  ["met4", 309.120, 218.240],
  ["met4", 349.600, 38.240],
  ["met4", 349.600, 98.240],
  ["met4", 349.600, 158.240],
  ["met4", 349.600, 218.240],
  ["met4", 390.080, 38.240],
  ["met4", 390.080, 98.240],
  ["met4", 390.080, 158.240],
  ["met4", 390.080, 218.240],
  ["met4", 430.560, 38.240],
  ["met4", 430.560, 98.240],
  ["met4", 430.560, 158.240],
  ["met4", 430.560, 218.240],
  ["met4", 471.040, 38.240],
  ["met4", 471.040, 98.240],
  ["met4", 471.040, 158.240],
  ["met4", 471.040, 218.240],
  ["met4", 511.520, 38.240],
  ["met4", 511.520, 98.240],
  ["met4", 511.520, 158.240],
  ["met4", 511.520, 218.240],
  ["met4", 552.000, 38.240],
  ["met4", 552.000, 98.240],
  ["met4", 552.000, 158.240],
  ["met4", 552.000, 218.240],
  ["met4", 592.480, 38.240],
  ["met4", 592.480, 98.240],
  ["met4", 592.480, 158.240],
  ["met4", 592.480, 218.240],
  ["met4", 632.960, 38.240],
  ["met4", 632.960, 98.240],
  ["met4", 632.960, 158.240],
  ["met4", 632.960, 218.240],
  ["met4", 673.440, 38.240],
  ["met4", 673.440, 98.240],
  ["met4", 673.440, 158.240],
  ["met4", 673.440, 218.240],
  ["met4", 713.920, 38.240],
  ["met4", 713.920, 98.240],
  ["met4", 713.920, 158.240],
  ["met4", 713.920, 218.240],
  ["met4", 754.400, 38.240],
  ["met4", 754.400, 98.240],
  ["met4", 754.400, 158.240],
  ["met4", 754.400, 218.240],
  ["met4", 794.880, 38.240],
  ["met4", 794.880, 98.240],
  ["met4", 794.880, 158.240],
  ["met4", 794.880, 218.240],
  ["met4", 835.360, 38.240],
  ["met4", 835.360, 98.240],
  ["met4", 835.360, 158.240],
  ["met4", 835.360, 218.240],
  ["met4", 875.840, 38.240],
  ["met4", 875.840, 98.240],
  ["met4", 875.840, 158.240],
  ["met4", 875.840, 218.240],
  ["met4", 916.320, 38.240],
  ["met4", 916.320, 98.240],
  ["met4", 916.320, 158.240],
  ["met4", 916.320, 218.240],
  ["met4", 956.800, 38.240],
  ["met4", 956.800, 98.240],
  ["met4", 956.800, 158.240],
  ["met4", 956.800, 218.240],
  ["met4", 997.280, 38.240],
  ["met4", 997.280, 98.240],
  ["met4", 997.280, 158.240],
  ["met4", 997.280, 218.240],
]

