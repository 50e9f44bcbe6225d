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

# Register clock pins (STA pins) behind a clock buffer and the twins that
# the tree stage put beside it on the same input, through buffers and, where
# gates is 1, through clock gates
proc eco_registers {driver gates} {
  set block [ord::get_db_block]
  set inst  [$block findInst $driver]
  set nets  [list [[$inst findITerm X] getNet]]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clock_twin_* [[$iterm getInst] getName]]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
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

# Resizes the pads in front of a driver, one step at a time, until the
# measure lies within the tolerance of the target; returns the number of
# resized pads.
proc eco_balance {name driver measure target {masters {}}} {
  global balance_steps balance_tolerance
  if {![llength $masters]} {
    set masters $::balance_masters
  }
  set pads  [eco_pads $driver]
  set start [uplevel #0 $measure]
  if {$start eq ""} {
    return 0
  }
  set now     $start
  set resized 0
  for {set step 0} {$step < $balance_steps && abs($now - $target) > $balance_tolerance} {incr step} {
    set best {}
    foreach pad $pads {
      set old [[$pad getMaster] getName]
      if {[lsearch -exact $masters $old] < 0} {
        continue
      }
      foreach master $masters {
        if {$master eq $old} {
          continue
        }
        $pad swapMaster [[ord::get_db] findMaster $master]
        sta::worst_slack -max
        set after [uplevel #0 $measure]
        if {abs($after - $target) < abs($now - $target) &&
            ($best eq "" || abs($after - $target) < abs([lindex $best 2] - $target))} {
          set best [list $pad $master $after]
        }
      }
      $pad swapMaster [[ord::get_db] findMaster $old]
    }
    sta::worst_slack -max
    if {$best eq ""} {
      break
    }
    lassign $best pad master now
    $pad swapMaster [[ord::get_db] findMaster $master]
    sta::worst_slack -max
    incr resized
  }
  puts [format "eco_clock: %-22s %d pads, %.3f to %.3f ns (target %.3f)" $name [llength $pads] $start $now $target]
  return $resized
}

# The two outer quadrants are clocked later than the target by an offset.
# Their elem_slot pins lie up to 1,643 um along the south strip from the
# shared die pin, and the fifth rebuild's sign-off missed setup there by
# 0.066 ns at ss into u_quad0 (u_quad3 +0.074 ns), while every other path
# into or out of the outer quadrants had 0.3 ns or more to spare at its
# corner (paths out of them, 2.45 ns at ss; hold into them, 0.34 ns at ff
# on the element bus, whose conv_clk moves with the quadrants' mean).
# The second ECO pass left clock_tap_u_quad3 within the tolerance of its
# aim and elem_slot into u_quad3 0.029 ns short at ss; its offset grows.
set quad_offsets {clock_tap_u_quad0 0.12 clock_tap_u_quad3 0.2}
set resized 0
foreach group $balance_groups {
  lassign $group name driver measure
  set aim $balance_target
  if {[dict exists $quad_offsets $name]} {
    set aim [expr {$aim + [dict get $quad_offsets $name]}]
  }
  incr resized [eco_balance $name $driver $measure $aim]
}
puts "eco_clock: $resized delay elements resized"

# The element bus's forwarded clock. The tree stage padded conv_clk's
# buffer to the element capture registers' mean on placement estimates,
# which the fourth rebuild's routed layout missed: the port came 0.242 ns
# after the registers at ss (0.139 at tt, 0.109 at ff; at most 0.2 in the
# forwarded clock check). Its pads are resized here to the capture
# registers, which lie the routed quadrant's capture latency behind the
# mean of the quadrant pins, as in the tree stage. The port is read at its
# buffer's output, since a generated clock's latency at the port mixes the
# two corners loaded here.
set handle [open $quad_views/capture_latency.txt]
if {![regexp -line {^capture_ns\s+([0-9.]+)$} [read $handle] -> conv_capture_ns]} {
  error "eco_clock: no capture latency in $quad_views/capture_latency.txt"
}
close $handle
proc eco_conv_capture {} {
  set pins [lmap quadrant {u_quad0 u_quad1 u_quad2 u_quad3} {eco_arrival [get_pins $quadrant/clk]}]
  return [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::conv_capture_ns}]
}
set conv_net  [[[ord::get_db_block] findBTerm conv_clk] getNet]
set conv_inst [[$conv_net getFirstOutput] getInst]
set conv_pin  [get_pins -of_objects [get_nets [$conv_net getName]] -filter "direction == output"]
if {[llength $conv_pin] != 1} {
  error "eco_clock: conv_clk has [llength $conv_pin] drivers"
}
sta::worst_slack -max
puts [format "eco_clock: conv_clk buffer at %.3f ns, element capture registers at %.3f ns, before the balance" [eco_arrival $conv_pin] [eco_conv_capture]]
# Its pads are three clkdlybuf4s50_2 and a clkbuf_4, each of whose steps in
# the list above moves the port by 0.35 ns or more at ss; a trial of this
# balance found no single step that came nearer a target 0.17 ns earlier.
# The single-drive twins of the delay cells and the clkbuf_1 and _8 give
# the finer steps.
set conv_masters [concat $balance_masters {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}]
# The aim leads the registers by 0.15 ns at ss. The fourth rebuild's second
# pass read the port 0.075, 0.125 and 0.101 ns after its registers at ss,
# tt and ff, so a lead centres the three corners, and it goes to the
# element pins' setup, the tight side (0.02 ns in the quadrant's budget),
# while their hold carries the quadrant's delay cells. The fifth rebuild,
# at a lead of 0.1 ns, read the port 0.107, 0.090 and 0.046 ns ahead of its
# registers at ss, tt and ff in the flat check (limit 0.2) and elem_slot
# 0.066 ns short of setup at ss; the lead grows by 0.05 ns towards that
# setup, which leaves the forwarded clock check about 0.04 ns at ss.
set conv_lead 0.15
set balance_steps 8
incr resized [eco_balance conv_clk [$conv_inst getName] {eco_arrival $::conv_pin} [expr {[eco_conv_capture] - $conv_lead}] $conv_masters]
set balance_steps 6
sta::worst_slack -max
puts [format "eco_clock: conv_clk buffer at %.3f ns, element capture registers at %.3f ns" [eco_arrival $conv_pin] [eco_conv_capture]]

# ----------------------------------------------------------------------------
# Shift balance
# ----------------------------------------------------------------------------
# In scan shift both trees carry scan_clk from its port through the two
# clock muxes, so the ring registers are timed against the core registers.
# The tree stage balanced them on placement estimates, which missed the
# core clock mux's detour around the PLL zone: on the fourth rebuild's
# routed database the setting link's ring registers launched at 5.88 ns and
# its core synchronisers captured at 7.27 ns at ss in mode shift, 65 hold
# misses down to -0.709 ns. As in the tree stage, a probe clock on the
# scan_clk port with test_mode at 1 gives the shift arrivals here, now on
# extracted parasitics and after the mux's move: the ring registers' root
# pads are resized until their mean arrival meets the core registers' mean,
# and each quadrant's ring tap until its ring registers (its ring_clk pin
# and the view's mean ring tree path) meet its core registers.
set eco_register_pins [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock in {core_clk ring_clk}} {
    dict set eco_register_pins $clock [dict keys $pins]
  }
}

proc eco_probe_on {} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
}

proc eco_probe_off {} {
  delete_clock [get_clocks scan_probe]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
}

proc eco_probe_vertex {vertex} {
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found scan_probe slow]} {
    return {}
  }
  return [expr {[dict get $found scan_probe slow] * 1e9}]
}

proc eco_probe_arrival {name} {
  sta::worst_slack -max
  return [eco_probe_vertex [lindex [[get_pins $name] vertices] 0]]
}

proc eco_probe_mean {clock} {
  sta::worst_slack -max
  set sum   0.0
  set count 0
  foreach pin [dict get $::eco_register_pins $clock] {
    set time [eco_probe_vertex [lindex [$pin vertices] 0]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "eco_clock: the probe reaches no $clock register"
  }
  return [expr {$sum / $count}]
}

# The quadrant view's mean tree paths behind its clk and ring_clk pins
proc eco_view_path {pin} {
  set handle [open [lindex $::block_libs_slow 0]]
  set view   [read $handle]
  close $handle
  set late_pattern  [string map [list PIN $pin] {pin\("PIN"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
  set early_pattern [string map [list PIN $pin] {pin\("PIN"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
  if {![regexp $late_pattern $view -> late] || ![regexp $early_pattern $view -> early]} {
    error "eco_clock: no clock tree path for $pin in the quadrant's slow view"
  }
  return [expr {($late + $early) / 2.0}]
}
set eco_inside      [eco_view_path clk]
set eco_inside_ring [eco_view_path ring_clk]

eco_probe_on
set shift_core [eco_probe_mean core_clk]
puts [format "eco_clock: shift core registers at %.3f ns, ring registers at %.3f ns" $shift_core [eco_probe_mean ring_clk]]
incr resized [eco_balance ring_regs ring_regs {eco_probe_mean ring_clk} $shift_core]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ring_tap_(u_quad\d)$} [$inst getName] -> quadrant]} {
    set aim [expr {[eco_probe_arrival $quadrant/clk] + $eco_inside - $eco_inside_ring}]
    incr resized [eco_balance [$inst getName] [$inst getName] "eco_probe_arrival $quadrant/ring_clk" $aim]
  }
}
eco_probe_off
sta::worst_slack -max
puts "eco_clock: $resized delay elements resized in all"
