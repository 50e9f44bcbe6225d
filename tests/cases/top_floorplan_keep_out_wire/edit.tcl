# ============================================================================
# edit.tcl
# Foreign met2 wire across the PLL keep-out
# ============================================================================

# rst_n enters on the west edge above the zone and has no pin on the PLL.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pll   [[$block findInst u_pll] getBBox]
set net   [[$block findBTerm rst_n] getNet]
set x     [expr {[$pll xMax] + round(10.0 * $dbu)}]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x [expr {[$pll yMin] - round(30.0 * $dbu)}]
$encoder addPoint $x [expr {[$pll yMax] + round(30.0 * $dbu)}]
$encoder end
