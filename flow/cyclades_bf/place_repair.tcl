# ============================================================================
# place_repair.tcl
# The top's own repair at placement: element bus repeaters and the margin of
# the setup repair
# ============================================================================
# Sourced by the placement stage (flow/place.tcl) after its electrical
# repair and before its setup repair.
#
# ----------------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------------
# The architecture's timing budget asks the top's placed design to keep at
# least +0.5 ns at ss before detailed routing, since routing first took 4 ns
# from placed slack on detoured nets. The placement stage's setup repair
# works to that margin here, with 0.05 ns over it (the tree stage and global
# routing repair to their own, smaller margin). A trial of the element bus
# below on the sixth rebuild's placed database, with no further repair,
# read +0.385 ns at ss, on the tracking loop's integral products
# (u_track/u_loop), and +0.445 ns on elem_slot into u_quad0.
set place_setup_margin 0.55
#
# ----------------------------------------------------------------------------
# Element bus
# ----------------------------------------------------------------------------
#
# elem_valid and elem_slot are single die pins on the south edge at x 2,174
# um, each shared by the four quadrants, whose pins lie on the quadrants'
# south edges at x 554, 1,604, 2,654 and 3,704 um (u_quad0 to u_quad3):
# up to 1,620 um along the south strip, where only met1 to met3 run. In the
# sixth rebuild the electrical repair strung nine buffers of drive 4 to 16
# along each outer branch, among them a buf_16 driving 1,185 um (0.215 pF)
# into a buf_6 (0.41 ns there) and clusters of buf_6 within 20 um of each
# other: 2.04 ns from the port to u_quad3's pin at ss on placement
# estimates, where the quadrant's view leaves 1.62 ns. The setup repair
# took it from -0.817 to -0.432 ns and stopped; the placed design read
# -0.416 ns at ss on these two pins alone.
#
# Each pin's net is built anew here as two chains of buf_16, one each way
# along the strip: a buffer beside the port for each side, which feeds the
# inner quadrant's pin, and one at the inner quadrant's pin, which drives
# the wire to the outer quadrant's pin. An outer pin is two buffers from
# the port. A trial on the sixth rebuild's placed database read elem_slot
# into u_quad0 at +0.28 ns at ss with a third buffer in the chain (each
# stage took 0.36 ns). The first placement with two, the second halfway
# between the inner and the outer pins, read +0.458 ns there; with that
# buffer moved on the same placed database, +0.491 ns at 30% of the way
# from the port to the outer pin, +0.508 ns at 35% (about the inner pin)
# and +0.489 ns at 50%. The buffers are marked do-not-touch, so that no later repair takes
# them out or sizes them down; the later stages may still add buffers on
# their nets.

set elem_master  sky130_fd_sc_hd__buf_16
set elem_created {}

# Every buffer between a port and its loads, through buffers only
proc elem_tree {net} {
  set buffers {}
  set sinks   {}
  set nets    [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets at]
    foreach iterm [$at getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# A buffer at x, y (microns) whose input takes net and whose output drives
# the given input pins on a new net
proc elem_buffer {name net loads x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::elem_master] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType SIGNAL
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::elem_created $inst
  return $inner
}

set block [ord::get_db_block]
foreach {port row_y} {elem_valid 16.32 elem_slot 13.60} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  lassign [elem_tree $net] buffers sinks
  # The net must reach the four quadrants' pins of the same name and nothing
  # else, or this script no longer describes it.
  set found [lsort [lmap iterm $sinks {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set want  [lsort [lmap quadrant {u_quad0 u_quad1 u_quad2 u_quad3} {string cat $quadrant / $port}]]
  if {$found ne $want} {
    error "place_repair: $port reaches $found, not the four quadrants' pins alone"
  }
  # The repair's buffers and their nets go; the quadrants' pins return to
  # the port's net.
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set out_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && $out_net ne $net} {
      odb::dbNet_destroy $out_net
    }
  }
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin    [dict create]
  set pin_x  [dict create]
  foreach iterm $sinks {
    set quadrant [[$iterm getInst] getName]
    set qbox     [$iterm getBBox]
    dict set pin   $quadrant $iterm
    dict set pin_x $quadrant [ord::dbu_to_microns [expr {([$qbox xMin] + [$qbox xMax]) / 2}]]
  }
  # West: u_quad1 inner, u_quad0 outer; east: u_quad2 inner, u_quad3 outer.
  foreach {side inner outer step} {west u_quad1 u_quad0 -12.0 east u_quad2 u_quad3 12.0} {
    set name     elem_repeater_${port}_$side
    set inner_x  [dict get $pin_x $inner]
    set outer_x  [dict get $pin_x $outer]
    # Built from the far end, so that each new buffer takes the net behind it.
    elem_buffer ${name}_1 $net [list [dict get $pin $outer]] $inner_x $row_y
    elem_buffer ${name}_0 $net [list [dict get $pin $inner] [[$block findInst ${name}_1] findITerm A]] \
      [expr {$port_x + $step}] $row_y
    puts [format "place_repair: %s %s: buf_16 at x %.1f (port, feeding %s at %.1f) and at %.1f (driving %s at %.1f um)" \
      $port $side [expr {$port_x + $step}] $inner $inner_x $inner_x $outer $outer_x]
  }
  puts "place_repair: $port: [llength $buffers] repair buffers taken out, 4 repeaters built"
}
# Supplies first: global_connect skips cells marked do-not-touch.
global_connect
foreach inst $elem_created {
  $inst setDoNotTouch 1
}
