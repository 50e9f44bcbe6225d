# ============================================================================
# cyclades_bf.toml
# Sign-off configuration of the beamformer top level
# ============================================================================
include = "signoff/cyclades_bf.limits.toml"
design  = "designs/cyclades_bf.json"
patience = 12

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
lef  = "build/bf_quadrant_eco/bf_quadrant.lef"
gds  = "build/bf_quadrant_eco/final.gds"
lib  = { slow = "build/bf_quadrant_eco/bf_quadrant_ss_100C_1v60.lib", typical = "build/bf_quadrant_eco/bf_quadrant_tt_025C_1v80.lib", fast = "build/bf_quadrant_eco/bf_quadrant_ff_n40C_1v95.lib" }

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
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs.u_setting_link.request", "u_top_regs.u_setting_link.g_replay.replay_acknowledge",
          "u_top_regs.u_command_link.request", "u_top_regs.u_status_link.acknowledge"]
reason = "setting, command and status transfers, ring to core: request, replay acknowledge and status acknowledge are levels of four-phase handshakes, each into a two-flop bf_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs.u_setting_link.acknowledge", "u_top_regs.u_setting_link.g_replay.replay_request",
          "u_top_regs.u_setting_link.all_seen", "u_top_regs.u_command_link.acknowledge",
          "u_top_regs.u_status_link.request", "u_core_regs.table_write_pending"]
reason = "setting, command and status transfers, core to ring: acknowledges, replay request, status request and the all-seen and table-pending flags are levels held for many ring cycles, each into a two-flop bf_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock"]
to     = ["u_top_regs.u_pll_lock_sync.stage"]
reason = "the PLL's lock flag is asynchronous to the ring clock and is read on the ring through a two-flop bf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.u_setting_link.payload_index", "u_top_regs.u_setting_link.payload_data",
          "u_top_regs.u_command_link.payload_index", "u_top_regs.u_command_link.payload_data"]
to     = ["u_top_regs.u_setting_link.core_index", "u_top_regs.u_setting_link.core_data",
          "u_top_regs.u_command_link.core_index", "u_top_regs.u_command_link.core_data"]
reason = "setting and command payloads, loaded only while request and synchronised acknowledge are low and held while the request is up; the core captures them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.u_status_link.payload"]
to     = ["u_top_regs.u_status_link.ring_value"]
reason = "status snapshot, loaded by the core only while request and synchronised acknowledge are low and held while the request is up; the ring captures it only on the synchronised request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.stage", "u_clock_reset.u_both_reset_sync.stage", "u_clock_reset.u_table_reset_sync.stage"]
modes  = ["func"]
reason = "the core reset pin asserts the core reset, the both-reset and the table reset asynchronously, and two-flop bf_reset_sync chains on the core and ring clocks time their release"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clock_reset.u_ring_reset_sync.stage", "u_clock_reset.u_both_reset_sync.stage", "u_clock_reset.u_table_reset_sync.stage"]
modes  = ["func"]
reason = "the ring reset pin asserts the ring reset, the both-reset and the table reset asynchronously, and two-flop bf_reset_sync chains on the ring and core clocks time their release"

[[crossing]]
scheme = "reset"
from   = ["u_pll.lock"]
to     = ["u_clock_reset.u_core_reset_sync.stage"]
modes  = ["func"]
reason = "loss of lock asserts the core reset asynchronously through the lock term, and the core's two-flop bf_reset_sync times its release"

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
# SRAM pins
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_*u_macro/addr0*", "u_*u_macro/addr1*", "u_*u_macro/wmask0*", "u_*u_macro/din0*",
          "u_*u_macro/csb0", "u_*u_macro/csb1", "u_*u_macro/web0"]
reason = "the SRAM views limit the slew of every input but the clocks to 0.04 ns, the end of their characterised range, which no kit cell can drive; the SDCs hold the whole design, these pins with it, to 0.5 ns, and each pin has a buffer of its own beside it"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload's sustained traffic, without the table loads before it. The
# chip feeds VPWR and VGND at every met4 strap end on both long edges, and
# the PLL supplies at their west-edge pins. The points below are generated
# by flow/cyclades_bf/power_sources.tcl; run it again after a grid change.
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
sources.VPWR = [
  ["met4", 22.750, 1.000],
  ["met4", 22.750, 1069.000],
  ["met4", 152.760, 1.000],
  ["met4", 152.760, 1069.000],
  ["met4", 252.760, 1.000],
  ["met4", 252.760, 1069.000],
  ["met4", 352.760, 1.000],
  ["met4", 352.760, 1069.000],
  ["met4", 452.760, 1.000],
  ["met4", 452.760, 1069.000],
  ["met4", 552.760, 1.000],
  ["met4", 552.760, 1069.000],
  ["met4", 652.760, 1.000],
  ["met4", 652.760, 1069.000],
  ["met4", 752.760, 1.000],
  ["met4", 752.760, 1069.000],
  ["met4", 852.760, 1.000],
  ["met4", 852.760, 1069.000],
  ["met4", 948.405, 1.000],
  ["met4", 948.405, 1069.000],
  ["met4", 1052.760, 1.000],
  ["met4", 1052.760, 1069.000],
  ["met4", 1082.215, 1.000],
  ["met4", 1082.215, 1069.000],
  ["met4", 1152.760, 1.000],
  ["met4", 1152.760, 1069.000],
  ["met4", 1252.760, 1.000],
  ["met4", 1252.760, 1069.000],
  ["met4", 1352.760, 1.000],
  ["met4", 1352.760, 1069.000],
  ["met4", 1452.760, 1.000],
  ["met4", 1452.760, 1069.000],
  ["met4", 1488.445, 1.000],
  ["met4", 1488.445, 1069.000],
  ["met4", 1552.760, 1.000],
  ["met4", 1552.760, 1069.000],
  ["met4", 1652.760, 1.000],
  ["met4", 1652.760, 1069.000],
  ["met4", 1752.760, 1.000],
  ["met4", 1752.760, 1069.000],
  ["met4", 1852.760, 1.000],
  ["met4", 1852.760, 1069.000],
  ["met4", 1952.760, 1.000],
  ["met4", 1952.760, 1069.000],
  ["met4", 2052.760, 1.000],
  ["met4", 2052.760, 1069.000],
  ["met4", 2132.115, 1.000],
  ["met4", 2132.115, 1069.000],
  ["met4", 2231.805, 1.000],
  ["met4", 2231.805, 1069.000],
  ["met4", 2352.760, 1.000],
  ["met4", 2352.760, 1069.000],
  ["met4", 2452.760, 1.000],
  ["met4", 2452.760, 1069.000],
  ["met4", 2552.760, 1.000],
  ["met4", 2552.760, 1069.000],
  ["met4", 2652.760, 1.000],
  ["met4", 2652.760, 1069.000],
  ["met4", 2752.760, 1.000],
  ["met4", 2752.760, 1069.000],
  ["met4", 2852.760, 1.000],
  ["met4", 2852.760, 1069.000],
  ["met4", 2975.165, 1.000],
  ["met4", 2975.165, 1069.000],
  ["met4", 3052.760, 1.000],
  ["met4", 3052.760, 1069.000],
  ["met4", 3152.760, 1.000],
  ["met4", 3152.760, 1069.000],
  ["met4", 3182.015, 1.000],
  ["met4", 3182.015, 1069.000],
  ["met4", 3252.760, 1.000],
  ["met4", 3252.760, 1069.000],
  ["met4", 3352.760, 1.000],
  ["met4", 3352.760, 1069.000],
  ["met4", 3452.760, 1.000],
  ["met4", 3452.760, 1069.000],
  ["met4", 3515.205, 1.000],
  ["met4", 3515.205, 1069.000],
  ["met4", 3652.760, 1.000],
  ["met4", 3652.760, 1069.000],
  ["met4", 3752.760, 1.000],
  ["met4", 3752.760, 1069.000],
  ["met4", 3852.760, 1.000],
  ["met4", 3852.760, 1069.000],
  ["met4", 3952.760, 1.000],
  ["met4", 3952.760, 1069.000],
  ["met4", 4052.760, 1.000],
  ["met4", 4052.760, 1069.000],
  ["met4", 4152.760, 1.000],
  ["met4", 4152.760, 1069.000],
  ["met4", 4254.290, 1.000],
  ["met4", 4254.290, 1069.000],
]
sources.VGND = [
  ["met4", 34.750, 1.000],
  ["met4", 34.750, 1069.000],
  ["met4", 102.760, 1.000],
  ["met4", 102.760, 1069.000],
  ["met4", 202.760, 1.000],
  ["met4", 202.760, 1069.000],
  ["met4", 302.760, 1.000],
  ["met4", 302.760, 1069.000],
  ["met4", 402.760, 1.000],
  ["met4", 402.760, 1069.000],
  ["met4", 502.760, 1.000],
  ["met4", 502.760, 1069.000],
  ["met4", 602.760, 1.000],
  ["met4", 602.760, 1069.000],
  ["met4", 702.760, 1.000],
  ["met4", 702.760, 1069.000],
  ["met4", 802.760, 1.000],
  ["met4", 802.760, 1069.000],
  ["met4", 902.760, 1.000],
  ["met4", 902.760, 1069.000],
  ["met4", 978.535, 1.000],
  ["met4", 978.535, 1069.000],
  ["met4", 1097.165, 1.000],
  ["met4", 1097.165, 1069.000],
  ["met4", 1202.760, 1.000],
  ["met4", 1202.760, 1069.000],
  ["met4", 1302.760, 1.000],
  ["met4", 1302.760, 1069.000],
  ["met4", 1402.760, 1.000],
  ["met4", 1402.760, 1069.000],
  ["met4", 1518.575, 1.000],
  ["met4", 1518.575, 1069.000],
  ["met4", 1602.760, 1.000],
  ["met4", 1602.760, 1069.000],
  ["met4", 1702.760, 1.000],
  ["met4", 1702.760, 1069.000],
  ["met4", 1802.760, 1.000],
  ["met4", 1802.760, 1069.000],
  ["met4", 1902.760, 1.000],
  ["met4", 1902.760, 1069.000],
  ["met4", 2002.760, 1.000],
  ["met4", 2002.760, 1069.000],
  ["met4", 2102.760, 1.000],
  ["met4", 2102.760, 1069.000],
  ["met4", 2147.065, 1.000],
  ["met4", 2147.065, 1069.000],
  ["met4", 2202.760, 1.000],
  ["met4", 2202.760, 1069.000],
  ["met4", 2261.935, 1.000],
  ["met4", 2261.935, 1069.000],
  ["met4", 2302.760, 1.000],
  ["met4", 2302.760, 1069.000],
  ["met4", 2402.760, 1.000],
  ["met4", 2402.760, 1069.000],
  ["met4", 2502.760, 1.000],
  ["met4", 2502.760, 1069.000],
  ["met4", 2602.760, 1.000],
  ["met4", 2602.760, 1069.000],
  ["met4", 2702.760, 1.000],
  ["met4", 2702.760, 1069.000],
  ["met4", 2802.760, 1.000],
  ["met4", 2802.760, 1069.000],
  ["met4", 2902.760, 1.000],
  ["met4", 2902.760, 1069.000],
  ["met4", 3005.295, 1.000],
  ["met4", 3005.295, 1069.000],
  ["met4", 3102.760, 1.000],
  ["met4", 3102.760, 1069.000],
  ["met4", 3196.965, 1.000],
  ["met4", 3196.965, 1069.000],
  ["met4", 3302.760, 1.000],
  ["met4", 3302.760, 1069.000],
  ["met4", 3402.760, 1.000],
  ["met4", 3402.760, 1069.000],
  ["met4", 3545.335, 1.000],
  ["met4", 3545.335, 1069.000],
  ["met4", 3602.760, 1.000],
  ["met4", 3602.760, 1069.000],
  ["met4", 3702.760, 1.000],
  ["met4", 3702.760, 1069.000],
  ["met4", 3802.760, 1.000],
  ["met4", 3802.760, 1069.000],
  ["met4", 3902.760, 1.000],
  ["met4", 3902.760, 1069.000],
  ["met4", 4002.760, 1.000],
  ["met4", 4002.760, 1069.000],
  ["met4", 4102.760, 1.000],
  ["met4", 4102.760, 1069.000],
  ["met4", 4202.760, 1.000],
  ["met4", 4202.760, 1069.000],
  ["met4", 4266.290, 1.000],
  ["met4", 4266.290, 1069.000],
]
sources.VDDA = [["met4", 1.000, 393.800]]
sources.VSSA = [["met4", 1.000, 473.800]]
