# ============================================================================
# extract.tcl
# Parasitics of a routed database at both timing corners
# ============================================================================

# Extraction reorders the database's wires in a way that the detailed router
# cannot read back, so it runs in a session of its own.
source flow/kit.tcl
read_db $::env(ODB)
set_thread_count $::env(THREADS)

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner spread} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$spread.calibre
  write_spef $::env(PREFIX)_$corner.spef
}
