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
# its own. The trunk is placed here instead, so that every register, gated
# or not, sits three cells below the pin: the root, a branch or a gate, and
# a leaf.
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

proc centre {group} {
  set count [llength $group]
  list [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
}

set core_area [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set box       [[$block findBTerm clk] getBBox]
set pin_x     [expr {([$box xMin] + [$box xMax]) / 2}]
set height    [[[ord::get_db] findMaster $cts_root_buffer] getHeight]
set root_y    [expr {[$core_area yMax] - $height}]
set sinks     [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set root      [clock_buffer clock_root $cts_root_buffer $pin_x $root_y $clock_net]

# Gates
# Each gate hangs on the root beside the branches. It moves to the centre of
# its registers, is upsized, and drives leaf buffers that stand right beside
# it, each on an equal share of the registers in x order. Left beside its
# enable logic, a gate drew the clock up to 300 um away from its registers
# and back, and with a tree of its own below it a gated register sat one
# level deeper than the rest. The gate is the weakest cell in the tree, so
# its leaves take the long wires.
set gates     0
set registers {}
foreach iterm $sinks {
  $iterm disconnect
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
    lappend registers [list $x $y $iterm]
    continue
  }
  replace_cell [$inst getName] $cts_gate_cell
  set gated [[$inst findITerm GCLK] getNet]
  set group {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend group [list $x $y $load]
      $load disconnect
    }
  }
  set group [lsort -integer -index 0 $group]
  set count [llength $group]
  lassign [centre $group] x y
  $inst setLocation $x $y
  $iterm connect $root
  incr gates
  set leaves [expr {max(2, ($count + $cts_gate_leaf_sinks - 1) / $cts_gate_leaf_sinks)}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set net [clock_buffer clock_gate_${gates}_leaf_$leaf $cts_leaf_buffer $x $y $gated]
    foreach item [lrange $group [expr {$leaf * $count / $leaves}] [expr {($leaf + 1) * $count / $leaves - 1}]] {
      [lindex $item 2] connect $net
    }
  }
}

# Branches
set registers [lsort -integer -index 0 $registers]
set count     [llength $registers]
set branches  {}
for {set index 0} {$index < $cts_branches} {incr index} {
  set group [lrange $registers [expr {$index * $count / $cts_branches}] [expr {($index + 1) * $count / $cts_branches - 1}]]
  lassign [centre $group] x y
  set net   [clock_buffer clock_branch_$index $cts_root_buffer $x $y $root]
  foreach item $group {
    [lindex $item 2] connect $net
  }
  lappend branches $net
}
puts "cts: $cts_branches branches and $gates gates on the root"
global_connect

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# No non-default rule on the clock nets: repair_timing after the tree stops
# with ODB-0445 on them. No dummy loads either, because the tree builder
# finds no master for its dummy inverter here (CTS-0118).
set clock_nets [concat [lmap net $branches {$net getName}] \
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

# The builder leaves each branch at the centre of its registers. Moved part
# of the way back to the root, it takes over some of the root's wire, which
# every register waits for, and the gates on the root gain most.
for {set index 0} {$index < $cts_branches} {incr index} {
  set inst [$block findInst clock_branch_$index]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {int($x + $cts_branch_pull * ($pin_x - $x))}] [expr {int($y + $cts_branch_pull * ($root_y - $y))}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan stitching joins the scan ports straight to flops. Every port that
# does not meet a single buffer gets one of its own, so that the level
# above sees one known load or driver. An output's name moves with the port
# to the buffer's net: left on the inner net, which may keep functional
# loads, it made the netlist join both nets (the scan_out[1] loop).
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
    set name [$net getName]
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    $net rename port_net_${added}_in
    $inner rename $name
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
# Crossing delay cells
# ----------------------------------------------------------------------------
# In mode shift the two clock ports carry one clock, but the level above
# feeds them from two trees, so a synchroniser between the domains sees
# their difference in its hold check, which mode func does not make (the
# crossings' false paths). A level that lists its synchronisers' first
# stages gives each a delay cell on its input; the synchroniser keeps its
# one source.
if {[info exists crossing_inputs]} {
  estimate_parasitics -placement
  set index 0
  set delay_cells {}
  foreach pattern $crossing_inputs {
    set pins [get_pins $pattern]
    if {![llength $pins]} {
      error "cts: no synchroniser input matches $pattern"
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $crossing_delay_cell -load_pins $pin \
        -buffer_name crossing_delay_$index -net_name crossing_delay_${index}_net
      lappend delay_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      puts "cts: $crossing_delay_cell in front of [get_full_name $pin]"
      incr index
    }
  }

  # Supplies first, since global_connect passes over dont_touch cells
  global_connect
  set_dont_touch $delay_cells
  detailed_placement
}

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
