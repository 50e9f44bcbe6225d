# ============================================================================
# Makefile
# Build, test and sign-off entry points of Cyclades-BF
# ============================================================================
SHELL   := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test test-model test-bench test-flow test-early signoff cases model-test views clean

all: views

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include flow/top_backend.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The test command of the README: lock, bench and mutants at both levels, the model's
# own checks, the quadrant's flow through placement with its floorplan and
# scan checks, and the early constraint checks of every level.
test: test-model test-bench test-flow test-early

test-model: model-test

test-bench:
	signoff run signoff/bf_quadrant.toml --only lock,design,bench,mutants -j 8 --out build/signoff_ci/bf_quadrant_bench
	signoff run signoff/cyclades_bf.toml --only lock,design,bench,mutants -j 8 --out build/signoff_ci/cyclades_bf_bench

test-flow: place-quadrant check-floorplan-quadrant check-floorplan-cases check-scan-shift-quadrant check-reset-x

test-early: place-quadrant synth-top
	signoff run signoff/bf_quadrant.toml --early build/bf_quadrant/4_place.odb --out build/signoff_ci/bf_quadrant_early
	signoff run signoff/cyclades_bf.toml --early build/cyclades_bf/1_synth.v --out build/signoff_ci/cyclades_bf_early

clean:
	rm -rf build/*
