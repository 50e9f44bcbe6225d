# ============================================================================
# abstract.tcl
# Abstract of a hardened block for the level above
# ============================================================================

set design $::env(DESIGN)
set out    $::env(OUT)
set stage  $::env(STAGE)
source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_db  $out/$stage.odb

# Every layer the block routes on is blocked over its whole area, so the top
# reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# ----------------------------------------------------------------------------
# Antenna figures
# ----------------------------------------------------------------------------
# The abstract carries no antenna figures, so the level above would route
# long wires onto this block's inputs unprotected. Each input pin gets the
# gate area behind it and each output the diffusion area of its driver, as
# the cells' LEF gives them.
set handle [open $cell_lef]
set cell_text [read $handle]
close $handle

set areas  {}
set master ""
set pin    ""
foreach line [split $cell_text \n] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([\d.]+)} $line -> kind value]} {
    dict set areas $master/$pin $kind $value
  }
}

set handle [open $out/$design.lef]
set text   [read $handle]
close $handle

foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set kind  [expr {$input ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  set total 0.0
  foreach iterm [$net getITerms] {
    if {$input != [$iterm isInputSignal]} {
      continue
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $areas $key $kind]} {
      set total [expr {$total + [dict get $areas $key $kind]}]
    }
  }
  if {$total > 0.0} {
    set name [string map {[ \\[ ] \\]} [$bterm getName]]
    regsub "(\n  PIN $name\n    DIRECTION \[A-Z\]+ ;)" $text "\\1\n    $kind [format %.6f $total] ;" text
  }
}

set handle [open $out/$design.lef w]
puts -nonewline $handle $text
close $handle
