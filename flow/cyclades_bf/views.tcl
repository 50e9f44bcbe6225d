# ============================================================================
# views.tcl
# Macro and block views of the top level
# ============================================================================

set sram_views build/kit
set quad_views build/bf_quadrant
set srams      {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# SRAMs have a typical view only; the quadrant and the PLL have one per corner.
set macro_lefs      [concat [lmap name $srams {string cat $sram_views/$name.lef}] \
                            $quad_views/bf_quadrant.lef views/bf_pll.lef]
set macro_libs      [lmap name $srams {string cat $sram_views/${name}_TT_1p8V_25C.lib}]
set block_libs_slow [list $quad_views/bf_quadrant_ss_100C_1v60.lib views/bf_pll_ss.lib]
set block_libs_fast [list $quad_views/bf_quadrant_ff_n40C_1v95.lib views/bf_pll_ff.lib]
