# ============================================================================
# capture_latency.tcl
# Clock latency of the quadrant's element capture registers, for the top
# ============================================================================
# The top forwards conv_clk so that it reaches its port together with the
# registers that capture the element bus inside the quadrants. Those
# registers are not where the quadrant's whole tree is on average: in the
# third rebuild, balancing to the timing view's mean tree path left conv_clk
# 0.36 ns late at ss. This script reads the routed quadrant at the slow
# corner and writes the mean latency from its clk pin to the registers that
# the element ports reach, and the mean over all its core clock registers,
# in ns, to OUT/capture_latency.txt.

set out $::env(OUT)
source flow/kit.tcl
source flow/bf_quadrant/settings.tcl
read_liberty $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $out/final.odb
read_spef $out/parasitics_ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc constraints/bf_quadrant.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max

# Midway between early and late arrival of core_clk's rising edge, in ns
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne "core_clk" || $mark ne "^"} {
        continue
      }
      set time  [expr {1e9 * [$path arrival]}]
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

proc mean {values} {
  if {![llength $values]} {
    error "capture_latency: no register found"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set capture {}
foreach end [get_fanout -from [get_ports {elem_data[*] elem_valid elem_slot}] -endpoints_only -flat -trace_arcs all] {
  if {[$end is_top_level_port]} {
    continue
  }
  set owner [get_full_name [get_cells -of_objects $end]]
  if {[dict exists $clock_pins $owner]} {
    dict set capture $owner [dict get $clock_pins $owner]
  }
}
set capture_times [lsearch -all -inline -not [lmap pin [dict values $capture] {arrival $pin}] {}]
set all_times     [lsearch -all -inline -not [lmap pin [dict values $clock_pins] {arrival $pin}] {}]

set handle [open $out/capture_latency.txt w]
puts $handle "# Written by flow/capture_latency.tcl from $out/final.odb at ss_100C_1v60"
puts $handle "capture_ns   [format %.4f [mean $capture_times]]"
puts $handle "capture_regs [llength $capture_times]"
puts $handle "all_ns       [format %.4f [mean $all_times]]"
puts $handle "all_regs     [llength $all_times]"
close $handle
puts "capture_latency: [llength $capture_times] capture registers at [format %.3f [mean $capture_times]] ns, all [llength $all_times] at [format %.3f [mean $all_times]] ns"
