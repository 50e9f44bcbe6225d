# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain, ordered by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Each scan flop's clock is traced back through buffers, clock gates and the
# functional input of clock muxes to a port or a macro pin.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net NULL
    foreach pin {CLK A0 A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

set members [dict map {chain root} $scan_chains {list}]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root  [clock_root [$inst findITerm CLK]]
  set chain ""
  dict for {index source} $scan_chains {
    if {$root eq $source} {
      set chain $index
    }
  }
  if {$chain eq ""} {
    error "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend members $chain [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order and connect
# ----------------------------------------------------------------------------
# Vertical stripes, walked down and up in turn from the west, so that a chain
# that starts and ends on the north edge needs an even number of stripes.
lassign [[$block getCoreArea] ll] core_x core_y
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set stripes    [expr {2 * max(1, round($core_width / $scan_stripe_width / 2.0))}]
set stripe_dbu [expr {[[$block getCoreArea] dx] / double($stripes)}]

# Flops above scan_north_y (the top's north strip, beyond the SRAM row) form
# one segment at the end of the chain, walked from the east, so that a chain
# crosses the SRAM row once instead of once a stripe.
set north_dbu [expr {[info exists scan_north_y] ? round($scan_north_y * $dbu) : 1 << 40}]

dict for {chain flops} $members {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$y >= $north_dbu} {
      set stripe $stripes
      set key    [expr {-$x}]
    } else {
      set stripe [expr {min($stripes - 1, int(($x - $core_x) / $stripe_dbu))}]
      set key    [expr {$stripe % 2 ? $y : -$y}]
    }
    lappend keyed [list $stripe $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous
  }
  set link 0
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_chain${chain}_[incr link]]
    }
    set previous [$q getNet]
  }

  # The RTL ties each scan output low; that tie goes once the chain drives it.
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set tie_inst [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    if {[[$tie_inst getMaster] getName] eq $tie_cell
        && [[$tie_inst findITerm HI] getNet] eq "NULL"
        && [[$tie_inst findITerm LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie_inst
    }
  }
  puts "scan_stitch: chain $chain has [llength $ordered] flops in $stripes stripes"
}
