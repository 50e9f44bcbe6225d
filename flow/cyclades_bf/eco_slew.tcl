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
# own extraction and mends each signal or clock tree net over the aim at its
# driver, by a larger size of the same cell in the free sites nearest its
# place (a clkbuf_16 takes buf_16, which drives a long wire better): in its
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
#
# Clock tree nets count as well: the sign-off holds every pin to the 0.5 ns
# limit, and on the seventh rebuild two upper nets of clock_tap_4's branch,
# whose leaves the clock balance had given heavier masters and whose antenna
# round had put a diode on each, read 0.610 and 0.518 ns at ss there. The
# trunk nets, which the ECO stage draws whole, are left as they are.
#
# A gate pin over the antenna ratio after the final ECO stage's rounds gets
# the same treatment: its cell takes a larger size of its kind, whose larger
# gate area lowers the ratio, at least 1.2 times the ratio's excess (on the
# seventh rebuild, net26601 at 555 against 400 on the input of a buf_4).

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
proc trunk_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set name [[$driver getInst] getName]
  return [expr {[regexp {^(clock|ring)_(trunk|east|west|centre|forward|tap_conv|tap_modem|pad_eco)} $name] ||
                $name eq {u_clock_reset\/u_core_clock_mux\/u_cell}}]
}
proc slow_nets {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getName] eq "ref_clk" || [trunk_driver $net]} {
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
puts [format "eco_slew: %d signal and clock nets over %.3f ns at ss on the extraction of %s; setup %.3f ns at ss, hold %.3f ns at ff" \
  [llength $over] $slew_aim [file tail $in_db] $setup_before $hold_before]
if {[llength $over]} {
  puts "eco_slew: over the aim: [list_nets $over]"
}
# Gate pins over the antenna ratio, from the checker's report: {net pin ratio
# limit} for each violated line
set antennas_in [check_antennas -report_file $report/antennas_eco_slew_in.txt]
set antenna_pins {}
set handle [open $report/antennas_eco_slew_in.txt]
set antenna_net ""
set antenna_pin ""
set antenna_ratio ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> antenna_net]} {
    set antenna_pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> antenna_pin]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
    if {$antenna_pin eq "" || $antenna_ratio eq ""} {
      error "eco_slew: a violated line without its pin or ratio in $report/antennas_eco_slew_in.txt: $line"
    }
    lappend antenna_pins [list $antenna_net $antenna_pin $antenna_ratio $limit]
  } elseif {[regexp {(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind antenna_ratio]} {
  }
}
close $handle
if {$antennas_in && ![llength $antenna_pins]} {
  error "eco_slew: $antennas_in nets over the antenna ratio, and no violated pin read from $report/antennas_eco_slew_in.txt"
}
puts "eco_slew: $antennas_in nets over the antenna ratio: [join [lmap entry $antenna_pins {format {%s at %s (%.2f, at most %.2f)} {*}$entry}] {, }]"
if {![llength $over] && ![llength $antenna_pins]} {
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
proc nearest_slot {inst width {reach_um ""}} {
  global rows row_orient site_width dbu slot_reach
  if {$reach_um eq ""} {
    set reach_um $slot_reach
  }
  set box    [$inst getBBox]
  set height [$box getDY]
  set reach  [expr {int($reach_um * $dbu / $site_width)}]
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
# Larger sizes of a cell's own kind, smallest first; a clock buffer also
# takes a buf of its size or larger after its own kind
proc larger_masters {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> family size]} {
    return {}
  }
  if {$family eq "sky130_fd_sc_hd__clkbuf"} {
    set own [larger_masters_of $family $size 0]
    return [concat $own [larger_masters_of sky130_fd_sc_hd__buf $size 1]]
  }
  return [larger_masters_of $family $size 0]
}
proc larger_masters_of {family size same} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} [$other getName] -> other_family other_size] &&
          $other_family eq $family && ($other_size > $size || ($same && $other_size == $size)) &&
          ![barred [$other getName]]} {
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
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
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
# Clock tree nets that a larger driver leaves over the aim: the loads far
# from the driver (more than half the farthest one's distance, and over
# 100 um) are taken off the net and go onto a clkbuf_16 repeater fed from
# the driver's own input net, so that the repeater takes the driver's place
# on their path and the far registers keep their stage count. Slow nets
# that share that input net and whose far loads lie within 200 um of each
# other share one repeater. On the seventh rebuild each of two upper nets
# of clock_tap_4's branch ran about 430 um north from its driver to one
# leaf buffer beside u_chbuf1's read data registers, with its other leaves
# within 60 um; a buf_16 in place of the driver changed the far end's slew
# by 1 ps (0.607 ns), so the wire sets it: the route runs about 1,240 um,
# west along the band to the channel beside u_chbuf1's SRAM, up it on met2
# and back east on met1 above the SRAM. A repeater on each net itself
# (the form of commit e922093) met the slew but put one buffer stage in
# front of those registers, the latest of the design at ss, and took the
# flat skew from 0.688 to 0.852 ns. The repeater goes to the mean of the
# halfway points of the nets' global route guides from each driver to its
# far loads, not of the straight line, which lies over the SRAM. The nets
# of the repeater, its input net and the nets that lost their far loads get
# guides from an incremental global route. Where the input net is a trunk
# net, which the ECO stage draws whole, or a port, the repeater goes on the
# slow net itself, as before.
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The point halfway along the net's guides from one point to another: the
# guide boxes that touch form a graph, weighted by the distance between
# their centres, and the shortest path is walked to half its length.
proc guide_midpoint {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $boxes $key] < 0} {
      lappend boxes $key
    }
  }
  set count [llength $boxes]
  if {!$count} {
    return {}
  }
  set centres [lmap box $boxes {list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]}]
  proc nearest_box {centres point} {
    set best -1
    set best_distance 0
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    return $best
  }
  set start [nearest_box $centres $from]
  set goal  [nearest_box $centres $to]
  # Dijkstra over the boxes
  for {set i 0} {$i < $count} {incr i} {
    set dist($i) 1e18
    set prev($i) -1
    set done($i) 0
  }
  set dist($start) 0
  for {set round 0} {$round < $count} {incr round} {
    set at -1
    for {set i 0} {$i < $count} {incr i} {
      if {!$done($i) && ($at < 0 || $dist($i) < $dist($at))} {
        set at $i
      }
    }
    if {$at < 0 || $dist($at) >= 1e18} {
      break
    }
    set done($at) 1
    lassign [lindex $boxes $at] ax0 ay0 ax1 ay1
    for {set j 0} {$j < $count} {incr j} {
      if {$done($j)} {
        continue
      }
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set step [expr {abs([lindex $centres $at 0] - [lindex $centres $j 0]) + abs([lindex $centres $at 1] - [lindex $centres $j 1])}]
        if {$dist($at) + $step < $dist($j)} {
          set dist($j) [expr {$dist($at) + $step}]
          set prev($j) $at
        }
      }
    }
  }
  if {$dist($goal) >= 1e18} {
    return {}
  }
  set path {}
  for {set at $goal} {$at >= 0} {set at $prev($at)} {
    set path [linsert $path 0 $at]
  }
  set half [expr {$dist($goal) / 2.0}]
  foreach at $path {
    if {$dist($at) >= $half} {
      return [list [lindex $centres $at 0] [lindex $centres $at 1] [expr {$dist($goal)}]]
    }
  }
  return [concat [lindex $centres $goal] $dist($goal)]
}
# The free slot nearest a point for a new cell: rows within ten row
# heights, 60 um either way along
proc slot_near {inst x y} {
  global rows row_orient site_width dbu
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach  [expr {int(60.0 * $dbu / $site_width)}]
  set base   [expr {int($x / $site_width) * $site_width}]
  set best {}
  foreach y0 [dict keys $rows] {
    if {abs($y0 - $y) > 10 * $height} {
      continue
    }
    for {set step [expr {-$reach}]} {$step <= $reach} {incr step} {
      set x0 [expr {$base + $step * $site_width}]
      set distance [expr {abs($x0 - $x) + abs($y0 - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      if {[fits $inst $x0 [expr {$x0 + $width}] $y0]} {
        set best [list $distance $x0 $y0 [dict get $row_orient $y0]]
      }
    }
  }
  return [lrange $best 1 end]
}
set clock_over {}
foreach entry $over {
  set net [lindex $entry 0]
  if {[$net getSigType] eq "CLOCK" && [load_slew $net] > $slew_aim} {
    lappend clock_over $net
  }
}
# Mean arrival of the core clock's rising edge at ss at a set of pins on the
# session's parasitics, or empty where it is not read
proc mean_arrival {iterms} {
  sta::worst_slack -max
  set sum   0.0
  set count 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[catch {
      set vertex [lindex [[get_pins [string map {\\ {}} $name]] vertices] 0]
      set found  [::clock_arrival::at_vertex $vertex rise 1]
      set sum    [expr {$sum + [dict get $found core_clk slow] * 1e9}]
      incr count
    }]} {
      continue
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}
proc format_arrival {value} {
  return [expr {$value eq "" ? "not read" : [format "%.3f ns" $value]}]
}
set repeat_index 0
set retired [dict create]
if {[llength $clock_over]} {
  global_route -start_incremental
  # Far loads and the guide path's halfway point of each slow clock net
  set plans {}
  foreach net $clock_over {
    set name   [$net getName]
    set driver [$net getFirstOutput]
    lassign [centre_of [$driver getBBox]] dx dy
    set far_limit 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre_of [$iterm getBBox]] x y
        set far_limit [expr {max($far_limit, abs($x - $dx) + abs($y - $dy))}]
      }
    }
    set far_limit [expr {max($far_limit / 2, 100 * $dbu)}]
    set far  {}
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre_of [$iterm getBBox]] x y
        if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
          lappend far $iterm
        } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
          incr near
        }
      }
    }
    if {![llength $far] || !$near} {
      lappend left "$name (clock: no far loads apart from near ones)"
      continue
    }
    set fx 0
    set fy 0
    foreach iterm $far {
      lassign [centre_of [$iterm getBBox]] x y
      set fx [expr {$fx + $x / [llength $far]}]
      set fy [expr {$fy + $y / [llength $far]}]
    }
    set halfway [guide_midpoint $net [list $dx $dy] [list $fx $fy]]
    if {$halfway eq ""} {
      lappend left "$name (clock: no guide path from the driver to its far loads)"
      continue
    }
    lassign $halfway mx my path_length
    puts [format "eco_slew: %s: guide path of %.0f um from its driver to %d far loads, halfway at %.1f %.1f um" \
      $name [ord::dbu_to_microns $path_length] [llength $far] [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]]
    # The driver's input net feeds the repeater, unless it is a trunk net
    # or has no driving cell
    set feed  ""
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
      if {[$feed getFirstOutput] eq "NULL" || [trunk_driver $feed]} {
        puts "eco_slew: $name: its driver's input net [$feed getName] is a trunk net or a port's; the repeater goes on $name itself"
        set feed ""
      }
    }
    lappend plans [list $net $far $fx $fy $mx $my $feed]
  }
  # One repeater for the slow nets on one feed whose far loads lie within
  # 200 um of the first such net's
  set groups {}
  foreach plan $plans {
    lassign $plan net far fx fy mx my feed
    set joined 0
    if {$feed ne ""} {
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] group_feed group_plans
        lassign [lindex $group_plans 0] - - gx gy
        if {$group_feed eq $feed && abs($gx - $fx) + abs($gy - $fy) <= 200 * $dbu} {
          lset groups $g 1 [concat $group_plans [list $plan]]
          set joined 1
          break
        }
      }
    }
    if {!$joined} {
      lappend groups [list $feed [list $plan]]
    }
  }
  foreach group $groups {
    lassign $group feed group_plans
    set nets  [lmap plan $group_plans {lindex $plan 0}]
    set names [join [lmap net $nets {$net getName}] {, }]
    set far   {}
    set mx    0
    set my    0
    foreach plan $group_plans {
      lappend far {*}[lindex $plan 1]
      set mx [expr {$mx + [lindex $plan 4] / [llength $group_plans]}]
      set my [expr {$my + [lindex $plan 5] / [llength $group_plans]}]
    }
    set input [expr {$feed eq "" ? [lindex $nets 0] : $feed}]
    set worst_before [tcl::mathfunc::max {*}[lmap net $nets {load_slew $net}]]
    set late_before  [mean_arrival $far]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_slew_eco_$repeat_index]
    set slot [slot_near $repeater $mx $my]
    if {$slot eq ""} {
      odb::dbInst_destroy $repeater
      lappend left "$names (clock: no free slot for a repeater near [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my] um)"
      continue
    }
    lassign $slot x0 y0 orient
    $repeater setOrient $orient
    $repeater setLocation $x0 $y0
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block clock_slew_eco_${repeat_index}_net]
    $far_net setSigType CLOCK
    set homes {}
    foreach iterm $far {
      lappend homes [$iterm getNet]
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $far_net
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $report/eco_slew_before_$corner.spef
    }
    sta::worst_slack -max
    set setup     [sta::worst_slack -corner slow -max]
    set hold      [sta::worst_slack -corner fast -min]
    set near_slew [tcl::mathfunc::max {*}[lmap net $nets {load_slew $net}]]
    set far_slew  [load_slew $far_net]
    set late_now  [mean_arrival $far]
    # The nets that keep the near loads, and the feed, still carry their
    # old route's extraction here, so only the far net's slew, on the
    # estimate, is judged; the result's own extraction below reads all.
    set verdict [expr {$setup < $setup_guard ? "setup" : $hold < $hold_guard ? "hold" :
                       $far_slew > $slew_aim ? "slew" : ""}]
    puts [format "eco_slew: clock_slew_eco_%d (clkbuf_16) at %.2f %.2f um, fed from %s, for %d far loads of %s: %.3f ns, then %.3f ns (near, old route) and %.3f ns (far, estimated), setup %.3f, hold %.3f; far loads' clock at ss %s before, %s now%s" \
      $repeat_index [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [$input getName] [llength $far] $names $worst_before \
      $near_slew $far_slew $setup $hold [format_arrival $late_before] [format_arrival $late_now] \
      [expr {$verdict eq "" ? "" : ", refused ($verdict)"}]]
    if {$verdict ne ""} {
      foreach iterm $far home $homes {
        $iterm disconnect
        $iterm connect $home
      }
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $far_net
      sta::worst_slack -max
      lappend left "$names [format %.3f $worst_before] (clock: repeater refused, $verdict)"
      continue
    }
    dict lappend occupied $y0 [list $x0 [expr {$x0 + [[$repeater getMaster] getWidth]}] $repeater]
    lappend sized $repeater
    foreach net $nets {
      dict set retired [$net getName] $net
    }
    incr repeat_index
  }
}
# Gate pins over the antenna ratio: the smallest larger size of the cell
# whose drive number is at least 1.2 times the ratio's excess over the
# present one (a cell's gate area grows with its drive number), within
# 10 um of its place (on the seventh rebuild no size of net26601's buf_4
# found a slot within 5 um)
set antenna_reach 10.0
foreach entry $antenna_pins {
  lassign $entry net_name pin_name ratio limit
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
    error "eco_slew: antenna pin $pin_name not read"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_slew: no cell $inst_name for the antenna pin $pin_name"
  }
  set old [[$inst getMaster] getName]
  if {[lsearch -exact $sized $inst] >= 0 || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
      ![regexp {_(\d+)$} $old -> size]} {
    lappend left "antenna $net_name at $pin_name ([string range $old 17 end]: not sized here)"
    continue
  }
  set need     [expr {$size * $ratio / $limit * 1.2}]
  set feeds    [input_nets $inst]
  set before   [dict create]
  foreach feed $feeds {
    dict set before [$feed getName] [load_slew $feed]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set best     {}
  foreach master [larger_masters $old] {
    if {![regexp {_(\d+)$} $master -> other_size] || $other_size < $need} {
      continue
    }
    set slot [nearest_slot $inst [[[ord::get_db] findMaster $master] getWidth] $antenna_reach]
    if {$slot eq ""} {
      puts "eco_slew: trial [$inst getName] [string range $master 17 end] for the antenna on $net_name: no free slot within $antenna_reach um"
      continue
    }
    lassign $slot x0 y0 slot_orient
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $slot_orient
    $inst setLocation $x0 $y0
    sta::worst_slack -max
    set setup [sta::worst_slack -corner slow -max]
    set hold  [sta::worst_slack -corner fast -min]
    set feeds_ok 1
    foreach feed $feeds {
      if {[load_slew $feed] > max($::slew_aim, [dict get $before [$feed getName]])} {
        set feeds_ok 0
      }
    }
    set verdict [expr {$setup < $setup_guard ? "setup" : $hold < $hold_guard ? "hold" : !$feeds_ok ? "feeding net" : ""}]
    puts [format "eco_slew: trial %s %s at %.2f %.2f um for the antenna on %s (%.2f, at most %.2f): setup %.3f, hold %.3f%s" \
      [$inst getName] [string range $master 17 end] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $net_name \
      $ratio $limit $setup $hold [expr {$verdict eq "" ? "" : ", refused ($verdict)"}]]
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setOrient $orient
    $inst setLocation {*}$location
    sta::worst_slack -max
    if {$verdict eq ""} {
      set best [list $master $x0 $y0 $slot_orient]
      break
    }
  }
  if {$best eq ""} {
    lappend left "antenna $net_name at $pin_name ([string range $old 17 end]: no larger size fits)"
    continue
  }
  lassign $best master x0 y0 slot_orient
  set old_y0 [[$inst getBBox] yMin]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $slot_orient
  $inst setLocation $x0 $y0
  sta::worst_slack -max
  occupy $inst $old_y0
  lappend sized $inst
  puts [format "eco_slew: %s %s to %s at %.2f %.2f um for the antenna on %s" [$inst getName] [string range $old 17 end] \
    [string range $master 17 end] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $net_name]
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
set antennas $antennas_in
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
# The nets that gave their far loads to a clock repeater fed from their
# driver's input keep their near loads and are routed again too.
dict for {name net} $retired {
  if {![dict exists $taken $name] && [$net getWire] ne "NULL"} {
    dict set taken $name 1
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: [dict size $taken] nets of the sized cells and the repeaters taken up and routed again"
if {[llength $clock_over]} {
  global_route -end_incremental -congestion_report_file $report/congestion_eco_slew.rpt
}

# Markers that the route leaves: as in the marker stage
# (flow/cyclades_bf/eco_markers.tcl), the markers' own nets are taken up
# and routed again, then also the nets of the cells within 2 um of a
# marker. On the seventh rebuild a form of this stage with one repeater
# fed from the common input of two slow clock nets left one met2 spacing
# marker at the PLL zone's north-east corner, between two nets that it had
# not taken up, and a second run of the router alone left two there.
proc marker_boxes {file} {
  set handle [open $file]
  set text   [read $handle]
  close $handle
  set boxes {}
  foreach {all srcs x0 y0 x1 y1} [regexp -all -inline -line \
      {srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list $srcs $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] != [markers $file]} {
    error "eco_slew: [markers $file] markers in $file, but [llength $boxes] read with their box"
  }
  return $boxes
}
proc take_up {boxes reach_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set nets  [dict create]
  foreach box $boxes {
    lassign $box srcs x0 y0 x1 y1
    foreach {all name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_slew: net $name of a marker is not found"
      }
      dict set nets $name $net
    }
    set lx [expr {round(($x0 - $reach_um) * $dbu)}]
    set ly [expr {round(($y0 - $reach_um) * $dbu)}]
    set hx [expr {round(($x1 + $reach_um) * $dbu)}]
    set hy [expr {round(($y1 + $reach_um) * $dbu)}]
    foreach inst [$block getInsts] {
      set near [$inst getBBox]
      if {[$near xMax] < $lx || [$near xMin] > $hx || [$near yMax] < $ly || [$near yMin] > $hy} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set taken 0
  dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND} || $name eq "ref_clk" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  return $taken
}
# Routes and returns the markers left; the last report is named in the log.
proc route_clean {tag} {
  global report
  detailed_route -output_drc $report/eco_slew_drc$tag.rpt -verbose 1 -droute_end_iter 20
  set file  $report/eco_slew_drc$tag.rpt
  set boxes [marker_boxes $file]
  foreach {attempt reach} {2 0.0 3 2.0} {
    if {![llength $boxes]} {
      break
    }
    set count [take_up $boxes $reach]
    puts "eco_slew: route$tag left [llength $boxes] markers; attempt $attempt takes up $count nets within $reach um of them"
    set file  $report/eco_slew_drc${tag}_$attempt.rpt
    detailed_route -output_drc $file -verbose 1 -droute_end_iter 20
    set boxes [marker_boxes $file]
  }
  puts "eco_slew: route$tag leaves [llength $boxes] markers ([file tail $file])"
  return [llength $boxes]
}
set found_markers [route_clean ""]
straight_reference
set found_antennas [check_antennas -report_file $report/antennas_eco_slew_1.txt]
set open_nets      [open_trunk_nets $trunk]
puts "eco_slew: the route left $found_markers markers, $found_antennas nets over the antenna ratio (from $antennas) and [llength $open_nets] open trunk nets"
# A clock repeater's input takes the long wire that its driver had, and can
# break the antenna rule there (on the seventh rebuild, 737.6 against 400
# at clock_slew_eco_1/A): up to two rounds of diodes and routing, as in the
# ECO stages, each kept only with no marker, no open trunk net and fewer
# nets over the ratio.
set best_db $out/6_5_eco_slew_route.odb
write_db $best_db
if {$found_markers == 0 && ![llength $open_nets] && [llength $clock_over]} {
  for {set round 1} {$round <= 2 && $found_antennas > 0} {incr round} {
    if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_route_margin -diode_only -allow_congestion} message]} {
      puts "eco_slew: antenna round $round stopped in its repair ($message) and is not kept"
      break
    }
    drop_reference_diodes
    set round_markers [route_clean _antennas_$round]
    straight_reference
    set round_antennas [check_antennas -report_file $report/antennas_eco_slew_round_$round.txt]
    set round_open     [open_trunk_nets $trunk]
    puts "eco_slew: antenna round $round left $round_markers markers, $round_antennas nets over the antenna ratio and [llength $round_open] open trunk nets"
    if {$round_markers > 0 || [llength $round_open] || $round_antennas >= $found_antennas} {
      puts "eco_slew: antenna round $round is not kept"
      break
    }
    set found_antennas $round_antennas
    set best_db $out/6_5_eco_slew_round_$round.odb
    write_db $best_db
  }
}
if {$found_markers > 0 || $found_antennas > $antennas || [llength $open_nets]} {
  puts "eco_slew: the sizing is not kept; the marker stage's database is written unchanged"
  file copy -force $in_db $out/6_5_eco_slew.odb
  exit
}
puts "eco_slew: result from [file tail $best_db], $found_antennas nets over the antenna ratio"
file copy -force $best_db $out/6_5_eco_slew.odb

# The result on its own extraction, for the record
extract_and_read $out/6_5_eco_slew.odb after
set still [slow_nets $data_slew_limit]
puts [format "eco_slew: %d signal and clock nets over %.3f ns at ss on the extraction of the result; setup %.3f ns at ss, hold %.3f ns at ff" \
  [llength $still] $data_slew_limit [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
if {[llength $still]} {
  puts "eco_slew: still over the limit: [list_nets $still]"
}
