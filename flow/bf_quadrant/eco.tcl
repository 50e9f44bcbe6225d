# ============================================================================
# eco.tcl
# Sizing on the element slot's paths into the weight stage's clock gates
# ============================================================================
#
# The weight stage's two clock gates (u_weights/g_active_beam[*].
# u_active_gate) take their enable from elem_slot through the pin's hold
# delay and five gates. On the final ECO stage's layout, flat timing across
# both levels read elem_slot into u_quad0's gate 0.113 ns short of setup at
# ss, where the quadrant's Liberty view, which carries no on-chip variation
# inside the block, gave the top +0.113 ns (Final ECO stage on the third
# ECO pass, section 4; review row W14). On that path a nand2_1 drives the
# gate's enable and its twin's (0.064 pF) in 0.86 ns with a 1.03 ns slew,
# for which the gate asks 0.69 ns of setup, and a buf_2 drives eight loads
# in 0.58 ns. A probe on the quadrant's final layout and extraction at ss,
# with 5% derates, read the path's slack 0.022 ns before and 1.043 ns after
# sizing those two cells (nand2_4, buf_8), with the hold slack at the
# element capture register unchanged (1.129 ns). A first form of this stage
# sized only the paths into the two active gates; the quadrant's routing
# stage then added antenna diodes on the nets into two shadow gates, whose
# nand2_1 drivers (or the buffer that repair put after one) then read 1.52
# to 1.54 ns of slew at ss against the library's 1.5 ns, and 202 fF on a
# buffer whose limit is 198.7 fF, in the sign-off of that layout.
#
# This stage takes the quadrant's routed database, sizes up each cell on
# the worst path into each of the weight stage's clock gate enables (the
# two active gates and the eight shadow gates) whose output slew on the
# placement estimate exceeds 0.4 ns at ss (a buffer under drive 8 to buf_8,
# a gate of size 0 to 2 to its size 4), legalises the resized cells with
# the rest held, routes again only the nets of the resized cells, and
# writes the result into a folder of its own, whose finish and views
# follow as for the quadrant. A second form of this stage sized the cells
# on the tree database and ran the routing stage again: its layout passed
# setup (+0.757 ns at ss) and electrical, but the new routes took one clock
# gate leaf's net from under to 150.94 ps of clock slew at tt (limit 150);
# every other wire now stays as signed off. The top's layout
# stages keep the views of the quadrant before this stage; the sign-off of
# both levels, the top's GDS, the flat checks and the hand-off take the
# quadrant after it. Its abstract is the same: no pin, blockage or grid
# shape moves.

set design bf_quadrant
set out    $::env(OUT)
set frozen $::env(FROZEN)
set report $out/reports
source flow/kit.tcl
source flow/$design/settings.tcl

read_db $frozen/6_route.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $out/logs $report
estimate_parasitics -placement

set block      [ord::get_db_block]
set slew_limit 0.4
set active_pins [get_pins u_weights/g_active_beam*.u_active_gate/u_cell/GATE]
set shadow_pins [get_pins u_weights/g_shadow_beam*.g_shadow_element*.u_shadow_gate/u_cell/GATE]
if {[llength $active_pins] != 2 || [llength $shadow_pins] == 0} {
  error "eco: [llength $active_pins] active and [llength $shadow_pins] shadow gate enables found in the weight stage"
}
set gate_pins [concat $active_pins $shadow_pins]
puts "eco: [llength $gate_pins] weight stage gate enables"

# The worst path into each enable, and the cells on it to size.
set to_size [dict create]
foreach pin $gate_pins {
  set path [find_timing_paths -to $pin -path_delay max]
  puts [format "eco: %s slack %.3f ns at ss on the estimate" [get_full_name $pin] [get_property $path slack]]
  foreach point [get_property $path points] {
    set sta_pin [get_property $point pin]
    if {[get_property $sta_pin direction] ne "output" || [catch {get_property $sta_pin full_name} name]} {
      continue
    }
    set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
    if {$slew <= $slew_limit} {
      continue
    }
    set inst_name [file dirname $name]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name on the path to [get_full_name $pin]"
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2|4|6)$} $master]} {
      set bigger sky130_fd_sc_hd__buf_8
    } elseif {![regexp {__(s?df|s?dl|buf_|clkbuf_|dlygate|dlymetal)} $master] && [regexp {^(.*)_(0|1|2)$} $master -> family]} {
      set bigger ${family}_4
    } else {
      puts [format "eco: %s (%s) at %.3f ns has no larger size here and is left" $inst_name $master $slew]
      continue
    }
    if {[[ord::get_db] findMaster $bigger] eq "NULL"} {
      error "eco: no cell $bigger for $inst_name"
    }
    dict set to_size $inst_name [list $master $bigger $slew]
  }
}
if {![dict size $to_size]} {
  error "eco: no cell over [format %.2f $slew_limit] ns on the paths into the gate enables"
}

# Drivers near the library's slew limit on the routing stage's extraction
# at ss. The estimate reads long nets with many antenna diodes far too low:
# the product register of g_cmul[0] bit 9, 320 um and ten diodes, read 0.96
# ns here and 1.648 ns (limit 1.5) in the sign-off of its layout.
read_spef $frozen/parasitics_ss_100C_1v60.spef
set extracted_limit 1.2
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $extracted_limit} {
    continue
  }
  set inst      [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set inst_name [$inst getName]
  if {[dict exists $to_size $inst_name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2|4|6)$} $master]} {
    set bigger sky130_fd_sc_hd__buf_8
  } elseif {[regexp {^(sky130_fd_sc_hd__s?df\w+)_(1|2)$} $master -> family]} {
    set bigger ${family}_4
  } elseif {![regexp {__(s?dl|buf_|clkbuf_|dlygate|dlymetal)} $master] && [regexp {^(.*)_(0|1|2)$} $master -> family]} {
    set bigger ${family}_4
  } else {
    set bigger ""
  }
  if {$bigger eq "" || [[ord::get_db] findMaster $bigger] eq "NULL"} {
    puts [format "eco: %s (%s) at %.3f ns on the extraction has no larger size here and is left" $inst_name $master $slew]
    continue
  }
  dict set to_size $inst_name [list $master $bigger $slew]
  puts [format "eco: %s (%s) at %.3f ns on the extraction" $inst_name $master $slew]
}

# Cells that stay are held; the resized ones are legalised around them.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $to_size [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
dict for {inst_name entry} $to_size {
  lassign $entry master bigger slew
  [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster $bigger]
  puts [format "eco: %s sized from %s to %s (output slew %.3f ns)" $inst_name $master $bigger $slew]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the resized cells lose their wires and are routed again; the
# layer adjustments are those of the routing stage.
set touched_nets {}
dict for {inst_name entry} $to_size {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched_nets] nets routed again: [join [lmap net $touched_nets {$net getName}] {, }]"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $report/congestion_eco.rpt
detailed_route -output_drc $report/eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $report/antennas_eco.txt] > 0 && $rounds < $antenna_iterations} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $report/eco_drc.rpt -verbose 1
  incr rounds
}
set handle [open $report/eco_drc.rpt]
set markers [regexp -all -line {violation type} [read $handle]]
close $handle
puts "eco: $markers routing markers, [check_antennas] nets over the antenna ratio after $rounds antenna rounds"

estimate_parasitics -placement
foreach pin $gate_pins {
  set path [find_timing_paths -to $pin -path_delay max]
  puts [format "eco: %s slack %.3f ns at ss on the estimate after sizing" [get_full_name $pin] [get_property $path slack]]
}
puts "eco: [dict size $to_size] cells sized"
write_db $out/6_route.odb
