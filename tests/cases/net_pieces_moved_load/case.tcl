# ============================================================================
# case.tcl
# Bad input for the ECO stage's connectivity test (flow/net_pieces.tcl):
# on the ECO's routed database, each trunk net must read as one piece, and
# then as more than one after a load of it moves 40 um away from its wire,
# or after its wire is taken off.
# ============================================================================
read_db $::env(ODB)
source flow/net_pieces.tcl
set block  [ord::get_db_block]
set failed 0
set trunks 0
# The trunk nets are those with a non-default rule or, where the ECO kept an
# antenna round (it takes the rule off before the rounds), those named as
# the tree stage names the trunk, spine and forwarded-clock nets.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
set trunk_pattern {^(clock_(trunk_\d+|centre|west_\w+|east_\w+|forward|tap_conv|tap_modem)|ring_trunk_\d+)_net$}
foreach net [$block getNets] {
  if {$ruled ? [$net getNonDefaultRule] eq "NULL" : ![regexp $trunk_pattern [$net getName]]} {
    continue
  }
  incr trunks
  set pieces [net_pieces $net]
  if {$pieces != 1} {
    puts "FAIL [$net getName]: $pieces pieces as routed"
    incr failed
  }
}
if {!$trunks} {
  puts "FAIL no trunk net in $::env(ODB)"
  exit 1
}
set net  [$block findNet clock_west_1_net]
set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
lassign [$load getLocation] x y
$load setLocation [expr {$x + 40 * [$block getDbUnitsPerMicron]}] $y
set moved [net_pieces $net]
puts "clock_west_1_net with [$load getName] moved 40 um: $moved pieces"
if {$moved < 2} {
  incr failed
}
$load setLocation $x $y
set net [$block findNet clock_trunk_0_net]
odb::dbWire_destroy [$net getWire]
set bare [net_pieces $net]
puts "clock_trunk_0_net without its wire: $bare pieces"
if {$bare < 2} {
  incr failed
}
puts "$trunks trunk nets one piece each as routed"
puts [expr {$failed ? "FAIL net_pieces" : "PASS net_pieces"}]
exit [expr {$failed ? 1 : 0}]
