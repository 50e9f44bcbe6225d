# ============================================================================
# timing.mk
# Flat timing, clock skew and forwarded clocks across both levels
# ============================================================================

.PHONY: check-flat-timing check-clock-skew check-forwarded-clocks check-flat-cases check-forwarded-cases

FLAT         := build/flat
FLAT_STA     := sta -no_init -no_splash -threads 4 -exit
FLAT_DESIGN  ?= cyclades_bf
FLAT_REPORTS := $(FLAT)/reports/$(FLAT_DESIGN)

# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------
# Each level brings layout/final.v and parasitics/CORNER.spef. A sign-off run
# leaves both in build/signoff/LEVEL*/, and the newest such run is taken for
# a level's final layout (the quadrant's is the one after its sizing stage,
# in build/bf_quadrant_eco/).
# Until then, or when another database is named (a placed top, say), they
# are written from the database into build/flat/LEVEL/STAGE/.
FLAT_QUADRANT_ODB ?= build/bf_quadrant_eco/final.odb
FLAT_TOP_ODB      ?= build/cyclades_bf/final.odb

# flat_level(LEVEL,ODB): the folder of one level's netlist and parasitics
flat_signoff = $(patsubst %/parasitics/ss_100C_1v60.spef,%,$(firstword $(shell ls -1t build/signoff/$(1)*/parasitics/ss_100C_1v60.spef 2>/dev/null)))
flat_level   = $(or $(if $(filter build/$(1)%/final.odb,$(2)),$(call flat_signoff,$(1))),$(FLAT)/$(1)/$(basename $(notdir $(2))))

FLAT_QUADRANT := $(call flat_level,bf_quadrant,$(FLAT_QUADRANT_ODB))
FLAT_TOP      := $(call flat_level,cyclades_bf,$(FLAT_TOP_ODB))
FLAT_INPUTS   := $(FLAT_QUADRANT)/layout/final.v $(if $(filter cyclades_bf,$(FLAT_DESIGN)),$(FLAT_TOP)/layout/final.v)

# flat_env(CORNER): the inputs of one session
flat_env = DESIGN=$(FLAT_DESIGN) CORNER=$(1) \
           QUADRANT_NETLIST=$(FLAT_QUADRANT)/layout/final.v QUADRANT_SPEF=$(FLAT_QUADRANT)/parasitics/$(1).spef \
           TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/$(1).spef

# The netlist and three SPEFs of a level come from one session. A routed
# database is extracted with the kit's RC rules (rules.openrcx.sky130A.*.calibre
# under $PDK_ROOT/sky130A/libs.tech/openlane), max at ss, nom at tt and min
# at ff; a placed one gets the flow's estimate, and its SPEF says so.
define FLAT_WRITE_LEVEL
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
if {[file exists flow/$::env(LEVEL)/views.tcl]} {
  source flow/$::env(LEVEL)/views.tcl
}
read_db $::env(ODB)
source flow/platform.tcl
source $platform_dir/setRC.tcl
set out   $::env(OUT)
set block [ord::get_db_block]
file mkdir $out/layout $out/parasitics

# Netlist without fill, decap and taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The estimate does not depend on the corner, and OpenROAD writes it once
# for each corner of the session (raw_slow.spef, raw_fast.spef).
set rules rules.openrcx.sky130A
if {$routed} {
  define_process_corner -ext_model_index 0 X
} else {
  estimate_parasitics -placement -spef_file $out/parasitics/raw.spef
}
foreach {corner spread} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/$rules.$spread.calibre
    write_spef $out/parasitics/raw.spef
    set note "extracted from $::env(ODB) with $rules.$spread.calibre"
  } else {
    set note "ESTIMATED from the placement in $::env(ODB), not extracted"
  }
  set source [open [lindex [glob $out/parasitics/raw*.spef] 0]]
  set target [open $out/parasitics/$corner.spef w]
  puts $target "// $note"
  fcopy $source $target
  close $source
  close $target
}
file delete {*}[glob $out/parasitics/raw*.spef]
endef

# flat_write(LEVEL,FOLDER): writes one level's folder from its database
define flat_write
	$(file >$(FLAT)/write_level.tcl,$(value FLAT_WRITE_LEVEL))
	rm -rf $(2)
	mkdir -p $(2)
	LEVEL=$(1) ODB=$< OUT=$(2) THREADS=4 openroad -no_init -no_splash -exit $(FLAT)/write_level.tcl > $(2).log 2>&1 || \
	  { echo "FAIL $(2): see $(2).log"; rm -f $@; exit 1; }
endef

$(FLAT):
	mkdir -p $@

ifneq ($(filter $(FLAT)/%,$(FLAT_QUADRANT)),)
$(FLAT_QUADRANT)/layout/final.v: $(FLAT_QUADRANT_ODB) | $(FLAT)
	$(call flat_write,bf_quadrant,$(FLAT_QUADRANT))
endif

ifneq ($(filter $(FLAT)/%,$(FLAT_TOP)),)
$(FLAT_TOP)/layout/final.v: $(FLAT_TOP_ODB) | $(FLAT)
	$(call flat_write,cyclades_bf,$(FLAT_TOP))
endif

# ----------------------------------------------------------------------------
# Flat setup and hold
# ----------------------------------------------------------------------------
# One session for each mode and corner: setup and hold at ss, hold at ff
check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@status=0; \
	for mode in func shift; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    log=$(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.log; \
	    $(call flat_env,$$corner) MODE=$$mode REPORT_DIR=$(FLAT_REPORTS) \
	      $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    cat $$log; \
	    grep -q '^FLAT TIMING PASS' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
check-clock-skew: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  log=$(FLAT_REPORTS)/clock_skew_$$corner.log; \
	  $(call flat_env,$$corner) REPORT_DIR=$(FLAT_REPORTS) $(FLAT_STA) scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
	  cat $$log; \
	  grep -q '^CLOCK SKEW PASS' $$log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
# conv_clk and modem_clk against their interface registers, one session for
# each mode and corner
FORWARDED_INPUTS := $(FLAT_QUADRANT)/layout/final.v $(FLAT_TOP)/layout/final.v

check-forwarded-clocks: $(FORWARDED_INPUTS)
	@mkdir -p $(FLAT_REPORTS)
	@status=0; \
	for mode in func shift; do \
	  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    log=$(FLAT_REPORTS)/forwarded_clocks_$${mode}_$$corner.log; \
	    $(call flat_env,$$corner) MODE=$$mode REPORT_DIR=$(FLAT_REPORTS) \
	      $(FLAT_STA) scripts/forwarded_clocks.tcl > $$log 2>&1 || status=1; \
	    cat $$log; \
	    grep -q '^FORWARDED CLOCKS PASS' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case edits a copy of the quadrant's netlist (LEVEL.v.sed) or SPEF
# (LEVEL.spef.awk) at ss_100C_1v60, runs one script on the quadrant alone
# (flat_timing_* cases the timing, flat_skew_* the skew), and must see it fail
# with the line in expected.txt.
FLAT_CASES := $(wildcard tests/cases/flat_*)

check-flat-cases: $(FLAT_QUADRANT)/layout/final.v
	@for case in $(FLAT_CASES); do \
	  name=$$(basename $$case); \
	  out=$(FLAT)/cases/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  cp $(FLAT_QUADRANT)/layout/final.v $$out/bf_quadrant.v; \
	  cp $(FLAT_QUADRANT)/parasitics/ss_100C_1v60.spef $$out/bf_quadrant.spef; \
	  for edit in $$case/*.sed $$case/*.awk; do \
	    [ -e "$$edit" ] || continue; \
	    file=$$out/$$(basename $${edit%.*}); \
	    case $$edit in *.sed) sed -f $$edit $$file > $$file.edited ;; *) awk -f $$edit $$file > $$file.edited ;; esac; \
	    cmp -s $$file $$file.edited && { echo "FAIL $$name: $$edit changes nothing"; exit 1; }; \
	    mv $$file.edited $$file; \
	  done; \
	  case $$name in flat_skew_*) script=scripts/clock_skew.tcl ;; *) script=scripts/flat_timing.tcl ;; esac; \
	  if DESIGN=bf_quadrant CORNER=ss_100C_1v60 MODE=func REPORT_DIR=$$out \
	     QUADRANT_NETLIST=$$out/bf_quadrant.v QUADRANT_SPEF=$$out/bf_quadrant.spef \
	     $(FLAT_STA) $$script > $$out/run.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $$out/run.log || { echo "FAIL $$name: expected line missing"; exit 1; }; \
	  echo "PASS $$name: $$(grep -F "$$(cat $$case/expected.txt)" $$out/run.log | head -1)"; \
	done

# Each forwarded_* case edits a copy of the top's netlist (cyclades_bf.v.sed)
# or SPEF (cyclades_bf.spef.awk) at ss_100C_1v60, and the forwarded clock
# check must fail on it in mode func with the line in expected.txt.
FORWARDED_CASES := $(wildcard tests/cases/forwarded_*)

check-forwarded-cases: $(FORWARDED_INPUTS)
	@[ -n "$(FORWARDED_CASES)" ] || { echo "FAIL forwarded cases: none found"; exit 1; }
	@for case in $(FORWARDED_CASES); do \
	  name=$$(basename $$case); \
	  out=$(FLAT)/cases/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  cp $(FLAT_TOP)/layout/final.v $$out/cyclades_bf.v; \
	  cp $(FLAT_TOP)/parasitics/ss_100C_1v60.spef $$out/cyclades_bf.spef; \
	  for edit in $$case/*.sed $$case/*.awk; do \
	    [ -e "$$edit" ] || continue; \
	    file=$$out/$$(basename $${edit%.*}); \
	    case $$edit in *.sed) sed -f $$edit $$file > $$file.edited ;; *) awk -f $$edit $$file > $$file.edited ;; esac; \
	    cmp -s $$file $$file.edited && { echo "FAIL $$name: $$edit changes nothing"; exit 1; }; \
	    mv $$file.edited $$file; \
	  done; \
	  if CORNER=ss_100C_1v60 MODE=func REPORT_DIR=$$out \
	     QUADRANT_NETLIST=$(FLAT_QUADRANT)/layout/final.v QUADRANT_SPEF=$(FLAT_QUADRANT)/parasitics/ss_100C_1v60.spef \
	     TOP_NETLIST=$$out/cyclades_bf.v TOP_SPEF=$$out/cyclades_bf.spef \
	     $(FLAT_STA) scripts/forwarded_clocks.tcl > $$out/run.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $$out/run.log || { echo "FAIL $$name: expected line missing"; exit 1; }; \
	  echo "PASS $$name: $$(grep -F "$$(cat $$case/expected.txt)" $$out/run.log | head -1)"; \
	done
