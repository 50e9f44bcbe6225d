# ============================================================================
# edit.tcl
# VDDA strap cut short of the PLL's pin
# ============================================================================

set net   [[ord::get_db_block] findNet VDDA]
set wire  [lindex [$net getSWires] 0]
set strap [lindex [$wire getWires] 0]
set layer [$strap getTechLayer]
set box   [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
odb::dbSBox_destroy $strap
odb::dbSBox_create $wire $layer [lindex $box 0] [lindex $box 1] 12000 [lindex $box 3] STRIPE
