# ============================================================================
# cyclades_bf.v.sed
# Delay cell put ahead of the conv_clk port, whether the port's driver
# connects to it by name or through an assign (the fourth rebuild's netlist)
# ============================================================================

/^ *output conv_clk;/a\
 wire conv_clk_ahead;\
 sky130_fd_sc_hd__clkdlybuf4s50_1 conv_clk_delay (.A(conv_clk_ahead), .X(conv_clk));
s/\.X(conv_clk))/.X(conv_clk_ahead))/
s/\.X(conv_clk)$/.X(conv_clk_ahead)/
s/^\( *\)assign conv_clk = /\1assign conv_clk_ahead = /
