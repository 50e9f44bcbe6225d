# ============================================================================
# edit.tcl
# Ring input bit moved to the south edge
# ============================================================================

place_pin -pin_name {ring_in_data[3]} -layer met2 -location {200.0 0.0} -pin_size {0.28 1.0} -force_to_die_boundary
