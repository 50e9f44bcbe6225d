# ============================================================================
# forwarded_clocks.tcl
# Forwarded clock pins against their interface registers
# ============================================================================

foreach name {CORNER MODE QUADRANT_NETLIST QUADRANT_SPEF TOP_NETLIST TOP_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
foreach name {QUADRANT_NETLIST QUADRANT_SPEF TOP_NETLIST TOP_SPEF} {
  if {![file exists $::env($name)]} {
    puts "FAIL input: $name names no file"
    exit 1
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat/reports"}]
set limit  0.2
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  puts "FAIL input: no corner $corner"
  exit 1
}
if {$mode ni {func shift}} {
  puts "FAIL input: no mode $mode"
  exit 1
}
puts "forwarded_clocks: cyclades_bf at $corner, mode $mode"

# Core and ring clocks share no period; their crossings have their own bounds.
suppress_msg 1010

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source flow/kit.tcl
read_liberty $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $kit_libs/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}
read_liberty views/bf_pll_[string range $corner 0 1].lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc stop_failed {} {
  global corner mode failures
  puts "FORWARDED CLOCKS FAIL: cyclades_bf at $corner, mode $mode, $failures failures"
  exit 1
}

if {[catch {
  read_verilog $::env(QUADRANT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design cyclades_bf
} message]} {
  fail "input: the netlists do not link: $message"
  stop_failed
}

set quadrants [lsort [lmap cell [get_cells -filter "ref_name == bf_quadrant" *] {get_full_name $cell}]]
if {[llength $quadrants] != 4} {
  fail "input: [llength $quadrants] quadrants linked, 4 expected"
  stop_failed
}

# The first line of a SPEF written from a placed level says that it holds
# estimates, and it is shown.
foreach {file path} [concat [list $::env(TOP_SPEF) ""] [join [lmap quadrant $quadrants {list $::env(QUADRANT_SPEF) $quadrant}]]] {
  set handle [open $file]
  set first  [gets $handle]
  close $handle
  puts "parasitics [expr {$path eq "" ? "cyclades_bf" : $path}]: [expr {[string match //* $first] ? [string trimleft $first {/ }] : $file}]"
  if {[catch {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  } message]} {
    fail "input: $file is not read: $message"
    stop_failed
  }
}

# ----------------------------------------------------------------------------
# Interface registers
# ----------------------------------------------------------------------------
# Taken from the netlist before the mode's case analysis is read, so that
# both modes measure the same registers: those that capture from the element
# bus, those that launch onto the sum port and those that capture sum_ready.
set forwarded {
  conv_clk  {elem_data[*] elem_valid elem_slot}
  modem_clk {sum_data[*] sum_beam sum_valid sum_ready}
}
set missing 0
foreach {clock ports} $forwarded {
  if {![llength [get_ports -quiet $clock]]} {
    fail "$clock: the netlist has no port $clock"
    incr missing
  }
  foreach port $ports {
    if {![llength [get_ports -quiet $port]]} {
      fail "$clock: the netlist has no port $port"
      incr missing
    }
  }
}
if {$missing} {
  stop_failed
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Register clock pins reached from the pins given, forwards or backwards
proc registers {direction ports} {
  global clock_pins
  if {$direction eq "in"} {
    set ends [get_fanout -from [get_ports $ports] -endpoints_only -flat -trace_arcs all]
  } else {
    set ends [get_fanin -to [get_ports $ports] -startpoints_only -flat -trace_arcs all]
  }
  set found {}
  foreach end $ends {
    if {[$end is_top_level_port]} {
      continue
    }
    set owner [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $clock_pins $owner]} {
      dict set found [get_full_name [dict get $clock_pins $owner]] [dict get $clock_pins $owner]
    }
  }
  return $found
}

# {group pins}: the register sets of each forwarded clock, by group
set groups [dict create]
set capture [registers in {elem_data[*] elem_valid elem_slot}]
foreach quadrant [concat $quadrants cyclades_bf] {
  dict set groups conv_clk $quadrant {}
}
dict for {name pin} $capture {
  set group cyclades_bf
  foreach quadrant $quadrants {
    if {[string first $quadrant/ $name] == 0} {
      set group $quadrant
    }
  }
  dict set groups conv_clk $group [dict merge [dict get $groups conv_clk $group] [list $name $pin]]
}
dict set groups modem_clk "sum outputs" [registers out {sum_data[*] sum_beam sum_valid}]
dict set groups modem_clk sum_ready     [registers in sum_ready]

# Every quadrant and both sides of the sum port must bring registers; only
# the top's own element registers may be absent.
dict for {clock sets} $groups {
  dict for {group pins} $sets {
    if {![dict size $pins] && $group ne "cyclades_bf"} {
      fail "$clock: no interface register found in $group"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {[catch {read_sdc constraints/cyclades_bf.$mode.sdc} message]} {
  fail "sdc: $message"
  stop_failed
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Midway between the early and late latency of the clock's rising source
# edge at a pin, in ns, as the sign-off takes a register's arrival; empty
# where that edge does not arrive rising.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set origin [[sta::find_clock $clock] time rise]
  set times  {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne $clock || $mark ne "^"} {
        continue
      }
      set time  [expr {1e9 * ([$path arrival] - $origin)}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    if {$found eq ""} {
      return {}
    }
    lappend times $found
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set master [dict get {func core_clk shift scan_clk} $mode]
file mkdir $report
set listing [open $report/forwarded_clocks_${mode}_$corner.txt w]
puts $listing [format "%-10s %-10s %s" Clock "Arrival ns" Pin]

puts ""
puts [format "%-10s %-14s %9s %10s %10s %10s" Clock Group Registers "Mean ns" "Min ns" "Max ns"]
dict for {clock sets} $groups {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$clock: mode $mode defines no clock $clock"
    continue
  }
  set source [get_property [get_clocks $clock] sources]
  if {[llength $source] != 1 || [get_full_name $source] ne $clock} {
    fail "$clock: the clock is defined on [get_full_name $source], not on its port"
    continue
  }

  # The generated clock's own arrival at its port is the latency that the
  # port budgets count from.
  set pin_time [arrival $source $clock]
  if {![string is double -strict $pin_time]} {
    fail "$clock: no propagated arrival at the port"
    continue
  }
  puts $listing [format "%-10s %10.3f %s" $clock $pin_time $clock]

  # Registers, each counted once where the groups overlap
  set all [dict create]
  dict for {group pins} $sets {
    set times {}
    dict for {name pin} $pins {
      set time [arrival $pin $master]
      if {![string is double -strict $time]} {
        fail "$clock: $name has no rising arrival of $master"
        continue
      }
      lappend times $time
      if {![dict exists $all $name]} {
        puts $listing [format "%-10s %10.3f %s" $clock $time $name]
      }
      dict set all $name $time
    }
    if {[llength $times]} {
      puts [format "%-10s %-14s %9d %10.3f %10.3f %10.3f" $clock $group [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  if {![dict size $all]} {
    fail "$clock: no register arrival to compare"
    continue
  }

  set mean  [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
  set apart [expr {$pin_time - $mean}]
  set text  [format "pin %.3f ns against a mean of %.3f ns at %d registers, %+.3f ns apart" $pin_time $mean [dict size $all] $apart]
  dict set results $clock [list [expr {abs($apart) > $limit ? "FAIL" : "PASS"}] $text]
}
close $listing

puts ""
if {[info exists results]} {
  dict for {clock result} $results {
    lassign $result state text
    if {$state eq "FAIL"} {
      fail [format "%s: %s, over %.1f ns" $clock $text $limit]
    } else {
      puts [format "PASS %s: %s, limit %.1f ns" $clock $text $limit]
    }
  }
}
puts "arrivals: $report/forwarded_clocks_${mode}_$corner.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures || ![info exists results] || [dict size $results] != 2} {
  puts "FORWARDED CLOCKS FAIL: cyclades_bf at $corner, mode $mode, $failures failures"
  exit 1
}
puts "FORWARDED CLOCKS PASS: cyclades_bf at $corner, mode $mode"
