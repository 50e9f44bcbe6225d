# ============================================================================
# edit.tcl
# PLL lock net run south through the keep-out
# ============================================================================

# The wire leaves the lock pin's corridor on met3 and turns south on met2
# down the east keep-out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set lock  [[$block findInst u_pll] findITerm lock]
set pin   [$lock getBBox]
set pll   [[$block findInst u_pll] getBBox]
set x     [expr {[$pll xMax] + round(10.0 * $dbu)}]
set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$lock getNet]]
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia M2M3_PR]
$encoder addPoint $x [expr {[$pll yMin] - round(30.0 * $dbu)}]
$encoder end
