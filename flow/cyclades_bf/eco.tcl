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
source flow/net_pieces.tcl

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
# met3 only at the port's via and over the PLL's pin. It is drawn before the router's incremental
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
  set x2   [expr {[$pll xMin] - round(0.8 * $dbu)}]
  set x3   [expr {([$pll xMin] + [$pll xMax]) / 2}]
  set via  [$tech findVia M2M3_PR]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer met3] ROUTED
  # The via at the port stands at its centre, inside its shape: 0.2 um
  # beyond it (the first drawing), its met3 pad left a 0.01 um notch against
  # the port's corners (m3.2 in the sign-off's DRC).
  $encoder addPoint $x0 $y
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
# Cells are recorded before the repair, so that the cells that stay where
# they were can be held in place while the changed ones are legalised.
set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The trunk nets lose their double-width rule before the first incremental
# global route, with their wires kept. In the first run of this stage the
# antenna round's global route dropped the rule on clock_trunk_0_net for
# congestion and then stopped with GRT-0183 (heap underflow in its maze
# route, on a tree net beside it), as the sign-off tool's notes report for
# nets with such rules; the rule was then taken off before the rounds only,
# and on the rebuild from an empty folder at 77c81df the repair's own
# global route dropped it on clock_west_node_net and stopped the same way
# (net28514). Their names are kept for the connectivity test below.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  }
}
puts "eco: [llength $trunk_nets] trunk nets without their rule"

# The router's incremental mode must be open while cells change, since it
# follows every change to the nets. Setup is repaired by sizing and pin
# swaps only: new buffers make the resizer build trees from the saved
# global routes, which stops with RSZ-0074 on a routed database.
global_route -start_incremental
# The core clock mux and the trunk's first buffer at the PLL zone's east
# edge, level with the PLL's clock pin, whose corridor through the zone's
# obstruction ends there. The tree stage puts the trunk's first buffer
# beside the mux on the trunk's line, which runs through the zone where
# placement leaves the mux west of its edge: in the fourth rebuild the mux
# lay south of the zone (y 340 um) and the buffer was legalised north of it
# (y 525 um), so that the mux drove 141 fF round the zone with 1.13 ns of
# slew; in the fifth the buffer's global route to the next trunk stage went
# north over the steering SRAM of beam 0 and back (0.39 pF). The two cells
# move ahead of the clock balance, which then measures the shorter tree,
# and are legalised with the ECO's cells.
set core_mux    [$block findInst {u_clock_reset\/u_core_clock_mux\/u_cell}]
set trunk_first [$block findInst clock_trunk_0]
set pll_box     [[$block findInst u_pll] getBBox]
set pll_clock   [[[$block findInst u_pll] findITerm clk_out] getBBox]
set zone_east   [expr {[$pll_box xMax] + round(20.0 * [$block getDbUnitsPerMicron])}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_y       [expr {(([$pll_clock yMin] + [$pll_clock yMax]) / 2 / $row_height) * $row_height}]
set mux_x       [expr {$zone_east + round(2.0 * [$block getDbUnitsPerMicron])}]
set first_x     [expr {$mux_x + [[$core_mux getMaster] getWidth] + round(2.0 * [$block getDbUnitsPerMicron])}]
set first_y     $mux_y
$core_mux setLocation $mux_x $mux_y
$core_mux setPlacementStatus PLACED
$trunk_first setLocation $first_x $first_y
$trunk_first setPlacementStatus PLACED
puts "eco: core clock mux and clock_trunk_0 moved to the zone's east edge at x [ord::dbu_to_microns $mux_x] um, y [ord::dbu_to_microns $mux_y] um"

# The mux's select is test_mode. Its port lies on the west edge north of
# the zone, its buffer chain runs round the zone to the clock and reset
# unit's cells south of it, and the select's buffer there sent it back
# round the zone to the mux (118 fF, 0.93 ns of slew at the mux's select at
# ss in the fourth rebuild's sign-off). The select's buffer moves beside the
# mux and takes test_mode from the net behind the port's first buffer,
# north of the zone: the same signal through fewer buffers.
set select_iterm  [$core_mux findITerm S]
set select_driver [[$select_iterm getNet] getFirstOutput]
if {$select_driver eq "NULL" || ![regexp {__(clk)?buf_\d+$} [[[$select_driver getInst] getMaster] getName]]} {
  error "eco: the core clock mux's select is not driven by a buffer"
}
set select_buffer [$select_driver getInst]
set port_net      [[$block findBTerm test_mode] getNet]
set port_buffer   {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "eco: no buffer behind the test_mode port"
}
set north_net [[$port_buffer findITerm X] getNet]
set select_in [$select_buffer findITerm A]
puts "eco: [$select_buffer getName] takes test_mode from [$north_net getName] (behind [$port_buffer getName]) in place of [[$select_in getNet] getName]"
set select_old_net [$select_in getNet]
$select_in disconnect
$select_in connect $north_net
$select_buffer setLocation $mux_x [expr {$mux_y + $row_height}]
$select_buffer setPlacementStatus PLACED

# Detoured nets. In the fourth rebuild's routing stage a few nets of two or
# three pins took routes several times their pins' half perimeter, mostly
# on met1 and met2, round the steering SRAM of beam 0 from the west end of
# the band (net2653: 550 um between its pins, 2,538 um routed, 300 fF and
# 4.3 kohm; a slew of 1.28 ns at ss at its load). The electrical repair
# sizes on a straight estimate and cannot see such a detour, and the
# reroute below would follow the same guides. Each net of at most three
# pins whose routed length is over 500 um and over two and a half times its
# half perimeter has a pin taken off and put back, which marks it for the
# incremental global route to route again on the present congestion.
set detoured 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $trunk_nets $net] >= 0 ||
      [$net getName] eq "ref_clk" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 3} {
    continue
  }
  set span [half_perimeter_um $net]
  if {$span < 100.0} {
    continue
  }
  set routed [wire_um $net]
  if {$routed > 500.0 && $routed > 2.5 * $span} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    puts [format "eco: %s routed %.0f um for a half perimeter of %.0f um, routed again" [$net getName] $routed $span]
    incr detoured
  }
}
puts "eco: $detoured detoured nets routed again"

# The extracted parasitics still hold the mux's old nets, so that the clock
# balance below would measure the old detour. The nets of the mux and of
# the select's buffer get a placement estimate instead: a star from the driver to each load, over the
# Manhattan distance between their pins, at the mean of met2's and met3's
# wire values in the kit's RC settings (0.525 ohm and 0.175 fF a micron).
# Their extracted nets are taken out of each corner's parasitics, the
# estimates put in, and the result read again in place of the extraction
# (a second file read alone would replace the whole set). The detailed
# route below draws the real wires, which the sign-off extracts.
proc mux_estimates {net_list} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set r_um  0.525
  set c_um  0.000175
  set nets  {}
  set body  ""
  foreach net $net_list {
    set driver {}
    set loads  {}
    foreach other [$net getITerms] {
      set box [$other getBBox]
      # The extraction escapes a '$' in a cell's name (a register of the
      # netlist); the database's names carry the other escapes already.
      set pin [list "[string map {$ \\$} [[$other getInst] getName]]:[[$other getMTerm] getName]" \
                 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] *I]
      if {[$other isOutputSignal]} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set pin [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] *P]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "eco: mux net [$net getName] has no driver or no load"
    }
    lassign $driver driver_name dx dy driver_kind
    set conn  "$driver_kind $driver_name [expr {$driver_kind eq {*P} ? {I} : {O}}]\n"
    set caps  ""
    set ress  ""
    set total 0.0
    set index 0
    foreach load $loads {
      lassign $load load_name lx ly load_kind
      set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
      set cap    [expr {$length * $c_um}]
      set total  [expr {$total + $cap}]
      incr index
      append conn "$load_kind $load_name [expr {$load_kind eq {*P} ? {O} : {I}}]\n"
      append caps "$index $load_name [format %.6g $cap]\n"
      append ress "$index $driver_name $load_name [format %.6g [expr {max($length * $r_um, 0.01)}]]\n"
    }
    append body "*D_NET [$net getName] [format %.6g $total]\n*CONN\n$conn*CAP\n$caps*RES\n$ress*END\n\n"
    lappend nets [$net getName]
    puts "eco: [$net getName] estimated at [format %.2f [expr {$total * 1000}]] fF after the move"
  }
  return [list $nets $body]
}

# The extraction without the given nets, with the body appended. Nets that
# the stage made (new_nets) are not in the extraction.
proc spef_with {in out nets body {new_nets {}}} {
  set handle [open $in]
  set text   [read $handle]
  close $handle
  set map_end [string first "\n*D_NET " $text]
  foreach name $nets {
    if {$name in $new_nets} {
      continue
    }
    set at [string first " $name\n" $text]
    if {$at < 0 || $at > $map_end} {
      error "eco: net $name is not in $in"
    }
    set index [string range $text [expr {[string last "\n" $text $at] + 1}] [expr {$at - 1}]]
    set start [string first "\n*D_NET $index " $text]
    set end   [string first "\n*END" $text $start]
    if {$start < 0 || $end < 0} {
      error "eco: no parasitics of net $name ($index) in $in"
    }
    set text [string replace $text $start [expr {$end + 4}] ""]
  }
  set handle [open $out w]
  puts -nonewline $handle $text
  puts $handle "\n$body"
  close $handle
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The tree stage twins a clock buffer whose loads see over 0.42 ns at ss on
# placement estimates. On the fifth rebuild's routed layout six pins of the
# clock_tap_4 tree still read 0.53 to 0.55 ns at ss in the sign-off (limit
# 0.5): clknet_3_7__leaf_clock_tap_4_net, a clkbuf_16 to five leaf buffers,
# routed 1,550 um for a half perimeter of 656 um. The electrical repair
# leaves clock nets alone. Here, on the routing stage's extraction, each
# clock buffer whose loads see over the aim at the slow corner gets a twin
# in the same way: on the same input, taking the loads east of their
# median, halfway towards them. Its nets are estimated below with the
# mux's, so that the clock balance measures the split tree.
proc eco_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set eco_clock_slew_aim    0.45
set eco_register_slew_aim 0.24
set eco_twin_nets {}
sta::worst_slack -max
set crowded {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk_nets $net] >= 0 || $output eq "NULL" ||
      ![regexp {__clkbuf_\d+$} [[[$output getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  # A net that clocks registers is held to the clock check's 150 ps at tt,
  # about 0.24 ns at ss: in the fifth rebuild's sign-off one such net,
  # clknet_leaf_39_ring_regs_net_regs (six loads, routed 638 um for a half
  # perimeter of 306 um), read 164 ps at tt and 0.263 ns at ss.
  set aim $eco_clock_slew_aim
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
      set aim $eco_register_slew_aim
    }
  }
  if {[llength $loads] >= 2} {
    set worst [eco_load_slew $net]
    if {$worst > $aim} {
      lappend crowded [list $net $loads $worst]
    }
  }
}
set eco_split 0
foreach entry $crowded {
  lassign $entry net loads worst
  set driver [[$net getFirstOutput] getInst]
  set loads  [lsort -command {apply {{a b} {
    expr {[lindex [eco_centre $a] 0] < [lindex [eco_centre $b] 0] ? -1 : 1}
  }}} $loads]
  set far    [lrange $loads [expr {[llength $loads] / 2}] end]
  set far_x  [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [eco_centre $iterm] 0}]] / [llength $far]}]
  set far_y  [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [eco_centre $iterm] 1}]] / [llength $far]}]
  lassign [$driver getLocation] x y
  set name   clock_twin_eco_[incr eco_split]
  set twin   [odb::dbInst_create $block [$driver getMaster] $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  set input  [[$driver findITerm A] getNet]
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $inner
  $twin setLocation [expr {round(($x + $far_x) / 2.0)}] [expr {round(($y + $far_y) / 2.0)}]
  $twin setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $inner
  }
  foreach other [list $input $net $inner] {
    if {$other ni $eco_twin_nets} {
      lappend eco_twin_nets $other
    }
  }
  puts [format "eco: %s twinned by %s (%d of %d loads, %.3f ns at ss)" [$driver getName] $name [llength $far] [llength $loads] $worst]
}
puts "eco: $eco_split clock buffers twinned for slew"

# Leaf buffers for registers on upper tree nets. A register whose clock pin
# shares a net with tree buffers or clock gates sits one buffer stage ahead
# of its neighbours, and its pin sees the whole upper net's wire: the tree
# stage leaves a few so, and a twin above takes them with the far loads.
# After the twins, the register pins of every such net, twin or not, get a
# clock buffer of their own at their centre, which puts them at their
# neighbours' depth; the clock balance below then measures them there.
proc eco_is_tree_node {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$|__s?dlclkp_\d+$} $master] ||
                [[$inst getMaster] isBlock]}]
}
set eco_leaf 0
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $output eq "NULL" || ![eco_is_tree_node [$output getInst]]} {
    continue
  }
  set nodes     0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[eco_is_tree_node $inst]} {
      incr nodes
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {!$nodes || ![llength $registers]} {
    continue
  }
  set xs [lmap iterm $registers {lindex [eco_centre $iterm] 0}]
  set ys [lmap iterm $registers {lindex [eco_centre $iterm] 1}]
  set leaf_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set leaf_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set master [expr {[llength $registers] > 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
  set name   clock_leaf_eco_[incr eco_leaf]
  set leaf   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $inner
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $inner
  }
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus PLACED
  foreach other [list $net $inner] {
    if {$other ni $eco_twin_nets} {
      lappend eco_twin_nets $other
    }
  }
  puts [format "eco: %s (%s) takes %d register clock pins off %s, beside %d tree buffers and gates: %s" $name \
    [string range $master 17 end] [llength $registers] [$net getName] $nodes \
    [join [lmap iterm $registers {string map {\\ {}} [[$iterm getInst] getName]}] {, }]]
}
puts "eco: $eco_leaf leaf buffers for registers on upper tree nets"

# A pad in front of each outer quadrant's tap that has none, for the clock
# balance's offset (flow/cyclades_bf/eco_clock.tcl): the balance resizes
# pads only, and in the fifth rebuild clock_tap_u_quad0 had none.
foreach quadrant {u_quad0 u_quad3} {
  set tap    [$block findInst clock_tap_$quadrant]
  set source [[[$tap findITerm A] getNet] getFirstOutput]
  if {$source ne "NULL" && [string match clock_pad_* [[$source getInst] getName]]} {
    continue
  }
  set pin [get_pins clock_tap_$quadrant/A]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name clock_pad_eco_$quadrant -net_name clock_pad_eco_${quadrant}_net
  # The pad's own net is estimated; the spine net in front of it keeps its
  # extraction, since a star estimate of a whole spine would move every
  # region behind it in the balance.
  set pad [[[$tap findITerm A] getNet] getFirstOutput]
  lappend eco_twin_nets [$pad getNet]
  puts "eco: [[$pad getInst] getName] put in front of clock_tap_$quadrant"
}

# The nets of the mux, of the trunk's first buffer and of the select's
# buffer, the net that the buffer left, which keeps its other loads where
# they were, and the nets of the twins above
set estimated $eco_twin_nets
foreach inst [list $core_mux $trunk_first $select_buffer] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $estimated} {
      lappend estimated $net
    }
  }
}
# Where the select's buffer already took test_mode from that net, the old
# net is the new one.
if {$select_old_net ni $estimated} {
  lappend estimated $select_old_net
}
lassign [mux_estimates $estimated] mux_nets mux_body
set eco_new_nets [lmap net $eco_twin_nets {
  if {![regexp {^clock_(twin|pad|leaf)_eco_} [$net getName]]} continue
  $net getName
}]
foreach corner {slow fast} {
  spef_with $out/eco_$corner.spef $report/eco_mux_$corner.spef $mux_nets $mux_body $eco_new_nets
  read_spef -corner $corner $report/eco_mux_$corner.spef
}
sta::worst_slack -max
puts "eco: clock_trunk_0/A at [::clock_arrival::at_vertex [lindex [[get_pins clock_trunk_0/A] vertices] 0] rise 1] after the move"
source flow/$design/eco_clock.tcl

# Reset removal in mode shift. There the reset ports count from the mean
# scan_clk arrival with no delay (the shift constraints' minimum), and a
# synchroniser's first stage, on the mean itself, wants the release 0.68 ns
# after its clock edge at ss (library removal time): the fourth rebuild's
# routed database missed by 0.396 ns (ring_rst_n into the ring
# synchroniser), 0.289 ns (rst_n into the core one) and 0.030 ns (rst_n
# into the one of both trees) at ss, and by 0.178 and 0.089 ns at ff. Mode
# func times these paths only against a maximum delay of one core period,
# with no hold check, so the repair there never sees them. A delay cell of
# about 0.8 ns at ss and 0.35 ns at ff goes in front of each synchroniser's
# reset pins. For ring_rst_n it goes on the whole net behind the port's
# buffer, since in shift the reset stage's test bypass takes that net
# straight to the ring registers, which a first trial of this stage left
# 0.017 ns short of their removal time at ss (7 endpoints).
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set ring_reset_net [lsort -unique [lmap pin [get_pins u_clock_reset/u_ring_reset_sync/stage*/RESET_B] {get_full_name [get_nets -of_objects $pin]}]]
if {[llength $ring_reset_net] != 1} {
  error "eco: the ring synchroniser's reset pins are on [llength $ring_reset_net] nets"
}
# The fifth rebuild's sign-off still read that synchroniser 0.339, 0.172
# and 0.105 ns short at ss, tt and ff with one delay cell: the ring tree's
# delay pads (clkdlybuf4s50) hold the ring registers later against the
# core ones at tt and ff than at ss, where the shift balance sets them. A
# second cell follows the first on the same net.
foreach index {1 2} {
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex [get_pins u_clock_reset/u_ring_reset_sync/stage*/RESET_B] 0]] \
    -buffer_name reset_delay_ring_$index -net_name reset_delay_ring_${index}_net
}
puts "eco: two $delay_cell in series on the whole of net $ring_reset_net"
# The table reset's synchroniser, on the core clock beside the core one,
# takes the same cell for the same reason.
foreach sync {core both table} {
  set by_net [dict create]
  set net_of [dict create]
  foreach pin [get_pins u_clock_reset/u_${sync}_reset_sync/stage*/RESET_B] {
    set pin_net [get_nets -of_objects $pin]
    dict lappend by_net [get_full_name $pin_net] $pin
    dict set net_of [get_full_name $pin_net] $pin_net
  }
  if {![dict size $by_net]} {
    error "eco: no reset pins found for the $sync reset synchroniser"
  }
  set index 0
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell $delay_cell -net [dict get $net_of $net] -load_pins $pins \
      -buffer_name reset_delay_${sync}_$index -net_name reset_delay_${sync}_${index}_net
    puts "eco: $delay_cell in front of [llength $pins] reset pins of the $sync synchroniser, from net $net"
    incr index
  }
}
# The second ECO pass's sign-off read the both-trees synchroniser 0.0135 ns
# short of removal at ss in shift: a second cell follows its first.
set both_pins [get_pins u_clock_reset/u_both_reset_sync/stage*/RESET_B]
insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $both_pins 0]] -load_pins $both_pins \
  -buffer_name reset_delay_both_second -net_name reset_delay_both_second_net
puts "eco: a second $delay_cell in front of the both-trees synchroniser's reset pins"

# Register reset pins of u_top_regs in mode shift. There the reset stage's
# test bypass takes rst_n to them, counted from the mean scan_clk arrival,
# and the fifth rebuild's sign-off read their removal 0.444, 0.184 and
# 0.130 ns short at ss, tt and ff (36 endpoints at ss): most of them sit
# behind the ring tree's clock gates (u_gate_gain0, u_gate_gain1 and the
# like), whose registers the tree does not balance against its free ones,
# clocked up to 0.96 ns after the mean. Mode func reaches these pins from
# the reset stage with over 4 ns of recovery slack at ss through one delay
# cell. The buffers that drive such pins are found below, or the pins
# themselves where a gate drives them.
set reset_drivers [dict create]
set reset_loads   [dict create]
foreach inst [$block getInsts] {
  if {![string match {u_top_regs\\/*} [$inst getName]]} {
    continue
  }
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      dict set reset_drivers [[$driver getInst] getName] 1
    } else {
      dict lappend reset_loads [[$iterm getNet] getName] "[$inst getName]/$pin_name"
    }
  }
}
if {![dict size $reset_drivers] && ![dict size $reset_loads]} {
  error "eco: no reset pins found in u_top_regs"
}
# The buffers form chains and trees from a few gates (the reset stages). A
# cell in front of each of them (49 cells) added up along a chain: five in
# series on the worst path took func recovery to -0.086 ns at ss in the
# second ECO pass's sign-off. A cell goes in front of each tree's root
# instead, on the whole of the root's net, so that every pin sees one.
set reset_roots [dict create]
foreach driver [dict keys $reset_drivers] {
  set inst [$block findInst $driver]
  while {1} {
    set up [[[$inst findITerm A] getNet] getFirstOutput]
    if {$up eq "NULL" || ![regexp {__(clk)?buf_\d+$} [[[$up getInst] getMaster] getName]] ||
        [regexp {^(port|sram)_buffer_\d+$} [[$up getInst] getName]]} {
      break
    }
    set inst [$up getInst]
  }
  dict set reset_roots [[[$inst findITerm A] getNet] getName] [$inst getName]
}
set index 0
dict for {root last} $reset_roots {
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [get_pins $last/A]] \
    -buffer_name reset_delay_regs_$index -net_name reset_delay_regs_${index}_net
  puts "eco: $delay_cell on the whole of net $root, the root of a buffer tree that drives reset pins of u_top_regs"
  incr index
}
dict for {net_name pins} $reset_loads {
  set sta_pins [lmap name $pins {get_pins $name}]
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $sta_pins 0]] -load_pins $sta_pins \
    -buffer_name reset_delay_regs_$index -net_name reset_delay_regs_${index}_net
  puts "eco: $delay_cell in front of [llength $pins] reset pins of u_top_regs on net $net_name"
  incr index
}

# Synchronisers between the core and ring trees in mode shift. Their first
# stages take the other tree's register output with no logic between, and
# mode func has no hold check on them (the crossing's false path), but in
# shift both sides run on scan_clk. After the shift balance a first trial
# of this stage left the setting link's replay acknowledge and request
# synchronisers 0.106 and 0.030 ns short of hold at tt, and 0.088 and 0.042
# ns at ff, and the fifth rebuild's sign-off, with delay cells on the four
# ring-to-core ones, read the status link's request synchroniser 0.086 ns
# short at ss and the command link's acknowledge synchroniser 0.048 ns at
# ff. A delay cell goes in front of the first stage of every synchroniser
# of the three links, both ways, and of the table's pending flag, which
# together are every synchroniser of the constraints' crossings between
# the trees; each keeps its one source. Their func setup (maximum delay)
# slack is 8.5 ns or more at ss.
set index 0
foreach pattern {
  u_top_regs/u_setting_link/u_request_sync/stage*/D
  u_top_regs/u_setting_link/u_acknowledge_sync/stage*/D
  u_top_regs/u_setting_link/g_replay.u_replay_request_sync/stage*/D
  u_top_regs/u_setting_link/g_replay.u_replay_acknowledge_sync/stage*/D
  u_top_regs/u_command_link/u_request_sync/stage*/D
  u_top_regs/u_command_link/u_acknowledge_sync/stage*/D
  u_top_regs/u_status_link/u_request_sync/stage*/D
  u_top_regs/u_status_link/u_acknowledge_sync/stage*/D
  u_top_regs/u_setting_link/g_replay.u_all_seen_sync/stage*/D
  u_top_regs/u_table_pending_sync/stage*/D
} {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "eco: no synchroniser input matches $pattern"
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name sync_delay_$index -net_name sync_delay_${index}_net
    puts "eco: $delay_cell in front of [get_full_name $pin]"
    incr index
  }
}

# Other shift hold misses between the trees in the fifth rebuild's sign-off:
# the status link's crossing data (payload into ring_value, 43 endpoints,
# -0.072 ns at ff; their func maximum delay slack is 9.0 ns at ss) and the
# ring input ports into u_quad0's ring pins (-0.038 ns at ff; func setup
# slack 18.9 ns at ss). Every crossing data pin of the constraints'
# crossings between the trees, both ways, is such a path: the setting and
# command links' core_data and core_index and the status link's
# ring_value, whose func maximum delay slack is 9 ns or more at ss. Each
# pin gets a delay cell of its own.
set index 0
foreach pattern {
  u_top_regs/u_status_link/ring_value*/D
  u_top_regs/u_setting_link/core_data*/D
  u_top_regs/u_setting_link/core_index*/D
  u_top_regs/u_command_link/core_data*/D
  u_top_regs/u_command_link/core_index*/D
  u_quad0/ring_in_*
} {
  set pins [get_pins $pattern]
  if {![llength $pins]} {
    error "eco: no pin matches $pattern"
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name shift_delay_$index -net_name shift_delay_${index}_net
    incr index
  }
  puts "eco: $delay_cell in front of each of [llength $pins] pins $pattern"
}

# Element slot repeaters. elem_slot reaches each quadrant's pin on the
# quadrant's south edge along the south strip, where met4 and met5 are
# closed, and the fourth rebuild's sign-off missed setup by 0.201 ns at ss
# into u_quad0 (flat timing -0.497 ns into the quadrants' clock gate
# enables): its last buffer drove 861 um of strip wire (161 fF) to the pin,
# 0.66 ns with the wire. The setup repair below cannot see this path, since
# with both corners loaded its launch clock, the forwarded conv_clk, takes
# a latency that mixes them (the sign-off tool's notes on forwarded
# clocks). Each quadrant pin whose driver lies over 600 um away gets a
# buf_16 halfway along, which halves the wire that each buffer drives.
set index 0
foreach quadrant {u_quad0 u_quad1 u_quad2 u_quad3} {
  set iterm  [[$block findInst $quadrant] findITerm elem_slot]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: $quadrant/elem_slot has no driving cell"
  }
  set pin_box    [$iterm getBBox]
  set driver_box [$driver getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
  set reach [expr {(abs($px - $dx) + abs($py - $dy)) / [$block getDbUnitsPerMicron]}]
  if {$reach <= 600.0} {
    continue
  }
  set pin [get_pins $quadrant/elem_slot]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns [expr {round(($px + $dx) / 2)}]] [ord::dbu_to_microns [expr {round(min($py, $dy))}]]] \
    -buffer_name elem_slot_repeater_$index -net_name elem_slot_repeater_${index}_net
  puts [format "eco: buf_16 halfway between %s and %s/elem_slot (%.0f um apart)" [[$driver getInst] getName] $quadrant $reach]
  incr index
}

# Nets that the repairs below add or change are estimated from placement;
# every other net keeps its extracted parasitics (with the mux's estimates),
# which are read again over the estimates. With neither, the resizer fell
# back to wire load models (EST-0027), and the electrical repair of this
# stage's first runs hung 159 fF on a clkbuf_1 at the elem_slot input
# (2.9 ns of slew, setup -2.07 ns at ss in the sign-off). Estimates from
# the saved global routes stop the repair (RSZ-0074: routes missing to
# some pins). The delay cells above go in first, since insert_buffer stops
# on the mixed state (EST-0104); their nets are estimated here.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report/eco_mux_$corner.spef
}

# Electrical and hold repair may buffer the input nets of the pin buffers,
# which they refuse at a do-not-touch load (RSZ-3006, which stopped the
# electrical repair in a trial on the fourth rebuild's database): the mark
# is lifted around both.
foreach inst [$block getInsts] {
  if {[regexp {^(port|sram)_buffer_\d+$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The electrical repair keeps the placement and tree stages' margin of 10%.
# A run at 25% resized 1,555 cells and added 228 buffers (333 and 70 at
# 10%), the legalisation behind it moved 1,961 cells (444 at 10%), its
# detailed route took 20 iterations, and the sign-off still found 21 data
# pins over 0.5 ns at ss, as at 10%.
set eco_slew_margin $slew_margin
# Electrical repair on the extracted parasitics. The routing stage's layout
# of the fourth rebuild had 1,530 pins over the 0.5 ns transition limit at
# ss, most at the ends of long repair chains that placement's estimates had
# read as short. A failure here (the resizer may refuse a net of the saved
# global routes) is reported and the stage goes on with what was repaired.
set transition_before [sta::max_slew_violation_count]
if {[catch {repair_design -slew_margin $eco_slew_margin} message]} {
  puts "eco: electrical repair stopped: $message"
}
puts "eco: pins over their transition limit at ss: $transition_before before the electrical repair, [sta::max_slew_violation_count] after"

# Setup after the electrical repair, which may slow a path by its new
# buffers (-0.091 ns at elem_slot in a trial on the fourth rebuild's
# database), by sizing and pin swaps only.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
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

# The cells that the repairs added, resized or moved, for the record.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
    puts "eco: touched [$inst getName] ([[$inst getMaster] getName]) at [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]"
  }
}
puts "eco: $touched cells new, resized or moved"

global_route -end_incremental -congestion_report_file $report/congestion_eco.rpt

# Every signal net is routed again from its guide, the PLL reference's
# drawn wire excepted. The fourth rebuild's ECO took up only the nets of the
# changed cells (and in later attempts their neighbours' nets), and the
# detailed router, in its incremental mode in a fresh session, stopped five
# times with DRT-1231 on a register's RESET_B that no change came near
# (u_track/u_weight_engine/weight_i_full[16], 200 um from the nearest
# change), where a session of its own on the same database found an access
# point for that pin. A fresh session also read 149 spacing markers on the
# double-width ring spine's own wires that the routing stage had ended
# without, and ripped up the nets around them. Routed again in full, the
# router meets the same work as in the routing stage, which ended with no
# marker on the same guides, and the trunk nets keep their double-width rule.
# The nets whose pins changed have new guides from the incremental global
# route above; every other net keeps the guide of the global routing stage.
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
puts "eco: $rerouted nets rerouted from their guides"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# As in the routing stage, the router stops after 24 iterations: at two
# markers left, each further iteration took a minute on the fourth rebuild.
# Should the router still stop on a pin without an access point (DRT-1231)
# in an antenna round's incremental route, the wires of every net within
# 10 um of that pin's cell are taken up too and the router runs again, five
# times at most, as the sign-off tool's notes on ECOs advise. The pin is
# read from the stage's log, since the error carries only its number.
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
eco_route -output_drc $report/eco_drc.rpt -verbose 1 -droute_end_iter 24
# The detailed router takes up the drawn reference as well: in the first
# runs of this stage it moved the last stretch over the PLL's pin from met3
# to met2, into the PLL's met2 obstruction and off its met3 pin (an open
# and a short in the sign-off's routing check), and reported no marker.
# The reference is drawn again on every database that the stage writes.
straight_reference
write_db $out/6_2_eco_timing.odb

# A net's routed wire as text: every opcode of its wire with its layer,
# point or via, to tell whether a round drew it again.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      lappend text $op [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend text $op [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend text $op [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend text $op [[$decoder getVia] getName]
    } else {
      lappend text $op
    }
  }
  return $text
}

proc markers {file} {
  set handle [open $file]
  set count  [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $count
}
set base_markers [markers $report/eco_drc.rpt]
puts "eco: $base_markers markers after detailed routing"
foreach net [$block getNets] {
  if {[lsearch -exact $trunk_nets $net] >= 0 || [$net getName] eq "ref_clk"} {
    set pieces [net_pieces $net]
    if {$pieces != 1} {
      puts "eco: [$net getName] in $pieces pieces after detailed routing"
    }
  }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Routed wires break the antenna rules on far more nets than the global
# routes showed, and the trunk nets routed again above bring their own.
# They get diodes and are routed again, as in the routing stage, for up to
# three rounds. A round is kept only while it ends with no routing marker
# and fewer nets over the antenna ratio: in the third rebuild one round took
# the markers from 2 to 64, and in the fourth the routing stage's first
# round cleared 171 nets for one marker. The database of the best round is
# the stage's result.
set found_antennas [check_antennas -report_file $report/antennas_eco_0.txt]
set best_antennas  $found_antennas
set best_db        $out/6_2_eco_timing.odb
puts "eco: $found_antennas nets over the antenna ratio before the rounds"
# The trunk nets lost their double-width rule before the repair (above);
# their names are kept for the connectivity test below.
for {set round 1} {$round <= 3 && $found_antennas > 0} {incr round} {
  # A round whose repair stops is not kept, and the stage ends with the best
  # database so far.
  if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_route_margin -diode_only -allow_congestion} message]} {
    puts "eco: antenna round $round stopped in its repair ($message) and is not kept"
    break
  }
  drop_reference_diodes
  set signatures [dict create]
  foreach net $trunk_nets {
    dict set signatures [$net getName] [wire_signature $net]
  }
  eco_route -output_drc $report/eco_drc_antennas_$round.rpt -verbose 1 -droute_end_iter 24
  set drc_file $report/eco_drc_antennas_$round.rpt
  # A trunk net that the round routed again, in part or whole, is routed
  # again in whole at single width, so that no jog joins a single-width
  # piece to a double-width one (the fifth rebuild's 14 m3.2 markers).
  set redrawn {}
  foreach net $trunk_nets {
    if {[wire_signature $net] ne [dict get $signatures [$net getName]]} {
      lappend redrawn $net
    }
  }
  if {[llength $redrawn]} {
    puts "eco: antenna round $round changed trunk nets [join [lmap net $redrawn {$net getName}] {, }]; routed again in whole"
    foreach net $redrawn {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_route -output_drc $report/eco_drc_antennas_${round}_trunk.rpt -verbose 1 -droute_end_iter 24
    set drc_file $report/eco_drc_antennas_${round}_trunk.rpt
  }
  # The router takes up the drawn reference in each round too (in the second
  # pass on the fourth rebuild it left ref_clk in two pieces), and the
  # reference is drawn again on every database that the stage writes: it is
  # drawn before the round is judged.
  straight_reference
  set found_markers  [markers $drc_file]
  set found_antennas [check_antennas -report_file $report/antennas_eco_$round.txt]
  puts "eco: antenna round $round left $found_markers markers and $found_antennas nets over the ratio"
  # An incremental route cut the double-width trunk nets of the third
  # rebuild without a marker, so each trunk net and the drawn reference
  # must still join all their pins (flow/net_pieces.tcl). The fourth
  # rebuild's stage tested their lengths instead, and refused a round that
  # cleared 71 of 74 nets because clock_trunk_0_net, routed again without
  # its rule, came out 30% shorter: a length cannot tell a straighter route
  # from a cut.
  set open_nets {}
  foreach net [concat $trunk_nets [list [$block findNet ref_clk]]] {
    set pieces [net_pieces $net]
    if {$pieces != 1} {
      lappend open_nets "[$net getName] ($pieces pieces)"
    }
  }
  if {[llength $open_nets]} {
    puts "eco: round $round left open: [join $open_nets {, }]"
  }
  # A round is kept only with no more routing markers than the first
  # detailed route and fewer nets over the ratio than the best so far: the
  # routing, DRC and LVS checks rest on the routed wires, and a round must
  # not trade them for antennas.
  # A round that is not kept does not end the rounds: the next one repairs
  # and routes again from it, and may clear its markers (the second pass on
  # the fourth rebuild stopped after a round that left 3 nets over the ratio
  # and one met1 short).
  if {$found_markers > $base_markers || $found_antennas >= $best_antennas || [llength $open_nets]} {
    puts "eco: antenna round $round is not kept ($found_markers markers against $base_markers, $found_antennas nets over the ratio against $best_antennas, [llength $open_nets] open nets)"
    continue
  }
  set best_antennas $found_antennas
  set best_db    $out/6_2_eco_round_$round.odb
  straight_reference
  write_db $best_db
}
puts "eco: result from [file tail $best_db]"
file copy -force $best_db $out/6_2_eco.odb
