# ============================================================================
# checks.mk
# Reset and scan simulations of the project
# ============================================================================

.PHONY: check-reset-x check-scan-shift check-scan-shift-quadrant check-scan-shift-top

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
check-reset-x:
	scripts/reset_x/run.sh

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_QUADRANT_DB ?= build/bf_quadrant/4_place.odb
SCAN_TOP_DB      ?= build/cyclades_bf/4_place.odb
export SCAN_QUADRANT_DB SCAN_TOP_DB

check-scan-shift: check-scan-shift-quadrant check-scan-shift-top

check-scan-shift-quadrant: $(SCAN_QUADRANT_DB)
	scripts/scan_shift/run.sh bf_quadrant

check-scan-shift-top: $(SCAN_QUADRANT_DB) $(SCAN_TOP_DB)
	scripts/scan_shift/run.sh cyclades_bf
