# ============================================================================
# eco_slew.tcl
# Last slew repair of the routed top, by sizing drivers in place
# ============================================================================
#
# The final ECO stage (flow/cyclades_bf/eco_final.tcl) repairs slew on the
# extraction of the database before its full route, then routes every net
# again and adds its antenna rounds' diodes, which can take a net over the
# 0.5 ns limit at ss that its extraction read under it.
# This stage reads the last routed database (after the marker stage) on its
# own extraction and mends each signal net over the aim at its driver, by a
# larger size of the same cell in the free sites nearest its place: in its
# own row or the next row up or down, at most 5 um along, off every hard
# blockage. No other cell moves, so only the nets of the sized cells are
# routed again, from their guides, on the routed database.
# A size is kept only where the net then reads under the aim, the nets that
# feed the cell (whose load grows) stay under the aim or under their slew
# before, and worst setup at ss and hold at ff stay at or above the lower
# of their values before and their floors. The route is kept only with no
# marker, no more nets over the antenna ratio than before and every trunk
# net and the PLL reference in one piece; otherwise the database is written
# unchanged. Nets left over the limit are listed in the log.

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl
source flow/net_pieces.tcl

set in_db $out/6_4_eco_markers.odb
read_db $in_db
source flow/platform.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/$design/ports.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_thread_count $::env(THREADS)
file mkdir $report
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slew_aim          [expr {$data_slew_limit * 0.98}]
set slew_setup_floor  0.0
set slew_hold_floor   0.03

# ----------------------------------------------------------------------------
# Extraction and slew, as in the final ECO stage
# ----------------------------------------------------------------------------
proc extract_and_read {db tag} {
  global out report
  set prefix $report/eco_slew_$tag
  set ::env(ODB)    $db
  set ::env(PREFIX) $prefix
  if {[catch {exec openroad -no_init -no_splash -exit flow/extract.tcl >& $out/logs/eco_slew_extract_$tag.log} message]} {
    error "eco_slew: extraction of $db failed ($message), see $out/logs/eco_slew_extract_$tag.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  sta::worst_slack -max
}
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    # The SRAMs' address pins are held to their own limit, listed with its
    # reason in the sign-off configuration.
    if {[string match */u_macro/* [get_full_name $pin]]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set port  [get_ports [$bterm getName]]
      set worst [expr {max($worst, [get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    }
  }
  return $worst
}
proc slow_nets {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "ref_clk"} {
      continue
    }
    set worst [load_slew $net]
    if {$worst > $aim} {
      lappend found [list $net $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}
proc list_nets {entries} {
  return [join [lmap entry $entries {format {%s %.3f} [[lindex $entry 0] getName] [lindex $entry 1]}] {, }]
}

extract_and_read $in_db before
set over [slow_nets $slew_aim]
set setup_before [sta::worst_slack -corner slow -max]
set hold_before  [sta::worst_slack -corner fast -min]
set setup_guard  [expr {min($setup_before, $slew_setup_floor)}]
set hold_guard   [expr {min($hold_before, $slew_hold_floor)}]
puts [format "eco_slew: %d signal nets over %.3f ns at ss on the extraction of %s; setup %.3f ns at ss, hold %.3f ns at ff" \
  [llength $over] $slew_aim [file tail $in_db] $setup_before $hold_before]
if {[llength $over]} {
  puts "eco_slew: over the aim: [list_nets $over]"
}
if {![llength $over]} {
  write_db $out/6_5_eco_slew.odb
  puts "eco_slew: database written unchanged"
  exit
}

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------
# Each row's cells as intervals, and the hard blockages
set rows       [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    lappend hard [$macro getBBox]
  }
}
# Whether a cell of the inst's height fits at x0..x1 in the row at y0
proc fits {inst x0 x1 y0} {
  global rows occupied hard
  set y1 [expr {$y0 + [[$inst getBBox] getDY]}]
  set inside 0
  foreach span [expr {[dict exists $rows $y0] ? [dict get $rows $y0] : {}}] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [dict get $occupied $y0] {
    lassign $other ox0 ox1 oinst
    if {$oinst ne $inst && $ox0 < $x1 && $ox1 > $x0} {
      return 0
    }
  }
  foreach area $hard {
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      return 0
    }
  }
  return 1
}
# The free slot for a cell of the given width nearest the inst's own place:
# in its row or the rows above and below, its left edge at most slot_reach
# um from where it is, on the site grid. Returns {x0 y0 orient} or empty.
# A slot in another row takes that row's orientation.
set slot_reach 5.0
proc nearest_slot {inst width} {
  global rows row_orient site_width dbu slot_reach
  set box    [$inst getBBox]
  set height [$box getDY]
  set reach  [expr {int($slot_reach * $dbu / $site_width)}]
  set best   {}
  foreach dy [list 0 $height [expr {-$height}]] {
    set y0 [expr {[$box yMin] + $dy}]
    if {![dict exists $rows $y0]} {
      continue
    }
    for {set step [expr {-$reach}]} {$step <= $reach} {incr step} {
      set x0 [expr {[$box xMin] + $step * $site_width}]
      set distance [expr {abs($step * $site_width) + abs($dy)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      if {[fits $inst $x0 [expr {$x0 + $width}] $y0]} {
        set orient [expr {$dy == 0 ? [$inst getOrient] : [dict get $row_orient $y0]}]
        set best [list $distance $x0 $y0 $orient]
      }
    }
  }
  return [lrange $best 1 end]
}
# The inst's interval moves from its old row to its new place.
proc occupy {inst old_y0} {
  global occupied
  set kept {}
  foreach other [dict get $occupied $old_y0] {
    if {[lindex $other 2] ne $inst} {
      lappend kept $other
    }
  }
  dict set occupied $old_y0 $kept
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc barred {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# Larger sizes of a cell's own kind, smallest first
proc larger_masters {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> family size]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} [$other getName] -> other_family other_size] &&
          $other_family eq $family && $other_size > $size && ![barred [$other getName]]} {
        lappend found [list $other_size [$other getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Sizing in place
# ----------------------------------------------------------------------------
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
set sized {}
set left  {}
foreach entry $over {
  lassign $entry net worst
  set name   [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lappend left "$name [format %.3f $worst] (driven by a port)"
    continue
  }
  set inst [$driver getInst]
  set old  [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    lappend left "$name [format %.3f $worst] (driven by [$inst getName], kept do-not-touch)"
    continue
  }
  set feeds  [input_nets $inst]
  set before [dict create]
  foreach feed $feeds {
    dict set before [$feed getName] [load_slew $feed]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set best     {}
  foreach master [larger_masters $old] {
    set width [[[ord::get_db] findMaster $master] getWidth]
    set slot  [nearest_slot $inst $width]
    if {$slot eq ""} {
      puts "eco_slew: trial [$inst getName] [string range $master 17 end] on $name: no free slot within $slot_reach um"
      continue
    }
    lassign $slot x0 y0 slot_orient
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $slot_orient
    $inst setLocation $x0 $y0
    sta::worst_slack -max
    set now   [load_slew $net]
    set setup [sta::worst_slack -corner slow -max]
    set hold  [sta::worst_slack -corner fast -min]
    set feeds_ok 1
    foreach feed $feeds {
      if {[load_slew $feed] > max($::slew_aim, [dict get $before [$feed getName]])} {
        set feeds_ok 0
      }
    }
    set verdict [expr {$setup < $setup_guard ? "setup" : $hold < $hold_guard ? "hold" : !$feeds_ok ? "feeding net" : ""}]
    puts [format "eco_slew: trial %s %s at %.2f %.2f um on %s: %.3f ns, setup %.3f, hold %.3f%s" [$inst getName] \
      [string range $master 17 end] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $name $now $setup $hold \
      [expr {$verdict eq "" ? "" : ", refused ($verdict)"}]]
    if {$verdict eq "" && ($best eq "" || $now < [lindex $best 4])} {
      set best [list $master $x0 $y0 $slot_orient $now]
    }
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setOrient $orient
    $inst setLocation {*}$location
    sta::worst_slack -max
    if {$best ne "" && [lindex $best 4] <= $slew_aim} {
      break
    }
  }
  if {$best eq "" || [lindex $best 4] >= $worst} {
    lappend left "$name [format %.3f $worst] (driven by [$inst getName], $old: no larger size fits or helps)"
    continue
  }
  lassign $best master x0 y0 slot_orient now
  set old_box [$inst getBBox]
  set old_y0  [$old_box yMin]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $slot_orient
  $inst setLocation $x0 $y0
  sta::worst_slack -max
  occupy $inst $old_y0
  lappend sized $inst
  puts [format "eco_slew: %s %s to %s at %.2f %.2f um (from %.2f %.2f) for %s: %.3f to %.3f ns" [$inst getName] \
    [string range $old 17 end] [string range $master 17 end] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] $name $worst $now]
  if {$now > $slew_aim} {
    lappend left "$name [format %.3f $now] (driven by [$inst getName], sized to [string range $master 17 end])"
  }
}
puts [format "eco_slew: %d drivers sized in place; setup %.3f ns at ss, hold %.3f ns at ff on the extraction" \
  [llength $sized] [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
if {[llength $left]} {
  puts "eco_slew: left over the aim: [join $left {; }]"
}
if {![llength $sized]} {
  write_db $out/6_5_eco_slew.odb
  puts "eco_slew: database written unchanged"
  exit
}
if {[catch {check_placement -verbose} message]} {
  puts "eco_slew: the sized cells fail the placement check ($message); the marker stage's database is written unchanged"
  file copy -force $in_db $out/6_5_eco_slew.odb
  exit
}
puts "eco_slew: placement checked"

# ----------------------------------------------------------------------------
# Route of the sized cells' nets
# ----------------------------------------------------------------------------
proc markers {file} {
  set handle [open $file]
  set count  [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $count
}
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets  {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[regexp {^(clock|ring)_(trunk|east|west|centre|forward|tap_conv|tap_modem|pad_eco)} $name] ||
        $name eq {u_clock_reset\/u_core_clock_mux\/u_cell}} {
      lappend nets $net
    }
  }
  return $nets
}
proc open_trunk_nets {nets} {
  set open {}
  foreach net [concat $nets [list [[ord::get_db_block] findNet ref_clk]]] {
    set pieces [net_pieces $net]
    if {$pieces != 1} {
      lappend open "[$net getName] ($pieces pieces)"
    }
  }
  return $open
}
# The PLL reference as the ECO stages draw it (flow/cyclades_bf/eco.tcl)
proc straight_reference {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set net   [$block findNet ref_clk]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set port [[lindex [[$block findBTerm ref_clk] getBPins] 0] getBBox]
  set pll  [[[$block findInst u_pll] findITerm ref_clk] getBBox]
  set dbu  [$block getDbUnitsPerMicron]
  set y    [expr {([$pll yMin] + [$pll yMax]) / 2}]
  set x0   [expr {([$port xMin] + [$port xMax]) / 2}]
  set x2   [expr {[$pll xMin] - round(0.8 * $dbu)}]
  set x3   [expr {([$pll xMin] + [$pll xMax]) / 2}]
  set via  [$tech findVia M2M3_PR]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer met3] ROUTED
  $encoder addPoint $x0 $y
  $encoder addTechVia $via
  $encoder addPoint $x2 $y
  $encoder addTechVia $via
  $encoder addPoint $x3 $y
  $encoder end
  puts "eco_slew: ref_clk drawn on met2 at y [ord::dbu_to_microns $y] um, met3 over its two pins"
}

set trunk    [trunk_nets]
set antennas [check_antennas -report_file $report/antennas_eco_slew_0.txt]
set taken    [dict create]
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne "ref_clk" && [$net getWire] ne "NULL"} {
      dict set taken [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco_slew: [dict size $taken] nets of the sized cells taken up and routed again"
detailed_route -output_drc $report/eco_slew_drc.rpt -verbose 1 -droute_end_iter 20
straight_reference
set found_markers  [markers $report/eco_slew_drc.rpt]
set found_antennas [check_antennas -report_file $report/antennas_eco_slew_1.txt]
set open_nets      [open_trunk_nets $trunk]
puts "eco_slew: the route left $found_markers markers, $found_antennas nets over the antenna ratio (from $antennas) and [llength $open_nets] open trunk nets"
if {$found_markers > 0 || $found_antennas > $antennas || [llength $open_nets]} {
  puts "eco_slew: the sizing is not kept; the marker stage's database is written unchanged"
  file copy -force $in_db $out/6_5_eco_slew.odb
  exit
}
write_db $out/6_5_eco_slew.odb

# The result on its own extraction, for the record
extract_and_read $out/6_5_eco_slew.odb after
set still [slow_nets $data_slew_limit]
puts [format "eco_slew: %d signal nets over %.3f ns at ss on the extraction of the result; setup %.3f ns at ss, hold %.3f ns at ff" \
  [llength $still] $data_slew_limit [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
if {[llength $still]} {
  puts "eco_slew: still over the limit: [list_nets $still]"
}
