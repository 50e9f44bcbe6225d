# ============================================================================
# cts.tcl
# Clock trees and timing repair of one level
# ============================================================================

set design $::env(DESIGN)
set out    $::env(OUT)
set report $out/reports
set stage  5_cts
source flow/kit.tcl
source flow/$design/settings.tcl
if {[file exists flow/$design/views.tcl]} {
  source flow/$design/views.tcl
}

read_db $out/4_place.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $report

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# Synthesis leaves buffers on the clock nets at module ports. Each splits a
# net into a piece that the tree builder balances on its own, with long
# delay chains, so they are removed first, through gates and muxes.
set block    [ord::get_db_block]
set buffers  {}
set worklist {}
foreach source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {
  set name  [get_full_name $source]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lappend worklist [$bterm getNet]
  } else {
    lappend worklist [[$block findITerm $name] getNet]
  }
}
while {[llength $worklist] > 0} {
  set worklist [lassign $worklist net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
      lappend buffers [$inst getName]
      lappend worklist [[$inst findITerm X] getNet]
    } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
      lappend worklist [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {__mux2_\d+$} $master]} {
      lappend worklist [[$inst findITerm X] getNet]
    }
  }
}
puts "cts: [llength $buffers] buffers removed from the clock nets"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# No non-default rule on the clock nets: repair_timing after the tree stops
# with ODB-0445 on them. No dummy loads either, because the tree builder
# finds no master for its dummy inverter here (CTS-0118).
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan stitching joins the scan ports straight to flops. Every port that
# does not meet a single buffer gets one of its own, so that the level
# above sees one known load or driver.
set core_area [$block getCoreArea]
set buffer    [[ord::get_db] findMaster $buffer_cell]
set added     0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {__(clk)?buf_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set inst  [odb::dbInst_create $block $buffer port_buffer_[incr added]]
  set inner [odb::dbNet_create $block port_net_$added]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  set x   [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [$buffer getWidth])}]
  set y   [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [$buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "cts: $added port buffers added"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Budgets on the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ring tree latency
# ----------------------------------------------------------------------------
# In scan shift both clock ports carry scan_clk, so the ring flops are timed
# against the core flops: port registers against the mean of both trees,
# and the synchronisers between them with hold checks. Root buffers on the
# ring tree bring its mean arrival to the core tree's at the slow corner.
estimate_parasitics -placement
set ring_net [[$block findBTerm ring_clk] getNet]
set root     [[ord::get_db] findMaster $cts_root_buffer]
set delays   0
while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ring_clk slow] > 0.1} {
  set inst  [odb::dbInst_create $block $root ring_delay_[incr delays]]
  set inner [odb::dbNet_create $block ring_delay_net_$delays]
  foreach iterm [$ring_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $ring_net
  [$inst findITerm X] connect $inner
  set box [[$block findBTerm ring_clk] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core_area yMax] - [$root getHeight]}]
  $inst setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts "cts: $delays delay buffers at the ring root"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/summary.tcl

write_db $out/5_cts.odb
