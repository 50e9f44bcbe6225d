# ============================================================================
# check_floorplan.tcl
# Layout against the floorplan targets
# ============================================================================

set failures 0
proc fail {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}
proc pass {item message} {
  puts "PASS $item: $message"
}

foreach name {DESIGN ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail input "$name is not set"
  }
}
if {$failures} {
  exit 1
}
set design $::env(DESIGN)
set odb    $::env(ODB)
set build  build/$design
if {![file exists flow/$design/settings.tcl]} {
  fail design "flow/$design/settings.tcl is missing"
  exit 1
}
source flow/kit.tcl
source flow/$design/settings.tcl

if {![file exists $odb]} {
  fail database "$odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilisation windows in percent by stage; pin sides as {pattern edge},
# first match wins, with an optional distance in microns from the north end
# of a west or east edge; keep-outs as {instance halo} in microns; macros as
# {instance orientation}, and their top edges as {pitch offset} in microns.
# The south strip lies below the row of partitions and admits only the nets
# of the ports named, their buffers and taps.
set targets [dict create \
  bf_quadrant [dict create \
    stages          {placed final} \
    utilisation     {placed {45.0 50.0} final {48.0 52.0}} \
    top_layer       met4 \
    supply_layer    met4 \
    chains          {0 clk 1 ring_clk} \
    pins {
      {elem_*     south}
      {ring_in_*  west 80.0}
      {ring_out_* east 80.0}
      {*          north}
    } \
    keep_outs       {} \
    macros          {} \
    macro_grid      {}] \
  cyclades_bf [dict create \
    stages          {cts routed final} \
    top_layer       met5 \
    supply_layer    met4 \
    chains          {0 u_pll/clk_out 1 ring_clk} \
    pins {
      {elem_*      south}
      {conv_clk    south}
      {sum_*       north}
      {modem_clk   north}
      {ring_out_*  east}
      {*           west}
    } \
    keep_outs       {u_pll 20.0} \
    macros {
      {u_steer0 R0}
      {u_cal0   R0}
      {u_chbuf0 R0}
      {u_chbuf1 MY}
      {u_cal1   MY}
      {u_steer1 MY}
    } \
    macro_grid      {6.9 0.8} \
    partitions      {bf_quadrant 4} \
    south_strip     {elem_* conv_clk} \
    clock_roots     {u_pll/clk_out ring_clk scan_clk ref_clk} \
    clock_layer     met5]]

if {![dict exists $targets $design]} {
  fail targets "no targets for $design"
  exit 1
}
set target [dict get $targets $design]
foreach rule [dict get $target pins] {
  if {[lindex $rule 1] ni {north south east west}} {
    fail targets "pin rule {$rule} names no edge"
  }
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# Read from the database: routed wires and fill make a final layout, wires
# alone a routed one, nets that the tree builder marked as clock nets a
# clock tree, and none of these a placement. STAGE, where given, must agree.
set routed 0
set clocks 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[$net getSigType] eq "CLOCK"} {
    set clocks 1
  }
}
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set filled 1
    break
  }
}
set stage [expr {$routed ? ($filled ? "final" : "routed") : ($clocks ? "cts" : "placed")}]
puts "INFO stage: $odb is a $stage database"

if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  if {$::env(STAGE) ni {placed cts routed final}} {
    fail stage "no stage $::env(STAGE)"
  } elseif {$::env(STAGE) ne $stage} {
    fail stage "STAGE is $::env(STAGE), but $odb is a $stage database"
  }
}
if {$stage ni [dict get $target stages]} {
  fail stage "$design is judged at stage [join [dict get $target stages] { or }], not on a $stage database"
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
# Standard cells, tie cells, antenna diodes and taps over the core area; fill
# and decap cells do not count, and macros only at a level without a window.
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used      0.0
set macros    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    fail placement "[$inst getName] is not placed"
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilisation [expr {100.0 * $used / $core_area}]
set text [format "%.1f%% of the core (%.0f um2 of cells and taps, fill excluded, in %.0f um2)" $utilisation $used $core_area]
if {![dict exists $target utilisation]} {
  pass utilisation [format "%s and %.1f%% with the macros, no bound at this level" \
    $text [expr {100.0 * ($used + $macros) / $core_area}]]
} elseif {![dict exists $target utilisation $stage]} {
  fail utilisation "$text, no window at stage $stage"
} else {
  lassign [dict get $target utilisation $stage] low high
  if {$utilisation < $low} {
    fail utilisation [format "%s, below the %s window of %.1f to %.1f%%" $text $stage $low $high]
  } elseif {$utilisation > $high} {
    fail utilisation [format "%s, above the %s window of %.1f to %.1f%%" $text $stage $low $high]
  } else {
    pass utilisation [format "%s, within the %s window of %.1f to %.1f%%" $text $stage $low $high]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {![info exists routing_layers]} {
  set routing_layers none
}
set top_layer [lindex [split $routing_layers -] end]
if {$top_layer ne [dict get $target top_layer]} {
  fail routing_layers "the flow routes up to $top_layer, the target is [dict get $target top_layer]"
} else {
  pass routing_layers "the flow routes $routing_layers"
}

set tech      [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set above     0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
if {$above} {
  fail routing_layers "$above supply shapes lie above [dict get $target top_layer]"
}

set before   $failures
set supplies 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  incr supplies $supply
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne [dict get $target supply_layer]} {
        fail supply_pins "[$bterm getName] has a pin on $layer"
      }
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail pins "[$bterm getName] has a pin on $layer"
      }
    }
  }
}

if {$supplies == 0} {
  fail supply_pins "the layout has no supply pins"
} elseif {$failures == $before} {
  pass supply_pins "$supplies supply ports with pins on [dict get $target supply_layer]"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set misplaced 0
set counted   0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach rule [dict get $target pins] {
    lassign $rule pattern edge corner
    if {[string match $pattern $name]} {
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail pins "$name has no pin"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set side [expr {
      [$box yMin] <= [$die yMin] ? "south" :
      [$box yMax] >= [$die yMax] ? "north" :
      [$box xMin] <= [$die xMin] ? "west"  :
      [$box xMax] >= [$die xMax] ? "east"  : "inside"}]
    if {$side ne $edge} {
      fail pins "$name lies on the $side edge, the target is $edge"
      incr misplaced
    } elseif {$corner ne "" && [$die yMax] - [$box yMin] > $corner * $dbu} {
      fail pins "$name lies more than $corner um from the north corner"
      incr misplaced
    }
  }
  incr counted
}
if {!$misplaced} {
  pass pins "$counted signal pins on their edges"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set not_judged {}

# Every shape of a net's wire as {layer via xMin yMin xMax yMax}, with the
# router's patches, which the path iterator leaves out. A patch is stored as
# four offsets from the wire's last point.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      lappend shapes [list [[odb::dbWirePathShape_layer_get $item] getName] [$shape isVia] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  # Patches, whose code in the wire's own encoding is 14
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {![llength $offsets]} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set offsets [lassign $offsets offset]
      lassign $offset x0 y0 x1 y1
      lappend shapes [list [[$decoder getLayer] getName] 0 \
        [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
    }
  }
  return $shapes
}

# The zone is the owner grown by its halo and clipped to the die. No other
# instance may overlap it, and no wire, via, patch or supply shape of a net
# that does not reach the owner. The owner's own nets stay in their
# corridors: the band of one of their pins on the owner, 1 um either side,
# from that pin to the zone's edge on its side.
dict for {name halo} [dict get $target keep_outs] {
  set owner [$block findInst $name]
  if {$owner eq "NULL"} {
    fail keep_out "$name is missing"
    continue
  }
  set box    [$owner getBBox]
  set grow   [expr {round($halo * $dbu)}]
  set margin [expr {round(1.0 * $dbu)}]
  set x0 [expr {max([$box xMin] - $grow, [$die xMin])}]
  set y0 [expr {max([$box yMin] - $grow, [$die yMin])}]
  set x1 [expr {min([$box xMax] + $grow, [$die xMax])}]
  set y1 [expr {min([$box yMax] + $grow, [$die yMax])}]
  set inside 0
  foreach inst [$block getInsts] {
    if {$inst eq $owner} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      fail keep_out "[$inst getName] lies within $halo um of $name"
      incr inside
    }
  }

  # Corridors of the owner's nets
  set corridors [dict create]
  foreach iterm [$owner getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]} {
      set corridor [list [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] $x1 [expr {[$pin yMax] + $margin}]]
    } else {
      set corridor [list $x0 [expr {[$pin yMin] - $margin}] [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]
    }
    dict lappend corridors [$net getName] $corridor
  }

  # Offending shapes, gathered by net, layer and owner's net as {count box}
  set found    [dict create]
  set supplies 0
  set wires    0
  foreach net [$block getNets] {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        lappend shapes [list $layer [$sbox isVia] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        incr supplies
      }
    }
    set routed [wire_shapes $net]
    incr wires [llength $routed]
    set own [dict exists $corridors [$net getName]]
    foreach shape [concat $shapes $routed] {
      lassign $shape layer via sx0 sy0 sx1 sy1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }

      # An own net's shape passes if its part in the zone lies in a corridor.
      set kept 0
      if {$own} {
        foreach corridor [dict get $corridors [$net getName]] {
          lassign $corridor cx0 cy0 cx1 cy1
          if {max($sx0, $x0) >= $cx0 && min($sx1, $x1) <= $cx1 && max($sy0, $y0) >= $cy0 && min($sy1, $y1) <= $cy1} {
            set kept 1
          }
        }
      }
      if {$kept} {
        continue
      }
      set key [list [$net getName] [expr {$via ? "a via to $layer" : $layer}] $own]
      if {[dict exists $found $key]} {
        lassign [dict get $found $key] count bx0 by0 bx1 by1
        dict set found $key [list [incr count] [expr {min($bx0, $sx0)}] [expr {min($by0, $sy0)}] \
          [expr {max($bx1, $sx1)}] [expr {max($by1, $sy1)}]]
      } else {
        dict set found $key [list 1 $sx0 $sy0 $sx1 $sy1]
      }
    }
  }

  # Offenders, at most 20 lines
  set lines 0
  foreach key [lsort [dict keys $found]] {
    lassign $key net layer own
    lassign [dict get $found $key] count bx0 by0 bx1 by1
    set where [format "%d shape%s in x %.3f to %.3f um, y %.3f to %.3f um" $count [expr {$count > 1 ? "s" : ""}] \
      [expr {double($bx0) / $dbu}] [expr {double($bx1) / $dbu}] [expr {double($by0) / $dbu}] [expr {double($by1) / $dbu}]]
    if {[incr lines] > 20} {
      continue
    }
    if {$own} {
      fail keep_out "$net, a net of $name, runs on $layer outside its corridors within $halo um of $name ($where)"
    } else {
      fail keep_out "$net runs on $layer within $halo um of $name ($where)"
    }
  }
  if {$lines > 20} {
    fail keep_out "[expr {$lines - 20}] more nets and layers not listed"
  }
  incr inside $lines

  set judged [format "zone x %.3f to %.3f um, y %.3f to %.3f um; %d instances, %d supply shapes and %d wire shapes of %d nets judged" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    [llength [$block getInsts]] $supplies $wires [llength [$block getNets]]]
  if {$stage ni {routed final}} {
    lappend not_judged "keep_out wires"
  }
  if {!$inside} {
    pass keep_out "nothing within $halo um of $name but its own nets in their corridors ($judged)"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# An SRAM sits inside its wrapper, which the flat netlist names
# wrapper\/u_macro.
set before $failures
foreach entry [dict get $target macros] {
  lassign $entry name orient
  set inst NULL
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] isBlock] && [regsub -all {\\(.)} [$candidate getName] {\1}] in [list $name $name/u_macro]} {
      set inst $candidate
    }
  }
  if {$inst eq "NULL"} {
    fail macros "$name is missing"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail macros "$name is [$inst getOrient], the target is $orient"
  }
  if {[llength [dict get $target macro_grid]]} {
    lassign [dict get $target macro_grid] pitch offset
    set top    [expr {double([[$inst getBBox] yMax]) / $dbu}]
    set remain [expr {fmod($top - $offset, $pitch)}]
    if {min($remain, $pitch - $remain) > 0.01} {
      fail macros [format "%s has its top edge at %.3f um, not %.1f um above a multiple of %.1f um" $name $top $offset $pitch]
    }
  }
}

if {[llength [dict get $target macros]] && $failures == $before} {
  pass macros "[llength [dict get $target macros]] macros in their orientations and rows"
}

# ----------------------------------------------------------------------------
# South strip and clock layers
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}

# Offending objects are gathered by name and place, {count xMin xMax} each,
# and reported in at most 20 lines an item after a count of the names.
proc note_shape {name object place x0 x1} {
  upvar $name found
  set key [list $object $place]
  if {[dict exists $found $key]} {
    lassign [dict get $found $key] count low high
    dict set found $key [list [incr count] [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
  } else {
    dict set found $key [list 1 $x0 $x1]
  }
}

proc report_shapes {item found headline} {
  global dbu
  set names [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
  fail $item [format $headline [llength $names]]
  set lines 0
  foreach key [lsort [dict keys $found]] {
    lassign $key object place
    lassign [dict get $found $key] count low high
    set span [format "x %.3f to %.3f um" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    if {[incr lines] <= 20} {
      fail $item [expr {$count > 1 ? "$object $place ($count shapes from $span)" : "$object $place ($span)"}]
    }
  }
  if {$lines > 20} {
    fail $item "[expr {$lines - 20}] more lines not listed"
  }
}

if {[dict exists $target south_strip]} {
  lassign [dict get $target partitions] partition expected
  set partition_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      dict set partition_boxes [$inst getName] [list $inst [$inst getBBox]]
    }
  }
  if {[dict size $partition_boxes] != $expected} {
    fail south_strip "[dict size $partition_boxes] instances of $partition are placed, $expected expected"
  }
}

if {[dict exists $target south_strip] && [dict size $partition_boxes]} {
  set die       [$block getDieArea]
  set strip_top [tcl::mathfunc::min {*}[lmap {name entry} $partition_boxes {[lindex $entry 1] yMin}]]
  puts [format "INFO south_strip: y %.3f to %.3f um, below the row of %s" \
    [expr {double([$die yMin]) / $dbu}] [expr {double($strip_top) / $dbu}] $partition]

  # Strip nets: the named ports' nets, forward through buffers from an
  # input and back along single-load buffers from an output
  set allowed [dict create]
  foreach pattern [dict get $target south_strip] {
    if {![llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]} {
      fail south_strip "no port matches $pattern"
    }
  }
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern [dict get $target south_strip] {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set waiting [list [$bterm getNet]]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      if {$net eq "NULL" || [dict exists $allowed [$net getName]]} {
        continue
      }
      dict set allowed [$net getName] 1
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend waiting [[[$iterm getInst] findITerm X] getNet]
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
          set input [[[$driver getInst] findITerm A] getNet]
          if {$input ne "NULL" && [llength [$input getITerms]] == 2} {
            lappend waiting $input
          }
        }
      }
    }
  }

  # Cells in the strip: taps, fill and cells on strip nets alone
  set found [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] >= $strip_top || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $allowed [$net getName]]} {
        note_shape found "[$inst getName] ([[$inst getMaster] getName])" "stands in the strip on [$net getName]" \
          [$box xMin] [$box xMax]
        break
      }
    }
  }
  if {[dict size $found]} {
    report_shapes south_strip $found "%d cells in the strip are neither taps nor on the nets of [join [dict get $target south_strip] {, }]"
  }

  # Wires in the strip
  set before $failures
  if {$stage in {routed final}} {
    set found [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [dict exists $allowed [$net getName]]} {
        continue
      }
      foreach shape [wire_shapes $net] {
        lassign $shape layer via x0 y0 x1 y1
        if {$y0 < $strip_top} {
          note_shape found [$net getName] "runs on $layer in the strip" $x0 $x1
        }
      }
    }
    if {[dict size $found]} {
      report_shapes south_strip $found "%d nets other than those of [join [dict get $target south_strip] {, }] have wires in the strip"
    }
  } else {
    lappend not_judged "south_strip wires"
  }
  if {$failures == $before} {
    pass south_strip [format "only %s, their buffers and taps use the strip below y %.3f um (%d nets; %s)" \
      [join [dict get $target south_strip] ", "] [expr {double($strip_top) / $dbu}] [dict size $allowed] \
      [expr {$stage in {routed final} ? "cells and wires" : "cells only, no wires at stage $stage"}]]
  }

  # Clock nets: those that the tree builder marked, and all that the roots
  # reach through buffers, inverters, clock muxes and clock gates
  set clock_nets [dict create]
  set waiting {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend waiting $net
    }
  }
  foreach root [dict get $target clock_roots] {
    set bterm [$block findBTerm $root]
    if {$bterm ne "NULL"} {
      lappend waiting [$bterm getNet]
      continue
    }
    lassign [split $root /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      fail clock_layers "clock root $root is missing"
      continue
    }
    lappend waiting [[$inst findITerm $pin] getNet]
  }
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[is_buffer $inst] && $pin eq "A"} {
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $master] && $pin eq "A"} {
        lappend waiting [[$inst findITerm Y] getNet]
      } elseif {[regexp {__mux2_\d+$} $master] && $pin in {A0 A1}} {
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {[regexp {__(sdlclkp|dlclkp)_\d+$} $master] && $pin eq "CLK"} {
        lappend waiting [[$inst findITerm GCLK] getNet]
      }
    }
  }

  # A clock shape counts in the strip unless its net is a strip net, and
  # over a partition below the clock layer unless it lies within that
  # partition's own pin on the net.
  set tech   [ord::get_db_tech]
  set level  [[$tech findLayer [dict get $target clock_layer]] getRoutingLevel]
  set found  [dict create]
  set wired  0
  dict for {name net} $clock_nets {
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
      incr wired
    }
    foreach shape $shapes {
      lassign $shape layer via x0 y0 x1 y1
      if {$y0 < $strip_top && ![dict exists $allowed $name]} {
        note_shape found $name "runs in the strip on $layer" $x0 $x1
      }
      if {!$via && [[$tech findLayer $layer] getRoutingLevel] >= $level} {
        continue
      }
      dict for {instance entry} $partition_boxes {
        lassign $entry inst box
        set ox0 [expr {max($x0, [$box xMin])}]
        set oy0 [expr {max($y0, [$box yMin])}]
        set ox1 [expr {min($x1, [$box xMax])}]
        set oy1 [expr {min($y1, [$box yMax])}]
        if {$ox0 >= $ox1 || $oy0 >= $oy1} {
          continue
        }
        set at_pin 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne $net} {
            continue
          }
          set pin [$iterm getBBox]
          if {$ox0 >= [$pin xMin] && $ox1 <= [$pin xMax] && $oy0 >= [$pin yMin] && $oy1 <= [$pin yMax]} {
            set at_pin 1
          }
        }
        if {!$at_pin} {
          note_shape found $name [format "runs over %s on %s" $instance [expr {$via ? "a via to $layer" : $layer}]] $x0 $x1
        }
      }
    }
  }
  if {$stage ni {routed final}} {
    lappend not_judged clock_layers
    puts "INFO clock_layers: [dict size $clock_nets] clock nets, not judged before routing"
  } elseif {$wired == 0} {
    fail clock_layers "none of [dict size $clock_nets] clock nets has wires on a $stage database"
  } elseif {[dict size $found]} {
    report_shapes clock_layers $found "%d clock nets run in the south strip or over a partition below [dict get $target clock_layer]"
  } else {
    pass clock_layers "$wired clock nets keep out of the strip and cross the partitions on [dict get $target clock_layer] only"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is walked from its scan input through SCD and Q to its scan
# output; every flop must be on exactly one chain, in that chain's clock
# domain, except the synchronisers, which must stay plain flops.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net NULL
    foreach pin {CLK A0 A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

if {![file exists $build/scan_off.txt]} {
  fail chains "$build/scan_off.txt is missing"
  set scan_off {}
} else {
  set handle   [open $build/scan_off.txt]
  set scan_off [split [string trim [read $handle]] \n]
  close $handle
}

# Hold repair and port buffering put buffers and delay cells on the links,
# and a buffer can also feed other loads: the output net of the first buffer
# from which some branch of buffers reaches a scan input or the port.
proc is_link_buffer {iterm} {
  expr {[$iterm isInputSignal] && [regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} [[[$iterm getInst] getMaster] getName]]}
}

proc reaches_scan {net scan_out depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if {[is_link_buffer $load] && [reaches_scan [[[$load getInst] findITerm X] getNet] $scan_out [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc scan_buffer {net scan_out} {
  foreach iterm [$net getITerms] {
    if {![is_link_buffer $iterm]} {
      continue
    }
    set out [[[$iterm getInst] findITerm X] getNet]
    if {[reaches_scan $out $scan_out 1]} {
      return $out
    }
  }
  return NULL
}

set on_chain [dict create]
dict for {chain root} [dict get $target chains] {
  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail chains "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net    [$scan_in getNet]
  set length 0
  set broken ""
  while {$net ne "NULL" && [lsearch -exact [$net getBTerms] $scan_out] < 0} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {$next ne "NULL"} {
          set broken "net [$net getName] feeds two scan inputs"
        }
        set next [$iterm getInst]
      }
    }
    # Hold repair and port buffering put buffers and delay cells on the
    # links; the walk passes through a cell of that kind that the net feeds.
    if {$next eq "NULL"} {
      set through [scan_buffer $net $scan_out]
      if {$through ne "NULL"} {
        set net $through
        continue
      }
      set broken "net [$net getName] feeds no scan input and no scan output"
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      set broken "[$next getName] is reached twice"
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set domain [clock_root [$next findITerm CLK]]
    if {$domain ne $root} {
      fail chains "[$next getName] on chain $chain is clocked from $domain, not $root"
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$broken ne ""} {
    fail chains "chain $chain is broken: $broken"
  } elseif {$net eq "NULL"} {
    fail chains "chain $chain ends on an unconnected output"
  } else {
    pass chains "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__*df* $master]} {
    continue
  }
  set name  [$inst getName]
  set plain [regsub -all {\\(.)} $name {\1}]
  set synchroniser 0
  foreach path $scan_off {
    if {[string first $path/ $plain] == 0} {
      set synchroniser 1
    }
  }
  if {$synchroniser && [dict exists $on_chain $name]} {
    fail chains "synchroniser flop $plain is on chain [dict get $on_chain $name]"
  } elseif {!$synchroniser && ![dict exists $on_chain $name]} {
    fail chains "$plain is on no chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set judged [expr {[llength $not_judged] ? " ([join $not_judged {, }] not judged at stage $stage)" : ""}]
if {$failures} {
  puts "check_floorplan: $design FAILED at stage $stage ($failures items)$judged"
  exit 1
}
puts "check_floorplan: $design passed at stage $stage$judged"
