# ===========================================================================
# Makefile: synthesis, layout stages and checks of inkster_fhi
# ===========================================================================

include tools/flow.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

# A stage that fails leaves no database behind, so a rerun repeats it
.DELETE_ON_ERROR:

SYNTH_DIR := build/synth
FLOW_DIR  := build/flow
EQ_DIR    := build/eq

# Empty takes the lane count written in the RTL
NUM_LANES ?=

RTL := $(sort $(wildcard rtl/*.sv))

NETLIST       := $(SYNTH_DIR)/inkster_fhi.v
FLOORPLAN_ODB := $(FLOW_DIR)/1_floorplan.odb
GPL_ODB       := $(FLOW_DIR)/2_1_global_place.odb
PLACE_ODB     := $(FLOW_DIR)/2_place.odb

.PHONY: all synth floorplan global-place place image ci-flow equivalence xprop xprop-bad \
        check-floorplan check-floorplan-bad ci-flow-bad early signoff-ci ci clean-flow FORCE

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on content and never on dates alone
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "NUM_LANES=$(NUM_LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.md5: $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(stamp)

$(FLOW_DIR)/floorplan.md5: $(NETLIST) constraints/func.sdc flow/settings.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl flow/root_cells.tcl FORCE
	$(stamp)

$(FLOW_DIR)/global_place.md5: $(FLOORPLAN_ODB) constraints/func.sdc flow/settings.tcl \
    flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/regions.tcl FORCE
	$(stamp)

$(FLOW_DIR)/place.md5: $(GPL_ODB) constraints/func.sdc flow/settings.tcl flow/place.tcl flow/regions.tcl FORCE
	$(stamp)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	$(SYNTHESIZE) $(SYNTH_DIR) $(NUM_LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan.md5
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/1_floorplan.log

global-place: $(GPL_ODB)

$(GPL_ODB): $(FLOW_DIR)/global_place.md5
	$(RUN_STAGE) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/2_1_global_place.log

place: $(PLACE_ODB) $(FLOW_DIR)/place.png

$(PLACE_ODB): $(FLOW_DIR)/place.md5
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/2_place.log

image: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(PLACE_ODB) flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/2_place.def IMAGE_PNG=$@ $(DRAW_IMAGE) > $(FLOW_DIR)/image.log 2>&1

# Through global placement, which ends with the constraint, macro and
# supply checks
ci-flow: $(GPL_ODB)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
equivalence: $(NETLIST)
	$(PROVE_EQUAL) $(NETLIST) $(SYNTH_DIR)/stages $(EQ_DIR) $(NUM_LANES) 2>&1 | tee $(EQ_DIR).log

check-floorplan: $(PLACE_ODB)
	CHECK_DEF=$(FLOW_DIR)/2_place.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def \
	  $(RUN_CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# The check must fail on the bad case, and for the reason that the case holds
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
	    $(RUN_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "CHECK FAIL" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL macro .* faces" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "CHECK FAIL pin rx_data.* not on the south edge" $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check_floorplan failed the bad case as expected"

# The placement checks must fail on constraints that name missing objects
ci-flow-bad: $(GPL_ODB)
	@if $(RUN_STAGE) tests/cases/checks_bad.tcl > $(FLOW_DIR)/checks_bad.log 2>&1; then \
	  echo "the placement checks passed unmatched constraints"; exit 1; \
	fi
	@grep "CHECK FAIL" $(FLOW_DIR)/checks_bad.log
	@grep -q "CHECK FAIL constraint: .*rx_enable" $(FLOW_DIR)/checks_bad.log
	@grep -q "CHECK FAIL constraint: .*clk_phy" $(FLOW_DIR)/checks_bad.log
	@echo "the placement checks failed the bad constraints as expected"

# Constraints and taps of the placed design, judged by the sign-off command
early: $(GPL_ODB)
	signoff run signoff/inkster_fhi.toml --early $(FLOW_DIR)/2_1_global_place.def

signoff-ci:
	signoff run signoff/inkster_fhi.toml --only lock,design,bench --out build/signoff/ci

# Four-state run of the RTL: no control output is unknown after reset
XPROP_FILES := $(RTL) sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv sim/ICGx4_ASAP7_75t_R.sv tests/xprop_tb.sv

xprop:
	@mkdir -p build/xprop
	$(SIMULATE) $(XPROP_FILES) --top xprop_tb 2>&1 | tee build/xprop/xprop.log
	@grep -q "XPROP PASS" build/xprop/xprop.log

# The same run without any reset must fail
xprop-bad:
	@mkdir -p build/xprop
	@if $(SIMULATE) $(XPROP_FILES) --top xprop_tb +no_reset > build/xprop/xprop_bad.log 2>&1; then \
	  echo "the four-state check passed a design that was never reset"; exit 1; \
	fi
	@grep "XPROP FAIL" build/xprop/xprop_bad.log
	@echo "the four-state check failed the run without reset as expected"

# Every CI step runs, and the summary line counts them
CI_STEPS := signoff-ci ci-flow ci-flow-bad equivalence early check-floorplan check-floorplan-bad xprop xprop-bad

ci:
	@scripts/ci_steps.sh $(CI_STEPS)

# Only this flow's own stages, since later stages share the folder
clean-flow:
	rm -f $(FLOW_DIR)/1_floorplan.* $(FLOW_DIR)/2_1_global_place.* $(FLOW_DIR)/2_place.* \
	  $(FLOW_DIR)/*.md5 $(FLOW_DIR)/place.png $(FLOW_DIR)/*check*.log

FORCE:
