# ============================================================================
# synth.tcl
# Hierarchical synthesis of one level to sky130_fd_sc_hd
# ============================================================================

yosys -import
package require json

set design $::env(DESIGN)
set out    $::env(OUT)
source flow/kit.tcl
source flow/$design/settings.tcl

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set handle  [open designs/$design.json]
set sources [dict get [json::json2dict [read $handle]] files]
close $handle

# A trial copy of the RTL stands in for rtl/ when RTL_DIR is set.
if {[info exists ::env(RTL_DIR)]} {
  set sources [lmap file $sources {regsub {^rtl/} $file $::env(RTL_DIR)/}]
}

read_liberty -lib $lib_slow
foreach lib $synth_macro_libs {
  read_liberty -lib $lib
}

set slang_args {}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic logic
# ----------------------------------------------------------------------------
synth -top $design -noabc {*}$synth_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
setundef -zero

set handle [open $out/abc.constr w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 0.01"
close $handle

# ABC maps for delay (map), which gives faster adders at this corner than
# the flow's default script.
abc -liberty $lib_slow {*}$dont_use_args -constr $out/abc.constr \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
opt_clean -purge

# ----------------------------------------------------------------------------
# Flatten
# ----------------------------------------------------------------------------
scratchpad -set flatten.separator /
flatten

# Synchroniser flops stay off the scan chains, so their instance paths go to
# a list that the scan stages read.
set handle [open $out/scan_off.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set path   [join [lrange [split $scope /] 1 end] /]
  set module [lindex [split [rtlil::get_attr -string $design $path module] \$] 0]
  if {$module in {bf_sync bf_reset_sync bf_reset_stage}} {
    puts $handle $path
  }
}
close $handle
delete t:\$scopeinfo

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $buffer_cell A X
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set stat_args [list -liberty $lib_slow]
foreach lib $synth_macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# read_slang gives black-box instances their local parameters, which
# OpenROAD rejects (STA-0171), so they are dropped from the netlist.
if {[llength $synth_blackboxes] > 0} {
  set handle [open $out/1_synth.v]
  set lines  [split [read $handle] \n]
  close $handle
  set kept     {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^(\s*)(\S+) #\($} $line -> indent module] && $module in $synth_blackboxes} {
      set skipping 1
      continue
    }
    if {$skipping && [regexp {^\s*\) (\S+) \($} $line -> instance]} {
      lappend kept "$indent$module $instance ("
      set skipping 0
      continue
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set handle [open $out/1_synth.v w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
