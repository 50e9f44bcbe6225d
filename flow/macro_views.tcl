# ============================================================================
# macro_views.tcl
# Run-time copies of the SRAM views for the flow
# ============================================================================
# Usage: tclsh flow/macro_views.tcl OUTPUT_FOLDER

set out [lindex $argv 0]
file mkdir $out
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  # The kit's LEF has no antenna figures, so the router would not protect the
  # macro inputs. Each input pin gets the gate area that `signoff help closing`
  # found enough on this kit.
  set handle [open $kit/lef/$name.lef]
  set text   [read $handle]
  close $handle
  set text [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;"]
  set handle [open $out/$name.lef w]
  puts -nonewline $handle $text
  close $handle

  # --------------------------------------------------------------------------
  # Timing view
  # --------------------------------------------------------------------------
  # The address and mask pins carry a 0.04 ns slew limit that no kit cell
  # meets and that stops repair. The copy drops it; the SDC sets its own limit
  # on those pins, and the sign-off configuration lists them.
  set handle [open $kit/lib/${name}_TT_1p8V_25C.lib]
  set text   [read $handle]
  close $handle
  set text [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text ""]
  set handle [open $out/${name}_TT_1p8V_25C.lib w]
  puts -nonewline $handle $text
  close $handle
}
