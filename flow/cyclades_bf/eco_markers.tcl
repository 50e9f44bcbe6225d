# ============================================================================
# eco_markers.tcl
# Last routing markers of the top, repaired on the routed database
# ============================================================================
#
# The final ECO stage (flow/cyclades_bf/eco_final.tcl) stops each detailed
# route after 24 iterations and keeps the database of its best antenna
# round. On the sixth rebuild the routing, ECO and final ECO stages ended
# with up to eleven markers between signal nets at the PLL zone's north-east
# corner, where the zone's obstructions on met1 to met5 meet the first row
# above the zone and the first row east of it, and every route from the
# logic above the zone to the band east of it turns. This stage reads the
# final ECO stage's kept database and counts the markers in that database's
# own report. With none, it writes the database unchanged. With any, it
# routes the nets around them again on the routed database (below), and
# draws the PLL reference again as the ECO stages draw it. It stops with an
# error if a marker is left, if more nets are over the antenna ratio than
# before, or if a trunk net or the reference is left in pieces.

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
set_routing_layers -signal $routing_layers -clock $clock_layers
set_thread_count $::env(THREADS)
file mkdir $report
set block [ord::get_db_block]

proc markers {file} {
  set handle [open $file]
  set count  [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Markers of the kept database
# ----------------------------------------------------------------------------
# The final ECO stage names the database that it kept on its last line of
# that kind; each of its databases has its own router report.
set handle [open $out/logs/eco_final.log]
set text   [read $handle]
close $handle
set kept [lindex [regexp -all -inline -line {^eco_final: result from (\S+\.odb)} $text] end]
if {$kept eq ""} {
  error "eco_markers: the final ECO stage's log names no kept database"
}
if {$kept eq "6_3_eco_final_timing.odb"} {
  set kept_report $report/eco_final_drc.rpt
} elseif {[regexp {^6_3_eco_final_round_(\d+)\.odb$} $kept all round]} {
  set kept_report $report/eco_final_drc_antennas_$round.rpt
} else {
  error "eco_markers: unknown kept database $kept"
}
set found [markers $kept_report]
puts "eco_markers: $found markers in [file tail $kept_report], the report of $kept"
if {$found == 0} {
  write_db $out/6_4_eco_markers.odb
  puts "eco_markers: database written unchanged"
  exit
}

# ----------------------------------------------------------------------------
# Trunk nets and the reference, as in the ECO stages
# ----------------------------------------------------------------------------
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

# The PLL reference on met2, met3 only over its two pins, as the final ECO
# stage draws it (flow/cyclades_bf/eco_final.tcl, straight_reference)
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
  puts "eco_markers: ref_clk drawn on met2 at y [ord::dbu_to_microns $y] um, met3 over its two pins"
}

set trunk  [trunk_nets]
set before [check_antennas -report_file $report/antennas_eco_markers_0.txt]
puts "eco_markers: $before nets over the antenna ratio before the route"

# ----------------------------------------------------------------------------
# Detailed routing around the markers
# ----------------------------------------------------------------------------
# The router, run on the routed database as it stands, loads every wire and
# works only where it finds markers. Run so at six threads on the sixth
# rebuild's final ECO database before its antenna round, it took the 11
# markers at the zone's corner to 3 in 16 iterations of about a minute each
# and went no further. Taking up instead the wires of every net with a pin
# within 10 um of a marker (71 nets) left 105 markers after 12 iterations.
# The markers lie on the first met2 track east of the zone and the first
# met1 tracks above it, beside the zone's wide obstructions, which the nets
# routed again from their guides all sought. The attempts here are
# therefore the narrowest first: the router alone, then the markers' own
# nets taken up, then also the nets of the cells within 2 um of a marker.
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
    error "eco_markers: [markers $file] markers in $file, but [llength $boxes] read with their box"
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
        error "eco_markers: net $name of a marker is not found"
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

set plan  {1 none 2 0.0 3 2.0}
set boxes [marker_boxes $kept_report]
set left  [llength $boxes]
foreach {attempt reach} $::plan {
  if {$reach eq "none"} {
    puts "eco_markers: attempt $attempt takes up no net ($left markers)"
  } else {
    set taken [take_up $boxes $reach]
    puts "eco_markers: attempt $attempt takes up $taken nets within $reach um of $left markers"
  }
  detailed_route -output_drc $report/eco_markers_drc_$attempt.rpt -verbose 1 -droute_end_iter 20
  set boxes [marker_boxes $report/eco_markers_drc_$attempt.rpt]
  set left  [llength $boxes]
  puts "eco_markers: attempt $attempt leaves $left markers"
  if {$left == 0} {
    break
  }
}
straight_reference
set after [check_antennas -report_file $report/antennas_eco_markers_1.txt]
set open  [open_trunk_nets $trunk]
puts "eco_markers: $left markers, $after nets over the antenna ratio and [llength $open] nets in pieces after the route"
write_db $out/6_4_eco_markers.odb
if {$left > 0 || $after > $before || [llength $open]} {
  error "eco_markers: the route left $left markers, $after nets over the antenna ratio (from $before) and open nets: [join $open {, }]"
}
