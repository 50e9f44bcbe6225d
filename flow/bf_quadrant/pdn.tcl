# ============================================================================
# pdn.tcl
# Power grid of the quadrant, pins on met4
# ============================================================================

set design bf_quadrant
set out    $::env(OUT)
source flow/kit.tcl
source flow/$design/settings.tcl

read_db $out/2_floorplan.odb
source flow/platform.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The straps stop at met4 and are the block's supply pins, because the top
# crosses them with its own met5 straps.
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out/3_pdn.odb
