# ============================================================================
# bf_quadrant.spef.awk
# Every wire resistance and capacitance doubled
# ============================================================================

/^\*D_NET/      { $3 = $3 * 2; section = ""; print; next }
/^\*(CAP|RES)$/ { section = $1; print; next }
/^\*/           { section = ""; print; next }
section != ""   { $NF = $NF * 2 }
                { print }
