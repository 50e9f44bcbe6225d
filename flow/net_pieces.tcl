# ============================================================================
# net_pieces.tcl
# Connectivity of one routed net, from its wire and its pins' shapes
# ============================================================================
# net_pieces NET returns the number of separate pieces that the net's pins
# fall into: 1 for a connected net, more for an open one, and 0 for a net
# without pins. Each segment of the net's wire is a rectangle on its layer,
# as wide as the layer's minimum width (a double-width wire is wider still,
# so that a touch found here holds for it too); each via joins its two
# layers at its point; each pin is the bounding box of its cell pin on the
# pin's first layer, or the port's box on its layer. Shapes on one layer
# that touch or overlap join, as do a via's two ends, and the pins then
# count the pieces. It serves the ECO stage, whose antenna rounds route the
# trunk nets again: a round that leaves a trunk net in pieces is not kept.
# A shorter route is no sign of a cut, since a net routed again without its
# double-width rule may take a straighter path.

proc net_pieces {net} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  # Shapes: list of {layer xlo ylo xhi yhi}, and joins between shape indices
  set shapes {}
  set joins  {}
  set half   [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set half [$layer getName] [expr {max([$layer getWidth] / 2, 1)}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last  {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last  {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set h [dict get $half $layer]
        if {[llength $last]} {
          lassign $last x0 y0
          lassign $point x1 y1
        } else {
          lassign $point x0 y0
          lassign $point x1 y1
        }
        lappend shapes [list $layer [expr {min($x0, $x1) - $h}] [expr {min($y0, $y1) - $h}] \
                                    [expr {max($x0, $x1) + $h}] [expr {max($y0, $y1) + $h}]]
        set last $point
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        if {![llength $last]} {
          error "net_pieces: a via of net [$net getName] without a point"
        }
        lassign $last x y
        set ends {}
        foreach end [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          set h [dict get $half $end]
          lappend ends [llength $shapes]
          lappend shapes [list $end [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $h}] [expr {$y + $h}]]
        }
        lappend joins $ends
        set bottom [[$via getBottomLayer] getName]
        set layer  [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      # Patches (RECT) fill minimum-area notches beside a path's own shapes
      # and join nothing that the path does not; their offsets do not reach
      # Tcl, so they are left out.
    }
  }
  # Pins
  set pins {}
  foreach iterm [$net getITerms] {
    set mterm  [$iterm getMTerm]
    set player ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set player [[$box getTechLayer] getName]
          break
        }
      }
      if {$player ne ""} {
        break
      }
    }
    if {$player eq ""} {
      error "net_pieces: pin [[$iterm getInst] getName]/[$mterm getName] has no shape"
    }
    set box [$iterm getBBox]
    lappend pins [llength $shapes]
    lappend shapes [list $player [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [llength $shapes]
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $pins]} {
    return 0
  }
  # Union of touching shapes on one layer
  set count  [llength $shapes]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  proc net_pieces_root {parent_name i} {
    upvar 1 $parent_name parent
    while {[lindex $parent $i] != $i} {
      set i [lindex $parent $i]
    }
    return $i
  }
  foreach pair $joins {
    lassign $pair a b
    set ra [net_pieces_root parent $a]
    set rb [net_pieces_root parent $b]
    if {$ra != $rb} {
      lset parent $ra $rb
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] li ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] lj bx0 by0 bx1 by1
      if {$li ne $lj || $ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} {
        continue
      }
      set ra [net_pieces_root parent $i]
      set rb [net_pieces_root parent $j]
      if {$ra != $rb} {
        lset parent $ra $rb
      }
    }
  }
  set roots [lsort -unique [lmap pin $pins {net_pieces_root parent $pin}]]
  return [llength $roots]
}

# wire_um NET returns the length of the net's routed wire in microns,
# summed over its segments (vias count nothing).
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last  {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# half_perimeter_um NET returns the half perimeter of its pins' bounding
# box in microns.
proc half_perimeter_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs] < 4} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
