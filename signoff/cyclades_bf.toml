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
