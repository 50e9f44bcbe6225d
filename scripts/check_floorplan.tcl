# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ============================================================================

set design $::env(DESIGN)
set odb    $::env(ODB)
set build  build/$design
source flow/kit.tcl
source flow/$design/settings.tcl

if {![file exists $odb]} {
  puts "FAIL database: $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc fail {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}
proc pass {item message} {
  puts "PASS $item: $message"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Pin sides as {pattern edge}, first match wins, with an optional distance
# in microns from the north end of a west or east edge; keep-outs as
# {instance halo}
# in microns; macros as {instance orientation}, and their top edges as
# {pitch offset} in microns.
set targets [dict create \
  bf_quadrant [dict create \
    utilisation_max 50.0 \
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
    top_layer       met5 \
    supply_layer    met4 \
    chains          {0 u_pll/clk_out 1 ring_clk} \
    pins {
      {elem_*      south}
      {sum_*       north}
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
    macro_grid      {6.9 0.8}]]

if {![dict exists $targets $design]} {
  fail targets "no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    fail placement "[$inst getName] is not placed"
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilisation [expr {100.0 * $used / $core_area}]
if {![dict exists $target utilisation_max]} {
  pass utilisation [format "%.1f%% of the core, no bound at this level" $utilisation]
} elseif {$utilisation > [dict get $target utilisation_max]} {
  fail utilisation [format "%.1f%% of the core, over %.1f%%" $utilisation [dict get $target utilisation_max]]
} else {
  pass utilisation [format "%.1f%% of the core (%.0f of %.0f um2)" $utilisation $used $core_area]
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
dict for {name halo} [dict get $target keep_outs] {
  set owner [$block findInst $name]
  if {$owner eq "NULL"} {
    fail keep_out "$name is missing"
    continue
  }
  set box  [$owner getBBox]
  set grow [expr {round($halo * $dbu)}]
  set x0 [expr {[$box xMin] - $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y1 [expr {[$box yMax] + $grow}]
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
  foreach net [$block getNets] {
    set own [lsearch -exact [lmap iterm [$net getITerms] {$iterm getInst}] $owner]
    if {![$net isSpecial] || $own >= 0} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
          fail keep_out "a [$net getName] shape lies within $halo um of $name"
          incr inside
        }
      }
    }
  }
  if {!$inside} {
    pass keep_out "nothing within $halo um of $name"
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

set handle   [open $build/scan_off.txt]
set scan_off [split [string trim [read $handle]] \n]
close $handle

# Hold repair and port buffering put buffers and delay cells on the links:
# the output net of the buffer run that reaches a scan input or the port.
proc scan_buffer {net scan_out} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    for {set depth 0} {$out ne "NULL" && $depth < 8} {incr depth} {
      if {[lsearch -exact [$out getBTerms] $scan_out] >= 0} {
        return [[$inst findITerm X] getNet]
      }
      foreach load [$out getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          return [[$inst findITerm X] getNet]
        }
      }
      set follow NULL
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} [[[$load getInst] getMaster] getName]]} {
          set follow [[[$load getInst] findITerm X] getNet]
        }
      }
      set out $follow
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
if {$failures} {
  puts "check_floorplan: $design FAILED ($failures items)"
  exit 1
}
puts "check_floorplan: $design passed"
