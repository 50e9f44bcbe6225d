# ============================================================================
# budget_slack.tcl
# Quadrant interface slack, budgeted and flat
# ============================================================================

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cyclades_bf"}]
set corner $::env(CORNER)
set mode   $::env(MODE)
set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat/reports"}]
set inputs [list QUADRANT_NETLIST QUADRANT_SPEF]
if {$design eq "cyclades_bf"} {
  lappend inputs TOP_NETLIST TOP_SPEF
}

foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input: $name names no file"
    exit 1
  }
}

switch $corner {
  ss_100C_1v60 { set sides {max min} }
  ff_n40C_1v95 { set sides {min} }
  default {
    puts "FAIL input: no checks are planned at $corner"
    exit 1
  }
}
puts "budget_slack: $design at $corner, mode $mode"

# Core and ring clocks share no period; their crossings have their own bounds.
suppress_msg 1010

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Quadrant ports of each interface, as in the budget tables, with their
# direction. The clock pins are left to the skew script.
set interfaces {
  element  from {elem_data[*] elem_valid elem_slot}
  partial  to   {part_data[*] part_valid part_beam part_slot}
  weight   from {wgt_valid wgt_beam wgt_elem[*] wgt_data[*]}
  ring_in  from {ring_in_data[*] ring_in_frame}
  ring_out to   {ring_out_data[*] ring_out_frame}
  resets   from {rst_n ring_rst_n both_rst_n}
  scan_in  from {scan_in[*]}
  scan_out to   {scan_out[*]}
}

# ----------------------------------------------------------------------------
# Views, netlists and parasitics
# ----------------------------------------------------------------------------
source flow/kit.tcl
read_liberty $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$design eq "cyclades_bf"} {
  foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit_libs/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
  }
  read_liberty views/bf_pll_[string range $corner 0 1].lib
}

read_verilog $::env(QUADRANT_NETLIST)
if {$design eq "cyclades_bf"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $design

if {$design eq "cyclades_bf"} {
  read_spef $::env(TOP_SPEF)
  set quadrants [lsort [lmap cell [get_cells -filter "ref_name == bf_quadrant" *] {get_full_name $cell}]]
  foreach quadrant $quadrants {
    read_spef -path $quadrant $::env(QUADRANT_SPEF)
  }
} else {
  read_spef $::env(QUADRANT_SPEF)
  set quadrants {}
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The same reading as the flat timing script, so that the flat column here
# equals its paths. The quadrants' mute-link bounds do not touch these ports.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slack of each interface
# ----------------------------------------------------------------------------
# worst(side, how, pins): worst slack of the paths from, to or through the
# pins, or "none"
proc worst {side how pins} {
  set ends [sta::find_timing_paths -path_delay $side -$how $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

file mkdir $report
set table $report/budget_slack_${design}_${mode}_$corner.txt
set failures 0

# The quadrant alone, with its own SDC, gives the slack that each budget
# leaves inside it.
if {$design eq "bf_quadrant"} {
  set handle [open $table w]
  foreach {name how patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      puts "FAIL $name: no port matches $patterns"
      incr failures
      continue
    }
    foreach side $sides {
      set check [dict get {max setup min hold} $side]
      set slack [worst $side $how $ports]
      puts $handle "$name $check $slack"
      puts [format "  %-9s %-6s budgeted %8s ns" $name $check $slack]
    }
  }
  close $handle
  if {$failures} {
    puts "BUDGET SLACK FAIL: $design at $corner, mode $mode"
    exit 1
  }
  puts "BUDGET SLACK DONE: $table"
  exit 0
}

# Flat: the same interfaces through each quadrant's pins, next to the
# budgeted figures of the quadrant's own run.
set budget_table [expr {[info exists ::env(BUDGET_TABLE)] ? $::env(BUDGET_TABLE) : ""}]
if {$budget_table eq "" || ![file exists $budget_table]} {
  puts "FAIL input: BUDGET_TABLE names no file; run the quadrant alone first"
  exit 1
}
set budgeted {}
set handle [open $budget_table]
while {[gets $handle line] >= 0} {
  lassign $line name check slack
  dict set budgeted $name $check $slack
}
close $handle

set handle [open $table w]
puts [format "  %-9s %-6s %-9s %9s %9s %9s" Interface Check Quadrant Flat Budgeted Margin]
foreach {name how patterns} $interfaces {
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    if {![dict exists $budgeted $name $check]} {
      puts "FAIL $name: no budgeted $check slack in $budget_table"
      incr failures
      continue
    }
    set budget [dict get $budgeted $name $check]
    foreach quadrant $quadrants {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $quadrant/ $pattern}]]
      if {![llength $pins]} {
        puts "FAIL $name: no pin of $quadrant matches $patterns"
        incr failures
        continue
      }
      set flat   [worst $side through $pins]
      set margin [expr {[string is double -strict $flat] && [string is double -strict $budget] ? [format %.3f [expr {$flat - $budget}]] : "-"}]
      puts $handle "$name $check $quadrant $flat $budget $margin"
      puts [format "  %-9s %-6s %-9s %9s %9s %9s" $name $check $quadrant $flat $budget $margin]
    }
  }
}
close $handle

# The margin is the flat slack less the budgeted one. A negative margin
# means that the top's side of the interface takes more than its budget.
if {$failures} {
  puts "BUDGET SLACK FAIL: $design at $corner, mode $mode"
  exit 1
}
puts "BUDGET SLACK DONE: $table"
