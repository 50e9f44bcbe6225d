# ============================================================================
# eco_clock.tcl
# Clock balance of the routed top on extracted parasitics
# ============================================================================
# Sourced by the ECO stage with the slow corner's extracted parasitics read.
# It runs at global level beside the ECO's own variables, so it names its
# own apart (a variable 'before' here once took the ECO's snapshot of cells,
# and the ECO then rerouted every net).
# The tree stage balances its taps on placement estimates, which read 0.18
# to 0.45 ns later than extraction, least for the regions near the band's
# centre and most for those at its ends (third rebuild's routed database):
# the balance left the regions 0.33 ns apart. Here the delay elements that
# the tree stage put in front of each tap are resized, one step at a time,
# until each group's mean arrival at the slow corner lies within the
# tolerance of the target. Only masters change, so every net keeps its
# pins and its extracted parasitics, and the ECO's reroute takes in the
# resized cells' nets.

# Delay elements, each with its pins at one place: clock buffers and clock
# delay cells from about 0.25 to 0.95 ns at ss. Each step tries every one
# of them on every pad of a group and keeps the best.
set balance_masters {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
set balance_tolerance 0.04
set balance_steps     6

proc eco_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} {
    return {}
  }
  return [expr {[dict get $found core_clk slow] * 1e9}]
}

# Register clock pins (STA pins) behind a clock buffer, through buffers and,
# where gates is 1, through clock gates
proc eco_registers {driver gates} {
  set block [ord::get_db_block]
  set nets  [list [[[$block findInst $driver] findITerm X] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $master] && [$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
        if {$gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[dict exists $::eco_clock_pins $inst]} {
        lappend found [dict get $::eco_clock_pins $inst]
      }
    }
  }
  return $found
}

proc eco_mean {pins} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set time [eco_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The delay elements in series in front of a clock buffer, nearest first
proc eco_pads {driver} {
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

# Register clock pins by instance, as the sign-off takes them
set eco_clock_pins [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set eco_clock_pins [sta::sta_to_db_inst [$pin instance]] $pin
}

# A quadrant's registers lie the mean latency of all its core registers
# behind its pin, as flow/capture_latency.tcl measured it on the routed
# quadrant.
set handle [open $quad_views/capture_latency.txt]
if {![regexp -line {^all_ns\s+([0-9.]+)$} [read $handle] -> quad_inside_ns]} {
  error "eco_clock: no mean latency in $quad_views/capture_latency.txt"
}
close $handle

# Groups: name, the buffer whose pads serve it, and how its arrival is read.
# The sum port registers and the forwarded clocks keep the tree stage's
# balance.
set balance_groups {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_(\d+)$} $name]} {
    lappend balance_groups [list $name $name [list eco_mean [eco_registers $name 0]]]
  } elseif {[regexp {^clock_gate_tap_\d+$} $name]} {
    lappend balance_groups [list $name $name [list eco_mean [eco_registers $name 1]]]
  } elseif {[regexp {^clock_tap_(u_quad\d)$} $name -> quadrant]} {
    lappend balance_groups [list $name $name \
      "expr {\[eco_arrival \[get_pins $quadrant/clk\]\] + $quad_inside_ns}"]
  } elseif {[regexp {^clock_sram_\d+$} $name]} {
    set pin [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }] 0]
    lappend balance_groups [list $name $name [list eco_arrival [get_pins $pin]]]
  }
}

# Taps first, then the SRAM buffers that hang on the region taps
set balance_groups [concat [lsearch -all -inline -not -regexp $balance_groups {^clock_sram_}] \
                           [lsearch -all -inline -regexp $balance_groups {^clock_sram_}]]

sta::worst_slack -max
set means  [lmap group $balance_groups {uplevel #0 [lindex $group 2]}]
set region_means {}
foreach group $balance_groups mean $means {
  if {[regexp {^clock_tap_\d+$} [lindex $group 0]] && $mean ne ""} {
    lappend region_means $mean
  }
}
set balance_target [expr {[tcl::mathop::+ {*}$region_means] / [llength $region_means]}]
puts "eco_clock: target [format %.3f $balance_target] ns, the mean of the regions' free registers at ss"

set resized 0
foreach group $balance_groups {
  lassign $group name driver measure
  set pads [eco_pads $driver]
  set group_start [uplevel #0 $measure]
  if {$group_start eq ""} {
    continue
  }
  set now $group_start
  for {set step 0} {$step < $balance_steps && abs($now - $balance_target) > $balance_tolerance} {incr step} {
    set best {}
    foreach pad $pads {
      set old [[$pad getMaster] getName]
      if {[lsearch -exact $balance_masters $old] < 0} {
        continue
      }
      foreach master $balance_masters {
        if {$master eq $old} {
          continue
        }
        $pad swapMaster [[ord::get_db] findMaster $master]
        sta::worst_slack -max
        set after [uplevel #0 $measure]
        if {abs($after - $balance_target) < abs($now - $balance_target) &&
            ($best eq "" || abs($after - $balance_target) < abs([lindex $best 2] - $balance_target))} {
          set best [list $pad $master $after]
        }
      }
      $pad swapMaster [[ord::get_db] findMaster $old]
    }
    if {$best eq ""} {
      break
    }
    lassign $best pad master now
    $pad swapMaster [[ord::get_db] findMaster $master]
    sta::worst_slack -max
    incr resized
  }
  puts [format "eco_clock: %-22s %d pads, %.3f to %.3f ns" $name [llength $pads] $group_start $now]
}
puts "eco_clock: $resized delay elements resized"
