# ============================================================================
# abstract.tcl
# Abstract of a hardened block for the level above
# ============================================================================

set design $::env(DESIGN)
set out    $::env(OUT)
set stage  $::env(STAGE)
source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_db  $out/$stage.odb

# Every layer the block routes on is blocked over its whole area, so the top
# reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
