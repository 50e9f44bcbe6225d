# ============================================================================
# platform.tcl
# Threads and Liberty corners of every OpenROAD stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner fast $lib_fast

# Macros come with a typical view only, which stands in at both corners.
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Hardened blocks and black boxes bring a view for each corner.
if {[info exists block_libs_slow]} {
  foreach lib $block_libs_slow {
    read_liberty -corner slow $lib
  }
  foreach lib $block_libs_fast {
    read_liberty -corner fast $lib
  }
}
