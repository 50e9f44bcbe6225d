# ============================================================================
# clock_skew.tcl
# Clock insertion and skew across both levels
# ============================================================================

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cyclades_bf"}]
set corner $::env(CORNER)
set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat/reports"}]
set inputs {QUADRANT_NETLIST QUADRANT_SPEF}
if {$design eq "cyclades_bf"} {
  lappend inputs TOP_NETLIST TOP_SPEF
}
set insertion_limit 6.0
set skew_limit      0.7

foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input: $name names no file"
    exit 1
  }
}
puts "clock_skew: $design at $corner, mode func"

# Core and ring clocks share no period; their crossings have their own bounds.
suppress_msg 1010

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source flow/kit.tcl
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$design eq "cyclades_bf"} {
  foreach name $srams {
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

# A SPEF written from a placed level says in its first line that it holds
# estimates, and that line is shown.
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

set quadrants {}
if {$design eq "cyclades_bf"} {
  read_parasitics $::env(TOP_SPEF)
  set quadrants [lsort [lmap cell [get_cells -filter "ref_name == bf_quadrant" *] {get_full_name $cell}]]
  foreach quadrant $quadrants {
    read_parasitics $::env(QUADRANT_SPEF) $quadrant
  }
} else {
  read_parasitics $::env(QUADRANT_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set registers {}
foreach term [all_registers -clock_pins] {
  dict set registers $term 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A node of the tree is a vertex, the transition there and the edge at the
# clock's source, so that an inverter's two arrivals stay apart.

# Early (min) or late (max) latency of a node in ns, empty if the clock
# does not reach it
proc arrival {clock node side} {
  global edge_time
  lassign $node vertex transition edge
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
      continue
    }
    if {$name ne $clock || $mark ne $edge} {
      continue
    }
    set time  [expr {1e9 * ([$path arrival] - $edge_time($clock,$edge))}]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  return $found
}

# Transition that clocks a register pin, empty where the pin passes the
# clock on (a clock gate), which makes it part of the tree
proc active_transition {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {$active eq "" && [$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latest and earliest sink below a node, as {late late_pin early early_pin}.
# A pair of sinks is skewed by the late latency of one less the early
# latency of the other, less the credit at the last node that their paths
# share (its late less its early latency). The worst pair branching at this
# node comes from the latest and earliest sinks of two different branches.
proc subtree {node} {
  global early late children pin sink worst
  set below {}
  if {[info exists sink($node)]} {
    lappend below [list $late($node) $pin($node) $early($node) $pin($node)]
  }
  foreach child $children($node) {
    set result [subtree $child]
    if {[llength $result]} {
      lappend below $result
    }
  }
  if {![llength $below]} {
    return {}
  }

  set by_late  [lsort -real -decreasing -indices -index 0 $below]
  set by_early [lsort -real -increasing -indices -index 2 $below]
  set credit   [expr {$late($node) - $early($node)}]
  foreach first [lrange $by_late 0 1] {
    foreach second [lrange $by_early 0 1] {
      if {$first == $second} {
        continue
      }
      lassign [lindex $below $first] late_time late_pin
      lassign [lindex $below $second] - - early_time early_pin
      set skew [expr {$late_time - $early_time - $credit}]
      if {$skew > [lindex $worst 0]} {
        set worst [list $skew $late_pin $early_pin $pin($node) $credit]
      }
    }
  }
  lassign [lindex $below [lindex $by_late 0]] late_time late_pin
  lassign [lindex $below [lindex $by_early 0]] - - early_time early_pin
  return [list $late_time $late_pin $early_time $early_pin]
}

# Walks a clock's tree from its source and measures every register and SRAM
# clock pin that it reaches. OpenSTA's report_clock_skew is not used: it
# pairs only the launch and capture pins of timed paths, takes clock gate
# checks as targets and adds the setup uncertainty, so it reads more than
# the spread of the registers.
proc measure {clock} {
  global registers quadrants srams early late children pin sink worst edge_time
  foreach table {early late children pin sink} {
    array unset $table
  }
  set edge_time($clock,^) [[sta::find_clock $clock] time rise]
  set edge_time($clock,v) [[sta::find_clock $clock] time fall]
  set errors {}
  set roots  {}

  # Sources
  foreach source [get_property [get_clocks $clock] sources] {
    foreach {transition edge} {rise ^ fall v} {
      set node [list [lindex [$source vertices] 0] $transition $edge]
      set early($node) [arrival $clock $node min]
      set late($node)  [arrival $clock $node max]
      if {$early($node) ne "" && $late($node) ne ""} {
        set pin($node) [get_full_name $source]
        lappend roots $node
      }
    }
  }
  if {![llength $roots]} {
    return [list errors [list "$clock has no propagated arrival at its source"]]
  }

  # Tree
  set waiting $roots
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set node [lindex $waiting $at]
    lassign $node vertex transition edge
    set children($node) {}
    if {[dict exists $registers [$vertex pin]]} {
      set active [active_transition $vertex]
      if {$active eq $transition} {
        set sink($node) 1
      }
      if {$active ne ""} {
        continue
      }
    }
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc role] ni {wire combinational}} {
        continue
      }
      if {[$arc is_disabled_constraint] || [$arc is_disabled_constant] || [$arc is_disabled_loop]} {
        continue
      }
      switch [$arc sense] {
        positive_unate {
          set next $transition
        }
        negative_unate {
          set next [expr {$transition eq "rise" ? "fall" : "rise"}]
        }
        default {
          lappend errors "[get_full_name [$arc from_pin]] to [get_full_name [$arc to_pin]] is not unate"
          continue
        }
      }
      set child [list [$arc to] $next $edge]
      set child_early [arrival $clock $child min]
      set child_late  [arrival $clock $child max]
      if {$child_early eq "" || $child_late eq ""} {
        continue
      }
      if {[info exists early($child)]} {
        lappend errors "[get_full_name [$arc to_pin]] is reached twice, so no common path is defined"
        continue
      }
      set early($child) $child_early
      set late($child)  $child_late
      set pin($child)   [get_full_name [$arc to_pin]]
      lappend children($node) $child
      lappend waiting $child
    }
    $arcs finish
  }
  if {![array size sink]} {
    return [list errors [concat $errors [list "$clock reaches no register"]]]
  }

  # Sinks by level
  set groups {}
  set sinks  {}
  foreach node [array names sink] {
    set name  $pin($node)
    set group top
    if {[get_property [[[lindex $node 0] pin] instance] ref_name] in $srams} {
      set group SRAM
    }
    foreach quadrant $quadrants {
      if {[string first $quadrant/ $name] == 0} {
        set group $quadrant
      }
    }
    dict set sinks $name [list $early($node) $late($node)]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] count low high
      dict set groups $group [list [incr count] [expr {min($low, $early($node))}] [expr {max($high, $late($node))}]]
    } else {
      dict set groups $group [list 1 $early($node) $late($node)]
    }
  }

  # Skew
  set worst [list -1e9 {} {} {} 0.0]
  foreach root $roots {
    subtree $root
  }
  return [list errors $errors sinks $sinks groups $groups skew $worst]
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set failures 0
set core [measure core_clk]
foreach error [dict get $core errors] {
  puts "FAIL tree: $error"
  incr failures
}
if {![dict exists $core skew]} {
  puts "CLOCK SKEW FAIL: $design at $corner, the core clock could not be measured"
  exit 1
}

# Arrivals at every sink
file mkdir $report
set sinks  [dict get $core sinks]
set handle [open $report/clock_arrivals_$corner.txt w]
puts $handle [format "%-10s %-10s %s" "Early ns" "Late ns" Pin]
foreach {name times} [lsort -real -decreasing -stride 2 -index {1 1} $sinks] {
  lassign $times low high
  puts $handle [format "%-10.3f %-10.3f %s" $low $high $name]
}
close $handle

# SRAM clock pins
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
  foreach port {clk0 clk1} {
    set name [get_full_name $macro]/$port
    if {![dict exists $sinks $name]} {
      puts "FAIL sram: $name is not clocked by core_clk"
      incr failures
    }
  }
}

# Levels
set groups [dict get $core groups]
puts ""
puts [format "%-12s %7s %10s %10s" Level Sinks "Early ns" "Late ns"]
foreach group [concat top SRAM $quadrants] {
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] count low high
    puts [format "%-12s %7d %10.3f %10.3f" [expr {$group eq "top" ? $design : $group}] $count $low $high]
  }
}
puts "arrivals: $report/clock_arrivals_$corner.txt"
puts ""

# Insertion
set root  [get_full_name [get_property [get_clocks core_clk] sources]]
set first [lindex [lsort -real -decreasing -stride 2 -index {1 1} $sinks] 0]
set value [lindex [dict get $sinks $first] 1]
if {$value > $insertion_limit} {
  puts [format "FAIL insertion: %.3f ns from %s to %s, over %.1f ns" $value $root $first $insertion_limit]
  incr failures
} else {
  puts [format "PASS insertion: %.3f ns from %s to %s, limit %.1f ns" $value $root $first $insertion_limit]
}

# Skew
lassign [dict get $core skew] value late_pin early_pin common credit
set detail [format "late %s, early %s, common %s with %.3f ns credited" $late_pin $early_pin $common $credit]
if {$value > $skew_limit} {
  puts [format "FAIL skew: %.3f ns, over %.1f ns (%s)" $value $skew_limit $detail]
  incr failures
} else {
  puts [format "PASS skew: %.3f ns, limit %.1f ns (%s)" $value $skew_limit $detail]
}

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
# Measured the same way, for information only
set ring [measure ring_clk]
if {[dict exists $ring skew]} {
  set ring_sinks [dict get $ring sinks]
  set ring_first [lindex [lsort -real -decreasing -stride 2 -index {1 1} $ring_sinks] 0]
  puts [format "INFO ring_clk: %d sinks, insertion %.3f ns, skew %.3f ns" \
    [dict size $ring_sinks] [lindex [dict get $ring_sinks $ring_first] 1] [lindex [dict get $ring skew] 0]]
} else {
  puts "INFO ring_clk: [join [dict get $ring errors] {; }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CLOCK SKEW FAIL: $design at $corner, $failures failures"
  exit 1
}
puts "CLOCK SKEW PASS: $design at $corner"
