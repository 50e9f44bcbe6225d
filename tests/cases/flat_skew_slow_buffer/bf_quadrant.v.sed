# ============================================================================
# bf_quadrant.v.sed
# First leaf buffer of each clock tree made a delay cell
# ============================================================================

s/sky130_fd_sc_hd__clkbuf_[0-9]* clkbuf_leaf_0_/sky130_fd_sc_hd__dlygate4sd3_1 clkbuf_leaf_0_/
