# ============================================================================
# pin_buffers.tcl
# Buffers at the top's bare ports and at every SRAM signal pin
# ============================================================================
# Sourced by the clock tree stage before the tree is built, on the placed
# database. Each buffer is put at its pin, joined to the supplies, kept from
# the resizer's removal and sizing (do-not-touch), and legalised with the
# tree's buffers.
#
# 1. Ports: the element bus inputs run from the south edge straight into the
#    quadrants' pins, and the ring outputs from Q3's pins straight to the
#    east edge. Sign-off asks for a buffer or pad at each port that switches
#    (the electrical check's port_buffers item: 265 bare ports in the third
#    rebuild), so each gets one beside its port.
# 2. SRAM pins: the macros' LEF pins carry only the antenna gate area that
#    the flow gives them, so every long net into an SRAM input drew diodes at
#    the pin, round after round (65 diodes on u_steer1 addr0[8] in the third
#    rebuild), and their load took the address slew to 0.81 ns at ss. A
#    buffer beside each input leaves the SRAM a short stub to charge, and one
#    beside each output gives the SRAM a single small load (dout0 loads were
#    29.3 fF against the view's 27.6 fF).

set pin_buffer_in   sky130_fd_sc_hd__buf_2
set pin_buffer_out  sky130_fd_sc_hd__buf_4
set pin_buffer_insts {}

# A buffer placed at x y (microns) between net and the given iterms or
# bterms. With drive 0 the buffer's input takes net and its output the
# moved terminals; with drive 1 the moved terminals keep driving a new net
# into the buffer's input, and its output drives net.
proc pin_buffer {name master net terms x y drive} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType SIGNAL
  foreach term $terms {
    $term disconnect
    $term connect $inner
  }
  if {$drive} {
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::pin_buffer_insts $inst
  return $inst
}

proc box_centre {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set block     [ord::get_db_block]
set core_area [$block getCoreArea]
set core_x0   [ord::dbu_to_microns [$core_area xMin]]
set core_y0   [ord::dbu_to_microns [$core_area yMin]]
set core_x1   [ord::dbu_to_microns [expr {[$core_area xMax] - 2000}]]
set core_y1   [ord::dbu_to_microns [expr {[$core_area yMax] - 3000}]]

# ----------------------------------------------------------------------------
# 1. Ports
# ----------------------------------------------------------------------------
# A port is bare when its net reaches a macro with no standard cell that
# switches on it (antenna diodes do not count). The PLL's reference input
# is left alone: it runs in the corridor through the PLL zone, where no cell
# may stand.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set cells  0
  set macros {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "bf_pll"} {
      # The PLL's reference stays a bare wire in its corridor.
      set cells 1
    } elseif {[$master isBlock]} {
      lappend macros $iterm
    } elseif {![regexp {__diode_\d+$} [$master getName]]} {
      incr cells
    }
  }
  if {$cells > 0 || [llength $macros] == 0} {
    continue
  }
  lassign [box_centre [$bterm getBBox]] x y
  set x [expr {min(max($x, $core_x0), $core_x1)}]
  set y [expr {min(max($y, $core_y0), $core_y1)}]
  set name port_buffer_[incr port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    pin_buffer $name $pin_buffer_in $net $macros $x $y 0
  } else {
    pin_buffer $name $pin_buffer_out $net $macros $x $y 1
  }
}
puts "pin_buffers: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# 2. SRAM signal pins
# ----------------------------------------------------------------------------
# Clock pins stay on the tree. A pin on a net without a driver or without
# another load, or held by a tie cell, is left as it is.
set sram_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_sram_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net   [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} {
      continue
    }
    if {$driver ne "NULL" && [regexp {__conb_\d+$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [box_centre [$iterm getBBox]] x y
    set name sram_buffer_[incr sram_buffers]
    if {[$mterm getIoType] eq "OUTPUT"} {
      pin_buffer $name $pin_buffer_out $net [list $iterm] $x $y 1
    } else {
      pin_buffer $name $pin_buffer_in $net [list $iterm] $x $y 0
    }
  }
}
puts "pin_buffers: $sram_buffers SRAM pin buffers"

# Supplies first: global_connect skips cells marked do-not-touch.
global_connect
foreach inst $pin_buffer_insts {
  $inst setDoNotTouch 1
}
