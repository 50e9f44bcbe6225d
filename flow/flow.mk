# ============================================================================
# flow.mk
# Synthesis and layout stages of both levels
# ============================================================================

THREADS  := 8
YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit

# ABC hangs when TMPDIR is long or TERM is dumb.
export TMPDIR := /tmp
export TERM   := xterm

# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

QUAD    := build/bf_quadrant
TOP     := build/cyclades_bf
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: synth synth-quadrant synth-top floorplan-quadrant pdn-quadrant place-quadrant place-top \
        cts-quadrant route-quadrant finish-quadrant views kit-views quadrant-views floorplan-top pdn-top FORCE

synth:              synth-quadrant synth-top
synth-quadrant:     $(QUAD)/1_synth.v
synth-top:          $(TOP)/1_synth.v
floorplan-quadrant: $(QUAD)/2_floorplan.odb
pdn-quadrant:       $(QUAD)/3_pdn.odb
place-quadrant:     $(QUAD)/4_place.odb
cts-quadrant:       $(QUAD)/5_cts.odb
route-quadrant:     $(QUAD)/6_route.odb
finish-quadrant:    $(QUAD)/final.odb $(QUAD)/final.gds
views:              kit-views quadrant-views
kit-views:          build/kit/views.stamp
quadrant-views:     $(QUAD)/bf_quadrant.lef $(foreach corner,$(CORNERS),$(QUAD)/bf_quadrant_$(corner).lib)
floorplan-top:      $(TOP)/2_floorplan.odb
pdn-top:            $(TOP)/3_pdn.odb
place-top:          $(TOP)/4_place.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp holds a hash of the inputs and is rewritten only when that differs.
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# design_files(level): the RTL that designs/LEVEL.json lists
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

KIT_SCRIPTS := flow/kit.tcl flow/platform.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(QUAD)/synth.stamp: designs/bf_quadrant.json $(call design_files,bf_quadrant) \
                     flow/synth.tcl flow/kit.tcl flow/bf_quadrant/settings.tcl FORCE
	$(stamp)

$(TOP)/synth.stamp: designs/cyclades_bf.json $(call design_files,cyclades_bf) \
                    flow/synth.tcl flow/kit.tcl flow/cyclades_bf/settings.tcl FORCE
	$(stamp)

%/1_synth.v: %/synth.stamp
	rm -f $@
	DESIGN=$(notdir $*) OUT=$* $(YOSYS) -c flow/synth.tcl > $*/logs/synth.log 2>&1

# ----------------------------------------------------------------------------
# Quadrant layout
# ----------------------------------------------------------------------------
$(QUAD)/floorplan.stamp: $(QUAD)/1_synth.v flow/bf_quadrant/floorplan.tcl flow/scan_replace.tcl \
                         flow/bf_quadrant/settings.tcl $(KIT_SCRIPTS) FORCE
	$(stamp)

$(QUAD)/pdn.stamp: $(QUAD)/2_floorplan.odb flow/bf_quadrant/pdn.tcl \
                   flow/bf_quadrant/settings.tcl $(KIT_SCRIPTS) FORCE
	$(stamp)

$(QUAD)/place.stamp: $(QUAD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl \
                     flow/bf_quadrant/settings.tcl constraints/bf_quadrant.func.sdc $(KIT_SCRIPTS) FORCE
	$(stamp)

$(QUAD)/2_floorplan.odb: $(QUAD)/floorplan.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD) THREADS=$(THREADS) $(OPENROAD) flow/bf_quadrant/floorplan.tcl > $(QUAD)/logs/floorplan.log 2>&1

$(QUAD)/3_pdn.odb: $(QUAD)/pdn.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD) THREADS=$(THREADS) $(OPENROAD) flow/bf_quadrant/pdn.tcl > $(QUAD)/logs/pdn.log 2>&1

$(QUAD)/4_place.odb: $(QUAD)/place.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD) THREADS=$(THREADS) $(OPENROAD) flow/place.tcl > $(QUAD)/logs/place.log 2>&1
	@! grep -E '\[WARNING STA-[0-9]+\].* (not found|is not a valid)' $(QUAD)/logs/place.log || { rm -f $@; echo 'a constraint matches nothing'; exit 1; }

# ----------------------------------------------------------------------------
# Quadrant clock tree, routing and final views
# ----------------------------------------------------------------------------
STAGE_SCRIPTS := flow/summary.tcl flow/bf_quadrant/settings.tcl constraints/bf_quadrant.func.sdc $(KIT_SCRIPTS)

$(QUAD)/cts.stamp: $(QUAD)/4_place.odb flow/cts.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)

$(QUAD)/route.stamp: $(QUAD)/5_cts.odb flow/route.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)

$(QUAD)/finish.stamp: $(QUAD)/6_route.odb flow/finish.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)

$(QUAD)/gds.stamp: $(QUAD)/final.def flow/gds.py FORCE
	$(stamp)

$(QUAD)/5_cts.odb: $(QUAD)/cts.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD) THREADS=$(THREADS) $(OPENROAD) flow/cts.tcl > $(QUAD)/logs/cts.log 2>&1

$(QUAD)/6_route.odb: $(QUAD)/route.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD) THREADS=$(THREADS) $(OPENROAD) flow/route.tcl > $(QUAD)/logs/route.log 2>&1

# The final database comes with its DEF, netlist and parasitics at each corner.
$(QUAD)/final.odb: $(QUAD)/finish.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD) THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl > $(QUAD)/logs/finish.log 2>&1

$(QUAD)/final.def $(QUAD)/final.v $(foreach corner,$(CORNERS),$(QUAD)/parasitics_$(corner).spef): $(QUAD)/final.odb

$(QUAD)/final.gds: $(QUAD)/gds.stamp
	rm -f $@
	$(PYTHON_EXE) flow/gds.py bf_quadrant $(QUAD)/final.def $@ > $(QUAD)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# The quadrant's abstract and Liberty come from its final layout, the
# Liberty with the parasitics extracted from it at the same corner.
QUAD_VIEW_STAGE := final

build/kit/views.stamp: flow/macro_views.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else tclsh flow/macro_views.tcl build/kit && mv $@.new $@; fi

$(QUAD)/abstract.stamp: $(QUAD)/$(QUAD_VIEW_STAGE).odb flow/abstract.tcl flow/kit.tcl FORCE
	$(stamp)

$(QUAD)/bf_quadrant.lef: $(QUAD)/abstract.stamp
	DESIGN=bf_quadrant OUT=$(QUAD) STAGE=$(QUAD_VIEW_STAGE) $(OPENROAD) flow/abstract.tcl > $(QUAD)/logs/abstract.log 2>&1

$(QUAD)/timing_model.stamp: $(QUAD)/$(QUAD_VIEW_STAGE).odb $(foreach corner,$(CORNERS),$(QUAD)/parasitics_$(corner).spef) \
                            flow/timing_model.tcl flow/kit.tcl flow/bf_quadrant/settings.tcl \
                            constraints/bf_quadrant.func.sdc FORCE
	$(stamp)

$(QUAD)/bf_quadrant_%.lib: $(QUAD)/timing_model.stamp
	DESIGN=bf_quadrant OUT=$(QUAD) STAGE=$(QUAD_VIEW_STAGE) CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(QUAD)/logs/timing_model_$*.log 2>&1

# ----------------------------------------------------------------------------
# Quadrant sizing stage
# ----------------------------------------------------------------------------
# flow/bf_quadrant/eco.tcl sizes the cells on the paths into the weight
# stage's clock gate enables on the quadrant's routed database and routes
# their nets again, and the finish and views of the quadrant follow in a
# folder of their own.
# The top's layout stages keep the views above, from the quadrant before
# this stage, whose abstract is the same; the sign-off of both levels, the
# top's GDS, the flat checks and the hand-off take the folder below.
QUAD_ECO := build/bf_quadrant_eco

.PHONY: eco-quadrant finish-quadrant-eco quadrant-eco-views

eco-quadrant:        $(QUAD_ECO)/6_route.odb
finish-quadrant-eco: $(QUAD_ECO)/final.odb $(QUAD_ECO)/final.gds
quadrant-eco-views:  $(QUAD_ECO)/bf_quadrant.lef $(foreach corner,$(CORNERS),$(QUAD_ECO)/bf_quadrant_$(corner).lib)

$(QUAD_ECO)/eco.stamp: $(QUAD)/6_route.odb $(QUAD)/parasitics_ss_100C_1v60.spef flow/bf_quadrant/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)

$(QUAD_ECO)/finish.stamp: $(QUAD_ECO)/6_route.odb flow/finish.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)

$(QUAD_ECO)/gds.stamp: $(QUAD_ECO)/final.def flow/gds.py FORCE
	$(stamp)

$(QUAD_ECO)/6_route.odb: $(QUAD_ECO)/eco.stamp
	rm -f $@
	FROZEN=$(QUAD) OUT=$(QUAD_ECO) THREADS=$(THREADS) $(OPENROAD) flow/bf_quadrant/eco.tcl > $(QUAD_ECO)/logs/eco.log 2>&1

$(QUAD_ECO)/final.odb: $(QUAD_ECO)/finish.stamp
	rm -f $@
	DESIGN=bf_quadrant OUT=$(QUAD_ECO) THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl > $(QUAD_ECO)/logs/finish.log 2>&1

$(QUAD_ECO)/final.def $(QUAD_ECO)/final.v $(foreach corner,$(CORNERS),$(QUAD_ECO)/parasitics_$(corner).spef): $(QUAD_ECO)/final.odb

$(QUAD_ECO)/final.gds: $(QUAD_ECO)/gds.stamp
	rm -f $@
	$(PYTHON_EXE) flow/gds.py bf_quadrant $(QUAD_ECO)/final.def $@ > $(QUAD_ECO)/logs/gds.log 2>&1

$(QUAD_ECO)/abstract.stamp: $(QUAD_ECO)/final.odb flow/abstract.tcl flow/kit.tcl FORCE
	$(stamp)

$(QUAD_ECO)/bf_quadrant.lef: $(QUAD_ECO)/abstract.stamp
	DESIGN=bf_quadrant OUT=$(QUAD_ECO) STAGE=final $(OPENROAD) flow/abstract.tcl > $(QUAD_ECO)/logs/abstract.log 2>&1

$(QUAD_ECO)/timing_model.stamp: $(QUAD_ECO)/final.odb $(foreach corner,$(CORNERS),$(QUAD_ECO)/parasitics_$(corner).spef) \
                                flow/timing_model.tcl flow/kit.tcl flow/bf_quadrant/settings.tcl \
                                constraints/bf_quadrant.func.sdc FORCE
	$(stamp)

$(QUAD_ECO)/bf_quadrant_%.lib: $(QUAD_ECO)/timing_model.stamp
	DESIGN=bf_quadrant OUT=$(QUAD_ECO) STAGE=final CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(QUAD_ECO)/logs/timing_model_$*.log 2>&1

# The sized quadrant's abstract must equal the one that the top was laid
# out with, pins, blockages and grid alike.
.PHONY: check-quadrant-eco-abstract
check-quadrant-eco-abstract: $(QUAD)/bf_quadrant.lef $(QUAD_ECO)/bf_quadrant.lef
	@cmp -s $^ && echo "PASS quadrant abstract: the sized quadrant's equals the one that the top was laid out with" || \
	  { echo "FAIL quadrant abstract: $(QUAD_ECO)/bf_quadrant.lef differs from $(QUAD)/bf_quadrant.lef"; diff $^ | head -20; exit 1; }

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
TOP_VIEWS := build/kit/views.stamp $(QUAD)/bf_quadrant.lef \
             $(foreach corner,$(CORNERS),$(QUAD)/bf_quadrant_$(corner).lib) \
             views/bf_pll.lef views/bf_pll_ss.lib views/bf_pll_ff.lib

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(TOP_VIEWS) flow/cyclades_bf/floorplan.tcl flow/cyclades_bf/views.tcl \
                        flow/cyclades_bf/settings.tcl $(KIT_SCRIPTS) FORCE
	$(stamp)

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb flow/cyclades_bf/pdn.tcl flow/cyclades_bf/views.tcl \
                  flow/cyclades_bf/settings.tcl $(KIT_SCRIPTS) FORCE
	$(stamp)

# Every stage from placement on times the design with the block views, so
# each takes them as inputs.
$(TOP)/place.stamp: $(TOP)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/cyclades_bf/place_repair.tcl flow/cyclades_bf/views.tcl \
                    flow/cyclades_bf/settings.tcl constraints/cyclades_bf.func.sdc $(TOP_VIEWS) $(KIT_SCRIPTS) FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	rm -f $@
	DESIGN=cyclades_bf OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	rm -f $@
	DESIGN=cyclades_bf OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/cyclades_bf/pdn.tcl > $(TOP)/logs/pdn.log 2>&1

$(TOP)/4_place.odb: $(TOP)/place.stamp
	rm -f $@
	DESIGN=cyclades_bf OUT=$(TOP) THREADS=$(THREADS) $(OPENROAD) flow/place.tcl > $(TOP)/logs/place.log 2>&1
	@! grep -E '\[WARNING STA-[0-9]+\].* (not found|is not a valid)' $(TOP)/logs/place.log || { rm -f $@; echo 'a constraint matches nothing'; exit 1; }

FORCE:

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan-quadrant check-floorplan-quadrant-final check-floorplan-cases check-floorplan-cases-final

# The quadrant is judged on its placement in CI and on its final layout at
# sign-off, each against its own utilisation window.
FLOORPLAN_STAGE      ?= placed
FLOORPLAN_ODB_placed := $(QUAD)/4_place.odb
FLOORPLAN_ODB_final  := $(QUAD_ECO)/final.odb

check-floorplan-quadrant: $(FLOORPLAN_ODB_$(FLOORPLAN_STAGE))
	DESIGN=bf_quadrant ODB=$< STAGE=$(FLOORPLAN_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-quadrant-final: $(FLOORPLAN_ODB_final)
	DESIGN=bf_quadrant ODB=$< STAGE=final $(OPENROAD) scripts/check_floorplan.tcl

# Each case damages a copy of the quadrant's database, the placed one or,
# for floorplan_final_* cases, the final one, and the check must fail on it
# with the case's expected line.
FLOORPLAN_CASES_OUT   ?= build/floorplan_cases
FLOORPLAN_CASES_final := $(wildcard tests/cases/floorplan_final_*)
FLOORPLAN_CASES       := $(filter-out $(FLOORPLAN_CASES_final),$(wildcard tests/cases/floorplan_*))

# floorplan_cases(CASES,STAGE): runs the cases on the prerequisite database
define floorplan_cases
	@mkdir -p $(FLOORPLAN_CASES_OUT)
	@[ -n "$(strip $(1))" ] || { echo "FAIL floorplan cases: none at stage $(2)"; exit 1; }
	@for case in $(1); do \
	  name=$$(basename $$case); \
	  out=$(FLOORPLAN_CASES_OUT)/$$name; \
	  printf 'read_db %s\nsource %s/edit.tcl\nwrite_db %s.odb\n' $< $$case $$out > $$out.tcl; \
	  $(OPENROAD) $$out.tcl > $$out.edit.log 2>&1 || { echo "FAIL $$name: edit did not run"; exit 1; }; \
	  if DESIGN=bf_quadrant ODB=$$out.odb STAGE=$(2) $(OPENROAD) scripts/check_floorplan.tcl > $$out.log 2>&1; then \
	    echo "FAIL $$name: the check passed a damaged layout"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $$out.log || { echo "FAIL $$name: expected line missing"; exit 1; }; \
	  echo "PASS $$name: $$(grep -F "$$(cat $$case/expected.txt)" $$out.log | head -1)"; \
	done
endef

check-floorplan-cases: $(FLOORPLAN_ODB_placed)
	$(call floorplan_cases,$(FLOORPLAN_CASES),placed)

check-floorplan-cases-final: $(FLOORPLAN_ODB_final)
	$(call floorplan_cases,$(FLOORPLAN_CASES_final),final)
