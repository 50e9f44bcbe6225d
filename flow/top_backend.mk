# ============================================================================
# top_backend.mk
# Clock tree, routing and final views of the top
# ============================================================================

.PHONY: cts-top groute-top route-top eco-top finish-top gds-top picture-top check-net-pieces-cases

cts-top:     $(TOP)/5_cts.odb
groute-top:  $(TOP)/6_1_groute.odb
route-top:   $(TOP)/6_route.odb
eco-top:     $(TOP)/6_5_eco_slew.odb
finish-top:  $(TOP)/final.odb $(TOP)/final.gds
gds-top:     $(TOP)/final.gds
picture-top: runs/cyclades_bf_route.png

TOP_STAGE_SCRIPTS := flow/summary.tcl flow/cyclades_bf/settings.tcl flow/cyclades_bf/views.tcl \
                     flow/cyclades_bf/backend.tcl constraints/cyclades_bf.func.sdc $(KIT_SCRIPTS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(TOP)/cts.stamp: $(TOP)/4_place.odb flow/cyclades_bf/cts.tcl flow/cyclades_bf/pin_buffers.tcl $(QUAD)/capture_latency.txt $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/groute.stamp: $(TOP)/5_cts.odb flow/cyclades_bf/groute.tcl flow/cyclades_bf/ports.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/route.stamp: $(TOP)/6_1_groute.odb flow/cyclades_bf/route.tcl flow/cyclades_bf/ports.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/eco.stamp: $(TOP)/6_route.odb flow/cyclades_bf/eco.tcl flow/cyclades_bf/eco_clock.tcl flow/net_pieces.tcl $(QUAD)/capture_latency.txt flow/cyclades_bf/ports.tcl flow/extract.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/eco_final.stamp: $(TOP)/6_2_eco.odb flow/cyclades_bf/eco_final.tcl flow/cyclades_bf/eco_skew.tcl flow/net_pieces.tcl flow/cyclades_bf/ports.tcl flow/extract.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/eco_markers.stamp: $(TOP)/6_3_eco_final.odb flow/cyclades_bf/eco_markers.tcl flow/net_pieces.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/eco_slew.stamp: $(TOP)/6_4_eco_markers.odb flow/cyclades_bf/eco_slew.tcl flow/net_pieces.tcl flow/extract.tcl \
                        flow/cyclades_bf/ports.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

$(TOP)/finish.stamp: $(TOP)/6_5_eco_slew.odb flow/cyclades_bf/finish.tcl $(TOP_VIEWS) $(TOP_STAGE_SCRIPTS) FORCE
	$(stamp)

# The GDS takes in the sized quadrant's layout and abstract and the SRAM
# abstracts.
$(TOP)/gds.stamp: $(TOP)/final.def flow/cyclades_bf/gds.py $(QUAD_ECO)/final.gds $(QUAD_ECO)/bf_quadrant.lef $(TOP_VIEWS) FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Clock latency of the quadrant's element capture registers, which the
# top's conv_clk is balanced to
$(QUAD)/capture_latency.stamp: $(QUAD)/final.odb $(QUAD)/parasitics_ss_100C_1v60.spef flow/capture_latency.tcl \
                               flow/bf_quadrant/settings.tcl constraints/bf_quadrant.func.sdc FORCE
	$(stamp)

$(QUAD)/capture_latency.txt: $(QUAD)/capture_latency.stamp
	OUT=$(QUAD) $(OPENROAD) flow/capture_latency.tcl > $(QUAD)/logs/capture_latency.log 2>&1

$(TOP)/5_cts.odb: $(TOP)/cts.stamp
	rm -f $@
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/cts.tcl > $(TOP)/logs/cts.log 2>&1

$(TOP)/6_1_groute.odb: $(TOP)/groute.stamp
	rm -f $@
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/groute.tcl > $(TOP)/logs/groute.log 2>&1

$(TOP)/6_route.odb: $(TOP)/route.stamp
	rm -f $@
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/route.tcl > $(TOP)/logs/route.log 2>&1

# Setup, hold and antenna repair on the routed database with extracted
# parasitics. Setup is repaired by sizing alone, since new buffers stop the
# resizer (RSZ-0074). Its result is not yet taken into the final database.
$(TOP)/6_2_eco.odb: $(TOP)/eco.stamp
	rm -f $@
	ODB=$(TOP)/6_route.odb PREFIX=$(TOP)/eco THREADS=$(THREADS) $(OPENROAD) flow/extract.tcl > $(TOP)/logs/eco_extract.log 2>&1
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/eco.tcl > $(TOP)/logs/eco.log 2>&1

# Electrical touch-up and a detailed route in a session of its own, on the
# ECO result's own extraction (flow/cyclades_bf/eco_final.tcl gives why).
$(TOP)/6_3_eco_final.odb: $(TOP)/eco_final.stamp
	rm -f $@
	ODB=$(TOP)/6_2_eco.odb PREFIX=$(TOP)/eco_final THREADS=$(THREADS) $(OPENROAD) flow/extract.tcl > $(TOP)/logs/eco_final_extract.log 2>&1
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/eco_final.tcl > $(TOP)/logs/eco_final.log 2>&1

# The last routing markers, routed again on the final ECO stage's database
# (flow/cyclades_bf/eco_markers.tcl gives why). Its log and reports name the
# markers that it found and what it took up.
$(TOP)/6_4_eco_markers.odb: $(TOP)/eco_markers.stamp
	rm -f $@
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/eco_markers.tcl > $(TOP)/logs/eco_markers.log 2>&1

# The last slew repair, by sizing drivers in place on the routed database
# (flow/cyclades_bf/eco_slew.tcl gives why). Its log lists what it sized and
# what it left.
$(TOP)/6_5_eco_slew.odb: $(TOP)/eco_slew.stamp
	rm -f $@
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/eco_slew.tcl > $(TOP)/logs/eco_slew.log 2>&1

# The final database comes with its DEF, netlist and parasitics at each corner.
$(TOP)/final.odb: $(TOP)/finish.stamp
	rm -f $@
	OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/finish.tcl > $(TOP)/logs/finish.log 2>&1

$(TOP)/final.def $(TOP)/final.v $(foreach corner,$(CORNERS),$(TOP)/parasitics_$(corner).spef): $(TOP)/final.odb

$(TOP)/final.gds: $(TOP)/gds.stamp
	rm -f $@
	$(PYTHON_EXE) flow/cyclades_bf/gds.py $(TOP)/final.def $@ $(QUAD_ECO) > $(TOP)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                    build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                    $(QUAD)/bf_quadrant.lef views/bf_pll.lef

comma := ,
space := $() $()

runs/cyclades_bf_route.png: $(TOP)/final.def scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd lefs=$(subst $(space),$(comma),$(strip $(TOP_PICTURE_LEFS))) -rd png=$@

# ----------------------------------------------------------------------------
# Floorplan and scan check of the top
# ----------------------------------------------------------------------------
.PHONY: check-floorplan-top check-floorplan-cases-top

# The south strip and clock layers are judged on routed wires, so the top
# is checked on its final layout.
check-floorplan-top: $(TOP)/final.odb
	DESIGN=cyclades_bf ODB=$< STAGE=final $(OPENROAD) scripts/check_floorplan.tcl

# Each top_floorplan_* case damages a copy of the top's power grid database,
# which has no routed wires yet, and the check must fail on it with the
# case's expected line. The cases stay out of tests/cases/floorplan_*, which
# the quadrant's case target runs on its own database.
TOP_FLOORPLAN_CASES := $(wildcard tests/cases/top_floorplan_*)

check-floorplan-cases-top: $(TOP)/3_pdn.odb
	@[ -n "$(TOP_FLOORPLAN_CASES)" ] || { echo "FAIL top floorplan cases: none found"; exit 1; }
	@mkdir -p $(TOP)/cases
	@for case in $(TOP_FLOORPLAN_CASES); do \
	  name=$$(basename $$case); \
	  out=$(TOP)/cases/$$name; \
	  printf 'read_db %s\nsource %s/edit.tcl\nwrite_db %s.odb\n' $< $$case $$out > $$out.tcl; \
	  $(OPENROAD) $$out.tcl > $$out.edit.log 2>&1 || { echo "FAIL $$name: edit did not run"; exit 1; }; \
	  if DESIGN=cyclades_bf ODB=$$out.odb $(OPENROAD) scripts/check_floorplan.tcl > $$out.log 2>&1; then \
	    echo "FAIL $$name: the check passed a damaged layout"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $$out.log || { echo "FAIL $$name: expected line missing"; exit 1; }; \
	  echo "PASS $$name: $$(grep -F "$$(cat $$case/expected.txt)" $$out.log | head -1)"; \
	done

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------
.PHONY: top-views

top-views: $(TOP)/cyclades_bf.lef $(foreach corner,$(CORNERS),$(TOP)/cyclades_bf_$(corner).lib)

$(TOP)/abstract.stamp: $(TOP)/final.odb flow/abstract.tcl flow/kit.tcl FORCE
	$(stamp)

$(TOP)/cyclades_bf.lef: $(TOP)/abstract.stamp
	DESIGN=cyclades_bf OUT=$(TOP) STAGE=final $(OPENROAD) flow/abstract.tcl > $(TOP)/logs/abstract.log 2>&1

# One corner a session, as for the quadrant.
$(TOP)/timing_model.stamp: $(TOP)/final.odb $(foreach corner,$(CORNERS),$(TOP)/parasitics_$(corner).spef) \
                           flow/timing_model.tcl $(TOP_STAGE_SCRIPTS) $(TOP_VIEWS) FORCE
	$(stamp)

$(TOP)/cyclades_bf_%.lib: $(TOP)/timing_model.stamp
	DESIGN=cyclades_bf OUT=$(TOP) STAGE=final CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(TOP)/logs/timing_model_$*.log 2>&1

# ----------------------------------------------------------------------------
# Bad inputs for the ECO stage's connectivity test
# ----------------------------------------------------------------------------
# Each net_pieces_* case runs its case.tcl on the ECO's database: the test
# (flow/net_pieces.tcl) must read every trunk net as one piece as routed,
# and find the open that the case makes; the case then prints the line in
# its expected.txt.
NET_PIECES_CASES := $(wildcard tests/cases/net_pieces_*)

check-net-pieces-cases: $(TOP)/6_2_eco.odb
	@[ -n "$(NET_PIECES_CASES)" ] || { echo "FAIL net pieces cases: none found"; exit 1; }
	@for case in $(NET_PIECES_CASES); do \
	  name=$$(basename $$case); \
	  mkdir -p $(TOP)/cases; \
	  ODB=$(TOP)/6_2_eco.odb $(OPENROAD) $$case/case.tcl > $(TOP)/cases/$$name.log 2>&1 || { echo "FAIL $$name: see $(TOP)/cases/$$name.log"; exit 1; }; \
	  grep -qF "$$(cat $$case/expected.txt)" $(TOP)/cases/$$name.log || { echo "FAIL $$name: expected line missing"; exit 1; }; \
	  echo "PASS $$name: $$(grep -F 'pieces' $(TOP)/cases/$$name.log | head -2 | tr '\n' ';')"; \
	done
