# ============================================================================
# flat_timing.tcl
# Setup and hold of the top and its quadrants
# ============================================================================

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cyclades_bf"}]
set corner $::env(CORNER)
set mode   $::env(MODE)
set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat/reports"}]
set inputs [list QUADRANT_NETLIST QUADRANT_SPEF]
if {$design eq "cyclades_bf"} {
  lappend inputs TOP_NETLIST TOP_SPEF
}

foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input: $name names no file"
    exit 1
  }
}

# Setup at the slow corner, hold at both
switch $corner {
  ss_100C_1v60 { set sides {max min} }
  ff_n40C_1v95 { set sides {min} }
  default {
    puts "FAIL input: no checks are planned at $corner"
    exit 1
  }
}
puts "flat_timing: $design at $corner, mode $mode"

# Core and ring clocks share no period; their crossings have their own bounds.
suppress_msg 1010

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source flow/kit.tcl
read_liberty $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$design eq "cyclades_bf"} {
  foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit_libs/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
  }
  read_liberty views/bf_pll_[string range $corner 0 1].lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(QUADRANT_NETLIST)
if {$design eq "cyclades_bf"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $design

# A placed level carries estimated parasitics, and its SPEF says so in a
# comment line ahead of the header.
proc read_parasitics {file {path ""}} {
  set handle [open $file]
  set first  [gets $handle]
  close $handle
  set label [expr {$path eq "" ? $::design : $path}]
  if {[string match //* $first]} {
    puts "parasitics $label: [string trimleft $first {/ }]"
  } else {
    puts "parasitics $label: $file"
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

if {$design eq "cyclades_bf"} {
  read_parasitics $::env(TOP_SPEF)
  set quadrants [lsort [lmap cell [get_cells -filter "ref_name == bf_quadrant" *] {get_full_name $cell}]]
  foreach quadrant $quadrants {
    read_parasitics $::env(QUADRANT_SPEF) $quadrant
  }
} else {
  read_parasitics $::env(QUADRANT_SPEF)
  set quadrants {}
}

set failures 0

# A driver without parasitics would be timed with no wire at all. Drivers
# with no load (unused tie outputs and SRAM read ports) do not count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins $name]
  set pins   [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend unannotated $name
      break
    }
  }
  $pins finish
}
if {[llength $unannotated]} {
  puts "FAIL parasitics: [llength $unannotated] loaded drivers have none, first [lrange $unannotated 0 4]"
  incr failures
} else {
  puts "PASS parasitics: every loaded net is annotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# The top's SDC does not reach inside the quadrants, whose mute link crosses
# between the core and ring clocks. Its synchroniser and payload bounds are
# applied to every instance as the quadrant's own func SDC gives them, so
# that the asynchronous crossings are not timed for hold.
if {$mode eq "func"} {
  foreach quadrant $quadrants {
    set link $quadrant/u_regs/u_mute_link
    set ring_to_core [get_pins -quiet [list $link/u_request_sync/stage*/D \
      $link/g_replay.u_replay_acknowledge_sync/stage*/D $link/core_data*/D]]
    set core_to_ring [get_pins -quiet [list $link/u_acknowledge_sync/stage*/D \
      $link/g_replay.u_replay_request_sync/stage*/D]]
    if {[llength $ring_to_core] != 6 || [llength $core_to_ring] != 2} {
      puts "FAIL crossings $quadrant: [llength $ring_to_core] ring to core and [llength $core_to_ring] core to ring pins found, 6 and 2 expected"
      incr failures
      continue
    }
    set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
    set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
    set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
    set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
  }
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
file mkdir $report
foreach side $sides {
  set check  [dict get {max setup min hold} $side]
  set worst  [worst_slack -$side]
  set total  [total_negative_slack -$side]
  set ends   [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  set status [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
  puts ""
  puts [format "%s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $status $check $worst $total [llength $ends]]
  if {$worst < 0.0} {
    incr failures
  }

  # Worst endpoints of every path group, then the full reports
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  set rows {}
  foreach end $ends {
    lappend rows [list [sta::time_sta_ui [$end slack]] [$end check_role] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
  puts [format "  %9s  %-12s %s" "Slack ns" Check "Startpoint -> endpoint"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack role start end
    puts [format "  %9.3f  %-12s %s -> %s" $slack $role $start $end]
  }
  report_checks -path_delay $side -group_path_count 100 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report/${mode}_${corner}_$check.txt
  puts "  paths: $report/${mode}_${corner}_$check.txt"
}

# ----------------------------------------------------------------------------
# Reset release into the quadrants
# ----------------------------------------------------------------------------
# The core reset synchroniser at the top releases every quadrant's local
# reset stage in the same cycle, so each stage's recovery and removal are
# timed from the synchroniser. In shift the test bypass carries the pin
# instead, and the synchroniser launches nothing.
puts ""
if {$design ne "cyclades_bf"} {
  puts "INFO reset: the release from the top's synchroniser needs the top"
} elseif {$mode ne "func"} {
  puts "INFO reset: the release from the top's synchroniser is timed in mode func"
} else {
  set synchroniser [get_cells -quiet u_clock_reset/u_core_reset_sync/stage*]
  foreach name $quadrants {
    set stage  [get_pins -quiet $name/u_core_reset_stage/*/RESET_B]
    set text   {}
    set failed 0
    if {![llength $synchroniser] || ![llength $stage]} {
      puts "FAIL reset $name: no synchroniser or local stage found"
      incr failures
      continue
    }
    foreach side $sides {
      set role [dict get {max recovery min removal} $side]
      set ends [sta::find_timing_paths -path_delay $side -from $synchroniser -to $stage]
      if {![llength $ends]} {
        lappend text "$role not timed"
        set failed 1
        continue
      }
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      lappend text [format "%s %.3f ns" $role $slack]
      if {$slack < 0.0} {
        set failed 1
      }
    }
    if {$failed} {
      puts "FAIL reset $name: [join $text {, }]"
      incr failures
    } else {
      puts "PASS reset $name: [join $text {, }]"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FLAT TIMING FAIL: $design at $corner, mode $mode, $failures failures"
  exit 1
}
puts "FLAT TIMING PASS: $design at $corner, mode $mode"
