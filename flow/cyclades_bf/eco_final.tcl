# ============================================================================
# eco_final.tcl
# Electrical touch-up and full detailed route of the top on its own extraction
# ============================================================================
#
# The ECO stage (flow/cyclades_bf/eco.tcl) repairs on the routing stage's
# extraction, where every net that it changes reads a placement estimate,
# and then routes every signal net again from its guide. On the third ECO
# pass's layout the sign-off found 36 data pins over the 0.5 ns transition
# limit at ss on 8 nets that the stage had judged on such estimates or left
# alone: two nets that the stage had routed again for a detour came back
# with the same detour (net1748, 620 um for a half perimeter of 217 um, from
# a flop), and scan_out[0] ran 1,919 um from a buf_16. The same layout had
# 8 met3 spacing markers on trunk nets that the stage's antenna rounds had
# routed again at single width, which the router in the stage's session did
# not report, and which a detailed route in a session of its own found at
# its first iteration. This stage reads the ECO's result in a session of its
# own, with its own extraction: a touch-up of the nets near the transition
# limit, and a detailed route of every net, followed by antenna rounds as
# in the ECO. Its first run left one slew pin (scan_out[0]) and one net over
# the antenna ratio, and the forwarded conv_clk 14 ps outside its window;
# the touch-up now also puts a second repeater on long wires to output
# ports, ends that net's met5 run on a larger gate, and takes out the outer
# quadrants' clock offsets, which the quadrant's sizing stage made needless.

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl
source flow/net_pieces.tcl

read_db $out/6_2_eco.odb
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
set log   $out/logs/eco_final.log

# ----------------------------------------------------------------------------
# Procedures shared with the ECO stage
# ----------------------------------------------------------------------------
# The PLL reference, drawn on met2 with met3 only over its two pins (the
# ECO stage gives the reason); the router takes it up in every detailed
# route, so it is drawn again on every database that this stage writes.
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
  puts "eco_final: ref_clk drawn on met2 at y [ord::dbu_to_microns $y] um, met3 over its two pins"
}

# A detailed route that, on a pin without an access point (DRT-1231),
# takes up the wires of every net within 10 um of each such pin's cell and
# runs again, five times at most. A session of its own stopped so on two
# register reset pins of the third ECO pass's layout at its first
# iteration. The pins are read from this stage's log.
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
        error "eco_final: $message on $pin, whose cell is not found"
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
    puts "eco_final: routing attempt $attempt stopped at [llength $pins] pins without access; $taken nets around them taken up"
  }
  error "eco_final: detailed routing stopped five times on pins without access"
}

proc markers {file} {
  set handle [open $file]
  set count  [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $count
}

# Every trunk net and the drawn reference must join all their pins. The
# trunk nets are those of the placed trunk, spine, tap and forwarding
# buffers (flow/cyclades_bf/cts.tcl) and of the core clock mux, whose
# double-width rule the ECO stage took off. The test is held to them, as in
# the ECO stage: on the third ECO pass's layout, whose every net the
# sign-off's routing check found joined, it read the nets to the clock
# gates' CLK pins in as many pieces as pins (clock_gate_tap_1_net: 10), and
# a first run of this stage therefore refused every antenna round.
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
set trunk [trunk_nets]
puts "eco_final: [llength $trunk] trunk nets: [join [lmap net $trunk {$net getName}] {, }]"

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Electrical touch-up
# ----------------------------------------------------------------------------
# A first form of this stage ran the electrical repair at the 10% margin
# (90 nets, 68 cells resized) and put a repeater halfway along each of 32
# nets; the detailed route of the 219 nets behind them, in the crowded band
# at y 480 to 600 um, stalled at 1,226 markers and left two trunk nets open. The
# touch-up is therefore held to the nets that the extraction reads near the
# limit, each mended at its cause with as few cells as will do: a weak
# buffer or gate is sized up in place, a long wire from a strong buffer gets
# a repeater halfway, and a register or a gate with no stronger size gets a
# buf_8 beside it for its wire.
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
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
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
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
sta::worst_slack -max
# The aim: 0.49 ns, 2% under the limit. The third ECO pass's eight nets over
# the limit read 0.500 to 0.586 ns here and in the sign-off alike, and the
# nets between 0.45 and 0.5 ns, whose wires this stage keeps, stayed under
# the limit there.
set slew_aim [expr {$data_slew_limit * 0.98}]
set over_aim [slow_nets $slew_aim]
# A buffer under drive 8 whose net reads within 6% of the limit is sized up
# in place as well: net27035, a buf_4's at 0.477 ns here, came back over the
# limit after the full route in the stage's second and third runs (0.517
# and 0.547 ns), with a diode of the antenna rounds on it. Sizing in place
# moves few routes; mending every net over 0.45 ns by every means moved so
# many that 22 pins went over (Sized quadrant and final ECO stage runs,
# section 3).
set weak_aim [expr {$data_slew_limit * 0.94}]
set weak_sized 0
foreach entry [slow_nets $weak_aim] {
  lassign $entry net worst
  if {$worst > $slew_aim} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2|4|6)$} $master]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  puts [format "eco_final: %s (%s) sized to buf_8 in place for %s at %.3f ns" [$inst getName] $master [$net getName] $worst]
  incr weak_sized
}
puts "eco_final: $weak_sized weak buffers between [format %.3f $weak_aim] and [format %.3f $slew_aim] ns sized in place"
# A buffer of drive 1 or 2 whose net reads over 80% of the limit is taken
# to buf_4 in place: the third run of the clock balance left net27837, a
# buf_2 driving 232 um, at 0.5087 ns after the full route where this
# extraction had read it under 0.47 ns (Clock skew balance record, section
# 7). Weak drivers move most when their wire is routed again.
set faint_aim [expr {$data_slew_limit * 0.80}]
set faint_sized 0
foreach entry [slow_nets $faint_aim] {
  lassign $entry net worst
  if {$worst > $slew_aim} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2)$} $master]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  puts [format "eco_final: %s (%s) sized to buf_4 in place for %s at %.3f ns" [$inst getName] $master [$net getName] $worst]
  incr faint_sized
}
puts "eco_final: $faint_sized buffers of drive 1 or 2 between [format %.3f $faint_aim] and [format %.3f $slew_aim] ns sized in place"
puts "eco_final: [llength $over_aim] signal nets over [format %.3f $slew_aim] ns at ss on the extraction, [sta::max_slew_violation_count] pins over their limit"

global_route -start_incremental
set index 0
foreach entry $over_aim {
  lassign $entry net worst
  set name   [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "eco_final: %s at %.3f ns is driven by a port and is left" $name $worst]
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]]} {
    puts [format "eco_final: %s at %.3f ns is driven by the pin buffer %s and is left" $name $worst [$inst getName]]
    continue
  }
  # A buffer under drive 8, or a gate with a size 4: sized up in place.
  if {[regexp {^(sky130_fd_sc_hd__(buf|clkbuf))_(1|2|4|6)$} $master -> family]} {
    set bigger sky130_fd_sc_hd__buf_8
  } elseif {![regexp {__(s?df|s?dl|buf_|clkbuf_)} $master] && [regexp {^(.*)_(0|1|2)$} $master -> family]} {
    set bigger ${family}_4
  } else {
    set bigger ""
  }
  if {$bigger ne "" && [[ord::get_db] findMaster $bigger] ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    puts [format "eco_final: %s (%s) sized to %s for %s at %.3f ns" [$inst getName] $master $bigger $name $worst]
    continue
  }
  lassign [centre [$driver getBBox]] dx dy
  # A clock buffer of drive 8 or 16 that the repair used on a data net is a
  # strong driver too: a buf_8 beside it would drive the same wire weaker.
  if {[regexp {__(clk)?buf_(8|12|16)$} $master]} {
    # A long wire: a buf_16 halfway to the centre of the loads.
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
    set cell sky130_fd_sc_hd__buf_16
    set what "halfway"
  } else {
    set x    $dx
    set y    $dy
    set cell sky130_fd_sc_hd__buf_8
    set what "beside its driver"
  }
  set at [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  insert_buffer -buffer_cell $cell -net [get_nets $name] -location $at \
    -buffer_name slew_repeater_$index -net_name slew_repeater_${index}_net
  puts [format "eco_final: %s slew_repeater_%d %s on %s (%.3f ns, driven by %s %s) at %s um" \
    [string range $cell 17 end] $index $what $name $worst [$inst getName] $master $at]
  incr index
  # A long wire to an output port gets a second buf_16, halfway from the
  # first repeater to the port, or on the row just below an SRAM where that
  # point lies over one. The first run of this stage put one repeater
  # halfway on scan_out[0] (1,919 um from a buf_16 to the west edge); the
  # legaliser moved it from x 748 um, over an SRAM, to the channel at x 936
  # um, and the 1,100 um left to the port read 0.508 ns at ss (Final ECO
  # stage on the third ECO pass, section 4). The second run put the second
  # repeater two thirds of the way, beyond the SRAM at x 226 um: the router
  # took the 1,228 um between the two round the SRAM on met1 and met2, and
  # the second repeater's pin read 0.510 ns.
  if {$what eq "halfway" && [llength [$net getBTerms]]} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] px py
    set x2 [expr {($x + $px) / 2.0}]
    set y2 [expr {($y + $py) / 2.0}]
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set box [$macro getBBox]
      if {$x2 > [$box xMin] && $x2 < [$box xMax] && $y2 > [$box yMin] && $y2 < [$box yMax]} {
        set y2 [expr {[$box yMin] - [ord::microns_to_dbu 10.0]}]
        puts "eco_final: the second repeater's point lies over [$macro getName] and goes below it"
      }
    }
    set at [list [ord::dbu_to_microns [expr {round($x2)}]] [ord::dbu_to_microns [expr {round($y2)}]]]
    insert_buffer -buffer_cell $cell -net [get_nets [$bterm getName]] -location $at \
      -buffer_name slew_repeater_$index -net_name slew_repeater_${index}_net
    puts [format "eco_final: %s slew_repeater_%d towards the port %s at %s um" \
      [string range $cell 17 end] $index [$bterm getName] $at]
    incr index
  }
}

# The first run of this stage left one net over the antenna ratio after its
# three rounds (Final ECO stage on the third ECO pass, section 4): net25956,
# which runs about 800 um, partly on met5, from place25956 (a buf_12 at x
# 3,616 um) to sram_buffer_425 at the east end, the pin buffer of an SRAM
# input, whose gate (buf_2, 0.159 um2) took the whole wire: a met5 side
# area ratio of 9,435.8 against 5,755.8 with twelve diodes beside it. A
# buf_8 beside the pin buffer (gate 0.7425 um2) now ends the long wire, a
# ratio 4.7 times smaller for the same wire, and the pin buffer, which the
# flow keeps at its pin, gets a short wire of its own. The diodes stay on
# the long wire.
set antenna_splits {sram_buffer_425/A}
set split 0
foreach pin_name $antenna_splits {
  lassign [split $pin_name /] inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [centre [$iterm getBBox]] x y
  set at [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  set net [$iterm getNet]
  # The pin buffer is marked do-not-touch, so that the resizer refuses a
  # buffer ahead of it (RSZ-3017); the buffer is made in the database, with
  # the mark lifted for the pin's reconnection and set again.
  set pin_buffer [$iterm getInst]
  set buffer     [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] antenna_split_$split]
  set split_net  [odb::dbNet_create $block antenna_split_${split}_net]
  $split_net setSigType SIGNAL
  $pin_buffer setDoNotTouch 0
  $iterm disconnect
  $iterm connect $split_net
  $pin_buffer setDoNotTouch 1
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "eco_final: buf_8 antenna_split_$split on [$net getName] before $pin_name at $at um"
  incr split
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_final_$corner.spef
}
puts "eco_final: $index repeaters; [sta::max_slew_violation_count] pins over their limit on the estimates"

# ----------------------------------------------------------------------------
# Outer quadrants' clock offsets
# ----------------------------------------------------------------------------
# The ECO's clock balance clocks u_quad0 and u_quad3 0.12 and 0.2 ns later
# than its target (flow/cyclades_bf/eco_clock.tcl), for elem_slot's paths
# into the weight stage's clock gates, which the quadrant's view gave no
# more than 0.07 ns at ss in the fifth rebuild. Those offsets lift the mean
# of conv_clk's 292 capture registers by about 0.08 ns, and the first run
# of this stage read the port 0.214 ns ahead of them at ss, 14 ps past the
# forwarded clock window (Final ECO stage on the third ECO pass, section
# 4). The quadrant's sizing stage (flow/bf_quadrant/eco.tcl) gives those
# paths about 1 ns more, so the offsets go: the pads in front of the two
# taps are resized, one step at a time, until each outer quadrant's clock
# pin lies within 0.04 ns of the mean of the inner quadrants' pins at ss.
# Only masters change, and every net is routed again below.
proc final_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} {
    error "eco_final: no core_clk arrival at ss at [get_full_name $pin]"
  }
  return [expr {[dict get $found core_clk slow] * 1e9}]
}
proc final_pads {driver} {
  set block [ord::get_db_block]
  set pads  {}
  set inst  [$block findInst $driver]
  while {1} {
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {![string match clock_pad_* [$inst getName]]} {
      break
    }
    lappend pads $inst
  }
  return $pads
}
set pad_masters {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
sta::worst_slack -max
set inner_pins [lmap quadrant {u_quad1 u_quad2} {final_arrival [get_pins $quadrant/clk]}]
set quad_aim   [expr {[tcl::mathop::+ {*}$inner_pins] / 2.0}]
puts [format "eco_final: inner quadrants' clock pins at %s ns at ss, aim %.3f ns" [lmap t $inner_pins {format %.3f $t}] $quad_aim]
foreach quadrant {u_quad0 u_quad3} {
  set pin   [get_pins $quadrant/clk]
  set pads  [final_pads clock_tap_$quadrant]
  if {![llength $pads]} {
    error "eco_final: no pad in front of clock_tap_$quadrant"
  }
  set start [final_arrival $pin]
  set now   $start
  for {set step 0} {$step < 4 && abs($now - $quad_aim) > 0.04} {incr step} {
    set best {}
    foreach pad $pads {
      set old [[$pad getMaster] getName]
      foreach master $pad_masters {
        if {$master eq $old} {
          continue
        }
        $pad swapMaster [[ord::get_db] findMaster $master]
        sta::worst_slack -max
        set after [final_arrival $pin]
        if {abs($after - $quad_aim) < abs($now - $quad_aim) &&
            ($best eq "" || abs($after - $quad_aim) < abs([lindex $best 2] - $quad_aim))} {
          set best [list $pad $master $after]
        }
      }
      $pad swapMaster [[ord::get_db] findMaster $old]
    }
    sta::worst_slack -max
    if {$best eq ""} {
      break
    }
    lassign $best pad master now
    puts "eco_final: [$pad getName] of $quadrant to [string range $master 17 end]"
    $pad swapMaster [[ord::get_db] findMaster $master]
    sta::worst_slack -max
  }
  # A clkbuf_2 that the ECO put in front of a tap for its offset is already
  # the quickest pad on that spine (a trial of this stage found none of the
  # masters above nearer the aim for u_quad0): such a pad is taken out where
  # the tap is then nearer the aim.
  if {abs($now - $quad_aim) > 0.04 && [llength $pads] == 1 && [string match clock_pad_eco_* [[lindex $pads 0] getName]]} {
    set pad      [lindex $pads 0]
    set tap_pin  [[$block findInst clock_tap_$quadrant] findITerm A]
    set pad_net  [[$pad findITerm X] getNet]
    set feed_net [[$pad findITerm A] getNet]
    $tap_pin disconnect
    $tap_pin connect $feed_net
    sta::worst_slack -max
    set after [final_arrival $pin]
    if {abs($after - $quad_aim) < abs($now - $quad_aim)} {
      puts "eco_final: [$pad getName] in front of clock_tap_$quadrant taken out"
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      set now $after
    } else {
      $tap_pin disconnect
      $tap_pin connect $pad_net
    }
    sta::worst_slack -max
  }
  puts [format "eco_final: %s clock pin from %.3f to %.3f ns at ss (%d pads, aim %.3f)" $quadrant $start $now [llength $pads] $quad_aim]
}
# ----------------------------------------------------------------------------
# Clock balance by extremes
# ----------------------------------------------------------------------------
# The top's registers are brought into a window around their median arrival
# at ss by other masters on their tree buffers (flow/cyclades_bf/eco_skew.tcl
# gives the measure and the reason).
source flow/$design/eco_skew.tcl

# The trunk nets again, since a pad's net may have gone.
set trunk [trunk_nets]
puts "eco_final: [llength $trunk] trunk nets after the balance"
puts [format "eco_final: after the touch-up, worst setup %.3f ns at ss and worst hold %.3f ns at ff on the extraction and estimates" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# Cells that were there before stay where they are; new, resized and
# moved ones are legalised with a site clear on either side.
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

# The cells that the touch-up added, resized or moved, for the record.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched
  puts "eco_final: touched $name ([[$inst getMaster] getName]) at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
}
puts "eco_final: $touched cells new, resized or moved"
global_route -end_incremental -congestion_report_file $report/congestion_eco_final.rpt

# Every signal and clock net is routed again from its guide, the drawn PLL
# reference excepted, as in the ECO stage. Routed again alone, the 20 nets
# of the 13 touched cells (and 91 nets taken up around two reset pins
# without an access point) stalled at 190 markers, shorts with the power
# straps and the PLL zone's obstruction among them: an incremental global
# route in a session that has not routed globally sees none of the other
# nets' use, so that its guides send the new nets through full tiles. With
# every net routed again, the router can move the others out of their way,
# as it did in the ECO stage (536 cells, no marker).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] eq "ref_clk"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_final: $rerouted nets rerouted from their guides"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# As in the ECO stage, the router stops after 24 iterations.
eco_route -output_drc $report/eco_final_drc.rpt -verbose 1 -droute_end_iter 24
straight_reference
write_db $out/6_3_eco_final_timing.odb
set base_markers [markers $report/eco_final_drc.rpt]
puts "eco_final: $base_markers markers after detailed routing"
set open_nets [open_trunk_nets $trunk]
if {[llength $open_nets]} {
  puts "eco_final: open after detailed routing: [join $open_nets {, }]"
}

# ----------------------------------------------------------------------------
# Slew of a routed database
# ----------------------------------------------------------------------------
# The signal nets whose loads read over the transition limit at ss on the
# database's own extraction. The extraction runs in a session of its own
# (flow/extract.tcl: it reorders the wires in a way that the router cannot
# read back), and its parasitics are read here in place of the stage's.
# An antenna round hangs diodes on long nets, some of which the touch-up
# above sized for slew, so each round is judged on its own extraction.
proc routed_slew {db tag} {
  global out report data_slew_limit
  set prefix $report/eco_final_$tag
  set ::env(ODB)    $db
  set ::env(PREFIX) $prefix
  if {[catch {exec openroad -no_init -no_splash -exit flow/extract.tcl >& $out/logs/eco_final_extract_$tag.log} message]} {
    error "eco_final: extraction of $db failed ($message), see $out/logs/eco_final_extract_$tag.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  sta::worst_slack -max
  set over [slow_nets $data_slew_limit]
  puts [format "eco_final: %s: %d signal nets over %.3f ns at ss on its own extraction%s" [file tail $db] [llength $over] \
    $data_slew_limit [expr {[llength $over] ? ", worst [join [lmap entry [lrange $over 0 4] {format {%s %.3f} [[lindex $entry 0] getName] [lindex $entry 1]}] {, }]" : ""}]]
  return [llength $over]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# As in the ECO stage: up to three rounds of diodes and routing, each kept
# only with no more markers than the detailed route, no open trunk net, and
# fewer nets over the antenna ratio than the best so far, or as many and
# fewer nets over the slew limit. Slew left after the rounds is repaired by
# the slew stage (flow/cyclades_bf/eco_slew.tcl), which cannot clear
# antennas.
set found_antennas [check_antennas -report_file $report/antennas_eco_final_0.txt]
set best_antennas  $found_antennas
set best_db        $out/6_3_eco_final_timing.odb
set best_slew      [routed_slew $best_db timing]
puts "eco_final: $found_antennas nets over the antenna ratio before the rounds"
for {set round 1} {$round <= 3 && $found_antennas > 0} {incr round} {
  if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_route_margin -diode_only -allow_congestion} message]} {
    puts "eco_final: antenna round $round stopped in its repair ($message) and is not kept"
    break
  }
  drop_reference_diodes
  eco_route -output_drc $report/eco_final_drc_antennas_$round.rpt -verbose 1 -droute_end_iter 24
  straight_reference
  set found_markers  [markers $report/eco_final_drc_antennas_$round.rpt]
  set found_antennas [check_antennas -report_file $report/antennas_eco_final_$round.txt]
  set open_nets      [open_trunk_nets $trunk]
  set round_db       $out/6_3_eco_final_round_$round.odb
  write_db $round_db
  set found_slew     [routed_slew $round_db round_$round]
  puts "eco_final: antenna round $round left $found_markers markers, $found_antennas nets over the ratio, $found_slew nets over the slew limit and [llength $open_nets] open trunk nets"
  if {$found_markers > $base_markers || [llength $open_nets] ||
      !($found_antennas < $best_antennas || ($found_antennas == $best_antennas && $found_slew < $best_slew))} {
    puts "eco_final: antenna round $round is not kept"
    continue
  }
  set best_antennas $found_antennas
  set best_slew     $found_slew
  set best_db       $round_db
}
puts "eco_final: result from [file tail $best_db], $best_antennas nets over the antenna ratio and $best_slew over the slew limit"
file copy -force $best_db $out/6_3_eco_final.odb
