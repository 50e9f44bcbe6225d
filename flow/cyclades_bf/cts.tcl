# ============================================================================
# cts.tcl
# Core clock trunk, spines and local trees of the top
# ============================================================================

set design cyclades_bf
set out    $::env(OUT)
set report $out/reports
set stage  5_cts
source flow/kit.tcl
source flow/$design/settings.tcl
source flow/$design/views.tcl
source flow/$design/backend.tcl

read_db $out/4_place.odb
source flow/platform.tcl
source $platform_dir/setRC.tcl
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $report

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers at the bare ports and the SRAM signal pins, before the tree
source flow/$design/pin_buffers.tcl

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A placed clock buffer fed from input; returns the net it drives.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Inputs of a clock buffer and of the twins that share its loads
set twins [dict create]
proc driver_inputs {driver} {
  global twins
  set block  [ord::get_db_block]
  set inputs [list [[$block findInst $driver] findITerm A]]
  if {[dict exists $twins $driver]} {
    foreach twin [dict get $twins $driver] {
      lappend inputs [[$block findInst $twin] findITerm A]
    }
  }
  return $inputs
}

# A buffer put in series in front of the clock buffer named driver and its
# twins.
proc delay_in_front {driver master name} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $driver]
  set inputs [driver_inputs $driver]
  set net    [[lindex $inputs 0] getNet]
  set origin [$inst getLocation]
  foreach input $inputs {
    $input disconnect
  }
  set inner [clock_buffer $name $master [microns [lindex $origin 0]] [microns [lindex $origin 1]] $net]
  foreach input $inputs {
    $input connect $inner
  }
}

# Takes out a buffer that delay_in_front put in front of driver.
proc remove_in_front {driver name} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $name]
  set outer  [[$inst findITerm A] getNet]
  set inner  [[$inst findITerm X] getNet]
  set inputs [driver_inputs $driver]
  foreach input $inputs {
    $input disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $inner
  foreach input $inputs {
    $input connect $outer
  }
}

# Delay elements go in front of driver, longest first, until the arrival
# that measure returns is within the tolerance below target. An element
# that overshoots is taken out again and the next shorter one is tried.
proc pad_until {driver measure target} {
  global delay_masters pad_tolerance pad
  foreach master $delay_masters {
    while {[uplevel #0 $measure] < $target - $pad_tolerance} {
      set name clock_pad_[incr pad]
      delay_in_front $driver $master $name
      estimate_parasitics -placement
      if {[uplevel #0 $measure] > $target + $pad_tolerance} {
        remove_in_front $driver $name
        estimate_parasitics -placement
        break
      }
    }
  }
}

# A buffer put between the driver of net and all its sinks
proc delay_behind {net master name} {
  set block  [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set origin [$driver getLocation]
  set sinks  [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set inner [clock_buffer $name $master [microns [lindex $origin 0]] [microns [lindex $origin 1]] $net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $inner
  }
}

# Arrival in ns of the core clock's rising edge at one pin, midway between
# early and late, at the slow corner.
proc pin_arrival {name} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow] * 1e9}]
}

# Mean arrival at the top's core-clock registers of each region: all of
# them, only those behind clock gates (gated 1) or only the others (gated 0)
proc region_arrivals {{gated all}} {
  global region_nodes gated_registers sum_registers
  set sums   [lrepeat [llength $region_nodes] 0.0]
  set counts [lrepeat [llength $region_nodes] 0]
  set all    [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst in $sum_registers} {
      continue
    } elseif {$gated eq "1" && ![dict exists $gated_registers $inst]} {
      continue
    } elseif {$gated eq "0" && [dict exists $gated_registers $inst]} {
      continue
    }
    if {$gated eq "1"} {
      set region [dict get $gated_registers $inst]
    } else {
      set region [nearest_node [microns [lindex [$inst getLocation] 0]]]
    }
    lset sums   $region [expr {[lindex $sums $region] + [dict get $corners slow] * 1e9}]
    lset counts $region [expr {[lindex $counts $region] + 1}]
  }
  return [lmap sum $sums count $counts {expr {$count ? $sum / $count : 0.0}}]
}

# Takes a buffer out and joins its loads to its input net
proc bypass {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc nearest_node {x} {
  global region_nodes
  set best 0
  for {set i 1} {$i < [llength $region_nodes]} {incr i} {
    if {abs($x - [lindex $region_nodes $i]) < abs($x - [lindex $region_nodes $best])} {
      set best $i
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------
# Buffers that synthesis left on the clock nets at module ports would split
# the nets into pieces that the tree builder balances on its own. They are
# removed from the PLL output and behind the first buffer of each clock port,
# which stays as the port's own buffer. The work is done in the database
# because remove_buffers stops on an assertion in dbNetwork::findPin here.
set worklist [list [[$block findITerm u_pll/clk_out] getNet]]
foreach port {ring_clk scan_clk} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  lappend worklist [[$port_buffer findITerm X] getNet]
}
set forwarded [dict create]
foreach {port name} {conv_clk u_conv_clock_buffer modem_clk u_modem_clock_buffer} {
  dict set forwarded $port [$block findInst "$name\\/u_cell"]
  if {[dict get $forwarded $port] eq "NULL"} {
    error "cts: no clock buffer for $port"
  }
}
set buffers {}
set gates   {}
set seen    {}
while {[llength $worklist] > 0} {
  set worklist [lassign $worklist net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || $inst in [dict values $forwarded]} {
      continue
    } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
      lappend buffers $inst
      lappend worklist [[$inst findITerm X] getNet]
    } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
      lappend gates $inst
      lappend worklist [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {__mux2_\d+$} $master]} {
      lappend worklist [[$inst findITerm X] getNet]
    }
  }
}
foreach inst [lsort -unique $buffers] {
  bypass $inst
}
set gates [lsort -unique $gates]
puts "cts: [llength [lsort -unique $buffers]] buffers removed, [llength $gates] clock gates"

# Buffers between each forwarded clock's own buffer and its port are taken
# out too, so that the balance below measures the port's driver.
dict for {port inst} $forwarded {
  set bterm [$block findBTerm $port]
  while {[set driver [[[$bterm getNet] getFirstOutput] getInst]] ne $inst} {
    if {![regexp {__(clk)?buf_\d+$} [[$driver getMaster] getName]]} {
      error "cts: $port is driven by [$driver getName], not by its clock buffer"
    }
    set outer [$bterm getNet]
    set inner [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    $bterm connect $inner
    odb::dbNet_destroy $outer
  }
  [$bterm getNet] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Trunk and spine plan
# ----------------------------------------------------------------------------
# The trunk runs along the middle of the band from the clock mux to the
# centre between the two inner quadrants' clock pins. Each spine has a node
# above its inner and its outer quadrant's pin. There is a buffer about every
# trunk step. At ss a clkbuf_16 stage costs about 0.36 ns and a millimetre of
# trunk wire little, but a clkbuf_16 driving 2.2 mm of trunk gave 0.69 ns of
# slew at ss in the fourth rebuild, so the step is about 1.1 mm.
set core_mux  [$block findInst {u_clock_reset\/u_core_clock_mux\/u_cell}]
set ring_mux  [$block findInst {u_clock_reset\/u_ring_clock_mux\/u_cell}]
set core_root [[$core_mux findITerm X] getNet]


set ring_root [[$ring_mux findITerm X] getNet]

set quad_pin_x {}
foreach q {0 1 2 3} {
  lappend quad_pin_x [lindex [centre_of [$block findITerm u_quad$q/clk]] 0]
}
set band_bottom [microns [[[$block findInst u_quad0] getBBox] yMax]]
set band_top    [microns [[[$block findInst {u_steer0\/u_macro}] getBBox] yMin]]
set trunk_y     [expr {($band_bottom + $band_top) / 2.0}]
set centre_x    [expr {([lindex $quad_pin_x 1] + [lindex $quad_pin_x 2]) / 2.0}]
set mux_x       [microns [lindex [$core_mux getLocation] 0]]

set west_nodes [list [lindex $quad_pin_x 1] [lindex $quad_pin_x 0]]
set east_nodes [list [lindex $quad_pin_x 2] [lindex $quad_pin_x 3]]
set spine_nodes [concat [lreverse $west_nodes] $east_nodes]

# Two register regions for each spine node, a quarter of the node pitch to
# either side, so that each local tree spans about 500 um of band.
set quarter [expr {([lindex $spine_nodes 1] - [lindex $spine_nodes 0]) / 4.0}]
set region_nodes {}
set region_feed  [dict create]
foreach node $spine_nodes {
  foreach x [list [expr {$node - $quarter}] [expr {$node + $quarter}]] {
    lappend region_nodes $x
    dict set region_feed $x $node
  }
}

# ----------------------------------------------------------------------------
# Forwarded clocks and sum port registers
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]
}

# Registers behind an output port or in front of an input port, through
# buffers only
proc port_registers {port} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $port]
  set found  {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inst [[[$bterm getNet] getFirstOutput] getInst]
    while {[is_buffer $inst]} {
      set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
    return $found
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set sum_ports [lmap port [get_ports {sum_data[*] sum_beam sum_valid sum_ready}] {get_name $port}]
set sum_registers [lsort -unique [join [lmap port $sum_ports {port_registers $port}]]]
if {[llength $sum_registers] < [llength $sum_ports]} {
  error "cts: only [llength $sum_registers] registers found on the [llength $sum_ports] sum ports"
}
puts "cts: [llength $sum_registers] sum port registers"
set skipped [concat [dict values $forwarded] $sum_registers]

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------
# Quadrant pins go to their own taps and the SRAM clock pins wait for the
# register trees, so that the builder puts no macro tree of its own beside
# them. # Everything else joins the tap of its nearest region.
set quad_sinks   {}
set sram_sinks   {}
set region_sinks [lrepeat [llength $region_nodes] {}]
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$iterm getInst] in $skipped} {
    continue
  } elseif {[$master getName] eq "bf_quadrant"} {
    lappend quad_sinks $iterm
  } elseif {[$master isBlock]} {
    lappend sram_sinks $iterm
  } else {
    set region [nearest_node [lindex [centre_of $iterm] 0]]
    lset region_sinks $region [concat [lindex $region_sinks $region] [list $iterm]]
  }
}
foreach iterm [concat $quad_sinks $sram_sinks [join $region_sinks]] {
  $iterm disconnect
}
foreach inst [dict values $forwarded] {
  [$inst findITerm A] disconnect
}
set sum_clock_pins {}
foreach inst $sum_registers {
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $core_root} {
    error "cts: sum port register [$inst getName] is not on the core clock root"
  }
  $iterm disconnect
  lappend sum_clock_pins $iterm
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Equal stages from the mux to the centre splitter
set stages [expr {int(ceil(($centre_x - $mux_x) / $trunk_step))}]
set net [clock_buffer clock_trunk_0 $trunk_buffer [expr {$mux_x + 10.0}] $trunk_y $core_root]
for {set i 1} {$i < $stages} {incr i} {
  set x   [expr {$mux_x + ($centre_x - $mux_x) * $i / $stages}]
  set net [clock_buffer clock_trunk_$i $trunk_buffer $x $trunk_y $net]
}
set splitter [clock_buffer clock_centre $trunk_buffer $centre_x $trunk_y $net]
set forward  [clock_buffer clock_forward $trunk_buffer $centre_x [expr {$trunk_y - 10.0}] $net]

# ----------------------------------------------------------------------------
# Spines
# ----------------------------------------------------------------------------
# Each spine is a chain of buffers from the splitter out to the outer node,
# one about every trunk step, and each node taps the chain where it passes.
# The inner quadrants are then fewer stages from the PLL and are delayed to
# the outer ones at their taps below.
# The spine buffer at an inner node drives the wire on to the outer node, so
# the inner node's own loads hang on a node buffer beside it. That stage
# stands in for the delay that the inner taps would otherwise take.
set node_nets {}
set spine_nets {}
foreach side {west east} nodes [list $west_nodes $east_nodes] {
  set net $splitter
  set x   $centre_x
  set i   0
  foreach node $nodes {
    set stages [expr {max(1, round(abs($node - $x) / $trunk_step))}]
    for {set step 1} {$step <= $stages} {incr step} {
      set net [clock_buffer clock_${side}_[incr i] $trunk_buffer [expr {$x + ($node - $x) * $step / $stages}] $trunk_y $net]
      lappend spine_nets $net
    }
    if {$node ne [lindex $nodes end]} {
      dict set node_nets $node [clock_buffer clock_${side}_node $trunk_buffer $node [expr {$trunk_y + 10.0}] $net]
    } else {
      dict set node_nets $node $net
    }
    set x $node
  }
}

# ----------------------------------------------------------------------------
# Quadrant taps
# ----------------------------------------------------------------------------
# Each quadrant pin hangs from the spine node above it, on a buffer of its
# own just above the quadrant's north edge.
foreach iterm $quad_sinks {
  set name [[$iterm getInst] getName]
  lassign [centre_of $iterm] x y
  set net [clock_buffer clock_tap_$name $quadrant_tap_buffer $x [expr {$band_bottom + 8.0}] [dict get $node_nets $x]]
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# One tap for each region, fed from its spine node. The region's clock
# gates hang on a gate tap of their own beside it, off the builder's tree:
# as leaves of the region's tree, a level above their registers, they left
# the gated registers a gate's delay and a tree later than the others, and
# the two kinds are balanced below, each at its own tap.
set tap_nets  {}
set gate_taps [dict create]
foreach node $region_nodes sinks $region_sinks {
  set region [llength $tap_nets]
  set feed   [dict get $node_nets [dict get $region_feed $node]]
  set tap    [clock_buffer clock_tap_$region $cts_root_buffer $node [expr {$trunk_y + 20.0}] $feed]
  set gate_pins {}
  foreach iterm $sinks {
    if {[$iterm getInst] in $gates} {
      lappend gate_pins $iterm
    } else {
      $iterm connect $tap
    }
  }
  if {[llength $gate_pins]} {
    set gate_tap [clock_buffer clock_gate_tap_$region $cts_root_buffer $node [expr {$trunk_y + 30.0}] $feed]
    foreach iterm $gate_pins {
      $iterm connect $gate_tap
    }
    dict set gate_taps $region clock_gate_tap_$region
  }
  lappend tap_nets $tap
}

# The clock gates take their largest size.
foreach gate $gates {
  regsub {_\d+$} [[$gate getMaster] getName] {_4} master
  $gate swapMaster [[ord::get_db] findMaster $master]
}
global_connect

# ----------------------------------------------------------------------------
# Forwarded clock taps
# ----------------------------------------------------------------------------
# conv_clk leaves through the channel between Q1 and Q2, so its buffer sits
# at the channel's mouth and its tap hangs on the forwarding buffer beside
# the splitter, which keeps the splitter's load to the two spines. modem_clk
# and the sum port registers share one tap in the north strip, each behind a
# buffer of its own, so that the port follows its registers.
set channel_x [expr {([microns [[[$block findInst u_quad1] getBBox] xMax]] + [microns [[[$block findInst u_quad2] getBBox] xMin]]) / 2.0}]
set conv_tap  [clock_buffer clock_tap_conv $quadrant_tap_buffer $channel_x [expr {$band_bottom + 14.0}] $forward]
set conv_cell [dict get $forwarded conv_clk]
$conv_cell setLocation [ord::microns_to_dbu [expr {$channel_x - 2.0}]] [ord::microns_to_dbu [expr {$band_bottom + 4.0}]]
$conv_cell setPlacementStatus PLACED
[$conv_cell findITerm A] connect $conv_tap

set modem_pin  [[lindex [[$block findBTerm modem_clk] getBPins] 0] getBBox]
set modem_x    [microns [$modem_pin xMin]]
set north_y    [expr {[microns [[[$block findInst {u_chbuf0\/u_macro}] getBBox] yMax]] + 5.0}]
set modem_tap  [clock_buffer clock_tap_modem $cts_root_buffer $modem_x [expr {$north_y - 4.0}] $forward]
set port_net   [clock_buffer clock_port_modem $cts_root_buffer [expr {$modem_x + 8.0}] $north_y $modem_tap]
foreach iterm $sum_clock_pins {
  $iterm connect $port_net
}
set modem_cell [dict get $forwarded modem_clk]
$modem_cell setLocation [ord::microns_to_dbu [expr {$modem_x - 8.0}]] [ord::microns_to_dbu $north_y]
$modem_cell setPlacementStatus PLACED
[$modem_cell findITerm A] connect $modem_tap
global_connect

# ----------------------------------------------------------------------------
# Ring clock tree
# ----------------------------------------------------------------------------
# The ring clock's registers (u_top_regs and the ring clock's reset
# synchroniser) lie beside the ring clock mux at the west end, and each
# quadrant has its ring_clk pin on its north edge. In the third rebuild one
# builder tree from the band's centre served all of them: the registers'
# clock ran 2 mm east and back (scan_clk port skew 1.254 ns at ss), and the
# quadrant pins were its far leaves (1.6 ns of slew at ss in shift).
# Now the registers get a root of their own beside them, and the quadrant
# pins hang on a ring spine along the band, one trunk buffer above each
# quadrant's pin, each on a tap of its own as on the core tree. The mux
# stays where it was placed: the builder is given only the registers' root.
set ring_sinks [lmap iterm [$ring_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set ring_quad_sinks {}
set ring_reg_sinks  {}
foreach iterm $ring_sinks {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "bf_quadrant"} {
    lappend ring_quad_sinks $iterm
  } else {
    lappend ring_reg_sinks $iterm
  }
}
set reg_x 0.0
set reg_y 0.0
foreach iterm $ring_reg_sinks {
  lassign [centre_of $iterm] x y
  set reg_x [expr {$reg_x + $x / [llength $ring_reg_sinks]}]
  set reg_y [expr {$reg_y + $y / [llength $ring_reg_sinks]}]
}
set ring_regs [clock_buffer ring_regs $cts_root_buffer $reg_x $reg_y $ring_root]
foreach iterm $ring_reg_sinks {
  $iterm connect $ring_regs
}

lassign [$ring_mux getLocation] x y
set ring_x [expr {[microns $x] + 10.0}]
set ring_y [expr {$trunk_y - 20.0}]
set net    [clock_buffer ring_trunk_0 $trunk_buffer $ring_x [microns $y] $ring_root]
set i      0
set x      $ring_x
foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}
  }}} $ring_quad_sinks] {
  lassign [centre_of $iterm] node
  set stages [expr {max(1, round(abs($node - $x) / $trunk_step))}]
  for {set step 1} {$step <= $stages} {incr step} {
    set net [clock_buffer ring_trunk_[incr i] $trunk_buffer [expr {$x + ($node - $x) * $step / $stages}] $ring_y $net]
  }
  set x $node
  set name [[$iterm getInst] getName]
  $iterm connect [clock_buffer ring_tap_$name $quadrant_tap_buffer $node [expr {$band_bottom + 14.0}] $net]
}
set ring_tree $ring_regs
global_connect

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# The builder runs on the region taps, the ring registers' root, the sum
# port registers' buffer and every gate's output, and leaves the trunk and spines as they are. No non-default rule:
# repair_timing after the tree stops with ODB-0445 on them. No dummy loads,
# because the builder finds no master for its dummy inverter (CTS-0118).
# The sum port registers' buffer is given to the builder too: on its own
# clkbuf_16 the 36 registers saw 680 ps of clock slew at tt in the third
# rebuild.
set clock_nets [concat [lmap net $tap_nets {$net getName}] [list [$ring_tree getName] [$port_net getName]] \
                       [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# The builder puts a root buffer of its own behind each region tap, which
# drives nothing but the next level. It is taken out, so that the tap
# drives that level and every register gains a stage.
set roots {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^clkbuf_(regs_|0_)} [$inst getName]]} {
      lappend roots $inst
    }
  }
}
foreach inst $roots {
  bypass $inst
}
puts "cts: [llength $roots] root buffers behind the region taps removed"
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside it, fed from its
# region's tap and delayed below to that region's registers.
set sram_buffers {}
foreach iterm $sram_sinks {
  lassign [centre_of $iterm] x y
  set name clock_sram_[llength $sram_buffers]
  $iterm connect [clock_buffer $name $quadrant_tap_buffer $x $y [lindex $tap_nets [nearest_node $x]]]
  lappend sram_buffers [list $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [nearest_node $x]]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# A clock buffer whose loads see more slew than the aim at the slow corner
# gets a twin on the same input, which takes the loads east of their median
# and stands halfway towards them. The fourth rebuild's sign-off found 122
# clock pins at 0.50 to 0.69 ns at ss (limit 0.5), most behind clkbuf_16
# drivers loaded with 330 to 400 fF. The aim leaves room for the routed
# wires and the antenna diodes.
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set clock_slew_aim 0.42
set split 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set crowded {}
  foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $output eq "NULL" ||
        ![regexp {__clkbuf_\d+$} [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] >= 2 && [load_slew $net] > $clock_slew_aim} {
      lappend crowded [list $net $loads]
    }
  }
  if {![llength $crowded]} {
    break
  }
  foreach entry $crowded {
    lassign $entry net loads
    set driver [[$net getFirstOutput] getInst]
    set loads  [lsort -command {apply {{a b} {
      expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}
    }}} $loads]
    set far    [lrange $loads [expr {[llength $loads] / 2}] end]
    set far_x  [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [centre_of $iterm] 0}]] / [llength $far]}]
    set far_y  [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [centre_of $iterm] 1}]] / [llength $far]}]
    lassign [$driver getLocation] x y
    set twin   clock_twin_[incr split]
    set inner  [clock_buffer $twin [[$driver getMaster] getName] \
                  [expr {([microns $x] + $far_x) / 2.0}] [expr {([microns $y] + $far_y) / 2.0}] \
                  [[$driver findITerm A] getNet]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $inner
    }
    set original [$driver getName]
    if {[regexp {^clock_twin_} $original]} {
      foreach {name list} $twins {
        if {$original in $list} {
          set original $name
        }
      }
    }
    dict lappend twins $original $twin
  }
  global_connect
  estimate_parasitics -placement
  puts "cts: slew pass $pass split [llength $crowded] clock nets"
}
puts "cts: $split clock buffers twinned for slew"
# A quadrant's registers lie the view's clock tree path behind its pin. The
# quadrant taps and the register taps are delayed until the quadrants'
# registers and each region's registers arrive together, on average, with
# the latest of them.
set handle [open [lindex $block_libs_slow 0]]
set view   [read $handle]
close $handle
regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> late
regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> early
set inside [expr {($late + $early) / 2.0}]
puts "cts: quadrant clock tree $early to $late ns at the slow corner"
regexp {pin\("ring_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> late
regexp {pin\("ring_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> early
set inside_ring [expr {($late + $early) / 2.0}]
puts "cts: quadrant ring clock tree $early to $late ns at the slow corner"

set delay_masters {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
                   sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4}
set pad_tolerance 0.05
set pad 0

set quad_names [lmap iterm $quad_sinks {[$iterm getInst] getName}]
# Registers behind each clock gate, through the builder's buffers
set gated_registers [dict create]
foreach gate $gates {
  set feed [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  if {![regexp {^clock_gate_tap_(\d+)$} [$feed getName] -> region]} {
    set region [nearest_node [microns [lindex [$gate getLocation] 0]]]
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        dict set gated_registers $inst $region
      }
    }
  }
}
puts "cts: [dict size $gated_registers] registers behind clock gates"

set arrivals   [concat [region_arrivals 0] [region_arrivals 1]]
set target     [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}[lmap name $quad_names {pin_arrival $name/clk}]] + $inside}] {*}$arrivals]
puts "cts: balance target [format %.3f $target] ns"
puts "cts: free registers by region [lmap value [region_arrivals 0] {format %.3f $value}] ns"
puts "cts: gated registers by region [lmap value [region_arrivals 1] {format %.3f $value}] ns"
foreach name $quad_names {
  pad_until clock_tap_$name "pin_arrival $name/clk" [expr {$target - $inside}]
  puts "cts: $name/clk at [format %.3f [pin_arrival $name/clk]] ns, its registers at [format %.3f [expr {[pin_arrival $name/clk] + $inside}]]"
}

for {set region 0} {$region < [llength $tap_nets]} {incr region} {
  pad_until clock_tap_$region "lindex \[region_arrivals 0\] $region" $target
  if {[dict exists $gate_taps $region]} {
    pad_until [dict get $gate_taps $region] "lindex \[region_arrivals 1\] $region" $target
  }
  puts "cts: region [format %.0f [lindex $region_nodes $region]] at [format %.3f [lindex [region_arrivals 0] $region]] ns, gated [format %.3f [lindex [region_arrivals 1] $region]], target [format %.3f $target]"
}

set arrivals [region_arrivals]
foreach sram $sram_buffers {
  lassign $sram name pin region
  pad_until $name "pin_arrival $pin" [lindex $arrivals $region]
  puts "cts: $pin at [format %.3f [pin_arrival $pin]] ns, its region at [format %.3f [lindex $arrivals $region]]"
}

# The sum port registers come to the target first, and the modem clock's
# buffer, or the registers' own, is then delayed to the later of the two.
# The element capture registers lie the quadrant view's mean tree path
# behind each quadrant pin.
proc group_arrival {insts} {
  set sum   0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[sta::sta_to_db_inst [$pin instance]] in $insts} {
      set sum [expr {$sum + [dict get $corners slow] * 1e9}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
# Each forwarded clock is measured at its buffer's output. At the port the
# session has only the generated clock's own latency, which mixes the two
# corners (5.84 ns at both on the third rebuild's database).
proc port_arrival {name} {
  global forwarded
  return [pin_arrival [[dict get $forwarded $name] getName]/X]
}

pad_until clock_tap_modem {group_arrival $sum_registers} $target
if {[port_arrival modem_clk] < [group_arrival $sum_registers]} {
  pad_until [$modem_cell getName] "port_arrival modem_clk" [group_arrival $sum_registers]
} else {
  pad_until clock_port_modem {group_arrival $sum_registers} [port_arrival modem_clk]
}
puts "cts: modem_clk port at [format %.3f [port_arrival modem_clk]] ns, sum port registers at [format %.3f [group_arrival $sum_registers]]"

# The element capture registers lie the quadrant's measured capture latency
# behind each quadrant pin (flow/capture_latency.tcl, from the routed
# quadrant at ss), not the view's mean tree path.
set handle [open $quad_views/capture_latency.txt]
if {![regexp -line {^capture_ns\s+([0-9.]+)$} [read $handle] -> capture_latency]} {
  error "cts: no capture latency in $quad_views/capture_latency.txt"
}
close $handle
set capture [expr {[tcl::mathop::+ {*}[lmap name $quad_names {pin_arrival $name/clk}]] / 4.0 + $capture_latency}]
pad_until [$conv_cell getName] "port_arrival conv_clk" $capture
puts "cts: conv_clk port at [format %.3f [port_arrival conv_clk]] ns, element capture registers at [format %.3f $capture] ($capture_latency ns behind the quadrant pins)"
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
# In scan shift both trees carry scan_clk from its port through the two
# clock muxes, so the ring registers are timed against the core registers,
# and inside each quadrant the ring registers against the core ones. A
# probe clock on the scan_clk port with test_mode at 1 gives the shift
# arrivals in this session. The ring registers' root is delayed until
# their mean arrival reaches the core registers' mean, and each quadrant's
# ring tap until the quadrant's ring registers (its ring_clk pin and the
# view's mean ring tree path) reach its core registers (its clk pin and the
# view's mean core tree path), all at the slow corner.
estimate_parasitics -placement
set register_pins [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock in {core_clk ring_clk}} {
    dict set register_pins $clock [dict keys $pins]
  }
}

proc probe_on {} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
}

proc probe_off {} {
  delete_clock [get_clocks scan_probe]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
}

# Arrival of the probe's rising edge, or empty where it does not arrive
# rising
proc probe_vertex {vertex} {
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found scan_probe slow]} {
    return {}
  }
  return [expr {[dict get $found scan_probe slow] * 1e9}]
}

proc probe_arrival {name} {
  sta::worst_slack -max
  return [probe_vertex [lindex [[get_pins $name] vertices] 0]]
}

proc probe_mean {clock} {
  global register_pins
  sta::worst_slack -max
  set sum   0.0
  set count 0
  foreach pin [dict get $register_pins $clock] {
    set time [probe_vertex [lindex [$pin vertices] 0]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "cts: the probe reaches no $clock register"
  }
  return [expr {$sum / $count}]
}

probe_on
set core_mean [probe_mean core_clk]
puts "cts: shift core registers at [format %.3f $core_mean] ns, ring registers at [format %.3f [probe_mean ring_clk]]"
pad_until ring_regs {probe_mean ring_clk} $core_mean
puts "cts: shift ring registers at [format %.3f [probe_mean ring_clk]] ns"
foreach iterm $ring_quad_sinks {
  set name [[$iterm getInst] getName]
  set aim  [expr {[probe_arrival $name/clk] + $inside - $inside_ring}]
  pad_until ring_tap_$name "probe_arrival $name/ring_clk" $aim
  puts "cts: shift $name/ring_clk at [format %.3f [probe_arrival $name/ring_clk]] ns, aim [format %.3f $aim]"
}
probe_off
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The resizer reads no clock's data-path slew limit, so the SDC's limit on
# the core data nets is given to it as a design limit. The test mode pin is
# freed for the repair, since a net under case analysis is skipped.
estimate_parasitics -placement
set_max_transition $data_slew_limit [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin

# With both corners loaded, the forwarded clocks' latency mixes them, so hold
# on the element and sum ports reads up to 3.4 ns short here and not in the
# sign-off, which loads one corner at a time. These ports are left out of
# this hold repair only (the routed stages repair them): on the fifth
# rebuild the resizer stopped with RSZ-3009 trying to put a hold buffer
# between an element pin and its fixed port buffer.
set_false_path -hold -from [get_ports {elem_data[*] elem_valid elem_slot sum_ready}]
set_false_path -hold -to [get_ports {sum_data[*] sum_beam sum_valid}]
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------
# The trunk, spines, ring trunk and forwarded clock taps route at double
# width and spacing on met3 to met5. The rule goes on only now, since
# repair_timing stops with ODB-0445 on nets that carry one.
create_ndr -name clock_trunk -width {met3 *2 met4 *2 met5 *2} -spacing {met3 *2 met4 *2 met5 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {$net eq $core_root || [regexp {^(clock_(trunk_\d+|centre|forward|west_\d+|east_\d+|west_node|east_node|tap_conv|tap_modem)|ring_trunk_\d+)_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets at double width and spacing"

estimate_parasitics -placement
source flow/summary.tcl

write_db $out/5_cts.odb
