# ============================================================================
# bf_capture.sv.sed
# Acceptance state of the capture left without reset
# ============================================================================

0,/ or negedge rst_n/s/ or negedge rst_n//
0,/if (!rst_n)/s/if (!rst_n)/if (1'b0)/
