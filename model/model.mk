# ============================================================================
# model.mk
# Reference model case generation and checks
# ============================================================================

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CASE_DIR  := $(abspath $(MODEL_DIR)/../tests/cases)
PYTHON    ?= python3

.PHONY: cases model-test

# Other folders under tests/cases are left alone
cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASE_DIR)

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
