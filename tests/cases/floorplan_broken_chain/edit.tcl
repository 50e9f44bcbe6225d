# ============================================================================
# edit.tcl
# Core chain cut at one scan input
# ============================================================================

set flop [sta::sta_to_db_inst [get_cells {u_capture/operand_beam*}]]
[$flop findITerm SCD] disconnect
