# ============================================================================
# eco_skew.tcl
# Clock balance of the top's registers by their extremes
# ============================================================================
# Sourced by the final ECO stage (flow/cyclades_bf/eco_final.tcl), with the
# stage's own extraction read, before its legalisation and full route.
#
# The ECO stage balances each region's mean arrival (eco_clock.tcl), and
# flat skew is set by the extremes: on the sixth final ECO stage run's
# layout it read 0.748 ns at ss (limit 0.7) between u_chbuf0's read data
# registers, latest at 5.349 ns, and u_crossbar's, whose early edge came
# at 4.406 ns, with 0.195 ns of common path credited. The top's registers
# spread from 4.846 to 5.349 ns late at ss, around a median of 5.066 ns,
# and the quadrants' from 4.87 to 5.24 ns. Three kinds of branch set the
# ends: under clock_tap_3, the level-3 buffers whose nets also run about
# 450 um north to the leaf buffers of the SRAM-side read data registers
# (0.46 ns of slew at those leaves) are late, 5.25 to 5.35 ns, with their
# local leaves; gated branches with an extra buffer level (u_gate_gain1,
# the loop's g_pending gates) and a few leaves are early, 4.85 to 4.92 ns;
# and the sum port registers sit at 5.21 to 5.22 ns. A what-if run of the
# flat skew measure with the top's registers moved into a window of 4.92
# to 5.17 ns at ss read 0.634 ns; with the sum port registers left where
# they are, 0.683 ns (Clock skew balance record, section 1).
#
# Here each tree buffer and delay element of the top whose branch holds
# top registers or SRAM clock pins only (no quadrant pin, no port) may take
# another master, as in the ECO's balance, so that the net keeps its pins
# and its extracted parasitics and each trial is measured on them; the
# stage's full route takes in the resized cells. First the latest
# register's branch is brought under the window's top by a quicker master
# on its path (buf_16 and buf_12 drive its long wires better than
# clkbuf_16, see below); then each branch whose earliest register lies
# under the window's floor is slowed as a whole where its latest register
# leaves room, or else its sub-branches one by one. A trial is kept only
# where the worst setup at ss and hold at ff stay at or above the lower of
# their values before the balance and their floors here, no clock pin below
# the buffer goes over the slew ceilings, and the rest of its parent's
# branch stays within the tolerance of its ends.
#
# The floor pass of the earlier form moved the registers after the full
# route within 0.045 ns of what its session read (Clock skew balance
# record, section 5); this form changes masters only, so that every trial
# is read on extracted wires.

# Window, relative to the median arrival of the top's registers at ss (the
# mean of their early and late edges, which this session reads). The flat
# measure takes the latest quadrant register's late edge against the
# earliest top register's early edge, less the common path's credit: with
# the quadrants' latest at 5.300 ns and 0.195 ns of credit (sixth rebuild's
# sign-off), a top register's early edge must come at 4.405 ns or later at
# ss for 0.7 ns. An early edge lies about 0.23 ns before the mean of the
# two, and this session reads the top's median about 0.12 ns before the
# sign-off, so the bound here is about 0.135 ns under the median; the floor
# lies 0.12 ns under it.
set skew_below       0.12
set skew_above       0.104
set skew_aim_margin  0.01
set skew_setup_floor 0.5
set skew_hold_floor  0.03
# Slew ceilings at ss: 0.25 ns at register and SRAM clock pins (the
# sign-off holds them to 150 ps at tt, 113 ps on the sixth run), 0.40 ns
# at tree buffer inputs (the SDCs' limit is 0.5 ns).
set skew_sink_slew   0.25
set skew_node_slew   0.40
# What a trial may move the rest of its parent's branch past its ends
set skew_rest_tolerance 0.008
set skew_masters {
  sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
# Buffers that drive registers directly keep a strong master, down to
# clkbuf_2 for a small early leaf, which the trial's slew test holds to the
# ceiling at its sinks.
set skew_leaf_masters {
  sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Register and SRAM clock pins of core_clk, by instance, as the sign-off
# takes them
set skew_sinks [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict lappend skew_sinks [sta::sta_to_db_inst [$pin instance]] $pin
}
# The SRAMs' clock pins count in the flat measure too, and are not in that
# list: a branch that holds one is a register branch as well.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]] && ![dict exists $skew_sinks $inst]} {
    foreach port {clk0 clk1} {
      dict lappend skew_sinks $inst [get_pins [$inst getName]/$port]
    }
  }
}

proc skew_is_buffer {inst} {
  return [expr {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]] &&
                [$inst findITerm X] ne "NULL"}]
}

# Walks the tree below a net: every buffer met becomes a node, its parent
# noted, its sinks and whether a quadrant pin or a port lies below it.
# Clock gates pass the tree on and are not nodes.
proc skew_walk {net parent} {
  global skew_parent skew_children skew_own skew_fixed skew_order
  set found_fixed 0
  if {[llength [$net getBTerms]]} {
    set found_fixed 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::skew_sinks $inst]} {
      lappend skew_own($parent) {*}[dict get $::skew_sinks $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      set found_fixed 1
    } elseif {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
      if {[skew_walk [[$inst findITerm GCLK] getNet] $parent]} {
        set found_fixed 1
      }
    } elseif {[skew_is_buffer $inst] && ![info exists skew_parent($inst)]} {
      set skew_parent($inst)   $parent
      set skew_children($inst) {}
      set skew_own($inst)      {}
      lappend skew_children($parent) $inst
      lappend skew_order $inst
      set skew_fixed($inst) [skew_walk [[$inst findITerm X] getNet] $inst]
      if {$skew_fixed($inst)} {
        set found_fixed 1
      }
    }
  }
  return $found_fixed
}

array unset skew_parent
array unset skew_children
array unset skew_own
array unset skew_fixed
set skew_order {}
# The database keeps the hierarchy's separators escaped in cell names.
set skew_mux [[ord::get_db_block] findInst {u_clock_reset\/u_core_clock_mux\/u_cell}]
if {$skew_mux eq "NULL"} {
  error "eco_skew: no core clock mux"
}
set skew_children(root) {}
set skew_own(root)      {}
skew_walk [[$skew_mux findITerm X] getNet] root

# Sinks below each node, deepest first so that each adds its children's
array unset skew_below_pins
foreach node [lreverse $skew_order] {
  set pins $skew_own($node)
  foreach child $skew_children($node) {
    lappend pins {*}$skew_below_pins($child)
  }
  set skew_below_pins($node) $pins
}
# The buffer that drives each register pin, through clock gates
set skew_owner [dict create]
foreach node [concat root $skew_order] {
  foreach pin $skew_own($node) {
    dict set skew_owner $pin $node
  }
}
set skew_all_pins [dict values $skew_sinks]
set skew_all_pins [concat {*}$skew_all_pins]

proc skew_swappable {node} {
  set name [$node getName]
  return [expr {!$::skew_fixed($node) && [llength $::skew_below_pins($node)] &&
                ![regexp {^(clock|ring)_(trunk|east|west|centre|forward|tap_conv)} $name]}]
}
set swappable [llength [lsearch -all -inline -not [lmap node $skew_order {skew_swappable $node}] 0]]
puts "eco_skew: [llength $skew_order] tree buffers below the core clock mux, $swappable of them with register branches only, [llength $skew_all_pins] register and SRAM clock pins"

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc skew_late {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} {
    error "eco_skew: no core_clk arrival at ss at [get_full_name $pin]"
  }
  return [expr {[dict get $found core_clk slow] * 1e9}]
}

# Earliest and latest late arrival over pins, with the latest pin
proc skew_range {pins} {
  set low  1e9
  set high -1e9
  set last {}
  foreach pin $pins {
    set time [skew_late $pin]
    set low  [expr {min($low, $time)}]
    if {$time > $high} {
      set high $time
      set last $pin
    }
  }
  return [list $low $high $last]
}

# Worst slew at ss on the loads of a node's net, against its ceiling
# (or against the slew there before the balance, where that was higher)
proc skew_slew_ok {node} {
  foreach iterm [[[$node findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst  [$iterm getInst]
    set pin   [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew  [get_property $pin slew_max_rise]
    set limit [expr {[dict exists $::skew_sinks $inst] ? $::skew_sink_slew : $::skew_node_slew}]
    if {[dict exists $::skew_slew_before [get_full_name $pin]]} {
      set limit [expr {max($limit, [dict get $::skew_slew_before [get_full_name $pin]])}]
    }
    if {$slew > $limit} {
      return 0
    }
  }
  return 1
}

proc skew_timing {} {
  return [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

# A trial of every master for a node: returns {master low high} of the one
# that the chooser scores lowest, or empty. The chooser is a command that
# takes low and high and returns a score, or empty to refuse. A master
# changes the load on its parent's net as well, and so its siblings'
# arrivals (a first trial of this balance raised leaves that a later
# change of their uncles' masters then made earlier than before): a trial
# is refused where the rest of the parent's branch goes under the lower of
# its earliest arrival before and the floor, or over the higher of its
# latest before and the top.
proc skew_rest {node} {
  set parent $::skew_parent($node)
  if {$parent eq "root"} {
    return {}
  }
  set own [dict create]
  foreach pin $::skew_below_pins($node) {
    dict set own $pin 1
  }
  set rest {}
  foreach pin $::skew_below_pins($parent) {
    if {![dict exists $own $pin]} {
      lappend rest $pin
    }
  }
  return $rest
}
proc skew_try {node chooser} {
  global skew_guard_setup skew_guard_hold skew_floor skew_cap
  set old     [[$node getMaster] getName]
  set masters [expr {[llength $::skew_own($node)] ? $::skew_leaf_masters : $::skew_masters}]
  set rest    [skew_rest $node]
  if {[llength $rest]} {
    lassign [skew_range $rest] rest_low rest_high
    set rest_low  [expr {min($rest_low, $skew_floor) - $::skew_rest_tolerance}]
    set rest_high [expr {max($rest_high, $skew_cap) + $::skew_rest_tolerance}]
  }
  set best    {}
  set best_score {}
  foreach master $masters {
    if {$master eq $old} {
      continue
    }
    $node swapMaster [[ord::get_db] findMaster $master]
    lassign [skew_timing] setup hold
    lassign [skew_range $::skew_below_pins($node)] low high
    set verdict ""
    if {$setup < $skew_guard_setup} {
      set verdict "setup"
    } elseif {$hold < $skew_guard_hold} {
      set verdict "hold"
    } elseif {![skew_slew_ok $node]} {
      set verdict "slew"
    } else {
      set score [{*}$chooser $low $high]
      if {$score eq ""} {
        set verdict "aim"
      }
      if {$score ne "" && [llength $rest]} {
        lassign [skew_range $rest] now_low now_high
        if {$now_low < $rest_low || $now_high > $rest_high} {
          set score ""
          set verdict [format "siblings %.3f..%.3f" $now_low $now_high]
        }
      }
    }
    puts [format "eco_skew: trial %s %s: %.3f..%.3f ns, setup %.3f, hold %.3f%s" [$node getName] [string range $master 17 end] \
      $low $high $setup $hold [expr {$verdict eq "" ? "" : ", refused ($verdict)"}]]
    if {$verdict eq ""} {
      if {$score ne "" && ($best_score eq "" || $score < $best_score)} {
        set best       [list $master $low $high]
        set best_score $score
      }
    }
  }
  $node swapMaster [[ord::get_db] findMaster $old]
  sta::worst_slack -max
  return $best
}

proc skew_keep {node master why} {
  set old [[$node getMaster] getName]
  $node swapMaster [[ord::get_db] findMaster $master]
  sta::worst_slack -max
  lassign [skew_range $::skew_below_pins($node)] low high
  puts [format "eco_skew: %s %s to %s, branch of %d pins now %.3f to %.3f ns (%s)" \
    [$node getName] [string range $old 17 end] [string range $master 17 end] \
    [llength $::skew_below_pins($node)] $low $high $why]
  incr ::skew_resized
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
sta::worst_slack -max
set skew_times [lsort -real [lmap pin $skew_all_pins {skew_late $pin}]]
set skew_median [lindex $skew_times [expr {[llength $skew_times] / 2}]]
set skew_floor  [expr {$skew_median - $skew_below}]
set skew_cap    [expr {$skew_median + $skew_above}]
lassign [skew_timing] skew_setup_before skew_hold_before
set skew_guard_setup [expr {min($skew_setup_before, $skew_setup_floor)}]
set skew_guard_hold  [expr {min($skew_hold_before, $skew_hold_floor)}]
puts [format "eco_skew: top registers %.3f to %.3f ns late at ss, median %.3f; window %.3f to %.3f ns" \
  [lindex $skew_times 0] [lindex $skew_times end] $skew_median $skew_floor $skew_cap]
puts [format "eco_skew: setup %.3f ns at ss, hold %.3f ns at ff before the balance; trials kept at or above %.3f and %.3f" \
  $skew_setup_before $skew_hold_before $skew_guard_setup $skew_guard_hold]
set skew_resized 0
set skew_slew_before [dict create]
foreach node $skew_order {
  foreach iterm [[[$node findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        dict set skew_slew_before [get_full_name $pin] [get_property $pin slew_max_rise]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Latest registers
# ----------------------------------------------------------------------------
# The branch of the latest register is brought under the top of the window
# by the quicker master, on one buffer of its path from the tap down, that
# comes nearest the aim; sixteen steps at most. The late branches are set
# by long wires (the read data registers' branches round u_chbuf0's SRAM,
# the sum port registers' branch from the north strip), which a buffer
# with more drive than clkbuf_16 serves better: on the sixth run's final
# layout and sign-off extraction, buf_16 in place of clkbuf_16 on
# clkbuf_3_7__f_clock_tap_3_net brought its far leaf 0.049 ns earlier,
# buf_12 on clock_port_modem the sum port registers' clkbuf_0 0.055 ns
# earlier, and buf_16 on that clkbuf_0 its leaves 0.043 ns earlier. Two
# runs of an earlier form of this balance instead lifted late branches one
# level through a new element, which keeps the stage count and moves wire
# that the session cannot see, and made the flat skew worse (Clock skew
# balance record, sections 3 to 5).
proc skew_ancestors {pin} {
  set chain {}
  if {![dict exists $::skew_owner $pin]} {
    return {}
  }
  for {set at [dict get $::skew_owner $pin]} {$at ne "root"} {set at $::skew_parent($at)} {
    set chain [linsert $chain 0 $at]
  }
  return $chain
}
# A quicker master moves the whole branch earlier, so a trial is refused
# where the branch's earliest register goes under the lower of the floor and
# its place before: without that test, a delay pad made quicker for one late
# register took the earliest of its 96-pin branch to 4.255 ns, 0.29 ns under
# the floor and under every top register before the balance (4.362 ns),
# and the earliest registers' pass could not lift it again.
proc skew_cap_score {aim start start_low low high} {
  if {$high >= $start || $low < min($start_low, $::skew_floor)} {
    return ""
  }
  return [expr {abs($high - $aim)}]
}

for {set step 0} {$step < 16} {incr step} {
  lassign [skew_range $skew_all_pins] low high last
  if {$high <= $skew_cap} {
    break
  }
  set aim   [expr {$skew_cap - $skew_aim_margin}]
  set chain [skew_ancestors $last]
  set label [format "latest register %s at %.3f ns" [get_full_name $last] $high]
  set best {}
  foreach node $chain {
    if {![skew_swappable $node]} {
      continue
    }
    lassign [skew_range $skew_below_pins($node)] node_low node_high
    set found [skew_try $node [list skew_cap_score $aim $node_high $node_low]]
    if {[llength $found] && ($best eq "" || abs([lindex $found 2] - $aim) < abs([lindex $best 3] - $aim))} {
      set best [concat [list $node] $found]
    }
  }
  if {$best eq ""} {
    puts "eco_skew: $label has no quicker choice on its path"
    break
  }
  skew_keep [lindex $best 0] [lindex $best 1] $label
}

# ----------------------------------------------------------------------------
# Earliest registers
# ----------------------------------------------------------------------------
# From the taps down, a branch whose earliest register lies under the floor
# is slowed as a whole where its latest register leaves room under the
# top; otherwise its sub-branches are taken in turn.
proc skew_floor_score {aim cap start low high} {
  if {$low <= $start || $high > $cap} {
    return ""
  }
  return [expr {abs($low - $aim)}]
}
proc skew_raise {node} {
  global skew_floor skew_cap skew_aim_margin
  if {$node ne "root" && [skew_swappable $node]} {
    lassign [skew_range $::skew_below_pins($node)] low high
    if {$low >= $skew_floor} {
      return
    }
    if {$high + ($skew_floor - $low) <= $skew_cap} {
      set found [skew_try $node [list skew_floor_score [expr {$skew_floor + $skew_aim_margin}] $skew_cap $low]]
      if {[llength $found]} {
        skew_keep $node [lindex $found 0] [format "earliest register at %.3f ns" $low]
      }
    }
  }
  foreach child $::skew_children($node) {
    skew_raise $child
  }
}
# A slower master takes load off its parent's net, so each change moves its
# untouched siblings a little earlier: in a what-if on the ECO stage's
# routed database, two passes slowed ten of the twelve leaves under
# clock_tap_0's branch one after the other and left the two that were above
# the floor when visited at 4.504 ns, 0.044 ns under it. Passes therefore repeat until one
# changes nothing, six at most.
for {set pass 0} {$pass < 6} {incr pass} {
  set changed_before $skew_resized
  skew_raise root
  if {$skew_resized == $changed_before} {
    break
  }
}
puts "eco_skew: earliest registers' pass ran [expr {$pass + ($pass < 6)}] times"

lassign [skew_range $skew_all_pins] low high
lassign [skew_timing] setup hold
puts [format "eco_skew: %d masters changed; top registers %.3f to %.3f ns late at ss (window %.3f to %.3f), setup %.3f ns at ss, hold %.3f ns at ff" \
  $skew_resized $low $high $skew_floor $skew_cap $setup $hold]
# The registers left under the floor, earliest first, with the buffer that
# drives each and that buffer's master, for the record
set skew_under {}
foreach pin $skew_all_pins {
  set time [skew_late $pin]
  if {$time < $skew_floor} {
    lappend skew_under [list $time $pin]
  }
}
set skew_under [lsort -real -index 0 $skew_under]
puts "eco_skew: [llength $skew_under] register and SRAM clock pins under the floor"
foreach entry [lrange $skew_under 0 19] {
  lassign $entry time pin
  set owner [expr {[dict exists $skew_owner $pin] ? [dict get $skew_owner $pin] : "root"}]
  set what  [expr {$owner eq "root" ? "root" : "[$owner getName] ([string range [[$owner getMaster] getName] 17 end])"}]
  puts [format "eco_skew: under the floor: %.3f ns %s, driven by %s" $time [get_full_name $pin] $what]
}
