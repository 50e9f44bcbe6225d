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
