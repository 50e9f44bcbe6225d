# ============================================================================
# eco.tcl
# Timing repair on the routed top
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
set stage  6_2_eco
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl

read_db $out/6_route.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/$design/ports.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $report

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_$corner.spef
}

# ----------------------------------------------------------------------------
# PLL reference
# ----------------------------------------------------------------------------
# The reference's pin lies level with the PLL's own, 20 um away across the
# keep-out, in a corridor of the PLL zone's obstruction. Its global route
# took it out of the zone (a met2 run along the west edge through the
# obstruction in the third rebuild), and the antenna repair then hung 21
# diodes on it. Even a straight met3 wire breaks the side-area rule at the
# PLL's gate (ratio 541 against 400 for 20.8 um), so the ECO draws it on
# met2, which joins the gate only through the via2 cuts at its ends, with
# met3 only over the two pins. It is drawn before the router's incremental
# mode opens, so that neither router takes it up.
proc straight_reference {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set net   [$block findNet ref_clk]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set port [[lindex [[$block findBTerm ref_clk] getBPins] 0] getBBox]
  set pll  [[[$block findInst u_pll] findITerm ref_clk] getBBox]
  set dbu  [$block getDbUnitsPerMicron]
  set y    [expr {([$pll yMin] + [$pll yMax]) / 2}]
  set x0   [expr {([$port xMin] + [$port xMax]) / 2}]
  set x1   [expr {[$port xMax] + round(0.2 * $dbu)}]
  set x2   [expr {[$pll xMin] - round(0.8 * $dbu)}]
  set x3   [expr {([$pll xMin] + [$pll xMax]) / 2}]
  set via  [$tech findVia M2M3_PR]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer met3] ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder addTechVia $via
  $encoder addPoint $x2 $y
  $encoder addTechVia $via
  $encoder addPoint $x3 $y
  $encoder end
  puts "eco: ref_clk drawn on met2 at y [ord::dbu_to_microns $y] um, met3 over its two pins"
}
straight_reference

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells and connections are recorded before the repair, so that only the
# nets of new, resized or moved cells and of swapped pins lose their wires.
set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# The router's incremental mode must be open while cells change, since it
# follows every change to the nets. Setup is repaired by sizing and pin
# swaps only: new buffers make the resizer build trees from the saved
# global routes, which stops with RSZ-0074 on a routed database.
global_route -start_incremental
source flow/$design/eco_clock.tcl

# The core clock mux beside the trunk's first buffer. In the fourth rebuild
# placement left the mux south of the PLL zone (y 340 um) and the tree stage
# put the trunk's first buffer north of it (y 525 um), so that the mux drove
# 141 fF around the zone with 1.13 ns of slew, and every core register came
# about 1 ns later than the tree stage had estimated. The mux moves to the
# row of that buffer, just west of it, and is legalised with the ECO's cells.
set core_mux    [$block findInst {u_clock_reset\/u_core_clock_mux\/u_cell}]
set trunk_first [$block findInst clock_trunk_0]
lassign [$trunk_first getLocation] first_x first_y
$core_mux setLocation [expr {$first_x - [[$core_mux getMaster] getWidth]}] $first_y
$core_mux setPlacementStatus PLACED
puts "eco: core clock mux moved beside clock_trunk_0 at y [ord::dbu_to_microns $first_y] um"
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
# Hold repair may buffer the input nets of the pin buffers, which it
# refuses at a do-not-touch load (RSZ-3006): the mark is lifted around it.
foreach inst [$block getInsts] {
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Cells that were there before stay where they are, and only new, resized
# and moved ones are legalised.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}

# As in global routing, a new buffer over an SRAM's top edge reaches the
# band's rows only by moving past the macro.
# New, resized and moved cells keep a site clear on either side: abutted,
# one left a neighbour's RESET_B pin without an access point for the
# detailed router (DRT-1231, fourth rebuild).
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {300 600}
set_placement_padding -global -left 0 -right 0
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
# The nets of new, resized and moved cells, and of every cell that stands
# within a site row of one of them: with only the first, the detailed router
# of the fourth rebuild stopped on a neighbour's untouched pin
# (DRT-1231, no access point for a register's RESET_B).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched [$inst getBBox]
    puts "eco: touched [$inst getName] ([[$inst getMaster] getName]) at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
  }
}
set reach_x [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set reach_y [expr {round(2.8 * [$block getDbUnitsPerMicron])}]
set neighbours 0
foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set near 0
  foreach other $touched {
    if {[$box xMax] >= [$other xMin] - $reach_x && [$box xMin] <= [$other xMax] + $reach_x &&
        [$box yMax] >= [$other yMin] - $reach_y && [$box yMin] <= [$other yMax] + $reach_y} {
      set near 1
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco: [llength $touched] cells new, resized or moved, [expr {$neighbours - [llength $touched]}] beside them"
# The trunk nets with the double-width rule are routed again from the start
# as well. Left in place, the incremental detailed route of the third
# rebuild cut each of the eight into two to four pieces (clock_centre_net
# went from 1,808 to 1,188 um of wire), without a marker, which left them
# open in the sign-off's routing and LVS checks.
# They are routed again at the default width and spacing: with their rule,
# the router's first iteration in the fourth rebuild ripped up a reset net
# beside the ring spine's new route and found no access point on one of its
# registers (DRT-1231), in four attempts.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set changed [$net getName] $net
    $net setNonDefaultRule NULL
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets rerouted"

# Wire length of every net that keeps its wires, to show any that the
# detailed router shortens.
# Keyed by the net's handle, since net names may hold characters that a
# Tcl list does not keep.
proc wire_lengths {block skip} {
  set lengths [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $skip [$net getName]] && [$net getWire] ne "NULL"} {
      dict set lengths $net [[$net getWire] getLength]
    }
  }
  return $lengths
}
set kept_lengths [wire_lengths $block $changed]
global_route -end_incremental -congestion_report_file $report/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# As in the routing stage, the router stops after 24 iterations: at two
# markers left, each further iteration took a minute on the fourth rebuild.
# The router may stop on an untouched pin without an access point
# (DRT-1231), as it did three times on one register's RESET_B in the fourth
# rebuild, with no new or moved cell near it. Then, as the kit's notes
# advise, the wires of every net within 10 um of that pin's cell are taken
# up too and the router runs again, five times at most. The pin is read
# from the stage's log, since the error carries only its number.
proc eco_route {args} {
  global out
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    set handle [open $out/logs/eco.log]
    set log    [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    set pin  [lindex $pins end]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst [string map {{\[} {[} {\]} {]}} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "eco: $message on $pin, whose cell is not found"
    }
    set box   [$inst getBBox]
    set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set taken 0
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
          [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr taken
        }
      }
    }
    puts "eco: routing attempt $attempt stopped at $pin; $taken nets around it taken up"
  }
  error "eco: detailed routing stopped five times on pins without access"
}
# Access points for every pin first: in its incremental mode the router
# computes them only for the pins of the nets it is given, and stopped with
# DRT-1231 when its first iteration ripped up another net.
pin_access
eco_route -output_drc $report/eco_drc.rpt -verbose 1 -droute_end_iter 24
write_db $out/6_2_eco_timing.odb

set shortened 0
dict for {net length} [wire_lengths $block $changed] {
  if {[dict exists $kept_lengths $net] && $length < 0.99 * [dict get $kept_lengths $net]} {
    puts "eco: net [$net getName] kept its wires, but they shrank from [dict get $kept_lengths $net] to $length"
    incr shortened
  }
}
puts "eco: $shortened nets that kept their wires shrank by more than 1%"

proc markers {file} {
  set handle [open $file]
  set count  [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $count
}
set base_markers [markers $report/eco_drc.rpt]
puts "eco: $base_markers markers after detailed routing"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Routed wires break the antenna rules on far more nets than the global
# routes showed, and the trunk nets routed again above bring their own.
# They get diodes and are routed again, as in the routing stage, for up to
# three rounds. A round is kept only while it lowers the sum of routing
# markers and nets over the antenna ratio: in the third rebuild one round
# took the markers from 2 to 64, and in the fourth the routing stage's
# first round cleared 171 nets for one marker. The database of the best
# round is the stage's result.
set found_antennas [check_antennas -report_file $report/antennas_eco_0.txt]
set best_score     [expr {$base_markers + $found_antennas}]
set best_db        $out/6_2_eco_timing.odb
puts "eco: $found_antennas nets over the antenna ratio before the rounds"
for {set round 1} {$round <= 3 && $found_antennas > 0} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_route_margin -diode_only -allow_congestion
  if {[drop_reference_diodes] > 0} {
    straight_reference
  }
  eco_route -output_drc $report/eco_drc_antennas_$round.rpt -verbose 1 -droute_end_iter 24
  set found_markers  [markers $report/eco_drc_antennas_$round.rpt]
  set found_antennas [check_antennas -report_file $report/antennas_eco_$round.txt]
  puts "eco: antenna round $round left $found_markers markers and $found_antennas nets over the ratio"
  if {$found_markers + $found_antennas >= $best_score} {
    puts "eco: antenna round $round is not kept"
    break
  }
  set best_score [expr {$found_markers + $found_antennas}]
  set best_db    $out/6_2_eco_round_$round.odb
  write_db $best_db
}
puts "eco: result from [file tail $best_db]"
file copy -force $best_db $out/6_2_eco.odb
