# ============================================================================
# Makefile
# Build, test and sign-off entry points of Cyclades-BF
# ============================================================================
SHELL   := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test test-model test-bench test-bench-cmul2 test-flow test-early signoff signoff-quadrant signoff-top \
        check-scan-shift-final cases model-test views clean

all: views

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include flow/top_backend.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The test command of the README: lock, bench, mutants and coverage at both
# levels, the bench at two multipliers, the model's own checks, the
# quadrant's flow through placement with its floorplan and scan checks, and
# the early constraint checks of every level.
test: test-model test-bench test-bench-cmul2 test-flow test-early

test-model: model-test

test-bench:
	signoff run signoff/bf_quadrant.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff_ci/bf_quadrant_bench
	signoff run signoff/cyclades_bf.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff_ci/cyclades_bf_bench

test-flow: place-quadrant check-floorplan-quadrant check-floorplan-cases check-scan-shift-quadrant check-reset-x

test-early: place-quadrant synth-top
	signoff run signoff/bf_quadrant.toml --early build/bf_quadrant/4_place.odb --out build/signoff_ci/bf_quadrant_early
	signoff run signoff/cyclades_bf.toml --early build/cyclades_bf/1_synth.v --out build/signoff_ci/cyclades_bf_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the RTL to GDS, the sign-off command on each, and the
# project's own checks on the final layouts. Every step runs even after one
# has failed, and the target fails at the end if any did.
SIGNOFF_STEPS := signoff-quadrant check-quadrant-eco-abstract signoff-top check-flat-timing check-clock-skew check-forwarded-clocks \
                 check-scan-shift-final check-reset-x check-floorplan-quadrant check-floorplan-quadrant-final \
                 check-floorplan-top check-floorplan-cases-top check-floorplan-cases-final check-forwarded-cases check-analog-ir \
                 check-net-pieces-cases

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures; the file is then committed.
SIGNOFF_ARGS ?=

signoff-quadrant: finish-quadrant-eco quadrant-eco-views kit-views
	signoff run signoff/bf_quadrant.toml -j $(THREADS) --out build/signoff/bf_quadrant $(SIGNOFF_ARGS)

signoff-top: finish-top gds-top quadrant-eco-views
	signoff run signoff/cyclades_bf.toml -j $(THREADS) --out build/signoff/cyclades_bf $(SIGNOFF_ARGS)

check-scan-shift-final: finish-quadrant-eco finish-top
	$(MAKE) --no-print-directory check-scan-shift SCAN_QUADRANT_DB=build/bf_quadrant_eco/final.odb SCAN_TOP_DB=build/cyclades_bf/final.odb

clean:
	rm -rf build/*
