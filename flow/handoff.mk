# ============================================================================
# handoff.mk
# Hand-off views for chip integration
# ============================================================================

.PHONY: handoff handoff-check check-analog-ir check-analog-ir-cases budget-slack

# ----------------------------------------------------------------------------
# Inputs and output
# ----------------------------------------------------------------------------
# Each level's folder holds final.odb, final.gds, final.v and
# parasitics_CORNER.spef, as the finish stage leaves them. Another folder
# (a kept copy of an earlier layout, say) can be named for either level.
HANDOFF_TOP         ?= build/cyclades_bf
HANDOFF_QUAD        ?= build/bf_quadrant_eco
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_OUT         ?= build/handoff

HANDOFF_WORK    := $(HANDOFF_OUT)/work
HANDOFF_ROOT    := $(HANDOFF_WORK)/root
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := cyclades_bf bf_quadrant

handoff_input = $(if $(filter cyclades_bf,$(1)),$(HANDOFF_TOP),$(HANDOFF_QUAD))

# handoff_level_files(LEVEL): every file of one level in the hand-off
handoff_level_files = $(addprefix $(HANDOFF_OUT)/$(1)/, \
  $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc))

HANDOFF_PLL_FILES := $(addprefix $(HANDOFF_OUT)/bf_pll/, \
  bf_pll.lef bf_pll_ss.lib bf_pll_tt.lib bf_pll_ff.lib bf_pll.sv bf_pll_model.sv pll.rst)

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level))) $(HANDOFF_PLL_FILES)

handoff: $(HANDOFF_OUT)/MANIFEST

# The views in the working folder are kept, so that a second run copies them
# again without a new session.
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/final.odb $(HANDOFF_WORK)/$(level)/$(level).lef \
              $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_$(corner).lib))

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------
# The view scripts read the flow, the constraints and the quadrant's views
# by relative paths (flow/cyclades_bf/views.tcl names build/bf_quadrant).
# They run in a folder of links where those names lead to this hand-off's
# own inputs, so that the top's Liberty is timed with the quadrant views
# handed off beside it, and nothing is written next to the databases. Its
# stamp changes with the input folders, and every view follows it.
$(HANDOFF_ROOT)/stamp: FORCE
	@mkdir -p $(HANDOFF_ROOT)/build
	@ln -sfn $(CURDIR)/flow $(HANDOFF_ROOT)/flow
	@ln -sfn $(CURDIR)/views $(HANDOFF_ROOT)/views
	@ln -sfn $(abspath $(HANDOFF_CONSTRAINTS)) $(HANDOFF_ROOT)/constraints
	@ln -sfn $(CURDIR)/build/kit $(HANDOFF_ROOT)/build/kit
	@ln -sfn $(abspath $(HANDOFF_WORK))/bf_quadrant $(HANDOFF_ROOT)/build/bf_quadrant
	@echo "$(abspath $(HANDOFF_TOP) $(HANDOFF_QUAD) $(HANDOFF_CONSTRAINTS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each level's database and parasitics, linked in. A link takes the date of
# its file, so the views follow a newer database.
HANDOFF_INPUTS = final.odb $(foreach corner,$(HANDOFF_CORNERS),parasitics_$(corner).spef)

define handoff_link
	@mkdir -p $(@D)
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $(1)/$$file || { echo "handoff: no $(1)/$$file"; exit 1; }; \
	  ln -sfn $(abspath $(1))/$$file $(@D)/$$file; \
	done
endef

$(HANDOFF_WORK)/cyclades_bf/final.odb: $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_INPUTS)) FORCE
	$(call handoff_link,$(HANDOFF_TOP))

$(HANDOFF_WORK)/bf_quadrant/final.odb: $(addprefix $(HANDOFF_QUAD)/,$(HANDOFF_INPUTS)) FORCE
	$(call handoff_link,$(HANDOFF_QUAD))

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
define handoff_abstract
	cd $(HANDOFF_ROOT) && DESIGN=$(1) OUT=$(abspath $(HANDOFF_WORK))/$(1) STAGE=final \
	  $(OPENROAD) flow/abstract.tcl > $(abspath $(HANDOFF_WORK))/$(1)/abstract.log 2>&1
endef

$(HANDOFF_WORK)/bf_quadrant/bf_quadrant.lef: $(HANDOFF_WORK)/bf_quadrant/final.odb $(HANDOFF_ROOT)/stamp \
                                             flow/abstract.tcl flow/kit.tcl
	$(call handoff_abstract,bf_quadrant)

$(HANDOFF_WORK)/cyclades_bf/cyclades_bf.lef: $(HANDOFF_WORK)/cyclades_bf/final.odb $(HANDOFF_ROOT)/stamp \
                                             flow/abstract.tcl flow/kit.tcl
	$(call handoff_abstract,cyclades_bf)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One corner a session. The view SDC is the func SDC with its driving cells
# taken out, and a driver left on any port (a clock port above all) would be
# counted into every arc, so the view is refused if the SDC still has one.
define handoff_timing_model
	cd $(HANDOFF_ROOT) && DESIGN=$(1) OUT=$(abspath $(HANDOFF_WORK))/$(1) STAGE=final CORNER=$(2) \
	  $(OPENROAD) flow/timing_model.tcl > $(abspath $(HANDOFF_WORK))/$(1)/timing_model_$(2).log 2>&1
	@! grep -n 'set_driving_cell' $(HANDOFF_WORK)/$(1)/view_$(2).sdc || \
	  { echo "handoff: $(HANDOFF_WORK)/$(1)/view_$(2).sdc keeps a driving cell"; rm -f $@; exit 1; }
	@! grep -n '^\[ERROR' $(HANDOFF_WORK)/$(1)/timing_model_$(2).log || \
	  { echo "handoff: errors in $(HANDOFF_WORK)/$(1)/timing_model_$(2).log"; rm -f $@; exit 1; }
endef

$(HANDOFF_WORK)/bf_quadrant/bf_quadrant_%.lib: $(HANDOFF_WORK)/bf_quadrant/final.odb $(HANDOFF_ROOT)/stamp \
                                               flow/timing_model.tcl flow/bf_quadrant/settings.tcl \
                                               $(HANDOFF_CONSTRAINTS)/bf_quadrant.func.sdc
	$(call handoff_timing_model,bf_quadrant,$*)

# The top's view reads the quadrant's view of the same corner.
$(HANDOFF_WORK)/cyclades_bf/cyclades_bf_%.lib: $(HANDOFF_WORK)/cyclades_bf/final.odb \
                                               $(HANDOFF_WORK)/bf_quadrant/bf_quadrant_%.lib $(HANDOFF_ROOT)/stamp \
                                               flow/timing_model.tcl flow/cyclades_bf/settings.tcl \
                                               flow/cyclades_bf/views.tcl $(HANDOFF_CONSTRAINTS)/cyclades_bf.func.sdc
	$(call handoff_timing_model,cyclades_bf,$*)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_OUT)/cyclades_bf/cyclades_bf.gds: $(HANDOFF_TOP)/final.gds
	$(handoff_copy)

$(HANDOFF_OUT)/bf_quadrant/bf_quadrant.gds: $(HANDOFF_QUAD)/final.gds
	$(handoff_copy)

$(HANDOFF_OUT)/cyclades_bf/cyclades_bf.v: $(HANDOFF_TOP)/final.v
	$(handoff_copy)

$(HANDOFF_OUT)/bf_quadrant/bf_quadrant.v: $(HANDOFF_QUAD)/final.v
	$(handoff_copy)

$(HANDOFF_OUT)/cyclades_bf/cyclades_bf_%.spef: $(HANDOFF_TOP)/parasitics_%.spef
	$(handoff_copy)

$(HANDOFF_OUT)/bf_quadrant/bf_quadrant_%.spef: $(HANDOFF_QUAD)/parasitics_%.spef
	$(handoff_copy)

$(HANDOFF_OUT)/cyclades_bf/cyclades_bf.lef: $(HANDOFF_WORK)/cyclades_bf/cyclades_bf.lef
	$(handoff_copy)

$(HANDOFF_OUT)/bf_quadrant/bf_quadrant.lef: $(HANDOFF_WORK)/bf_quadrant/bf_quadrant.lef
	$(handoff_copy)

$(HANDOFF_OUT)/cyclades_bf/cyclades_bf_%.lib: $(HANDOFF_WORK)/cyclades_bf/cyclades_bf_%.lib
	$(handoff_copy)

$(HANDOFF_OUT)/bf_quadrant/bf_quadrant_%.lib: $(HANDOFF_WORK)/bf_quadrant/bf_quadrant_%.lib
	$(handoff_copy)

$(HANDOFF_OUT)/cyclades_bf/cyclades_bf.%.sdc: $(HANDOFF_CONSTRAINTS)/cyclades_bf.%.sdc
	$(handoff_copy)

$(HANDOFF_OUT)/bf_quadrant/bf_quadrant.%.sdc: $(HANDOFF_CONSTRAINTS)/bf_quadrant.%.sdc
	$(handoff_copy)

# PLL views as the project writes them, with the behavioural model beside the
# port stub
$(HANDOFF_OUT)/bf_pll/bf_pll%: views/bf_pll%
	$(handoff_copy)

$(HANDOFF_OUT)/bf_pll/bf_pll.sv: rtl/bf_pll.sv
	$(handoff_copy)

$(HANDOFF_OUT)/bf_pll/bf_pll_model.sv: tb/bf_pll_model.sv
	$(handoff_copy)

$(HANDOFF_OUT)/bf_pll/pll.rst: doc/pll.rst
	$(handoff_copy)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Path, size in bytes and SHA-256 of every file, in path order. An empty or
# missing file stops it.
$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_FILES)
	@cd $(HANDOFF_OUT) && for file in $(sort $(patsubst $(HANDOFF_OUT)/%,%,$^)); do \
	  test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; \
	  printf '%-44s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > MANIFEST.new
	mv $@.new $@
	@echo "handoff: $(words $^) files in $(HANDOFF_OUT), listed in $@"

# ----------------------------------------------------------------------------
# Checks of the sign-off command on the views
# ----------------------------------------------------------------------------
# The top's run judges the quadrant's and the PLL's LEF, Liberty and model
# against each other and against the layout (macros), and whether the
# quadrant's views are true to their corners (corners). It reads the views
# that signoff/cyclades_bf.toml names, under build/, which are the hand-off's
# own when HANDOFF_TOP and HANDOFF_QUAD are left at their defaults.
handoff-check:
	signoff run signoff/cyclades_bf.toml --only macros,corners -j 4 --out $(HANDOFF_OUT)/signoff_views

# ----------------------------------------------------------------------------
# Analog supply drop
# ----------------------------------------------------------------------------
# The sign-off's drop analysis leaves out VDDA and VSSA, so PDNSim is run on
# them alone with the PLL's current drawn at its pins.
ANALOG_IR_ODB ?= $(HANDOFF_TOP)/final.odb
ANALOG_IR_OUT ?= build/analog_ir

check-analog-ir: $(ANALOG_IR_ODB)
	ODB=$< REPORT_DIR=$(ANALOG_IR_OUT) $(OPENROAD) scripts/analog_ir.tcl

# Each case sets the script's inputs (case.env) or damages the database in
# memory (edit.tcl), and the check must fail with the line in expected.txt.
ANALOG_IR_CASES := $(wildcard tests/cases/analog_ir_*)

check-analog-ir-cases: $(ANALOG_IR_ODB)
	@for case in $(ANALOG_IR_CASES); do \
	  name=$$(basename $$case); \
	  out=$(ANALOG_IR_OUT)/cases/$$name; \
	  mkdir -p $$out; \
	  settings=""; \
	  [ -f $$case/case.env ] && settings=$$(cat $$case/case.env); \
	  [ -f $$case/edit.tcl ] && settings="$$settings EDIT=$$case/edit.tcl"; \
	  [ -n "$$settings" ] || { echo "FAIL $$name: no case.env or edit.tcl"; exit 1; }; \
	  if env $$settings ODB=$< REPORT_DIR=$$out $(OPENROAD) scripts/analog_ir.tcl > $$out/run.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $$out/run.log || { echo "FAIL $$name: expected line missing"; exit 1; }; \
	  echo "PASS $$name: $$(grep -F "$$(cat $$case/expected.txt)" $$out/run.log | head -1)"; \
	done

# ----------------------------------------------------------------------------
# Quadrant interfaces, budgeted and flat
# ----------------------------------------------------------------------------
# For each mode and corner of the flat timing, the quadrant alone gives the
# slack that each budget leaves inside it, and the flat run the slack of the
# same interface through every copy. It reads the inputs of the flat timing
# (scripts/timing.mk) and judges nothing: a negative margin shows a top that
# takes more than the budget gives it.
budget-slack: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@for mode in func shift; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    log=$(FLAT_REPORTS)/budget_slack_$${mode}_$$corner.log; \
	    $(call flat_env,$$corner) DESIGN=bf_quadrant MODE=$$mode REPORT_DIR=$(FLAT_REPORTS) \
	      $(FLAT_STA) scripts/budget_slack.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	    $(call flat_env,$$corner) MODE=$$mode REPORT_DIR=$(FLAT_REPORTS) \
	      BUDGET_TABLE=$(FLAT_REPORTS)/budget_slack_bf_quadrant_$${mode}_$$corner.txt \
	      $(FLAT_STA) scripts/budget_slack.tcl >> $$log 2>&1 || { cat $$log; exit 1; }; \
	    grep -v '^\(Warning\|\[\)' $$log; \
	  done; \
	done
