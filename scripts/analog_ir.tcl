# ============================================================================
# analog_ir.tcl
# Static drop on the PLL's analog supply
# ============================================================================

set odb        [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/cyclades_bf/final.odb"}]
set current_ma [expr {[info exists ::env(PLL_CURRENT_MA)] ? $::env(PLL_CURRENT_MA) : 3.0}]
set report     [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/analog_ir"}]
set supply     1.8
set limit_pct  2.0

if {![file exists $odb]} {
  puts "FAIL input: $odb does not exist"
  puts "ANALOG IR FAIL"
  exit 1
}
file mkdir $report
puts "analog_ir: $odb, PLL at $current_ma mA from $supply V, limit $limit_pct%"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
source flow/kit.tcl
read_liberty $kit_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty views/bf_pll_tt.lib
read_db $odb

# A bad-input case damages the database in memory before the analysis.
if {[info exists ::env(EDIT)]} {
  puts "analog_ir: edited by $::env(EDIT)"
  source $::env(EDIT)
}

set block [ord::get_db_block]
set die_x [[$block getDieArea] xMin]
set pll   [$block findInst u_pll]
if {$pll eq "NULL"} {
  puts "FAIL input: no instance u_pll"
  puts "ANALOG IR FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
# The PLL is the only load on each net, and its whole current returns
# through VSSA. The power is given so that PDNSim draws that current at the
# supply voltage on both nets.
set_pdnsim_inst_power -inst u_pll -power [expr {$supply * $current_ma * 1.0e-3}]

# ----------------------------------------------------------------------------
# Drop on each net
# ----------------------------------------------------------------------------
set failures 0
foreach {net_name voltage} [list VDDA $supply VSSA 0.0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "FAIL $net_name: no such net"
    incr failures
    continue
  }

  # The feed must be a pin on the west edge, and nothing but the PLL may
  # hang on the net.
  set west_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == $die_x} {
          incr west_pins
        }
      }
    }
  }
  set loads [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  if {!$west_pins} {
    puts "FAIL $net_name: no pin on the west edge"
    incr failures
    continue
  }
  if {$loads ne "u_pll"} {
    puts "FAIL $net_name: connects [llength $loads] instances ([lrange $loads 0 3]), the PLL alone expected"
    incr failures
    continue
  }

  set voltages $report/$net_name.voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages} message]} {
    puts "FAIL $net_name: analysis did not run ($message)"
    incr failures
    continue
  }

  # Worst node against the feed voltage, from the node file
  set worst  -1.0
  set nodes  0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} {
      puts "FAIL $net_name: unreadable line in $voltages: $line"
      incr failures
      set worst -1.0
      break
    }
    set worst [expr {max($worst, abs($value - $voltage))}]
    incr nodes
  }
  close $handle
  if {$worst < 0.0 || !$nodes} {
    puts "FAIL $net_name: no node voltages in $voltages"
    incr failures
    continue
  }

  set drop_pct [expr {100.0 * $worst / $supply}]
  set status   [expr {$drop_pct > $limit_pct ? "FAIL" : "PASS"}]
  puts [format "%s %s: drop %.3f mV, %.4f%% of %.1f V (limit %.1f%%), %d west pin shapes" \
    $status $net_name [expr {1000.0 * $worst}] $drop_pct $supply $limit_pct $west_pins]
  if {$status eq "FAIL"} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "ANALOG IR FAIL: $failures failures"
  exit 1
}
puts "ANALOG IR PASS"
