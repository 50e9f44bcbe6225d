# ============================================================================
# bench.mk
# Testbench runs at two multipliers per quadrant
# ============================================================================

.PHONY: test-bench-cmul2

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The sign-off command runs the bench at the package's NUM_CMUL of 4. This
# target builds it again from a copy of the package at 2, with the command's
# simulator and options, and runs the bench runs that hold at either value.
# The kit's own models stand in for the SRAMs and the wrapped cells.
BENCH_CMUL2_DIR  ?= build/bench_cmul2
BENCH_CMUL2_RUNS ?= acceptance both_reset table_reset

BENCH_KIT   := $(PDK_ROOT)/sky130A/libs.ref
BENCH_JSON  := designs/cyclades_bf.json
BENCH_RTL    = $(filter-out rtl/bf_pkg.sv rtl/bf_pll.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))'))
BENCH_TB     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
BENCH_MODELS = tb/bf_pll_model.sv \
               $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
               $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
               $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
               $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

BENCH_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                         -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                         --output-groups 4 --output-split-cfuncs 1000

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
# Every run is made even after one has failed, and the target fails at the
# end if any run did not print BENCH PASS.
test-bench-cmul2:
	rm -rf $(BENCH_CMUL2_DIR)
	mkdir -p $(BENCH_CMUL2_DIR)
	sed 's/\(localparam int NUM_CMUL *= *\)4;/\12;/' rtl/bf_pkg.sv > $(BENCH_CMUL2_DIR)/bf_pkg.sv
	grep -q 'localparam int NUM_CMUL *= *2;' $(BENCH_CMUL2_DIR)/bf_pkg.sv
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_CMUL2_DIR)/obj --cc --main --exe \
	  --prefix Vbench --top-module cyclades_bf_tb -o bench -Itb -Irtl \
	  $(BENCH_CMUL2_DIR)/bf_pkg.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_CMUL2_DIR)/verilator.log 2>&1
	$(MAKE) -s -C $(BENCH_CMUL2_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(BENCH_CMUL2_DIR)/compile.log 2>&1
	@failed=""; \
	for run in $(BENCH_CMUL2_RUNS); do \
	  $(BENCH_CMUL2_DIR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=100 \
	    > $(BENCH_CMUL2_DIR)/run.$$run.log 2>&1; \
	  verdict=$$(grep '^BENCH ' $(BENCH_CMUL2_DIR)/run.$$run.log | tail -n 1); \
	  echo "NUM_CMUL 2, $$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-bench-cmul2: failed:$$failed"; exit 1; fi
