# ============================================================================
# eco_mend.tcl
# Last routing markers of the top, mended in a session of their own
# ============================================================================
#
# The final ECO stage (flow/cyclades_bf/eco_final.tcl) routes every net
# again and runs its antenna rounds. On the third ECO pass's database it
# ended with two shorts at the PLL zone's east edge (met1 at x 221.0 um and
# met2 at x 224.7 um, y 529 um), which the router kept through 24
# iterations and three antenna rounds with every other wire in place. Here
# the wires of every net with a pin within 10 um of each marker, and of the
# nets that the marker names, are taken up and routed again on their guides,
# so that the router meets the corner with nothing of the old attempt left
# in it. The result is kept only with fewer markers, no more nets over the
# antenna ratio and every trunk net joined; otherwise the final stage's
# database goes on unchanged.
#
# The procedures for the drawn PLL reference, the detailed route with its
# retry on pins without an access point, the marker count and the trunk
# nets are those of the final ECO stage, repeated here so that changing
# this stage does not route the whole top again.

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
file mkdir $report
set block [ord::get_db_block]
set log   $out/logs/eco_mend.log

# ----------------------------------------------------------------------------
# Procedures of the final ECO stage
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
  puts "eco_mend: ref_clk drawn on met2 at y [ord::dbu_to_microns $y] um, met3 over its two pins"
}

# The wires of every net with a pin on a cell within reach of a box (in
# database units) are taken up.
proc take_up_around {x0 y0 x1 y1 reach} {
  set block [ord::get_db_block]
  set taken 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < $x0 - $reach || [$near xMin] > $x1 + $reach ||
        [$near yMax] < $y0 - $reach || [$near yMin] > $y1 + $reach} {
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
  return $taken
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
        error "eco_mend: $message on $pin, whose cell is not found"
      }
      set box [$inst getBBox]
      incr taken [take_up_around [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {round(10.0 * [$block getDbUnitsPerMicron])}]]
    }
    puts "eco_mend: routing attempt $attempt stopped at [llength $pins] pins without access; $taken nets around them taken up"
  }
  error "eco_mend: detailed routing stopped five times on pins without access"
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
set trunk [trunk_nets]

# ----------------------------------------------------------------------------
# Markers of the final stage's result
# ----------------------------------------------------------------------------
# The final stage names the database that it kept in its log; its markers
# are in that database's detailed-route report.
set handle [open $out/logs/eco_final.log]
set text   [read $handle]
close $handle
if {![regexp {eco_final: result from (\S+)\.odb} $text -> kept]} {
  error "eco_mend: the final ECO stage's log names no result"
}
set kept_report [dict get [dict create \
  6_3_eco_final_timing  $report/eco_final_drc.rpt \
  6_3_eco_final_round_1 $report/eco_final_drc_antennas_1.rpt \
  6_3_eco_final_round_2 $report/eco_final_drc_antennas_2.rpt \
  6_3_eco_final_round_3 $report/eco_final_drc_antennas_3.rpt] $kept]
set handle [open $kept_report]
set text   [read $handle]
close $handle
set found  [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
set before_markers [markers $kept_report]
if {[llength $found] / 8 != $before_markers} {
  error "eco_mend: [llength $found] fields read from $before_markers markers of $kept_report"
}
set before_antennas [check_antennas -report_file $report/antennas_eco_mend_0.txt]
puts "eco_mend: $kept kept by the final stage, with $before_markers markers and $before_antennas nets over the antenna ratio"

if {$before_markers == 0} {
  puts "eco_mend: nothing to mend"
  file copy -force $out/6_3_eco_final.odb $out/6_4_eco_mend.odb
  return
}

# ----------------------------------------------------------------------------
# Take-up and detailed routing
# ----------------------------------------------------------------------------
set dbu   [$block getDbUnitsPerMicron]
set taken 0
foreach {all kind sources x0 y0 x1 y1 layer} $found {
  incr taken [take_up_around [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round(10.0 * $dbu)}]]
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && $name ne "ref_clk"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
  }
  puts "eco_mend: $kind on $layer at ($x0, $y0) um between $sources"
}
puts "eco_mend: $taken nets taken up around $before_markers markers"

eco_route -output_drc $report/eco_mend_drc.rpt -verbose 1 -droute_end_iter 24
straight_reference
set after_markers  [markers $report/eco_mend_drc.rpt]
set after_antennas [check_antennas -report_file $report/antennas_eco_mend_1.txt]
set open_nets      [open_trunk_nets $trunk]
puts "eco_mend: $after_markers markers, $after_antennas nets over the antenna ratio and [llength $open_nets] open trunk nets after the route"
if {$after_markers < $before_markers && $after_antennas <= $before_antennas && ![llength $open_nets]} {
  write_db $out/6_4_eco_mend.odb
  puts "eco_mend: result kept"
} else {
  file copy -force $out/6_3_eco_final.odb $out/6_4_eco_mend.odb
  puts "eco_mend: result not kept; the final stage's database goes on"
}
