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
# Clock trunk
# ----------------------------------------------------------------------------
# Left to the whole net, the tree builder drives up to 19 leaf buffers from
# one buffer across the width (0.35 pF), and the port then needs a buffer of
# its own. The trunk is placed here instead: a root under the pin, a west
# and an east spine beside it, and a branch for each equal share of the
# ungated registers in x order.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc clock_share {name master input group} {
  set x   [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
  set y   [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set net [clock_buffer $name $master $x $y $input]
  foreach item $group {
    [lindex $item 2] connect $net
  }
  return $net
}

set core_area [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set box       [[$block findBTerm clk] getBBox]
set pin_x     [expr {([$box xMin] + [$box xMax]) / 2}]
set height    [[[ord::get_db] findMaster $cts_root_buffer] getHeight]
set sinks     [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set offset    [ord::microns_to_dbu 10.0]
set trunk     [clock_buffer clock_root $cts_root_buffer $pin_x [expr {[$core_area yMax] - $height}] $clock_net]
set spines    [list [clock_buffer clock_spine_0 $cts_root_buffer [expr {$pin_x - $offset}] [expr {[$core_area yMax] - 2 * $height}] $trunk] \
                    [clock_buffer clock_spine_1 $cts_root_buffer [expr {$pin_x + $offset}] [expr {[$core_area yMax] - 2 * $height}] $trunk]]

# Gates
# Large gated groups hang on the root and get a tree. A small group hangs
# on a spine, to arrive with the ungated registers: its gate, upsized,
# stands in for a branch and drives a few leaf buffers, each on an equal
# share of the group's registers in x order. Driven straight from the gate,
# 24 registers across 200 um saw 0.63 ns of clock slew at the slow corner.
set large_gates {}
set small_gates {}
set registers   {}
foreach iterm $sinks {
  $iterm disconnect
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
    lappend registers [list $x $y $iterm]
  } elseif {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 > $cts_small_gate_sinks} {
    $iterm connect $trunk
    lappend large_gates $inst
  } else {
    lappend small_gates [list $x $inst]
  }
}
set small_gates [lmap item [lsort -integer -index 0 $small_gates] {lindex $item 1}]
set index 0
foreach gate $small_gates {
  [$gate findITerm CLK] connect [lindex $spines [expr {2 * $index / [llength $small_gates]}]]
  replace_cell [$gate getName] $cts_small_gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  set group {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend group [list $x $y $iterm]
      $iterm disconnect
    }
  }
  set group [lsort -integer -index 0 $group]
  set count [llength $group]
  for {set leaf 0} {$leaf < $cts_gate_leaves} {incr leaf} {
    set share [lrange $group [expr {$leaf * $count / $cts_gate_leaves}] [expr {($leaf + 1) * $count / $cts_gate_leaves - 1}]]
    clock_share clock_gate_${index}_leaf_$leaf $cts_leaf_buffer $gated $share
  }
  incr index
}

# Branches
set registers [lsort -integer -index 0 $registers]
set count     [llength $registers]
set branches  {}
for {set index 0} {$index < $cts_branches} {incr index} {
  set group [lrange $registers [expr {$index * $count / $cts_branches}] [expr {($index + 1) * $count / $cts_branches - 1}]]
  set spine [lindex $spines [expr {2 * $index / $cts_branches}]]
  lappend branches [clock_share clock_branch_$index $cts_root_buffer $spine $group]
}
puts "cts: $cts_branches branches, [llength $large_gates] gates on the root, [llength $small_gates] on the spines with $cts_gate_leaves leaves each"
global_connect

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# No non-default rule on the clock nets: repair_timing after the tree stops
# with ODB-0445 on them. No dummy loads either, because the tree builder
# finds no master for its dummy inverter here (CTS-0118).
set clock_nets [concat [lmap net $branches {$net getName}] \
                       [lmap gate $large_gates {[[$gate findITerm GCLK] getNet] getName}] \
                       [list [[[$block findBTerm ring_clk] getNet] getName]]]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The builder puts a root buffer of its own right behind each branch
# buffer. It is removed, so that the branch drives the leaves' level.
set tops {}
foreach net $branches {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] getName
  }]
  if {[llength $loads] != 1} {
    error "cts: [$net getName] drives [llength $loads] pins, not the builder's root buffer alone"
  }
  lappend tops [lindex $loads 0]
}
remove_buffers {*}$tops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan stitching joins the scan ports straight to flops. Every port that
# does not meet a single buffer gets one of its own, so that the level
# above sees one known load or driver.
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
