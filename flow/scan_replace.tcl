# ============================================================================
# scan_replace.tcl
# Swap flops for their scan twins, synchronisers aside
# ============================================================================

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set handle   [open $out/scan_off.txt]
set scan_off [split [string trim [read $handle]] \n]
close $handle

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit names each scan twin with a leading s (dfrtp_1 to sdfrtp_1). A new
# instance takes the connections and then the name, because swapMaster
# refuses masters with different pins.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $master -> flop]} {
    continue
  }

  set name [$inst getName]
  set plain [regsub -all {\\(.)} $name {\1}]
  set synchroniser 0
  foreach path $scan_off {
    if {[string first $path/ $plain] == 0} {
      set synchroniser 1
    }
  }
  if {$synchroniser} {
    incr kept
    continue
  }

  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "no scan twin for $master ($name)"
  }
  set scan [odb::dbInst_create $block $twin $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan_replace: $swapped flops swapped, $kept synchroniser flops kept"
if {$kept == 0 || $swapped == 0} {
  error "scan_replace: expected both scan and synchroniser flops"
}
