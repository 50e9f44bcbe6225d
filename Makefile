# ============================================================================
# Makefile
# Build, test and sign-off entry points of Cyclades-BF
# ============================================================================
SHELL   := /bin/bash
THREADS ?= 8
export THREADS

.PHONY: all test test-bench test-early signoff cases model-test views clean

all: views

-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: test-bench

test-bench:
	signoff run signoff/bf_quadrant.toml --only lock,design,bench --out build/signoff_ci/bf_quadrant
	signoff run signoff/cyclades_bf.toml --only lock,design,bench --out build/signoff_ci/cyclades_bf

clean:
	rm -rf build/*
