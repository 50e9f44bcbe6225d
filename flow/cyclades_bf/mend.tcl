# ============================================================================
# mend.tcl
# Slew mend of the top's final ECO result on its own extraction
# ============================================================================
#
# The final ECO stage (flow/cyclades_bf/eco_final.tcl) mends the nets near
# the slew limit on an extraction of the ECO's result and then routes every
# net again, and its antenna rounds put diodes on some. Each of its runs has
# left a few nets over the 0.5 ns limit at ss that its extraction had read
# under it: net27035 (0.477 ns before, 0.517 and 0.547 ns after) and the
# net between scan_out[0]'s two repeaters (1,228 um round an SRAM on met1
# and met2, 0.510 ns), and, in the run that mended all 107 nets over 0.45
# ns, 22 pins up to 0.627 ns. This stage reads the final ECO stage's result
# with an extraction of it, mends each net over 0.49 ns (a weak driver sized
# in place; a long wire from a strong driver gets a buf_16 halfway, below an
# SRAM where that point lies over one), and routes only the nets of the
# cells that it touched: a global route of every net first gives the
# router the other nets' use, so that the incremental route that follows
# sees it (trials of the final ECO stage that routed the touched nets
# alone, in a session that had not routed globally, stalled at 190
# markers).

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl
source flow/net_pieces.tcl

read_db $out/6_3_eco_final.odb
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
set block [ord::get_db_block]
set log   $out/logs/mend.log

# ----------------------------------------------------------------------------
# Procedures shared with the final ECO stage (copied from it)
# ----------------------------------------------------------------------------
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
  puts "mend: ref_clk drawn on met2 at y [ord::dbu_to_microns $y] um, met3 over its two pins"
}

proc eco_route {args} {
  global log
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    set handle [open $log]
    set text   [read $handle]
    close $handle
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
    if {![llength $pins]} {
      error $message
    }
    set taken 0
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {{\[} {[} {\]} {]}} $name]]
      }
      if {$inst eq "NULL"} {
        error "mend: $message on $pin, whose cell is not found"
      }
      set box   [$inst getBBox]
      set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne "ref_clk" &&
              [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
          }
        }
      }
    }
    puts "mend: routing attempt $attempt stopped at [llength $pins] pins without access; $taken nets around them taken up"
  }
  error "mend: detailed routing stopped five times on pins without access"
}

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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}


set trunk [trunk_nets]
foreach corner {slow fast} {
  read_spef -corner $corner $out/mend_$corner.spef
}
sta::worst_slack -max

# ----------------------------------------------------------------------------
# Nets over the aim
# ----------------------------------------------------------------------------
set mend_aim [expr {$data_slew_limit * 0.98}]
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "ref_clk"} {
    continue
  }
  set worst [load_slew $net]
  if {$worst > $mend_aim} {
    lappend found [list $net $worst]
  }
}
set found [lsort -real -decreasing -index 1 $found]
puts "mend: [llength $found] signal nets over [format %.3f $mend_aim] ns at ss on the extraction"
if {![llength $found]} {
  puts "mend: nothing to mend; the final ECO stage's result is kept"
  file copy -force $out/6_3_eco_final.odb $out/6_4_mend.odb
  exit
}

# A global route of every net, for the other nets' use, then the edits.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report/congestion_mend_full.rpt
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set index 0
foreach entry $found {
  lassign $entry net worst
  set name   [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "mend: %s at %.3f ns is driven by a port and is left" $name $worst]
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]]} {
    puts [format "mend: %s at %.3f ns is driven by the pin buffer %s and is left" $name $worst [$inst getName]]
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2|4|6)$} $master]} {
    set bigger sky130_fd_sc_hd__buf_8
  } elseif {![regexp {__(s?df|s?dl|buf_|clkbuf_)} $master] && [regexp {^(.*)_(0|1|2)$} $master -> family]} {
    set bigger ${family}_4
  } else {
    set bigger ""
  }
  if {$bigger ne "" && [[ord::get_db] findMaster $bigger] ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    puts [format "mend: %s (%s) sized to %s for %s at %.3f ns" [$inst getName] $master $bigger $name $worst]
    continue
  }
  # A long wire: a buf_16 halfway to the centre of the loads, below an SRAM
  # where that point lies over one.
  lassign [centre [$driver getBBox]] dx dy
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {($dx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
  set y [expr {($dy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y [expr {[$box yMin] - [ord::microns_to_dbu 10.0]}]
    }
  }
  set at [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets $name] -location $at \
    -buffer_name mend_repeater_$index -net_name mend_repeater_${index}_net
  puts [format "mend: buf_16 mend_repeater_%d on %s (%.3f ns, driven by %s %s) at %s um" $index $name $worst [$inst getName] $master $at]
  incr index
}

# Cells that were there stay; new and resized ones are legalised.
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
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {300 600}
set_placement_padding -global -left 0 -right 0
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# The nets of every touched cell lose their wires.
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  puts "mend: touched $name ([[$inst getMaster] getName]) at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "mend: [llength $touched_nets] nets routed again: [join [lmap net $touched_nets {$net getName}] {, }]"
global_route -end_incremental -congestion_report_file $report/congestion_mend.rpt

eco_route -output_drc $report/mend_drc.rpt -verbose 1 -droute_end_iter 24
straight_reference
set base_markers [markers $report/mend_drc.rpt]
set open_nets    [open_trunk_nets $trunk]
puts "mend: $base_markers markers after detailed routing, [llength $open_nets] open trunk nets"
write_db $out/6_4_mend_route.odb
set found_antennas [check_antennas -report_file $report/antennas_mend_0.txt]
set best_antennas  $found_antennas
set best_db        $out/6_4_mend_route.odb
puts "mend: $found_antennas nets over the antenna ratio after the route"
for {set round 1} {$round <= 2 && $found_antennas > 0} {incr round} {
  if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_route_margin -diode_only -allow_congestion} message]} {
    puts "mend: antenna round $round stopped in its repair ($message) and is not kept"
    break
  }
  drop_reference_diodes
  eco_route -output_drc $report/mend_drc_antennas_$round.rpt -verbose 1 -droute_end_iter 24
  straight_reference
  set found_markers  [markers $report/mend_drc_antennas_$round.rpt]
  set found_antennas [check_antennas -report_file $report/antennas_mend_$round.txt]
  set open_nets      [open_trunk_nets $trunk]
  puts "mend: antenna round $round left $found_markers markers, $found_antennas nets over the ratio and [llength $open_nets] open trunk nets"
  if {$found_markers > $base_markers || $found_antennas >= $best_antennas || [llength $open_nets]} {
    puts "mend: antenna round $round is not kept"
    continue
  }
  set best_antennas $found_antennas
  set best_db       $out/6_4_mend_round_$round.odb
  write_db $best_db
}
puts "mend: result from [file tail $best_db]"
file copy -force $best_db $out/6_4_mend.odb
